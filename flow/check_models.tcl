source [file join [file dirname [info script]] port_timing.tcl]
source [file join [file dirname [info script]] handoff_standalone.tcl]
set top $::env(DESIGN_TOP)
set corner $::env(HANDOFF_CORNER)

# the kit's buffers of this corner give the driver that the constraints name
read_liberty [glob [file join $::env(PLATFORM_DIR) lib NLDM asap7sc7p5t_INVBUF_LVT_${corner}_nldm_*.lib.gz]]
read_liberty $::env(HANDOFF_MODEL)
set cell [get_lib_cells */$top]
if {[llength $cell] != 1} {
    puts "FAIL $::env(HANDOFF_MODEL) holds no single cell $top"
    exit 1
}
set library [get_name [$cell liberty_library]]

# one instance of the model in a wrapper of its own ports
set buses {}
set declarations {}
foreach port [get_lib_pins $library/$top/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
        continue
    }
    set name [get_name $port]
    set width ""
    if {[$port is_bus]} {
        set width "\[[expr {[llength [get_lib_pins $library/$top/$name\[*\]]] - 1}]:0\] "
    }
    lappend buses $name
    lappend declarations "[get_property $port direction] $width$name;"
}
set wrapper [file join $::env(HANDOFF_WORK) model_wrapper_$corner.v]
set out [open $wrapper w]
puts $out "module model_wrapper ([join $buses {, }]);"
puts $out [join $declarations \n]
puts $out "$top u_block ([join [lmap name $buses {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design model_wrapper
seal_session

# clocks, driver, load and derates as the functional constraints give them, with propagated
# clocks since the models hold the block's tree. The models' clock to output leaves the derates
# to the top, while setup and hold carry them already and a derate does not touch a check. The
# macros' own derates name cells inside the block and stay out.
set sdc [open $::env(HANDOFF_SDC)]
foreach line [split [read $sdc] \n] {
    if {[regexp {^\s*(create_clock|set_driving_cell|set_load|set_timing_derate)\s} $line]
            && ![string match {*get_lib_cells*} $line]} {
        eval $line
    }
}
close $sdc
set_propagated_clock [all_clocks]
constrain_ports
set rows [measure_ports]

# insertion delay: the driver to the pin and the model's clock tree arcs, which no derate moves
foreach clock {clk ring_clk} {
    sta::with_output_to_variable report [list report_clock_latency -include_internal_latency -clock $clock]
    if {![regexp {rise -> rise.*?\n\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\n} $report -> min max]} {
        puts "FAIL no insertion delay of $clock in the model:\n$report"
        exit 1
    }
    if {![string match "*internal clock latency*" $report]} {
        puts "FAIL the model gives $clock no clock tree arcs"
        exit 1
    }
    lappend rows [list insertion_min $clock $clock $min] [list insertion_max $clock $clock $max]
}

write_rows $::env(HANDOFF_TABLE) [list "corner $corner" "model $::env(HANDOFF_MODEL)"] $rows
puts "model $library at $corner: [llength $rows] figures in $::env(HANDOFF_TABLE)"
