# isq flow settings, power recovery of the compact outline

# Release 1.2's settings, then the level's changes
source flow/settings_compact.tcl

# Floorplan
# The level replaces release 1.3 in its slot, so it keeps release 1.2's die.
# Sized from its own netlist at 58%, which has the new clock gates, the die
# would grow by a row and a few sites.
set die_size {114.480 171.720}

# Clock tree
# Release 1.2's tree reached 27.5 ps of clock-pin slew at the typical corner
# against the limit of 60 ps, with 665 buffers. A tree slew of 60 ps lets the
# leaves aim at 48 ps at the slow corner, in place of the libraries' 37.5 ps,
# with fewer and smaller leaf buffers.
set clock_max_slew 60

# Repair
# Setup slack beyond the margin goes back as smaller cells and fewer buffers.
# The hold margin of 10 ps leaves the fast corner's hold at about 10 ps after
# routing (release 1.0 signed off with 7 ps).
set recover_power_percent 100
set repair_hold_margin 10
