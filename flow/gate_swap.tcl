# what-if masters for the clock gates on the same wires: pairs of an instance pattern and a master,
# the first pattern that matches a gate wins, and gates that no pattern matches keep theirs
proc swap_gates {swaps} {
    if {![llength $swaps]} {
        return
    }
    set count 0
    foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
        set name [get_full_name $cell]
        foreach {pattern master} $swaps {
            if {[string match $pattern $name]} {
                replace_cell $cell [get_lib_cells */$master]
                incr count
                break
            }
        }
    }
    puts "what-if: $count clock gates given new masters"
}
