set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# OUTLINE
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set margin $::env(CORE_MARGIN)
initialize_floorplan -site unithd \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# MACROS
# Rows from the top: line-store bank 0 (R0), band 1, bank 1 (MX) facing it, the
# port 1 channel, then static map, candidate table and flag store (R0) on band 2.
set west_channel $::env(WEST_CHANNEL)
set north_strip 14.0
set east_strip_min 14.0
set macro_gap $::env(MACRO_GAP)
set port1_channel 60.0
set halo 4.0
set band1_share $::env(BAND1_SHARE)

proc find_macro {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

foreach key {bank0_m0 bank0_m1 bank0_m2 bank1_m0 bank1_m1 bank1_m2} {
  set sram($key) [find_macro "*u_linestore*u_${key}*"]
}
set sram(map) [find_macro "*u_merge*u_map*"]
set sram(table) [find_macro "*u_confirm*u_table*"]
set sram(flags) [find_macro "*u_linestore*u_flags*"]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] && $master ni $allowed_macros} {
    error "macro [$inst getName] is a $master, which the installed SRAM release does not hold"
  }
  if {[[$inst getMaster] isBlock] && [$inst getName] ni [lmap {key inst} [array get sram] {$inst getName}]} {
    error "macro [$inst getName] has no place in the floorplan"
  }
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}
proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAM top edges sit 0.8 um above a multiple of 6.9 um, where their pins route.
proc top_edge_below {limit} {
  return [expr {floor(($limit - 0.8) / 6.9) * 6.9 + 0.8}]
}
proc snap_site_up {x} {
  return [expr {ceil($x / 0.46 - 1e-6) * 0.46}]
}

set line_width [macro_width $sram(bank0_m0)]
set line_height [macro_height $sram(bank0_m0)]
set flags_height [macro_height $sram(flags)]
set row3_height [expr {max([macro_height $sram(map)], [macro_height $sram(table)], $flags_height)}]

set column_x [list [snap_site_up [expr {$core_left + $west_channel}]]]
for {set column 1} {$column < 3} {incr column} {
  lappend column_x [snap_site_up [expr {[lindex $column_x end] + $line_width + $macro_gap}]]
}
set macros_right [expr {[lindex $column_x 2] + $line_width}]
set flags_x [lindex $column_x 2]
if {$core_right - $macros_right < $east_strip_min} {
  error "core too narrow: east strip [expr {$core_right - $macros_right}] um"
}

set spare [expr {$core_top - $core_bottom - $north_strip - 2 * $line_height - $port1_channel - $row3_height - 4 * 6.9}]
if {$spare < 100.0} {
  error "core too low for the two bands: $spare um left"
}
set band1 [expr {$band1_share * $spare}]

set bank0_top [top_edge_below [expr {$core_top - $north_strip}]]
set bank0_y [expr {$bank0_top - $line_height}]
set bank1_top [top_edge_below [expr {$bank0_y - $band1}]]
set bank1_y [expr {$bank1_top - $line_height}]
set flags_top [top_edge_below [expr {$bank1_y - $port1_channel}]]
set flags_y [expr {$flags_top - $flags_height}]
# The static map and candidate table are 30 um shorter than the flag store. Their
# tops line up with its top, so band 2 is that much taller below them, where the
# merge and the confirmation unit meet the table's write port.
set row3_top $flags_top
set row3_y [expr {$row3_top - [macro_height $sram(map)]}]

proc place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}
foreach column {0 1 2} {
  place $sram(bank0_m$column) [lindex $column_x $column] $bank0_y R0
  place $sram(bank1_m$column) [lindex $column_x $column] $bank1_y MX
}
place $sram(map) [lindex $column_x 0] $row3_y R0
place $sram(table) [lindex $column_x 1] $row3_y R0
place $sram(flags) $flags_x $flags_y R0
set band2_top [expr {min($row3_y, $flags_y)}]

puts "FLOORPLAN core [format %.2f [expr {$core_right - $core_left}]] x [format %.2f [expr {$core_top - $core_bottom}]] um"
puts "FLOORPLAN band 2 [format %.2f [expr {$band2_top - $core_bottom}]] um below the flag store, [format %.2f [expr {$row3_y - $core_bottom}]] um below the map and table, band 1 [format %.2f [expr {$bank0_y - $bank1_top}]] um, port 1 channel [format %.2f [expr {$bank1_y - $flags_top}]] um"
puts "FLOORPLAN east strip [format %.2f [expr {$core_right - $macros_right}]] um, north strip [format %.2f [expr {$core_top - $bank0_top}]] um"

