# Top clock tree and timing repair

source [file dirname [info script]]/top_setup.tcl
source [file dirname [info script]]/cell_mix.tcl
read_top_corners
read_db $build_dir/top_5_chains.odb
set ::clock_tree_built 0
read_sdc $top_sdc
set_top_rc
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use [setting TOP_DONT_USE {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}]
set block [ord::get_db_block]

# Take the tiles' and SRAMs' clock pins off the tree builder's sinks
# The builder puts macros on one tree balanced to their insertion delay, and the clock gates join that tree, so
# every gated register of the top came out 300 ps late. The registers get their own tree, the tiles get another
# and the two are balanced by hand. Each SRAM is hung on a register leaf net once the tree exists, since on the
# macro tree it was clocked long before the registers around it.
set tile_clocks {}
set sram_clocks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master == "ipe_tile" } {
    set iterm [$inst findITerm clk]
    lappend tile_clocks $iterm
    $iterm disconnect
  } elseif { [string match fakeram_* $master] } {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set core_bottom [[$block getCoreArea] yMin]

# Build the register tree from LVT buffers with a BUFx12 root
# The builder counts a clock gate as a macro and gives the gates a tree of their own. Balanced by its insertion
# delay, that tree reached the gated registers 150 ps before the free ones at FF, and hold repair left 1,641
# endpoints failing. With the insertion delay off, gates and registers share one tree, the gated registers come
# out up to 200 ps late at SS, and hold repairs to within 4 ps.
# The registers sit in the west and east strips beside the array. At the default unbalance ratio of 0.6 no branch
# of a split may take more than 60% of its registers, so branch points over the tiles were handed strip registers
# up to 300 um away. A ratio of 1.0 lets each register go to the nearer branch.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list $tree_buffers \
  -sink_clustering_enable \
  -clustering_unbalance_ratio 1.0 \
  -balance_levels \
  -no_insertion_delay \
  -dont_use_dummy_load \
  -repair_clock_nets

# Find the cell that drives a net
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

# Place a clock buffer and give it an output net
# The tiles' tree drives wires of 100 um between its levels, so it uses the strongest LVT buffer.
proc clock_buffer { name x y input_net } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] $name]
  $buffer setLocation [dbu $x] [dbu $y]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  return $net
}

# Build the tiles' tree by hand as an H-tree in the channel
# The builder stopped with CTS-0065 on a second tree in one session. A root at the clock pin drives the middle
# of the channel, three levels of branches halve the array down to one buffer per column, and each column buffer
# feeds the two tiles above and below it with wires of equal length.
set tiles [tile_instances]
set columns [expr { [llength $tiles] / 2 }]
set row0_box [[lindex $tiles 0 1] getBBox]
set row1_box [[lindex $tiles end 1] getBBox]
set tile_width [um [$row0_box getDX]]
set array_west [um [$row0_box xMin]]
set channel_y [expr { ([um [$row0_box yMax]] + [um [$row1_box yMin]]) / 2 - 0.27 }]
set middle_x [expr { $array_west + $columns * $tile_width / 2 }]
set level_nets [list [clock_buffer tile_clock_root [um $port_x] [um $core_bottom] $clock_net]]
set level_nets [list [clock_buffer tile_clock_trunk $middle_x $channel_y [lindex $level_nets 0]]]
set level_x [list $middle_x]
set span [expr { $columns * $tile_width / 2 }]
set level 0
while { [llength $level_x] < $columns } {
  set span [expr { $span / 2 }]
  set next_nets {}
  set next_x {}
  foreach x $level_x net $level_nets {
    foreach side {-1 1} {
      set branch_x [expr { $x + $side * $span }]
      lappend next_x $branch_x
      lappend next_nets [clock_buffer tile_clock_branch${level}_[llength $next_x] $branch_x $channel_y $net]
    }
  }
  set level_x $next_x
  set level_nets $next_nets
  incr level
}
foreach tile $tiles {
  lassign $tile index inst
  set column [expr { $index < $columns ? $index : 2 * $columns - 1 - $index }]
  [$inst findITerm clk] connect [lindex $level_nets $column]
}
puts "Tile clock tree of $level branch levels over $columns columns"

