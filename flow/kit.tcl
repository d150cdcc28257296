# ASAP7 views

set kit $::env(FLOW_HOME)/platforms/asap7

# quiet the kit's known timing-group warning
suppress_message STA 1212

# load the slow and fast corners, or those that KIT_CORNERS names
# Signoff times one corner a session, so reports that must match it load one corner alone.
set kit_corners {slow fast}
if {[info exists ::env(KIT_CORNERS)] && $::env(KIT_CORNERS) ne ""} {
  set kit_corners $::env(KIT_CORNERS)
}
define_corners {*}$kit_corners
foreach corner $kit_corners {
  set suffix [dict get {slow SS fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set view [lindex [lsort [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_*.lib*]] 0]
      read_liberty -corner $corner $view
    }
  }

  # the SRAMs have one typical view, derated in the SDC
  read_liberty -corner $corner $kit/lib/NLDM/fakeram_256x64.lib
  read_liberty -corner $corner $kit/lib/NLDM/fakeram7_64x256.lib
}
