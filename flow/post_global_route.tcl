# After global routing

# Repair antennas with diodes
# The ratio margin of 30% leaves room for the detailed route, which runs longer wires than the guides.
# The SRAM inputs carry gate areas from the flow's LEF copies, so nets into the macros are repaired too.
# One round: in run R5 the incremental global route after the first round's 6,877 diodes had not ended
# after 25 minutes on one thread. Nets left over go to the post-route ECO stage.
repair_antennas -iterations 1 -ratio_margin 30
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
check_placement -verbose
global_connect
