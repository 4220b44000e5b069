#!/bin/bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

if [ $# -ne 1 ] || [ ! -f "$1" ]; then
  echo "usage: tests/scan/run.sh DATABASE.odb | NETLIST.v"
  fail "no database or netlist given"
fi
design=$(realpath "$1")
work=$(mktemp -d /tmp/scan.XXXXXX)
trap 'rm -rf "$work"' EXIT

# NETLIST
case "$design" in
  *.odb)
    netlist=$work/netlist.v
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$design" "$netlist" > "$work/netlist.tcl"
    if ! openroad -no_init -no_splash -threads 1 -exit "$work/netlist.tcl" > "$work/openroad.log" 2>&1; then
      tail -20 "$work/openroad.log"
      fail "no netlist written from $design"
    fi
    ;;
  *)
    netlist=$design
    ;;
esac
flops=$(grep -cE '^\s*sky130_fd_sc_hd__s(e)?df[a-z]+_[0-9]+\s' "$netlist")
if [ "$flops" -eq 0 ]; then
  fail "no scan flops in $netlist"
fi
echo "scan flops in the netlist: $flops"

# MODELS
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
# Icarus needs the memory declared before the messages that name it
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' -e '/^reg \[DATA_WIDTH-1:0\]    mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n  reg  csb0_reg;/' "$srams/$macro.v" > "$work/$macro.v"
done

# SIMULATION
# The cells switch in zero time, so a flop deeper in the clock tree or behind a clock
# gate would take its chain neighbour's new Q on the same edge. A unit clock-to-Q
# delay on every flop keeps the shift in step.
start=$(date +%s)
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -o "$work/sim" -s scan_tb \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work"/sky130_sram_*.v "$netlist" \
    "$root/tests/scan/scan_tb.sv" > "$work/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$work/compile.log" | head -30
  fail "compile failed"
fi
vvp -n "$work/sim" +flops="$flops" > "$work/run.log" 2>&1
grep -v -e "WARNING: Writing and reading" -e "finish called" -e "^SCAN PASS$" -e "^SCAN FAIL$" "$work/run.log" | tail -40
echo "build and run time $(( $(date +%s) - start )) s"
if grep -qx "SCAN PASS" "$work/run.log"; then
  echo "SCAN PASS"
else
  echo "SCAN FAIL"
  exit 1
fi
