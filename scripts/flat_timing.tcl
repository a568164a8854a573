# Flat timing of the engine

source [file join [file dirname [file normalize [info script]]] flat_common.tcl]
source [file join [file dirname [file normalize [info script]]] untimed.tcl]

set tile_netlist [setting TILE_NETLIST build/ipe_tile/views/ipe_tile.v]
set tile_spef [setting TILE_SPEF build/ipe_tile/extract/ipe_tile_$corner.spef]
set out_dir [setting FLAT_OUT build/flat_timing/${mode}_$corner]
set tiles [setting FLAT_TILES 16]
file mkdir $out_dir
set report_file $out_dir/flat_timing.rpt
set report [open $report_file w]
set verdict "FLAT TIMING"

set misses {}
proc miss { text } {
  lappend ::misses $text
  note "MISS $text"
}

note "Flat timing of ipe_top, mode $mode, corner $corner"
if { $corner ni {ss ff} } {
  stop "corner $corner is neither ss nor ff"
}

# Check the inputs, then read the libraries
check_inputs [list $top_netlist $tile_netlist $tile_spef $sdc]
read_corner_libraries
note "libraries read ([elapsed])"

# Link the top with the tile as a module
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ipe_top
set tile_instances {}
set tile_cells {}
for { set t 0 } { $t < $tiles } { incr t } {
  set instance [get_cells -quiet "g_tile\\\[$t\\\].u_tile"]
  if { [llength $instance] != 1 } {
    stop "no tile instance g_tile\[$t\].u_tile in $top_netlist"
  }
  if { [get_property $instance is_hierarchical] != 1 } {
    stop "g_tile\[$t\].u_tile is a leaf cell, so the tile netlist did not link"
  }
  lappend tile_instances [get_full_name $instance]
  lappend tile_cells $instance
}
note "linked [llength [get_cells -hierarchical *]] instances with [llength $tile_instances] tiles ([elapsed])"

# Read the top SPEFs ahead of the tiles
# OpenSTA clears a net's parasitics when the top SPEF names it, and a tile's port nets join their top net, so
# the tiles' wires would be lost if the top came second. The lane hops between abutted tiles have no wire, so
# the extractor leaves them out, and they come from a SPEF of their own.
if { !$no_top_spef } {
  read_spef $top_spef
  note "read $top_spef ([elapsed])"
  if { $abutted_spef != "" } {
    read_spef $abutted_spef
    note "read $abutted_spef ([elapsed])"
  }
}

# Ground the tile's coupling capacitors on their own nets
# read_spef -path drops a coupling capacitor whose node is a tile port, which took 4.3 of the 6.5 fF off one lane
# output's net. OpenSTA grounds each one on the net being read when it reads a SPEF on its own, so a copy that
# does so already gives flat timing the tile's own loads. The extractor writes either node first.
set grounded_spef $out_dir/[file rootname [file tail $tile_spef]]_grounded.spef
set source [open $tile_spef]
set target [open $grounded_spef w]
fconfigure $source -buffersize 1048576
fconfigure $target -buffersize 1048576
set section ""
set grounded 0
set count 0
while { [gets $source line] >= 0 } {
  incr count
  if { [regexp {^\*D_NET\s+(\S+)} $line -> net] } {
    set own [dict create]
    set section ""
  } elseif { [regexp {^\*(CONN|CAP|RES|END)\M} $line -> keyword] } {
    set section $keyword
  } elseif { $section == "CONN" && [regexp {^\*[PI]\s+(\S+)} $line -> node] } {
    dict set own $node 1
  } elseif { $section == "CAP" && [regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> index first second value] } {
    set node ""
    foreach candidate [list $first $second] {
      if { [string equal -length [string length "$net:"] "$net:" $candidate] || [dict exists $own $candidate] } {
        set node $candidate
        break
      }
    }
    if { $node == "" } {
      stop "line $count of $tile_spef couples two nodes that are not on net $net"
    }
    set line "$index $node $value"
    incr grounded
  }
  puts $target $line
}
close $source
close $target
note "grounded $grounded coupling capacitors of $tile_spef ([elapsed])"
foreach instance $tile_instances {
  read_spef -path $instance $grounded_spef
}
note "read $grounded_spef for [llength $tile_instances] tiles ([elapsed])"

