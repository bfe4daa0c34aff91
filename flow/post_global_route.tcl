# After global routing

# Leave antennas to a later pass
# On the congested route, the incremental route after the first repair round (5,508 diodes) spent
# over 25 minutes on one thread searching the overflow for nets to move, so repair waits until the
# global route is free of overflow, and the misses stand in the sign-off list until then.
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
check_placement -verbose
global_connect
