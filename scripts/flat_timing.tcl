# Flat timing of one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sdc_dir [expr {[info exists ::env(SDC_DIR)] ? $::env(SDC_DIR) : "constraints"}]
set final [expr {[info exists ::env(TOP_SPEF)] && $::env(TOP_SPEF) ne ""}]

# Stop with a failure that says why the run could not judge
proc cannot_run {reason} {
  puts "flat_timing: FAIL cannot run, $reason"
  exit 1
}

# Fail on any warning of a command, since OpenSTA only warns on a name that matches nothing
proc strictly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  puts -nonewline $output
  if {$failed} {
    cannot_run "$what: $message"
  }
  if {[regexp -line {^.*(Warning|Error).*$} $output line]} {
    cannot_run "$what: $line"
  }
}

foreach file [list $::env(TOP_NETLIST) $::env(BAND_NETLIST)] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}

# Read the corner's Liberty of the kit cells and of the SRAMs that the netlists use.
# Take the cells from the flow's platform, which the flow and sign-off read. The
# kit's libs.ref copy is a later revision whose tables and pin capacitances differ.
if {![info exists ::env(FLOW_HOME)]} {
  cannot_run "FLOW_HOME is not set"
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
if {![file readable $cell_lib]} {
  cannot_run "$cell_lib is missing"
}
puts "flat_timing: cells from $cell_lib"
read_liberty $cell_lib
set macros {}
foreach file [list $::env(TOP_NETLIST) $::env(BAND_NETLIST)] {
  set stream [open $file]
  lappend macros {*}[regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]
  close $stream
}
foreach macro [lsort -unique $macros] {
  set lib $srams/${macro}_$sram_corner.lib
  if {![file readable $lib]} {
    cannot_run "$lib is missing"
  }
  read_liberty $lib
}

# Link the top over the partition's netlist
strictly "reading the netlists" {
  read_verilog $::env(BAND_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design aff_top
}
set bands [get_cells -filter "ref_name == aff_band" *]
puts "flat_timing: $mode at $corner, [llength [get_cells -hierarchical *]] instances, partitions [join [lmap band $bands {get_full_name $band}] {, }]"
if {[llength $bands] != 4} {
  cannot_run "expected 4 aff_band instances, found [llength $bands]"
}

# Read the top's parasitics, and the partition's for each instance
if {$final} {
  foreach file [list $::env(TOP_SPEF) $::env(BAND_SPEF)] {
    if {![file readable $file]} {
      cannot_run "$file is missing"
    }
  }
  strictly "reading $::env(TOP_SPEF)" {
    read_spef $::env(TOP_SPEF)
  }
  foreach band $bands {
    strictly "reading $::env(BAND_SPEF) for [get_full_name $band]" {
      read_spef -path [get_full_name $band] $::env(BAND_SPEF)
    }
  }
  set ::clock_tree_built 1
} else {
  puts "flat_timing: no parasitics, ideal clocks"
}

# Read the mode's constraints
strictly "reading $sdc_dir/aff_top.$mode.sdc" {
  read_sdc $sdc_dir/aff_top.$mode.sdc
}

# Add the partition's own exception inside each instance: in shift its reset
# synchronizer's reset pins get no removal check
if {$mode eq "shift"} {
  strictly "adding the partitions' synchronizer exception" {
    set_false_path -hold -from [get_ports core_rst_n] -to [get_pins -hierarchical {u_reset_sync.*/RESET_B}]
  }
}

# Time on-chip variation and inferred clock gates, as sign-off does at each level
sta::set_analysis_type_cmd on_chip_variation
sta::set_gated_clk_checks_enabled 1

# Check that every loaded net carries parasitics. A driver listed without any
# passes only when its net has no load.
proc has_load {name} {
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net in {"" NULL}} {
    return 0
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] eq "input"} {
      return 1
    }
  }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "output"} {
      return 1
    }
  }
  return 0
}

if {$final} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set section ""
  set missing {}
  foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section none
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S+)$} $line -> name]} {
      if {$section eq "partial" || ($section eq "none" && [has_load $name])} {
        lappend missing $name
      }
    }
  }
  if {$section eq ""} {
    cannot_run "report_parasitic_annotation gave no counts"
  }
  if {[llength $missing] > 0} {
    puts "flat_timing: [llength $missing] loaded drivers lack parasitics, such as [join [lrange $missing 0 4] {, }]"
    cannot_run "parasitics are missing on some nets"
  }
  puts "flat_timing: every loaded net carries parasitics"
}

# Report the worst paths and the figures
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 4
set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "FIGURE flat_%s_%s_setup_wns_ns %.3f" $mode $corner $setup_wns]
puts [format "FIGURE flat_%s_%s_setup_tns_ns %.3f" $mode $corner $setup_tns]
puts [format "FIGURE flat_%s_%s_hold_wns_ns %.3f" $mode $corner $hold_wns]
puts [format "flat_timing: %s %s setup WNS %.3f ns TNS %.3f ns, hold WNS %.3f ns" $mode $corner $setup_wns $setup_tns $hold_wns]
if {$setup_wns < 0 || $hold_wns < 0} {
  puts "flat_timing: FAIL $mode at $corner has negative slack"
  exit 1
}
puts "flat_timing: PASS $mode at $corner"