# Hang each SRAM on the nearest leaf net of the register tree
# Leaves behind a clock gate are left out, since a gated clock would stop the SRAM whenever its gate is shut.
proc behind_gate { net } {
  while { [set driver [net_driver $net]] != "" } {
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![string match BUF* $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set leaves {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" || [behind_gate $net] } {
    continue
  }
  set flops 0
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    } elseif { [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
      incr flops
    }
  }
  if { $flops && $driver != "" && [string match BUF* [[$driver getMaster] getName]] } {
    lappend leaves [list $net $driver]
  }
}
foreach iterm $sram_clocks {
  set box [$iterm getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net driver
    lassign [$driver getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best == "" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    error "no clock leaf net for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "  %-40s on %-28s %6.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
    [um $best_distance]]
}

write_db $build_dir/top_6_trees.odb

# Time against the built trees
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file dirname [info script]]/top_clock_report.tcl

# Swap the clock gates to LVT
# Every gated register sits a gate delay behind the free ones, and the LVT gate of the same footprint takes
# about 8 ps of that back.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
set gate_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ICGx4_ASAP7_75t_R" } {
    $inst swapMaster $gate_master
    incr gate_count
  }
}
puts "$gate_count clock gates swapped to LVT"
estimate_parasitics -placement

# Clock arrival of an instance pin at the slow corner, in ps
proc slow_arrival { iterm } {
  set arrivals [pin_arrival [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
  if { ![dict exists $arrivals slow] } {
    return ""
  }
  return [dict get $arrivals slow]
}

# Mean arrival of the flops below a leaf buffer or a gate, through the gate's own tree
proc flop_mean { inst } {
  set output [expr { [string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y" }]
  set nets [list [[$inst findITerm $output] getNet]]
  set times {}
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if { ![$iterm isInputSignal] } {
        continue
      } elseif { [string match SDFH* $master] } {
        lappend times [slow_arrival $iterm]
      } elseif { [string match BUF* $master] } {
        lappend nets [[$load findITerm Y] getNet]
      }
    }
  }
  if { $times == {} } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$times] / double([llength $times]) }]
}

# List the free leaf buffers and the tree buffers above them, with their arrivals and places
proc tree_cells { } {
  sta::worst_slack -max
  set leaves {}
  set sources {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match clkbuf_* $name] || [behind_gate [[$inst findITerm A] getNet]] } {
      continue
    }
    lassign [$inst getLocation] x y
    if { [string match clkbuf_leaf* $name] } {
      lappend leaves $inst
    } elseif { [set arrival [slow_arrival [$inst findITerm Y]]] != "" } {
      lappend sources [list $inst $arrival [um $x] [um $y]]
    }
  }
  return [list $leaves $sources]
}

# Find the tree buffer within reach that lands a pin closest to the arrival it needs
# A wire is taken at 0.35 ps/um. Each buffer takes a limited number of new loads, so its own registers move by
# only a few ps.
proc nearest_source { sources x y needed now radius fixed taken limit } {
  set best ""
  set best_miss 0
  foreach source $sources {
    lassign $source driver arrival source_x source_y
    set distance [expr { abs($source_x - $x) + abs($source_y - $y) }]
    set estimate [expr { $arrival + $fixed + 0.35 * $distance }]
    set miss [expr { abs($estimate - $needed) }]
    set name [$driver getName]
    if { $distance < $radius && $estimate < $now - 10 && ($best == "" || $miss < $best_miss)
         && (![dict exists $taken $name] || [dict get $taken $name] < $limit) } {
      set best $driver
      set best_miss $miss
    }
  }
  return $best
}

