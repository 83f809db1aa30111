# units are ps and fF

# core clock
# the speed grade gives the period (CORE_PERIOD, in ps); setup uncertainty is 3% of it, rounded up
# to 0.1 ps
set core_period $::env(CORE_PERIOD)
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period - 1e-6) / 10.0}] [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# configuration ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# test controls
# scan_en also drives the clock gates' test enable, so holding it low keeps the gated clocks timed
set_case_analysis 0 [get_ports scan_en]
# test mode is held low, so the resets reach the logic only through their synchronizers
set_case_analysis 0 [get_ports test_mode]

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

# west pixel port
set pixel_inputs [get_ports {in_valid in_sof in_eol in_px[*]}]
set_input_delay {*}$core -max 355 $pixel_inputs
set_input_delay {*}$core -min 0 $pixel_inputs

# east pixel port
set pixel_outputs [get_ports {out_valid out_sof out_eol out_r[*] out_g[*] out_b[*]}]
set_output_delay {*}$core -max 400 $pixel_outputs
set_output_delay {*}$core -min 0 $pixel_outputs

# configuration ring
set ring_inputs [get_ports {ring_sdi ring_shift ring_update}]
set_input_delay {*}$ring -max 5000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 5000 [get_ports ring_sdo]
set_output_delay {*}$ring -min 0 [get_ports ring_sdo]

# scan ports
# the chains run only in shift mode, but their ports stay timed here with the budgets of the
# domain they serve: chains 0 to 14 belong to clk and chain 15 to ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 355 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 400 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$ring -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[15]}]

# resets
# both resets are asserted asynchronously and only reach the clear pins of their two-flop
# synchronizers, so the release is bounded, by half a period of its clock, instead of timed
set_max_delay -ignore_clock_latency [expr {round($core_period / 2)}] -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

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
