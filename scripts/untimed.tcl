# Untimed registers and endpoints

# Tell whether a path with a finite slack ends at a pin or port
# check_setup also lists a synchronizer's first stage whose only check is a set_max_delay from an unclocked port,
# although report_checks times that path, so such an endpoint counts as timed.
proc timed_endpoint { name } {
  set object ""
  foreach pattern [list $name [string map {[ \\[ ] \\]} $name]] {
    foreach command {get_pins get_ports} {
      if { $object == "" } {
        set object [$command -quiet $pattern]
      }
    }
  }
  if { [llength $object] != 1 } {
    return 0
  }
  foreach delay {max min} {
    set slack [get_property $object slack_$delay]
    if { [string is double -strict $slack] && abs($slack) < 1e20 } {
      return 1
    }
  }
  return 0
}

# List every register whose clock pin sees no rising or no falling clock edge, and every unconstrained endpoint
# A register behind a clock gate that the timer blocks still carries the clock's name at its clock pin, so the check
# asks for an arrival of both edges there. Each finding is one line, with the pin named.
proc untimed_findings {} {
  set findings {}

  # Find registers without a clock edge
  foreach pin [all_registers -clock_pins] {
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_max_$edge]
      if { $arrival == "" || ![string is double -strict $arrival] || abs($arrival) > 1e20 } {
        lappend findings "unclocked register: [get_full_name $pin] has no $edge arrival of a clock"
        break
      }
    }
  }

  # Find unconstrained endpoints
  with_output_to_variable messages { check_setup -verbose -unconstrained_endpoints }
  set listing 0
  set count 0
  foreach line [split $messages "\n"] {
    if { [regexp {There (is|are) (\d+) unconstrained endpoints?} $line -> verb count] } {
      set listing 1
      continue
    }
    if { $listing && [regexp {^\s+(\S+)\s*$} $line -> name] } {
      incr count -1
      if { ![timed_endpoint $name] } {
        lappend findings "unconstrained endpoint: $name"
      }
      continue
    }
    set listing 0
    if { [string trim $line] != "" } {
      lappend findings "check_setup: unparsed line: [string trim $line]"
    }
  }
  if { $count != 0 } {
    lappend findings "check_setup: its endpoint count and its list differ by $count"
  }
  return $findings
}
