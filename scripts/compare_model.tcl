# Timing model against the flat block

source flow/common.tcl
source flow/corners.tcl
source scripts/liberty_hold.tcl
set ::clock_tree_built 1
lassign [split $::env(VIEW) :] step corner
set views $::env(VIEWS_DIR)
set work $views/model/$corner
set written $work/written.lib
set model $views/${top_module}_$corner.lib
set tolerance 1.0
file mkdir $work

proc say {message} {
    puts "model: $message"
}

proc stop {message} {
    say "FAIL $message"
    exit 1
}

# Port names in the order of the hand-off netlist, which is the port table's
proc port_names {netlist} {
    set channel [open $netlist r]
    set head [read $channel 100000]
    close $channel
    if {![regexp "module\\s+$::top_module\\s*\\((\[^)\]*)\\)" $head -> names]} {
        stop "no module $::top_module in $netlist"
    }
    lmap name [split $names ,] { string trim $name }
}

# Worst setup and hold slack through each port, or empty where none is timed
proc port_slacks {} {
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name eq "clk"} continue
        set figures {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend figures [expr {[string is double -strict $slack] && abs($slack) < 1e20 ? $slack : ""}]
        }
        dict set slacks $name $figures
    }
    return $slacks
}

# Time a model in a shell with the flat block's budgets, drivers, loads and
# derates, and compare it port by port. The derates must reach the model: its
# clock-to-output arcs are written without them, for the next level to apply,
# while its setup and hold arcs already hold them. Each row gives the worst
# slack of a port and check, and the largest gain of the model over the flat
# block on one bit.
proc compare {library report title} {
    global work corner top_module views tolerance
    read_liberty -corner $corner $library
    read_verilog $work/shell.v
    link_design ${top_module}_shell
    read_constraints $work/budgets.sdc
    set model_slacks [port_slacks]

    set flat_slacks {}
    set channel [open $work/flat.tsv r]
    foreach line [split [string trim [read $channel]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 3} { stop "unparsed line in $work/flat.tsv: $line" }
        dict set flat_slacks [lindex $fields 0] [lrange $fields 1 2]
    }
    close $channel

    set rows {}
    set gains {}
    set misses {}
    dict for {name flat_figures} $flat_slacks {
        if {![dict exists $model_slacks $name]} {
            lappend misses "$name is missing from the model"
            continue
        }
        regexp {^([^\[]+)} $name -> base
        foreach check {setup hold} flat_slack $flat_figures model_slack [dict get $model_slacks $name] {
            set key [list $base $check]
            if {![dict exists $rows $key]} {
                dict set rows $key [dict create bits 0 untimed 0 worst_flat {} worst_model {} gain {} at {}]
            }
            dict with rows $key {
                incr bits
                if {$flat_slack eq "" && $model_slack eq ""} {
                    incr untimed
                } elseif {$flat_slack eq "" || $model_slack eq ""} {
                    lappend misses "$check of $name is timed in one of the flat block and the model only"
                } else {
                    set worst_flat [expr {$worst_flat eq "" ? $flat_slack : min($worst_flat, $flat_slack)}]
                    set worst_model [expr {$worst_model eq "" ? $model_slack : min($worst_model, $model_slack)}]
                    dict set gains $name $check [expr {$model_slack - $flat_slack}]
                    if {$gain eq "" || $model_slack - $flat_slack > $gain} {
                        set gain [expr {$model_slack - $flat_slack}]
                        set at $name
                    }
                }
            }
        }
    }

    set channel [open $report w]
    puts $channel "$title, mode func, $corner corner"
    puts $channel "Worst slack in ps with the port budgets. Gain is the model's slack less the flat block's on one bit, the largest of the port."
    puts $channel ""
    puts $channel [format "%-16s %5s %-6s %10s %10s %10s  %s" Port Bits Check Flat Model Gain "Largest gain at"]
    foreach base [port_names $views/$top_module.v] {
        foreach check {setup hold} {
            if {![dict exists $rows [list $base $check]]} continue
            dict with rows [list $base $check] {
                if {$untimed == $bits} {
                    puts $channel [format "%-16s %5d %-6s %10s %10s %10s  %s" $base $bits $check - - - "not timed in mode func"]
                    continue
                }
                puts $channel [format "%-16s %5d %-6s %10.2f %10.2f %10.2f  %s" \
                    $base $bits $check $worst_flat $worst_model $gain $at]
                if {$gain > $tolerance} {
                    lappend misses [format "%s of %s: the model is %.2f ps better than the flat block" $check $at $gain]
                }
            }
        }
    }
    close $channel
    say "wrote $report"
    return [list $gains $misses]
}

define_corners $corner
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}

