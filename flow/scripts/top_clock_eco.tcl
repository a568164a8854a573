# Top clock ECO on the routed database: clock-pin slew at TT, then skew at SS

source [file dirname [info script]]/top_setup.tcl
read_db $build_dir/top_8_timing.odb
set block [ord::get_db_block]
set reports $build_dir/reports
file mkdir $build_dir/extract

# Read the typical corner, at which sign-off holds every clock pin to its slew limit
foreach vt $vt_tags {
  foreach lib [cell_libraries $vt TT] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
read_liberty [setting TILE_LIB_TT [string map {_ss.lib _tt.lib} $tile_lib]]
set_top_rc

# Extract the routed wires
# A threshold-voltage swap keeps every wire, so this one extraction serves the checks after the swaps too.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef $build_dir/extract/top_clock_eco.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $top_sdc
set_propagated_clock [all_clocks]

# List the clock pins of the top's registers and SRAMs over the target
# Sign-off's limit is 60 ps at TT. The target leaves 3 ps for the difference between this extraction and
# sign-off's: on run r20's routed top, sign-off read 60.176 ps at one register's clock pin. The tiles' clock pins
# are left out, since the H-tree's wires set their slew and sign-off does not count them.
set target [setting TOP_CLOCK_SLEW_TARGET 57.0]
proc clock_pin_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}
proc slow_clock_pins { target } {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [$inst isBlock] && ![string match fakeram_* [[$inst getMaster] getName]] } {
      continue
    }
    set slew [clock_pin_slew $pin]
    if { $slew > $target } {
      lappend pins [list [get_full_name $pin] $slew]
    }
  }
  return [lsort -real -decreasing -index 1 $pins]
}

# Swap the driver of each slow clock pin to SLVT
# A threshold-voltage variant has the same outline and pins, so the routed wires stay as they are, and a
# stronger driver sharpens the edge on its whole net.
proc slvt_master { master } {
  if { ![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base vt] } {
    return ""
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}
proc pin_driver { pin_name } {
  set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

set before [slow_clock_pins $target]
puts [format "%d clock pins over %.1f ps at TT before the ECO" [llength $before] $target]
set swaps {}
foreach entry $before {
  lassign $entry pin_name slew
  set driver [pin_driver $pin_name]
  if { $driver == "" } {
    puts [format "  %-70s %6.2f ps: no driving cell" $pin_name $slew]
    continue
  }
  set master [$driver getMaster]
  if { [dict exists $swaps [$driver getName]] } {
    puts [format "  %-70s %6.2f ps -> %6.2f ps: driver %s swapped above" $pin_name $slew \
      [clock_pin_slew [get_pins $pin_name]] [$driver getName]]
    continue
  }
  set target_master [slvt_master [$master getName]]
  if { $target_master == "" || $target_master == "NULL" } {
    puts [format "  %-70s %6.2f ps: driver %s (%s) has no SLVT twin" $pin_name $slew [$driver getName] \
      [$master getName]]
    continue
  }
  if { [$target_master getWidth] != [$master getWidth] } {
    error "[$target_master getName] and [$master getName] differ in width"
  }
  $driver swapMaster $target_master
  dict set swaps [$driver getName] [$target_master getName]
  puts [format "  %-70s %6.2f ps -> %6.2f ps: %s %s -> %s" $pin_name $slew [clock_pin_slew [get_pins $pin_name]] \
    [$driver getName] [$master getName] [$target_master getName]]
}
set after [slow_clock_pins $target]
puts [format "%d drivers swapped to SLVT; %d clock pins over %.1f ps at TT after the ECO" [dict size $swaps] \
  [llength $after] $target]
foreach entry $after {
  puts [format "  still over: %-70s %6.2f ps" {*}$entry]
}
set channel [open $reports/top_clock_eco.rpt w]
puts $channel [format "Clock pins over %.1f ps at TT: %d before the ECO, %d after; %d drivers swapped to SLVT" \
  $target [llength $before] [llength $after] [dict size $swaps]]
foreach entry $before {
  puts $channel [format "before %-70s %6.2f" {*}$entry]
}
foreach entry $after {
  puts $channel [format "after  %-70s %6.2f" {*}$entry]
}
close $channel

# Write the slew swaps, then narrow the skew in a session at SS
# The skew session reads the swaps above, so that it times the tree as it will be.
set channel [open $build_dir/top_8_clock_slew_swaps.tcl w]
puts $channel "# Clock slew ECO swaps, written by flow/scripts/top_clock_eco.tcl"
dict for {name master} $swaps {
  puts $channel "\[\$block findInst [list $name]\] swapMaster \[\[ord::get_db\] findMaster $master\]"
}
close $channel
set skew_script [file normalize [file dirname [info script]]]/top_clock_skew.tcl
exec env CLOCK_ECO_SPEF=$spef openroad -exit -no_init -no_splash $skew_script >@ stdout 2>@ stderr

# Apply the swaps to the routed database as it was read, and time the result at both corners
# Extraction drops the router's patches from the database in memory, so a third session swaps the cells on a
# fresh copy, as the timing ECO does.
set swap_script $build_dir/top_8_clock_swaps.tcl
set channel [open $swap_script w]
puts $channel "source [file normalize [file dirname [info script]]]/top_setup.tcl"
puts $channel "read_db $build_dir/top_8_timing.odb"
puts $channel "set block \[ord::get_db_block\]"
puts $channel "source $build_dir/top_8_clock_slew_swaps.tcl"
puts $channel "source $build_dir/top_8_clock_skew_swaps.tcl"
puts $channel "write_db $build_dir/top_8_clock.odb"
puts $channel "read_top_corners"
puts $channel "read_spef -corner slow $spef"
puts $channel "read_spef -corner fast $spef"
puts $channel "set ::clock_tree_built 1"
puts $channel "read_sdc $top_sdc"
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "puts \"Routed top after the clock ECO\""
puts $channel "report_worst_slack -max -digits 1"
puts $channel "report_worst_slack -min -digits 1"
close $channel
exec openroad -exit -no_init -no_splash $swap_script >@ stdout 2>@ stderr
