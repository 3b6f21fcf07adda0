Run 12: grade 7500 closed by a Vt and sizing ECO
================================================

``make THREADS=8 signoff-7500 SIGNOFF_FLAGS=--record`` built speed grade 7500
from a clean checkout of commit 4695cd9, in an empty build folder, and signed
it off. The build made release 1.0's layout first, from the release's
unchanged scripts, then the grade. The grade starts from a copy of release
1.0's routed database and runs release 1.0's own ECO stage,
``flow/eco.tcl``, three times under the grade's settings, each round from the
database of the round before. A round times the extracted layout at both
corners, repairs slew and load, repairs setup where the slow corner misses its
5 ps margin and hold where either corner misses its 2 ps margin, legalizes the
changed cells with every other cell locked, and routes the touched nets
again. Release 1.0's final stage then fills and extracts the result. The
grade's three rounds and final stage took under four minutes on 8 threads.
The grade's DEF is byte for byte the one that an earlier working build of the
same files gave (SHA-256 32669dd1...).

This is the first of the three planned attempts. Run 11 showed that every
failing class had the same shape, a long data path in the select loop or the
cache whose clock offset was mostly derate, so the first attempt took time from
the data path's cells. Re-placement and re-synthesis were not needed.

.. list-table::
   :header-rows: 1

   * - Round
     - Setup WNS, slow (ps)
     - Failing endpoints
     - Flavour swaps
     - Resized
     - Buffers added
     - Nets rerouted
   * - start (release 1.0)
     - -68.0
     - 1,284
     -
     -
     -
     -
   * - 1
     - -18.3
     - 723
     - 642 LVT to SLVT, 373 RVT to LVT, 25 RVT to SLVT
     - 217
     - 11
     - 4,108
   * - 2
     - -0.4
     - 3
     - 1,172 LVT to SLVT, 390 RVT to LVT
     - 308
     - 66
     - 5,432
   * - 3
     - +1.4
     - 0
     - 122 LVT to SLVT, 31 RVT to LVT
     - 39
     - 4
     - 701

The figures are the flow's, on its own extraction with the layout
constraints, which time the functional and shift paths together. Hold at the
fast corner stayed at +3.8 ps in the flow's timing, above the round's margin,
so no round added hold buffers. The router left no violation in any round.
Each round logs "router left 1 markers": the marker is not the router's but
the incremental global route's, one horizontal congestion marker on a single
gcell (capacity 11, usage 3 or 4; at x 27.9 um, y 61.0 um after round 1 and
x 33.1 um, y 137.4 um after rounds 2 and 3), read from the databases. The
router's own category holds no marker, its report is empty, and the sign-off's
routing check passed.

Endpoint classes after the ECO (``make paths-7500``, the flow's timing with
the sign-off's functional constraints):

.. code-block:: text

   class              endpoints  worst ps  launch ps  capture ps  clk-q  slvt  lvt  rvt    wire  cells
   writeback ports            2     -3.00       0.00      209.93    0.0   0.0  0.0  200.6  63.2      3

Every class of run 11 is gone. Two writeback input paths remain below zero in
the flow's timing: ``wb_valid[2]`` through its port buffer and an RVT AND gate
into a W0 register. The flow's extraction reads the long east-edge nets more
slowly than the sign-off's, which reads these paths with positive slack (the
worst setup path at the slow corner is internal, at +15.3 ps).

The whole sign-off of the grade:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 9 s
   PASS  frozen       4 of 4 items passed, 464 s
   PASS  slack        36 of 36 items passed, 2175 s
   PASS  power        3 of 3 items passed, 2580 s
   PASS  ir           2 of 2 items passed, 2822 s
   PASS  drc          3 of 3 items passed, 3092 s
   PASS  mutants      2 of 2 items passed, 3361 s
   PASS  exceptions   3 of 3 items passed, 15299 s
   PASS  clocks       10 of 10 items passed, 15300 s
   PASS  constrained  19 of 19 items passed, 15300 s
   PASS  sdc          20 of 20 items passed, 15302 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 synth_cells=57296 die_area_um2=24427
            core_area_um2=23067 cell_area_um2=10061 wire_length_um=7.3379e+05 power_mw=47.073 period_ns=1.066
            setup_slack_ns=0.015346 hold_slack_ns=0.00845 timed_endpoints=37710 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS isq_7500: 30 passed; not applicable: antenna, levels, faults, record

Every other check passed as well (size, design, placement, structure, grid,
crossings, rtl, lvs, equiv, coverage, bench, electrical, parasitics, corners,
macros, routing, gatesim, goals). The clocks check read a clock-pin slew of
26.6 ps at TT and port registers within 19.1 ps of the mean arrival at SS;
the static drop was 1.51% on VDD and 1.17% on VSS. The first start of this
sign-off was ended by the kernel's out-of-memory killer 12 minutes in, while
run 13's release sign-off ran beside it with 8 and 4 jobs; ``make
THREADS=4 signoff-7500 SIGNOFF_FLAGS=--record`` then ran again on the same
build, with nothing rebuilt, and gave the lines above. The constraint audit
took 219 minutes a mode, close to the 240 minutes that the configuration's
patience of 12 allows, with a second sign-off of the grade running beside it
for most of that time.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 09)
     - Grade 7500 (run 12)
   * - Clock period, mode func (ps)
     - 1176
     - 1066
   * - Setup slack, func, SS (ps)
     - +58.1
     - +15.3
   * - Hold slack, FF (ps)
     - +7.0
     - +8.5
   * - Setup slack, shift, SS (ns)
     - +5.72
     - +5.72
   * - Power of the workload (mW)
     - 42.5
     - 47.1
   * - Static IR drop, VDD / VSS (%)
     - 1.37 / 1.06
     - 1.51 / 1.17
   * - Placed cells, cell area (um2)
     - 73,631, 10,046
     - 73,712, 10,061
   * - SLVT share (%)
     - 8.89
     - 11.66
   * - Wire length (um)
     - 731,749
     - 733,786

The project's own checks on the grade's layout passed in the same make call:
no shape above M7, grid share 10.19% of M6 and 16.41% of M7 (the grid is
release 1.0's), SLVT 11.66%, utilization 46.06% at the floorplan (release
1.0's), eight chains shifting every pattern, no control output unknown after
reset in the RTL or the grade's netlist, and the clock insertion table at
three corners. The grade's timing models were each compared with its flat
layout, and the abstract written from the grade's layout equals release 1.0's
``views/isq.lef`` byte for byte. The figures went into ``runs/signoff.csv``
under the name ``isq_7500``.

The layout picture is ``runs/isq_7500_final.png``, drawn by ``make
final-7500`` and scaled to 420 pixels wide. At that scale it cannot be told
from release 1.0's, since the ECO changed cells in place and added 81
buffers.

Not checked by this run: the whole die with the flow's DRC deck (as for
release 1.0), and whether the grade's layout repeats exactly at another thread
count than 8.