# Aim every register at the mean arrival of the free ones
lassign [tree_cells] leaves sources
set free_times {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set pin [$inst findITerm CLK]
    if { ![behind_gate [$pin getNet]] && [set time [slow_arrival $pin]] != "" } {
      lappend free_times $time
    }
  }
}
set target [expr { [tcl::mathop::+ {*}$free_times] / [llength $free_times] }]
puts [format "Free registers at %.1f ps on average" $target]

# Move late leaves onto a nearer tree net
# Leaves in the margins above and below the array are still fed through the channel, with wires of up to 200 um,
# and their registers come out 90 ps after the rest. A leaf whose registers land more than 20 ps late moves onto
# the tree net within 70 um that brings it closest, at most two leaves to a net.
set taken [dict create]
set moved 0
foreach leaf $leaves {
  set input [$leaf findITerm A]
  set mean [flop_mean $leaf]
  if { $mean == "" || $mean - $target < 20 } {
    continue
  }
  set arrival [slow_arrival $input]
  lassign [$leaf getLocation] x y
  set source [nearest_source $sources [um $x] [um $y] [expr { $target - $mean + $arrival }] $arrival 70 0 $taken 2]
  if { $source != "" } {
    dict incr taken [$source getName]
    $input disconnect
    $input connect [[$source findITerm Y] getNet]
    incr moved
  }
}
puts "$moved late leaves moved to a nearer tree net"
estimate_parasitics -placement

# Give late clock gates an earlier tap
# A gated register lands a gate and a small tree (about 75 ps) behind its gate, which the builder balanced with
# the free registers. Gates within 20 um of each other are taken six at a time onto a new BUFx12 beside them,
# fed from the tree buffer within 60 um that comes closest to the arrival they need, at most four taps to a buffer.
# A gate keeps its place when its enable has less slack than the tap would take. The enables of u_beat_gate's
# copies cross the die, and tapped early they missed setup by up to 135 ps at global route.
lassign [tree_cells] leaves sources
set late_gates {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [set mean [flop_mean $inst]] == "" } {
    continue
  }
  set input [$inst findITerm CLK]
  set arrival [slow_arrival $input]
  set needed [expr { $target - $mean + $arrival }]
  set enable_slack [get_property [get_pins "[$inst getName]/ENA"] slack_max]
  if { $arrival - $needed > 15 && $enable_slack - ($arrival - $needed) >= [setting TOP_TAP_ENABLE_MARGIN 0] } {
    lassign [$inst getLocation] x y
    lappend late_gates [list $input $needed [um $x] [um $y] $arrival]
  }
}
set groups {}
foreach gate [lsort -real -index 3 $late_gates] {
  lassign $gate input needed x y arrival
  set placed 0
  for {set i 0} {$i < [llength $groups] && !$placed} {incr i} {
    lassign [lindex $groups $i] group_x group_y members
    if { abs($group_x - $x) + abs($group_y - $y) < 20 && [llength $members] < 6 } {
      lset groups $i [list $group_x $group_y [linsert $members end $gate]]
      set placed 1
    }
  }
  if { !$placed } {
    lappend groups [list $x $y [list $gate]]
  }
}
set taken [dict create]
set tap_count 0
set tap_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
foreach group $groups {
  lassign $group group_x group_y members
  set needed [tcl::mathfunc::min {*}[lmap gate $members { lindex $gate 1 }]]
  set now [tcl::mathfunc::max {*}[lmap gate $members { lindex $gate 4 }]]
  set x [expr { [tcl::mathop::+ {*}[lmap gate $members { lindex $gate 2 }]] / [llength $members] }]
  set y [expr { [tcl::mathop::+ {*}[lmap gate $members { lindex $gate 3 }]] / [llength $members] }]
  set source [nearest_source $sources $x $y $needed $now 60 20 $taken 4]
  if { $source == "" } {
    continue
  }
  dict incr taken [$source getName]
  set tap [odb::dbInst_create $block $tap_master gate_tap$tap_count]
  $tap setLocation [dbu $x] [dbu $y]
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block gate_tap${tap_count}_out]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect [[$source findITerm Y] getNet]
  [$tap findITerm Y] connect $tap_net
  foreach gate $members {
    set input [lindex $gate 0]
    $input disconnect
    $input connect $tap_net
  }
  incr tap_count
}
puts "[llength $late_gates] late clock gates on $tap_count early taps"
estimate_parasitics -placement

