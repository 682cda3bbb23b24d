source flow/read_corners.tcl
source flow/electrical.tcl
read_db $::env(RESULTS)/6_route.odb
set ::clock_tree_built 1

set reports $::env(REPORTS)
set top_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$top_layer -clock $::env(CLOCK_LAYERS)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R SDFH*_ASAP7_75t_SL DFF* SDFL* ICG* DHL* DLL*}

# PORT HOLD MARGIN
# The core data inputs are timed against the mean clock arrival, which the
# sign-off extraction puts a little apart from this stage's: on the top it
# read 8 descriptor inputs 1.4 ps short of hold that this stage read as met.
# Their minimum input delay is lowered by 3 ps here, for the repair only, so
# that these port paths alone keep that much in hand.
# In the shift mode the top's APB scan input, scan_in[8] on pclk, gets the
# same margin against its own clock: it read 0.2 ps of hold at sign-off
# without it.
proc port_hold_margin {} {
  set ports [get_ports -quiet {desc_valid* desc_bitstring* desc_header* live_up*}]
  if {[llength $ports]} {
    set_input_delay {*}[at_mean_arrival clk] -min -3 $ports
  }
  if {[info exists ::SIGNOFF_MODE] && $::SIGNOFF_MODE eq "shift" && [llength [get_clocks -quiet pclk]]} {
    set ports [get_ports -quiet {scan_in[8]}]
    if {[llength $ports]} {
      set_input_delay {*}[at_mean_arrival pclk] -min -3 $ports
    }
  }
}

# SLEW AND HOLD ON EXTRACTED WIRES
# A full extraction in a session of its own can show slew and hold misses
# that the repair of the routing stage, on its own quicker extraction, did
# not see (the scan enable's fan-out, the SRAM inputs at the fast corner).
# They get buffers, and the changed nets are routed again. The shift mode
# comes first: it times the scan inputs and the scan flops' SI pins, which
# the functional mode cuts or holds off. The functional constraints are read
# over it, so that they are the ones in force afterwards. The margin is just
# under 0, so that only real misses get buffers: the stages before kept 10
# and 5 ps in hand, and padding here put 267 buffers on the top's descriptor
# inputs and cost them 100 ps of setup.
set ::SIGNOFF_MODE shift
read_sdc $::env(SDC_FILE)
port_hold_margin
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min -digits 1 > $reports/eco_hold_shift.rpt
global_route -start_incremental
repair_timing -hold -hold_margin -0.1

unset ::SIGNOFF_MODE
read_sdc $::env(SDC_FILE)
port_hold_margin

# SETUP ON EXTRACTED WIRES
# Where a level sets ECO_SETUP_MARGIN (ps), setup is repaired here on the full
# extraction with that much in hand: first hold buffers that earlier stages
# put on paths now short of the margin come out where at least 15 ps of hold
# at FF stays (flow/hold_trim.tcl), then cells are sized. On the top, such
# buffers left the liveness inputs 4 ps of setup with 52 ps of hold at FF,
# and sign-off has read the top's setup about 7 ps worse than this flow
# (runs/top_route_04.rst).
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  source flow/hold_trim.tcl
  trim_hold_buffers $::env(ECO_SETUP_MARGIN) 15
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
}

# SLVT SHARE
# Where a level sets VT_TARGET (percent of its own cells), SLVT cells with
# setup slack to spare become LVT until the share is at the target, keeping
# at least 15 ps of setup slack at SS on the extracted wires.
if {$::env(VT_TARGET) ne ""} {
  source flow/vt_recover.tcl
  recover_vt $::env(VT_TARGET) 15
}
report_worst_slack -min -digits 1 > $reports/eco_hold.rpt
repair_electrical -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin -0.1
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

# FILLERS
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

write_db $::env(RESULTS)/6_eco.odb
