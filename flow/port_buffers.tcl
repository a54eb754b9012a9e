# A buffer at each port of the partition

# Ports whose net meets anything but buffers: every cell on a port's net must
# be a buffer, an inverter or a delay cell (a diode aside), as sign-off's
# electrical check asks. The clock port feeds the tree's root buffer.
proc unbuffered_ports {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] eq "core_clk"} continue
    set cells 0
    set others 0
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {$master eq "sg13g2_antennanp"} continue
      incr cells
      if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        incr others
      }
    }
    if {$cells == 0 || $others > 0 || [llength [$net getBTerms]] != 1} {
      lappend found $bterm
    }
  }
  return $found
}

# Buffer every port. buffer_ports skips inputs under case analysis (scan_mode):
# those get insert_buffer at the port's pin. A dont_touch on the buffers stops
# repair_design from buffering the nets behind them (RSZ-3006), so the later
# stages run repair_timing with -skip_buffer_removal and call
# require_port_buffers after it instead.
proc buffer_block_ports {} {
  buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
  set extra 0
  foreach bterm [unbuffered_ports] {
    if {[$bterm getIoType] ne "INPUT"} {
      error "output port [$bterm getName] is still unbuffered after buffer_ports"
    }
    set box [$bterm getBBox]
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects [lindex $loads 0]] -load_pins $loads \
      -location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]] \
      -buffer_name port_buffer_$extra -net_name port_buffer_net_$extra
    incr extra
  }
  puts "Ports: $extra inputs under case analysis buffered by insert_buffer"
  require_port_buffers
}

# Stop when a stage has left a port without its buffer
proc require_port_buffers {} {
  set left [unbuffered_ports]
  if {[llength $left]} {
    error "ports without a buffer: [lmap bterm $left {$bterm getName}]"
  }
  puts "Ports: every port has its buffer"
}
