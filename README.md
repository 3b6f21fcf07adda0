# Daylesford-ISQ

Daylesford-ISQ is the integer issue scheduler, with a register-file cache, of
one big core. It takes up to four renamed micro-ops a cycle from rename on the
west edge, holds them in four issue queues of 16 entries, reads their operands
from a 16-entry register cache in flip-flops or from a four-bank main register
file (four 64 x 64 macros), and issues up to four ops a cycle with their
operands and 92-bit payloads (eight 32 x 46 macros) to the ALUs on the east
edge. Four writeback ports return results from the east. The block, `isq`, is
one flat level on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz, in
speed grade 7500 at 937.5 MHz, in the compact outline, a smaller die with
spare cells, and in the compact outline's metal revision, which adds a
dispatch throttle made from those spare cells.

<img src="runs/isq_final.png" width="300" alt="Routed layout of isq">

The specification is [doc/plan.rst](doc/plan.rst), the ports, settings and
conflict outcomes are in [doc/interface.rst](doc/interface.rst), the test plan
is [doc/verification.rst](doc/verification.rst), the review findings with
their tests are in [doc/design_review.rst](doc/design_review.rst), and the
chip team's guide is [doc/integration.rst](doc/integration.rst). Runs are
recorded in [runs/](runs/runs.rst).

## Targets and results

