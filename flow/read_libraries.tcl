set platform $::env(PLATFORM_DIR)
set corner [expr {[info exists ::env(CORNER)] ? [string toupper $::env(CORNER)] : "SS"}]

# CELLS
foreach vt {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# MACROS
# The SRAM views have one corner; the slice has one view per corner.
foreach lib $::env(MACRO_LIBS) {
  if {[string match *bier_slice_* $lib]} {
    set lib [regsub {_(ss|tt|ff)\.lib$} $lib "_[string tolower $corner].lib"]
  }
  read_liberty $lib
}
