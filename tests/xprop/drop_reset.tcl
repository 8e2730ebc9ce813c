lassign $argv netlist chain_file out chain

# the last flop of the chain, as the flow wrote it
set last {}
set file [open $chain_file]
while {[gets $file line] >= 0} {
    lassign $line index clock name
    if {$index == $chain} {
        set last [string map {\\ {}} $name]
    }
}
close $file
if {$last eq ""} {
    error "no chain $chain in $chain_file"
}

set file [open $netlist]
set text [read $file]
close $file

# the start and end of the net on one pin of that flop
proc pin_net {text name pin} {
    set start [string first "\\$name " $text]
    if {$start < 0} {
        error "no instance $name in the netlist"
    }
    set end [string first ";" $text $start]
    set at [string first ".$pin\(" $text $start]
    if {$at < 0 || $at > $end} {
        error "$name has no $pin pin"
    }
    set first [expr {$at + [string length $pin] + 2}]
    set last [expr {[string first ")" $text $first] - 1}]
    return [list $first $last]
}

# D takes the flop's own output, so the flop never leaves its unknown start
lassign [pin_net $text $last D] first last_char
lassign [pin_net $text $last QN] output_first output_last
set output [string range $text $output_first $output_last]
set text [string replace $text $first $last_char $output]

set file [open $out w]
puts -nonewline $file $text
close $file
puts "reset dropped: $last takes D from its own QN ($output)"
