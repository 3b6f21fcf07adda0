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
spare cells, in the compact outline's metal revision, which adds a dispatch
throttle made from those spare cells, and in the power recovery, release
1.3's function laid out anew in the same slot at lower power, with the
age-out limit mended and a grid fed at the die's edges. Releases 1.0.1 to
1.3.1 are the first four levels with the same age-out fix, each laid out
again in its release's slot under its release's abstract.

<img src="runs/isq_final.png" width="300" alt="Routed layout of isq">

The [specification](doc/plan.rst) gives the architecture, floorplan and
clocking, the [interface](doc/interface.rst) the ports, settings and conflict
outcomes, and the [verification plan](doc/verification.rst) the tests. The
[design review](doc/design_review.rst) lists the findings with their tests,
the [integration notes](doc/integration.rst) are the chip team's guide, and
the [release notes](doc/release_notes.rst) give each release's scope, figures
and commands. Runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures are from run 09, a whole `make signoff` from a clean checkout of
commit 20882d6 (RTL frozen at 1356fe1), unless the row says otherwise. That
run gave SIGNOFF PASS with the IR feed of that time, and every check of the
project's own passed. **Release 1.0 is not signed off** under this
checkout's sign-off configuration: fed only at the ends of its supply pins,
the M7 straps, where the chip's grid can meet them, it misses the IR limit
(run 28). Release 1.0.1, its age-out fix, replaces it (see "Levels").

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
| Static IR drop | at most 3% per rail, shared with the chip's grid, fed at the outer ends of its supply pins, the M7 straps | VDD 11.05%, VSS 10.28% at 42.5 mW (macro powers are estimates) | sign-off ir, run 28 | missed |
| DRC | no class beyond a stock block's | none in 52 of 260 windows; none in two more draws (run 08) | sign-off drc, run 09 | met |
| LVS, routing, antennas | clean | clean, 0 router markers; the kit has no antenna rules | sign-off lvs, routing, run 09 | met |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100% and 100%; 29 of 30 and 19 of 20, the two survivors proved harmless | sign-off, run 09; `make mutant-proofs` | met |
| Gate-level simulation, equivalence | every run on both netlists; proved | pass; proved (strict reading of x in CI) | sign-off gatesim, equiv, rtl, run 09 | met |
| Four-state reset | no control output unknown | none, RTL and netlist | own reset check, run 09 | met |
| Hand-off views | rebuilt views equal the committed ones | LEF and three Liberty files equal; each model no more than 1 ps better than the flat block | sign-off rebuilt, own model check, run 09 | met |

## Levels

Each release adds one level beside the earlier ones, which stay as they are.
Setup slack is in mode func at SS and hold slack at FF, both from sign-off on
the extracted layout. Power is the block's power in sign-off's IR drop check,
and it is an estimate because the macro powers are. The first run of a row is
the level's whole sign-off and the second its release bars, and the commit is
the clean checkout of the first. Releases 1.0.1 to 1.3.1 had their sign-off runs
on builds of the sources of the commit named (runs 29 and 30), and a clean
clone rebuilt all four layouts byte for byte (run 30). Releases 1.0 to 1.3
signed off with the IR feed of their time; fed at their supply pins they miss
the IR limit, as do their age-out fixes (see below). The [release notes](doc/release_notes.rst)
give each later level's full table.

