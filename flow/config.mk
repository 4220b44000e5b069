TOP = cuckoo_dpc
BUILD_DIR ?= build/flow
NUM_CORES ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC ?= constraints/func.sdc

# SYNTHESIS
SYNTH_PERIOD_NS = 12.35

# FLOORPLAN
# 1.4:1, sized by make outline for 45% starting utilization over the placeable area
DIE_WIDTH ?= 2422
DIE_HEIGHT ?= 1730
CORE_MARGIN = 10.88
BAND1_SHARE ?= 0.50
WEST_CHANNEL ?= 80
MACRO_GAP ?= 90
PIN_STRIP ?= 20
APB_PIN_START ?= 0.82
INPUT_REGION_WIDTH ?= 0

# PLACEMENT
PLACE_DENSITY ?= 0.50
PAD_UNITS ?= u_input u_confirm
PAD_SITES ?= 2
GPL_TIMING_DRIVEN ?= 0
GPL_ROUTABILITY_DRIVEN ?= 0

# ROUTING
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
