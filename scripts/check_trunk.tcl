# Clock trunk rule on the routed top

source [file join [file dirname [info script]] wire_segments.tcl]
set odb_file $::env(ODB)
puts "check_trunk: reading $odb_file"
read_db $odb_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0
set tapers 0
set taper_length 5.0
set taper_total 0
set trunk_length 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}
proc fail {message} {
  global failures
  puts "check_trunk: FAIL $message"
  incr failures
}

# Follow the clock back from a pin to the core_clk port, through single-input cells
proc trunk_nets {iterm} {
  set nets {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    lappend nets $net
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "core_clk"} {
        error "the trunk of [[$iterm getInst] getName] starts at port [[lindex [$net getBTerms] 0] getName]"
      }
      return $nets
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || [llength $nets] > 40} {
      error "the trunk of [[$iterm getInst] getName] has no driver on [$net getName]"
    }
    set inputs [lmap pin [$driver getITerms] {
      expr {[$pin getIoType] eq "INPUT" && [$pin getNet] ne "NULL" && [[$pin getNet] getSigType] ni {POWER GROUND} ? $pin : [continue]}
    }]
    if {[llength $inputs] != 1} {
      error "[$driver getName] on the trunk of [[$iterm getInst] getName] is no buffer"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return $nets
}

# Check one net: its rule doubles every layer's width and spacing, and each routed
# segment is at least twice the layer's width
proc check_net {net} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL"} {
    fail "[$net getName] has no non-default rule"
    return 0
  }
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] eq "TopMetal2"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      fail "[$net getName]: rule [$rule getName] has no width for [$layer getName]"
      continue
    }
    if {[$layer_rule getWidth] < 2 * [$layer getWidth] || [$layer_rule getSpacing] < 2 * [$layer getSpacing]} {
      fail [format "%s: rule %s on %s is %.3f wide at %.3f, not twice %.3f at %.3f" [$net getName] [$rule getName] \
        [$layer getName] [um [$layer_rule getWidth]] [um [$layer_rule getSpacing]] [um [$layer getWidth]] [um [$layer getSpacing]]]
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "[$net getName] is not routed"
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [$iterm getBBox]
  }
  set segments 0
  set tapers 0
  set narrow 0
  foreach segment [wire_segments $wire] {
    lassign $segment layer x_min y_min x_max y_max
    incr segments
    set width [expr {min($x_max - $x_min, $y_max - $y_min)}]
    set length [expr {max($x_max - $x_min, $y_max - $y_min)}]
    set ::trunk_length [expr {$::trunk_length + $length}]
    if {$width >= 2 * [$layer getWidth]} continue

    # Allow the router's short single-width taper where the wire lands on a cell pin
    set gap 1e12
    foreach box $pins {
      set dx [expr {max(0, [$box xMin] - $x_max, $x_min - [$box xMax])}]
      set dy [expr {max(0, [$box yMin] - $y_max, $y_min - [$box yMax])}]
      set gap [expr {min($gap, max($dx, $dy))}]
    }
    if {$gap <= [ord::microns_to_dbu $::taper_length] && $length <= [ord::microns_to_dbu $::taper_length]} {
      set ::taper_total [expr {$::taper_total + $length}]
      incr tapers
      continue
    }
    if {!$narrow} {
      fail [format "%s: %.3f um wide over %.3f um on %s at (%.3f, %.3f), %.3f um from a pin, under twice %.3f" \
        [$net getName] [um $width] [um $length] [$layer getName] [um $x_min] [um $y_min] [um $gap] [um [$layer getWidth]]]
    }
    incr narrow
  }
  if {$narrow > 1} {
    fail "[$net getName]: $narrow of $segments segments under twice their layer's width"
  }
  incr ::tapers $tapers
  return $segments
}

# Check every trunk, from the port to each partition's clock pin
set bands 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "aff_band"} continue
  incr bands
  set iterm [$inst findITerm core_clk]
  if {[$iterm getNet] eq "NULL"} {
    fail "[$inst getName]/core_clk is not connected"
    continue
  }
  set nets [lreverse [trunk_nets $iterm]]
  set segments 0
  foreach net $nets {
    incr segments [check_net $net]
  }
  puts [format "check_trunk: %s: %d nets from core_clk, %d routed segments" [$inst getName] [llength $nets] $segments]
}
puts [format "check_trunk: %.0f um of trunk wire, %.0f um of it in %d single-width tapers of up to %.1f um within as much of a pin" \
  [um $trunk_length] [um $taper_total] $tapers $taper_length]
if {$bands != 4} {
  fail "expected 4 aff_band instances, found $bands"
}

if {$failures > 0} {
  puts "check_trunk: FAILED ($failures)"
  exit 1
}
puts "check_trunk: PASSED"
