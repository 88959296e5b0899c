# Top constraints, in ps and fF

# Pick the mode, func unless told otherwise
set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}

# Core clock
if {$mode eq "shift"} {
  create_clock -name clk -period 10000 [get_ports clk]
} else {
  create_clock -name clk -period 1111 [get_ports clk]
}

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derate cells and nets by 5%
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the classifier's SRAMs by 10%, their setup time too, because their
# views are typical only
set memories [get_lib_cells */fakeram_256x64]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories
set_timing_derate -late 1.10 -cell_check $memories

# Hold the test inputs in each mode
if {$mode eq "func"} {
  # Keep the scan muxes and clock gates on their functional inputs.
  set_case_analysis 0 [get_ports scan_en]
  # Keep the reset synchronizers in use.
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Shift through the chains.
  set_case_analysis 1 [get_ports scan_en]
  # Bypass the reset synchronizers, as the tester drives the resets.
  set_case_analysis 1 [get_ports test_mode]
}

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Group the ports
set ingress_in [get_ports {ingress_valid ingress_data[*] ingress_start ingress_end ingress_bytes[*]}]
set ingress_out [get_ports ingress_ready]
set modulator_in [get_ports {mod?_credit_valid mod?_credit_channel[*] mod?_credit_blocks[*]}]
set modulator_out [get_ports {mod?_valid mod?_data[*] mod?_start mod?_end mod?_last_bytes[*] mod?_channel[*] mod?_credit_init}]
set ring_in [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_out [get_ports {ring_out_valid ring_out_data[*]}]
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

if {$mode eq "shift"} {
  # Time every port at half the shift period
  set_input_delay {*}$core -max 5000 [concat $ingress_in $modulator_in $scan_core_in [get_ports {rst_n scan_en test_mode}]]
  set_input_delay {*}$core -min 0 [concat $ingress_in $modulator_in $scan_core_in [get_ports {rst_n scan_en test_mode}]]
  set_output_delay {*}$core -max 5000 [concat $ingress_out $modulator_out $scan_core_out]
  set_output_delay {*}$core -min 0 [concat $ingress_out $modulator_out $scan_core_out]
  set_input_delay {*}$ring -max 5000 [concat $ring_in [get_ports {scan_in[4]}]]
  set_input_delay {*}$ring -min 0 [concat $ring_in [get_ports {scan_in[4]}]]
  set_output_delay {*}$ring -max 5000 [concat $ring_out [get_ports {scan_out[4]}]]
  set_output_delay {*}$ring -min 0 [concat $ring_out [get_ports {scan_out[4]}]]
} else {
  # MAC-cluster ingress and its ready
  set_input_delay {*}$core -max 720 $ingress_in
  set_input_delay {*}$core -min 0 $ingress_in
  set_output_delay {*}$core -max 720 $ingress_out
  set_output_delay {*}$core -min 0 $ingress_out

  # Modulator ports
  set_input_delay {*}$core -max 500 $modulator_in
  set_input_delay {*}$core -min 0 $modulator_in
  set_output_delay {*}$core -max 500 $modulator_out
  set_output_delay {*}$core -min 0 $modulator_out

  # Register ring, half its period each side
  set_input_delay {*}$ring -max 5000 $ring_in
  set_input_delay {*}$ring -min 0 $ring_in
  set_output_delay {*}$ring -max 5000 $ring_out
  set_output_delay {*}$ring -min 0 $ring_out

  # Scan ports, which carry no function here
  set_input_delay {*}$core -max 500 $scan_core_in
  set_input_delay {*}$core -min 0 $scan_core_in
  set_output_delay {*}$core -max 500 $scan_core_out
  set_output_delay {*}$core -min 0 $scan_core_out
  set_input_delay {*}$ring -max 5000 [get_ports {scan_in[4]}]
  set_input_delay {*}$ring -min 0 [get_ports {scan_in[4]}]
  set_output_delay {*}$ring -max 5000 [get_ports {scan_out[4]}]
  set_output_delay {*}$ring -min 0 [get_ports {scan_out[4]}]

  # Core reset, asynchronous here
  set_input_delay {*}$core 0 [get_ports rst_n]
  # Bound the core reset to one core period. It reaches only the first stage
  # of its synchronizer while test_mode is 0.
  set_max_delay -ignore_clock_latency 1111 -from [get_ports rst_n]
  # Bound the core reset to the slices' pins at 880 ps, which leaves each
  # slice 231 ps for the clock insertion at its synchronizer (about 200 ps at
  # SS). A slice's timing view subtracts that insertion from the setup of its
  # rst_n pin, so the period bound alone would give the top's wires time that
  # the slice's synchronizer needs. Flat timing sees hierarchical pins here and
  # reads the whole path against the period bound.
  set slice_resets [get_pins -quiet u_slice*/rst_n -filter "is_hierarchical==0"]
  if {[llength $slice_resets]} {
    set_max_delay -ignore_clock_latency 880 -from [get_ports rst_n] -to $slice_resets
  }
  # Drop the reset's hold check, because it is asynchronous and meets only
  # the synchronizer's first stage, which the crossing check confirms.
  set_false_path -hold -from [get_ports rst_n]
}

# Ring handshake
# Bound the ring side's paths into clk to one core period. The request
# crosses through a two-stage synchronizer, and the address and data are held
# while it is high, so every held bit arrives within a cycle of the request.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# Bound the clk side's paths into ring_clk alike. The ready flag and the
# acknowledge cross through synchronizers, and the response is held while
# the acknowledge is high.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
# Drop the hold check into clk, because the two clocks are asynchronous.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# Drop the hold check into ring_clk for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
