Run 29: the age-out fix of releases 1.0 to 1.3
==============================================

Releases 1.0 to 1.3 build their queues from ``rtl/``, whose pick compares a
port's age-out count with the limit of the cycle before and stops the count
once the flop ``force_oldest`` is set. Release 1.4's mend,
``eco/ageout_rtl.patch``, applies to ``rtl/`` with an offset of 7 lines. This
run built each of the four releases again with it, by its own targets, and
signed the levels off as far as the session allowed. Every figure is on
builds of the sources of commits 80a9a2d and 12f5434.

Method
------

``make tree-fix`` copies the project's files into ``build/fix`` and applies
three patches to the copy: the RTL mend, ``eco/ageout_bench_base.patch`` (the
age-out change test of release 1.4, rebased onto release 1.0's bench, with
its case placed at the top of the test list so that the throttle's bench
patch still applies after it) and ``eco/ageout_throttle_settings.patch``. In
the copy, ``make final final-7500 final-compact final-compact_eco`` then
build releases 1.0.1 to 1.3.1 exactly as releases 1.0 to 1.3 are built:
release 1.1.1 from release 1.0.1's routed database, release 1.2.1 from
release 1.0.1's netlist, and release 1.3.1 as the throttle's metal revision
of release 1.2.1. Synthesis gave 57,250 cells and 8,525 registers, four fewer
than release 1.0 (the ``force_oldest`` flops).

.. list-table::
   :header-rows: 1

   * - Level
     - Flow, setup at SS
     - Flow, hold at FF
   * - 1.0.1
     - +64.1 ps
     - +7.6 ps
   * - 1.1.1
     - +4.2 ps after three ECO rounds (routed at 1066 ps: -45.9 ps)
     - +7.7 ps
   * - 1.2.1
     - +35.0 ps
     - +3.7 ps
   * - 1.3.1
     - +34.3 ps; the patch paths at least +157.9 ps
     - +3.7 ps

Release 1.0.1 took about 6 minutes from synthesis to its final database at
8 threads.

The throttle on release 1.2.1
-----------------------------

The first ECO stage on release 1.2.1 missed setup on two of the throttle's
new flops:

.. code-block:: text

   flow: patch path to spare_7_0_flop/D: slow setup -143.6 ps, fast hold 109.4 ps
   flow: patch path to spare_6_0_flop/D: slow setup -163.3 ps, fast hold 121.6 ps

The worst path runs from ``u_dispatch.lane_payload[279]`` through twelve
spare gates of drive 1, 1,090 ps of data, and through loads of up to
15.4 fF. The cones were the same size as release 1.3's (78 gates against
72, twelve levels against eleven). The cause is where release 1.2.1's
placer put the lanes' registers: along the west edge beside their pins,
lane 3 at y = 4 to 7 um, lane 2 at 46 to 49, lane 1 at 78 to 83 and lane 0
at 130 to 133 um, where release 1.2 had them together in the middle of the
die (x = 48 to 53 um, y = 46 to 104 um). The throttle's cones gather all
four lanes, and the stage, which takes each gate's spare in order from the
leaves nearest to the middle of its inputs, placed early gates by the
leaves and later ones wherever spares of their kind were left, so the path
ran back and forth over five rows of spare groups.

Before that was read from the leaves' places, the flops' anchor was moved:
to the middle of the cones' leaves (-184.4 and -223.9 ps), and, as trials on
copies, to four fixed points near the west lanes (-70.2 to -255.9 ps). None
passed, and the anchor setting was taken out again. The stage now has a
setting ``throttle_gate_passes``: after the greedy pass it moves each gate in
turn to the free spare of its kind nearest to the middle of its drivers and
loads, and connects the spares only after the last pass. With three passes
(24, 14 and 7 of 78 gates moved) on the copy:

.. code-block:: text

   flow: patch path to u_dispatch.disp_ready$_SDFF_PP0_/D: slow setup 175.6 ps, fast hold 71.9 ps
   flow: patch path to spare_7_0_flop/D: slow setup 163.9 ps, fast hold 104.6 ps
   flow: patch path to spare_6_0_flop/D: slow setup 157.9 ps, fast hold 110.4 ps
   flow: eco: 84 spares used, 156 nets routed again

Release 1.3's settings take no pass, and its final DEF was rebuilt byte for
byte after the change (097be0e4...), twice.

