source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing
bar_cells

# Each macro's word registers, and the cells that drive its wd_in pins, are held in a strip of
# FP_BUS_REGION_WIDTH beside its pins, so that the 256-bit buses keep to a few microns. Without it
# timing-driven placement took some of them across the macro toward their loads (runs w1 to w3).
if {[info exists ::env(FP_BUS_REGION_WIDTH)] && $::env(FP_BUS_REGION_WIDTH) ne ""} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set halo [expr {round($::env(FP_MACRO_HALO) * $dbu)}]
    set strip [expr {round($::env(FP_BUS_REGION_WIDTH) * $dbu)}]
    set held 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FP_MACRO_MASTER)} {
            continue
        }
        set box [$inst getBBox]
        if {[$inst getOrient] eq "MY"} {
            set x0 [expr {[$box xMax] + $halo}]
            set x1 [expr {$x0 + $strip}]
        } else {
            set x1 [expr {[$box xMin] - $halo}]
            set x0 [expr {$x1 - $strip}]
        }
        set members {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            if {[string match rd_out* $pin]} {
                foreach load [$net getITerms] {
                    if {[$load isInputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                        lappend members [$load getInst]
                    }
                }
            } elseif {[string match wd_in* $pin] && [$net getFirstOutput] ne "NULL"} {
                set driver [[$net getFirstOutput] getInst]
                lappend members $driver
                if {[$driver findITerm CLK] ne "NULL"} {
                    continue
                }
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
                        set source [[[$input getNet] getFirstOutput] getInst]
                        if {[$source findITerm CLK] ne "NULL"} {
                            lappend members $source
                        }
                    }
                }
            }
        }
        set name [string map {\\ {} [ {} ] {} . _} [$inst getName]]
        set region [odb::dbRegion_create $block ${name}_buses]
        odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
        $region setRegionType INCLUSIVE
        set group [odb::dbGroup_create $region ${name}_buses]
        foreach member [lsort -unique $members] {
            if {[$member getGroup] eq "NULL"} {
                $group addInst $member
                incr held
            }
        }
    }
    puts "bus strips: $held cells held beside the macros' pins"
}

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
report_stage place

save_stage
