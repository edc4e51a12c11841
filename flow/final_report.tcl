# Final report

source [file join [file dirname [info script]] clock_arrival.tcl]
source [file join [file dirname [info script]] stage_report.tcl]
report_stage final