# Count drivers without parasitics
# A driver without loads, such as an unused input port, has nothing to annotate. Without a top SPEF, the top's
# own drivers and the tile drivers whose nets leave the tile are left out of the count, and the rest of the
# tiles' drivers are still held to it.
proc load_count { name } {
  set pattern $name
  if { [string first "\\" $name] < 0 } {
    set pattern [string map {[ \\[ ] \\]} $name]
  }
  set pin [lindex [get_pins -quiet $pattern] 0]
  if { $pin == "" } {
    set pin [[sta::top_instance] find_pin $name]
  }
  if { $pin == "NULL" || $pin == "" } {
    return -1
  }
  set count 0
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { $other != $pin && ![$other is_hierarchical] } {
      incr count
    }
  }
  $iterator finish
  return $count
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated_file [open $out_dir/unannotated.txt w]
set unannotated 0
set left_out 0
set section ""
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial] } {
    set section [expr { $partial == "" ? "none" : "partial" }]
    continue
  }
  set name [string trim $line]
  if { $name == "" || $section == "" } {
    continue
  }
  if { [load_count $name] == 0 } {
    continue
  }
  if { $no_top_spef && (![string match "g_tile*" $name] || $section == "partial") } {
    incr left_out
    continue
  }
  incr unannotated
  puts $unannotated_file "$section $name"
  if { $unannotated <= 10 } {
    note "unannotated ($section): $name"
  }
}
close $unannotated_file
note "drivers without full parasitics: $unannotated, and $left_out at the top left out"
if { $unannotated > 0 } {
  stop "$unannotated drivers have no or partial parasitics, so a SPEF is incomplete or does not match its netlist (list in $out_dir/unannotated.txt)"
}

# Measure the port budgets' mean clock arrival over the top's own registers
# The top's SDC refers each port delay to the register nearest the clock's mean arrival (at_mean_arrival).
# Sign-off of the top and the model run see only the top's registers, since the tiles are Liberty cells there.
# Flat, the tiles' registers would join that mean and move every port budget: in run r19 each tile's scan_in
# pins read 22.18 ps apart between the flat and the model run. Once the SDC has sourced the helper, its register
# list leaves out every register inside a tile instance.
proc keep_top_registers { command code result op } {
  global tile_instances
  if { ![string match */sdc.tcl [lindex $command end]] || [info commands ::clock_arrival::latencies] == "" } {
    return
  }
  if { [info commands ::clock_arrival::all_latencies] != "" } {
    rename ::clock_arrival::all_latencies ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::all_latencies
  proc ::clock_arrival::latencies { {skip {}} } {
    global tile_instances
    set found {}
    set left_out 0
    dict for {clock pins} [::clock_arrival::all_latencies $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        set inside 0
        foreach instance $tile_instances {
          if { [string first "$instance/" $name] == 0 } {
            set inside 1
            break
          }
        }
        if { $inside } {
          incr left_out
        } else {
          dict set found $clock $pin $corners
        }
      }
    }
    set ::flat_tile_registers_left_out $left_out
    return $found
  }
}
trace add execution source leave keep_top_registers

# Read the mode's constraints against the propagated tree
# The SDC refers its port delays to the mean clock arrival at the registers, which it measures only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
trace remove execution source leave keep_top_registers
note "read $sdc ([elapsed])"
if { [info exists ::flat_tile_registers_left_out] } {
  set references {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend references [join [split $key ,] " at "]
  }
  note "port budgets over the top's registers ($::flat_tile_registers_left_out tile register pins left out):\
 [expr { [llength $references] ? [join $references {, }] : {no top register, so at the clock edge} }]"
}

# Report worst slack per capture clock
note ""
note "Worst slack per capture clock"
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach check {setup hold} delay {max min} {
  foreach clock_name $clock_names {
    set worst ""
    foreach path_end [find_timing_paths -path_delay $delay -to [get_clocks $clock_name] -group_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst == "" || $slack < $worst } {
        set worst $slack
      }
    }
    if { $worst == "" } {
      note [format "  %-5s %-8s no timed path" $check $clock_name]
      continue
    }
    note [format "  %-5s %-8s %9.1f ps" $check $clock_name $worst]
    figure flat_${check}_${corner}_${mode}_$clock_name [format %.1f $worst]
    if { $worst < 0 } {
      miss "$check slack at [string toupper $corner] in $mode, clock $clock_name, is [format %.1f $worst] ps"
    }
  }
}
note "slack found ([elapsed])"

