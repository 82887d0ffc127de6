# GVRX implementation constraints

set gvrx_mode flow
source constraints/gvrx_common.sdc