| Level | Release | Clock | Die | Setup slack | Hold slack | Power | Verdict | Run | Commit |
|---|---|---|---|---|---|---|---|---|---|
| `isq` | 1.0 | 850 MHz (1176 ps) | 127.602 x 191.430 um (24,427 um2) | +58.1 ps | +7.0 ps | 42.5 mW | released; not signed off at the edge feed | [09](runs/09-clean-signoff.rst), [10](runs/10-release.rst) | 20882d6 |
| `isq_7500` | 1.1 | 937.5 MHz (1066 ps) | 127.602 x 191.430 um (24,427 um2) | +15.3 ps | +8.5 ps | 47.1 mW | released; not signed off at the edge feed | [12](runs/12-grade-7500-eco.rst), [14](runs/14-release-1.1-bars.rst) | 4695cd9 |
| `isq_compact` | 1.2 | 850 MHz (1176 ps) | 114.480 x 171.720 um (19,658 um2) | +58.4 ps | +12.3 ps | 42.3 mW | released; not signed off at the edge feed | [17](runs/17-compact-whole-signoff.rst), [18](runs/18-compact-release.rst) | 634b45a |
| `isq_compact_eco` | 1.3 | 850 MHz (1176 ps) | 114.480 x 171.720 um (19,658 um2) | +58.5 ps | +12.3 ps | 42.38 mW | released; not signed off at the edge feed | [20](runs/20-throttle-signoff.rst), [21](runs/21-throttle-release.rst) | ddc8c42 |
| `isq_compact_lp` | 1.4 | 850 MHz (1176 ps) | 114.480 x 171.720 um (19,658 um2) | +49.7 ps | +4.7 ps | 40.08 mW | signed off, released | [26](runs/26-edge-feed-signoff.rst), [27](runs/27-release-1.4.rst) | 085afc3 |
| `isq_fix` | 1.0.1 | 850 MHz (1176 ps) | as release 1.0 | +74.5 ps | +5.0 ps | 42.0 mW | SIGNOFF OPEN: IR; not signed off | [29](runs/29-ageout-fix.rst) | 80a9a2d |
| `isq_7500_fix` | 1.1.1 | 937.5 MHz (1066 ps) | as release 1.0 | +12.6 ps | +5.1 ps | 46.4 mW | SIGNOFF OPEN: IR; not signed off | [29](runs/29-ageout-fix.rst), [30](runs/30-fix-whole-signoffs.rst) | 80a9a2d |
| `isq_compact_fix` | 1.2.1 | 850 MHz (1176 ps) | as release 1.2 | +48.6 ps | +6.6 ps | 41.8 mW | SIGNOFF OPEN: IR; not signed off | [29](runs/29-ageout-fix.rst) | 80a9a2d |
| `isq_compact_eco_fix` | 1.3.1 | 850 MHz (1176 ps) | as release 1.2 | +47.8 ps | +6.6 ps | 41.9 mW | SIGNOFF OPEN: IR; not signed off | [29](runs/29-ageout-fix.rst), [30](runs/30-fix-whole-signoffs.rst) | 80a9a2d |

## Open items and known limits

`signoff/pending` lists the static IR drop of releases 1.0 to 1.3 and of
their age-out fixes, releases 1.0.1 to 1.3.1, which all keep release 1.0's
grid: fed only at the ends of their supply pins, the M7 straps, where the
chip's grid can meet them, they drop 9.4% to 12.7% against the limit of 3%
(runs 28 to 30). So **releases 1.0 to 1.3.1 are not signed off** under this
checkout's configuration, and no grid change was made to them; the
[release notes](doc/release_notes.rst) give each level's figure. Releases
1.0.1 to 1.3.1 apply the age-out limit as the interface states and replace
releases 1.0 to 1.3 in their slots. Their layouts, own checks and age-out
test passed (run 29), and the whole sign-off of each, with `--record`, gave
SIGNOFF OPEN with only the IR drop open (runs 29 and 30). Release 1.4 is
signed off: run 26, one `make signoff-compact-lp SIGNOFF_FLAGS=--record` from a clean
checkout of commit 085afc3, gave SIGNOFF PASS with every own check passing,
with the static IR drop at 2.48% on both rails fed at its edges, and its
release bars passed on that build (run 27), so release 1.4 is declared. The
figures of this README are those of runs 26 and 27 (commit 085afc3), of runs
29 and 30 for releases 1.0.1 to 1.3.1 (the sources of commit 80a9a2d) and,
for releases 1.0 to 1.3, of their own runs and run 28.
These limits remain:

* Releases 1.0.1 to 1.3.1 read 5.0 to 6.6 ps of hold slack at the fast
  corner (releases 1.0 to 1.3: 7.0 to 12.3 ps), since their releases' ECO
  stage repairs hold after routing only below 2 ps, and release 1.1.1 has
  +12.6 ps of setup slack, +8.3 ps on the age-out compare's paths at the
  flow's extraction. Their whole sign-offs ran on builds in the working
  tree. A clean clone rebuilt their four layouts byte for byte, and its
  `make signoff-isq_compact_eco_fix` (commit 87c025d) gave release 1.3.1's
  SIGNOFF OPEN again with every recorded figure equal; releases 1.0.1 to
  1.2.1 have had no sign-off from a clean checkout. Their release bars,
  which allow nothing open, have not been run (run 30).

