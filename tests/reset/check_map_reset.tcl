# Every register that reaches an input pin of the static-map macro must be free of an
# asynchronous clear or set, so that prst_n falling at any time moves no address, select
# or data pin of the macro between clock edges.
# openroad -no_init -exit tests/reset/check_map_reset.tcl, with CHECK_DB set; MACRO_PATTERN
# names another macro instance.
set macro_pattern [expr {[info exists ::env(MACRO_PATTERN)] ? $::env(MACRO_PATTERN) : "u_merge/u_map.u_macro"}]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL" && ![string match *clkgate* [[$inst getMaster] getName]] \
    && ![string match *dlclkp* [[$inst getMaster] getName]]}]
}

# Registers in the fan-in cone of one net, through combinational cells
proc registers_behind {net} {
  set registers {}
  set seen [dict create]
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      if {[is_register $driver]} {
        lappend registers $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set type [[$input getNet] getSigType]
          if {$type ni {POWER GROUND}} {
            lappend pending [$input getNet]
          }
        }
      }
    }
  }
  return $registers
}

set macro [$block findInst $macro_pattern]
if {$macro eq "NULL"} {
  puts "FAIL no instance $macro_pattern"
  puts "MAP RESET CHECK FAILED"
  exit 1
}
set checked 0
set failures 0
foreach iterm [$macro getITerms] {
  set pin [[$iterm getMTerm] getName]
  if {![$iterm isInputSignal] || [string match clk* $pin] || [$iterm getNet] eq "NULL"} continue
  foreach register [lsort -unique [registers_behind [$iterm getNet]]] {
    incr checked
    set master [$register getMaster]
    if {[$master findMTerm RESET_B] ne "NULL" || [$master findMTerm SET_B] ne "NULL"} {
      puts "FAIL $pin is reached from [$register getName] ([$master getName]), which has an asynchronous clear or set"
      incr failures
    }
  }
}
if {$checked == 0} {
  puts "FAIL no register reaches an input of $macro_pattern"
  puts "MAP RESET CHECK FAILED"
  exit 1
}
puts "$checked register starts checked on the inputs of $macro_pattern, $failures with an asynchronous clear or set"
if {$failures > 0} {
  puts "MAP RESET CHECK FAILED"
  exit 1
}
puts "MAP RESET CHECK PASSED"
