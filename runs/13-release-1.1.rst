Run 13: release 1.1, the release bars on both grades
====================================================

Two sign-offs with the release bars, under which no item may stand open, each
on a build from a clean checkout in an empty build folder.

Release 1.0, clean ``make signoff``
-----------------------------------

``make THREADS=4 signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout
of commit 4695cd9: synthesis, the layout, the views, the project's own checks
and ``signoff run signoff/isq.toml -j 4 --release``. The layout's DEF is byte
for byte run 09's (SHA-256 8c5021c8...). The sign-off took 132 minutes, most
of it in the constraint audit, which ran beside the first 70 minutes of run
12's sign-off on the same machine.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      4 of 4 items passed, 10 s
   PASS  slack        36 of 36 items passed, 2089 s
   PASS  drc          3 of 3 items passed, 3819 s
   PASS  ir           2 of 2 items passed, 3834 s
   PASS  mutants      2 of 2 items passed, 4191 s
   PASS  clocks       10 of 10 items passed, 7936 s
   PASS  sdc          20 of 20 items passed, 7941 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 synth_cells=57296 die_area_um2=24427
            core_area_um2=23067 cell_area_um2=10046 wire_length_um=7.3175e+05 power_mw=42.543 period_ns=1.176
            setup_slack_ns=0.058068 hold_slack_ns=0.006998 timed_endpoints=37710 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS isq: 30 passed; not applicable: frozen, antenna, levels, faults

Every other check passed as well (design, placement, structure, grid,
crossings, rtl, lvs, equiv, coverage, electrical, parasitics, corners,
macros, routing, bench, power, gatesim, exceptions, constrained, goals). Every
figure equals runs 09 and 10, and the record check held them to
``runs/signoff.csv``. The project's own checks passed in the same make call:
no shape above M7, grid share within 30%, SLVT 8.89%, utilization 46.06%,
eight chains shifting every pattern, no control output unknown after reset,
the clock insertion table at three corners, and each timing model within
1 ps of the flat block. The rebuilt views are byte for byte the committed
ones (sign-off rebuilt).

Grade 7500, ``signoff run --release`` on run 12's build
-------------------------------------------------------

``signoff run signoff/isq_7500.toml -j 3 --release`` started on run 12's
build (the clean checkout of commit 4695cd9) while run 12's sign-off was in
its constraint audit. It was stopped 94 minutes in, with its own audit a
fifth of the way through, because the audit alone needs about 3.7 hours on
this machine and the session had not that long left. Every check that ended
had passed:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      3 of 3 items passed, 14 s
   PASS  frozen       4 of 4 items passed, 464 s
   PASS  equiv        6 of 6 items passed, 589 s
   PASS  lvs          7 of 7 items passed, 631 s
   PASS  slack        36 of 36 items passed, 2596 s
   PASS  power        3 of 3 items passed, 3017 s
   PASS  ir           2 of 2 items passed, 3148 s
   PASS  gatesim      20 of 20 items passed, 3409 s
   PASS  drc          3 of 3 items passed, 3434 s
   PASS  mutants      2 of 2 items passed, 3747 s

with placement, size, design, structure, grid, crossings, rtl, bench,
routing, coverage, macros, parasitics, electrical and corners passed too (25
in all). Not reached: exceptions, clocks, constrained, sdc, goals and the
record check against the grade's rows that run 12 wrote. The release bars on
the grade's build therefore stand open; run 12's whole sign-off of the same
build passed every one of those checks without the release bars.

Not checked by these runs: the whole die with the flow's DRC deck (see run 08),
and anything listed under "What was not checked" in the integration notes.
