# Antenna repair after global routing

# Repair with margin, because the detailed router lengthens some nets
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose

# Join the diodes to the supply nets
global_connect
