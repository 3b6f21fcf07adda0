# Picture of a metal-only patch

source flow/common.tcl
read_physical_views
read_def $::env(PICTURE_DEF)

# Highlight the nets routed again and the spares that carry the patch
set nets 0
set channel [open $::env(PICTURE_NETS) r]
foreach name [split [string trim [read $channel]] \n] {
    incr nets [select -type Net -name $name -highlight 0]
}
close $channel
set cells 0
set channel [open $::env(PICTURE_CELLS) r]
foreach line [split [string trim [read $channel]] \n] {
    if {[string index $line 0] eq "#"} continue
    incr cells [select -type Inst -name [lindex [split $line \t] 0] -highlight 1]
}
close $channel
log "picture: $nets nets and $cells cells highlighted"

# Draw the die with every other wire hidden
set die [[ord::get_db_block] getDieArea]
save_image -area [list 0 0 [microns [$die xMax]] [microns [$die yMax]]] -width 700 \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} -display_option {{Nets/Clock} false} $::env(PICTURE_PNG)
