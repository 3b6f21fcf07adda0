# isq flow settings, compact outline

# Release 1.0's settings, then the derivative's changes
source flow/settings.tcl

# Floorplan
# The compact die is sized for 58% at the floorplan, spare cells included
set core_utilization 0.58

# Macros
# The strip east of the bank column holds the register cache, the operand
# selection, the writeback and the east port registers, about a third of the
# standard-cell area (2,970 um2). Its width follows from that area at the
# placement density, not from a share of the core width.
set east_strip_cell_area 2970

# Spare cells
# Groups of RVT gates and a scan flop on a grid of rows across the core and
# columns in each logic region, placed and fixed before the logic. Their
# inputs are tied low and their outputs left open, for metal-only fixes later.
# The flop's clock joins the tree, and the scan stitch leaves it out.
set spare_cells {
    nand2_0 NAND2x1_ASAP7_75t_R
    nand2_1 NAND2x1_ASAP7_75t_R
    nor2_0 NOR2x1_ASAP7_75t_R
    nor2_1 NOR2x1_ASAP7_75t_R
    inv_0 INVx1_ASAP7_75t_R
    inv_1 INVx1_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R
    ao22 AO22x1_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R
    flop SDFHx1_ASAP7_75t_R
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_ties_per_group 2
set spare_rows 9
set spare_west_columns 4
set spare_east_columns 2
set spare_max_pitch 20.0
