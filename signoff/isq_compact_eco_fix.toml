# Daylesford-ISQ sign-off configuration for the block isq, metal revision of the compact outline with the age-out fix
include = ["signoff/isq_compact_eco.limits.toml", "signoff/feed/isq_compact_eco_fix.toml"]
design = "design_compact_eco_fix.json"

# The timing audit traces each of the 1,732 ports before and after the clock
# tree, one openroad session for each mode. On the derivative's layout the
# constrained check, which waits for it, took 137 minutes with another
# sign-off running beside it (run 15); release 1.0's audit took 65 minutes a
# mode in run 09. A patience of 12 lets each tool run four hours.
patience = 12

# The fixed revision is release 1.2.1's routed layout with the throttle made
# from its spare cells. A partial run can judge another layout of it with -D
# layout=PATH (the stem of its DEF and GDS).
[vars]
layout = "build/fix/build/compact_eco/flow/final"

[files]
synth = "build/fix/build/compact_eco/synth/isq_synth.v"
def = "$layout.def"
gds = "$layout.gds"

# The stack cut at M7 first, then the cell libraries that the layout uses
[platform]
lef = [
    "build/stack/isq_tech.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Mode func: scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/isq_func.sdc"]

# Mode shift: scan_en held at 1, clk at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/isq_shift.sdc"]

# Register file macros: the kit's models have other ports, so the project's own stand in.
# The Liberty views are run-time copies of the kit's typical views with every internal
# energy set to zero (scripts/macro_power_view.tcl). The kit's views charge 1.345 pJ on
# each edge of both clocks, about 4.6 mW a macro at 850 MHz, which would count on top of
# the specification's 2.0 mW for a bank macro and 1.0 mW for a payload macro that
# [power] adds to each instance. Timing is unchanged.
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]
lib = "build/macros/fakeregfile_64x64.lib"

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]
lib = "build/macros/fakeregfile_32x46.lib"

# Clock port, in both modes
[[timing.port]]
name = "clk"
driver = "BUFx2_ASAP7_75t_R"

# Reset from the core's reset controller, in both modes
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_R"

# Scan enable from the chip's test controller, registered on clk
[[timing.port]]
name = "scan_en"
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

# Scan chain ends, timed at the core clock in the functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.300]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]
load_ff = 3.0

# Scan chain ends in shift, through the chip's test wrapper
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
load_ff = 3.0

# Functional ports keep their budgets in shift
[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "wb_*"
modes = ["shift"]
input_ns = [0.0, 0.640]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name = "iss_*"
modes = ["shift"]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# Scan chains are stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# Static IR drop, fed only where the chip's grid can meet the block: the
# chip has no layer above M7, so it joins the block's supply pins where they
# reach the die's edges, M7 pins at the north and south edges and M6 pins at
# the east and west edges. The feed points, one at each outer end of a pin
# strap, are written from the final layout into signoff/feed/ (make
# feed-points-LEVEL), and make check-feed-points-LEVEL holds them to the layout.
[power]
mode = "func"

# Release 1.2's abstract, and the fixed revision's own timing models, which a
# rebuild of its views must reproduce
[[rebuilt]]
committed = "views/compact/isq.lef"
built = "build/fix/build/compact_eco/views/isq.lef"

[[rebuilt]]
committed = "views/compact_eco_fix/isq_*.lib"
built = "build/fix/build/compact_eco/views/isq_*.lib"

# The fixed revision changes wires and vias alone: release 1.2.1's cells,
# fill, clock tree, ports, pins and outline are kept.
[frozen]
start = "build/fix/build/compact/flow/final.def"
reason = "release 1.3.1 is the throttle's metal-only revision of release 1.2.1's final layout, made from its spare cells, as release 1.3 is of release 1.2's"