# Find registers without a clock edge and unconstrained endpoints
# Slack counts only what is timed, so a register that the clock does not reach leaves no mark in it.
set findings [untimed_findings]
set untimed_file [open $out_dir/untimed.txt w]
foreach finding $findings {
  puts $untimed_file $finding
}
close $untimed_file
foreach finding [lrange $findings 0 9] {
  note "  $finding"
}
figure flat_untimed_${corner}_$mode [llength $findings]
if { [llength $findings] } {
  miss "[llength $findings] registers without a clock edge or unconstrained endpoints in $mode at $corner_tag\
 (list in $out_dir/untimed.txt)"
}
note "untimed registers and endpoints checked ([elapsed])"

# Keep a few worst paths for the record
puts $report ""
close $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1 >> $report_file
set report [open $report_file a]

# Leaf pins on the far side of a tile pin
# An input's loads are inside the tile and an output's outside it, so their worst slack is that of the paths
# through the tile pin.
proc far_loads { pin prefix } {
  set inside [expr { [get_property $pin direction] == "input" }]
  set loads {}
  set drivers {}
  set iterator [$pin connected_pin_iterator]
  while { [$iterator has_next] } {
    set other [$iterator next]
    if { [$other is_hierarchical] } {
      continue
    }
    set name [get_full_name $other]
    set in_tile [string equal -length [string length $prefix] $prefix $name]
    if { [$other is_top_level_port] } {
      set load [expr { [get_property $other direction] == "output" }]
    } else {
      set load [expr { [get_property $other direction] == "input" }]
    }
    if { !$load } {
      lappend drivers $other
    } elseif { $in_tile == $inside } {
      lappend loads $other
    }
  }
  $iterator finish
  return [list $loads $drivers]
}

proc worst_pin_slack { pins delay } {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin slack_$delay]
    if { $slack != "" && $slack < 1e29 && ($worst == "" || $slack < $worst) } {
      set worst $slack
    }
  }
  return $worst
}

# Follow loads or drivers through the top's buffers
# The U-turn between the two rows has a buffer beside each tile pin, so a pin there faces a top buffer, and the
# tile on the other side is found past it.
proc through_buffers { pins load { depth 0 } } {
  set result {}
  foreach pin $pins {
    set instance [$pin instance]
    if { [$pin is_top_level_port] || $depth > 3 || [string match g_tile* [get_full_name $instance]]
         || ![string match BUF* [get_property $instance ref_name]] } {
      lappend result $pin
      continue
    }
    set across [get_pins -of_objects $instance -filter [expr { $load ? "direction == output" : "direction == input" }]]
    set next {}
    set iterator [[lindex $across 0] connected_pin_iterator]
    while { [$iterator has_next] } {
      set other [$iterator next]
      if { [$other is_hierarchical] || [get_full_name $other] == [get_full_name [lindex $across 0]] } {
        continue
      }
      set direction [get_property $other direction]
      set is_load [expr { [$other is_top_level_port] ? $direction == "output" : $direction == "input" }]
      if { $is_load == $load } {
        lappend next $other
      }
    }
    $iterator finish
    lappend result {*}[through_buffers $next $load [expr { $depth + 1 }]]
  }
  return $result
}

# Name the neighbour or the top on the other side of a pin
proc pin_side { pins } {
  foreach pin $pins {
    if { [regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/} [get_full_name $pin] -> index] } {
      return "tile$index"
    }
  }
  if { [llength $pins] } {
    return top
  }
  return none
}