``isq_compact_eco_fix_patch.png`` is the copy's patch picture of release
1.3.1 (``build/fix/build/compact_eco/flow/isq_patch.png``, written by make),
reduced to 64 colours. The rerouted nets run along the west edge over the
die's height, where the lanes' registers are.

Own checks and the age-out test
-------------------------------

``make layout-checks``, ``layout-checks-7500``, ``layout-checks-compact``
and ``layout-checks-compact_eco`` in the copy passed on all four levels: no
layer above M7, grid share, SLVT share (6.88%, 8.02%, 6.78%, 6.78%),
utilization (46.04%, 46.04%, 57.96%, 57.96%), eight chains of 8,525 flops
(8,529 in release 1.3.1) shifting every pattern, no control output unknown
after reset, clock insertion, the spare cells (84 carrying logic in release
1.3.1, the other 510 tied) and the feed points. The chains' and spares'
self-tests failed on their bad inputs. Each abstract equals its release's
(``make views-commit-fix``), and each level's feed points equal its
release's.

``make check-ageout-fix`` passed all five rounds on both fixed copies, and
``make selftest-ageout-fix`` saw all five fail on release 1.0's and release
1.3's RTL with the test (7 errors each, as in run 25). ``make mutant-proofs``
passed on the fixed RTL of releases 1.0 to 1.2 and of release 1.3.
``make timing-ageout-LEVEL`` gave the compare's worst setup paths at the
flow's extraction:

.. code-block:: text

   isq_fix              flow: age-out count: 16 registers, worst setup slack 97.5 ps at SS
   isq_7500_fix         flow: age-out count: 16 registers, worst setup slack 8.3 ps at SS
   isq_compact_fix      flow: age-out count: 16 registers, worst setup slack 71.9 ps at SS
   isq_compact_eco_fix  flow: age-out count: 16 registers, worst setup slack 71.8 ps at SS

Sign-off
--------

The first whole sign-off of release 1.0.1 was started at 20:03 beside the
IR runs, and its pending rows were written a minute after it started, so it
read none and its IR check printed FAIL:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 876 s
           fail drop/VDD: 11.524 % (at most 3), 80.7 mV at u_operand.g_issue[2].payload_q[69]$_DFF_P_ (89.991, 87.75)
           fail drop/VSS: 10.544 % (at most 3), 73.8 mV at clkbuf_leaf_4_clk (95.202, 89.1)

