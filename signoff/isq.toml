# Daylesford-ISQ sign-off configuration for the block isq
include = "signoff/isq.limits.toml"
design = "design.json"

[files]
synth = "build/synth/isq_synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Mode func: scan_en held at 0
[[mode]]
name = "func"
sdc = ["constraints/isq_func.sdc"]

# Mode shift: scan_en held at 1, clk at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/isq_shift.sdc"]

# Register file macros: the kit's models have other ports, so the project's own stand in
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.v"]

# Scan chains are stitched after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[power]
mode = "func"
