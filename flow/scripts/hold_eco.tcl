# Tile lane-group and hold ECO on the routed database

source $::env(FLOW_SETTINGS)
source [file dirname [info script]]/tile_timing.tcl
read_db $::env(INPUT_DB)
read_tile_corners
set block [ord::get_db_block]

# Keep a margin for the engine's flat timing
# Flat timing of run r19 read the tile's path from upd_out[10] to entry_q[2]/SI at -3.1 ps, where the tile alone
# had +1.6 ps after an ECO with a margin of 1 ps.
set hold_margin [expr { [info exists ::env(HOLD_ECO_MARGIN)] ? $::env(HOLD_ECO_MARGIN) : 6 }]
set setup_margin [expr { [info exists ::env(HOLD_ECO_SETUP_MARGIN)] ? $::env(HOLD_ECO_SETUP_MARGIN) : 5 }]

# Extract the routed tile
# The kit has one set of extraction rules, so both corners read the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $RCX_RULES
set reports $::env(REPORTS_DIR)
set spef $reports/hold_eco.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
file delete $spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_tile_timing "Routed tile before the hold ECO"

# Find the next slower variant of a cell
# A threshold-voltage variant has the same outline and pins, so the routed wires stay as they are. In run r19 the
# tile, rebuilt from an empty build, missed hold at FF by 2.1 and 1.0 ps on two scan data pins after routing,
# where run r17 had +5.0 ps. SLVT moves to LVT and LVT to RVT.
proc slower_master { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L)$} $master -> base vt] } {
    return ""
  }
  set next [dict get {SL L L R} $vt]
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$next]
  if { $target == "NULL" } {
    return ""
  }
  return $target
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set setup_floor [expr { min([sta::worst_slack -max -corner slow], $setup_margin) }]
puts [format "Hold margin %.1f ps; setup kept at or above %.1f ps" $hold_margin $setup_floor]

# Narrow the lane skew group at the slow corner
# DR-9 of the design review holds the lane registers and the registers that feed the lane multiplexers within
# 10 ps. The tile's tree builder has no skew groups, and in run r22 the group spread 10.4 ps at SS in every tile,
# from the leaf buffers of fwd_q[48] and rev_q[45] to that of g_side[0].u_incl.state[0]. The leaf buffers of the
# latest group registers move to SLVT and those of the earliest to RVT, which keeps every wire, until the spread
# is within the target. The hold repair below then sees the moved leaves.
set lane_target [expr { [info exists ::env(LANE_GROUP_TARGET)] ? $::env(LANE_GROUP_TARGET) : 9.0 }]

# Clock arrival at the slow corner (mean of early and late), clock pin and leaf buffer of each group register
proc lane_group_arrivals {} {
  set entries {}
  foreach pin [lane_group_pins] {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $times clk slow] } {
      error "no clock arrival at [get_full_name $pin] at the slow corner"
    }
    set leaf ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set leaf [$iterm getInst]
      }
    }
    lappend entries [list [expr { [dict get $times clk slow] * 1e12 }] [get_full_name $pin] $leaf]
  }
  return [lsort -real -index 0 $entries]
}

# The same cell at another threshold voltage, or "" where there is none
proc vt_master { master vt } {
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base old] || $old == $vt } {
    return ""
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_$vt]
  if { $target == "NULL" } {
    return ""
  }
  if { [$target getWidth] != [$master getWidth] } {
    error "[$target getName] and [$master getName] differ in width"
  }
  return $target
}