# Time every tile pin but the clock
note ""
note "Tile pins"
set pin_rows {}
set classes {}
for { set t 0 } { $t < $tiles } { incr t } {
  set instance [lindex $tile_instances $t]
  set prefix "$instance/"
  foreach pin [get_pins -of_objects [lindex $tile_cells $t]] {
    set port [get_property $pin lib_pin_name]
    if { $port == "clk" } {
      continue
    }
    lassign [far_loads $pin $prefix] loads drivers
    set lane [lindex [split $port {[}] 0]
    if { [get_property $pin direction] == "input" } {
      set from [pin_side [through_buffers $drivers 0]]
      set to "tile$t"
    } else {
      set from "tile$t"
      set to [pin_side [through_buffers $loads 1]]
    }
    set setup [worst_pin_slack $loads max]
    set hold [worst_pin_slack $loads min]
    lappend pin_rows [list "g_tile\[$t\].u_tile/$port" $from $to $setup $hold $loads]

    # Sort the pin into a hop, the U-turn or a chain end
    if { [string match tile* $from] && [string match tile* $to] } {
      set low [expr { min([string range $from 4 end], [string range $to 4 end]) }]
      set class [expr { $low == [expr { $tiles / 2 - 1 }] ? "uturn" : "hop" }]
      set key [list $class $lane $low]
    } elseif { $from == "top" } {
      set key [list top_to_tile $lane $t]
    } elseif { $to == "top" } {
      set key [list tile_to_top $lane $t]
    } else {
      continue
    }
    foreach delay {max min} value [list $setup $hold] {
      if { $value == "" } {
        continue
      }
      if { ![dict exists $classes $key $delay] || $value < [dict get $classes $key $delay] } {
        dict set classes $key $delay $value
      }
    }
    set count 1
    if { [dict exists $classes $key pins] } {
      set count [expr { [dict get $classes $key pins] + 1 }]
    }
    dict set classes $key pins $count
  }
}
note "tile pins timed ([elapsed])"

# Report hops, the U-turn and the chain ends
# Tile 0 takes the sequencer's update lane, tile 15 gives the forward lane to the path builder and tile 0
# gives the reverse lane to its end register. The other two lane ends are tied off.
note ""
note [format "  %-12s %-8s %5s %6s %10s %10s" group lane tile pins "setup ps" "hold ps"]
set groups {}
foreach key [lsort -dictionary [dict keys $classes]] {
  lassign $key class lane index
  set values [dict get $classes $key]
  set setup [expr { [dict exists $values max] ? [dict get $values max] : "" }]
  set hold [expr { [dict exists $values min] ? [dict get $values min] : "" }]
  set label $class
  if { $lane in {fwd_in fwd_out rev_in rev_out upd_in upd_out} } {
    if { $class in {top_to_tile tile_to_top} } {
      set label chain_end
    }
  } elseif { $class in {hop uturn} } {
    set label other_tile
  }
  note [format "  %-12s %-8s %5d %6d %10s %10s" $label $lane $index [dict get $values pins] \
    [expr { $setup == "" ? "-" : [format %.1f $setup] }] [expr { $hold == "" ? "-" : [format %.1f $hold] }]]
  foreach delay {max min} value [list $setup $hold] {
    if { $value == "" } {
      continue
    }
    set group_key [list $label $delay]
    if { ![dict exists $groups $group_key] || $value < [dict get $groups $group_key] } {
      dict set groups $group_key $value
    }
  }
}

# Judge hold at FF and setup at SS on the lane groups
set judged [expr { $corner == "ff" ? "min" : "max" }]
set check [expr { $corner == "ff" ? "hold" : "setup" }]
set expected [dict create hop lane_hops uturn uturn chain_end chain_ends top_to_tile top_to_tiles tile_to_top tiles_to_top]
if { $mode == "func" } {
  dict for {label name} $expected {
    if { ![dict exists $groups [list $label $judged]] } {
      if { $label in {hop uturn chain_end} } {
        miss "no timed $check path through the $name"
      }
      continue
    }
    set worst [dict get $groups [list $label $judged]]
    figure flat_${check}_${corner}_$name [format %.1f $worst]
    if { $worst < 0 } {
      miss "$check slack at [string toupper $corner] on the $name is [format %.1f $worst] ps"
    }
  }
} else {
  foreach label {top_to_tile tile_to_top} {
    if { [dict exists $groups [list $label $judged]] } {
      set worst [dict get $groups [list $label $judged]]
      figure flat_${check}_${corner}_${mode}_[dict get $expected $label] [format %.1f $worst]
    }
  }
}

# Mid-point clock arrival of a clock pin in ps
# The early and late arrivals differ by the 5% derates, so their mean is the tree's own latency.
proc clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set sum 0.0
  foreach delay {min max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $delay]
    if { $path == "NULL" || $path == "" } {
      return ""
    }
    set sum [expr { $sum + [$path arrival] }]
  }
  return [expr { $sum / 2 * 1e12 }]
}

