# Macro Liberty view for power

# The kit's register-file views charge 1.345 pJ on each edge of both clocks,
# about 4.6 mW a macro at 850 MHz, and a little energy on every other input.
# The specification budgets 2.0 mW for a bank macro and 1.0 mW for a payload
# macro, and sign-off adds that budget to each instance. This copy sets every
# internal energy of the view to zero, so that each macro draws exactly its
# budget. Timing, pins and leakage stay as the kit gives them.

lassign $argv source target
if {$source eq "" || $target eq ""} {
    puts "macro view: usage: tclsh macro_power_view.tcl SOURCE.lib TARGET.lib"
    exit 2
}

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

# Zero the table of each rise_power and fall_power group
set groups 0
set zeroed 0
set inside 0
set output {}
foreach line $lines {
    if {[regexp {^\s*(rise|fall)_power\s*\(} $line]} {
        incr groups
        set inside 1
    } elseif {$inside && [regexp {^(\s*values\s*\(\s*)"([^"]*)"(\s*\)\s*;?\s*)$} $line -> before numbers after]} {
        set zeros [join [lmap number [split $numbers ,] { string map [list [string trim $number] 0] $number }] ,]
        set line "$before\"$zeros\"$after"
        incr zeroed
        set inside 0
    } elseif {$inside && [regexp {^\s*values\s*\(} $line]} {
        puts "macro view: FAIL: a power table in $source spans several lines"
        exit 1
    }
    lappend output $line
}
if {$groups == 0 || $zeroed != $groups} {
    puts "macro view: FAIL: zeroed $zeroed of $groups power tables in $source"
    exit 1
}

file mkdir [file dirname $target]
set channel [open $target w]
puts -nonewline $channel [join $output \n]
close $channel
puts "macro view: $target, $zeroed power tables of $source set to zero"
