# Top route ECO: clear the detailed router's last violations on the routed database
#
# The route stage stops after a fixed number of iterations (TOP_ROUTE_ITERATIONS) and writes its last violations to
# reports/top_route_drc.rpt. This stage reads them and treats two kinds:
# - A signal wire beside a grid via stack. The top's grid joins the M2 rails to the M7 straps with stacked vias, whose
#   M3 to M6 landings stand every 0.54 um under each strap. A cell whose pin lies under a stack can then be reached on
#   M3 only between two landings, and in run r13 most of the last violations were such M3 spacings to VSS. The cell
#   nearest the marker on that net moves sideways until its pin clears the stack's landings, and its nets are routed
#   again.
# - Any other violation. Its signal nets are routed again from their guides.
# The router then runs on the whole database with the other wires in place.

source [file dirname [info script]]/top_setup.tcl
read_db $build_dir/top_8_route.odb
set block [ord::get_db_block]
set_routing_layers -signal M2-$max_routing_layer -clock M4-M5

set supply_nets {VDD VSS}
set pin_margin [setting TOP_ECO_PIN_MARGIN 0.1]

# Read the violations
proc read_markers { path } {
  if { ![file exists $path] } {
    error "no violation report at $path"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  set expected [regexp -all {violation type:} $text]
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
    $text] {
    lappend markers [dict create type [string trim $type] sources $sources box [list $x0 $y0 $x1 $y1] layer $layer]
  }
  if { [llength $markers] != $expected } {
    error "$path: read [llength $markers] of $expected violations"
  }
  return $markers
}

# Find a net by the name that the router prints, which drops the database's escapes
set net_names [dict create]
foreach net [$block getNets] {
  dict set net_names [string map {\\ {}} [$net getName]] $net
}
proc find_net { name } {
  global net_names
  if { [dict exists $net_names $name] } {
    return [dict get $net_names $name]
  }
  return NULL
}

proc box_um { box } {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Distance from a point to a box, in microns
proc distance_to { x y box } {
  lassign $box x0 y0 x1 y1
  set dx [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
  set dy [expr { $y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0) }]
  return [expr { hypot($dx, $dy) }]
}

# The x span of the grid's shapes on a layer near a point: its wires on that layer, and its vias that land on it
proc supply_column { x y layer } {
  global supply_nets
  set span {}
  foreach name $supply_nets {
    set net [[ord::get_db_block] findNet $name]
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via == "NULL" } {
            set via [$shape getBlockVia]
          }
          if { $layer ni [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] } {
            continue
          }
        } elseif { [[$shape getTechLayer] getName] != $layer } {
          continue
        }
        set box [list [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        if { [distance_to $x $y $box] < 0.1 } {
          lassign $box x0 y0 x1 y1
          if { $span == {} } {
            set span [list $x0 $x1]
          } else {
            set span [list [expr { min([lindex $span 0], $x0) }] [expr { max([lindex $span 1], $x1) }]]
          }
        }
      }
    }
  }
  return $span
}

# The box of an instance terminal's pin shapes, in microns
proc pin_box { iterm } {
  return [box_um [$iterm getBBox]]
}

set markers [read_markers $build_dir/reports/top_route_drc.rpt]
puts "[llength $markers] violations from the route stage"
if { ![llength $markers] } {
  puts "nothing to mend: the routed database passes on unchanged"
  write_db $build_dir/top_8_eco.odb
  exit
}

