BACKEND_DIR ?= build/backend
BACKEND_PLACED ?= $(B)/3_3_detail_place.odb
BACKEND_SYNTH ?= $(B)/1_synth.v
BACKEND_THREADS ?= 8
VIEWS_DIR ?= build/views
SIGNOFF_OUT ?= build/signoff_full

BE := $(BACKEND_DIR)
BE_LOGS := $(BE)/logs
BE_ENV := BUILD_DIR=$(BE) BACKEND_DIR=$(BE) NUM_CORES=$(BACKEND_THREADS)
BE_COMMON := flow/load.tcl $(SETUP) $(FUNC_SDC)

.PHONY: cts route eco fix final views pin-table signoff check-clock sram-margin

cts: $(BE)/4_cts.odb
route: $(BE)/5_2_route.odb
eco: $(BE)/5_3_eco.odb
final: $(BE)/6_final.gds

define backend_run
	@mkdir -p $(BE_LOGS) $(BE)/reports
	@echo "== $(1) (log $(BE_LOGS)/$(1).log)"
	@start=$$(date +%s); \
	$(2) > $(BE_LOGS)/$(1).log 2>&1; status=$$?; \
	echo "== $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(BE_LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(BE_LOGS)/$(1).log; exit $$status; fi
endef

# INPUT
# A copy of the placed database and its netlist, so a new placement reaches the
# back end only when this stage runs.
$(BE)/input.stamp: $(BACKEND_PLACED) $(BACKEND_SYNTH) FORCE
	@mkdir -p $(BE)
	$(call stamp,$(BACKEND_PLACED) $(BACKEND_SYNTH),)

$(BE)/3_3_detail_place.odb: $(BE)/input.stamp
	cp $(BACKEND_SYNTH) $(BE)/1_synth.v
	cp $(BACKEND_PLACED) $@

# CLOCK TREE

$(BE)/cts.stamp: $(BE)/3_3_detail_place.odb FORCE
	$(call stamp,$< flow/cts.tcl $(BE_COMMON),$(shell openroad -version))

$(BE)/4_1_cts.odb: $(BE)/cts.stamp
	$(call backend_run,4_1_cts,$(BE_ENV) $(OPENROAD) flow/cts.tcl)

$(BE)/post_cts.stamp: $(BE)/4_1_cts.odb FORCE
	$(call stamp,$< flow/post_cts.tcl $(BE_COMMON),)

$(BE)/4_cts.odb: $(BE)/post_cts.stamp
	$(call backend_run,4_2_post_cts,$(BE_ENV) $(OPENROAD) flow/post_cts.tcl)

# ROUTING
# The inner clock nets' guides go up to met3 and met4 after the global route
# (flow/clock_guides.py), since the global router leaves some of them on met1 and met2.
$(BE)/grt.stamp: $(BE)/4_cts.odb FORCE
	$(call stamp,$< flow/route.tcl flow/clock_balance.tcl flow/clock_procs.tcl flow/clock_guides.py $(BE_COMMON),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BE)/5_1_grt.odb: $(BE)/grt.stamp
	$(call backend_run,5_1_grt,$(BE_ENV) ROUTE_STEP=global $(OPENROAD) flow/route.tcl)
	$(call backend_run,5_1_clock_guides,$(OPENROAD) -python flow/clock_guides.py $(BE)/5_1_global.odb $(BE)/5_1_grt.odb)

$(BE)/route.stamp: $(BE)/5_1_grt.odb FORCE
	$(call stamp,$< flow/route.tcl $(BE_COMMON),$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER))

$(BE)/5_2_route.odb: $(BE)/route.stamp
	$(call backend_run,5_2_route,$(BE_ENV) ROUTE_STEP=detail $(OPENROAD) flow/route.tcl)

# ECO
# A repair round on the extracted routed database; it reroutes only what it changed.
# Extraction, repair and reroute run in sessions of their own (flow/eco.tcl); between
# the last two, flow/eco_conflicts.py lists the nets whose wires lie under moved cells.
# A second round repairs and reroutes the first round's result. The first balances
# pclk again on the extraction (flow/clock_eco.tcl). A third stopped in its
# repair on rel-8d (RSZ-0074: a net's global route reached 1 of its 10 pins), and the
# second had not gained there (-0.436 ns after the first round, -0.441 ns after it).
# The third to sixth rounds run no resizer: they put repeaters on the routes of the
# nets still over a slew or capacitance limit (flow/eco_repeaters.py), since the
# resizer sizes a net by its Steiner tree and leaves a long detour as it is. In run
# rel-17 the third round alone left 19 slew misses at ss, the worst at 1.09 ns.
# Each plans from the state that the last reroute left, so a fifth and a sixth
# round mend what the fourth's reroute breaks: in rel-21 a repeater input at the
# end of 1.8 mm of route (1.15 ns slew) and one over the met1 antenna ratio. A
# round with nothing to mend costs its extraction and checks, about three minutes.
$(BE)/eco.stamp: $(BE)/5_2_route.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_conflicts.py flow/eco_repeaters.py flow/clock_eco.tcl flow/clock_procs.tcl $(BE_COMMON),6)

