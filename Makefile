include flow/config.mk

export TOP BUILD_DIR NUM_CORES RTL_FILES FUNC_SDC SYNTH_PERIOD_NS
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN BAND1_SHARE WEST_CHANNEL MACRO_GAP PIN_STRIP KEEP_OUTS MET4_PITCH CHANNEL_CUTS PORT1_CAPTURE_ROWS APB_PIN_START INPUT_REGION_WIDTH BAND2_UNITS PLACE_DENSITY PAD_UNITS PAD_SITES CAPTURE_MACROS LAUNCH_MACROS PULL_REGISTERS
export MIN_ROUTING_LAYER MAX_ROUTING_LAYER GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN PLACE_SEED SEED_HOLD

B := $(BUILD_DIR)
LOGS := $(B)/logs
OPENROAD := openroad -no_init -exit
SETUP := flow/setup.tcl

.PHONY: all synth floorplan place outline ci-place check-floorplan early cts route final views signoff ci FORCE
.DELETE_ON_ERROR:

all: place

synth: $(B)/1_synth.v
floorplan: $(B)/2_floorplan.odb
place: $(B)/3_3_detail_place.odb

# STAMPS
# A stage runs again when the content of its inputs changes, not their dates, since
# every checkout lays the files anew. Each stamp holds the hashes of the files and
# the settings a stage reads, and is rewritten only when they differ.
define stamp
	@mkdir -p $(LOGS)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
	@echo "== $(1) (log $(LOGS)/$(1).log)"
	@start=$$(date +%s); \
	$(2) > $(LOGS)/$(1).log 2>&1; status=$$?; \
	echo "== $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(LOGS)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(LOGS)/$(1).log; exit $$status; fi
endef

$(B)/synth.stamp: FORCE
	$(call stamp,$(RTL_FILES) flow/synth.tcl $(SETUP),$(TOP) $(SYNTH_PERIOD_NS) $(RTL_FILES) $(shell yosys -V))

$(B)/1_synth.v: $(B)/synth.stamp
	$(call run,1_synth,yosys -c flow/synth.tcl)

$(B)/floorplan.stamp: $(B)/1_synth.v FORCE
	$(call stamp,$< flow/load.tcl flow/floorplan.tcl flow/macros.tcl flow/scan.tcl flow/pins.tcl flow/pins_west.txt flow/pins_east.txt flow/pdn.tcl $(FUNC_SDC) $(SETUP),$(DIE_WIDTH) $(DIE_HEIGHT) $(CORE_MARGIN) $(BAND1_SHARE) $(WEST_CHANNEL) $(MACRO_GAP) $(PIN_STRIP) $(KEEP_OUTS) $(MET4_PITCH) $(CHANNEL_CUTS) $(PORT1_CAPTURE_ROWS) $(APB_PIN_START) $(INPUT_REGION_WIDTH) $(BAND2_UNITS) $(shell openroad -version))

$(B)/2_floorplan.odb: $(B)/floorplan.stamp
	$(call run,2_floorplan,$(OPENROAD) flow/floorplan.tcl)

$(B)/global_place.stamp: $(B)/2_floorplan.odb FORCE
	$(call stamp,$< flow/load.tcl flow/global_place.tcl flow/scan.tcl $(PLACE_SEED) $(FUNC_SDC) $(SETUP),$(PLACE_DENSITY) $(GPL_TIMING_DRIVEN) $(GPL_ROUTABILITY_DRIVEN) $(PAD_UNITS) $(PAD_SITES) $(CAPTURE_MACROS) $(LAUNCH_MACROS) $(PULL_REGISTERS) $(SEED_HOLD))

$(B)/3_1_global_place.odb: $(B)/global_place.stamp
	$(call run,3_1_global_place,$(OPENROAD) flow/global_place.tcl)

$(B)/detail_place.stamp: $(B)/3_1_global_place.odb FORCE
	$(call stamp,$< flow/load.tcl flow/detail_place.tcl $(FUNC_SDC) $(SETUP),)

$(B)/3_3_detail_place.odb: $(B)/detail_place.stamp
	$(call run,3_3_detail_place,$(OPENROAD) flow/detail_place.tcl)

# OUTLINE
# Starting utilization at candidate outlines of 1.4:1, to derive DIE_WIDTH and DIE_HEIGHT.
OUTLINE_HEIGHTS ?= 1640 1660 1680 1700 1720 1740
outline: $(B)/1_synth.v
	@for height in $(OUTLINE_HEIGHTS); do \
	  width=$$(awk "BEGIN { print $$height * 1.4 }"); \
	  DIE_WIDTH=$$width DIE_HEIGHT=$$height $(OPENROAD) flow/utilization.tcl 2>&1 | grep -E "^OUTLINE|Error"; \
	done

# CHECKS
# CI: synthesis through global placement, then the floorplan and scan targets.
ci-place: $(B)/3_1_global_place.odb
	CHECK_DB=$(B)/3_1_global_place.odb $(OPENROAD) tests/floorplan/check_floorplan.tcl

PLACED_DB ?= $(B)/3_1_global_place.odb
check-floorplan: $(PLACED_DB)
	CHECK_DB=$(PLACED_DB) $(OPENROAD) tests/floorplan/check_floorplan.tcl

early: $(B)/3_1_global_place.odb
	signoff run signoff/$(TOP).toml --early $(B)/3_1_global_place.odb

# LATER STAGES
include flow/backend.mk

# LANDING CHECKS
ci:
	bash tests/ci.sh