# ROUTING CHANNELS
# Soft blockages keep logic out of the channels beside the macros, which carry
# the clock trunk, the nets between the bands and the west-face pins. The channels
# between the macros (the column gaps and the port 1 channel) also lose their rows
# (cut_keep_outs): repair put buffers of nets that crossed a macro there, and each
# such net then ran round the macros to leave the channel. In run rel-5 all 84
# endpoints that missed setup after the ECO passed such a buffer, the worst through
# a 4,967 um route between two buffers 1,135 um apart.
set channel_cuts {}
# CHANNEL_CUTS names the channels that lose their rows: gaps (between the columns)
# and port1 (between the bottom row and bank 1).
set channel_cut_kinds [expr {[info exists ::env(CHANNEL_CUTS)] ? $::env(CHANNEL_CUTS) : "gaps port1"}]
proc channel {x1 y1 x2 y2 {cut 0}} {
  global channel_cuts
  set blockage [odb::dbBlockage_create [ord::get_db_block] [um $x1] [um $y1] [um $x2] [um $y2]]
  $blockage setSoft
  if {$cut} {
    lappend channel_cuts [list [um $x1] [um $y1] [um $x2] [um $y2]]
  }
}
channel $core_left $row3_y [lindex $column_x 0] $bank0_top
foreach column {0 1} {
  set x1 [expr {[lindex $column_x $column] + $line_width}]
  set x2 [lindex $column_x [expr {$column + 1}]]
  channel $x1 $bank0_y $x2 $bank0_top [expr {"gaps" in $channel_cut_kinds}]
  channel $x1 $bank1_y $x2 $bank1_top [expr {"gaps" in $channel_cut_kinds}]
  if {$column == 1} {
    set x2 $flags_x
  }
  channel $x1 $row3_y $x2 $row3_top [expr {"gaps" in $channel_cut_kinds}]
}
# CAPTURE STRIP
# PORT1_CAPTURE_ROWS rows stay at the foot of the port 1 channel over the candidate
# table and the flag store, whose port 1 read data (a half cycle from the falling
# edge) is captured there beside its pins (flow/global_place.tcl, capture registers).
# Captured in band 2, the table's read in run rel-6b ran about 1.2 mm round the table
# and missed setup by 2.168 ns at ss.
set capture_rows [expr {[info exists ::env(PORT1_CAPTURE_ROWS)] ? $::env(PORT1_CAPTURE_ROWS) : 0}]
set port1_bottom [expr {min($row3_top, $flags_top)}]
set strip_top $port1_bottom
if {$capture_rows > 0 && "port1" in $channel_cut_kinds} {
  # The first row whose centre lies above the macro tops, then capture_rows rows.
  set first_row [expr {ceil(($port1_bottom - $core_bottom) / 2.72 - 0.5)}]
  set strip_top [expr {$core_bottom + ($first_row + $capture_rows) * 2.72}]
  set strip_left [lindex $column_x 1]
  set strip_right [expr {$flags_x + [macro_width $sram(flags)]}]
  channel [lindex $column_x 0] $port1_bottom $strip_left $strip_top 1
  channel $strip_right $port1_bottom $macros_right $strip_top 1
  channel $strip_left $port1_bottom $strip_right $strip_top 0
  puts "FLOORPLAN capture strip [format %.2f $strip_left] to [format %.2f $strip_right] um, y [format %.2f $port1_bottom] to [format %.2f $strip_top] um, $capture_rows rows"
}
channel [lindex $column_x 0] $strip_top $macros_right $bank1_y [expr {"port1" in $channel_cut_kinds}]
# The north strip holds only the tie cells of bank 0's port 1; logic there could
# reach band 1 only round the macros.
channel $core_left $bank0_top $macros_right $core_top

