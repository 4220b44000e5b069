#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
# an optional argument names another RTL folder
rtl=${1:-$root/rtl}
work=$(mktemp -d /tmp/fourstate.XXXXXX)
trap 'rm -rf "$work"' EXIT

# run-time copies of the kit models: SRAMs without their read and write messages, two cells
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# Icarus needs the memory declared before the messages that name it
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' "$srams/$macro.v" > "$work/$macro.v"
done
for cell in MUX2_1 SDLCLKP_1; do
  awk -v c="$cell" '$0 ~ "^`ifndef SKY130_FD_SC_HD__"c"_V$" {on=1} on {print} $0 ~ "^`endif  // SKY130_FD_SC_HD__"c"_V" {on=0}' \
    "$cells/sky130_fd_sc_hd.v" >> "$work/cells.v"
done
echo '`default_nettype wire' >> "$work/cells.v"

files=$(python3 -c "import json,sys; print(' '.join(json.load(open('$root/design.json'))['files']))")
sources=""
for f in $files; do sources="$sources $rtl/$(basename "$f")"; done

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -o "$work/sim" -s fourstate_tb \
  "$cells/primitives.v" "$work/cells.v" "$work"/sky130_sram_*.v $sources "$root/tests/fourstate/fourstate_tb.sv" \
  > "$work/compile.log" 2>&1
if [ $? -ne 0 ]; then
  grep -v "sorry: constant selects" "$work/compile.log"
  echo "FOURSTATE FAIL: compile"
  exit 1
fi
vvp -n "$work/sim" > "$work/run.log" 2>&1
grep -v "WARNING: Writing and reading" "$work/run.log" | tail -15
grep -q "^FOURSTATE PASS" "$work/run.log"
