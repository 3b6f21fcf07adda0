# Optimistic timing model for the model comparison
#
# Copies a hand-off model with the hold constraint of disp_valid[0] lowered by
# 5 ps on both edges. Hold at that input then reads 5 ps better in the model
# than in the flat block, over the 1 ps that the comparison allows.

lassign $argv source target
set pin_name {disp_valid[0]}
set lowered 5.0

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

set pin ""
set hold 0
set in_values 0
set changed 0
set kept {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
        set hold 0
    } elseif {[regexp {^\s*timing_type\s*:\s*hold_rising\s*;} $line]} {
        set hold [expr {$pin eq $pin_name}]
    } elseif {$hold && [regexp {^\s*values\(} $line]} {
        set in_values 1
    }
    if {$in_values} {
        set line [regsub -all {\-?[0-9]+(?:\.[0-9]+)?} $line "\[format %.2f \[expr {\[scan \\0 %g\] - $lowered}\]\]"]
        set line [subst -novariables -nobackslashes $line]
        incr changed
        if {[string match *)* $line]} { set in_values 0 }
    }
    lappend kept $line
}
if {!$changed} {
    puts "optimistic model: no hold constraint of $pin_name in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "optimistic model: $target, hold of $pin_name lowered by $lowered ps on $changed lines"
