# Hand-off views

source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set views $::env(VIEWS_DIR)
set layout $::env(FLOW_INPUT)
set spef $::env(VIEWS_SPEF)
file mkdir $views

# Read the layout at one corner. A timing model takes its delays from every
# corner that the session holds, so each corner's model gets a session of its
# own.
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
log "views of $layout at the $corner corner"
define_corners $corner
foreach file [corner_liberty_files $corner] {
    read_liberty -corner $corner $file
}
read_db $layout

# Ports of the top module in the order of the synthesized netlist, which
# keeps the order of the RTL
proc port_order {netlist} {
    set channel [open $netlist r]
    set text [read $channel]
    close $channel
    if {![regexp "module\\s+$::top_module\\s*\\((\[^)\]*)\\)" $text -> ports]} {
        fail "no module $::top_module in $netlist"
    }
    lmap port [split $ports ,] { string trim $port }
}

# Sort key of a pin: its port's place, then its bit, with the supplies last
proc pin_key {ports name} {
    regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
    set place [lsearch -exact $ports $base]
    if {$place < 0} { set place [llength $ports] }
    list $place [expr {$bit eq "" ? 0 : $bit}] $name
}

# Put the pins of the abstract in port order, each bus from bit 0 up. The
# router writes them sorted by name.
proc order_lef_pins {path ports} {
    set channel [open $path r]
    set lines [split [read $channel] \n]
    close $channel
    set head {}
    set tail {}
    set pins {}
    set name ""
    foreach line $lines {
        if {$name eq "" && [regexp {^\s*PIN\s+(\S+)} $line -> name]} {
            set body [list $line]
        } elseif {$name ne ""} {
            lappend body $line
            if {[string trim $line] eq "END $name"} {
                lappend pins [list [pin_key $ports $name] $body]
                set name ""
            }
        } elseif {[llength $pins]} {
            lappend tail $line
        } else {
            lappend head $line
        }
    }
    if {$name ne ""} { fail "pin $name has no END in $path" }
    set ordered [lsort -index 0 -command compare_keys $pins]
    set channel [open $path w]
    puts -nonewline $channel [join [concat $head {*}[lmap pin $ordered { lindex $pin 1 }] $tail] \n]
    close $channel
    log "abstract has [llength $pins] pins in port order"
}
proc compare_keys {first second} {
    foreach a [lrange $first 0 1] b [lrange $second 0 1] {
        if {$a != $b} { return [expr {$a < $b ? -1 : 1}] }
    }
    string compare [lindex $first 2] [lindex $second 2]
}

# Give the netlist's module header the same port order
proc order_netlist_ports {path ports} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set header "module $::top_module ([join $ports ",\n    "]);"
    if {![regsub "module\\s+$::top_module\\s*\\(\[^)\]*\\);" $text $header text]} {
        fail "no module header in $path"
    }
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# Write the abstract, the netlist and the functional constraints
if {![info exists ::env(VIEW_CORNER)]} {
    read_constraints $view_sdc
    set ports [port_order $::env(VIEWS_PORT_ORDER)]
    write_abstract_lef -bloat_occupied_layers $views/$top_module.lef
    order_lef_pins $views/$top_module.lef $ports
    write_verilog -remove_cells $fill_cells $views/$top_module.v
    order_netlist_ports $views/$top_module.v $ports
    write_sdc $views/$top_module.sdc
    file copy -force $spef $views/$top_module.spef
    log "wrote $top_module.lef, $top_module.v, $top_module.sdc and $top_module.spef in $views"
    exit 0
}

# Read the functional constraints without their input drivers. The model
# would count the driving cell of the clock port into every arc, which makes
# hold at the next level look better than it is.
rename ::set_driving_cell ::kept_set_driving_cell
proc ::set_driving_cell {args} {}
read_constraints $view_sdc
rename ::set_driving_cell {}
rename ::kept_set_driving_cell ::set_driving_cell
read_spef $spef

# Write the timing model of this corner
set library ${top_module}_$corner
write_timing_model -library_name $library -cell_name $top_module $views/$library.lib
log "wrote $library.lib in $views"
