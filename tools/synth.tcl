set top       $::env(TOP)
set netlist   $::env(NETLIST)
set reports   $::env(REPORT_DIR)
set platform  $::env(PLATFORM_DIR)
set rtl_files $argv                 ;# the words after the script

set_thread_count $::env(THREADS)

# LIBRARIES
# Slow corner only. Cells come first, the macros' views last, because the
# first file sets the units (ps, fF) and the macros' are in ns and pF. Logic
# is LVT and SLVT: RVT gates are slower than LVT at SS by about a quarter, the
# engine loop cannot spare that, and LVT has no share limit. The RVT
# sequential library is read for the clock gate that the RTL instantiates.
foreach vt {LVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# CELL CHOICE
# Flops are LVT only: faster clock-to-output than RVT, and they stay out of
# the SLVT share (at most 28% of cells), of which they would be a fifth.
# Plain flops without a scan twin of the same output polarity (DFFHQx4,
# DFFLQx4) and scan flops are barred: the flow swaps every DFFHQN for the SDFH
# of the same drive after the floorplan. The smallest gates are barred for pin
# access, as in the kit's own flow.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFLQN*
  SDFH* SDFL*
  *_ASAP7_75t_R
  DFFHQN*_ASAP7_75t_SL DFFASRHQN*_ASAP7_75t_SL
  DHL* DLL*
}

# DESIGN RULES
# Registers hold the RTL's value, never its complement, and none is joined or
# dropped as constant until the outline is frozen, so that the checks that
# pair registers by name can follow the netlist.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# HIERARCHY
# Modules kept here lend their instance path to every cell of theirs in the
# flat netlist, so that the floorplan can find them by name.
foreach module $::env(KEEP_MODULES) {
  set_keep_hierarchy $module
}

foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$rtl_files

read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# CLOCK GATES
# The clock gates are instantiated through their wrapper and must stay as they are.
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates] > 0} {
  set_dont_touch $gates
}

# BUILD
file mkdir $::env(STAGE_DIR)
synthesize -goal speed -stages $::env(STAGE_DIR)

write_netlist -flat -paths $netlist

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -digits 1 > $reports/synth_paths.rpt
report_wns -digits 1 > $reports/synth_wns.rpt
report_tns -digits 1 > $reports/synth_tns.rpt
