# units are ps and fF

# scan shift clocks
# the crossings keep the bound of one period of the speed grade's core clock (CORE_PERIOD, in ps)
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period 4000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 120 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# scan enable is held high, so every flop takes its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# test mode is held high, so the synchronized resets follow their ports
set_case_analysis 1 [get_ports test_mode]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has only a typical view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_*]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# ports of the core domain, half the shift period outside the block
# in test mode the synchronized resets follow rst_n and ring_rst_n, so both are plain data here
set core_inputs [get_ports {rst_n in_valid in_sof in_eol in_px[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                            scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]
                            scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {out_valid out_sof out_eol out_r[*] out_g[*] out_b[*] scan_out[0] scan_out[1]
                             scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                             scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
                             scan_out[14]}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# ports of the ring domain, with its own chain
set ring_inputs [get_ports {ring_rst_n ring_sdi ring_shift ring_update scan_in[15]}]
set ring_outputs [get_ports {ring_sdo scan_out[15]}]
set_input_delay {*}$ring -max 2000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# clock crossings
# the register patterns follow the RTL's names; a pattern that matches nothing stops the read
proc crossing_pins {pattern} {
    set pins [get_pins -hierarchical $pattern]
    if {[llength $pins] == 0} {
        error "no pin matches $pattern"
    }
    return $pins
}
set core_request_sync [crossing_pins {*u_ring?u_request_sync?first_stage*/D}]
set ring_ack_sync [crossing_pins {*u_settings?u_acknowledge_sync?first_stage*/D}]
set new_data_sync [crossing_pins {*u_settings?u_new_data_sync?first_stage*/D}]
set loaded_sync [crossing_pins {*u_settings?u_loaded_sync?first_stage*/D}]
set staging_registers [crossing_pins {*u_settings?staging?*/D}]

# the request and acknowledge of the settings handshake, the new data level and the holding
# registers' full mark each enter a two-flop synchronizer; one core period bounds the wire so
# the handshake's round trip holds
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to $core_request_sync
set_false_path -hold -from [get_clocks clk] -to $core_request_sync
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $ring_ack_sync
set_false_path -hold -from [get_clocks ring_clk] -to $ring_ack_sync
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $new_data_sync
set_false_path -hold -from [get_clocks ring_clk] -to $new_data_sync
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $loaded_sync
set_false_path -hold -from [get_clocks ring_clk] -to $loaded_sync

# the holding registers change only while the acknowledge is low, a ring reset does not clear
# them, and the staging registers load them only behind the synchronized acknowledge and full
# mark, so one core period is a safe bound for the data
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $staging_registers
set_false_path -hold -from [get_clocks ring_clk] -to $staging_registers
