# Filter top level constraints

# Core clock
set core_period [dict get {func 10.0 bist 10.0 shift 40.0} $sdc_mode]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
set fabric_period [dict get {func 20.0 bist 20.0 shift 40.0} $sdc_mode]
create_clock -name hclk -period $fabric_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk hclk}]
}

# Crossings between the asynchronous clocks
# Bound every path from hclk to core_clk to one core period. Each crossing goes
# through a two-flop synchronizer, and held data is read two cycles after its
# request at the earliest, so the bound keeps the data ahead of the request.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Bound every path from core_clk to hclk alike, for the acknowledge and read data.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Drop the hold check from hclk to core_clk, which is meaningless between asynchronous clocks.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Drop the hold check from core_clk to hclk for the same reason.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
if {$sdc_mode eq "shift"} {
  # Hold scan_mode at 1 in shift, as the test controller does. scan_en and mbist_en
  # stay free, so that both the shift and the capture paths are timed.
  set_case_analysis 1 [get_ports scan_mode]
} else {
  # Hold scan_mode at 0 outside shift, as the test controller does.
  set_case_analysis 0 [get_ports scan_mode]
  # Hold scan_en at 0 outside shift, as the test controller does.
  set_case_analysis 0 [get_ports scan_en]
  # Hold mbist_en at its mode's value: it is static and changes only in reset.
  set_case_analysis [dict get {func 0 bist 1} $sdc_mode] [get_ports mbist_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {out_valid out_data[*] out_keep[*]}]

# Port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival hclk]

# Shortest input delay: 0.1 ns, none in shift. The flow's repairs read func
# with shift's zero, so that one hold repair covers every mode.
set input_min [expr {[info exists ::flow_repair] ? 0.0 : [dict get {func 0.1 bist 0.1 shift 0.0} $sdc_mode]}]

# Events in and ready out, south edge: the readout is adjacent
set event_budget [dict get {func 4.0 bist 4.0 shift 10.0} $sdc_mode]
set event_inputs [get_ports {ev_valid[*] ev_data[*]}]
set_input_delay {*}$core -max $event_budget $event_inputs
set_input_delay {*}$core -min $input_min $event_inputs
set_output_delay {*}$core -max $event_budget [get_ports {ev_ready[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {ev_ready[*]}]

# Filtered output, north edge: the formatter is across the die
set output_budget [dict get {func 5.0 bist 5.0 shift 10.0} $sdc_mode]
set filtered [get_ports {out_valid out_data[*] out_keep[*]}]
set_output_delay {*}$core -max $output_budget $filtered
set_output_delay {*}$core -min 0.0 $filtered
set_input_delay {*}$core -max $output_budget [get_ports out_ready]
set_input_delay {*}$core -min $input_min [get_ports out_ready]

# AHB-Lite register port on hclk, west edge, reset included
set ahb_budget [dict get {func 9.0 bist 9.0 shift 10.0} $sdc_mode]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hresetn}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min $input_min $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0.0 $ahb_outputs

# Memory BIST status to the test controller
set status_budget [dict get {func 5.0 bist 5.0 shift 10.0} $sdc_mode]
set_output_delay {*}$core -max $status_budget [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# Test pins, west edge. The test controller sits beside the edge: 4.0 ns outside
# shift, the 10 ns shift budget in shift. Chain 19 runs on hclk, the others on core_clk.
set test_budget [dict get {func 4.0 bist 4.0 shift 10.0} $sdc_mode]
set core_scan_in {}
set core_scan_out {}
for {set index 0} {$index < 19} {incr index} {
  lappend core_scan_in "scan_in\[$index\]"
  lappend core_scan_out "scan_out\[$index\]"
}
set test_inputs [get_ports [concat $core_scan_in {scan_mode scan_en mbist_en}]]
set_input_delay {*}$core -max $test_budget $test_inputs
set_input_delay {*}$core -min $input_min $test_inputs
set_output_delay {*}$core -max $test_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max $test_budget [get_ports {scan_in[19]}]
set_input_delay {*}$fabric -min $input_min [get_ports {scan_in[19]}]
set_output_delay {*}$fabric -max $test_budget [get_ports {scan_out[19]}]
set_output_delay {*}$fabric -min 0.0 [get_ports {scan_out[19]}]
set_input_delay {*}$fabric -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min $input_min -add_delay [get_ports scan_en]
# In shift, scan_en reaches both domains, and the one-period bound between the
# clocks would leave it no time for its 10 ns budget and the partitions' 5.4 ns of
# setup. It is a tester control that settles within a shift cycle, so its paths are
# bounded to three quarters of the 40 ns shift period.
if {$sdc_mode eq "shift"} {
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports scan_en]
}

# Core reset, asynchronous, released by synchronizers here and in each partition.
# Bound the reset from its pin to every reset pin and partition pin in place of
# recovery and removal: it is asserted asynchronously and released through synchronizers.
# One core period from the registers' mean clock arrival, because the bound counts
# from that arrival and the top's tree is balanced to the partitions' latency.
# In shift the synchronizers are bypassed and the tester drives every reset pin
# directly, so the reset is timed as a shift input within the 10 ns budget,
# removal included.
if {$sdc_mode eq "shift"} {
  set_input_delay {*}$core -max 10.0 [get_ports core_rst_n]
  set_input_delay {*}$core -min 0.0 [get_ports core_rst_n]
  # The synchronizer's own reset pins stay asynchronous in shift too, and its
  # two stages resolve their release, so they get no removal check.
  set_false_path -hold -from [get_ports core_rst_n] -to [get_pins {u_core_reset_sync.*/RESET_B}]
  # The hclk side's copy of the core's reset state is set by the reset and resolved
  # by its own synchronizer on hclk. The tester holds the reset for whole shift
  # cycles, so the crossing is bounded to three quarters of the shift period.
  set_max_delay 30.0 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins {u_registers.u_bridge_host.u_core_ready_sync.*/RESET_B}]
} else {
  set_input_delay {*}$core 0.0 [get_ports core_rst_n]
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports core_rst_n]
  # Drop the removal check of the asynchronous reset for the same reason.
  set_false_path -hold -from [get_ports core_rst_n]
}
