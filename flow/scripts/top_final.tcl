# Top fill, final database, DEF, netlist and parasitics

source [file dirname [info script]]/top_setup.tcl
read_top_libraries
read_db $build_dir/top_8_clock.odb
set block [ord::get_db_block]

# Fill every gap in the rows with plain fillers of each threshold voltage
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# Drop the router's M8 obstruction, which has no layer in the stream map
foreach obstruction [$block getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M8" } {
    odb::dbObstruction_destroy $obstruction
  }
}

# List the cells with no signal pin
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
        set signal 1
      }
    }
    if { !$signal } {
      lappend physical [$master getName]
    }
  }
}
report_design_area

# Write the database, DEF and netlist
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical $build_dir/6_final.v

# Extract the parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner.
set_top_rc
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
