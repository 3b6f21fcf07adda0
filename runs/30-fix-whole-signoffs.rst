Run 30: whole sign-offs of releases 1.1.1 and 1.3.1
===================================================

Run 29 left releases 1.1.1 and 1.3.1 with partial sign-offs only. This run
gave each of them a whole sign-off with ``--record``, one at a time, through
``make signoff-isq_7500_fix`` and ``make signoff-isq_compact_eco_fix`` in the
working tree at commit f8e1911 (8 threads). Make found every layout in
``build/fix`` up to date by its checksums, so the layouts signed off are run
29's, built from the sources of commit 80a9a2d. The later commits change
documents, records, the ``ci`` target and ``clean-flow`` only.

Release 1.1.1
-------------

The whole sign-off started at 01:44 and ended at 04:07, after 143 minutes,
of which the constraint audit took 128 (7,711 s for both modes). Nothing ran
beside it but the audit of release 1.3.1 below and one CI run. Every check
passed but the IR drop, which stands open as listed in ``signoff/pending``,
and the level's 14 figures were written to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 890 s
           fail drop/VDD: 12.706 % (at most 3), 88.9 mV at u_operand.g_issue[2].payload_q[69]$_DFF_P_ (89.991, 87.75)
           fail drop/VSS: 11.626 % (at most 3), 81.4 mV at clkbuf_leaf_4_clk (95.202, 89.1)
   PASS  exceptions   3 of 3 items passed, 7710 s
   PASS  clocks       10 of 10 items passed, 7710 s
   PASS  constrained  19 of 19 items passed, 7710 s
   PASS  sdc          20 of 20 items passed, 7711 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 synth_cells=57238 die_area_um2=24427 core_area_um2=23067 cell_area_um2=10088 wire_length_um=7.3828e+05 power_mw=46.387 period_ns=1.066 setup_slack_ns=0.012618 hold_slack_ns=0.005061 timed_endpoints=37694 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN isq_7500_fix (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

The audit took 128 minutes here, against about four hours a mode for
release 1.1 in run 14, when a second sign-off ran beside it. The level's
patience of 24 stays.

Release 1.3.1
-------------

The constraint audit alone (``--only sdc,constrained,exceptions,clocks``)
ran beside release 1.1.1's sign-off from 01:46 and passed all four checks in
71 minutes (4,278 s):

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4276 s
   PASS  clocks       10 of 10 items passed, 4276 s
   PASS  constrained  19 of 19 items passed, 4276 s
   PASS  sdc          20 of 20 items passed, 4278 s
   figures: timed_endpoints=37710 exceptions=2 excepted_endpoints=0

The whole sign-off then ran alone from 04:09 to 05:06 (57 minutes, 57 of
them in the audit, 3,444 s) and gave SIGNOFF OPEN, every check passing but
the listed IR drop, with the throttle goal met and the level's 15 figures
written to ``runs/signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 790 s
           fail drop/VDD: 9.3864 % (at most 3), 65.7 mV at _057286_ (72.279, 81.27)
           fail drop/VSS: 9.9357 % (at most 3), 69.5 mV at _067603_ (72.198, 91.8)
   PASS  sdc          20 of 20 items passed, 3444 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 bench_throttle_groups_per_kcycle=250 synth_cells=56653 die_area_um2=19659 core_area_um2=18441 cell_area_um2=10169 wire_length_um=7.0572e+05 power_mw=41.868 period_ns=1.176 setup_slack_ns=0.047832 hold_slack_ns=0.006607 timed_endpoints=37710 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN isq_compact_eco_fix (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - IR, VDD and VSS
     - Verdict
   * - 1.1.1, run 29
     - +12.6 ps
     - +5.1 ps
     - 46.4 mW
     - 12.71%, 11.63%
     - partial, 24 passed; audit stopped after 114 minutes
   * - 1.1.1, run 30
     - +12.6 ps
     - +5.1 ps
     - 46.4 mW
     - 12.71%, 11.63%
     - SIGNOFF OPEN, 29 passed, IR open
   * - 1.3.1, run 29
     - +47.8 ps
     - +6.6 ps
     - 41.9 mW
     - 9.39%, 9.94%
     - partial, 26 passed
   * - 1.3.1, run 30
     - +47.8 ps
     - +6.6 ps
     - 41.9 mW
     - 9.39%, 9.94%
     - SIGNOFF OPEN, 29 passed, IR open

Clean checkout
--------------

A clean clone of commit b3878db, with its own empty build folder, ran ``make
THREADS=8 final-isq_fix final-isq_7500_fix final-isq_compact_fix
final-isq_compact_eco_fix`` and the GDS of release 1.0.1 in 21 minutes. Every
final DEF and GDS equals the one signed off above and in run 29, byte for
byte:

.. list-table::
   :header-rows: 1

   * - Level
     - final.def (SHA-256)
     - final.gds (SHA-256)
   * - 1.0.1
     - aad2a5642d12df4d...
     - fe7f8575d2142a67...
   * - 1.1.1
     - e2af3242e92a7744...
     - 45db438e69028049...
   * - 1.2.1
     - df41c82731d73404...
     - 477d4acbf8592fe4...
   * - 1.3.1
     - 35b11f6ae69e1aca...
     - b566bfa3c2eb433e...

The clean clone's first ``make THREADS=8 signoff-isq_compact_eco_fix`` (commit
4fd9afe) erred on 23 checks, since nothing had built this tree's own stack,
which every configuration of the fix names:

.. code-block:: text

   ERROR lvs          0 of 1 items passed, 0 s
           error run: platform.lef: there is no file build/stack/isq_tech.lef
   SIGNOFF FAIL isq_compact_eco_fix (not signed off): 6 passed; failed: gatesim, equiv, rtl, ...

In the working tree the file was left from the releases' builds, and the
other three fixed levels' targets build it through their releases' layouts,
which their frozen checks start from. Commit 87c025d makes the stack a
prerequisite of every fixed level's sign-off targets. The second run, on a
clean clone of commit 87c025d, started at 05:34 and ended at 06:35 (audit
3,560 s). It gave release 1.3.1's verdict again, and the record check found
every recorded figure equal:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 872 s
   PASS  sdc          20 of 20 items passed, 3560 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN isq_compact_eco_fix (not signed off): 29 passed; open: ir; not applicable: lock, antenna, levels, faults

The lock check found no locked limits to compare with in the clone's folder
and was not applicable there. In the working tree it passed in both whole
sign-offs above.

CI from clean clones with an empty home folder passed on commit f8e1911 in
17.4 minutes and on commit 87c025d in 18.3 minutes, beside the sign-offs.

Not run: a sign-off from a clean checkout of releases 1.0.1, 1.1.1 and
1.2.1, and the release bars of releases 1.0.1 to 1.3.1, which allow nothing
open, so none of them is declared.
