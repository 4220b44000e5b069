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
# Keep-outs over the global route's hot spots: band, x range in um, share kept free.
# Band 2 keeps 45% of its rows free under the insert-buffer store (x 800 to 2,320 um),
# which also holds starting utilization at 45% of the netlist. At half its rows, the
# merge's tail search (about 1,300 cells more) put it at 46.4% (CI's floorplan check
# on d4f54e9); at 45% it is 45.3%.
KEEP_OUTS ?= 2 600 800 0.30 2 800 1550 0.45 2 1850 2320 0.45 1 400 800 0.30 1 800 2320 0.30
# met4 strap pitch of the core grid (um): three times the first grid's 27.14 um. The
# static drop was 0.29% of the 3% allowed at 27.14 um, and each strap pair with its
# via stacks down to met1 closed met2, met3 and met4 tracks under it.
MET4_PITCH ?= 81.42
# Channels between macros that hold no rows (flow/macros.tcl): gaps, port1
CHANNEL_CUTS ?= gaps port1
# Rows kept at the foot of the port 1 channel over the table and the flag store, for
# the registers that capture their port 1 reads (CAPTURE_MACROS). Six rows leave four
# or five beside the macros' halos.
PORT1_CAPTURE_ROWS ?= 6
APB_PIN_START ?= 0.82
INPUT_REGION_WIDTH ?= 0
# Units held in band 2 during global placement (flow/floorplan.tcl); empty for none.
BAND2_UNITS ?=

# PLACEMENT
PLACE_DENSITY ?= 0.50
# u_confirm lost its padding with the enable flops: at two sites a side its store
# registers no longer fitted in band 2 beside the keep-outs (109 cells, DPL-0036).
PAD_UNITS ?= u_input
PAD_SITES ?= 2
# Registers placed by rule before the second global placement (flow/global_place.tcl):
# the port 1 capture registers of these macros, the registers that drive these
# macros' inputs (LAUNCH_MACROS), and registers pulled to their loads in a unit
# (pattern, unit): det_valid feeds the old-list compare in band 2.
CAPTURE_MACROS ?= *u_confirm/u_table* *u_linestore/u_flags*
LAUNCH_MACROS ?= *u_confirm/u_table* *u_merge/u_map*
PULL_REGISTERS ?= u_output/det_valid* u_confirm
# Cell locations that the global placement starts from (flow/global_place.tcl); empty
# for a placement from scratch.
PLACE_SEED ?= flow/place_seed_rel26.txt
# Seeded cells held at their seeded places (flow/global_place.tcl): the table's port 1
# arbiter registers, beside the address registers at the table's pins.
SEED_HOLD ?= u_confirm/old_pointer* u_confirm/list_pointer* u_confirm/last_old* u_confirm/old_slots*
GPL_TIMING_DRIVEN ?= 0
GPL_ROUTABILITY_DRIVEN ?= 0

# ROUTING
MIN_ROUTING_LAYER = met1
MAX_ROUTING_LAYER = met4
