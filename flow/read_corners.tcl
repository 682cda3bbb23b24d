set platform $::env(PLATFORM_DIR)

# CORNERS
# Setup is repaired at the slow corner and hold at both, each from its own
# views. The SRAM views have one corner, which the constraints derate.
define_corners ss ff
foreach corner {ss ff} {
  set lib_corner [string toupper $corner]
  foreach vt {LVT RVT SLVT} {
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${lib_corner}_nldm_211120.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${lib_corner}_nldm_220122.lib.gz
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${lib_corner}_nldm_220123.lib
  }
  foreach lib $::env(MACRO_LIBS) {
    if {[string match *bier_slice_* $lib]} {
      set lib [regsub {_(ss|tt|ff)\.lib$} $lib "_$corner.lib"]
    }
    read_liberty -corner $corner $lib
  }
}
