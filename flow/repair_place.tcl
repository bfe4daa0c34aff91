# Setup repair at placement

# Improve the legal placement
# This takes the place of the stage's own improve_placement (ENABLE_DPO), whose placement check failed
# when it left two padded tie cells one site apart. The legalizer after repair restores the padding.
improve_placement -max_displacement $::env(DPO_MAX_DISPLACEMENT)

# Repair the setup misses left after placement and legalize what moved
# Global placement runs without its timing-driven loop, so this is the first setup repair.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer"
source [file join [file dirname [info script]] clear_columns.tcl]
detailed_placement
check_placement -verbose

# Join the cells added by repair to the supply nets
global_connect

# Report the repaired slack
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
