# Census of the cells in one box of a placed database, by unit and by their relation
# to the insert-buffer store's registers.
# usage: PROBE_DB=ODB BOX="x0 y0 x1 y1" openroad -no_init -exit flow/probe/corner_census.tcl
# A cell counts as a store reader when a store register lies at most five cell levels
# upstream of it, and as a store writer when one lies at most four levels downstream.
# A cell that is both is mostly a register's hold multiplexer.
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
lassign $::env(BOX) x0 y0 x1 y1
set store [dict create]
foreach inst [$block getInsts] {
  if {[regexp {g_bank} [$inst getName]] && [regexp {df} [[$inst getMaster] getName]]} {
    dict set store [$inst getName] 1
  }
}
if {![dict size $store]} {
  error "no insert-buffer store register found"
}
puts "CENSUS store registers in the design: [dict size $store]"

proc reaches_store {inst depth direction} {
  global store
  if {[dict exists $store [$inst getName]]} {
    return 1
  }
  if {$depth == 0} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {$direction eq "up" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      if {$direction eq "up" ? [$other isOutputSignal] : [$other isInputSignal]} {
        if {[reaches_store [$other getInst] [expr {$depth - 1}] $direction]} {
          return 1
        }
      }
    }
  }
  return 0
}

set counts [dict create]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {tapvpwrvgnd|fill|decap} [$master getName]]} continue
  lassign [$inst getLocation] x y
  set x [expr {$x / 1000.0}]
  set y [expr {$y / 1000.0}]
  if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  set name [$inst getName]
  set unit [lindex [split $name /] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  if {[dict exists $store $name]} {
    set kind "store register"
  } else {
    set reader [reaches_store $inst 5 up]
    set writer [reaches_store $inst 4 down]
    set kind [lindex {other writer reader "reader and writer"} [expr {2 * $reader + $writer}]]
  }
  dict incr counts "$unit, $kind"
}
puts [format "CENSUS box %s: %.0f um2 of cells" $::env(BOX) $area]
foreach key [lsort [dict keys $counts]] {
  puts [format "CENSUS %-34s %6d" $key [dict get $counts $key]]
}