# A round: its number, the log prefix, the environment and the folder it works in.
define eco_round
	$(call backend_run,$(2)_repair_$(1),$(3) ECO_ROUND=$(1) ECO_STEP=repair $(OPENROAD) flow/eco.tcl)
	$(call backend_run,$(2)_conflicts_$(1),$(OPENROAD) -python flow/eco_conflicts.py \
	  $(4)/5_3_eco_placed.odb $(4)/eco/changed_cells.txt $(4)/eco/conflict_nets.txt)
	$(call backend_run,$(2)_reroute_$(1),$(3) ECO_ROUND=$(1) ECO_STEP=reroute $(OPENROAD) flow/eco.tcl)
endef

$(BE)/5_3_eco.odb: $(BE)/eco.stamp
	$(call backend_run,5_3_eco_extract,$(BE_ENV) ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call eco_round,1,5_3_eco,$(BE_ENV),$(BE))
	$(call eco_round,2,5_3_eco,$(BE_ENV),$(BE))
	$(call eco_round,3,5_3_eco,$(BE_ENV),$(BE))
	$(call eco_round,4,5_3_eco,$(BE_ENV),$(BE))
	$(call eco_round,5,5_3_eco,$(BE_ENV),$(BE))
	$(call eco_round,6,5_3_eco,$(BE_ENV),$(BE))

# LAST VIOLATIONS
# Three more rounds on the ECO's result, each in a folder of its own under
# build/backend, where the result before it stands as the routed database. Rounds 0
# and 0.5 each take round 1's part with the second round's clock step (extraction,
# the tree's taps past the insertion cap, setup and hold repair by the resizer,
# reroute), since flow/eco.tcl gives that part to every round up to 1 and the clock
# step's full balance to round 1 alone; round 9 takes a repeater round's. The round
# numbers keep the names of their new cells apart from the ECO's and from each
# other's. In rel-34 the ECO's second
# reroute left setup at -0.055 ns at ss on the confirmed-list FIFO's load enable,
# which the repeater rounds do not mend; round 0 estimated +0.362 ns and left
# -0.027 ns once rerouted, on the merge's list_slots.
FIX := $(BE)/fix
FIX2 := $(BE)/fix2
FIX_ENV := BUILD_DIR=$(BE) BACKEND_DIR=$(FIX) NUM_CORES=$(BACKEND_THREADS)
FIX2_ENV := BUILD_DIR=$(BE) BACKEND_DIR=$(FIX2) NUM_CORES=$(BACKEND_THREADS)

fix: $(BE)/5_4_fix.odb

$(BE)/fix.stamp: $(BE)/5_3_eco.odb FORCE
	$(call stamp,$< flow/eco.tcl flow/eco_conflicts.py flow/eco_repeaters.py flow/clock_eco.tcl flow/clock_procs.tcl $(BE_COMMON),0 0.5 9)

$(BE)/5_4_fix.odb: $(BE)/fix.stamp
	rm -rf $(FIX) $(FIX2)
	mkdir -p $(FIX)/reports $(FIX2)/reports
	cp $(BE)/5_3_eco.odb $(FIX)/5_2_route.odb
	$(call backend_run,5_4_fix_extract,$(FIX_ENV) ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call eco_round,0,5_4_fix,$(FIX_ENV),$(FIX))
	cp $(FIX)/5_3_eco.odb $(FIX2)/5_2_route.odb
	$(call backend_run,5_4_fix2_extract,$(FIX2_ENV) ECO_STEP=extract $(OPENROAD) flow/eco.tcl)
	$(call eco_round,0.5,5_4_fix2,$(FIX2_ENV),$(FIX2))
	$(call eco_round,9,5_4_fix2,$(FIX2_ENV),$(FIX2))
	cp $(FIX2)/5_3_eco.odb $@

# FILL, DATABASE, NETLIST AND GDS
$(BE)/final.stamp: $(BE)/5_4_fix.odb FORCE
	$(call stamp,$< flow/finish.tcl $(BE_COMMON),)

$(BE)/6_final.gds: $(BE)/final.stamp
	$(call backend_run,6_final,$(BE_ENV) $(OPENROAD) flow/finish.tcl)

