# Top stage settings

# Take a setting from the environment, or its default
proc setting { name default } {
  if { [info exists ::env($name)] && $::env($name) != "" } {
    return $::env($name)
  }
  return $default
}

set platform_dir [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set build_dir [setting TOP_BUILD build/ipe_top]
set tile_lef [setting TILE_LEF $build_dir/views/ipe_tile.lef]
set tile_lib [setting TILE_LIB $build_dir/views/ipe_tile_ss.lib]
set top_sdc [setting TOP_SDC constraints/ipe_top/func.sdc]
set vt_tags {L R SL}

# Library versions that the platform names (the kit holds a second, newer SIMPLE RVT FF file)
set lib_versions {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
proc cell_libraries { vt tag } {
  global platform_dir lib_versions
  set files {}
  dict for {group version} $lib_versions {
    set file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_${version}.lib*]
    lappend files $file
  }
  return $files
}
set max_routing_layer M7
file mkdir $build_dir/reports $build_dir/logs

# Pin the thread count so that runs repeat
set_thread_count [setting TOP_THREADS 6]

# Read the slow corner
suppress_message STA 1212
proc read_top_libraries { } {
  global platform_dir tile_lib vt_tags
  foreach vt $vt_tags {
    foreach lib [cell_libraries $vt SS] {
      read_liberty $lib
    }
  }
  read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib
  read_liberty $tile_lib
}

# Read the slow and fast corners, each with the tile's view of that corner
# The SRAMs have only a typical view, which serves both corners under the SDC's derating.
# The routed tile has a max view (latest clock-to-output) and a min view (earliest) at each corner; min paths
# read the min view, so that hold repair sees the tile's earliest outputs. The early views, from the placed
# tile, are single views and serve both (make passes no min view with them).
proc read_top_corners { } {
  global platform_dir tile_lib vt_tags
  set tile_fast_lib [setting TILE_LIB_FF [string map {_ss.lib _ff.lib} $tile_lib]]
  define_corners slow fast
  foreach {corner tag tile_view min_view} [list slow SS $tile_lib [setting TILE_LIB_MIN ""] \
                                                fast FF $tile_fast_lib [setting TILE_LIB_FF_MIN ""]] {
    foreach vt $vt_tags {
      foreach lib [cell_libraries $vt $tag] {
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $platform_dir/lib/NLDM/fakeram_256x64.lib
    if { $min_view != "" } {
      read_liberty -corner $corner -max $tile_view
      read_liberty -corner $corner -min $min_view
      puts "top_setup: $corner corner reads $tile_view for max paths and $min_view for min paths"
    } else {
      read_liberty -corner $corner $tile_view
      puts "top_setup: $corner corner reads $tile_view for max and min paths (no min view given)"
    }
  }
}

proc read_top_lefs { } {
  global platform_dir tile_lef vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x128.lef
  read_lef $platform_dir/lef/fakeram_256x64.lef
  read_lef $tile_lef
}

# Give M8 and M9 the extraction rules' resistance, which the platform leaves out
proc set_top_rc { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# List the tiles by their index in g_tile
proc tile_instances { } {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == "ipe_tile" } {
      if { ![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index] } {
        error "tile instance [$inst getName] has no index"
      }
      lappend tiles [list $index $inst]
    }
  }
  return [lsort -integer -index 0 $tiles]
}

# Convert between database units and microns
proc um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

# Hold or free every buffer that drives a clock net
# repair_timing's threshold-voltage move took the four LVT delay buffers after the clock pin to SLVT in the tree
# stage, which pulled every top register 48 ps ahead of the tiles' registers. The tree's buffers are held through
# each repair and freed after it, so that the stages' own sizing of clock drivers still works. Clock gates are
# left free, since a held gate takes no hold buffer on its enable (RSZ-3006), and ICG cells are never used as
# repair sizes.
proc hold_clock_cells { hold } {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        $inst setDoNotTouch $hold
        incr count
      }
    }
  }
  puts "[expr { $hold ? "Held" : "Freed" }] $count clock buffers"
}