# PIN STRIPS
# The SRAMs block met1 to met4, so every net along a band runs inside it. A strip
# kept free of logic along each macro face of a band gives those nets and the macro pins
# free met1 and met3 tracks.
set pin_strip $::env(PIN_STRIP)
if {$pin_strip > 0} {
  channel [lindex $column_x 0] $bank1_top $macros_right [expr {$bank1_top + $pin_strip}]
  channel [lindex $column_x 0] [expr {$bank0_y - $pin_strip}] $macros_right $bank0_y
  channel [lindex $column_x 0] [expr {$row3_y - $pin_strip}] [expr {[lindex $column_x 1] + [macro_width $sram(table)]}] $row3_y
  channel $flags_x [expr {$flags_y - $pin_strip}] [expr {$flags_x + [macro_width $sram(flags)]}] $flags_y
}

# KEEP-OUTS OVER HOT SPOTS
# Each entry of KEEP_OUTS is a band (1 or 2), an x range and the share of it kept
# free of cells, as stripes of two rows across the range. They lower the cell density
# where the global route overflows, and free the met1 tracks above the stripes. The
# rows under a stripe are cut away after cut_rows (cut_keep_outs), so that the stripes
# hold neither cells nor taps; a blockage would leave rows that no tap serves.
set row_height 2.72
set stripe_height [expr {2 * $row_height}]
set keep_outs {}
foreach {band x1 x2 share} [expr {[info exists ::env(KEEP_OUTS)] ? $::env(KEEP_OUTS) : ""}] {
  if {$band == 1} {
    set y1 [expr {$bank1_top + $pin_strip}]
    set y2 [expr {$bank0_y - $pin_strip}]
  } else {
    set y1 $core_bottom
    set y2 [expr {($x1 < $flags_x ? $row3_y : $flags_y) - $pin_strip}]
  }
  set stripe_pitch [expr {ceil($stripe_height / $share / $row_height) * $row_height}]
  set y [expr {$core_bottom + ceil(($y1 - $core_bottom) / $row_height + 1) * $row_height}]
  while {$y + $stripe_height <= $y2} {
    lappend keep_outs [list [um $x1] [um $y] [um $x2] [um [expr {$y + $stripe_height}]]]
    set y [expr {$y + $stripe_pitch}]
  }
}

proc cut_keep_outs {} {
  global keep_outs channel_cuts
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set site [$row getSite]
    set site_width [$site getWidth]
    # Stripes over one row merge where they touch, and each merged stripe leaves two
    # sites of row at either end, so that rows cut at one x and rows resuming there
    # overlap: ends that met edge to edge left a notch in the merged nwell (nwell.2a,
    # two markers at x = 800 um in run rel-4). Channel cuts end at the channel edges.
    set stripes {}
    foreach keep_out $keep_outs {
      lassign $keep_out x1 y1 x2 y2
      if {[$box yMin] >= $y1 && [$box yMax] <= $y2 && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend stripes [list $x1 $x2]
      }
    }
    set cuts {}
    set current {}
    foreach stripe [lsort -integer -index 0 $stripes] {
      if {[llength $current] && [lindex $stripe 0] <= [lindex $current 1]} {
        lset current 1 [expr {max([lindex $current 1], [lindex $stripe 1])}]
      } else {
        if {[llength $current]} {
          lappend cuts $current
        }
        set current $stripe
      }
    }
    if {[llength $current]} {
      lappend cuts $current
    }
    set cuts [lmap cut $cuts {list [expr {[lindex $cut 0] + 2 * $site_width}] [expr {[lindex $cut 1] - 2 * $site_width}]}]
    # A channel takes every row whose centre line it holds: a row across the channel's
    # edge at a macro's top kept a one-row strip through the column gap, where the
    # placer put a flag-store capture register and the antenna repair then found no
    # room beside it (DPL-0036, run rel-6).
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach keep_out $channel_cuts {
      lassign $keep_out x1 y1 x2 y2
      if {$centre > $y1 && $centre < $y2 && $x1 < [$box xMax] && $x2 > [$box xMin]} {
        lappend cuts [list $x1 $x2]
      }
    }
    if {![llength $cuts]} {
      continue
    }
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set start $left
    set part 0
    foreach cut [concat [lsort -integer -index 0 $cuts] [list [list $right $right]]] {
      lassign $cut cut_left cut_right
      set first [expr {$left + (($start - $left + $site_width - 1) / $site_width) * $site_width}]
      set sites [expr {(min($cut_left, $right) - $first) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$part $site $first $y $orient HORIZONTAL $sites $site_width
        incr part
      }
      set start [expr {max($start, $cut_right)}]
    }
  }
}
