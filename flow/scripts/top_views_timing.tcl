# Top timing view at one corner

source [file dirname [info script]]/top_setup.tcl
set corner [setting VIEW_CORNER ss]
set views_dir [setting VIEWS_DIR $build_dir/macro]
set top_db [setting TOP_DB $build_dir/6_final.odb]
set spef [setting SPEF_FILE $build_dir/extract/ipe_top_$corner.spef]
file mkdir $views_dir [file dirname $spef]

# Load this corner alone
# With several corners in one session, write_timing_model gives every view the slow corner's clock-to-output.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $vt_tags {
  foreach lib [cell_libraries $vt $corner_tag] {
    read_liberty $lib
  }
}
read_liberty $platform_dir/lib/NLDM/fakeram_256x128.lib
read_liberty $platform_dir/lib/NLDM/fakeram_256x64.lib

# Read the tile's latest view for max paths and its earliest for min paths
read_liberty -max [setting TILE_LIB build/ipe_tile/views/ipe_tile_$corner.lib]
read_liberty -min [setting TILE_LIB_MIN build/ipe_tile/views/ipe_tile_${corner}_min.lib]
read_db $top_db

# Extract the routed top
set_top_rc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Read the functional constraints without a driving cell on either clock port and without output loads
# The loads are left out as in the tile's views, where the 5 fF stayed in the reduced output nets and added 5 to
# 8 ps to the arcs.
source [file dirname [info script]]/model_sdc.tcl
set ::clock_tree_built 1
read_model_sdc $top_sdc 0
set_propagated_clock [all_clocks]
set clocks [lsort [lmap clock [all_clocks] { get_full_name $clock }]]
if { $clocks ne {clk reg_clk} } {
  error "top_views_timing: expected the clocks clk and reg_clk, found $clocks"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the model
set lib $views_dir/ipe_top_$corner.lib
write_timing_model -library_name ipe_top_$corner -cell_name ipe_top $lib

# Measure the earliest and latest latency of each clock, into the tiles' registers as well
# write_timing_model leaves the tiles' own clock latency out of its clock tree paths. At FF its latest path (186.4
# ps to a tile's clock pin) came out earlier than its earliest (257.0 ps to a top register), so the paths are
# written again from the whole latencies. The derates are off, as they were for the model.
unset_timing_derate
set latencies {}
foreach clock $clocks {
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 4
  set report [sta::redirect_string_end]
  set edge ""
  foreach line [split $report "\n"] {
    if { [regexp {^(rise|fall) -> } $line -> edge] } {
      continue
    }
    if { $edge != "" && [regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency\s*$} $line -> early late] } {
      dict set latencies $clock $edge [dict create min $early max $late]
      puts [format "top_views_timing: %s %s latency %.1f to %.1f ps" $clock $edge $early $late]
    }
  }
  if { ![dict exists $latencies $clock rise] || ![dict exists $latencies $clock fall] } {
    error "top_views_timing: no rise and fall latency of $clock in\n$report"
  }
}

# Write the latencies into the clock tree paths
set in [open $lib]
set lines [split [read $in] "\n"]
close $in
set out {}
set pin ""
set side ""
set table ""
set replaced 0
foreach line $lines {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] || [regexp {^\s*timing\s*\(\s*\)} $line] } {
    set side ""
  }
  regexp {^\s*timing_type : (min|max)_clock_tree_path;} $line -> side
  regexp {^\s*cell_(rise|fall)\(} $line -> table
  if { $side != "" && [regexp {^(\s*)values\("[^"]*"\);} $line -> indent] } {
    if { ![dict exists $latencies $pin $table $side] } {
      error "top_views_timing: no $side $table latency measured for the clock pin $pin"
    }
    lappend out "${indent}values(\"[format %.5f [dict get $latencies $pin $table $side]]\");"
    incr replaced
    continue
  }
  lappend out $line
}
if { $replaced != 4 * [llength $clocks] } {
  error "top_views_timing: replaced $replaced clock tree path values, expected [expr { 4 * [llength $clocks] }]"
}
set file [open $lib w]
puts -nonewline $file [join $out "\n"]
close $file
set text [join $out "\n"]

# Count the arcs of each clock
foreach clock $clocks {
  set arcs 0
  foreach type {setup_rising hold_rising rising_edge} {
    set count [regexp -all "related_pin : \"?$clock\"?;\\s*timing_type : $type;" $text]
    puts "top_views_timing: $clock $type $count"
    incr arcs $count
  }
  if { $arcs == 0 } {
    error "top_views_timing: $lib has no arc of $clock"
  }
}
puts "Wrote $lib"
