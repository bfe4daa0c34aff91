# Revision B flow constraints

source $::env(PROJECT_ROOT)/flow/blencathra_eq.sdc
source $::env(PROJECT_ROOT)/eco/constraints/blencathra_eq_revb.sdc
