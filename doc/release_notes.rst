Release notes
=============

Daylesford-ISQ, the integer issue scheduler ``isq``, has one level for each
release. Release 1.0 is the block at 850 MHz. Each later release adds a level
beside it, and the earlier levels stay as they are. The runs that these notes
name are recorded in `Runs <../runs/runs.rst>`_.

Static IR drop of releases 1.0 to 1.3
-------------------------------------

Releases 1.0 to 1.3 and their age-out fixes, releases 1.0.1 to 1.3.1, have
release 1.0's grid. Their supply pins are the M7 straps alone, and their M6
straps end inside the die, so the chip's grid can meet them only at the M7
straps' north and south ends. Fed there, each of these levels drops three to
four times its limit of 3%, so none of them is signed off, and
``signoff/pending`` lists the misses. Release 1.4 has a grid of its own and
meets the limit.

.. list-table::
   :header-rows: 1

   * - Release
     - VDD
     - VSS
     - Workload power
     - Run
   * - 1.0
     - 11.05% (77.4 mV)
     - 10.28% (72.0 mV)
     - 42.5 mW
     - 28
   * - 1.1
     - 12.21% (85.4 mV)
     - 11.35% (79.5 mV)
     - 47.1 mW
     - 28
   * - 1.2
     - 9.45% (66.2 mV)
     - 9.65% (67.5 mV)
     - 42.3 mW
     - 28
   * - 1.3
     - 9.46% (66.2 mV)
     - 9.66% (67.6 mV)
     - 42.38 mW
     - 28
   * - 1.0.1
     - 11.52% (80.7 mV)
     - 10.54% (73.8 mV)
     - 42.0 mW
     - 29
   * - 1.1.1
     - 12.71% (88.9 mV)
     - 11.63% (81.4 mV)
     - 46.4 mW
     - 29
   * - 1.2.1
     - 9.38% (65.7 mV)
     - 9.93% (69.5 mV)
     - 41.8 mW
     - 29
   * - 1.3.1
     - 9.39% (65.7 mV)
     - 9.94% (69.6 mV)
     - 41.9 mW
     - 29

The figures are from ``signoff run --only ir`` or a whole sign-off on each
level's layout, with the feed points of ``signoff/feed/``, one at each outer
end of an M7 strap.

Release 1.0
-----------

Release 1.0.1, its age-out fix, replaces release 1.0 (see "Releases 1.0.1 to
1.3.1, age-out fix"). Its IR drop is given in "Static IR drop of releases
1.0 to 1.3".

Release 1.0 is commit 20882d6. A ``make signoff`` from a clean checkout of that
commit gave SIGNOFF PASS with every own check passing (run 09), and
``signoff run signoff/isq.toml --release`` on the same build gave SIGNOFF PASS,
30 checks passed, with the same figures (run 10), with the IR feed of that
time. Later commits change documents, records, make targets,
the proofs of the surviving mutants, the project's clock insertion check and
the speed grade's files, not release 1.0's design, constraints, layout flow or
sign-off limits. Of release 1.0's own scripts, the grid script gained one log
line (its DEF is unchanged) and the view scripts read the functional
constraints from a setting, so that the grade can give its own. The views that
they rebuild are byte for byte the committed ones, which run 13 checked again
from a clean checkout. For the compact outline, the floorplan, macro and scan
stitch scripts gained branches that only the derivative's settings take (the
spare cells' area, the east strip's width from its logic, and spare flops
left out of the chains), and the placement report prints each region's
density and the gcell usage of each layer. Release 1.0's final DEF is byte
for byte the same after them (runs 15 and 16). The grid script later gained
settings for the straps' extent, the supply pin layers and the macro grid's
halo, which only release 1.4 changes, and the sign-off configuration gained
the feed points at the supply pins' strap ends. Releases 1.0 to 1.3's final
DEFs are byte for byte the same after that change (runs 25 and 28).

The release's targets against its measured results, its picture and its
commands are in the `README <../README.md>`_.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 1356fe1. The die is 127.602 x 191.430 um
(24,427 um2, within the locked outline goal of 24,430 um2) and the core
123.282 x 187.110 um (23,067 um2), which the 46% utilization gives. From here
on an RTL change needs a reason from a report, a review or a failing test, and
goes in as an ECO. The ECO is the scripted stage ``flow/eco.tcl`` on the routed
database, between routing and the final stage.

Release 1.1, speed grade 7500
-----------------------------

