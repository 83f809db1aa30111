source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_tree_timing $::env(STAGE_SPEF)
bar_cells
report_stage before_eco

# a round only where the routed timing misses or hold is within ECO_HOLD_MARGIN, which covers the
# few ps by which sign-off's extraction reads hold worse; repair works on the extracted
# parasitics, then the router mends the wires of the nets that changed
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set hold_margin $::env(ECO_HOLD_MARGIN)
if {$setup < 0 || $hold < $hold_margin} {
    remove_fillers
    set block [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    global_route -start_incremental
    if {$setup < 0} {
        repair_timing -setup
    }
    if {[sta::worst_slack -min] < $hold_margin} {
        repair_hold $hold_margin
    }
    detailed_placement

    # the incremental route leaves the old wires of nets whose cells moved, which then end short of
    # the pins; those wires go, so that the router draws the nets again
    set redrawn {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                dict set redrawn [$net getName] $net
            }
        }
    }
    dict for {name net} $redrawn {
        odb::dbWire_destroy [$net getWire]
    }
    puts "eco: [dict size $redrawn] nets drawn again"
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt -verbose 1
    filler_placement $::env(FILL_CELLS)
    global_connect
    save_stage
    extract_stage
    report_parasitic_annotation
} else {
    save_stage
}

check_launch_registers
report_macro_hold
report_stage eco
