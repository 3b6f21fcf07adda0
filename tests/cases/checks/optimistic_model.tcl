# Optimistic timing model for the model comparison
#
# Copies a hand-off model with the hold constraint of disp_valid[0] lowered by
# 5 ps on both edges. Hold at that input then reads 5 ps better in the model
# than in the flat block, over the 1 ps that the comparison allows.

source [file join [file dirname [info script]] .. .. .. scripts liberty_hold.tcl]
lassign $argv source target
set pin_name {disp_valid[0]}
set lowered 5.0

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

lassign [offset_hold_tables $lines [dict create $pin_name -$lowered]] kept found
if {$found ne [list $pin_name]} {
    puts "optimistic model: no hold constraint of $pin_name in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $kept \n]
close $channel
puts "optimistic model: $target, hold of $pin_name lowered by $lowered ps"
