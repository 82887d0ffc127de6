# GVRX functional mode constraints

set gvrx_mode func
source constraints/gvrx_common.sdc
