read_db $::env(RESULTS)/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The top's own rows (spine, east column) get the slice's M1/M2 rails and
# M5/M6 straps. M7 straps run over everything and land on the slices' M6
# pins; the M8 and M9 mesh carries the supply from the bumps, with pins on M9.
# Vias from M6 to M7 and from M8 to M9 are spaced out by -cut_pitch, since the
# default arrays break the cut spacing rules there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICE GRID
# The slices' M6 straps are their supply pins; the top's M7 straps cross them.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells bier_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.34 0.08}

# TABLE GRID
# Each egress table's supply pins are M4 bars across the macro; M5 straps
# over it meet every bar. The core straps stop 1 um from the macro, so that
# the first rail beyond the rows' 2 um halo keeps its vias.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells {fakeram7_256x34 fakeram7_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

pdngen

source flow/grid_reach.tcl
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/3_pdn.odb