set lane_swaps 0
for {set round 1} {$round <= 4} {incr round} {
  set entries [lane_group_arrivals]
  set low [lindex $entries 0 0]
  set high [lindex $entries end 0]
  set spread [expr { $high - $low }]
  puts [format "Lane group round %d: %d registers, %.1f to %.1f ps at the slow corner, spread %.2f ps" $round \
    [llength $entries] $low $high $spread]
  if { $spread <= $lane_target } {
    break
  }
  # Move the leaves of the registers within half the excess of either end
  set window [expr { ($spread - $lane_target) / 2 }]
  set moves [dict create]
  foreach entry $entries {
    lassign $entry arrival pin leaf
    if { $leaf == "" || [string match ICG* [[$leaf getMaster] getName]] } {
      continue
    }
    if { $arrival >= $high - $window } {
      dict set moves [$leaf getName] [list $leaf SL $pin]
    } elseif { $arrival <= $low + $window } {
      dict set moves [$leaf getName] [list $leaf R $pin]
    }
  }
  set round_swaps 0
  dict for {name move} $moves {
    lassign $move leaf vt pin
    set master [$leaf getMaster]
    set target [vt_master $master $vt]
    if { $target == "" } {
      continue
    }
    $leaf swapMaster $target
    set setup [sta::worst_slack -max -corner slow]
    if { $setup < $setup_floor } {
      $leaf swapMaster $master
      puts [format "  %-40s %s -> %s undone: setup %.1f ps" $name [$master getName] [$target getName] $setup]
      continue
    }
    puts [format "  %-40s %s -> %s for %s, setup %.1f ps" $name [$master getName] [$target getName] $pin $setup]
    incr round_swaps
  }
  incr lane_swaps $round_swaps
  if { $round_swaps == 0 } {
    break
  }
}
puts "$lane_swaps leaf buffers of the lane group moved"

# Slow down the paths that miss hold
# The launching register goes first, then the cells of the path. A swap that takes setup at the slow corner
# below its margin, or below what it was, is undone.
set swapped 0
set undone 0
for {set round 1} {$round <= 5} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 100 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  if { ![llength $ends] } {
    break
  }
  # Read every path before the first swap, since a swap retimes the design and frees the path objects
  # A path's points are its data path alone; its pins would run back through the clock tree too. The launching
  # register comes first, then the data path's cells from the start; the capturing register is left out.
  set paths {}
  foreach path_end $ends {
    set candidates {}
    set points [get_property $path_end points]
    foreach point [lrange $points 0 end-1] {
      set pin [get_property $point pin]
      if { [$pin is_top_level_port] } {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if { $inst ni $candidates } {
        lappend candidates $inst
      }
    }
    lappend paths [list [get_full_name [get_property [lindex $points end] pin]] $candidates]
  }
  set round_swaps 0
  foreach path $paths {
    lassign $path end_pin candidates
    if { [get_property [get_pins $end_pin] slack_min] >= $hold_margin } {
      continue
    }
    foreach inst $candidates {
      set master [$inst getMaster]
      if { [string match ICG* [$master getName]] } {
        continue
      }
      set target [slower_master [$master getName]]
      if { $target == "" } {
        continue
      }
      if { [$target getWidth] != [$master getWidth] } {
        error "[$target getName] and [$master getName] differ in width"
      }
      $inst swapMaster $target
      set setup [sta::worst_slack -max -corner slow]
      set hold [get_property [get_pins $end_pin] slack_min]
      if { $setup < $setup_floor } {
        $inst swapMaster $master
        puts [format "  %-60s %s -> %s undone: setup %.1f ps" [$inst getName] [$master getName] \
          [$target getName] $setup]
        incr undone
        continue
      }
      puts [format "  %-60s %s -> %s for %s: hold %.1f ps, setup %.1f ps" [$inst getName] [$master getName] \
        [$target getName] $end_pin $hold $setup]
      incr round_swaps
      if { $hold >= $hold_margin } {
        break
      }
    }
  }
  incr swapped $round_swaps
  puts [format "Round %d: %d cells swapped, worst hold %.1f ps at the fast corner" $round $round_swaps \
    [sta::worst_slack -min -corner fast]]
  if { $round_swaps == 0 } {
    break
  }
}
puts "$swapped cells swapped to a slower threshold voltage, $undone swaps undone for setup"
report_tile_timing "Routed tile after the hold ECO"
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $reports/hold_eco_paths.rpt

# Apply the swaps to the routed database as it was read
# Extraction drops the router's patches from the database in memory, so a second session swaps the cells on a
# fresh copy.
set swap_script $reports/hold_eco_swaps.tcl
set channel [open $swap_script w]
puts $channel "read_db $::env(INPUT_DB)"
puts $channel "set block \[ord::get_db_block\]"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [dict get $masters [$inst getName]] != $master } {
    puts $channel "\[\$block findInst [list [$inst getName]]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
  }
}
puts $channel "write_db $::env(OUTPUT_DB)"
close $channel
exec openroad -exit -no_init -no_splash $swap_script >@ stdout 2>@ stderr
