source [file join [file dirname [info script]] common.tcl]
load_stage
source $::env(PLAN_TCL)

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 need a resistance before the grid can be analysed
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set core_width [expr {[lindex $core_area 2] - [lindex $core_area 0]}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins

# the macros cut every rail, so each channel, strip and macro gets its own pair of M9 straps
set reach {}
if {[info exists floorplan_kind] && $floorplan_kind eq "rows"} {
    # The macro columns run the core's full height, and an M8 strap over a channel would stop the
    # stacks of the other net's rails beneath it. A ring of M8 and M9 in the die's margin, where no
    # row lies, joins the straps of every channel and macro instead, and the straps run out to it.
    add_pdn_ring -grid core -layers {M8 M9} -widths $::env(PDN_RING_WIDTH) -spacings $::env(PDN_RING_SPACING) \
        -core_offsets $::env(PDN_RING_OFFSET)
    add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)
    set reach -extend_to_core_ring
}
foreach strap $straps {
    lassign $strap start width spacing
    add_pdn_stripe -grid core -layer M9 -width $width -spacing $spacing \
        -pitch $core_width -offset [expr {$start - [lindex $core_area 0]}] -number_of_straps 1 {*}$reach
}
# the stacks keep their M7 at its least width, since M7 may be at most 0.64 um wide across, and
# their cuts at 114 nm, since the default arrays set V6 closer than its 45 nm spacing
add_pdn_connect -grid core -layers {M1 M9} -cut_pitch $::env(PDN_CUT_PITCH) -min_width_layers {M7}

# M8 runs parallel to the rails, so a strap over a row would stop the stacks of the rails beneath
# it; the M8 straps stay over the SRAMs, where they tie the M9 straps together
define_pdn_grid -name sram -macro -cells $macro_master -grid_over_boundary
add_pdn_stripe -grid sram -layer M8 -width $::env(PDN_STRAP_WIDTH) -spacing $::env(PDN_STRAP_SPACING) \
    -pitch $::env(PDN_M8_PITCH) -offset [expr {$::env(PDN_M8_PITCH) / 2}]
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch $::env(PDN_CUT_PITCH) -min_width_layers {M7}
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch $::env(PDN_CUT_PITCH)

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# M2 end-caps and V1 keepouts at the ends of the rail vias
# The rail vias' M2 runs only 5 nm past their end cuts (2 nm of their own), which the deck does not
# count as an end-cap, so it wants 30 nm corner to corner to any V1 beside them (V1.S.3), a rule
# missing from the router's LEF. Scan flops hold such a V1 of their own (the SE pin) 27 nm from the
# rail, so the rail vias take a wider M2 enclosure along the rail, which turns the rule into the
# 27 nm one (V1.S.4) and keeps every supply shape below M8 inside a via stack. A V1 obstruction over
# each end on the first M2 track keeps the router's pin vias clear as well; an M2 obstruction there
# broke M2's end-of-line rules.
set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set reach [expr {int(round($::env(PDN_V1_END_KEEPOUT) * 1000))}]
set track [expr {int(round($::env(PDN_V1_TRACK_OFFSET) * 1000))}]
set cap [expr {int(round($::env(PDN_M2_END_CAP) * 1000))}]
set keepouts 0
set widened {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} {
                continue
            }
            set cuts {}
            foreach box [$sbox getViaBoxes] {
                if {[[$box getTechLayer] getName] eq "V1"} {
                    lappend cuts $box
                }
            }
            if {[llength $cuts] == 0} {
                continue
            }
            set left [lindex [lsort -integer [lmap box $cuts {$box xMin}]] 0]
            set right [lindex [lsort -integer [lmap box $cuts {$box xMax}]] end]
            set via [$sbox getBlockVia]
            if {$via ne "NULL" && [$via hasParams] && [lsearch -exact $widened [$via getName]] < 0} {
                set params [$via getViaParams]
                $params setXTopEnclosure $cap
                $via setViaParams $params
                lappend widened [$via getName]
            }
            set rail [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            foreach end [list $left $right] {
                foreach side {-1 1} {
                    set centre [expr {$rail + $side * $track}]
                    odb::dbObstruction_create $block $v1 [expr {$end - $reach}] [expr {$centre - $reach}] \
                        [expr {$end + $reach}] [expr {$centre + $reach}]
                    incr keepouts
                }
            }
        }
    }
}
puts "rail via ends: M2 enclosure widened on [llength $widened] via definitions, $keepouts V1 keepouts"

save_stage