# Time the flat block with its own constraints and parasitics, and keep each
# port's slack, the budgets as the timer holds them, and the ports for a shell
# around the model
if {$step eq "flat"} {
    say "flat block $::env(FLOW_INPUT) at the $corner corner"
    read_db $::env(FLOW_INPUT)
    read_spef $::env(VIEWS_SPEF)
    read_constraints $view_sdc
    say [format "flat block: worst setup slack %.2f ps, worst hold slack %.2f ps" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    set slacks [port_slacks]
    set channel [open $work/flat.tsv w]
    dict for {name figures} $slacks {
        puts $channel [join [concat $name $figures] \t]
    }
    close $channel
    write_sdc -digits 4 $work/flat.sdc

    set buses {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        regexp {^([^\[]+)(?:\[(\d+)\])?$} [$term getName] -> base bit
        set high [expr {[dict exists $buses $base] ? [lindex [dict get $buses $base] 1] : -1}]
        dict set buses $base [list [dict get {INPUT input OUTPUT output} [$term getIoType]] \
            [expr {$bit eq "" ? -1 : max($bit, $high)}]]
    }
    set names [port_names $views/$top_module.v]
    if {[lsort $names] ne [lsort [dict keys $buses]]} { stop "the ports of $views/$top_module.v differ from the layout's" }
    set channel [open $work/shell.v w]
    puts $channel "module ${top_module}_shell ([join $names {, }]);"
    foreach base $names {
        lassign [dict get $buses $base] direction high
        puts $channel "  $direction [expr {$high < 0 ? "" : "\[$high:0\] "}]$base;"
    }
    puts $channel "  $top_module u_model ([join [lmap base $names { string cat .$base ($base) }] {, }]);"
    puts $channel "endmodule"
    close $channel

    # Turn each budget that counts from a reference register into a number
    # from the clock port. A setup path starts from the late clock arrival at
    # the reference and is captured against its early arrival, and a hold path
    # the other way round.
    set channel [open $work/flat.sdc r]
    set lines [split [read $channel] \n]
    close $channel
    set references {}
    set budgets {}
    foreach line $lines {
        if {[regexp {^(set_input_delay|set_output_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
                $line -> command delay options pin ports]} {
            if {![dict exists $references $pin]} {
                dict set references $pin [list [get_property [get_pins $pin] arrival_max_rise] \
                    [get_property [get_pins $pin] arrival_min_rise]]
                say [format "budgets count from %s, clock arrival %.2f ps late, %.2f ps early" $pin {*}[dict get $references $pin]]
            }
            lassign [dict get $references $pin] late early
            set side [expr {[string match *-max* $options] ? "max" : "min"}]
            set offset [dict get [dict create \
                set_input_delay,max $late set_input_delay,min $early \
                set_output_delay,max [expr {-$early}] set_output_delay,min [expr {-$late}]] $command,$side]
            lappend budgets [format "%s %.4f %s %s" $command [expr {$delay + $offset}] $options $ports]
        } elseif {[regexp {reference_pin|get_pins|get_cells|get_nets} $line]} {
            stop "no rule for the constraint: $line"
        } else {
            lappend budgets $line
        }
    }
    if {![dict size $references]} { stop "no port budget counts from a reference register" }
    set channel [open $work/budgets.sdc w]
    puts $channel [join $budgets \n]
    close $channel
    say "[dict size $slacks] ports timed in the flat block"
    exit 0
}

# Compare the model as the router wrote it, and raise the hold constraint of
# each input on which it is better than the flat block. The model holds each
# input's port net as one capacitance, so a driver at the next level is slower
# into it than into the real wire, and hold reads better there. The margin is
# the gain rounded up to 0.5 ps, and applies to both edges.
if {$step eq "margin"} {
    say "model $written at the $corner corner"
    lassign [compare $written $views/model/${top_module}_${corner}_written.rpt "Timing model as written against the flat block"] gains
    set margins {}
    dict for {name checks} $gains {
        if {[dict exists $checks hold] && [dict get $checks hold] > 0 && [get_property [get_ports $name] direction] eq "input"} {
            dict set margins $name [expr {ceil([dict get $checks hold] * 2) / 2.0}]
        }
    }

    set channel [open $written r]
    set lines [split [read $channel] \n]
    close $channel
    lassign [offset_hold_tables $lines $margins] kept raised
    if {[llength $raised] != [dict size $margins]} {
        stop "[dict size $margins] inputs need a hold margin, [llength $raised] were found in $written"
    }
    set channel [open $model w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    set largest [expr {[dict size $margins] ? [tcl::mathfunc::max {*}[dict values $margins]] : 0}]
    say [format "wrote %s with the hold constraint of %d inputs raised by up to %.1f ps" $model [dict size $margins] $largest]
    exit 0
}

# Compare the hand-off model, and fail where it is better than the flat block
if {$step ne "check"} { stop "unknown step $step" }
say "model $model at the $corner corner"
lassign [compare $model $views/model/${top_module}_$corner.rpt "Timing model against the flat block"] gains misses
foreach miss $misses {
    say "FAIL $miss"
}
if {[llength $misses]} { exit 1 }
say "PASS no port of the model is more than $tolerance ps better than the flat block at the $corner corner"
