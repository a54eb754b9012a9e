# Timing of one side of the correlation

# Stop with a failure that says why the side could not be timed
proc cannot_run {reason} {
  puts "correlation: FAIL cannot run, $reason"
  exit 1
}

# Take a setting from the environment, or a file that must exist
proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
  return $::env($name)
}

proc need_file {name} {
  set file [need $name]
  if {![file readable $file]} {
    cannot_run "$name names $file, which is missing"
  }
  return $file
}

# Read a SPEF with its own divider, then go back to the design's. A file cut
# short at the end of a net reads without a word, so count its nets against
# the routed signal nets.
proc read_parasitics {file args} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  if {![regexp -line {^\*DIVIDER\s+(\S)} $text -> divider]} {
    cannot_run "$file has no DIVIDER line"
  }
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  set nets [regexp -all -line {^\*D_NET } $text]
  set ends [regexp -all -line {^\*END\s*$} $text]
  if {$nets != $routed || $ends != $nets} {
    cannot_run "$file holds $nets nets and $ends net ends for $routed routed signal nets"
  }
  sta::set_path_divider $divider
  utl::teeStringBegin
  read_spef {*}$args $file
  set messages [utl::teeStringEnd]
  sta::set_path_divider /
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    cannot_run "$file: $line"
  }
}

set side [need SIDE]
set out [need OUT]
set endpoints_file [need_file ENDPOINTS]
file mkdir $out
if {$side eq "flow"} {
  # Read the level as the flow's stages do: its views at each corner, its
  # database, the flow's parasitics and the functional constraints
  foreach name {DESIGN MACROS FLOW_HOME PDK_ROOT SDC_DIR} {
    need $name
  }
  set odb [need_file ODB]
  set spef_slow [need_file SPEF_SLOW]
  set spef_fast [expr {[info exists ::env(SPEF_FAST)] ? $::env(SPEF_FAST) : ""}]
  set ::env(TIMING_CORNERS) [expr {$spef_fast eq "" ? "slow" : "slow fast"}]
  set ::env(BUILD) $out
  source [file join [file dirname [info script]] .. flow load.tcl]
  read_db $odb

  # Read the partition's views where the level holds partitions
  if {[info exists ::env(BAND_LIB_SLOW)] && $::env(BAND_LIB_SLOW) ne ""} {
    foreach corner $timing_corners {
      read_liberty -corner $corner [need_file BAND_LIB_[string toupper $corner]]
    }
  }
  foreach instance [sta::network_leaf_instances] {
    set master [[sta::sta_to_db_inst $instance] getMaster]
    if {[$master isBlock] && [$instance liberty_cell] eq "NULL"} {
      cannot_run "[get_full_name $instance] ([$master getName]) has no timing view; give BAND_LIB_SLOW and BAND_LIB_FAST"
    }
  }

  read_parasitics $spef_slow -corner slow
  if {$spef_fast ne ""} {
    read_parasitics $spef_fast -corner fast
  }
  set ::clock_tree_built 1
  set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "flow"}]
  if {$constraints eq "flow"} {
    read_flow_constraints
  } elseif {$constraints eq "mode"} {
    read_constraints func
  } else {
    cannot_run "CONSTRAINTS is $constraints, not flow or mode"
  }
  puts "correlation: flow side, [file tail $odb] with [file tail $spef_slow]\
    [expr {$spef_fast eq "" ? "" : "and [file tail $spef_fast] "}]at $timing_corners, constraints as the $constraints stages read them"
} elseif {$side eq "signoff"} {
  # Read the level as sign-off's timer did: its Liberty list, its layout,
  # its parasitics and the constraints that it held after reading the SDC
  foreach library [need LIBERTY] {
    if {![file readable $library]} {
      cannot_run "$library is missing"
    }
    read_liberty $library
  }
  set odb [need_file ODB]
  read_db $odb
  read_parasitics [need_file SPEF]
  set ::clock_tree_built 1

  # Read the loads in fF. Sign-off wrote the constraints with its command
  # units set to fF and no units line.
  set_cmd_units -capacitance fF
  utl::teeStringBegin
  read_sdc [need_file SDC]
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    cannot_run "[file tail $::env(SDC)]: $line"
  }
  set_cmd_units -capacitance pF

  # Check as sign-off's timer does
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  puts "correlation: sign-off side, [file tail $odb] with [file tail $::env(SPEF)] and [file tail $::env(SDC)]"
} else {
  cannot_run "SIDE is $side, not flow or signoff"
}

# Find sign-off's endpoints
set stream [open $endpoints_file]
set endpoints [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream
set objects {}
foreach name $endpoints {
  set object [sta::find_pin $name]
  if {$object eq "NULL"} {
    cannot_run "endpoint $name is not in [file tail $odb]"
  }
  lappend objects $object
}

# Write each endpoint's worst setup slack
puts "correlation: timing [llength $objects] endpoints"
set report [open $out/$side.slacks.tsv w]
foreach name $endpoints object $objects {
  set slack [get_property $object slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    cannot_run "endpoint $name has no setup slack on the $side side"
  }
  puts $report [format "%s\t%.6f" $name $slack]
}
close $report

# Write the worst path to each endpoint, with loads in fF as sign-off reports them
set_cmd_units -capacitance fF
set corner_args [expr {$side eq "flow" ? {-corner slow} : {}}]
set paths $out/$side.paths.rpt
file delete $paths
foreach object $objects {
  report_checks -path_delay max {*}$corner_args -to $object -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 >> $paths
}

# Write each clock's reference register for the port budgets
set report [open $out/$side.references.tsv w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report [join [split $key ,] \t]
}
close $report

# Write the slew at every SRAM input pin, and whether case analysis holds it
set report [open $out/$side.slews.tsv w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ni [need MACROS]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL"} {
      cannot_run "[$inst getName]/[[$iterm getMTerm] getName] is not in the timer's netlist"
    }
    set vertex [lindex [$pin vertices] 0]
    set constant [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
    puts $report [format "%s\t%s\t%d\t%.6f\t%.6f\t%.6f" [get_full_name $pin] [$master getName] $constant \
      [get_property $pin slew_max] [sta::time_sta_ui [$vertex slew rise max]] [sta::time_sta_ui [$vertex slew fall max]]]
    incr count
  }
}
close $report
puts "correlation: $side side written to $out ($count macro input pins)"
