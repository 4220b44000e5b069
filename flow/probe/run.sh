#!/bin/bash
# Floorplan and global-placement probe, judged by a global route.
# usage: flow/probe/run.sh NAME [VAR=value ...]
# Runs the flow's floorplan and global placement on the netlist build/flow/1_synth.v
# (or $PROBE_SYNTH) with the settings of flow/config.mk and those given, then a global
# route at the flow's layer adjustments (flow/probe/grt_probe.tcl) and bins its overflow.
set -eu
name=$1; shift
root=$(cd "$(dirname "$0")/../.." && pwd)
dir=$root/build/probe/$name
mkdir -p "$dir"
cp "${PROBE_SYNTH:-$root/build/flow/1_synth.v}" "$dir/1_synth.v"
cd "$root"
export BUILD_DIR=$dir NUM_CORES=${NUM_CORES:-4}
# the flow's settings as make exports them, then the probe's own
set -a
eval "$(make -s -p -n BUILD_DIR="$dir" 2>/dev/null | grep -E '^(TOP|FUNC_SDC|SYNTH_PERIOD_NS|DIE_WIDTH|DIE_HEIGHT|CORE_MARGIN|BAND1_SHARE|WEST_CHANNEL|MACRO_GAP|KEEP_OUTS|MET4_PITCH|CHANNEL_CUTS|PIN_STRIP|APB_PIN_START|INPUT_REGION_WIDTH|PLACE_DENSITY|PAD_UNITS|PAD_SITES|MIN_ROUTING_LAYER|MAX_ROUTING_LAYER|GPL_TIMING_DRIVEN|GPL_ROUTABILITY_DRIVEN) [:?]?= ' | sed -E 's/ [:?]?= /="/; s/$/"/')"
set +a
for setting in "$@"; do export "$setting"; done
openroad -no_init -exit flow/floorplan.tcl > "$dir/floorplan.log" 2>&1 || { tail "$dir/floorplan.log"; exit 1; }
openroad -no_init -exit flow/global_place.tcl > "$dir/global_place.log" 2>&1 || { tail "$dir/global_place.log"; exit 1; }
CHECK_DB=$dir/3_1_global_place.odb openroad -no_init -exit tests/floorplan/check_floorplan.tcl > "$dir/check.log" 2>&1 || true
PROBE_DB=$dir/3_1_global_place.odb PROBE_OUT=$dir openroad -no_init -exit flow/probe/grt_probe.tcl > "$dir/grt.log" 2>&1 \
  || { tail "$dir/grt.log"; exit 1; }
grep -E "starting utilization|FAIL" "$dir/check.log" || true
grep -A9 "Final congestion" "$dir/grt.log" | tail -7
python3 flow/probe/overflow_bins.py "$dir/congestion.rpt"
