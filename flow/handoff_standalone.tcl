# the hand-off constraints must read without the project around them: once sealed, the session
# refuses every file that they would source, and the recipes take CORE_PERIOD out of the
# environment
set refused {}

proc seal_session {} {
    rename ::source ::unsealed_source
    proc ::source {args} {
        lappend ::refused [lindex $args end]
        error "[lindex $args end] may not be sourced"
    }
}

proc read_standalone_sdc {path} {
    seal_session
    if {[catch {read_sdc $path} message]} {
        if {[llength $::refused]} {
            set reason "it sources [lindex $::refused 0]"
        } elseif {[regexp {env\((\w+)\)} $message -> name]} {
            set reason "it reads $name from the environment"
        } else {
            set reason [lindex [split $message \n] 0]
        }
        puts "FAIL $path does not stand alone: $reason"
        exit 1
    }
}