if { $mode != "func" } {
  note ""
  note "Clock figures are taken in func mode only"
} else {
  note ""
  note "Clock arrival at the registers (mean of early and late)"

  # Measure every register clocked by clk
  set arrivals {}
  set tile_latest {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_property [$pin instance] ref_name]
    if { [string match ICG* $cell] || [string match fakeram* $cell] } {
      continue
    }
    set arrival [clock_arrival $pin]
    if { $arrival != "" } {
      lappend arrivals $arrival
      if { [regexp {^(g_tile\[\d+\]\.u_tile)/} [get_full_name $pin] -> instance]
           && (![dict exists $tile_latest $instance] || $arrival > [dict get $tile_latest $instance]) } {
        dict set tile_latest $instance $arrival
      }
    }
  }
  if { [llength $arrivals] == 0 } {
    miss "no register of clk has a clock arrival"
  } else {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    note [format "  %d registers, %.1f to %.1f ps" [llength $arrivals] $earliest $latest]
    figure flat_clock_latency_${corner} [format %.1f $latest]
    figure flat_clock_skew_${corner} [format %.1f [expr { $latest - $earliest }]]
    if { $latest > 595 } {
      miss [format "top root to flop is %.1f ps at %s, over 595 ps" $latest $corner_tag]
    }
    if { $latest - $earliest > 100 } {
      miss [format "skew across the top is %.1f ps at %s, over 100 ps" [expr { $latest - $earliest }] $corner_tag]
    }
  }

  # Compare the clock pins of chain neighbours
  # A tile's clock pin is a hierarchical pin, so its arrival is taken at the first cells inside the tile.
  set pin_arrivals {}
  foreach instance $tile_instances cell $tile_cells {
    set pin [$cell find_pin clk]
    lassign [far_loads $pin "$instance/"] loads drivers
    set values {}
    foreach load $loads {
      set arrival [clock_arrival $load]
      if { $arrival != "" } {
        lappend values $arrival
      }
    }
    if { [llength $values] == 0 } {
      miss "no clock arrival at $instance/clk"
      lappend pin_arrivals ""
      continue
    }
    lappend pin_arrivals [tcl::mathfunc::min {*}$values]
  }
  set neighbour_worst ""
  for { set t 0 } { $t + 1 < $tiles } { incr t } {
    set first [lindex $pin_arrivals $t]
    set second [lindex $pin_arrivals [expr { $t + 1 }]]
    if { $first == "" || $second == "" } {
      continue
    }
    set difference [expr { abs($second - $first) }]
    note [format "  clock pin tile %2d %6.1f ps, tile %2d %6.1f ps, apart %5.1f ps" $t $first [expr { $t + 1 }] $second $difference]
    if { $neighbour_worst == "" || $difference > $neighbour_worst } {
      set neighbour_worst $difference
    }
  }
  if { $neighbour_worst != "" } {
    figure flat_clock_neighbours_${corner} [format %.1f $neighbour_worst]
    if { $neighbour_worst > 20 } {
      miss [format "chain neighbours' clock pins are %.1f ps apart at %s, over 20 ps" $neighbour_worst $corner_tag]
    }
  }

  # Hold the tiles' clock pins to what the tiles' own insertion delay leaves of 595 ps
  # The budget at a corner is 595 ps less the latest insertion delay of any tile there, less 30 ps of margin.
  set insertion ""
  set latest_pin ""
  foreach instance $tile_instances pin_arrival $pin_arrivals {
    if { $pin_arrival == "" || ![dict exists $tile_latest $instance] } {
      continue
    }
    set value [expr { [dict get $tile_latest $instance] - $pin_arrival }]
    if { $insertion == "" || $value > $insertion } {
      set insertion $value
    }
    if { $latest_pin == "" || $pin_arrival > $latest_pin } {
      set latest_pin $pin_arrival
    }
  }
  if { $insertion == "" } {
    miss "no tile register behind a timed tile clock pin"
  } else {
    set pin_budget [expr { 595 - $insertion - 30 }]
    note [format "  tile insertion up to %.1f ps, so the tile clock pins' budget is %.1f ps" $insertion $pin_budget]
    figure flat_tile_insertion_${corner} [format %.1f $insertion]
    figure flat_tile_clock_pins_${corner} [format %.1f $latest_pin]
    figure flat_tile_clock_pin_budget_${corner} [format %.1f $pin_budget]
    if { $latest_pin > $pin_budget } {
      miss [format "a tile clock pin is reached at %.1f ps at %s, over its budget of %.1f ps" $latest_pin \
        $corner_tag $pin_budget]
    }
  }

  # Measure each tile's lane skew group
  # The group is every register that launches onto a lane output and every register that a lane input reaches.
  set group_worst ""
  foreach instance $tile_instances cell $tile_cells {
    set prefix "$instance/"
    set outputs {}
    set inputs {}
    foreach pin [get_pins -of_objects $cell] {
      if { ![regexp {/(fwd|rev|upd)_(in|out)\[} [get_full_name $pin] -> lane side] } {
        continue
      }
      lassign [far_loads $pin $prefix] loads drivers
      if { $side == "in" } {
        lappend inputs {*}$loads
      } else {
        foreach driver $drivers {
          if { [string equal -length [string length $prefix] $prefix [get_full_name $driver]] } {
            lappend outputs $driver
          }
        }
      }
    }
    set registers {}
    if { [llength $outputs] } {
      lappend registers {*}[get_fanin -to $outputs -startpoints_only -only_cells]
    }
    if { [llength $inputs] } {
      lappend registers {*}[get_fanout -from $inputs -endpoints_only -only_cells]
    }
    set seen {}
    set values {}
    foreach register $registers {
      set name [get_full_name $register]
      if { [dict exists $seen $name] || ![string match SDFH* [get_property $register ref_name]] } {
        continue
      }
      if { ![string equal -length [string length $prefix] $prefix $name] } {
        continue
      }
      dict set seen $name 1
      set arrival [clock_arrival [$register find_pin CLK]]
      if { $arrival != "" } {
        lappend values $arrival
      }
    }
    if { [llength $values] == 0 } {
      miss "no lane group registers found in $instance"
      continue
    }
    set spread [expr { [tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values] }]
    note [format "  lane group %-18s %4d registers, spread %5.1f ps" $instance [llength $values] $spread]
    if { $group_worst == "" || $spread > $group_worst } {
      set group_worst $spread
    }
  }
  if { $group_worst != "" } {
    figure flat_lane_group_spread_${corner} [format %.1f $group_worst]
    if { $group_worst > 10 } {
      miss [format "lane skew group spread is %.1f ps at %s, over 10 ps" $group_worst $corner_tag]
    }
  }
}

