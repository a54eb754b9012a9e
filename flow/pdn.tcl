# Band partition power grid

source [file join [file dirname [info script]] load.tcl]
read_db $build/2_floorplan.odb
set block [ord::get_db_block]

# Connect every supply pin, the SRAMs' array supply included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the cell rails from TopMetal1 straps, which are also the partition's supply
# pins. The straps alternate VDD and VSS, so that the top can lay a TopMetal2
# strap of the same rail over each one.
set strap_width 4.0
set strap_pitch 50.4
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset [expr {$strap_pitch / 4}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Join each bank's Metal4 supply pins, which run east-west in the turned banks,
# to the TopMetal1 straps that cross them, by via stacks. The periphery's VDD!
# pins reach only 38.8 um in from the pin edge, and the floorplan's column
# width puts a VDD strap over that strip in every bank.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist \
  -grid_over_boundary -voltage_domains CORE -halo 2.0
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt

# Stop on a supply pin left open or a grid that does not reach every cell
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins are not connected, such as [lrange $open 0 4]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Stop on a bank whose periphery supply has no via stack on its strip
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin_box [[$inst findITerm VDD!] getBBox]
  set stacks 0
  foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} continue
      set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
      set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
      if {$x >= [$pin_box xMin] && $x <= [$pin_box xMax] && $y >= [$pin_box yMin] && $y <= [$pin_box yMax]} {
        incr stacks
      }
    }
  }
  if {$stacks == 0} {
    error "no via reaches the VDD! pins of [$inst getName]"
  }
  puts "Power grid: [$inst getName] has $stacks VDD vias over its periphery supply"
}
puts "Power grid: every supply pin is connected, VDD and VSS pass check_power_grid"

write_db $build/3_pdn.odb
