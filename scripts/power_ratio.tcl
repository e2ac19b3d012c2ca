# Standard-cell power of one run's SAIF on the placed database, typical corner

set platform $::env(FLOW_HOME)/platforms/asap7
foreach library [split [string trim $::env(LIBRARIES)] "\n"] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/$::env(BANK_MASTER).lib
read_db $::env(DATABASE)
read_sdc $::env(SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

read_saif -scope $::env(SCOPE) $::env(SAIF)
report_activity_annotation
report_power -digits 5
