# Placed database with the slow-corner libraries

set platform $::env(FLOW_HOME)/platforms/asap7
foreach group {AO INVBUF OA SIMPLE SEQ} {
  foreach flavor {LVT SLVT} {
    foreach library [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib*] {
      read_liberty $library
    }
  }
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_db $::env(DATABASE)
source $platform/setRC.tcl
