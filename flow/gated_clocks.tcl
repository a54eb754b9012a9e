# Gated clock branches rebuilt as clustered trees
#
# The tree builder gave each bank write gate's branch sixteen leaf buffers of
# five registers each, but spread every leaf over up to 800 x 400 um, along a
# whole channel and into the spine (run 024). Those leaves reached 379 ps of
# slew at the typical corner against 150, and the branch clocked its port
# registers 0.61 ns before the registers' mean. Here such a branch is built
# again: its registers are split by place into groups of eight within 60 um,
# each behind a buffer at its centre, and the buffers are grouped the same way
# level by level up to one buffer beside the gate.

proc gated_um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# The registers' clock pins below a net, through the tree's buffers, and the
# buffers themselves
proc gated_subtree {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}

# The widest leaf net below a net: the largest half perimeter, in um, of the
# pins of a net that drives registers
proc gated_widest_leaf {net} {
  lassign [gated_subtree $net] sinks buffers
  set leaves {}
  foreach sink $sinks {
    dict set leaves [[$sink getNet] getName] [$sink getNet]
  }
  set widest 0.0
  dict for {name leaf} $leaves {
    set box [$leaf getTermBBox]
    set widest [expr {max($widest, [gated_um [expr {[$box dx] + [$box dy]}]])}]
  }
  return $widest
}

# Split items {object x y} (x and y in um) into groups of at most 'size', each
# within 'span' um in x and in y, halving along the longer side. Each cut falls
# on a multiple of 'size', so that all groups but the last are full.
proc gated_groups {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $items]
  if {$count <= $size && $dx <= $span && $dy <= $span} {
    return [list $items]
  }
  set index [expr {$dx >= $dy ? 1 : 2}]
  set items [lsort -real -index $index $items]
  set cut [expr {$count <= $size ? $count / 2 : $size * ((($count + $size - 1) / $size + 1) / 2)}]
  return [concat [gated_groups [lrange $items 0 [expr {$cut - 1}]] $size $span] \
    [gated_groups [lrange $items $cut end] $size $span]]
}

# Drive each group from a new buffer at its centre, and return the buffers as items
proc gated_drive_groups {groups master prefix} {
  set block [ord::get_db_block]
  set drivers {}
  set index 0
  foreach group $groups {
    set x 0.0
    set y 0.0
    foreach item $group {
      set x [expr {$x + [lindex $item 1] / [llength $group]}]
      set y [expr {$y + [lindex $item 2] / [llength $group]}]
    }
    set net [odb::dbNet_create $block ${prefix}_${index}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_${index}]
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach item $group {
      set load [lindex $item 0]
      $load disconnect
      $load connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y]
    incr index
  }
  return $drivers
}

# Build one gate's branch again. The leaves are sg13g2_buf_4 with eight
# registers within 60 um, as the tree builder's own leaves; the levels above
# are sg13g2_buf_8 over four times the span each, up to eight buffers, which
# one sg13g2_buf_16 beside the gate drives.
proc gated_rebuild {gate} {
  set block [ord::get_db_block]
  set root [[$gate findITerm GCLK] getNet]
  lassign [gated_subtree $root] sinks buffers
  # Take the old buffers and their nets out through the timer's network
  # commands, which keep the timing graph in step. Destroyed in the database
  # directly, they left the graph a pin that crashed repair_design.
  foreach buffer $buffers {
    set net [[$buffer findITerm X] getNet]
    set name [$buffer getName]
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal]} {
        $sink disconnect
      }
    }
    set cell [get_cells $name]
    if {[llength $cell] != 1} {
      error "the timer finds [llength $cell] cells named $name"
    }
    delete_instance $cell
    if {$net ne $root} {
      set net_name [$net getName]
      set found [get_nets $net_name]
      if {[llength $found] != 1} {
        error "the timer finds [llength $found] nets named $net_name"
      }
      delete_net $found
    }
  }
  set prefix gated_[string map {. _ \\ {} \[ _ \] _} [$gate getName]]
  set items {}
  foreach sink $sinks {
    set box [[$sink getInst] getBBox]
    lappend items [list $sink [gated_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [gated_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set items [gated_drive_groups [gated_groups $items 8 60.0] sg13g2_buf_4 ${prefix}_leaf]
  set levels 1
  set span 240.0
  while {[llength $items] > 8} {
    set items [gated_drive_groups [gated_groups $items 8 $span] sg13g2_buf_8 ${prefix}_level$levels]
    set span [expr {$span * 4}]
    incr levels
  }

  # One buffer beside the gate drives the top level
  set top [gated_drive_groups [list $items] sg13g2_buf_16 ${prefix}_root]
  set top [[lindex $top 0 0] getInst]
  [$top findITerm A] connect $root
  $top setLocation {*}[$gate getLocation]
  incr levels
  return [list [llength $sinks] [llength $buffers] $levels]
}

# Rebuild every gate's branch whose widest leaf net spans over 'limit' um
proc rebuild_wide_gated_branches {limit report} {
  set file [open $report w]
  set rebuilt 0
  foreach gate [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    set widest [gated_widest_leaf [[$gate findITerm GCLK] getNet]]
    if {$widest <= $limit} continue
    lassign [gated_rebuild $gate] sinks buffers levels
    set line [format "%s: widest leaf %.0f um; %d registers, %d buffers replaced by %d levels" \
      [$gate getName] $widest $sinks $buffers $levels]
    puts $file $line
    puts "Clock: $line"
    incr rebuilt
  }
  close $file
  return $rebuilt
}

# Clock arrival at a pin in ns, at the slow corner, on the timing as it stands
proc gated_arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set seconds [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] core_clk slow]
  return [sta::time_sta_ui $seconds]
}

# Mean of a list of values
proc gated_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Mean arrival of the registers below a list of gates, less a target, on
# parasitics estimated afresh
proc gated_late {gates registers target} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrivals {}
  foreach gate $gates {
    lappend arrivals {*}[lmap sink [dict get $registers $gate] {gated_arrival $sink}]
  }
  return [expr {[gated_mean $arrivals] - $target}]
}