# HAND-OFF VIEWS
# Each corner's Liberty and each mode's SDC come from a session of their own. The
# old views go first, so that a step that writes nothing leaves its view missing.
# The LEF must then hold every pin on the side, layer and offset of the final layout.
VIEW_FILES = $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _powered.v _max.spef _nom.spef _min.spef \
  _func.sdc _shift.sdc _ss_100C_1v60.lib _tt_025C_1v80.lib _ff_n40C_1v95.lib)
VIEW_ENV = $(BE_ENV) VIEWS_DIR=$(VIEWS_DIR)

views: $(BE)/6_final.gds
	@mkdir -p $(VIEWS_DIR)/work
	rm -f $(VIEW_FILES)
	$(call backend_run,views_abstract,$(VIEW_ENV) VIEW_STEP=abstract $(OPENROAD) flow/views.tcl)
	$(call backend_run,views_func_sdc,$(VIEW_ENV) VIEW_STEP=sdc VIEW_CORNER=slow VIEW_MODE=func VIEW_SDC=constraints/func.sdc $(OPENROAD) flow/views.tcl)
	$(call backend_run,views_shift_sdc,$(VIEW_ENV) VIEW_STEP=sdc VIEW_CORNER=slow VIEW_MODE=shift VIEW_SDC=constraints/shift.sdc $(OPENROAD) flow/views.tcl)
	$(call backend_run,views_slow,$(VIEW_ENV) VIEW_STEP=liberty VIEW_CORNER=slow $(OPENROAD) flow/views.tcl)
	$(call backend_run,views_typical,$(VIEW_ENV) VIEW_STEP=liberty VIEW_CORNER=typical $(OPENROAD) flow/views.tcl)
	$(call backend_run,views_fast,$(VIEW_ENV) VIEW_STEP=liberty VIEW_CORNER=fast $(OPENROAD) flow/views.tcl)
	cp $(BE)/6_final.gds $(VIEWS_DIR)/$(TOP).gds
	@for view in $(VIEW_FILES); do \
	  if [ ! -s $$view ]; then echo "view missing or empty: $$view"; exit 1; fi; \
	done
	python3 flow/pin_table.py $(BE)/6_final.def > $(VIEWS_DIR)/work/pins_layout.txt
	python3 flow/pin_table.py $(VIEWS_DIR)/$(TOP).lef > $(VIEWS_DIR)/work/pins_lef.txt
	@if ! cmp -s $(VIEWS_DIR)/work/pins_layout.txt $(VIEWS_DIR)/work/pins_lef.txt; then \
	  diff $(VIEWS_DIR)/work/pins_layout.txt $(VIEWS_DIR)/work/pins_lef.txt | head -20; \
	  echo "the LEF's pins differ from the final layout's"; exit 1; \
	fi
	@echo "views: $(words $(VIEW_FILES)) files in $(VIEWS_DIR)"

# PIN ORDER TABLES
# Written into the interface document from the pin lists and the final layout.
pin-table: $(BE)/6_final.gds
	python3 flow/pin_table.py $(BE)/6_final.def --rst doc/interface.rst

# CHECKS OF OUR OWN
check-clock: $(BE)/6_final.gds
	BUILD_DIR=$(BE) CHECK_DB=$(BE)/6_final.odb $(OPENROAD) tests/clock/check_clock_tree.tcl

# SRAM READ MARGIN
# Worst half-cycle read of each macro group at ss and the clock to output at which it
# reaches zero slack, for the integration notes.
sram-margin: $(BE)/6_final.gds
	BUILD_DIR=$(BE) CHECK_DB=$(BE)/6_final.odb $(OPENROAD) flow/sram_margin.tcl

# SIGN-OFF
# The whole run reads the final files named in the configuration.
# Our own scripts follow: the clock tree, the floorplan and scan targets on the globally
# placed database (as in CI), and a shift through every chain of the final netlist. Each
# runs even when an earlier one fails.
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run's figures.
SIGNOFF_FLAGS ?=
signoff: $(BE)/6_final.gds
	signoff run signoff/$(TOP).toml -j $(BACKEND_THREADS) --out $(SIGNOFF_OUT) $(SIGNOFF_FLAGS); status=$$?; \
	BUILD_DIR=$(BE) CHECK_DB=$(BE)/6_final.odb $(OPENROAD) tests/clock/check_clock_tree.tcl || status=1; \
	CHECK_DB=$(B)/3_1_global_place.odb $(OPENROAD) tests/floorplan/check_floorplan.tcl || status=1; \
	bash tests/scan/run.sh $(BE)/6_final.odb || status=1; \
	exit $$status