# Let the late gates that are left drive their registers without a tree
# The builder gives every gate's output a tree of its own, three BUFx12f in two levels over as few as 8
# registers, which adds about 45 ps at SS. In run r17 the registers behind u_beat_gate's and u_header_gate's
# copies landed at 507 to 541 ps, the latest of the top, and their enables left no slack for an earlier tap.
# A gate whose registers still land more than 30 ps late, with at most 24 of them, drops its tree and drives
# them itself as an ICGx5. The buffers left without loads are removed once timing is done, since removing
# them here left the resizer a stale hierarchical pin (a crash in repair_design).
sta::worst_slack -max
set direct_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
set direct_gates 0
set direct_buffers 0
set direct_list {}
set unloaded_buffers {}
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] || [set mean [flop_mean $inst]] == ""
       || $mean - $target <= [setting TOP_DIRECT_GATE_LATE 30] } {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set buffers {}
  set sinks {}
  set nets [list $gated_net]
  while { $nets != {} } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [string match BUF* [[$load getMaster] getName]] } {
        lappend buffers $load
        lappend nets [[$load findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  if { $buffers == {} || [llength $sinks] > [setting TOP_DIRECT_GATE_SINKS 24] } {
    continue
  }
  set gated_modnet [[$inst findITerm GCLK] getModNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $gated_net
    if { $gated_modnet != "NULL" && [[$sink getInst] getModule] == [$inst getModule] } {
      $sink connect $gated_modnet
    }
  }
  lappend unloaded_buffers {*}$buffers
  lappend direct_list [list $inst [$inst getMaster] $sinks $buffers $mean]
  $inst swapMaster $direct_master
  incr direct_gates
}
estimate_parasitics -placement

# Give a direct gate one buffer back where its registers' clock slew is too high
# In run r18 the direct gates gave 137 clock pins up to 79.9 ps of slew at TT against the 60 ps of the clock
# plan, where a gate drove many registers or a long net. A gate whose registers see more than 55 ps at SS on the
# placed estimate gets its old size back and drives the first buffer of its old tree, a BUFx12f, which then
# drives all its registers (about 20 ps behind the gate, against 45 ps for the whole tree).
set buffered_gates 0
foreach entry $direct_list {
  lassign $entry inst master sinks buffers mean
  set worst 0.0
  foreach sink $sinks {
    set slew [get_property [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] slew_max]
    set worst [expr { max($worst, $slew) }]
  }
  set first [lindex $buffers 0]
  set gated_net [[$inst findITerm GCLK] getNet]
  if { $worst <= [setting TOP_DIRECT_GATE_SLEW 55] || [[$first findITerm A] getNet] != $gated_net } {
    puts [format "  %-50s %2d registers, %d buffers removed, %.1f ps late, slew %.1f ps" [$inst getName] \
      [llength $sinks] [llength $buffers] [expr { $mean - $target }] $worst]
    incr direct_buffers [llength $buffers]
    continue
  }
  $inst swapMaster $master
  set first_net [[$first findITerm Y] getNet]
  set first_modnet [[$first findITerm Y] getModNet]
  foreach sink $sinks {
    $sink disconnect
    $sink connect $first_net
    if { $first_modnet != "NULL" && [[$sink getInst] getModule] == [$first getModule] } {
      $sink connect $first_modnet
    }
  }
  set unloaded_buffers [lsearch -all -inline -not -exact $unloaded_buffers $first]
  puts [format "  %-50s %2d registers on one buffer, %d buffers removed, %.1f ps late, slew %.1f ps direct" \
    [$inst getName] [llength $sinks] [expr { [llength $buffers] - 1 }] [expr { $mean - $target }] $worst]
  incr buffered_gates
  incr direct_buffers [expr { [llength $buffers] - 1 }]
}
puts "[expr { $direct_gates - $buffered_gates }] late clock gates drive their registers directly,\
  $buffered_gates through one buffer, $direct_buffers buffers removed"
estimate_parasitics -placement

# Delay early leaves by BUFx4 chains
# The leaves nearest the branch points of the tree land their registers up to 50 ps before the mean. Each leaf
# more than 15 ps early gets a BUFx4 ahead of it, which narrows the skew but leaves the latest registers where
# they are. In run r19 one BUFx4 left two u_sequencer leaves 90 ps early (399 ps against about 488 at global
# route), so a leaf that is still early takes another BUFx4 in each of up to four rounds. Where a leaf also feeds
# a clock gate whose registers are not early, a copy of the leaf buffer goes after it and takes over only its
# registers, as a leaf of its own: in run r20 a BUFx4 ahead of the leaf of u_output_stage/g_buffer[0].g_slot[11]'s gate put
# that gate's registers last of the top, at 548.2 ps.
proc gate_not_early { leaf limit } {
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set load [$iterm getInst]
    if { [$iterm isInputSignal] && [string match ICG* [[$load getMaster] getName]] } {
      set mean [flop_mean $load]
      if { $mean != "" && $mean >= $limit } {
        return 1
      }
    }
  }
  return 0
}

set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set early_count 0
set gated_split 0
for {set round 1} {$round <= [setting TOP_EARLY_LEAF_ROUNDS 4]} {incr round} {
  lassign [tree_cells] leaves sources
  set early {}
  set split {}
  set limit [expr { $target - [setting TOP_EARLY_LEAF 15] }]
  foreach leaf $leaves {
    set mean [flop_mean $leaf]
    if { $mean != "" && $mean < $limit } {
      if { [gate_not_early $leaf $limit] } {
        lappend split $leaf
        continue
      }
      lappend early $leaf
    }
  }
  foreach leaf $split {
    set leaf_net [[$leaf findITerm Y] getNet]
    set registers {}
    foreach iterm [$leaf_net getITerms] {
      if { [$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] } {
        lappend registers $iterm
      }
    }
    if { $registers == {} } {
      continue
    }
    set name clkbuf_leaf_split$gated_split
    set delay [odb::dbInst_create $block [$leaf getMaster] $name]
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $leaf_net
    [$delay findITerm Y] connect $delay_net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $delay_net
    }
    incr gated_split
  }
  if { $early == {} && $split == {} } {
    break
  }
  foreach leaf $early {
    set input [$leaf findITerm A]
    set name leaf_delay$early_count
    set delay [odb::dbInst_create $block $delay_master $name]
    lassign [$leaf getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block ${name}_out]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect [$input getNet]
    $input disconnect
    [$delay findITerm Y] connect $delay_net
    $input connect $delay_net
    incr early_count
  }
  puts "Round $round: [llength $early] early leaves delayed, [llength $split] leaves of clock gates split"
  estimate_parasitics -placement
}
puts "$early_count delay buffers ahead of early leaves, $gated_split after the leaves of clock gates"

