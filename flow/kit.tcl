# ASAP7 views

set kit $::env(FLOW_HOME)/platforms/asap7

# quiet the kit's known timing-group warning
suppress_message STA 1212

# slow corner
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x64.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib
