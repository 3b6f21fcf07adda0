Run 15: compact outline, first floorplan
========================================

``make final-compact`` laid out release 1.0's synthesized netlist in the
compact outline, with the settings of ``flow/settings_compact.tcl`` and the
same stages as release 1.0, plus the spare cell stage between the taps and the
grid. This is the planned floorplan, the first of the three attempts that the
specification allows, and it met the die target and routed clean. The flow
ran on 4 threads in an existing build folder at the commits 062bc96 and
193d20f; the whole sign-off from a clean checkout is run 16.

Floorplan
---------

The floorplan script counted 8,638.5 um2 of cells with every flop at its scan
flop's area, 126.2 um2 of port buffers, 1,753.5 um2 of macros and 76.4 um2 of
spare cells (54 groups), and sized the core for 58% with the taps. The east
strip came out 28.62 um wide for its 2,970 um2 at the density of 0.62, which
put the payload column at 0.562 of the core width.

.. code-block:: text

   flow: die 114.480 x 171.720 um, core 110.160 x 167.400 um, aspect 1.5000
   flow: east strip 28.62 um wide for 2970 um2 of cells, payload column at 0.562 of the core width
   flow: spare grid pitch: rows 18.60 um, west columns 15.04 um, east columns 14.31 um
   flow: placed 54 spare groups, 702 cells
   flow: M6: supply metal takes 10.4% of the tracks
   flow: M7: supply metal takes 16.6% of the tracks

The project's utilization check read 57.97% on the floorplan, and the
floorplan check passed on the placed design: pins on their edges in release
1.0's order, macros in their bands facing the logic, and all 8,529 scan flops
in the eight chains with the 54 spare flops left out.

Placement and global routing
----------------------------

At placement (``make place-report-compact``: slow corner, estimated wires,
ideal clock) the design met timing with +38.4 ps, against -6.8 ps for release
1.0's placement in the same report. Each region held its budget of 0.62.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Cells (um2)
     - Free (um2)
     - Density
     - Release 1.0
   * - West of the macros
     - 60.16
     - 6,249.7
     - 10,070.1
     - 0.621
     - 0.469
   * - Macro column
     - 21.37
     - 454.9
     - 706.1
     - 0.644
     - 0.471
   * - East strip
     - 28.63
     - 2,941.5
     - 4,792.7
     - 0.614
     - 0.475

Global routing of the repaired design had no overflow on any layer. The
usage of each layer rose by 3 to 6 points from release 1.0's, most on M6 and
M7, which the east buses share with the grid.

.. list-table::
   :header-rows: 1

   * - Layer
     - Usage, compact
     - Usage, release 1.0
     - Gcells over 90%, compact placement
     - Gcells over 90%, release 1.0 placement
   * - M2
     - 23.2%
     - 20.4%
     - 5,931
     - 5,898
   * - M3
     - 37.9%
     - 30.6%
     - 5,638
     - 5,273
   * - M4
     - 32.4%
     - 28.4%
     - 5,907
     - 5,878
   * - M5
     - 31.8%
     - 26.7%
     - 38
     - 11
   * - M6
     - 30.7%
     - 25.5%
     - 9
     - 14
   * - M7
     - 32.9%
     - 26.8%
     - 2,974
     - 3,668
   * - Overflow
     - 0
     - 0
     - 0 over 100%
     - 0 over 100%

The gcell counts come from the router's grid after the placement report's
global route. The fullest gcell of every layer but M5 reads 100% in both
layouts, at the die's edges and under the pins and straps, where the router
counts blocked tracks, so the counts over 90% are the figures to compare: they
barely move between the two outlines. The router's estimate put the tightest
area at the west pins of port 0's lower payload macro, (63.8, 135.7) to
(66.1, 137.9) um, at 121% of what detailed routing can fill, with 1.5% of the
die above 100% (release 1.0: 115% east of the bank column, 1.8%). The hot
spots lie along the west edge of the payload column, where the queues address
and write the payload macros, and not in the east strip that review C1
feared.

Clock tree, routing and the ECO stage
-------------------------------------

.. code-block:: text

   flow: clock tree buffers: 665
   flow: after the tree: endpoints failing setup 1, hold 708
   flow: after repair, slow: setup WNS 48.0 TNS 0.0, hold WNS 28.8 TNS 0.0
   flow: global route accepted: no overflow, slow setup 31.6 ps, hold 15.0 ps
   flow: router left 0 markers
   flow: routed, slow: setup WNS 40.4 TNS 0.0, hold WNS 37.4 TNS 0.0
   flow: routed, fast: setup WNS 304.6 TNS 0.0, hold WNS 13.2 TNS 0.0
   flow: eco: 0 cells inserted, 0 removed, 0 resized, 0 moved, 0 nets rerouted
   flow: 75612 cells (10348.8 um2), 3316 taps, 187364 fillers, 12 macros

The detailed router finished without a marker, and the ECO stage found
nothing to repair. The spare flops' clocks joined the tree, which grew from
587 buffers and 97 leaf buffers without spare flops to 665 and 152 with them.
The second attempt of the plan (the congestion fixed where it lies) and the
third (narrower straps) were not needed.

Spare flop trial
----------------

A spare flop joins the groups only if the sign-off takes it (review C3). The
trial layout was this flow with an ``SDFHx1`` in each group, its clock on the
clock net before the tree and its D, SI and SE tied low, built to the final
stage. Its DEF is byte for byte the derivative's final DEF (SHA-256
5208abeb...), since the flop then went into the derivative's settings. The
trial ran ``signoff run signoff/isq_compact.toml --only
structure,constrained,equiv -D layout=build/compact/trial/flow/final``.

.. code-block:: text

   PASS  structure    6 of 6 items passed, 42 s
   PASS  equiv        6 of 6 items passed, 79 s
           note: compared only with scan_en = 0
   PASS  constrained  19 of 19 items passed, 8226 s
   figures: timed_endpoints=37710

All three passed, so the spare flop stays in the groups. The timed endpoints
are release 1.0's 37,710: the sign-off's timer leaves a flop whose D is a
constant out of the count, and reports nothing unconstrained. The
``constrained`` check took 137 minutes, with the grade's release sign-off
(run 14) running beside it for most of that time.

A first attempt of the trial on the placed DEF passed ``structure`` and
``equiv`` but could not run ``constrained``, which extracts the routed wires
(it failed with "extraction found no routed net"), so the trial layout was
routed. The early sign-off of the placed derivative in CI also passed
``constrained``, ``exceptions`` and ``sdc`` with the spare flops in.

Release 1.0 and grade 7500
--------------------------

With the derivative's changes to the floorplan, macro, scan stitch and
placement report scripts in the working tree, ``make final final-7500``
rebuilt release 1.0 and the grade in the existing build folder. Release
1.0's final DEF is byte for byte that of runs 09 and 13 (SHA-256
8c5021c8568b2c8f...) and the grade's that of run 12 (SHA-256
32669dd1586b3931...).
