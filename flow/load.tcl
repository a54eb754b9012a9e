# Session set-up shared by the stages

set design $::env(DESIGN)
set build $::env(BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Read the timing views at the slow and fast corners, or at the corners that
# TIMING_CORNERS names. The SRAMs' fast view is at -55 C.
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
define_corners {*}$timing_corners
foreach corner $timing_corners {
  lassign [dict get $corner_views $corner] cell_corner sram_corner
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cell_corner.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $sram_views/lib/${macro}_$sram_corner.lib
  }
}

# Read the kit's and the SRAMs' physical views
proc load_views {} {
  global platform sram_views
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $::env(MACROS) {
    read_lef $sram_views/lef/$macro.lef
  }
}

# Read the constraints of a mode and stop on any name that matches nothing.
# OpenSTA only warns there, and a silent miss would leave a port untimed.
proc read_constraints {mode} {
  set file $::env(SDC_DIR)/$::env(DESIGN).$mode.sdc
  utl::teeStringBegin
  read_sdc $file
  set messages [utl::teeStringEnd]
  if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
    error "$file: $line"
  }
}

# Read the functional constraints with scan_en left free, so that repair reaches
# its net and the shift paths get hold repair. Sign-off holds it by case analysis
# here and times its setup in shift, at 40 ns.
proc read_flow_constraints {} {
  set ::flow_repair 1
  read_constraints func
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]

  # Repair to a slew well inside the kit's default limit of 2.5 ns, at which a
  # weak gate on a long wire costs over 2 ns
  set_max_transition 0.75 [current_design]
}

# Keep sg13g2_buf_1 out of repair. Fan-out repair strung it in chains, each
# buffer driving seven or eight loads and the next, and such chains made up a
# third of the worst paths' delay.
proc keep_buf_1_out_of_repair {} {
  set_dont_use [get_lib_cells sg13g2_buf_1]
}

# Stop on an unconstrained endpoint, an input without a delay or an unclocked register
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -loops -generated_clocks
  set messages [string trim [utl::teeStringEnd]]
  if {$messages ne ""} {
    error "check_setup is not clean"
  }
  puts "Constraints: every endpoint and port is constrained"
}

# Set the wire parasitics for estimates before routing
proc set_wire_estimates {} {
  global platform
  source $platform/setRC.tcl
  restore_cut_resistance
}

# Give each cut layer the tech LEF's resistance again for the estimates. The
# platform's setRC.tcl writes 2 ohm a cut into the database, a tenth of the
# LEF's value. Extraction takes the via definitions' own values either way.
proc restore_cut_resistance {} {
  global platform
  set file [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  set restored 0
  foreach line [split [read $file] \n] {
    if {[regexp {^LAYER\s+(\S+)} $line - layer]} {
      set cut 0
    } elseif {[regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line - ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
      incr restored
    } elseif {[regexp {^END\s+} $line]} {
      set cut 0
    }
  }
  close $file
  if {$restored != 7} {
    error "found the resistance of $restored cut layers in the tech LEF, expected 7"
  }
}

# Placed cell area, fill aside, over the core less the macros, in percent
proc cell_utilisation {} {
  set block [ord::get_db_block]
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [list $cell_area [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
}

# Mean, earliest and latest clock arrival at the registers of a clock, in ns, at one corner
proc register_arrivals {clock corner} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    lappend times [sta::time_sta_ui [dict get $corners $corner]]
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Append the registers' clock arrivals at both corners to a report
proc report_clock_latencies {file title} {
  global timing_corners
  set report [open $file a]
  foreach corner $timing_corners {
    lassign [register_arrivals core_clk $corner] mean earliest latest count
    set line [format "%s, %s: %d registers, mean %.3f ns, earliest %.3f, latest %.3f, spread %.3f" \
      $title $corner $count $mean $earliest $latest [expr {$latest - $earliest}]]
    puts $report $line
    puts "Clock: $line"
  }
  close $report
}

# Write setup and hold slack at both corners, cell area and utilisation to a summary
proc write_timing_summary {file} {
  lassign [cell_utilisation] cell_area utilisation
  global timing_corners
  set summary [open $file w]
  foreach corner $timing_corners {
    puts $summary [format "setup_wns_%s_ns %.3f" $corner [sta::worst_slack -max -corner $corner]]
    puts $summary [format "setup_tns_%s_ns %.3f" $corner [sta::total_negative_slack -max -corner $corner]]
    puts $summary [format "hold_wns_%s_ns %.3f" $corner [sta::worst_slack -min -corner $corner]]
    puts $summary [format "hold_tns_%s_ns %.3f" $corner [sta::total_negative_slack -min -corner $corner]]
  }
  puts $summary [format "cells %d" [llength [[ord::get_db_block] getInsts]]]
  puts $summary [format "cell_area_um2 %.0f" $cell_area]
  puts $summary [format "utilisation_pct %.1f" $utilisation]
  close $summary
  puts "Summary [file tail $file]: [string map {\n {, }} [string trim [exec cat $file]]]"
}