* Release 1.4's hold slack at the fast corner is +4.7 ps (release 1.3:
  +12.3 ps) after the ECO stage repaired it to 8 ps by the flow's own
  extraction, and hold inside a chip can read 4 to 6 ps worse than the block
  alone. Its power, 40.08 mW, is 0.12 mW under the level's limit of 40.2 mW.
* Release 1.4's IR figure needs the chip's grid to meet its straps on all
  four edges. With the west edge, where rename lies, left unfed it drops
  3.76% on VDD and 3.55% on VSS (run 26). Whatever the block leaves of the
  3% is all that the chip's grid may drop up to the block's edges.
* The power recovery's port comparison starts both RTL copies from X with
  `scan_en` at 0, so it does not see state that both leave unset, nor
  shifting.
* The power figures rest on the workload alone and on the macros'
  estimates, and the power estimates by which the level's settings were
  judged overstate the logic (27.76 mW for release 1.3's cells, against
  sign-off's 24.41 mW), so only their differences were used.
* Grade 7500's constraint audit took about four hours a mode with a second
  sign-off beside it (run 14) and 128 minutes for release 1.1.1 (run 30); its
  patience is 24. The compact outline's took about two hours (runs 17, 18),
  the later levels' about 2.5, and release 1.3.1's 57 minutes (run 30).
* The metal revision's patch is 78 spares (84 in release 1.3.1), against the
  plan's estimate of about 50: the lane flops have only an inverted output, and a mapping onto
  NAND2, NOR2 and inverters needs the true value of most of them. The ECO
  stage's repeat of the router's retry on pins without an access point is
  the same as that of `flow/eco.tcl`, which belongs to the released flow and
  was not changed.
* DRC is judged on sign-off's sample of windows (three draws of 52 of 260
  were clean, and three of 44 of 216 on the compact outline in run 17). The
  flow's deck on the whole die did not finish: it was stopped after 88
  minutes at 20 GB, before the metal and via rules.
* The register-file macros have typical timing views only (10% derate) and no
  layout; their timing, power and IR figures are estimates, and the GDS holds
  them as black boxes.
* Two mutants survive (bank read enable stuck at 1, and a hold-off load on
  every read); each changes nothing at the ports, which `make mutant-proofs`
  proves on `rtl/`, on the patched copies of releases 1.3 and 1.4, and on
  the age-out fix's copies of releases 1.0 and 1.3.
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
| `make ci` | The test command: sign-off of the design, bench, coverage and mutants, synthesis and layout through global placement with the floorplan check, the equivalence check of that netlist, the early sign-off of its constraints and taps, the self-tests of the project's checks, the early checks of grade 7500 and of the compact outline, the lock, design and bench of the metal revision and of the power recovery, and the age-out fix's copy, test, self-test and the lock, design and bench of releases 1.0.1 and 1.3.1 |
| `make place` | Synthesis, floorplan, scan insertion and placement |
| `make final gds` | Clock tree, repair, routing, the ECO stage, fill, extraction and the GDS |
| `make views` | The hand-off views in `build/views`: GDS, LEF abstract, Liberty per corner (each checked against the flat block), netlist, SPEF per corner and SDC per mode; `make views-commit` copies the abstract and the models into `views/` |
| `make signoff` | The whole layout and the views, the project's own checks, and the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release` pass through) |
| `make feed-points-LEVEL`, `make check-feed-points-LEVEL` | The supply feed points at the outer strap ends, which each level's sign-off configuration includes from `signoff/feed/`, written from the level's layout, and their check against it |
| `make signoff-7500`, `make signoff-compact`, `make signoff-compact-eco`, `make signoff-compact-lp` | The layout, views, own checks and whole `signoff run` of each later level, in its own folder of `build/`. The release notes give each level's other commands |
| `make tree-fix`, `make signoff-isq_fix`, `make signoff-isq_7500_fix`, `make signoff-isq_compact_fix`, `make signoff-isq_compact_eco_fix` | The copy of the project in `build/fix` with the age-out fix's patches, and each fixed level's layout by its release's own targets in the copy, views, own checks, feed points, age-out test and whole `signoff run`. The release notes give the other commands |
| `make mutant-proofs` | The proofs that the two surviving mutants change nothing at the ports (outside CI) |
| `make model` | The Murphi models of the replay and eviction rules (outside CI; needs the Debian package rumur) |

Every result is rebuilt from the committed files; nothing under `build/` is
kept except the views in `views/`, which sign-off holds to a rebuild.
