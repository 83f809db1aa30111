set views $::env(HANDOFF_DIR)
set top $::env(DESIGN_TOP)
set failures {}

# both corners of the model
define_corners SS FF
foreach corner {SS FF} {
    read_liberty -corner $corner [file join $views ${top}_$corner.lib]
}

proc ports_of {library} {
    set ports {}
    foreach port [get_lib_pins $library/$::top/*] {
        if {![$port is_bus] && ![$port is_pwr_gnd]} {
            lappend ports [list [get_name $port] [get_property $port direction]]
        }
    }
    return [lsort $ports]
}
if {[ports_of ${top}_SS] ne [ports_of ${top}_FF]} {
    lappend failures "the SS and FF models differ in their ports"
}

# one instance of the model in a wrapper of its own ports
set buses {}
set declarations {}
foreach port [get_lib_pins ${top}_SS/$top/*] {
    if {[$port is_bus_bit] || [$port is_pwr_gnd]} {
        continue
    }
    set name [get_name $port]
    set width ""
    if {[$port is_bus]} {
        set width "\[[expr {[llength [get_lib_pins ${top}_SS/$top/$name\[*\]]] - 1}]:0\] "
    }
    lappend buses $name
    lappend declarations "[get_property $port direction] $width$name;"
}
set wrapper [file join $::env(HANDOFF_WORK) model_wrapper.v]
set out [open $wrapper w]
puts $out "module model_wrapper ([join $buses {, }]);"
puts $out [join $declarations \n]
puts $out "$top u_block ([join [lmap name $buses {string cat .$name ($name)}] {, }]);"
puts $out "endmodule"
close $out
read_verilog $wrapper
link_design model_wrapper

create_clock -name clk -period 888.9 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
# the models carry the block's clock tree as its insertion delay, which an ideal clock takes
# off the arcs, so the clocks are propagated as at a routed top
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports {in_* rst_n}]
set_input_delay -clock ring_clk 0 [get_ports {ring_rst_n ring_sdi ring_shift ring_update}]
set_output_delay -clock clk 0 [get_ports out_*]
set_output_delay -clock ring_clk 0 [get_ports ring_sdo]

# a few arcs, as min and max at SS then FF
report_edges -from u_block/clk -to u_block/out_valid
report_edges -from u_block/clk -to u_block/in_px\[0\]
report_edges -from u_block/ring_clk -to u_block/ring_sdo
foreach corner {SS FF} {
    puts "\n$corner"
    report_checks -corner $corner -to [get_ports out_valid] -format end
    report_checks -corner $corner -from [get_ports in_valid] -format end
    report_checks -corner $corner -path_delay min -from [get_ports in_valid] -format end
}

# every port has an arc, except the two test controls that func.sdc holds by case analysis
foreach corner {SS FF} {
    set linked {}
    foreach arcs [[get_lib_cells ${top}_$corner/$top] timing_arc_sets] {
        # the clock tree arcs have no from port, and naming them crashes the timer
        if {[string match {*clock tree*} [$arcs role]]} {
            continue
        }
        if {[regexp {^\S+ (\S+) -> (\S+)$} [$arcs full_name] -> from to] && $from ne $to} {
            lappend linked $from $to
        }
    }
    set bare {}
    foreach port [ports_of ${top}_$corner] {
        set name [lindex $port 0]
        if {$name ni {scan_en test_mode} && $name ni $linked} {
            lappend bare $name
        }
    }
    if {[llength $bare]} {
        lappend failures "ports without an arc at $corner: $bare"
    }
}

# the fast model must give the earlier clock-to-output
proc latest_output {corner} {
    set path [lindex [find_timing_paths -corner $corner -path_delay max -to [get_ports out_*]] 0]
    return [get_property [lindex [get_property $path points] end] arrival]
}
set slow [latest_output SS]
set fast [latest_output FF]
puts [format "\nlatest pixel output after clk: SS %.1f ps, FF %.1f ps" $slow $fast]
if {$fast >= $slow} {
    lappend failures "the FF model is not faster than the SS model at the outputs"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL $failure"
    }
    exit 1
}
puts "models pass: [llength [ports_of ${top}_SS]] ports, [llength [[get_lib_cells ${top}_SS/$top] timing_arc_sets]] arc sets"
