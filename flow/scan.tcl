# Mux-D scan: every flop becomes its sky130 scan twin (sdf*, or sedf* for a flop with a
# load enable), with SCE on scan_en.
# Until the chains are stitched, each SCD reads its own Q, which pulls nothing in placement.
proc scan_replace {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+)_([0-9]+)$} [$master getName] -> kind drive]} {
      continue
    }
    set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_$drive]
    if {$scan_master eq "NULL"} {
      set scan_master [$db findMaster sky130_fd_sc_hd__s${kind}_1]
    }
    if {$scan_master eq "NULL"} {
      error "[$inst getName]: [$master getName] has no scan twin"
    }
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_inst findITerm $pin] connect $net
    }
    set q [$scan_inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$scan_inst findITerm SCD] connect [$q getNet]
    [$scan_inst findITerm SCE] connect $scan_enable
    incr replaced
  }
  puts "SCAN replaced $replaced flops"
}

# The clock port that reaches a pin through buffers, inverters and clock gates.
proc scan_clock_source {iterm} {
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Chains 0 to 6 on pclk, chain 7 on apb_clk, stitched in placement order. A flop whose
# Q feeds only the D pin of the next flop (a synchronizer's first stage, for one) is
# kept directly ahead of that flop, so no chain ends on it or leaves it elsewhere.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set chains_of [dict create pclk {0 1 2 3 4 5 6} apb_clk {7}]
  set domain_flops [dict create pclk {} apb_clk {}]
  set next [dict create]
  set has_previous [dict create]

  foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} {
      continue
    }
    if {[$inst findITerm CLK] eq "NULL"} {
      error "[$inst getName] is clocked on the falling edge, which needs a lockup latch"
    }
    set source [scan_clock_source [$inst findITerm CLK]]
    if {![dict exists $domain_flops $source]} {
      error "[$inst getName] is clocked from '$source', which no chain serves"
    }
    dict lappend domain_flops $source $inst
    dict set domain_of [$inst getName] $source
  }

  foreach source [dict keys $domain_flops] {
    foreach inst [dict get $domain_flops $source] {
      set loads {}
      foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
          lappend loads $iterm
        }
      }
      if {[llength [[[$inst findITerm Q] getNet] getBTerms]] || [llength $loads] != 1} {
        continue
      }
      set load [lindex $loads 0]
      set successor [$load getInst]
      if {[[$load getMTerm] getName] eq "D" && [regexp {^sky130_fd_sc_hd__s(e)?df} [[$successor getMaster] getName]]
          && [dict get $domain_of [$successor getName]] eq $source && $successor ne $inst
          && ![dict exists $has_previous [$successor getName]]} {
        dict set next [$inst getName] $successor
        dict set has_previous [$successor getName] 1
      }
    }
  }

  set row_height 2.72
  set band [expr {20 * $row_height}]
  set dbu [$block getDbUnitsPerMicron]
  set stitched 0
  dict for {source flops} $domain_flops {
    set units {}
    set seen [dict create]
    # Heads of runs first; flops on a closed ring of such pairs start a run of their own.
    foreach pass {heads rings} {
      foreach inst $flops {
        if {[dict exists $seen [$inst getName]]} {
          continue
        }
        if {$pass eq "heads" && [dict exists $has_previous [$inst getName]]} {
          continue
        }
        set unit [list $inst]
        dict set seen [$inst getName] 1
        while {[dict exists $next [[lindex $unit end] getName]]} {
          set successor [dict get $next [[lindex $unit end] getName]]
          if {[dict exists $seen [$successor getName]]} {
            break
          }
          dict set seen [$successor getName] 1
          lappend unit $successor
        }
        lassign [[lindex $unit 0] getLocation] x y
        set row [expr {int($y / double($dbu) / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend units [list $row $key $unit]
      }
    }
    set units [lsort -integer -index 0 [lsort -real -index 1 $units]]

    set chains [dict get $chains_of $source]
    set total [llength $flops]
    set per_chain [expr {int(ceil($total / double([llength $chains])))}]
    set chain_index 0
    set count 0
    set previous [scan_input [lindex $chains 0]]
    foreach entry $units {
      if {$count >= $per_chain && $chain_index < [llength $chains] - 1} {
        scan_close $previous [lindex $chains $chain_index]
        incr chain_index
        set count 0
        set previous [scan_input [lindex $chains $chain_index]]
      }
      foreach inst [lindex $entry 2] {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [[$inst findITerm Q] getNet]
        incr count
        incr stitched
      }
    }
    scan_close $previous [lindex $chains $chain_index]
    if {$chain_index != [llength $chains] - 1} {
      error "$source has too few flops for [llength $chains] chains"
    }
  }
  puts "SCAN stitched $stitched flops into 8 chains"
}

proc scan_input {chain} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {[$port getNet] eq "NULL"} {
    $port connect [odb::dbNet_create $block "scan_in\[$chain\]"]
  }
  return [$port getNet]
}

# The scan output leaves its RTL tie-off for the chain's last Q; a tie cell left
# without loads goes with it.
proc scan_close {net chain} {
  set port [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  if {$old ne "NULL"} {
    $port disconnect
    set loads 0
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
      if {$driver ne "" && [string match sky130_fd_sc_hd__conb_* [[$driver getMaster] getName]]} {
        set used 0
        foreach iterm [$driver getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $driver
        }
      }
    }
  }
  $port connect $net
}

# Scan enable tree by placement: a buf_4 for the SCE pins of each 120 um tile, and
# a buf_8 for the tile buffers of each 600 um region. The net is left alone by the
# placer's timing repair until then, since its 8,000 loads stall the rebuffering.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]
  set enable [[$block findBTerm scan_en] getNet]
  set levels [list [list 120.0 sky130_fd_sc_hd__buf_4 SCE] [list 600.0 sky130_fd_sc_hd__buf_8 A]]
  foreach level $levels {
    lassign $level tile cell pin
    set groups [dict create]
    foreach iterm [$enable getITerms] {
      if {[[$iterm getMTerm] getName] ne $pin || ![$iterm isInputSignal]} {
        continue
      }
      if {$pin eq "A" && ![string match scan_enable_1_* [[$iterm getInst] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      set key [expr {int($x / ($tile * $dbu))}],[expr {int($y / ($tile * $dbu))}]
      dict lappend groups $key $iterm
    }
    set count 0
    dict for {key iterms} $groups {
      set sum_x 0
      set sum_y 0
      foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name scan_enable_[expr {[lsearch $levels $level] + 1}]_$count
      set buffer [odb::dbInst_create $block [$db findMaster $cell] $name]
      $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block ${name}_net]
      foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm X] connect $branch
      [$buffer findITerm A] connect $enable
      incr count
    }
    puts "SCAN enable level [expr {[lsearch $levels $level] + 1}]: $count $cell"
  }
}
