# Top abstract

source [file dirname [info script]]/top_setup.tcl
set views_dir [setting VIEWS_DIR $build_dir/macro]
set top_db [setting TOP_DB $build_dir/6_final.odb]
file mkdir $views_dir
read_db $top_db
set block [ord::get_db_block]
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

# Give each supply its M8 and M9 straps as pins
# pdngen leaves only the stubs where the straps meet the die edge, on every layer of the grid. The chip joins the
# engine's supplies on its M8 and M9 mesh, so the stubs are replaced by the whole straps.
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if { $net == "NULL" || $bterm == "NULL" } {
    error "top_views_lef: no supply net and pin $name in $top_db"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { [$sbox isVia] } {
        continue
      }
      set layer [$sbox getTechLayer]
      if { [$layer getName] in $power_layers } {
        odb::dbBox_create $bpin $layer [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
        dict incr straps [$layer getName]
      }
    }
  }
  $bpin setPlacementStatus FIRM
  puts "top_views_lef: $name pins $straps"
  foreach layer $power_layers {
    if { ![dict exists $straps $layer] } {
      error "top_views_lef: $name has no strap on $layer"
    }
  }
}

# Write the abstract with every used layer blocked
set occupied $views_dir/ipe_top_occupied.lef
write_abstract_lef -bloat_occupied_layers $occupied

# Keep the obstructions off M8 and M9, which carry only the supply straps
set input [open $occupied r]
set output [open $views_dir/ipe_top.lef w]
set section ""
set layer ""
set blocked {}
while { [gets $input line] >= 0 } {
  if { [regexp {^\s*OBS\s*$} $line] } {
    set section OBS
  } elseif { $section == "OBS" && [regexp {^\s*END\s*$} $line] } {
    set section ""
  }
  if { $section == "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer] } {
    if { $layer in $power_layers } {
      continue
    }
    lappend blocked $layer
  }
  if { $section == "OBS" && $layer in $power_layers && [regexp {^\s*RECT} $line] } {
    continue
  }
  puts $output $line
}
close $input
close $output
file delete $occupied

# Check the obstructions and the pins
foreach layer $routing_layers {
  if { $layer ni $blocked } {
    error "top_views_lef: the abstract does not block $layer"
  }
}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    if { ![llength [$bterm getBPins]] } {
      error "top_views_lef: [$bterm getName] has no pin shape"
    }
    incr signal_pins
  }
}
puts "top_views_lef: $signal_pins signal pins, obstructions on $blocked"

# Read the abstract back as a macro
read_lef $views_dir/ipe_top.lef
set master [[ord::get_db] findMaster ipe_top]
if { $master == "NULL" || [llength [$master getMTerms]] != $signal_pins + 2 } {
  error "top_views_lef: the abstract does not read back as ipe_top with [expr { $signal_pins + 2 }] pins"
}
set die [$block getDieArea]
if { [$master getWidth] != [$die dx] || [$master getHeight] != [$die dy] } {
  error "top_views_lef: the abstract's size differs from the die"
}
puts "Wrote $views_dir/ipe_top.lef"
