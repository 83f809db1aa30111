source [file join [file dirname [info script]] common.tcl]
load_stage
read_timing

# global route of the placed design with the routing stage's layer adjustments, for the congestion
# of the channels before the tree
foreach adjustment $::env(ROUTE_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    set_global_routing_layer_adjustment $layer $value
}
set out $::env(REPORT_DIR)
global_route -congestion_report_file $out/place_congestion.rpt -allow_congestion -verbose
write_global_route_segments $out/place_routes.txt

# the macros' data buses, with the macro and pin of each net
set nets {}
set table [open $out/bus_nets.tsv w]
puts $table "macro\tpin\tnet"
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::env(FP_MACRO_MASTER)} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(rd_out|wd_in)} $pin] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
            puts $table "[$inst getName]\t$pin\t[[$iterm getNet] getName]"
        }
    }
}
close $table
report_wire_length -net $nets -global_route -file $out/bus_length.tsv
report_wire_length -summary -global_route
