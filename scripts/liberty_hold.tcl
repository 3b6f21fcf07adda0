# Hold tables of a timing model

# Add an offset in ps to every value of the hold_rising tables of the pins
# named in offsets (a dict of pin and offset). Returns the edited lines and
# the pins whose tables were found.
proc offset_hold_tables {lines offsets} {
    set pin ""
    set hold 0
    set in_values 0
    set found {}
    set kept {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
            set hold 0
        } elseif {[regexp {^\s*timing_type\s*:\s*hold_rising\s*;} $line]} {
            set hold [dict exists $offsets $pin]
        } elseif {$hold && [regexp {^\s*values\(} $line]} {
            set in_values 1
            dict set found $pin 1
        }
        if {$in_values} {
            set offset [dict get $offsets $pin]
            set line [regsub -all {\-?[0-9]+(?:\.[0-9]+)?(?:[eE][-+]?[0-9]+)?} $line \
                "\[format %.2f \[expr {\[scan \\0 %g\] + $offset}\]\]"]
            set line [subst -novariables -nobackslashes $line]
            if {[string match *)* $line]} { set in_values 0 }
        }
        lappend kept $line
    }
    list $kept [dict keys $found]
}
