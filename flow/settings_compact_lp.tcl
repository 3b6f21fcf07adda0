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
# The hold margin of 10 ps left the fast corner's hold at 4 to 9 ps after
# routing (release 1.0 signed off with 7 ps).
set recover_power_percent 100
set repair_hold_margin 10

# ECO on the routed design
# Hold at the fast corner is repaired to 8 ps on the extracted wires, since
# routing the edge-fed grid's layout left as little as 2.8 ps there, and a
# block's hold inside a chip can read 4 to 6 ps worse than alone.
set eco_hold_margin 8

# Power grid
# The chip has no layer above M7, so its grid meets the block's straps only at
# the die's edges, the M7 straps at the north and south edges and the M6
# straps at the east and west edges. Fed there, release 1.2's grid dropped
# 5.9% (M7 at 16.3% of its tracks, M6 at 10.4%). Both layers here take 0.544 um
# straps every 5.12 um for each net, about 28% of their tracks, which cuts the
# drop along the straps by 1.7 on M7 and 3.2 on M6, and the rails are tied
# under every M7 strap. The straps run out to the die's edges, and both
# layers are supply pins. The macro grid's halo is 0.54 um above and below a
# macro, half the placement halo, so that the core's tie straps reach the
# rails at the top and bottom of the rows between bank macros, which were fed
# from one end only.
set m6_strap_width 0.544
set m6_strap_pitch 5.12
set m7_strap_pitch 5.12
set straps_to_die_edge 1
set supply_pin_layers {M6 M7}
set grid_macro_halo {1.728 0.54}
