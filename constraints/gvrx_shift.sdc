# GVRX scan shift constraints

set gvrx_mode shift
source constraints/gvrx_common.sdc