Release 1.1.1, its age-out fix, replaces release 1.1 (see "Releases 1.0.1 to
1.3.1, age-out fix"). Its IR drop is given in "Static IR drop of releases
1.0 to 1.3".

Grade 7500 is the same block closed at 937.5 MHz (1066 ps), for a chip that
pairs the core with LPDDR5X-7500 memory and keeps the fabric bridge at 1:1. It
has release 1.0's RTL, netlist, floorplan, ports and abstract, and the same
interface budgets in absolute time. Its layout is release 1.0's routed layout
after three rounds of the ECO stage at the grade's clock, which swapped about
2,700 cells to a faster threshold flavour, resized about 560 and added 81
buffers (run 12). ``make signoff-7500`` builds and signs it off in
``build/7500``, and ``signoff/isq_7500.toml`` is its configuration. The section
"Speed grade 7500" of the specification gives its budgets and what it may
change, and the integration notes list the grade's views.

.. image:: ../runs/isq_7500_final.png
   :width: 300px
   :alt: Routed layout of isq, grade 7500

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run 12, a whole ``make signoff-7500 SIGNOFF_FLAGS=--record``
from a clean checkout of commit 4695cd9, unless the row says otherwise.
That run gave SIGNOFF PASS (30 checks passed) with the IR feed of that time,
and every check of the project's own passed on the grade's layout. Fed at the
ends of its M7 supply pins, the grade misses the IR limit (run 28), so it is
not signed off under this checkout's configuration. Its figures
stand in ``runs/signoff.csv`` under ``isq_7500``. The release bars on the
grade's build passed in run 14 (see "Release" below).

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 20 10

   * - Target
     - Limit
     - Measured
     - By
     - Status
   * - Clock, mode func
     - 1066 ps at SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty
     - setup slack +15.3 ps
     - sign-off slack, run 12
     - met
   * - Hold, both modes
     - SS and FF, 10 ps uncertainty
     - +8.5 ps at FF
     - sign-off slack, run 12
     - met
   * - Scan shift, mode shift
     - 100 MHz
     - setup +5.72 ns at SS; 8 chains shift every pattern
     - sign-off slack, own scan check, run 12
     - met
   * - Port budgets
     - disp 530 ps, wb 640 ps, iss 470 ps, as in release 1.0
     - all port paths met in both modes; port registers within 21.2 ps of the mean arrival (own clock check)
     - sign-off slack, own clock insertion check, run 12
     - met
   * - Frozen abstract
     - ports, pin shapes, pin order and outline of release 1.0's final layout
     - unchanged; the abstract written from the grade's layout equals ``views/isq.lef``
     - sign-off frozen, own comparison in ``make views-7500``, run 12
     - met
   * - Clock tree
     - clock-pin slew at most 60 ps at TT
     - 26.6 ps; port registers within 19.1 ps of the mean arrival at SS; mean flop insertion 231.0 ps at SS (own check)
     - sign-off clocks, own clock insertion check, run 12
     - met
   * - Constraints
     - sign-off sdc, constrained, exceptions
     - pass; the audit took 219 minutes a mode on a loaded machine, near its 240-minute limit
     - sign-off, run 12
     - met
   * - Issue rate, latency
     - at least 4000 per 1000 cycles, at most 6 cycles
     - 4000, 5
     - bench workload at 1066 ps, run 12
     - met
   * - Static IR drop
     - at most 3% per rail, fed at the ends of the M7 supply pins, macros at 2.21 and 1.11 mW
     - VDD 12.21%, VSS 11.35% at 47.1 mW (macro powers are estimates)
     - sign-off ir, run 28
     - missed
   * - SLVT share
     - at most 25% of cells
     - 11.66% (8.89% in release 1.0)
     - own SLVT check, run 12
     - met
   * - Grid share, layers, utilization
     - as release 1.0
     - 10.19% and 16.41%; nothing above M7; 46.06% at the floorplan
     - own checks, run 12
     - met
   * - DRC, LVS, routing
     - as release 1.0
     - none in 52 of 260 windows; clean
     - sign-off drc, lvs, routing, run 12
     - met
   * - Bench, gate-level simulation, equivalence
     - pass at 1066 ps; proved
     - pass; proved
     - sign-off bench, gatesim, equiv, rtl, run 12
     - met
   * - Mutants
     - as release 1.0
     - the same two survivors, proved harmless
     - sign-off mutants, run 12
     - met
   * - Hand-off views
     - rebuilt models equal the committed ones
     - three Liberty files equal; each model no more than 1 ps better than the grade's flat layout
     - sign-off rebuilt, own model check, run 12
     - met

CI validates the grade's configuration, signs off its design, bench and lock
(the bench at 1066 ps), and runs the early sign-off of the grade's
constraints on release 1.0's placed design. It leaves the grade's layout,
timing, power, IR drop, DRC, LVS, views and the constraint audit on the routed
layout to ``make signoff-7500``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final-7500``
     - Speed grade 7500: the three ECO rounds on a copy of release 1.0's routed database, fill, extraction, GDS and picture in ``build/7500``
   * - ``make views-7500``
     - The grade's views in ``build/7500/views``, its abstract compared with ``views/isq.lef``; ``make views-commit-7500`` copies its models into ``views/7500``
   * - ``make paths-release-7500``, ``make paths-7500``
     - Failing endpoints by class at 1066 ps, on release 1.0's layout and on the grade's
   * - ``make signoff-7500``
     - The grade's layout, views, own checks and whole ``signoff run signoff/isq_7500.toml``

Release
~~~~~~~

Release 1.1's design, flow and sign-off files are those of commit 4695cd9. It
adds speed grade 7500 to release 1.0, which stays as it was. A ``make signoff
SIGNOFF_FLAGS=--release`` of release 1.0 from a clean checkout of commit
4695cd9 gave SIGNOFF PASS, 30 checks passed, with figures equal to runs 09 and
10 (run 13). A ``make signoff-7500 SIGNOFF_FLAGS=--record`` of the grade from a
clean checkout of the same commit gave SIGNOFF PASS, 30 checks passed (run
12), and its figures match the table above. A ``make signoff-7500
SIGNOFF_FLAGS=--release`` from a clean checkout of commit 4b27a7a (the same
grade files, with the locked limits of the compact outline) gave SIGNOFF PASS,
31 checks passed, with the figures of run 12 (run 14). **Release 1.1 is
released**, because both levels pass the release bars. The grade's constraint
audit took about 248 minutes in mode func and 233 in mode shift there, so its
configuration now has a patience of 24 for later runs. Later commits change
only documents, records, that patience and the grade's recorded figures.

Release 1.2, compact outline
----------------------------

Release 1.2.1, its age-out fix, replaces release 1.2 (see "Releases 1.0.1 to
1.3.1, age-out fix"). Its IR drop is given in "Static IR drop of releases
1.0 to 1.3".

The compact outline is release 1.0's RTL and synthesized netlist at 850 MHz,
laid out again in a die of 114.480 x 171.720 um (19,658 um2, 80.5% of release
1.0's) for the smaller slot of a cost-down core. It keeps release 1.0's
ports, pin edges and pin order, clock, constraints and grid, carries 54 groups
of spare cells for metal-only fixes, and has an abstract and timing models of
its own in ``views/compact/``. ``make signoff-compact`` builds and signs it off
in ``build/compact``, and ``signoff/isq_compact.toml`` is its configuration.
The section "Compact outline" of the specification gives its budgets, sizes,
floorplan and spare cells, and the integration notes list its views, pins and
spare cells. The planned floorplan met the die target in the first attempt
and routed without overflow or router markers (run 15).

.. image:: ../runs/isq_compact_final.png
   :width: 270px
   :alt: Routed layout of isq, compact outline

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run 17, the clean checkout of commit 634b45a whose ``make
signoff-compact SIGNOFF_FLAGS=--record`` built the derivative with its views,
ran the own checks and gave **SIGNOFF PASS** (30 passed) with the IR feed of
that time, from run 15 for the densities and the congestion, on a layout that
is byte for byte the same, and from run 28 for the IR drop fed at the ends
of its M7 supply pins, under which the level misses 3%.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 20 10

   * - Target
     - Limit
     - Measured
     - By
     - Status
   * - Die
     - at most 19,750 um2, 1.5 : 1
     - 114.480 x 171.720 um (19,658 um2), aspect 1.5000
     - floorplan stage, run 17
     - met
   * - Utilization at the floorplan
     - 58%, spare cells included
     - 57.97%
     - own utilization check, run 17
     - met
   * - Region densities at placement
     - 0.62 west and east of the macros
     - 0.621 west, 0.644 in the macro column, 0.614 in the east strip
     - placement report, run 15
     - met
   * - Routing
     - no overflow, clean detailed route
     - no overflow on any layer, 0 router markers; the ECO stage changed nothing
     - flow, runs 15 to 17
     - met
   * - Clock, mode func
     - 1176 ps at SS, 5% OCV, 35 ps setup uncertainty
     - setup slack +58.4 ps (release 1.0: +58.1)
     - sign-off slack, run 17
     - met
   * - Hold
     - SS and FF, 10 ps uncertainty
     - +12.3 ps at FF
     - sign-off slack, run 17
     - met
   * - Ports and pin order
     - release 1.0's ports, pin edges and order
     - unchanged against release 1.0's final layout; the abstract lists the pins in release 1.0's order
     - sign-off frozen and own floorplan check, run 17
     - met
   * - Spare cells
     - groups at most 20 um apart, inputs tied, outputs open, no spare flop in a chain
     - 54 groups, 18.6, 15.0 and 14.3 um apart; all tied and open; 8,529 of 8,529 logic flops in the chains
     - own spare cell and chain checks, run 17
     - met
   * - Grid track share
     - at most 30% on M6 and M7
     - 10.42% and 16.27%
     - own grid check, run 17
     - met
   * - SLVT share
     - at most 25% of cells
     - 7.29%
     - own SLVT check, run 17
     - met
   * - Routing layers
     - nothing above M7
     - no shape on M8, M9, V7, V8, V9 or Pad
     - own GDS layer check, run 17
     - met
   * - Scan shift, four-state reset
     - every chain shifts; no control output unknown
     - pass, RTL and netlist
     - own scan and reset checks, run 17
     - met
   * - Hand-off views
     - rebuilt views equal the committed ones
     - LEF and three Liberty files equal; each model within 1 ps of the flat layout
     - sign-off rebuilt and own model check, run 17
     - met
   * - Static IR drop
     - at most 3% per rail, fed at the ends of the M7 supply pins
     - VDD 9.45%, VSS 9.65% at 42.3 mW (release 1.0: 11.05% and 10.28% at 42.5 mW; macro powers are estimates)
     - sign-off ir, run 28
     - missed
   * - DRC, LVS, routing
     - as release 1.0
     - none in 44 of 216 windows, nor in two more draws of 44; clean
     - sign-off drc, lvs, routing, run 17
     - met
   * - Bench, gate-level simulation, equivalence
     - pass; proved
     - pass on the RTL and both netlists, 4000 ops a 1000 cycles, latency 5; proved
     - sign-off bench, gatesim, equiv, rtl, run 17
     - met
   * - Wire length, cell area
     -
     - 689,276 um and 10,349 um2 (release 1.0: 731,749 um and 10,046 um2)
     - sign-off, run 17
     - measured
   * - Constraint audit, clock tree, coverage, mutants
     - sign-off clocks (clock-pin slew, port register skew), sdc, constrained, exceptions, coverage, mutants
     - all pass; the audit took about 113 minutes for shift and 118 for func; release 1.0's two surviving mutants, proved harmless
     - sign-off, run 17
     - met
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; figures recorded
     - ``make signoff-compact SIGNOFF_FLAGS=--record``, run 17
     - met
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 31 passed, figures equal to the record
     - ``signoff run signoff/isq_compact.toml --release`` on run 17's build, run 18
     - met

CI validates the derivative's configuration, runs its flow through global
placement with the floorplan check (58% at the floorplan, pins, macros,
chains), the utilization and spare cell checks with the spare cell check's
self-test, and the early sign-off of its constraints and taps on the placed
design. It leaves the derivative's clock tree, routing, timing, power, IR
drop, DRC, LVS, views, bench on its netlists and the constraint audit on the
routed layout to ``make signoff-compact``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final-compact``
     - Compact outline: release 1.0's netlist laid out in the compact die with the spare cells, from the floorplan to fill, extraction, GDS and picture in ``build/compact``
   * - ``make place-report-compact``
     - The derivative's placed timing, the density of each region, the gcell usage of each layer and the placed picture
   * - ``make check-floorplan-compact``
     - The floorplan and scan check of the placed derivative at its 58% target
   * - ``make views-compact``
     - The derivative's views in ``build/compact/views``, with its own abstract; ``make views-commit-compact`` copies the abstract and models into ``views/compact``
   * - ``make signoff-compact``
     - The derivative's layout, views, own checks (the spare cell check among them) and whole ``signoff run signoff/isq_compact.toml``

Release
~~~~~~~

Release 1.2's design, flow and sign-off files are those of commit 634b45a. It
adds the compact outline to releases 1.0 and 1.1, which stay as they are.
Clean checkouts with the derivative's changes rebuilt release 1.0's final DEF
byte for byte (SHA-256 8c5021c8..., runs 15 to 17), and the grade's as well
(32669dd1..., run 15). A ``make signoff-compact SIGNOFF_FLAGS=--record`` from a
clean checkout of commit 634b45a gave SIGNOFF PASS, 30 checks passed, with
the figures of the table above (run 17), and ``signoff run
signoff/isq_compact.toml --release`` on that build gave SIGNOFF PASS, 31
checks passed, with the same figures (run 18). **Release 1.2 is released.**
The sign-off takes the record and the release bars only in separate runs.

Release 1.3, metal revision with dispatch throttle
--------------------------------------------------

Release 1.3.1, its age-out fix, replaces release 1.3 (see "Releases 1.0.1 to
1.3.1, age-out fix"). Its IR drop is given in "Static IR drop of releases
1.0 to 1.3".

The metal revision is the compact outline's routed layout with a dispatch
throttle for the chip's power manager, made from 78 of its spare cells by
wires and vias alone. Register 6 of the configuration packets selects which
phases of a four-cycle window may take a group from rename. Value 0 allows
every phase and behaves as release 1.2, and value 3 allows one. The RTL and
bench changes are patches in ``eco/``, which make applies to copies in
``build/compact_eco``, so ``rtl/`` and ``tb/`` stay as they are. The ECO stage
(``flow/throttle_eco.tcl``) copies the cones of the four new flops and of the
allow signal from a synthesis of the patched RTL onto the nearest free
spares, ANDs the allow signal into the ``disp_ready`` flop's D net, and routes
only the nets that changed. ``make signoff-compact-eco`` builds and signs it
off, and ``signoff/isq_compact_eco.toml`` is its configuration. The
specification's section "Metal revision: dispatch throttle" gives the
function cycle by cycle and the patch, and the integration notes give the
views, how to set the throttle and the spares left free.

.. image:: ../runs/isq_compact_eco_patch.png
   :width: 270px
   :alt: Nets routed again and used spare cells of the metal revision

Targets and results
~~~~~~~~~~~~~~~~~~~

The picture shows the nets routed again and the used spares over the die
(run 19's layout, whose DEF run 20 rebuilt byte for byte). Figures are from
run 20, the clean checkout of commit ddc8c42 whose ``make signoff-compact-eco
SIGNOFF_FLAGS=--record`` built the revision with its views, ran the own checks
and gave **SIGNOFF PASS** (30 passed) with the IR feed of that time, from run
19 for the patch's own paths, on the same layout, and from run 28 for the IR
drop fed at the ends of its M7 supply pins, under which the revision misses
3%.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 20 10

   * - Target
     - Limit
     - Measured
     - By
     - Status
   * - Metal only
     - no cell added, removed, moved or resized, fill included; ports, pins, pin order, outline, clock tree kept
     - 0 cells added, removed, moved or resized; every ``[frozen]`` item unchanged against release 1.2's final DEF; no exception listed
     - sign-off frozen, run 20
     - met
   * - Patch
     - the cones of the four new flops and the allow net, on spare cells
     - 78 spares (26 NOR2, 26 INV, 15 NAND2, 7 AO22, 4 SDFH) in 19 groups; 151 nets routed again; 0 router markers
     - ECO stage, run 19; sign-off frozen and routing, run 20
     - met
   * - Equivalence
     - the layout equals the patched RTL's synthesis
     - proved, registers paired without a rename; ``rtl`` proved against the patched RTL
     - sign-off equiv, rtl, run 20
     - met
   * - Throttle rate
     - 240 to 250 groups per 1000 cycles at value 3
     - 250
     - bench ``throttle_rate``, sign-off goals, run 20
     - met
   * - Issue rate, latency at throttle 0
     - at least 4000 per 1000 cycles; at most 6 cycles
     - 4000; 5
     - bench workload, run 20
     - met
   * - Bench, coverage, mutants
     - twelve runs pass on the RTL and both netlists; 90% lines and branches; 26 of 30 and 14 of 20
     - pass; 100% and 100%; 29 of 30 and 19 of 20 (release 1.0's two survivors)
     - sign-off bench, gatesim, coverage, mutants, run 20
     - met
   * - Clock, mode func
     - 1176 ps at SS, 5% OCV, 35 ps setup uncertainty
     - setup slack +58.5 ps (release 1.2: +58.4)
     - sign-off slack, run 20
     - met
   * - Hold
     - SS and FF, 10 ps uncertainty
     - +12.3 ps at FF (release 1.2: +12.3); least on a new path 16.7 ps (chain link), phase feedback 78 ps
     - sign-off slack, run 20; ECO stage, run 19
     - met
   * - Scan
     - full scan; the new flops in a chain
     - 8,533 of 8,533 scan flops in eight chains, the four new ones in chain 4 (1,070 flops); every chain shifts
     - own chain, floorplan and scan shift checks, run 20
     - met
   * - Spare cells
     - used spares are logic, the rest tied and open
     - 78 used with every input on logic and every output read; the other 516 gates and flops on the 108 tie cells, outputs open
     - own spare cell check, run 20
     - met
   * - Static IR drop
     - at most 3% per rail, fed at the ends of the M7 supply pins
     - VDD 9.46%, VSS 9.66% at 42.38 mW (macro powers are estimates)
     - sign-off ir, run 28
     - missed
   * - Grid track share, SLVT share, layers
     - at most 30%; at most 25%; nothing above M7
     - 10.42% and 16.27%; 7.29%; no shape above M7
     - own checks, run 20
     - met
   * - Four-state reset
     - no control output unknown
     - none, patched RTL and netlist
     - own reset check, run 20
     - met
   * - DRC, LVS, routing
     - as release 1.2
     - none in 44 of 216 windows, nor in two more draws of 44; clean
     - sign-off drc, lvs, routing, run 20
     - met
   * - Hand-off views
     - the abstract equals release 1.2's; rebuilt models equal the committed ones
     - abstract equal to ``views/compact/isq.lef``; three models equal and each within 1 ps of the flat layout
     - sign-off rebuilt, own model check, run 20
     - met
   * - Wire length
     -
     - 691,956 um (release 1.2: 689,276 um)
     - sign-off, run 20
     - measured
   * - Constraint audit, clock tree
     - sign-off clocks, sdc, constrained, exceptions
     - all pass; the audit took about 156 minutes a mode
     - sign-off, run 20
     - met
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; figures recorded
     - ``make signoff-compact-eco SIGNOFF_FLAGS=--record``, run 20
     - met
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 31 passed, figures equal to the record
     - ``signoff run signoff/isq_compact_eco.toml --release`` on run 20's build, run 21
     - met

CI applies the patches, validates the revision's configuration and runs its
lock, design and bench checks (the twelve runs on the patched RTL). It leaves
the revision's coverage and mutants, the two syntheses, the ECO stage,
routing, timing, power, IR drop, DRC, LVS, equivalence, the frozen check,
the views and the project's layout checks to ``make signoff-compact-eco``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final-compact-eco``
     - Metal revision: the patches of ``eco/`` applied to copies of ``rtl/`` and ``tb/``, the two syntheses of the patched RTL, the ECO stage on a copy of release 1.2's final database, the final stage, GDS and pictures in ``build/compact_eco``
   * - ``make views-compact-eco``
     - The revision's views in ``build/compact_eco/views``, its abstract compared with ``views/compact/isq.lef``; ``make views-commit-compact_eco`` copies its models into ``views/compact_eco``
   * - ``make signoff-compact-eco``
     - The revision's layout, views, own checks (used and free spares, chains with the new flops, their self-tests, the floorplan check) and whole ``signoff run signoff/isq_compact_eco.toml``

Release
~~~~~~~

Release 1.3 adds the metal revision to releases 1.0 to 1.2, which stay as
they are. The folders ``rtl/`` and ``tb/`` are unchanged, run 20's clean
checkout rebuilt release 1.2's final DEF byte for byte (5208abeb...), and
``make final final-7500`` in a clean checkout of commit 481ba46 rebuilt release
1.0's (8c5021c8...) and the grade's (32669dd1...) byte for byte beside it. A
``make signoff-compact-eco SIGNOFF_FLAGS=--record`` from a clean checkout of
commit ddc8c42 gave SIGNOFF PASS, 30 checks passed, with the figures of the
table above (run 20), and ``signoff run signoff/isq_compact_eco.toml
--release`` on that build gave SIGNOFF PASS, 31 checks passed, with the same
figures (run 21). **Release 1.3 is released.** Later commits change
documents, records, a comment of the ECO stage, the patch picture's make rule
and the spare cell check's code (same verdicts on both compact layouts), not
the revision's patches, stage scripts, constraints or sign-off configuration.

Release 1.4, power recovery of the compact outline
--------------------------------------------------

The power recovery is release 1.3's function, the dispatch throttle
included, laid out anew in the compact outline's base layers at lower power,
in release 1.3's slot. A power patch (``eco/power_rtl.patch``, applied by
make after the throttle's patches to copies in ``build/compact_lp``) puts the
idle queue entries' state, the status table and the two-read register
behind 100 new clock gates. The age-out patch (``eco/ageout_rtl.patch``)
makes each pick compare the age-out count with the limit of its own cycle,
and a bench patch
(``eco/ageout_bench.patch``) adds its test. The layout keeps release 1.2's
die, floorplan, signal pins and spare groups, with a grid of its own sized
for the feed at the die's edges: M6 and M7 straps of 0.544 um every 5.12 um
for each net, run out to the edges and all of them supply pins. Its stages
price the workload's power in placement and repair, aim the clock tree at a
slew nearer its limit, give setup slack beyond the margin back as smaller
cells, repair hold to a margin of 10 ps, and the ECO stage repairs hold at
the fast corner to 8 ps after routing. ``make
signoff-compact-lp`` builds and signs it off, and
``signoff/isq_compact_lp.toml`` is its configuration. The specification's
section "Power recovery of the compact outline" gives the measured breakdown,
the levers and the new gates, and the integration notes give the views.

.. image:: ../runs/isq_compact_lp_final.png
   :width: 270px
   :alt: Routed layout of the power recovery level

Targets and results
~~~~~~~~~~~~~~~~~~~

Figures are from run 26, the clean checkout of commit 085afc3, whose ``make
signoff-compact-lp SIGNOFF_FLAGS=--record`` built the level with its views,
ran the own checks, the port comparison and the age-out test, and gave
**SIGNOFF PASS** (30 passed), and whose ``make power-report-compact_lp`` compared
its power with release 1.3's.

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 20 10

   * - Target
     - Limit
     - Measured
     - By
     - Status
   * - Power on the workload
     - at most 40.2 mW
     - 40.08 mW (release 1.3: 42.38 mW)
     - sign-off power, run 26
     - met
   * - Leakage at SS, 0.63 V, 100 C on the workload
     - no higher than release 1.3's
     - 2.286 mW, of which 0.740 mW in the cells (release 1.3: 2.318 and 0.772)
     - own leakage comparison, run 26
     - met
   * - Slot of release 1.3
     - release 1.3's ports, signal pins, pin order and outline
     - every ``[frozen]`` item unchanged against release 1.3's final DEF; the abstract is the level's own (``views/compact_lp/isq.lef``), with the new supply pins
     - sign-off frozen and rebuilt, run 26
     - met
   * - Function
     - release 1.3's at every port in every cycle, with the age-out mend in both
     - 1,000,081 cycles compared, 306 resets, every setting value, 0 mismatches; the self-test fails on a planted wrong enable
     - own port comparison, run 26
     - met
   * - Age-out limit in traffic
     - the specification's section "Pick"
     - the five rounds of the age-out change test pass; all five fail on a copy without the mend
     - ``make check-ageout``, ``make selftest-ageout``, sign-off bench (config run), run 26
     - met
   * - Equivalence
     - the layout equals the patched RTL's synthesis
     - proved; ``rtl`` proved against the patched RTL
     - sign-off equiv, rtl, run 26
     - met
   * - Issue rate, latency, throttle rate
     - at least 4000 per 1000 cycles, at most 6 cycles; 240 to 250 groups at value 3
     - 4000; 5; 250
     - bench, sign-off goals, run 26
     - met
   * - Bench, coverage, mutants
     - twelve runs pass on the RTL and both netlists; 90% lines and branches; 26 of 30 and 14 of 20
     - pass; 100% and 100%; 29 of 30 and 19 of 20, release 1.0's two survivors, proved harmless on the patched copy
     - sign-off bench, gatesim, coverage, mutants, run 26; ``make mutant-proofs``
     - met
   * - Clock, mode func
     - 1176 ps at SS, 5% OCV, 35 ps setup uncertainty
     - setup slack +49.7 ps (release 1.3: +58.5); the age-out compare's paths +78.6 ps at the flow's extraction
     - sign-off slack, run 26; ``make timing-ageout-compact_lp``
     - met
   * - Hold
     - SS and FF, 10 ps uncertainty
     - +4.7 ps at FF (release 1.3: +12.3)
     - sign-off slack, run 26
     - met
   * - Clock gates and tree
     - full scan; every new gate takes ``scan_en``
     - 196 gates (100 new), 752 tree buffers (release 1.3: 665), 32,753 um of clock wire (27,690)
     - own power report, run 26
     - met
   * - Scan
     - full scan
     - 8,529 flops in eight chains (release 1.3: 8,533; the mend removes the four ``force_oldest`` flops); every chain shifts
     - own chain and scan shift checks, run 26
     - met
   * - Spare cells
     - the same 54 groups and places, all free
     - 54 groups at their grid points, inputs tied, outputs open
     - own spare cell check, run 26
     - met
   * - Static IR drop
     - at most 3% per rail, fed at the outer ends of the M6 and M7 straps
     - VDD 2.48% (17.4 mV), VSS 2.48% (17.3 mV) at 40.08 mW; 3.76% and 3.55% with the west edge unfed
     - sign-off ir, run 26
     - met
   * - Grid track share, SLVT share, layers
     - at most 30%; at most 25%; nothing above M7
     - 27.52% on M6 and 27.48% on M7; 5.84% (4,582 cells); no shape above M7
     - own checks, run 26
     - met
   * - Four-state reset
     - no control output unknown
     - none, patched RTL and netlist
     - own reset check, run 26
     - met
   * - DRC, LVS, routing
     - as release 1.3
     - none in 44 of 216 windows, nor in two more draws of 44 (seeds 2 and 3); clean
     - sign-off drc, lvs, routing, run 26
     - met
   * - Hand-off views
     - rebuilt views equal the committed ones
     - abstract and three models equal, each model within 1 ps of the flat layout
     - sign-off rebuilt, own model check, run 26
     - met
   * - Wire length, cells
     -
     - 720,385 um (release 1.3: 691,956 um); 78,444 placed cells, 10,432 um2 (75,612 and 10,349), 5,174 hold buffers
     - sign-off, run 26
     - measured
   * - Constraint audit, clock tree
     - sign-off clocks, sdc, constrained, exceptions
     - all pass; clock-pin slew 32.9 ps at TT against 60 ps, latency 242 ps, skew 29.1 ps; the whole sign-off took 105 minutes, most of it in the audit
     - sign-off, run 26
     - met
   * - Whole sign-off
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 passed; antenna, levels, faults and record not applicable; figures recorded
     - ``make signoff-compact-lp SIGNOFF_FLAGS=--record``, run 26
     - met
   * - Release bars
     - SIGNOFF PASS with ``--release``
     - SIGNOFF PASS, 31 passed, figures equal to the record
     - ``signoff run signoff/isq_compact_lp.toml --release`` on run 26's build, run 27
     - met

CI applies the four patches, validates the level's configuration and runs
its lock, design and bench checks (the twelve runs on the patched RTL, the
config run with the age-out test).
It leaves the level's coverage and mutants, the port comparison, synthesis,
layout, timing, power and the leakage comparison, IR drop, DRC, LVS,
equivalence, the frozen check, the views and the project's layout checks to
``make signoff-compact-lp``.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make final-compact-lp``
     - Power recovery: the patches applied to copies of ``rtl/`` and ``tb/``, the level's synthesis, the workload's port dump, the stages under ``flow/settings_compact_lp.tcl`` with the workload's power priced, GDS and picture in ``build/compact_lp``
   * - ``make views-compact-lp``
     - The level's views in ``build/compact_lp/views``; ``make views-commit-compact_lp`` copies its abstract and models into ``views/compact_lp``
   * - ``make check-port-compare``, ``make selftest-port-compare``
     - The port comparison with the throttle's RTL carrying the age-out mend, and its self-test on a planted wrong enable
   * - ``make check-ageout``, ``make selftest-ageout``, ``make timing-ageout-compact_lp``
     - The age-out change test on the level's copies and on a copy without the mend, where every round must fail, and the setup paths of the age-out compare
   * - ``make feed-points-isq_compact_lp``, ``make check-feed-points-isq_compact_lp``
     - The feed points of the IR check at the outer strap ends, written from the layout into ``signoff/feed/``, and their check
   * - ``make power-compact_eco``, ``make power-report-compact_lp``
     - Release 1.3's sign-off power on its rebuilt layout, then both layouts' power by class, unit and register group, their clock wire, and their leakage at the slow corner, which may not rise
   * - ``make power-estimates-compact_lp``
     - The level's estimated power at placement, after the tree and after routing, on release 1.3's activity
   * - ``make signoff-compact-lp``
     - The level's layout, views, own checks, port comparison, release 1.3's power, the whole ``signoff run signoff/isq_compact_lp.toml`` and the power report

Release
~~~~~~~

Release 1.4 adds the power recovery to releases 1.0 to 1.3, which stay as
they are. The folders ``rtl/`` and ``tb/`` and the throttle's patches are
unchanged, and run 26's clean checkout rebuilt releases 1.2's and 1.3's final
DEFs byte for byte (5208abeb... and 097be0e4...), as run 25 did for release
1.0's (8c5021c8...) and the grade's (32669dd1...). Shared stage scripts gained
branches that only the level's settings or hook take. Run 26, one ``make
signoff-compact-lp SIGNOFF_FLAGS=--record`` from a clean checkout of commit
085afc3, ran to its end in 136 minutes and gave SIGNOFF PASS with the figures
of the table above. The release bars, ``signoff run
signoff/isq_compact_lp.toml --release`` on run 26's build in a run of its
own, gave SIGNOFF PASS, 31 passed (run 27). **Release 1.4 is declared**:
commit 085afc3.

Releases 1.0.1 to 1.3.1, age-out fix
------------------------------------

Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 are releases 1.0, 1.1, 1.2 and 1.3
with the age-out limit applied as the interface states: each pick compares a
port's age-out count with the limit of its own cycle, and the count goes on,
up to 15, while the oldest candidate waits. A limit written by a
configuration packet therefore applies from the cycle after the packet's D1
cycle, whatever the count. Each replaces its release in the same slot, with
the same ports, pins, pin order, outline, abstract, clock, modes, port
budgets, reset and settings, so the chip's floorplan and connections do not
change. Cells, wires, parasitics and timing models are new.

The fix is release 1.4's age-out patch, ``eco/ageout_rtl.patch``, which
removes one flop from each port. ``eco/ageout_bench_base.patch`` adds the
age-out change test to the bench of releases 1.0 to 1.2, run alone by
``+test=ageout_change`` and at the end of the config run. ``make tree-fix``
copies the project into ``build/fix`` and applies both patches to the copy,
where each release's own targets build its level again, so ``rtl/``, ``tb/``
and the releases' scripts stay as they built releases 1.0 to 1.3. In the
copy, release 1.0.1 is laid out from the fixed RTL by release 1.0's flow,
release 1.1.1 is release 1.0.1's routed layout after the grade's three ECO
rounds, release 1.2.1 is release 1.0.1's netlist in the compact die, and
release 1.3.1 is the throttle made from release 1.2.1's spare cells by the
metal revision's ECO stage. In release 1.2.1 the four lanes' registers lie
along the west edge, so the throttle's cones span it, and the ECO stage
moves each patch gate three times towards its drivers and loads
(``eco/ageout_throttle_settings.patch`` sets the passes for the copy; release
1.3 takes none). Each level has its own sign-off configuration with its
release's limits, ``signoff/isq_fix.toml``, ``isq_7500_fix.toml``,
``isq_compact_fix.toml`` and ``isq_compact_eco_fix.toml``.

.. image:: ../runs/isq_compact_eco_fix_patch.png
   :width: 270px
   :alt: Nets routed again and used spare cells of release 1.3.1

Targets and results
~~~~~~~~~~~~~~~~~~~

The picture shows release 1.3.1's nets routed again and used spares, which
follow the lanes' registers along the west edge (run 29).

Figures are from runs 29 and 30, on the four levels built in ``build/fix``
from commit 80a9a2d's sources, which a clean clone rebuilt byte for byte
(run 30). The whole sign-off of each level, with ``--record``, gave SIGNOFF
OPEN, every check passing but the listed IR drop, and release 1.3.1's whole
sign-off from the clean clone gave the same verdict and figures. Setup slack
is in mode func at SS and hold slack at FF, from sign-off on the extracted
layout. The age-out compare's paths are the flow's own timing at SS (``make
timing-ageout-LEVEL``).

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 14 14 18 12

   * - Release
     - Setup slack
     - Hold slack
     - Power
     - IR drop, VDD and VSS
     - Age-out compare
     - Scan flops
   * - 1.0.1
     - +74.5 ps (1.0: +58.1)
     - +5.0 ps (1.0: +7.0)
     - 42.0 mW
     - 11.52%, 10.54%
     - +97.5 ps
     - 8,525
   * - 1.1.1
     - +12.6 ps (1.1: +15.3)
     - +5.1 ps (1.1: +8.5)
     - 46.4 mW
     - 12.71%, 11.63%
     - +8.3 ps
     - 8,525
   * - 1.2.1
     - +48.6 ps (1.2: +58.4)
     - +6.6 ps (1.2: +12.3)
     - 41.8 mW
     - 9.38%, 9.93%
     - +71.9 ps
     - 8,525
   * - 1.3.1
     - +47.8 ps (1.3: +58.5)
     - +6.6 ps (1.3: +12.3)
     - 41.9 mW
     - 9.39%, 9.94%
     - +71.8 ps
     - 8,529

Every other limit of each release is met as in its release: the clock, the
port budgets, the outline, the layers, the grid's track share, the SLVT
share, utilization, scan shift, the four-state reset check and the
rebuilt views. Release 1.3.1's throttle is made from 84 spares, and its
patch paths have at least +157.9 ps of setup slack at SS in the ECO stage's
own timing. On each level the age-out change test passes in all five rounds,
and on releases 1.0's and 1.3's RTL it fails in all five.

Commands
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Command
     - What it does
   * - ``make tree-fix``
     - The copy of the project in ``build/fix`` with the fix's patches applied; only files whose content changed are written
   * - ``make final-isq_fix``, ``final-isq_7500_fix``, ``final-isq_compact_fix``, ``final-isq_compact_eco_fix``
     - Each level's layout, by its release's own target in the copy, in ``build/fix/build``
   * - ``make views-isq_fix`` and the same for each level, ``make views-commit-fix``
     - Each level's views in the copy; the commit target checks that each abstract equals its release's and copies the timing models into ``views/fix``, ``views/7500_fix``, ``views/compact_fix`` and ``views/compact_eco_fix``
   * - ``make check-ageout-fix``, ``make selftest-ageout-fix``
     - The age-out change test on the fixed RTL of releases 1.0 to 1.2 and of release 1.3, and the same test on each without the fix, where every round must fail
   * - ``make timing-ageout-isq_fix`` and the same for each level
     - The setup paths from the age-out counts and the settings register, the two sides of the compare
   * - ``make signoff-isq_fix`` and the same for each level
     - The level's layout, views, own checks in the copy, feed points, age-out test, and whole ``signoff run``

Release
~~~~~~~

Releases 1.0.1 to 1.3.1 add the age-out fix beside releases 1.0 to 1.3 and
1.4, which stay as they are: ``rtl/``, ``tb/`` and the releases' scripts are
unchanged for them, and the only change to a release's script, the gate
passes of the throttle's ECO stage, takes none in release 1.3's settings,
whose final DEF was rebuilt byte for byte (097be0e4...). The four levels are
not signed off, since each misses the IR limit, which stands in
``signoff/pending``. Their release bars, which allow nothing open, were not
run, and none of them is declared.
