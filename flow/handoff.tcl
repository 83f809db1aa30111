source [file join [file dirname [info script]] common.tcl]
load_stage

set views $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# abstract
# every layer in use is blocked over the whole outline, so the top reaches the block only at its
# edge pins and its M9 supply pins
write_abstract_lef -bloat_occupied_layers [file join $views $design_top.lef]

# netlist
# cells without signal pins (taps, fill, decaps) carry no logic and stay out
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set logic 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                set logic 1
            }
        }
        if {!$logic} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the netlist: $physical"
write_verilog -remove_cells $physical [file join $views $design_top.v]

# parasitics
# ASAP7 has one set of extraction rules, so its only model is the maximum RC. A placed stage
# gives estimates instead, which serve only for trial runs of the hand-off.
set spef [file join $views ${design_top}_SS.spef]
if {$::env(HANDOFF_WIRES) eq "routed"} {
    set routed 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            incr routed
        }
    }
    if {$routed == 0} {
        error "$::env(STAGE_IN).odb has no routed signal net"
    }
    extract_parasitics -ext_model_file [file join $platform rcx_patterns.rules]
    write_spef $spef
} else {
    wire_values
    estimate_parasitics -placement -spef_file $spef
}
