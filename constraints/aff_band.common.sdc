# Band partition constraints

# Core clock
set core_period [dict get {func 10.0 bist 10.0 shift 40.0} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks core_clk]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$sdc_mode eq "shift"} {
  # Hold scan_mode at 1 in shift, as the test controller does. scan_en stays free
  # so that both the shift and the capture paths are timed.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Hold scan_mode at 0 in the functional and BIST modes, as the top ties it.
  set_case_analysis 0 [get_ports scan_mode]
  # Hold scan_en at 0 in the functional and BIST modes, as the top ties it.
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads. The timing views are written without the driver, because
# write_timing_model would count its delay into every arc of the view.
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.010 [all_outputs]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Shortest input delay: the top's 0.1 ns, none in shift. The flow's repairs read func
# with shift's zero, so that one hold repair covers every mode.
set input_min [expr {[info exists ::flow_repair] ? 0.0 : [dict get {func 0.1 bist 0.1 shift 0.0} $sdc_mode]}]

# Events in and ready out, south edge
# The top's own budget (4.0 ns, 10 ns in shift) plus 0.2 ns of wire from the top's south pins
set event_budget [dict get {func 4.2 bist 4.2 shift 10.2} $sdc_mode]
set event_inputs [get_ports {ev_valid ev_data[*]}]
set_input_delay {*}$core -max $event_budget $event_inputs
set_input_delay {*}$core -min $input_min $event_inputs
set_output_delay {*}$core -max $event_budget [get_ports ev_ready]
set_output_delay {*}$core -min 0.0 [get_ports ev_ready]

# North edge inputs, registered at the top: top clock-to-Q and channel wire, 2.0 ns.
# In shift the top's 10 ns applies on both sides of the registered boundary.
set north_input_budget [dict get {func 2.0 bist 2.0 shift 10.0} $sdc_mode]
set north_inputs [get_ports {band_index[*] fe_ready pred_valid pred_data[*] cfg_* mbist_active mbist_sram_enable mbist_memory_enable mbist_write mbist_read mbist_address[*] mbist_data mbist_check}]
set_input_delay {*}$core -max $north_input_budget $north_inputs
set_input_delay {*}$core -min $input_min $north_inputs

# North edge outputs, registered at the top: channel wire and top setup, 3.0 ns, or 10 ns in shift
set north_output_budget [dict get {func 3.0 bist 3.0 shift 10.0} $sdc_mode]
set north_outputs [get_ports {fe_valid fe_data[*] obs_valid obs_data[*] stat_* mbist_fail[*]}]
set_output_delay {*}$core -max $north_output_budget $north_outputs
set_output_delay {*}$core -min 0.0 $north_outputs

# Scan ports, straight to the top's test pins on the west edge
# The top's test budget (4.0 ns, 10 ns in shift) plus 2.0 ns of wire across the top strip
set scan_budget [dict get {func 6.0 bist 6.0 shift 12.0} $sdc_mode]
set scan_inputs [get_ports {scan_mode scan_en scan_in[*]}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min $input_min $scan_inputs
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# Core reset, asynchronous, released by the partition's own synchronizer.
# Bound the reset from its pin to every reset pin in place of recovery and removal:
# it is asserted asynchronously and its release is synchronized inside the partition.
# In shift the synchronizer is bypassed and the tester drives every reset pin
# directly, so the reset is timed as a shift input within the 10 ns budget,
# removal included.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 10.0 [get_ports core_rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
  # The synchronizer's own reset pins stay asynchronous in shift too, and its
  # two stages resolve their release, so they get no removal check.
  set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_reset_sync.*/RESET_B}]
} else {
  set_input_delay {*}$core 0.0 [get_ports core_rst_n]
  set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n]
  # Drop the removal check of the asynchronous reset for the same reason.
  set_false_path -hold -from [get_ports core_rst_n]
}
