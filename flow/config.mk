# GVRX synthesis settings

export DESIGN_NAME     = gvrx
export DESIGN_NICKNAME = gvrx
export PLATFORM        = asap7

# Sources
export SYNTH_HDL_FRONTEND = slang
RTL_FILES              ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export VERILOG_FILES    = $(RTL_FILES)
export SDC_FILE         = constraints/gvrx_flow.sdc

# Memories
KIT_DIR                 = $(FLOW_HOME)/platforms/asap7
MACROS                  = fakeregfile_32x46 fakeram_32x46 fakeram_256x128
export ADDITIONAL_LEFS  = $(foreach m,$(MACROS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS  = $(foreach m,$(MACROS),$(KIT_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY  = fake.*

# Map for delay at the slow corner
# The stock adder map is left out so that ABC maps the adders for delay, and synth's own ABC pass is skipped.
export CORNER                = WC
export ASAP7_USE_VT          = LVT RVT SLVT
export ADDER_MAP_FILE        =
export SYNTH_ARGS            = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 888.89

# Hierarchy
export SYNTH_HIERARCHICAL      = 0