Every other check that had reported by then passed (lock, rebuilt,
placement, size, design, structure, grid, bench, coverage, frozen 4 of 4,
equiv, lvs, parasitics, electrical, slack, corners, rtl, crossings, macros,
routing, gatesim, power, drc, mutants 2 of 2). At 20:33, with partial
sign-offs of releases 1.1.1, 1.2.1 and 1.3.1 and a CI run beside it, the
machine ran out of memory, and the kernel killed three of the sign-off
processes (7.6 to 9.2 GB each): that whole sign-off and the partial runs of
releases 1.1.1 and 1.2.1. Their timing reports had been written; their
verdicts were not. The partial run of release 1.3.1 went on and passed every
check that it ran, all but the constraint audit's three checks: lock,
rebuilt, placement, grid, size, design, structure, frozen 6 of 6, lvs,
crossings, rtl, macros, electrical, parasitics, slack, corners, coverage,
routing, power, bench (15 of 15), equiv, drc (44 windows), gatesim (24 of
24), mutants, clocks (after the audit's traces, 143 minutes in) and goals
(throttle 250 groups per 1,000 cycles):

.. code-block:: text

   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 bench_throttle_groups_per_kcycle=250 synth_cells=56653 die_area_um2=19659 core_area_um2=18441 cell_area_um2=10169 wire_length_um=7.0572e+05 power_mw=41.868 period_ns=1.176 setup_slack_ns=0.047832 hold_slack_ns=0.006607
   SIGNOFF PARTIAL isq_compact_eco_fix (not signed off): 26 passed; not run: antenna, ir, sdc, constrained, exceptions, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Level
     - Setup, func, SS
     - Hold, FF
     - Power
     - IR, VDD and VSS
     - Source
   * - 1.0.1
     - +74.5 ps
     - +5.0 ps
     - 42.0 mW
     - 11.52%, 10.54%
     - whole sign-off with ``--record``, SIGNOFF OPEN
   * - 1.1.1
     - +12.6 ps
     - +5.1 ps
     - 46.4 mW
     - 12.71%, 11.63%
     - second partial run, slack passed; ``--only ir``
   * - 1.2.1
     - +48.6 ps
     - +6.6 ps
     - 41.8 mW
     - 9.38%, 9.93%
     - whole sign-off, SIGNOFF OPEN
   * - 1.3.1
     - +47.8 ps
     - +6.6 ps
     - 41.9 mW
     - 9.39%, 9.94%
     - partial run, slack passed; ``--only ir``

A second whole sign-off of release 1.0.1, with its pending rows in place,
ran at 21:17 in a run of its own (the partial run of release 1.3.1 beside
it) and took 84 minutes, 67 of them in the constraint audit. Every check
passed, the IR drop stood open as listed, and the record check failed,
because a level's first sign-off must run with ``--record`` to write its row
into ``runs/signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1039 s
   PASS  exceptions   3 of 3 items passed, 5057 s
   PASS  clocks       10 of 10 items passed, 5057 s
   PASS  constrained  19 of 19 items passed, 5058 s
   PASS  sdc          20 of 20 items passed, 5059 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for isq_fix: run once with --record, and commit it
   figures: ... synth_cells=57238 die_area_um2=24427 core_area_um2=23067 cell_area_um2=10088 wire_length_um=7.3693e+05 power_mw=42.044 period_ns=1.176 setup_slack_ns=0.074485 hold_slack_ns=0.005034 timed_endpoints=37694 exceptions=2 excepted_endpoints=0
   SIGNOFF FAIL isq_fix (not signed off): 29 passed; failed: record; open: ir; not applicable: antenna, levels, faults

The later whole sign-offs therefore ran with ``--record``. A third whole
sign-off of release 1.0.1, with ``--record``, at 23:58 in a run of its own
(release 1.1.1's audit beside it), took 80 minutes and gave the same figures
and ``SIGNOFF OPEN isq_fix (not signed off): 29 passed; open: ir; not
applicable: antenna, levels, faults, record``.

The whole sign-off of release 1.2.1, ``signoff run
signoff/isq_compact_fix.toml --record`` on the build of run 29 in a run of
its own (the partial runs of release 1.1.1 and a CI run beside it), took 76
minutes and gave SIGNOFF OPEN, with every check passing but the listed IR
drop, and wrote the level's 14 figures into ``runs/signoff.csv``:

.. code-block:: text

   OPEN  ir           0 of 2 items passed, 1034 s
           fail drop/VDD: 9.3836 % (at most 3), 65.7 mV at _057286_ (72.279, 81.27)
           fail drop/VSS: 9.9331 % (at most 3), 69.5 mV at _067603_ (72.198, 91.8)
   PASS  exceptions   3 of 3 items passed, 4561 s
   PASS  clocks       10 of 10 items passed, 4561 s
   PASS  constrained  19 of 19 items passed, 4561 s
   PASS  sdc          20 of 20 items passed, 4563 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=57238 die_area_um2=19659 core_area_um2=18441 cell_area_um2=10169 wire_length_um=7.0343e+05 power_mw=41.842 period_ns=1.176 setup_slack_ns=0.048618 hold_slack_ns=0.006626 timed_endpoints=37694 exceptions=2 excepted_endpoints=0
   SIGNOFF OPEN isq_compact_fix (not signed off): 29 passed; open: ir; not applicable: antenna, levels, faults, record

A second partial run of release 1.1.1, alone beside the whole sign-off of
release 1.2.1, passed all 24 checks that it ran, every check but the
audit's four, the IR drop (run alone above) and the mutants (the RTL is
release 1.0.1's):

.. code-block:: text

   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 synth_cells=57238 die_area_um2=24427 core_area_um2=23067 cell_area_um2=10088 wire_length_um=7.3828e+05 power_mw=46.387 period_ns=1.066 setup_slack_ns=0.012618 hold_slack_ns=0.005061
   SIGNOFF PARTIAL isq_7500_fix (not signed off): 24 passed; not run: mutants, antenna, ir, clocks, sdc, constrained, exceptions, levels, faults, record

Release 1.1.1's audit alone (``--only sdc,constrained,exceptions,clocks``)
started at 23:27 and had given no result after 114 minutes, when it was
stopped for the landing. Not run in this run: the constraint audit of
releases 1.1.1 and 1.3.1 to a verdict, their whole sign-offs, any sign-off
from a clean checkout, and the release bars, which allow nothing open.
