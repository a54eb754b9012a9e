# Port timing of the block from its hand-off

set handoff $::env(HANDOFF)
set mode $::env(MODE)
set corner $::env(CORNER)

proc cannot_run {reason} {
  puts "port_timing: FAIL cannot run, $reason"
  exit 1
}

# Name the corner's files: the kit's cells and SRAMs, and the hand-off's views
foreach name {FLOW_HOME PDK_ROOT} {
  if {![info exists ::env($name)]} {
    cannot_run "$name is not set"
  }
}
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set netlist $handoff/aff_top/aff_top.v
set parasitics $handoff/aff_top/aff_top_$corner.spef
set constraints $handoff/aff_top/effective/aff_top.$mode.$cell_corner.sdc
set libraries [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib \
  $handoff/aff_band/aff_band_$corner.lib]
foreach file [list $netlist $parasitics $constraints {*}$libraries] {
  if {![file readable $file]} {
    cannot_run "$file is missing"
  }
}
set stream [open $netlist]
foreach macro [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $stream]]] {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
close $stream

# Read the block as an integrator does: netlist, Liberty, parasitics, constraints
foreach library $libraries {
  if {![file readable $library]} {
    cannot_run "$library is missing"
  }
  read_liberty $library
}
read_verilog $netlist
link_design aff_top
set stream [open $parasitics]
regexp -line {^\*DIVIDER\s+(\S)} [read $stream 4000] -> divider
close $stream
sta::set_path_divider $divider
read_spef $parasitics
sta::set_path_divider /
# Read the loads in fF. Sign-off wrote the effective constraints with its command
# units set to fF and no units line, so at the Liberty's pF they would be 1000 times too large.
set_cmd_units -capacitance fF
read_sdc $constraints
puts "port_timing: $mode at $corner from [file tail $netlist], [file tail $parasitics] and [file tail $constraints]"

# Read the port budgets of the effective constraints, by port and by min or max
set stream [open $constraints]
foreach line [split [read $stream] "\n"] {
  if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\](.*)\[get_ports \{(\S+)\}\]\s*$} \
      $line -> direction value clock options port]} {
    continue
  }
  if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $options -> pin]} {
    set reference($clock) $pin
  }
  foreach side {min max} {
    if {[string match "*-$side *" $options] || (![string match "*-min *" $options] && ![string match "*-max *" $options])} {
      lappend budget($port,$side) [list $clock [format %.3f $value]]
    }
  }
}
close $stream

# Find each port's worst setup and hold slack and the bus it belongs to
proc worst_path {port direction side} {
  set ends [expr {$direction eq "input" ? "-from" : "-to"}]
  set paths [find_timing_paths $ends $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set buses {}
set directions {}
foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_full_name $object}]] {
  if {$port in $clock_ports} continue
  set direction [get_property [get_ports $port] direction]
  regsub {\[\d+\]$} $port {} bus
  foreach side {max min} {
    set slack [worst_path [get_ports $port] $direction $side]
    if {$slack eq ""} continue
    set budgets [expr {[info exists budget($port,$side)] ? $budget($port,$side) : {}}]
    set key $bus,$side
    if {![dict exists $buses $key] || $slack < [lindex [dict get $buses $key] 0]} {
      dict set buses $key [list $slack $port $direction $budgets]
    }
  }
  dict set directions $bus $direction
}

# Print one line per bus: the budget, the worst slack and the delay that the port allows
foreach bus [lsort -dictionary [dict keys $directions]] {
  set fields [list $bus [dict get $directions $bus]]
  foreach side {max min} {
    if {![dict exists $buses $bus,$side]} {
      lappend fields - - - - -
      continue
    }
    lassign [dict get $buses $bus,$side] slack port direction budgets
    set clocks [join [lsort -unique [lmap entry $budgets {lindex $entry 0}]] /]
    set values [lsort -unique [lmap entry $budgets {lindex $entry 1}]]
    if {[llength $values] == 1} {
      set allowed [expr {$side eq "max" ? $values + $slack : $values - $slack}]
      lappend fields [expr {$clocks eq "" ? "-" : $clocks}] $values [format %.3f $slack] [format %.3f $allowed] $port
    } else {
      lappend fields [expr {$clocks eq "" ? "-" : $clocks}] [expr {$values eq "" ? "none" : [join $values /]}] \
        [format %.3f $slack] - $port
    }
  }
  puts "port_timing: row [join $fields \t]"
}

# Print where each clock's budgets count from, and when the clock gets there
foreach clock [lsort [array names reference]] {
  set pin [get_pins $reference($clock)]
  puts [format "port_timing: reference %s %s %.3f %.3f" $clock $reference($clock) \
    [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Print the session's worst slacks, which sign-off's own session must match
foreach side {max min} {
  puts [format "port_timing: worst %s %.5f" $side [sta::worst_slack -$side]]
}
puts "port_timing: done"
