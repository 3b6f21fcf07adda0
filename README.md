# Daylesford-ISQ

Daylesford-ISQ is the integer issue scheduler, with a register-file cache, of
one big core. It takes up to four renamed micro-ops a cycle from rename on the
west edge, holds them in four issue queues of 16 entries, reads their operands
from a 16-entry register cache in flip-flops or from a four-bank main register
file (four 64 x 64 macros), and issues up to four ops a cycle with their
operands and 92-bit payloads (eight 32 x 46 macros) to the ALUs on the east
edge. Four writeback ports return results from the east. The block, `isq`, is
one flat level on ASAP7 with the metal stack cut to M1 to M7, at 850 MHz.

<img src="runs/isq_final.png" width="300" alt="Routed layout of isq">

The specification is [doc/plan.rst](doc/plan.rst), the ports, settings and
conflict outcomes are in [doc/interface.rst](doc/interface.rst), and the review
findings with their tests are in [doc/design_review.rst](doc/design_review.rst).
Runs are recorded in [runs/](runs/runs.rst).

## Targets and results

Figures are from run 07 (RTL of commit 1356fe1, layout rebuilt from it) unless
the row says otherwise. Run 07 is `signoff run` without the four audit checks;
run 06, on the RTL before the arbiter change, is the last whole run. **The
block is not signed off**: the static IR drop, six DRC markers and the
constraint audit are open, and each stands in `signoff/pending`.

| Target | Limit | Measured | By | Status |
|---|---|---|---|---|
| Clock, mode func | 1176 ps at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty | setup slack +68.5 ps | sign-off slack, run 07 | met |
| Hold, both modes | SS and FF, 10 ps uncertainty | +6.8 ps at FF | sign-off slack, run 07 | met |
| Scan shift, mode shift | 100 MHz | setup +5.74 ns at SS, hold +6.8 ps; 8 chains shift every pattern | sign-off slack, own scan check, run 07 | met |
| Port budgets | disp 530 ps, wb 640 ps, iss 470 ps | all paths met in both modes | sign-off slack, run 07 | met |
| Issue rate | at least 4000 per 1000 cycles | 4000 | bench workload | met |
| Dispatch-to-issue latency | at most 6 cycles | 5 | bench workload | met |
| Instances | planned 50,000, at most 100,000 | 57,296 synthesized (QUEUE_DEPTH 16), 72,917 placed with scan, taps aside | sign-off size, run 07 | met |
| Utilization at the floorplan | 46% | 46.06% (52.0% after routing, sign-off's count) | own utilization check, run 07 | met |
| Outline | 1.5 : 1 | die 127.602 x 191.430 um, core 123.282 x 187.110 um | floorplan, run 07 | met |
| Routing layers | M1 to M7, nothing above | no shape on M8, M9, V7, V8, V9 or Pad | own GDS layer check, sign-off routing, run 07 | met |
| Grid track share | at most 30% on M6 and M7 | 9.80% and 16.41% | own grid check, run 07 | met |
| SLVT share | at most 25% of cells | 5.77% | own SLVT check, run 07 | met |
| Static IR drop | at most 3% per rail | VDD 16.2%, VSS 12.6% at 42.5 mW | sign-off ir, run 07 | **open** |
| DRC | no class beyond a stock block's | 6 markers of V1.S.3 | sign-off drc, run 07 | **open** |
| LVS, routing, antennas | clean | clean, 0 router markers | sign-off lvs, routing, run 07 | met |
| Clock tree, constraints | sign-off clocks, sdc, constrained, exceptions | audit timed out at 60 minutes (run 06); early run passes sdc, constrained, exceptions | sign-off, run 06; CI | **open** |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 | pass; 100% and 100%; 29 of 30 and 18 of 20 | sign-off, run 07 | met |
| Gate-level simulation, equivalence | every run on both netlists; proved | pass; proved | sign-off gatesim, equiv, rtl, run 07 | met |
| Four-state reset | no control output unknown | none | own reset check, run 07 | met |

## RTL freeze

The RTL is frozen at commit 1356fe1. The die is 127.602 x 191.430 um
(24,427 um2) and the core 123.282 x 187.110 um (23,067 um2), which the 46%
utilization gives. From here on an RTL change needs a reason from a report, a
review or a failing test, and coverage runs in CI.

## Open items

* Static IR drop: the grid is fed only at both ends of each M7 strap, and the
  drop is five times the limit. The straps can widen within the track share;
  the feed points need agreeing with the chip grid.
* DRC: six V1.S.3 markers in the windows checked. The grid's V1 rail stacks
  end their M2 pad 2 nm past the cuts, so cell V1s beside them break the
  corner spacing; the grid script must extend the M2 landing.
* The constraint audit of sign-off (clocks, sdc, constrained, exceptions)
  traces each of the 1,732 ports on its own after the clock tree and needs
  about 90 minutes a mode, longer than the time-out of run 06; the patience is
  now raised. The early run in CI checks the same constraints with ideal
  clocks, and the flow's clock report gives the clock-pin slew (49.0 ps at the
  slow corner against the 60 ps limit at the typical one).
* Hand-off views are built by `make views` and not yet compared with
  committed copies.

## Building

The build needs the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, KLayout, Verilator, Python 3, and the `signoff` command, which is the
project's sign-off and a required tool. The team's synthesis, layout,
simulation and equivalence tools, their versions and the step that each runs
are listed in [tools/README.rst](tools/README.rst). Make `build/` a link to a
scratch folder before the first build.

| Command | What it does |
|---|---|
| `make ci` | The test command: sign-off of the design, bench and mutants, synthesis and layout through global placement with the floorplan check, the equivalence check of that netlist, and the early sign-off of its constraints and taps |
| `make place` | Synthesis, floorplan, scan insertion and placement |
| `make final gds` | Clock tree, repair, routing, extraction and the GDS |
| `make views` | The hand-off views: GDS, LEF abstract, Liberty per corner, netlist, SPEF and SDC |
| `make signoff` | The whole layout from a clean checkout, the whole `signoff run`, and the project's own checks |
| `make model` | The Murphi models of the replay and eviction rules (outside CI; needs the Debian package rumur) |

Every result is rebuilt from the committed files; nothing under `build/` is
kept.
