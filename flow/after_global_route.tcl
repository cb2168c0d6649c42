# After global routing: the SRAM clock pins again, then antennas

source [file join [file dirname [info script]] read_skew.tcl]

# SRAM clock pins
# The global routes tell the clock arrivals far better than the placement did, so the cells of the pin and
# read buffers are chosen again. A slower read buffer takes hold margin from the scan paths into its
# registers, which hold repair then gives back.
global_route -start_incremental
estimate_parasitics -global_routing
align_read_clocks
repair_timing_helper -hold
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_read_skew.rpt
estimate_parasitics -global_routing

# Antennas
# The margin also covers the long nets into the SRAMs, whose pins carry only the gate area that the run-time
# LEF gives them.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