set reroute [dict create]
set moves [dict create]
set kinds [dict create]
foreach marker $markers {
  lassign [dict get $marker box] x0 y0 x1 y1
  set x [expr { ($x0 + $x1) / 2.0 }]
  set y [expr { ($y0 + $y1) / 2.0 }]
  set layer [dict get $marker layer]
  set signals {}
  set supply 0
  foreach source [dict get $marker sources] {
    if { [regexp {^net:(.*)$} $source -> name] } {
      if { $name in $supply_nets } {
        set supply 1
      } else {
        set net [find_net $name]
        if { $net == "NULL" } {
          error "violation at ($x, $y) names net $name, which is not in the database"
        }
        lappend signals $net
      }
    }
  }
  foreach net $signals {
    dict set reroute [$net getName] $net
  }

  # A signal beside the grid's via stack: move the cell whose pin is nearest
  set kind other
  if { $supply && [llength $signals] && $layer in {M2 M3} } {
    set column [supply_column $x $y M3]
    if { $column != {} } {
      set kind grid
      set best {}
      foreach net $signals {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if { [$inst isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
            continue
          }
          set distance [distance_to $x $y [pin_box $iterm]]
          if { $distance < 1.0 && ($best == {} || $distance < [lindex $best 0]) } {
            set best [list $distance $iterm]
          }
        }
      }
      if { $best != {} } {
        set iterm [lindex $best 1]
        dict set moves [[$iterm getInst] getName] [list $iterm $column]
      }
    }
  }
  dict incr kinds $kind
}
dict for {kind count} $kinds {
  puts "  $count $kind"
}
puts "[dict size $moves] cells to shift off a grid column, [dict size $reroute] nets named by the violations"

# Note where every cell stands
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

global_route -start_incremental

# Shift each cell sideways until its pin clears the column, and free its neighbours in the row to make room
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set room [setting TOP_ECO_ROOM 4.0]
set free {}
dict for {name move} $moves {
  lassign $move iterm column
  set inst [$iterm getInst]
  lassign [pin_box $iterm] px0 py0 px1 py1
  lassign $column cx0 cx1
  set left [expr { $px1 - ($cx0 - $pin_margin) }]
  set right [expr { ($cx1 + $pin_margin) - $px0 }]
  set shift [expr { $left < $right ? -$left : $right }]
  set sites [expr { int(ceil(abs([dbu $shift]) / double($site_width))) }]
  set step [expr { ($shift < 0 ? -1 : 1) * $sites * $site_width }]
  lassign [$inst getLocation] ix iy
  $inst setLocation [expr { $ix + $step }] $iy
  puts [format "  %-60s %+.3f um (pin %.3f-%.3f, column %.3f-%.3f)" $name [um $step] $px0 $px1 $cx0 $cx1]
  lappend free [list [box_um [$inst getBBox]] $inst]
}

# Hold every other placed cell
set held {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] != "PLACED" } {
    continue
  }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set near 0
  foreach entry $free {
    lassign [lindex $entry 0] fx0 fy0 fx1 fy1
    if { $y0 < $fy1 && $y1 > $fy0 && $x1 > $fx0 - $room && $x0 < $fx1 + $room } {
      set near 1
      break
    }
  }
  if { !$near } {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# Route again every net of a cell that moved
set moved 0
foreach inst [$block getInsts] {
  if { [$inst getLocation] != [dict get $before [$inst getName]] } {
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && ![$net isSpecial] } {
        dict set reroute [$net getName] $net
      }
    }
  }
}
puts "$moved cells moved, [dict size $reroute] nets to route again"

# Report where each shifted pin ended
set still 0
dict for {name move} $moves {
  lassign $move iterm column
  lassign [pin_box $iterm] px0 py0 px1 py1
  lassign $column cx0 cx1
  if { $px1 > $cx0 && $px0 < $cx1 } {
    incr still
    puts [format "  %s: pin %.3f-%.3f is still under the column %.3f-%.3f" $name $px0 $px1 $cx0 $cx1]
  }
}
puts "$still of [dict size $moves] shifted pins still under a column"

# Take the wires off the nets to route again
dict for {name net} $reroute {
  set wire [$net getWire]
  if { $wire != "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_connect
global_route -end_incremental -congestion_report_file $build_dir/reports/top_eco_congestion.rpt

detailed_route \
  -droute_end_iter [setting TOP_ECO_ITERATIONS 9] \
  -output_drc $build_dir/reports/top_eco_drc.rpt \
  -verbose 1

if { ![design_is_routed] } {
  error "the top has unrouted nets after the ECO"
}
set left [read_markers $build_dir/reports/top_eco_drc.rpt]
puts "[llength $left] violations left after the ECO"
report_design_area

write_db $build_dir/top_8_eco.odb
