# Top floorplan and macro placement

source [file dirname [info script]]/top_setup.tcl

read_top_libraries
read_db $build_dir/top_0_scan.odb
set block [ord::get_db_block]

# Measure the tile and the site
set tile_master [[ord::get_db] findMaster ipe_tile]
set tile_width [um [$tile_master getWidth]]
set tile_height [um [$tile_master getHeight]]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if { $site != "NULL" } {
    break
  }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set tiles [tile_instances]
set tiles_per_row [expr { [llength $tiles] / 2 }]
puts "Tile outline $tile_width x $tile_height um, [llength $tiles] tiles"

# Set the strips, channel and side regions (microns)
set halo 1.08
set strip 6.48
set channel 8.64
set channel_limit 10.0
# The first global-route pass of run r12 overflowed on the vertical layers in two places where the strips were
# full: the west logic beside the path memories' pins (56 to 63% of the area in cells) and the output stage's
# 29 um strip east of the U-turn corridor. The west strip is 10.8 um and the east strip 17.28 um wider than there.
set west_width 59.184
set east_width 60.48
set uturn_width 12.96

# Size the die around two rows of tiles
set die_width [expr { $west_width + $tiles_per_row * $tile_width + $east_width }]
set die_width [expr { ceil($die_width / $site_width - 1e-6) * $site_width }]
set die_height [expr { 2 * $strip + 2 * $tile_height + $channel }]
set die_height [expr { ceil($die_height / $row_height - 1e-6) * $row_height }]

# Keep one row clear at the south and north edges, where a rail would lie half outside the die
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "0 $row_height $die_width [expr { $die_height - $row_height }]" -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
puts [format "Die %.3f x %.3f um" $die_width $die_height]

# Read a layer's track origin and pitch
proc track_pattern { layer_name axis } {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set coords [expr { $axis == "y" ? [$grid getGridY] : [$grid getGridX] }]
  return [list [lindex $coords 0] [expr { [lindex $coords 1] - [lindex $coords 0] }]]
}
set m4_tracks [track_pattern M4 y]
set m5_tracks [track_pattern M5 x]

# Find one signal pin of a master on a layer, as a reference for track alignment
proc reference_pin { master layer_name } {
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" } {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] == $layer_name } {
          return [$mterm getName]
        }
      }
    }
  }
  return ""
}

# Test a pin centre against a track pattern
proc on_track { center pattern } {
  return [expr { ($center - [lindex $pattern 0]) % [lindex $pattern 1] == 0 }]
}

# Check that a placed macro sits on the site grid and its reference pins on track
proc macro_aligned { inst } {
  global site_width row_height m4_tracks m5_tracks
  set origin [$inst getLocation]
  if { [lindex $origin 0] % [dbu $site_width] != 0 || [lindex $origin 1] % [dbu $row_height] != 0 } {
    return 0
  }
  set master [$inst getMaster]
  foreach {layer_name pattern axis} [list M4 $m4_tracks y M5 $m5_tracks x] {
    set pin [reference_pin $master $layer_name]
    if { $pin == "" } {
      continue
    }
    set box [[$inst findITerm $pin] getBBox]
    set center [expr { $axis == "y" ? ([$box yMin] + [$box yMax]) / 2 : ([$box xMin] + [$box xMax]) / 2 }]
    if { ![on_track $center $pattern] } {
      return 0
    }
  }
  return 1
}

# Find the aligned origin nearest a target, within one alignment period
proc align_macro { inst x y orient } {
  global site_width row_height die_width die_height
  set master [$inst getMaster]
  set candidates {}
  for { set i -8 } { $i <= 8 } { incr i } {
    for { set j -8 } { $j <= 8 } { incr j } {
      set cx [expr { round($x / $site_width + $i) * $site_width }]
      set cy [expr { round($y / $row_height + $j) * $row_height }]
      if { $cx < -1e-6 || $cy < -1e-6 \
             || $cx + [um [$master getWidth]] > $die_width + 1e-6 \
             || $cy + [um [$master getHeight]] > $die_height + 1e-6 } {
        continue
      }
      lappend candidates [list [expr { abs($cx - $x) + abs($cy - $y) }] $cx $cy]
    }
  }
  $inst setOrient $orient
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate distance cx cy
    $inst setLocation [dbu $cx] [dbu $cy]
    if { [macro_aligned $inst] } {
      return [list $cx $cy]
    }
  }
  error "no aligned origin for [$inst getName] near $x $y"
}

