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
BAND1_SHARE ?= 0.58
WEST_CHANNEL ?= 70
MACRO_GAP ?= 80
PIN_STRIP ?= 10
# Keep-outs over the global route's hot spots: band, x range in um, share kept free
KEEP_OUTS ?= 2 600 800 0.30 2 800 1550 0.40 2 1850 2320 0.35 1 400 800 0.30 1 800 2320 0.30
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
