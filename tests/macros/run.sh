#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/1_synth.v}
shape=${2:-sky130_sram_4kbyte_1rw1r_32x1024_8}
instance='\u_bank0_m0.u_macro'
work=${MACRO_WORK:-build/macros}
threads=${MACRO_THREADS:-4}

fail() {
  echo "$1"
  echo "MACROS FAIL"
  exit 1
}

[ -s "$netlist" ] || fail "no synthesis netlist at $netlist"
rm -rf "$work"
mkdir -p "$work"

# NETLIST
# One line-store macro is renamed to the shape under test; its pins stay as they are.
sed "s/^\( *\)sky130_sram_2kbyte_1rw1r_32x512_8 \(\\\\u_bank0_m0\.u_macro \)/\1$shape \2/" "$netlist" > "$work/1_synth.v"
count=$(grep -cF "$shape $instance " "$work/1_synth.v")
[ "$count" -eq 1 ] || fail "the netlist names $shape for $count instances of $instance, not one"
echo "netlist: $instance is a $shape"

# FLOORPLAN
# The flow's own floorplan stage, with the settings of flow/config.mk.
printf 'macro-floorplan:\n\t$(OPENROAD) flow/floorplan.tcl\n' > "$work/floorplan.mk"
start=$(date +%s)
make -s -f Makefile -f "$work/floorplan.mk" macro-floorplan BUILD_DIR="$work" NUM_CORES="$threads" \
  > "$work/floorplan.log" 2>&1
status=$?
echo "floorplan: exit $status after $(( $(date +%s) - start )) s (log $work/floorplan.log)"

# VERDICT
# The stage must stop on the shape before it writes a database: at the link, since the
# flow reads the LEFs of the allowed shapes alone, or at the macro check of flow/macros.tcl.
error=$(grep -E "LEF master $shape not found|is a $shape, which the installed SRAM release does not hold" \
  "$work/floorplan.log" | head -1)
if [ "$status" -ne 0 ] && [ -n "$error" ] && [ ! -e "$work/2_floorplan.odb" ]; then
  echo "$error"
  echo "MACROS PASS"
else
  tail -5 "$work/floorplan.log"
  fail "the floorplan did not stop on $shape"
fi