# Place one macro exactly where asked, and log its origin
proc place_at { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  puts [format "  %-28s %-5s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

# Place row 0 (tiles 0 to 7, R0) west to east
puts "Macro origins (um)"
set row0 [align_macro [lindex $tiles 0 1] $west_width $strip R0]
lassign $row0 row0_x row0_y

# Place row 1 (tiles 8 to 15, R180) east to west, above the channel
set last [lindex $tiles end 1]
set row1 [align_macro $last $row0_x [expr { $row0_y + $tile_height + $channel }] R180]
lassign $row1 row1_x row1_y
set channel [expr { $row1_y - $row0_y - $tile_height }]
if { $channel > $channel_limit + 1e-6 || $channel < 0 } {
  error "channel of $channel um is outside 0 to $channel_limit um"
}
puts [format "Channel %.3f um, row 1 shifted %.3f um east" $channel [expr { $row1_x - $row0_x }]]

foreach tile $tiles {
  lassign $tile index inst
  $inst setPlacementStatus NONE
  if { $index < $tiles_per_row } {
    place_at $inst [expr { $row0_x + $index * $tile_width }] $row0_y R0
  } else {
    set column [expr { 2 * $tiles_per_row - 1 - $index }]
    place_at $inst [expr { $row1_x + $column * $tile_width }] $row1_y R180
  }
  if { ![macro_aligned $inst] } {
    puts "WARNING: [$inst getName] is abutted off track; the tile width is not a multiple of the track and site pitch"
  }
}

# Place the SRAMs on the west edge, mirrored so that their pins face east
set srams {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match fakeram_* $name] } {
    lappend srams [list $name [$inst getName] $inst]
  }
}
set srams [lsort -index 1 $srams]
set edge_table [lindex [lsearch -inline -all -index 0 $srams fakeram_256x128] 0 2]
set path_memories [lmap entry [lsearch -inline -all -index 0 $srams fakeram_256x64] { lindex $entry 2 }]
if { $edge_table == "" || [llength $path_memories] != 2 } {
  error "expected one fakeram_256x128 and two fakeram_256x64"
}

# Put the edge table beside tile 0, where the update lane starts
lassign [align_macro $edge_table 0 $row0_y MY] x y
$edge_table setPlacementStatus NONE
place_at $edge_table $x $y MY

# Stack the path memories at the north end, level with tile 15
set row1_top [expr { $row1_y + $tile_height }]
set memory_gap 6.48
set y $row1_top
foreach inst [lreverse $path_memories] {
  set y [expr { $y - [um [[$inst getMaster] getHeight]] }]
  lassign [align_macro $inst 0 $y MY] x y
  $inst setPlacementStatus NONE
  place_at $inst $x $y MY
  set y [expr { $y - $memory_gap }]
}

# Keep the output stage in the east strip, next to the implied-book pins
# Its cells must all join the region. With only its registers there, the read multiplexers stayed west of the
# strip and their wires crossed tiles 7 and 8 on M6 and M7. The placement stage releases the region after
# global placement.
set tile_east [um [[[lindex $tiles [expr { $tiles_per_row - 1 }] 1] getBBox] xMax]]
set strip_west [expr { $tile_east + $halo + $uturn_width }]
set region [odb::dbRegion_create $block output_stage]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $strip_west] [dbu $row_height] [dbu $die_width] [dbu [expr { $die_height - $row_height }]]
set group [odb::dbGroup_create $region output_stage]
set members 0
foreach inst [$block getInsts] {
  if { [regexp {^u_output_stage[./]} [$inst getName]] } {
    $group addInst $inst
    incr members
  }
}
puts [format "Output stage: %d named cells held east of x = %.3f um" $members $strip_west]

# Cut rows around the macros and insert taps
set tap_cell [setting TAP_CELL_NAME TAPCELL_ASAP7_75t_L]
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo -halo_width_y $halo

# Keep a corridor beside tiles 7 and 8 free of cells for the lanes' U-turn
# Every lane bit climbs there from tile 7's east pins to tile 8's. With the output stage's registers packed
# against the tiles in a 30 um strip, the first global route left 23,709 overflows, 92% of them in the strip, and
# the router's overflow iterations then sent the clock nets round detours of up to 470 ps. The blockage starts east
# of the rows' end caps, ends west of the taps that the rows crossing the die get at the output stage's edge, and
# spans only the tile rows, because taps and end caps inside it fail the placement check.
set corridor_west [expr { $tile_east + $halo + 4 * $site_width }]
set corridor_east [expr { $strip_west - 4 * $site_width }]
set corridor [odb::dbBlockage_create $block [dbu $corridor_west] [dbu $row0_y] \
  [dbu $corridor_east] [dbu [expr { $row1_y + $tile_height }]]]
puts [format "U-turn corridor %.3f um wide east of x = %.3f um" [expr { $corridor_east - $corridor_west }] $corridor_west]

write_db $build_dir/top_1_floorplan.odb
