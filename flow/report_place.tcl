# Placed design report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set reports $::env(PLACE_REPORTS)

# Report setup at the slow corner and hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -scenes slow -format end -group_path_count 1
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded > $reports/setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 > $reports/hold_fast.rpt
report_design_area

# Check that both supplies reach every cell and macro
check_power_grid -net VDD -error_file $reports/grid_vdd.rpt
check_power_grid -net VSS -error_file $reports/grid_vss.rpt

# Write the placed layout
write_def $::env(PLACE_DEF)

# Route globally for the congestion over the macro columns
# Give it the extra congestion passes of the flow's own global route, so that both
# judge congestion alike.
global_route -verbose -allow_congestion -congestion_iterations 30 -congestion_report_file $reports/congestion.rpt
write_guides $reports/bvhb.guide
