# Tile timing view at one corner

source [file dirname [info script]]/top_setup.tcl
set tile_db [setting TILE_DB build/ipe_tile/3_2_chains.odb]
set tile_sdc [setting TILE_SDC constraints/ipe_tile/func.sdc]
set views_dir [setting VIEWS_DIR $build_dir/views]
set corner [setting VIEW_CORNER ss]
file mkdir $views_dir

read_db $tile_db

# Load this corner alone
# With several corners in one session, every view gets the slow corner's clock-to-output.
set corner_tag [dict get {ss SS tt TT ff FF} $corner]
foreach vt $vt_tags {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner_tag}_nldm_*] {
      read_liberty $lib
    }
  }
}

# Read the functional constraints without a driving cell on the clock port
source [file dirname [info script]]/model_sdc.tcl
read_model_sdc $tile_sdc

# Leave the derates to the top, which applies them to the view's arcs once
unset_timing_derate

# Time the placed tile with ideal clocks
source $platform_dir/setRC.tcl
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ipe_tile_$corner -cell_name ipe_tile $views_dir/ipe_tile_$corner.lib
puts "Wrote $views_dir/ipe_tile_$corner.lib"
