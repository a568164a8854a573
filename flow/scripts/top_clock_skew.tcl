# Top clock skew ECO: late clock branches swapped to SLVT, early tile branches to RVT, in place
#
# Run by top_clock_eco.tcl in a session of its own, at SS alone, on the routed database with the slew ECO's swaps.
# It reads the clock ECO's extraction, which a threshold-voltage swap leaves valid, and writes its own swaps to
# top_8_clock_skew_swaps.tcl for the session that applies all of them to a fresh copy of the database.

source [file dirname [info script]]/top_setup.tcl
read_db $build_dir/top_8_timing.odb
set block [ord::get_db_block]
source $build_dir/top_8_clock_slew_swaps.tcl
read_top_libraries
set_top_rc
read_spef $::env(CLOCK_ECO_SPEF)
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Targets at SS, as mean of the early and late arrivals, which the 5% derates set apart
# In run r22's flat timing at SS, the earliest registers of the engine were tile registers at 418.8 ps and the
# latest were the top's registers behind u_beat_gate at up to 525.2 ps, a skew of 106.4 ps against 100 ps. The
# top's late registers are aimed at 505 ps, 86 ps after those tile registers, so that the cells that cannot be
# swapped leave room under 100 ps. The tiles' clock pins came 232 to 267 ps, the west half of the H-tree about
# 25 ps after the east half; its late branches are aimed at 245 ps, the clock plan's budget. The floors keep any
# sink from becoming early: a cell is swapped only where every sink below it lands after the floor.
set register_target [setting TOP_CLOCK_LATE_TARGET 505.0]
set register_floor [setting TOP_CLOCK_LATE_FLOOR 460.0]
set tile_target [setting TOP_TILE_CLOCK_TARGET 245.0]
set tile_floor [setting TOP_TILE_CLOCK_FLOOR 245.0]
# Run r35 (commit fc02647, from an empty build) left 31 registers after 505 ps: 17 bits of beat_q behind
# u_beat_gate.u_icg_copy2 at up to 518.5 ps, with the gate, the buffer after it and its leaf buffer already SLVT,
# and the next cell up a leaf driver of 22 leaves that are on time. The earliest registers of the engine sit in
# the tiles about 188 ps after the tile's clock pin, and the H-tree's centre branches (tiles 4 to 11) reached
# their pins at 229.2 to 234.9 ps against 241.2 to 243.6 ps for the outer ones: registers 417.4 to 518.5 ps in
# r35's flat timing, a skew of 101.1 ps against 100 ps. Centre branches whose every tile pin is before the early
# bound are slowed one step (LVT to RVT, same footprint), so long as no pin below passes the tile target; this
# lifts the engine's earliest registers and narrows the tile pins' spread.
set tile_early [setting TOP_TILE_CLOCK_EARLY 238.0]
set rounds [setting TOP_CLOCK_SKEW_ROUNDS 4]

# Mean clock arrival of a pin in ps
proc mean_arrival { pin } {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { $late == "" || $early == "" } {
    return ""
  }
  return [expr { ($late + $early) / 2.0 }]
}

# Walk the clock network from the clk port
# Buffers, inverters and clock gates are tree cells; every other load is a sink: a register, an SRAM or a tile.
# parent maps a tree cell or sink to the tree cell that drives it; kind names each sink's type.
proc walk_tree { block } {
  global parent kind tree_cells
  set parent [dict create]
  set kind [dict create]
  set tree_cells {}
  set nets [list [list [$block findNet clk] ""]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net driver
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$inst getName]
      if { [$master isBlock] } {
        set key [$iterm getId]
        dict set parent $key $driver
        dict set kind $key [expr { [$master getName] == "ipe_tile" ? "tile" : "sram" }]
        continue
      }
      if { [regexp {^(BUF|INV|ICG|HB)} [$master getName]] } {
        if { [dict exists $parent $name] } {
          continue
        }
        dict set parent $name $driver
        lappend tree_cells $name
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend nets [list [$output getNet] $name]
          }
        }
        continue
      }
      set key [$iterm getId]
      dict set parent $key $driver
      dict set kind $key register
    }
  }
}

# Arrival of every register and tile clock pin
proc sink_arrivals { } {
  global kind
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins] {
    set key [[sta::sta_to_db_pin $pin] getId]
    if { ![dict exists $kind $key] || [dict get $kind $key] == "sram" } {
      continue
    }
    set arrival [mean_arrival $pin]
    if { $arrival != "" } {
      dict set arrivals $key [list $arrival [get_full_name $pin]]
    }
  }
  return $arrivals
}

