# Timing after global route and its repairs

source flow/stage_report.tcl
report_stage 5_1_grt
