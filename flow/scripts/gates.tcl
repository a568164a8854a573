# Flow gates on a placed database

source $::env(FLOW_SETTINGS)
read_db $::env(INPUT_DB)
source $PLATFORM_DIR/liberty_suppressions.tcl
foreach lib $LIB_FILES {
  read_liberty $lib
}
foreach lib [split [expr {[info exists ::env(EXTRA_LIBS)] ? $::env(EXTRA_LIBS) : ""}]] {
  read_liberty $lib
}

set failures {}

# Read the constraints and keep every warning
# A name in the SDC that matches nothing only warns in OpenSTA, so the warnings are caught and judged here.
with_output_to_variable sdc_messages { read_sdc $::env(SDC_FILE) }
puts $sdc_messages
foreach line [split $sdc_messages "\n"] {
  if {[regexp {(?i)warning|error} $line]} {
    lappend failures "constraint: [string trim $line]"
  }
}
source $SET_RC_TCL
estimate_parasitics -placement

# Find clocks and input delays missing
with_output_to_variable setup_messages { check_setup -verbose -no_clock -no_input_delay -multiple_clock -generated_clocks -loops }
puts $setup_messages
foreach line [split $setup_messages "\n"] {
  if {[regexp {(?i)warning|error|unconstrained|unclocked|no clock|no input delay} $line]} {
    lappend failures "timing setup: [string trim $line]"
  }
}

# Find registers without a clock edge and unconstrained endpoints
source [file join [file dirname [file normalize [info script]]] .. .. scripts untimed.tcl]
foreach finding [untimed_findings] {
  lappend failures "timing setup: $finding"
}

# Check that every cell and macro is legally placed
if {[catch {check_placement -verbose} message]} {
  lappend failures "placement: $message"
}

# Check that every supply pin is on a supply net
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$floating > 10} {
  lappend failures "supply: [expr {$floating - 10}] more supply pins are on no net"
}
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    lappend failures "supply: net $net is missing"
  }
}

# Report and stop on a failure
if {[llength $failures]} {
  foreach failure $failures {
    puts "GATE FAIL $failure"
  }
  puts "gates: [llength $failures] failures on $::env(INPUT_DB)"
  exit 1
}
puts "gates: no unconstrained endpoint, unmatched constraint, illegal placement or floating supply pin on $::env(INPUT_DB)"