# Earliest sink, sink count and late-sink count of the given kind below each tree cell
proc cone_stats { arrivals sink_kind target } {
  global parent kind
  set stats [dict create]
  dict for {key entry} $arrivals {
    if { [dict get $kind $key] != $sink_kind } {
      continue
    }
    set arrival [lindex $entry 0]
    set late [expr { $arrival > $target }]
    set cell [dict get $parent $key]
    while { $cell != "" } {
      if { [dict exists $stats $cell] } {
        lassign [dict get $stats $cell] earliest count late_count
        dict set stats $cell [list [expr { min($earliest, $arrival) }] [incr count] [incr late_count $late]]
      } else {
        dict set stats $cell [list $arrival 1 $late]
      }
      set cell [dict get $parent $cell]
    }
  }
  return $stats
}

proc slvt_twin { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if { $twin == "NULL" || $twin == "" } {
    return ""
  }
  if { [$twin getWidth] != [$master getWidth] } {
    error "[$twin getName] and [$master getName] differ in width"
  }
  return $twin
}

proc spread { arrivals sink_kind } {
  global kind
  set values {}
  dict for {key entry} $arrivals {
    if { [dict get $kind $key] == $sink_kind } {
      lappend values [lindex $entry 0]
    }
  }
  return [list [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Whether the tree cell below on the path is a clock gate whose every sink is late
# A clock gate at a leaf adds its own delay (about 26 ps at SS for an ICGx5 with three registers) to the leaf's
# arrival, which the tree builder does not balance. In run r32 the three registers behind u_beat_gate.u_icg_copy1
# came at 519.7 ps, after the gate had gone to SLVT, while the eight registers beside the gate on its leaf buffer
# came at 493 ps; the majority rule below left that leaf buffer, and flat timing read 101.6 ps of skew at SS.
# The leaf buffer of such a gate may go to SLVT although most of its sinks are on time, as long as none falls
# under the floor.
proc late_gate_below { below stats } {
  global block
  if { $below == "" || ![string match ICG* [[[$block findInst $below] getMaster] getName]] } {
    return 0
  }
  lassign [dict get $stats $below] earliest count late_count
  return [expr { $late_count == $count }]
}

# Speed each late sink's path, one tree cell per sink and round, from the sink upward
# The lowest cell on the path that is not yet SLVT is swapped, if no sink below it is early and at least half of
# them are late. A cell shared by many sinks that are on time is left: on run r22's routed top, a BUFx12f over 24
# leaves taken to SLVT for the last 14 late registers also launched u_walker.result_q into an SRAM 1.5 ps earlier,
# and took the hold slack at FF from 6.4 to 4.9 ps.
proc speed_late_sinks { sink_kind target floor rounds } {
  global block parent swaps
  for { set round 1 } { $round <= $rounds } { incr round } {
    set arrivals [sink_arrivals]
    set stats [cone_stats $arrivals $sink_kind $target]
    set chosen {}
    set late 0
    dict for {key entry} $arrivals {
      lassign $entry arrival name
      if { [dict get $::kind $key] != $sink_kind || $arrival <= $target } {
        continue
      }
      incr late
      set cell [dict get $parent $key]
      set below ""
      while { $cell != "" } {
        set inst [$block findInst $cell]
        lassign [dict get $stats $cell] earliest count late_count
        if { $earliest < $floor || (2 * $late_count < $count && ![late_gate_below $below $stats]) } {
          break
        }
        if { [slvt_twin $inst] != "" } {
          dict set chosen $cell $name
          break
        }
        set below $cell
        set cell [dict get $parent $cell]
      }
    }
    puts [format "Round %d: %d %s sinks after %.1f ps, %d tree cells to SLVT" $round $late $sink_kind $target \
      [dict size $chosen]]
    if { [dict size $chosen] == 0 } {
      break
    }
    dict for {cell name} $chosen {
      set inst [$block findInst $cell]
      set master [[$inst getMaster] getName]
      set twin [slvt_twin $inst]
      $inst swapMaster $twin
      dict set swaps $cell [$twin getName]
      puts [format "  %-60s %s -> %s (late sink %s)" $cell $master [$twin getName] $name]
    }
  }
}

proc rvt_twin { inst } {
  set master [$inst getMaster]
  if { ![regexp {^(.*)_ASAP7_75t_L$} [$master getName] -> base] } {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
  if { $twin == "NULL" || $twin == "" } {
    return ""
  }
  if { [$twin getWidth] != [$master getWidth] } {
    error "[$twin getName] and [$master getName] differ in width"
  }
  return $twin
}

# Slow each branch whose every sink is a tile clock pin before the early bound, one step, from the pin upward
# The lowest tree cell on the pin's path with an RVT twin is taken if no register lies below it and every tile
# pin below it is early; the swap is undone if a pin below it then passes the target.
proc slow_early_tiles { early target } {
  global block parent swaps kind
  set arrivals [sink_arrivals]
  set tile_stats [cone_stats $arrivals tile $early]
  set register_stats [cone_stats $arrivals register 0.0]
  set chosen {}
  set early_pins 0
  dict for {key entry} $arrivals {
    lassign $entry arrival name
    if { [dict get $kind $key] != "tile" || $arrival >= $early } {
      continue
    }
    incr early_pins
    set cell [dict get $parent $key]
    while { $cell != "" } {
      lassign [dict get $tile_stats $cell] earliest count late_count
      if { [dict exists $register_stats $cell] || $late_count > 0 } {
        break
      }
      if { [rvt_twin [$block findInst $cell]] != "" } {
        dict set chosen $cell $name
        break
      }
      set cell [dict get $parent $cell]
    }
  }
  set slowed {}
  dict for {cell name} $chosen {
    set inst [$block findInst $cell]
    set master [$inst getMaster]
    set twin [rvt_twin $inst]
    $inst swapMaster $twin
    lappend slowed [list $cell $master $twin $name]
  }
  set arrivals [sink_arrivals]
  set tile_stats [cone_stats $arrivals tile $target]
  set kept 0
  foreach entry $slowed {
    lassign $entry cell master twin name
    lassign [dict get $tile_stats $cell] earliest count late_count
    if { $late_count > 0 } {
      [$block findInst $cell] swapMaster $master
      puts [format "  %-60s %s kept: a tile pin below would pass %.1f ps" $cell [$master getName] $target]
      continue
    }
    incr kept
    dict set swaps $cell [$twin getName]
    puts [format "  %-60s %s -> %s (early sink %s)" $cell [$master getName] [$twin getName] $name]
  }
  puts [format "Early tiles: %d clock pins before %.1f ps, %d branches to RVT" $early_pins $early $kept]
}

walk_tree $block
puts [format "Clock tree: %d tree cells, %d sinks" [llength $tree_cells] [dict size $kind]]
set swaps [dict create]
set arrivals [sink_arrivals]
set before_registers [spread $arrivals register]
set before_tiles [spread $arrivals tile]
speed_late_sinks register $register_target $register_floor $rounds
speed_late_sinks tile $tile_target $tile_floor $rounds
slow_early_tiles $tile_early $tile_target
set arrivals [sink_arrivals]
set after_registers [spread $arrivals register]
set after_tiles [spread $arrivals tile]

set channel [open $build_dir/reports/top_clock_skew.rpt w]
foreach out [list stdout $channel] {
  puts $out [format "Clock skew ECO at SS: %d tree cells swapped (late ones to SLVT, early tile branches to RVT)" \
    [dict size $swaps]]
  puts $out [format "  top registers   %5d, %6.1f to %6.1f ps before, %6.1f to %6.1f ps after (target %.1f ps)" \
    [lindex $before_registers 0] {*}[lrange $before_registers 1 2] {*}[lrange $after_registers 1 2] $register_target]
  puts $out [format "  tile clock pins %5d, %6.1f to %6.1f ps before, %6.1f to %6.1f ps after (target %.1f ps)" \
    [lindex $before_tiles 0] {*}[lrange $before_tiles 1 2] {*}[lrange $after_tiles 1 2] $tile_target]
  dict for {key entry} $arrivals {
    if { [dict get $kind $key] == "tile" } {
      puts $out [format "  %-30s %6.1f ps" [lindex $entry 1] [lindex $entry 0]]
    }
  }
}
close $channel
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the swaps for the session that applies them
set channel [open $build_dir/top_8_clock_skew_swaps.tcl w]
puts $channel "# Clock skew ECO swaps, written by flow/scripts/top_clock_skew.tcl"
dict for {name master} $swaps {
  puts $channel "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
close $channel
