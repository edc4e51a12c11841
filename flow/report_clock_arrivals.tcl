# Clock arrivals of a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ARRIVALS_STAGE).odb $::env(ARRIVALS_STAGE).sdc
read_spef $::env(RESULTS_DIR)/$::env(ARRIVALS_STAGE).spef

# Write every register and macro clock pin's arrival at both corners
source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
report_stage $::env(ARRIVALS_NAME)
