# the sign-off's own drop script of one net (IR_SCRIPT), run again with the cells of IR_MOVES
# ({instance x y orientation}, in um) moved; fill under a moved cell is removed, and the maps are
# written to the present folder
set script [open $::env(IR_SCRIPT)]
set text [read $script]
close $script

set moves {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach move $::env(IR_MOVES) {
        lassign $move name x y orient
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "no instance $name"
        }
        set master [$inst getMaster]
        set x0 [expr {round($x * $dbu)}]
        set y0 [expr {round($y * $dbu)}]
        set x1 [expr {$x0 + [$master getWidth]}]
        set y1 [expr {$y0 + [$master getHeight]}]
        foreach other [$block getInsts] {
            set box [$other getBBox]
            if {[string match FILLER* [[$other getMaster] getName]] && [$box xMin] < $x1 && [$box xMax] > $x0
                && [$box yMin] < $y1 && [$box yMax] > $y0} {
                odb::dbInst_destroy $other
            }
        }
        $inst setOrient $orient
        $inst setLocation $x0 $y0
        puts "moved $name to $x $y $orient"
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[$inst getName] ni [lmap move $::env(IR_MOVES) {lindex $move 0}]} {
            continue
        }
        foreach other [$block getInsts] {
            set obox [$other getBBox]
            if {$other ne $inst && [$obox xMin] < [$box xMax] && [$obox xMax] > [$box xMin]
                && [$obox yMin] < [$box yMax] && [$obox yMax] > [$box yMin]} {
                error "[$inst getName] overlaps [$other getName]"
            }
        }
    }
}
set anchor "read_db \$::so::odb\n"
set at [string first $anchor $text]
if {$at < 0} {
    error "the generated script has no line 'read_db \$::so::odb'"
}
set at [expr {$at + [string length $anchor]}]
set text "[string range $text 0 [expr {$at - 1}]]$moves[string range $text $at end]"
set ::so_trial_dir [pwd]
eval $text
