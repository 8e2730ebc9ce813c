# The stage fails on an unconstrained endpoint, a missing clock or a loop.
# The spare flops (prefix spare_) have their clock pins tied, so they are
# the one kind of unclocked register allowed, and are counted.
proc require_constrained {stage} {
    with_output_to_variable report {check_setup -verbose}
    set kept {}
    set spares 0
    set unclocked 0
    foreach line [split $report "\n"] {
        if {[regexp {^\s+spare_\S+/CLK$} $line]} {
            incr spares
        } elseif {[regexp {^Warning: There (are|is) (\d+) unclocked register/latch pins?\.$} $line -> - unclocked]} {
        } elseif {[string trim $line] ne ""} {
            lappend kept $line
        }
    }
    if {$unclocked != $spares} {
        lappend kept "[expr {$unclocked - $spares}] unclocked register or latch pins that are not spare flops' clock pins"
    }
    if {[llength $kept]} {
        puts $report
        error "$stage: the constraints leave paths untimed"
    }
    if {$spares} { puts "$stage: $spares spare flops' clock pins are tied and unclocked" }
}
