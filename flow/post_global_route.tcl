# Antenna repair after global routing

# Repair with margin, because the detailed router lengthens some nets
# One round only: each round routes every changed net again with the congestion rounds of the
# global route, and the first round alone took over 20 minutes on the congested block.
repair_antennas -iterations 1 -ratio_margin 30
check_placement -verbose

# Join the diodes to the supply nets
global_connect