Figures are from run 09, a whole `make signoff` from a clean checkout of
commit 20882d6 (RTL frozen at 1356fe1), unless the row says otherwise.
**The block is signed off**: that run gave SIGNOFF PASS, and every check of
the project's own passed.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Clock, mode func | 1176 ps at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +58.1 ps | sign-off slack, run 09 | met |
| Hold, both modes | SS and FF, 10 ps uncertainty | +7.0 ps at FF | sign-off slack, run 09 | met |
| Scan shift, mode shift | 100 MHz | setup +5.72 ns at SS; 8 chains shift every pattern | sign-off slack, own scan check, run 09 | met |
| Port budgets | disp 530 ps, wb 640 ps, iss 470 ps | all paths met in both modes; port registers within 19.2 ps of the mean arrival | sign-off slack and clocks, run 09 | met |
| Clock tree | clock-pin slew at most 60 ps at TT | 25.3 ps; latency 230 ps, skew 34.5 ps | sign-off clocks, run 09 | met |
| Constraints | sign-off sdc, constrained, exceptions | pass, audit 65 minutes a mode | sign-off, run 09 | met |
| Issue rate | at least 4000 per 1000 cycles | 4000 | bench workload, run 09 | met |
| Dispatch-to-issue latency | at most 6 cycles | 5 | bench workload, run 09 | met |
| Instances | planned about 50,000 (estimate, queue depth 24) | 57,296 synthesized at QUEUE_DEPTH 16, which replaces the estimate; 73,631 placed with scan, repair and clock tree, taps aside | sign-off size and placement, run 09 | met |
| Utilization at the floorplan | 46% | 46.06% (51.6% after routing, sign-off's count) | own utilization check on run 09's build | met |
| Outline | 1.5 : 1, die at most 24,430 um2 | die 127.602 x 191.430 um (24,427 um2), core 123.282 x 187.110 um | sign-off goals, run 09 | met |
| Routing layers | M1 to M7, nothing above | no shape on M8, M9, V7, V8, V9 or Pad | own GDS layer check, sign-off routing, run 09 | met |
| Grid track share | at most 30% on M6 and M7 | 10.19% and 16.41% | own grid check, run 09 | met |
| SLVT share | at most 25% of cells | 8.89% | own SLVT check, run 09 | met |
| Static IR drop | at most 3% per rail, the block's share, fed over its M7 supply pins | VDD 1.37%, VSS 1.06% at 42.5 mW (macro powers are estimates) | sign-off ir, run 09 | met |
| DRC | no class beyond a stock block's | none in 52 of 260 windows; none in two more draws (run 08) | sign-off drc, run 09 | met |
| LVS, routing, antennas | clean | clean, 0 router markers; the kit has no antenna rules | sign-off lvs, routing, run 09 | met |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100% and 100%; 29 of 30 and 19 of 20, the two survivors proved harmless | sign-off, run 09; `make mutant-proofs` | met |
| Gate-level simulation, equivalence | every run on both netlists; proved | pass; proved (strict reading of x in CI) | sign-off gatesim, equiv, rtl, run 09 | met |
| Four-state reset | no control output unknown | none, RTL and netlist | own reset check, run 09 | met |
| Hand-off views | rebuilt views equal the committed ones | LEF and three Liberty files equal; each model no more than 1 ps better than the flat block | sign-off rebuilt, own model check, run 09 | met |

## Speed grade 7500

Grade 7500 is the same block closed at 937.5 MHz (1066 ps), for a chip that
pairs the core with LPDDR5X-7500 memory and keeps the fabric bridge at 1:1. It
has release 1.0's RTL, netlist, floorplan, ports and abstract, and the same
interface budgets in absolute time. Its layout is release 1.0's routed layout
after three rounds of the ECO stage at the grade's clock, which swapped about
2,700 cells to a faster threshold flavour, resized about 560 and added 81
buffers (run 12). `make signoff-7500` builds and signs it off in
`build/7500`, and `signoff/isq_7500.toml` is its configuration. The section
"Speed grade 7500" of the specification gives its budgets and what it may
change, and the integration notes list the grade's views.

<img src="runs/isq_7500_final.png" width="300" alt="Routed layout of isq, grade 7500">

Figures are from run 12, a whole `make signoff-7500 SIGNOFF_FLAGS=--record`
from a clean checkout of commit 4695cd9, unless the row says otherwise.
**Grade 7500 is signed off**: that run gave SIGNOFF PASS (30 checks passed),
and every check of the project's own passed on the grade's layout. Its figures
stand in `runs/signoff.csv` under `isq_7500`. The release bars on the grade's
build passed in run 14 (see Release 1.1).

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Clock, mode func | 1066 ps at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +15.3 ps | sign-off slack, run 12 | met |
| Hold, both modes | SS and FF, 10 ps uncertainty | +8.5 ps at FF | sign-off slack, run 12 | met |
| Scan shift, mode shift | 100 MHz | setup +5.72 ns at SS; 8 chains shift every pattern | sign-off slack, own scan check, run 12 | met |
| Port budgets | disp 530 ps, wb 640 ps, iss 470 ps, as in release 1.0 | all port paths met in both modes; port registers within 21.2 ps of the mean arrival (own clock check) | sign-off slack, own clock insertion check, run 12 | met |
| Frozen abstract | ports, pin shapes, pin order and outline of release 1.0's final layout | unchanged; the abstract written from the grade's layout equals `views/isq.lef` | sign-off frozen, own comparison in `make views-7500`, run 12 | met |
| Clock tree | clock-pin slew at most 60 ps at TT | 26.6 ps; port registers within 19.1 ps of the mean arrival at SS; mean flop insertion 231.0 ps at SS (own check) | sign-off clocks, own clock insertion check, run 12 | met |
| Constraints | sign-off sdc, constrained, exceptions | pass; the audit took 219 minutes a mode on a loaded machine, near its 240-minute limit | sign-off, run 12 | met |
| Issue rate, latency | at least 4000 per 1000 cycles, at most 6 cycles | 4000, 5 | bench workload at 1066 ps, run 12 | met |
| Static IR drop | at most 3% per rail, macros at 2.21 and 1.11 mW | VDD 1.51%, VSS 1.17% at 47.1 mW (macro powers are estimates) | sign-off ir and power, run 12 | met |
| SLVT share | at most 25% of cells | 11.66% (8.89% in release 1.0) | own SLVT check, run 12 | met |
| Grid share, layers, utilization | as release 1.0 | 10.19% and 16.41%; nothing above M7; 46.06% at the floorplan | own checks, run 12 | met |
| DRC, LVS, routing | as release 1.0 | none in 52 of 260 windows; clean | sign-off drc, lvs, routing, run 12 | met |
| Bench, gate-level simulation, equivalence | pass at 1066 ps; proved | pass; proved | sign-off bench, gatesim, equiv, rtl, run 12 | met |
| Mutants | as release 1.0 | the same two survivors, proved harmless | sign-off mutants, run 12 | met |
| Hand-off views | rebuilt models equal the committed ones | three Liberty files equal; each model no more than 1 ps better than the grade's flat layout | sign-off rebuilt, own model check, run 12 | met |

CI validates the grade's configuration, signs off its design, bench and lock
(the bench at 1066 ps), and runs the early sign-off of the grade's
constraints on release 1.0's placed design. It leaves the grade's layout,
timing, power, IR drop, DRC, LVS, views and the constraint audit on the routed
layout to `make signoff-7500`.

## Compact outline

The compact outline is release 1.0's RTL and synthesized netlist at 850 MHz,
laid out again in a die of 114.480 x 171.720 um (19,658 um2, 80.5% of release
1.0's) for the smaller slot of a cost-down core. It keeps release 1.0's
ports, pin edges and pin order, clock, constraints and grid, carries 54 groups
of spare cells for metal-only fixes, and has an abstract and timing models of
its own in `views/compact/`. `make signoff-compact` builds and signs it off in
`build/compact`, and `signoff/isq_compact.toml` is its configuration. The
section "Compact outline" of the specification gives its budgets, sizes,
floorplan and spare cells, and the integration notes list its views, pins and
spare cells. The planned floorplan met the die target in the first attempt
and routed without overflow or router markers (run 15).

<img src="runs/isq_compact_final.png" width="270" alt="Routed layout of isq, compact outline">

Figures are from run 17, the clean checkout of commit 634b45a whose `make
signoff-compact SIGNOFF_FLAGS=--record` built the derivative with its views,
ran the own checks and gave **SIGNOFF PASS** (30 passed), and from run 15 for
the densities, the congestion and the strap-end IR drop, on a layout that is
byte for byte the same.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Die | at most 19,750 um2, 1.5 : 1 | 114.480 x 171.720 um (19,658 um2), aspect 1.5000 | floorplan stage, run 17 | met |
| Utilization at the floorplan | 58%, spare cells included | 57.97% | own utilization check, run 17 | met |
| Region densities at placement | 0.62 west and east of the macros | 0.621 west, 0.644 in the macro column, 0.614 in the east strip | placement report, run 15 | met |
| Routing | no overflow, clean detailed route | no overflow on any layer, 0 router markers; the ECO stage changed nothing | flow, runs 15 to 17 | met |
| Clock, mode func | 1176 ps at SS, 5% OCV, 35 ps setup uncertainty | setup slack +58.4 ps (release 1.0: +58.1) | sign-off slack, run 17 | met |
| Hold | SS and FF, 10 ps uncertainty | +12.3 ps at FF | sign-off slack, run 17 | met |
| Ports and pin order | release 1.0's ports, pin edges and order | unchanged against release 1.0's final layout; the abstract lists the pins in release 1.0's order | sign-off frozen and own floorplan check, run 17 | met |
| Spare cells | groups at most 20 um apart, inputs tied, outputs open, no spare flop in a chain | 54 groups, 18.6, 15.0 and 14.3 um apart; all tied and open; 8,529 of 8,529 logic flops in the chains | own spare cell and chain checks, run 17 | met |
| Grid track share | at most 30% on M6 and M7 | 10.42% and 16.27% | own grid check, run 17 | met |
| SLVT share | at most 25% of cells | 7.29% | own SLVT check, run 17 | met |
| Routing layers | nothing above M7 | no shape on M8, M9, V7, V8, V9 or Pad | own GDS layer check, run 17 | met |
| Scan shift, four-state reset | every chain shifts; no control output unknown | pass, RTL and netlist | own scan and reset checks, run 17 | met |
| Static IR drop, fed at the strap ends only | figure for the chip, not a limit | VDD 9.45%, VSS 9.65% (release 1.0: 11.05% and 10.28%) | `make ir-strap-ends-compact`, run 15's layout | measured |
| Hand-off views | rebuilt views equal the committed ones | LEF and three Liberty files equal; each model within 1 ps of the flat layout | sign-off rebuilt and own model check, run 17 | met |
| Static IR drop | at most 3% per rail, fed over its M7 supply pins | VDD 1.71%, VSS 1.36% at 42.3 mW (release 1.0: 1.37% and 1.06% at 42.5 mW; macro powers are estimates) | sign-off ir and power, run 17 | met |
| DRC, LVS, routing | as release 1.0 | none in 44 of 216 windows, nor in two more draws of 44; clean | sign-off drc, lvs, routing, run 17 | met |
| Bench, gate-level simulation, equivalence | pass; proved | pass on the RTL and both netlists, 4000 ops a 1000 cycles, latency 5; proved | sign-off bench, gatesim, equiv, rtl, run 17 | met |
| Wire length, cell area | | 689,276 um and 10,349 um2 (release 1.0: 731,749 um and 10,046 um2) | sign-off, run 17 | measured |
| Constraint audit, clock tree, coverage, mutants | sign-off clocks (clock-pin slew, port register skew), sdc, constrained, exceptions, coverage, mutants | all pass; the audit took about 113 minutes for shift and 118 for func; release 1.0's two surviving mutants, proved harmless | sign-off, run 17 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; figures recorded | `make signoff-compact SIGNOFF_FLAGS=--record`, run 17 | met |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed, figures equal to the record | `signoff run signoff/isq_compact.toml --release` on run 17's build, run 18 | met |

CI validates the derivative's configuration, runs its flow through global
placement with the floorplan check (58% at the floorplan, pins, macros,
chains), the utilization and spare cell checks with the spare cell check's
self-test, and the early sign-off of its constraints and taps on the placed
design. It leaves the derivative's clock tree, routing, timing, power, IR
drop, DRC, LVS, views, bench on its netlists and the constraint audit on the
routed layout to `make signoff-compact`.

## Metal revision: dispatch throttle

The metal revision is the compact outline's routed layout with a dispatch
throttle for the chip's power manager, made from 78 of its spare cells by
wires and vias alone. Register 6 of the configuration packets selects which
phases of a four-cycle window may take a group from rename: all of them at
value 0, which behaves as release 1.2, down to one at value 3. The RTL and
bench changes are patches in `eco/`, which make applies to copies in
`build/compact_eco`, so `rtl/` and `tb/` stay as they are. The ECO stage
(`flow/throttle_eco.tcl`) copies the cones of the four new flops and of the
allow signal from a synthesis of the patched RTL onto the nearest free
spares, ANDs the allow signal into the `disp_ready` flop's D net, and routes
only the nets that changed. `make signoff-compact-eco` builds and signs it
off, and `signoff/isq_compact_eco.toml` is its configuration. The
specification's section "Metal revision: dispatch throttle" gives the
function cycle by cycle and the patch, and the integration notes give the
views, how to set the throttle and the spares left free.

<img src="runs/isq_compact_eco_patch.png" width="270" alt="Nets routed again and used spare cells of the metal revision">

The picture shows the nets routed again and the used spares over the die
(run 19's layout, whose DEF run 20 rebuilt byte for byte). Figures are from
run 20, the clean checkout of commit ddc8c42 whose `make signoff-compact-eco
SIGNOFF_FLAGS=--record` built the revision with its views, ran the own checks
and gave **SIGNOFF PASS** (30 passed), and from run 19 for the patch's own
paths, on the same layout.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Metal only | no cell added, removed, moved or resized, fill included; ports, pins, pin order, outline, clock tree kept | 0 cells added, removed, moved or resized; every `[frozen]` item unchanged against release 1.2's final DEF; no exception listed | sign-off frozen, run 20 | met |
| Patch | the cones of the four new flops and the allow net, on spare cells | 78 spares (26 NOR2, 26 INV, 15 NAND2, 7 AO22, 4 SDFH) in 19 groups; 151 nets routed again; 0 router markers | ECO stage, run 19; sign-off frozen and routing, run 20 | met |
| Equivalence | the layout equals the patched RTL's synthesis | proved, registers paired without a rename; `rtl` proved against the patched RTL | sign-off equiv, rtl, run 20 | met |
| Throttle rate | 240 to 250 groups per 1000 cycles at value 3 | 250 | bench `throttle_rate`, sign-off goals, run 20 | met |
| Issue rate, latency at throttle 0 | at least 4000 per 1000 cycles; at most 6 cycles | 4000; 5 | bench workload, run 20 | met |
| Bench, coverage, mutants | twelve runs pass on the RTL and both netlists; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100% and 100%; 29 of 30 and 19 of 20 (release 1.0's two survivors) | sign-off bench, gatesim, coverage, mutants, run 20 | met |
| Clock, mode func | 1176 ps at SS, 5% OCV, 35 ps setup uncertainty | setup slack +58.5 ps (release 1.2: +58.4) | sign-off slack, run 20 | met |
| Hold | SS and FF, 10 ps uncertainty | +12.3 ps at FF (release 1.2: +12.3); least on a new path 16.7 ps (chain link), phase feedback 78 ps | sign-off slack, run 20; ECO stage, run 19 | met |
| Scan | full scan; the new flops in a chain | 8,533 of 8,533 scan flops in eight chains, the four new ones in chain 4 (1,070 flops); every chain shifts | own chain, floorplan and scan shift checks, run 20 | met |
| Spare cells | used spares are logic, the rest tied and open | 78 used with every input on logic and every output read; the other 516 gates and flops on the 108 tie cells, outputs open | own spare cell check, run 20 | met |
| Static IR drop | at most 3% per rail | VDD 1.71%, VSS 1.36% at 42.38 mW (release 1.2: 42.35 mW; macro powers are estimates) | sign-off ir and power, run 20 | met |
| Grid track share, SLVT share, layers | at most 30%; at most 25%; nothing above M7 | 10.42% and 16.27%; 7.29%; no shape above M7 | own checks, run 20 | met |
| Four-state reset | no control output unknown | none, patched RTL and netlist | own reset check, run 20 | met |
| DRC, LVS, routing | as release 1.2 | none in 44 of 216 windows, nor in two more draws of 44; clean | sign-off drc, lvs, routing, run 20 | met |
| Hand-off views | the abstract equals release 1.2's; rebuilt models equal the committed ones | abstract equal to `views/compact/isq.lef`; three models equal and each within 1 ps of the flat layout | sign-off rebuilt, own model check, run 20 | met |
| Wire length | | 691,956 um (release 1.2: 689,276 um) | sign-off, run 20 | measured |
| Constraint audit, clock tree | sign-off clocks, sdc, constrained, exceptions | all pass; the audit took about 156 minutes a mode | sign-off, run 20 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; figures recorded | `make signoff-compact-eco SIGNOFF_FLAGS=--record`, run 20 | met |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 31 passed, figures equal to the record | `signoff run signoff/isq_compact_eco.toml --release` on run 20's build, run 21 | met |

CI applies the patches, validates the revision's configuration and runs its
lock, design and bench checks (the twelve runs on the patched RTL). It leaves
the revision's coverage and mutants, the two syntheses, the ECO stage,
routing, timing, power, IR drop, DRC, LVS, equivalence, the frozen check,
the views and the project's layout checks to `make signoff-compact-eco`.

## Release 1.3

Release 1.3 adds the metal revision to releases 1.0 to 1.2, which stay as
they are: `rtl/` and `tb/` are unchanged, run 20's clean checkout rebuilt
release 1.2's final DEF byte for byte (5208abeb...), and `make final
final-7500` in a clean checkout of commit 481ba46 rebuilt release 1.0's
(8c5021c8...) and the grade's (32669dd1...) byte for byte beside it. A `make signoff-compact-eco SIGNOFF_FLAGS=--record` from a clean
checkout of commit ddc8c42 gave SIGNOFF PASS, 30 checks passed, with the
figures of the table above (run 20), and `signoff run
signoff/isq_compact_eco.toml --release` on that build gave SIGNOFF PASS, 31
checks passed, with the same figures (run 21). **Release 1.3 is released.**
Later commits change documents, records, a comment of the ECO stage, the
patch picture's make rule and the spare cell check's code (same verdicts on
both compact layouts), not the revision's patches, stage scripts,
constraints or sign-off configuration.

## Release 1.2

Release 1.2's design, flow and sign-off files are those of commit 634b45a. It
adds the compact outline to releases 1.0 and 1.1, which stay as they are:
clean checkouts with the derivative's changes rebuilt release 1.0's final DEF
byte for byte (SHA-256 8c5021c8..., runs 15 to 17), and the grade's as well
(32669dd1..., run 15). A `make signoff-compact SIGNOFF_FLAGS=--record` from a
clean checkout of commit 634b45a gave SIGNOFF PASS, 30 checks passed, with
the figures of the compact table above (run 17), and `signoff run
signoff/isq_compact.toml --release` on that build gave SIGNOFF PASS, 31
checks passed, with the same figures (run 18). **Release 1.2 is released.**
The sign-off takes the record and the release bars only in separate runs.

## Release 1.1

Release 1.1's design, flow and sign-off files are those of commit 4695cd9. It
adds speed grade 7500 to release 1.0,
which stays as it was. A `make signoff SIGNOFF_FLAGS=--release` of release 1.0
from a clean checkout of commit 4695cd9 gave SIGNOFF PASS, 30 checks passed,
with figures equal to runs 09 and 10 (run 13). A `make signoff-7500
SIGNOFF_FLAGS=--record` of the grade from a clean checkout of the same commit
gave SIGNOFF PASS, 30 checks passed (run 12), and its figures match the table
above. A `make signoff-7500 SIGNOFF_FLAGS=--release` from a clean checkout of
commit 4b27a7a (the same grade files, with the locked limits of the compact
outline) gave SIGNOFF PASS, 31 checks passed, with the figures of run 12
(run 14). **Release 1.1 is released**: both levels pass the release bars. The
grade's constraint audit took about 248 minutes in mode func and 233 in mode
shift there, so its configuration now has a patience of 24 for later runs.
Later commits change only documents, records, that patience and the grade's
recorded figures.

## Release 1.0

Release 1.0 is commit 20882d6. A `make signoff` from a clean checkout of that
commit gave SIGNOFF PASS with every own check passing (run 09), and
`signoff run signoff/isq.toml --release` on the same build gave SIGNOFF PASS,
30 checks passed, with the same figures (run 10). Nothing stands in
`signoff/pending`. Later commits change documents, records, make targets,
the proofs of the surviving mutants, the project's clock insertion check and
the speed grade's files, not release 1.0's design, constraints, layout flow or
sign-off limits. Of release 1.0's own scripts, the grid script gained one log
line (its DEF is unchanged) and the view scripts read the functional
constraints from a setting, so that the grade can give its own; the views that
they rebuild are byte for byte the committed ones, which run 13 checked again
from a clean checkout. For the compact outline, the floorplan, macro and scan
stitch scripts gained branches that only the derivative's settings take (the
spare cells' area, the east strip's width from its logic, and spare flops
left out of the chains), and the placement report prints each region's
density and the gcell usage of each layer; release 1.0's final DEF is byte
for byte the same after them (runs 15 and 16).

## RTL freeze

The RTL is frozen at commit 1356fe1. The die is 127.602 x 191.430 um
(24,427 um2, within the locked outline goal of 24,430 um2) and the core
123.282 x 187.110 um (23,067 um2), which the 46% utilization gives. From here
on an RTL change needs a reason from a report, a review or a failing test, and
goes in as an ECO: the scripted stage `flow/eco.tcl` on the routed database,
between routing and the final stage.

## Open items and known limits

Nothing stands in `signoff/pending`, and every level passes its release bars.
These limits remain:

* Grade 7500's constraint audit takes about four hours a mode (run 14); its
  patience is now 24. The compact outline's takes about two (runs 17, 18),
  and the metal revision's about 2.5 with other runs beside it (runs 20, 21).
* The metal revision's patch is 78 spares, against the plan's estimate of
  about 50: the lane flops have only an inverted output, and a mapping onto
  NAND2, NOR2 and inverters needs the true value of most of them. The ECO
  stage's repeat of the router's retry on pins without an access point is
  the same as that of `flow/eco.tcl`, which belongs to the released flow and
  was not changed.
* DRC is judged on sign-off's sample of windows (three draws of 52 of 260
  were clean, and three of 44 of 216 on the compact outline in run 17). The
  flow's deck on the whole die did not finish: it was stopped after 88
  minutes at 20 GB, before the metal and via rules.
* The IR figure assumes that the chip lands its supply along the M7 straps.
  Fed only at the strap ends, the block drops 11.05% on VDD and 10.28% on VSS
  (run 08), which the integration notes give the chip team.
* The register-file macros have typical timing views only (10% derate) and no
  layout; their timing, power and IR figures are estimates, and the GDS holds
  them as black boxes.
* Two mutants survive (bank read enable stuck at 1, and a hold-off load on
  every read); each changes nothing at the ports, which `make mutant-proofs`
  proves.
* The equivalence self-test in CI counts an inconclusive result (exit 2) as a
  refusal, since the strict reading of x can leave the changed netlist without
  an answer within the 300 s budget.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and a required tool. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). Make `build/` a link to a
scratch folder before the first build.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants, synthesis and layout through global placement with the floorplan check, the equivalence check of that netlist, the early sign-off of its constraints and taps, the self-tests of the project's checks, the early checks of grade 7500 and of the compact outline, and the lock, design and bench of the metal revision |
| `make place` | Synthesis, floorplan, scan insertion and placement |
| `make final gds` | Clock tree, repair, routing, the ECO stage, fill, extraction and the GDS |
| `make views` | The hand-off views in `build/views`: GDS, LEF abstract, Liberty per corner (each checked against the flat block), netlist, SPEF per corner and SDC per mode; `make views-commit` copies the abstract and the models into `views/` |
| `make signoff` | The whole layout and the views, the project's own checks, and the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release` pass through) |
| `make final-7500` | Speed grade 7500: the three ECO rounds on a copy of release 1.0's routed database, fill, extraction, GDS and picture in `build/7500` |
| `make views-7500` | The grade's views in `build/7500/views`, its abstract compared with `views/isq.lef`; `make views-commit-7500` copies its models into `views/7500` |
| `make paths-release-7500`, `make paths-7500` | Failing endpoints by class at 1066 ps, on release 1.0's layout and on the grade's |
| `make signoff-7500` | The grade's layout, views, own checks and whole `signoff run signoff/isq_7500.toml` |
| `make ir-strap-ends` | The static IR drop with the M7 straps fed only at their ends, the figure that the integration notes give the chip team |
| `make final-compact` | Compact outline: release 1.0's netlist laid out in the compact die with the spare cells, from the floorplan to fill, extraction, GDS and picture in `build/compact` |
| `make place-report-compact` | The derivative's placed timing, the density of each region, the gcell usage of each layer and the placed picture |
| `make check-floorplan-compact` | The floorplan and scan check of the placed derivative at its 58% target |
| `make views-compact` | The derivative's views in `build/compact/views`, with its own abstract; `make views-commit-compact` copies the abstract and models into `views/compact` |
| `make signoff-compact` | The derivative's layout, views, own checks (the spare cell check among them) and whole `signoff run signoff/isq_compact.toml` |
| `make ir-strap-ends-compact` | The derivative's static IR drop with its M7 straps fed only at their ends |
| `make final-compact-eco` | Metal revision: the patches of `eco/` applied to copies of `rtl/` and `tb/`, the two syntheses of the patched RTL, the ECO stage on a copy of release 1.2's final database, the final stage, GDS and pictures in `build/compact_eco` |
| `make views-compact-eco` | The revision's views in `build/compact_eco/views`, its abstract compared with `views/compact/isq.lef`; `make views-commit-compact_eco` copies its models into `views/compact_eco` |
| `make signoff-compact-eco` | The revision's layout, views, own checks (used and free spares, chains with the new flops, their self-tests, the floorplan check) and whole `signoff run signoff/isq_compact_eco.toml` |
| `make mutant-proofs` | The proofs that the two surviving mutants change nothing at the ports (outside CI) |
| `make model` | The Murphi models of the replay and eviction rules (outside CI; needs the Debian package rumur) |

Every result is rebuilt from the committed files; nothing under `build/` is
kept except the views in `views/`, which sign-off holds to a rebuild.