# Move early lone registers onto a leaf
# The builder leaves a few registers on a branch net above the leaves, and in run r17 they were the earliest of
# the top (u_sequencer/lane_quote[27] at 406 ps against a mean of 455). Each register more than 15 ps early on
# a net driven by a branch buffer moves to the nearest leaf net within 70 um that has fewer than 24 loads.
lassign [tree_cells] leaves sources
set lone_count 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm CLK]
  set net [$pin getNet]
  set driver [net_driver $net]
  if { $driver == "" || ![string match clkbuf_* [$driver getName]] || [string match clkbuf_leaf* [$driver getName]]
       || [behind_gate $net] } {
    continue
  }
  set arrival [slow_arrival $pin]
  if { $arrival == "" || $arrival >= $target - [setting TOP_EARLY_LEAF 15] } {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    set leaf_net [[$leaf findITerm Y] getNet]
    if { $distance < [dbu 70] && [llength [$leaf_net getITerms]] < 24 && ($best == "" || $distance < $best_distance) } {
      set best $leaf_net
      set best_distance $distance
    }
  }
  if { $best == "" } {
    puts "  [$inst getName]: no leaf net within 70 um"
    continue
  }
  $pin disconnect
  $pin connect $best
  puts [format "  %-50s %.1f ps early, from %s to %s" [$inst getName] [expr { $target - $arrival }] [$net getName] \
    [$best getName]]
  incr lone_count
}
puts "$lone_count early lone registers moved onto a leaf"
estimate_parasitics -placement

