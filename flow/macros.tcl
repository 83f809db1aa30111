source [file join [file dirname [info script]] common.tcl]
load_stage
source $::env(PLAN_TCL)

# each SRAM goes to the slot that its instance path names
set placed {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set name [$inst getName]
    if {[regexp {u_(raw|fused)_lines\W+u_pair(\d)_(even|odd)\W+u_macro$} $name -> kind pair side]} {
        set slot ${kind}${pair}_${side}
    } elseif {[regexp {u_(raw|fused)_lines\W+macro\W+(\d+)\W+u_sram\W+u_macro$} $name -> kind index]} {
        set slot ${kind}${index}
    } else {
        error "no slot for macro $name"
    }
    if {![dict exists $macro_slots $slot] || $slot in $placed} {
        error "macro $name has no free slot $slot"
    }
    lassign [dict get $macro_slots $slot] x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $slot
    puts "macro $slot $name at $x $y $orient"
}
if {[llength $placed] != [dict size $macro_slots]} {
    error "placed [llength $placed] macros for [dict size $macro_slots] slots"
}

save_stage
