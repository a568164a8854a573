# Constraints for a timing model

# Read an SDC without a driving cell on any clock port, and without its output loads unless asked to keep them
# write_timing_model counts a clock port's driving cell into every arc of that clock (about 25 ps in the tile),
# which would hide hold in the level that places the model.
proc read_model_sdc { sdc { keep_loads 1 } } {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell { args } {
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports {}
    foreach port [sta::get_ports_error ports [lindex $args end]] {
      if { [get_full_name $port] ni $clock_ports } {
        lappend ports $port
      }
    }
    puts "read_model_sdc: driving cell on [llength $ports] inputs, none on $clock_ports"
    if { [llength $ports] } {
      sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
    }
  }
  if { !$keep_loads } {
    rename ::set_load ::sdc_set_load
    proc ::set_load { args } {}
  }
  uplevel #0 [list source $sdc]
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
  if { !$keep_loads } {
    rename ::set_load {}
    rename ::sdc_set_load ::set_load
  }
}
