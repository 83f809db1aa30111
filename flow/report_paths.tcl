source [file join [file dirname [info script]] common.tcl]

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# libraries of one corner, or of several in one session as the stages behind the tree read them
set corners [setting PATHS_CORNERS ss]
set several [expr {[llength $corners] > 1}]
set nldm [file join $platform lib NLDM]
set register_libs [setting PATHS_REGISTER_LIBS $nldm]
if {$several} {
    define_corners {*}$corners
}
foreach corner $corners {
    set tag [string toupper $corner]
    set scope [expr {$several ? [list -corner $corner] : {}}]
    foreach vt [setting PATHS_VTS {LVT SLVT}] {
        foreach group {AO INVBUF OA SIMPLE} {
            # the kit holds two dated RVT FF SIMPLE libraries, and sign-off reads the older one
            read_liberty {*}$scope [lindex [lsort [glob [file join $nldm asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib.gz]]] 0]
        }
        read_liberty {*}$scope [file join $register_libs asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
    }
    read_liberty {*}$scope [file join $nldm $::env(FP_MACRO_MASTER).lib]
}

read_layouts
read_def $::env(PATHS_DEF)

source [file join [file dirname [info script]] gate_swap.tcl]
swap_gates [setting PATHS_SWAP {}]

proc read_parasitics {} {
    set spef [setting PATHS_SPEF placement]
    if {$spef eq "placement"} {
        wire_values
        estimate_parasitics -placement
    } elseif {$::several} {
        foreach corner $::corners {
            read_spef -corner $corner $spef
        }
    } else {
        read_spef $spef
    }
}

# sign-off reads its parasitics before the constraints as well as after them
if {[setting PATHS_SPEF_FIRST 0]} {
    read_parasitics
}
set ::clock_tree_built 1
read_sdc $::env(SYNTH_SDC)
set_propagated_clock [all_clocks]
if {[setting PATHS_ANALYSIS flow] eq "signoff"} {
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
}
read_parasitics
report_parasitic_annotation

# worst setup paths between clk registers
set worst {}
foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 400 -endpoint_path_count 1] {
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    if {![$end is_check] || [$end is_path_delay] || $launch eq "" || $launch eq "NULL"
        || [get_name $launch] ne "clk" || [get_name $capture] ne "clk"} {
        continue
    }
    lappend worst [get_full_name [$end pin]]
    if {[llength $worst] == [setting PATHS_COUNT 5]} {
        break
    }
}
if {[llength $worst] == 0} {
    puts "FAIL paths: no setup path between clk registers"
    exit 1
}

# a listed line holds an endpoint pin, or a launch register and an endpoint pin
set listed {}
if {[setting PATHS_ENDS ""] ne ""} {
    set file [open $::env(PATHS_ENDS)]
    set listed [lsearch -all -inline -not [split [read $file] \n] {}]
    close $file
}

# slack table and the full clock paths
set table [open $::env(PATHS_TABLE) w]
puts $table [join {kind endpoint startpoint slack_ps} \t]
sta::redirect_file_begin $::env(PATHS_REPORT)
foreach {kind pins} [list worst $worst listed $listed] {
    foreach line $pins {
        set from [expr {[llength $line] > 1 ? [list -from [get_cells [lindex $line 0]]] : {}}]
        set pin [lindex $line end]
        set end [find_timing_paths {*}$from -to [get_pins $pin] -path_delay max]
        if {$end eq ""} {
            puts "FAIL paths: no setup path to $pin"
            exit 1
        }
        puts $table [join [list $kind $pin [get_full_name [get_property $end startpoint]] [format %.1f [expr {[$end slack] * 1e12}]]] \t]
        report_checks {*}$from -to [get_pins $pin] -path_delay max -format full_clock_expanded -fields {cap slew fanout} \
            -digits 1
    }
}
sta::redirect_file_end
close $table
set slack [tcl::mathfunc::min {*}[lmap end [find_timing_paths -path_delay max] { $end slack }]]
puts "worst setup [format %.1f [expr {$slack * 1e12}]] ps"
