# GVRX at-speed capture constraints

set gvrx_mode capture
source constraints/gvrx_common.sdc
