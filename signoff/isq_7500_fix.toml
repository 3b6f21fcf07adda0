# Daylesford-ISQ sign-off configuration for the block isq, speed grade 7500 with the age-out fix
include = ["signoff/isq_7500.limits.toml", "signoff/feed/isq_7500_fix.toml"]
design = "design_7500_fix.json"

# The timing audit traces each of the 1,732 ports before and after the clock
# tree, one openroad session for each mode. On the grade's layout it took 219
# minutes a mode with a second sign-off beside it (run 12), and in run 14 the
# audit of mode shift took about 233 minutes and that of mode func about
# 248. That is more than two thirds of the time that a patience of 12 was
# meant to give, so the patience is doubled.
patience = 24

# The fixed grade keeps release 1.0.1's netlist and repairs its routed layout
[files]
synth = "build/fix/build/synth/isq_synth.v"
def = "build/fix/build/7500/flow/final.def"
gds = "build/fix/build/7500/flow/final.gds"

# The stack cut at M7 first, then the cell libraries that the layout uses
[platform]
lef = [
    "build/stack/isq_tech.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Mode func: scan_en held at 0, clk at 1066 ps
[[mode]]
name = "func"
sdc = ["constraints/isq_7500_func.sdc"]

# Mode shift: scan_en held at 1, clk at 10 ns, as in release 1.0
[[mode]]
name = "shift"
sdc = ["constraints/isq_shift.sdc"]

# Register file macros: the kit's models have other ports, so the project's own stand in.
# The Liberty views are run-time copies of the kit's typical views with every internal
# energy set to zero (scripts/macro_power_view.tcl). The kit's views charge 1.345 pJ on
# each edge of both clocks, about 4.6 mW a macro at 850 MHz, which would count on top of
# the specification's 2.0 mW for a bank macro and 1.0 mW for a payload macro that
# [power] adds to each instance (2.21 and 1.11 mW at the grade's clock). Timing
# is unchanged.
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

# Release 1.0's abstract, and the fixed grade's own timing models, which a
# rebuild of its views must reproduce
[[rebuilt]]
committed = "views/isq.lef"
built = "build/fix/build/7500/views/isq.lef"

[[rebuilt]]
committed = "views/7500_fix/isq_*.lib"
built = "build/fix/build/7500/views/isq_*.lib"

# The fixed grade keeps release 1.1's ports, pin shapes, pin order and outline
[frozen]
start = "build/7500/flow/final.def"
reason = "release 1.1.1 is release 1.0.1's layout closed at 1066 ps, as release 1.1 is release 1.0's, and keeps release 1.1's abstract"
