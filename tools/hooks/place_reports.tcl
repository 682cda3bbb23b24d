# WORST PATH OF EACH MISSING REGISTER
report_failing_paths -format tsv -max_count 300 -file $::env(REPORTS)/place_failing.tsv
