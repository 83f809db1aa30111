source [file join [file dirname [info script]] tree_common.tcl]
load_corners_stage
read_timing
bar_cells

set block [ord::get_db_block]
set macro_master $::env(FP_MACRO_MASTER)

# SRAM clock pins leave the clock before the tree; the builder would give them a tree of their
# own, clocked well ahead of their launch registers
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    dict set macros $inst [$clock_pin getNet]
    $clock_pin disconnect
}

# register tree
set_wire_rc -clock -layer M5
clock_tree_synthesis \
    -root_buf $::env(CTS_ROOT_BUFFER) \
    -buf_list $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -max_skew $::env(CTS_MAX_SKEW) \
    -apply_ndr none
detailed_placement

read_tree_timing placement

proc arrival {pin corner} {
    sta::with_output_to_variable text {
        report_arrival -scene $corner -digits 3 $pin
    }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clk arrival at [get_full_name $pin]"
    }
    return [expr {($early + $late) / 2}]
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# the SRAMs take clk as it is, so only nets that reach the port through buffers alone qualify
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

# clock nets of the tree with the arrival at their driver, the candidates for the SRAM clock
set candidates {}
foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] || ![ungated $net]} {
        continue
    }
    set pin [get_pins [[$driver getInst] getName]/Y]
    if {[catch {arrival $pin ss} at]} {
        continue
    }
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $at $x $y]
}
puts "[llength $candidates] tree nets can clock the SRAMs"

# each SRAM hangs on the tree net that brings its clock closest to the lead it needs over the
# registers that launch into it
set lead $::env(MACRO_CLOCK_LEAD)
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set dbu [$block getDefUnits]
dict for {macro old_net} $macros {
    if {$old_net eq "NULL" || [$old_net getName] ne "clk"} {
        error "[$macro getName] was clocked from [expr {$old_net eq "NULL" ? "nothing" : [$old_net getName]}], not clk"
    }
    set name [$macro getName]
    set launch {}
    foreach start [get_fanin -to [get_pins "$name/we_in $name/ce_in $name/addr_in* $name/wd_in*"] -startpoints_only -flat] {
        set register [$block findInst [get_full_name [get_cells -of_objects $start]]]
        if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
            lappend launch "[$register getName]/CLK"
        }
    }
    set launch [lsort -unique $launch]
    set target [expr {[mean [lmap pin $launch {arrival [get_pins $pin] ss}]] - $lead}]

    # a buffer in the band above the pin drives the SRAM clock, so the tap wire stays short
    set clock_pin [$macro findITerm clk]
    set box [$clock_pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {[[$macro getBBox] yMax] + round(($::env(FP_MACRO_HALO) + 0.5) * $dbu)}]
    set buffer [odb::dbInst_create $block $buffer_master "${name}_clock_buffer"]
    $buffer setLocation $px $py
    $buffer setPlacementStatus PLACED
    set macro_net [odb::dbNet_create $block "${name}_clock"]
    $macro_net setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net
    $clock_pin connect $macro_net
    set input [$buffer findITerm A]

    set best ""
    foreach candidate [lsort -real -index 1 $candidates] {
        lassign $candidate net at x y
        if {$at > $target - 10 || $at < $target - 120} {
            continue
        }
        if {abs($x - $px) + abs($y - $py) > 150 * $dbu} {
            continue
        }
        $input connect $net
        estimate_parasitics -placement
        set reached [arrival [get_pins $name/clk] ss]
        $input disconnect
        if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
            set best [list $net $reached]
        }
    }
    if {$best eq ""} {
        error "no tree net near $name arrives before [format %.1f $target] ps"
    }
    lassign $best net reached
    $input connect $net
    puts [format "%s: %d launch registers, target %.1f ps, clock at %.1f ps from %s" \
        $name [llength $launch] $target $reached [$net getName]]
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1
report_clock_latency -digits 1
report_stage cts
save_stage
