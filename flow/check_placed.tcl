source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
set block [ord::get_db_block]
set failures {}

# every endpoint constrained, no clock missing
sta::with_output_to_variable text {
    check_setup -unconstrained_endpoints -multiple_clock -loops -generated_clocks
}
set found [string trim $text]
if {$found ne ""} {
    lappend failures "check_setup:\n$found"
}

# the only registers without a clock are unused spare flops, whose clock pin is on their group's
# low tie until a metal-only change joins it to a clock net
sta::with_output_to_variable text {
    check_setup -verbose -no_clock
}
set spare_clocks 0
foreach line [split $text \n] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Warning:* $pin]} {
        continue
    }
    set inst [$block findInst [file dirname $pin]]
    set net [expr {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    if {[file tail $pin] eq "CLK" && $net ne "NULL"
        && [regexp "^($::env(SPARE_PREFIX)\\d+)_" [$inst getName] -> group] && [$net getName] eq "${group}_tie_low"} {
        incr spare_clocks
    } else {
        lappend failures "unclocked register pin $pin"
    }
}
puts "unclocked: $spare_clocks clock pins of unused spare flops on their ties"

# macros inside the core, fixed, on the grid and apart
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
            && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $boxes] == 0} {
    lappend failures "no macro found"
}

# every supply pin on its net, and each supply net one connected grid; the cells are not
# legal yet, so the grid is checked without them
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    puts "placed design check failed:"
    foreach failure [lrange $failures 0 40] {
        puts "  $failure"
    }
    exit 1
}
puts "placed design check passed: constraints, macros and supplies"
