Run 23: power recovery, the patch and three attempts
====================================================

The level's RTL is the throttle's patched RTL with ``eco/power_rtl.patch`` on
top, which puts the idle queue entries' state, the status table and the
two-read register behind 100 new clock gates (run 22 gives the figures that
chose them). Its synthesis has 57,776 cells, 8,533 registers and 196 clock
gates, against 57,523 cells and 96 gates for release 1.3's RTL.

Function before layout
----------------------

``signoff run signoff/isq_compact_lp.toml --only
lock,design,bench,coverage,mutants`` on commit 3c91006 passed in 6 minutes:
the twelve runs, 100% of lines and branches, 29 of 30 mutants and 19 of 20
control mutants caught, 4,000 issues per 1,000 cycles, a latency of 5 cycles
and 250 groups per 1,000 cycles at throttle 3.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 374 s
           note: survivor 4 (all): .../compact_lp/rtl/isq_bank_ram.sv:15: g_port[1].u_bank_ram.read_enable stuck at 1 at pin ren_in of g_port[1].u_bank_ram.u_macro
           note: survivor 105 (control): .../compact_lp/rtl/isq_queue.sv:426: g_port[3].u_queue.cancel stuck at 1 in 'in_read[i] && cancel', in the logic of g_port[3].u_queue.g_entry[13].holdoff_q

The two survivors are release 1.0's (a bank read enable held at 1, and a
hold-off load on every read). The second now sits behind an entry's state
gate, but the gate opens whenever the entry is valid, and an entry in stage R
is valid, so the argument of ``make mutant-proofs`` holds. The proofs were run
on ``rtl/`` only, not on the patched copy. The first layout trials ran beside
this run, not after it.

The port comparison (``make check-port-compare``) of the patched RTL with the
throttle's RTL passed 1,000,134 cycles with 319 resets and 31,409 setting
packets, and its self-test failed as it must, at cycle 69 in the trial runs, on a cached bit
behind the allocation gate.

How the attempts were judged
----------------------------

Each trial was estimated at placement, after the tree and after routing by
``flow/power_estimate.tcl`` (``make power-estimates-compact_lp``): the
typical corner, release 1.3's activity on every register output and port from
run 20's gate-level run, and the logic's activity propagated by the timer.
The estimate puts the cells of release 1.3's own final layout at 27.76 mW,
against the sign-off's 24.41 mW, since propagation overstates the logic, so
only differences between layouts count. Three layouts also went through the
sign-off's power check, ``signoff run signoff/isq_compact_lp.toml --only
power -D layout=...``, about 14 minutes each.

Attempt 1: the patch alone
--------------------------

Release 1.2's settings on the level's netlist. Against release 1.2's layout
at the same stages, the estimate fell by 0.94 mW at placement, 1.11 mW after
the tree and 1.07 mW after routing. The flops fell by 1.3 mW, but the 100 new
gates took 0.33 mW and their enables 0.35 mW, and the tree grew from 665 to 851
buffers, one under each new gate. Far short of 2.18 mW.

Attempt 2: the workload's power priced in placement and repair
--------------------------------------------------------------

The router can play the bench's workload at the ports through each stage's
netlist and price its power against area. A hook (``tools/``) sets that test
in each stage from placement on, with the ports' dump of the workload run of
the patched RTL (``make`` writes it). Placement then lines registers up by
their clock gates. At price 1 the tree took 689 buffers, and the estimate
after the tree was 2.28 mW below release 1.2's, but repair and routing added
buffers back, and after routing it stood 1.75 mW below release 1.3's.

Trials between attempts 2 and 3 were taken from attempt 2's databases, each
with 4 threads:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Estimate (mW)
     - Against the stage before
   * - 3
     - setup slack beyond the 10 ps margin given back (``repair_timing
       -recover_power 100``) after repair and at global route
     - 25.61 after routing
     - 0.41 below attempt 2
   * - 4
     - no sizing or buffering in timing-driven placement
     - 25.27 after repair
     - 0.36 above trial 3, dropped
   * - 5
     - tree slew of 60 ps (leaves aim at 48 ps at SS in place of 37.5 ps)
     - 23.91 after the tree
     - 0.29 below attempt 2; 66 free-running leaf buffers in place of 184
   * - 6
     - trials 3 and 5 and a hold margin of 10 ps in place of 15
     - 25.02 after routing
     - sign-off power 39.746 mW
   * - 7, 8
     - trial 6 at price 2 (8 is the same run by make with 8 threads, equal to
       the last byte)
     - 24.83 after routing
     - sign-off power 39.672 mW

Trials 1 to 8 ran on a die that the flow sized from the level's netlist at
58%, one row and a few sites larger than release 1.2's, so their abstract
differed from ``views/compact/isq.lef``. The floorplan now takes release
1.2's die from the level's settings (trial 9, estimate 25.01 mW after routing,
setup +44.8 ps, hold +8.4 ps).

Attempt 3: the kept layout
--------------------------

Trial 9's settings at price 3 and, to compare, at price 4:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release 1.2 / 1.3
     - Attempt 1
     - Attempt 2
     - Price 3 (kept)
     - Price 4
   * - Placement
     - 22.94
     - 22.00
     - 21.05
     - 20.54
     -
   * - After the tree
     - 26.47
     - 25.37
     - 24.19
     - 23.32
     -
   * - After repair
     -
     -
     - 25.20
     - 23.97
     - 24.17
   * - After routing
     - 27.76
     - 26.69
     - 26.02
     - 24.79
     - 24.91
   * - Sign-off power (mW)
     - 42.38
     -
     -
     - 39.661
     -

Estimates are in mW for the cells other than the macros. At price 4 the
router gave up period for power (setup +19.8 ps after repair) and added hold
buffers, so price 3 was kept.

.. code-block:: text

   flow: clock tree buffers: 547
   flow: global route accepted: no overflow, slow setup 32.7 ps, hold 10.5 ps
   flow: router left 0 markers
   flow: extracted, slow: setup WNS 46.3 TNS 0.0, hold WNS 22.9 TNS 0.0
   flow: extracted, fast: setup WNS 283.4 TNS 0.0, hold WNS 8.3 TNS 0.0

``make THREADS=8 final-compact-lp views-compact-lp`` on commit f5d8abc gave
the same final DEF as the 4-thread trial, byte for byte, and its
abstract equals ``views/compact/isq.lef``. The project's checks passed on it
(SLVT 5.00%, utilization 58.22% at the floorplan, 8 chains of 8,533 flops
shift, no control output unknown after reset, 54 spare groups in place and
free), and a partial sign-off passed placement, size, structure, frozen, equiv, rtl,
routing, electrical and slack.
The attempt has 3,857 SLVT cells against release 1.3's 5,510, and 19,400 LVT
cells against 13,637. On the sign-off power run's activity its cells leak
0.683 mW at the slow corner, against release 1.3's 0.772 mW.

The whole sign-off from a clean checkout is run 24.
