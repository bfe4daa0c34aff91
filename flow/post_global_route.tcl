# After global routing

# Antennas are checked here and repaired after the detailed route. In runs R5 and R6 the incremental
# global route after the 6,877 diodes of the first round had not ended after 25 minutes on one thread,
# in its search for nets near the congested cells.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
check_placement -verbose
global_connect