# Balance the two trees at the slow corner
# The tiles' registers sit a view's insertion delay behind their clock pins. Buffers go in ahead of whichever
# tree is early, one at a time, until the mean arrivals of the two levels' registers meet within 15 ps.
set delay_count 0
while { $delay_count < 12 } {
  lassign [level_arrivals slow] top_mean tile_mean
  set gap [expr { $tile_mean - $top_mean }]
  puts [format "  top registers %5.1f ps, tile registers %5.1f ps, gap %5.1f ps" $top_mean $tile_mean $gap]
  if { abs($gap) < 15 } {
    break
  }
  set tile_root [$block findInst tile_clock_root]
  if { $gap > 0 } {
    set loads {}
    foreach iterm [$clock_net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] != $tile_root } {
        lappend loads $iterm
      }
    }
  } else {
    set loads [list [$tile_root findITerm A]]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clock_delay$delay_count]
  $buffer setLocation $port_x $core_bottom
  $buffer setPlacementStatus PLACED
  set delayed [odb::dbNet_create $block clock_delay${delay_count}_out]
  $delayed setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $delayed
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $delayed
  incr delay_count
  estimate_parasitics -placement
}
puts "$delay_count delay buffers after the clock pin"

detailed_placement
estimate_parasitics -placement

# Take the port budgets from the finished tree
# The SDC ties each port's budget to the register nearest the clock's mean arrival, which it finds when it is
# read; the last read came before the leaf delays and without parasitics.
read_sdc $top_sdc
set_propagated_clock [all_clocks]
report_top_clocks "After the clock trees"

# Repair setup and hold with the scan enable free
# The shift paths from one flop's output to the next one's scan input then get hold buffers too.
unset_case_analysis [get_ports scan_en]

# Leave the scan enable's own paths out of repair
# Sign-off holds scan_en constant in both modes, so its paths have no check there. Timed from a clk budget into
# the reg_clk flops' SE pins, they read -592 ps and took most of the setup repair's effort.
set_false_path -from [get_ports scan_en]

# Buffer the test mode net with its case analysis lifted
# Held at 0 by the SDC, test_mode was left unbuffered by repair and reached the clock gates' SE pins at 10 ns.
hold_clock_cells 1
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin [setting TOP_HOLD_MARGIN 10] -setup_margin 10
hold_clock_cells 0
detailed_placement
optimize_mirroring
check_placement

# Report the repaired tree in functional mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_top_clocks "After repair"
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/top_cts_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  -digits 1 > $reports/top_cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/top_cts_electrical.rpt
report_design_area
report_cell_mix $block "Cells after the clock tree"

# Remove the buffers that the direct gates left without loads
set unloaded_nets {}
foreach buffer $unloaded_buffers {
  lappend unloaded_nets [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
}
foreach net $unloaded_nets {
  if { [llength [$net getITerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}

# Put the supply pins of added buffers on the grid
global_connect

write_db $build_dir/top_6_cts.odb