# Time the tile pins again without CRPR for the model comparison
# With path pruning, the slack that OpenSTA keeps at a pin can carry the reconvergence credit of another path
# through it, which read 57 ps too optimistic at one tile's ctl_start. The common clock path of a tile port path
# lies in the top's tree, so it is the same on the tile models, and the comparison leaves CRPR out on both sides.
set sta_crpr_enabled 0
set pin_dump [open $out_dir/tile_pins.tsv w]
puts $pin_dump "pin\tfrom\tto\tsetup_ps\thold_ps\tsetup_no_crpr_ps\thold_no_crpr_ps"
foreach row $pin_rows {
  lassign $row name from to setup hold loads
  set values {}
  foreach value [list $setup $hold [worst_pin_slack $loads max] [worst_pin_slack $loads min]] {
    lappend values [expr { $value == "" ? "-" : [format %.2f $value] }]
  }
  puts $pin_dump [join [concat [list $name $from $to] $values] \t]
}
close $pin_dump
note ""
note "tile pins timed without CRPR ([elapsed])"

# Close with the verdict
note ""
note "finished in [elapsed]"
if { $no_top_spef } {
  note "NOT SIGN-OFF: run without a top SPEF"
}
if { [llength $misses] } {
  note "FLAT TIMING FAIL: [llength $misses] misses"
  close $report
  exit 1
}
note "FLAT TIMING PASS"
close $report
exit 0
