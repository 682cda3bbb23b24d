# REPAIR ON EXTRACTED WIRES
# The layout tool's own loop: repair on extracted parasitics, route the
# changes, extract again, and undo a round that ends worse. Rounds are taken
# for any gain, since the slice ends narrowly short after the first.
repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin 3 -hold_margin 3 \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