# Clock the gates from the tree's own buffers. The tree builder hangs each
# gate on a leaf like a register, and the gate and its branch then clock its
# registers 0.5 to 0.8 ns after the ungated ones. Gates that need about the
# same arrival are grouped by place, eight at most within 'span' um, and each
# group takes an sg13g2_buf_8 that stands beside a buffer of the tree and
# shares its input. The buffer is chosen whose input arrival, with the group
# buffer's delay and its wire to the gates, best meets the group's need. The
# group buffer stands beside the tree's buffer rather than among the gates:
# hung there, its long input wire loaded the tree's upper nets and slowed
# every register below them. The groups that need the earliest clock choose
# first, and 'kept' loads of the clock pin's net stay free for the banks.
proc balance_gated_branches {clock_net span kept report} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  sta::worst_slack_cmd max

  # Find the gates and their registers
  set registers {}
  set gated {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$gate getMaster] getName]]} continue
    lassign [gated_subtree [[$gate findITerm GCLK] getNet]] sinks
    dict set registers $gate $sinks
    foreach sink $sinks {
      dict set gated [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] 1
    }
  }

  # Aim at the ungated registers' mean arrival
  set ungated {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    if {![dict exists $gated $pin]} {
      lappend ungated [sta::time_sta_ui [dict get $corners slow]]
    }
  }
  set target [gated_mean $ungated]
  puts [format "Clock: %d ungated registers at %.3f ns mean at slow" [llength $ungated] $target]

  # List the tree's buffers with their input arrival
  set candidates {}
  set nets [list $clock_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} continue
      lassign [$inst getLocation] x y
      lappend candidates [list $inst $net [gated_arrival $iterm] [gated_um $x] [gated_um $y]]
      lappend nets $output
    }
  }

  # Group the gates by need and by place
  set by_need {}
  dict for {gate sinks} $registers {
    set clock [gated_arrival [$gate findITerm CLK]]
    set need [expr {$target - ([gated_mean [lmap sink $sinks {gated_arrival $sink}]] - $clock)}]
    lassign [$gate getLocation] x y
    dict lappend by_need [expr {round($need * 5)}] [list [$gate findITerm CLK] [gated_um $x] [gated_um $y] $gate $need]
  }
  set file [open $report a]
  set index 0
  foreach key [lsort -integer [dict keys $by_need]] {
    set items [dict get $by_need $key]
    foreach group [gated_groups $items 8 $span] {
      set gates [lmap item $group {lindex $item 3}]
      set need [gated_mean [lmap item $group {lindex $item 4}]]
      set x [gated_mean [lmap item $group {lindex $item 1}]]
      set y [gated_mean [lmap item $group {lindex $item 2}]]
      lassign [gated_drive_groups [list $group] sg13g2_buf_8 clock_gate_group_$index] driver
      set input [lindex $driver 0]
      set buffer [$input getInst]
      incr index

      # Rank the tree's buffers by the arrival they promise: 0.2 ns for the
      # group buffer and 0.6 ns a millimetre of its wire to the gates
      set ranked {}
      foreach candidate $candidates {
        lassign $candidate inst net arrival cx cy
        set room [expr {$net eq $clock_net ? 7 - $kept : 7}]
        if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] > $room} continue
        set promised [expr {$arrival + 0.2 + 0.6 * (abs($cx - $x) + abs($cy - $y)) / 1000.0}]
        lappend ranked [list [expr {abs($promised - $need)}] $inst $net]
      }

      # Try the four best and keep the one that comes closest
      set best ""
      foreach choice [lrange [lsort -real -index 0 $ranked] 0 3] {
        lassign $choice - inst net
        $input connect $net
        $buffer setLocation {*}[$inst getLocation]
        set late [gated_late $gates $registers $target]
        $input disconnect
        if {$best eq "" || abs($late) < abs($best_late)} {
          set best $choice
          set best_late $late
        }
        if {abs($late) <= 0.1} break
      }
      if {$best eq ""} {
        error "no buffer of the tree has room for [$buffer getName]"
      }
      lassign $best - inst net
      $input connect $net
      $buffer setLocation {*}[$inst getLocation]
      set line [format "%s: %d gates beside %s, their registers %.3f ns after the ungated mean at slow" \
        [$buffer getName] [llength $gates] [$inst getName] $best_late]
      puts $file $line
      puts "Clock: $line"
    }
  }
  close $file

  # Take out the leaf buffers that drove gates alone and now drive nothing
  foreach candidate $candidates {
    set inst [lindex $candidate 0]
    set output [[$inst findITerm X] getNet]
    if {[llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set name [$inst getName]
    set net_name [$output getName]
    puts "Clock: $name drives nothing and is taken out"
    [$inst findITerm A] disconnect
    delete_instance [get_cells $name]
    delete_net [get_nets $net_name]
  }
  return $index
}
