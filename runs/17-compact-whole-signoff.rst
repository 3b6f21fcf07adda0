Run 17: whole sign-off of the compact outline
=============================================

A clean checkout of commit 634b45a, in an empty build folder, ran ``make
THREADS=8 signoff-compact SIGNOFF_FLAGS=--record``. The make call synthesized
the RTL, laid out release 1.0 and the derivative, wrote the derivative's
views, ran the project's own checks on its layout and then ran ``signoff run
signoff/isq_compact.toml -j 8 --record`` whole. The build took 13 minutes and
the sign-off 133. No other sign-off ran beside it, only two draws of the DRC
check with other seeds, described below.

A first call with ``SIGNOFF_FLAGS="--record --release"`` built everything and
then stopped at the sign-off's start, which refuses the pair with ``SIGNOFF
ERROR: CI and releases compare figures with the record; write it in a run of
your own``. The record run was then started on the same build, and the
release bars follow in a run of their own.

Layouts and views
-----------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``build/flow/final.def`` (release 1.0)
     - 8c5021c8568b2c8f...
     - runs 09, 13, 15 and 16
   * - ``build/compact/flow/final.def``
     - 5208abeb1b235131...
     - runs 15 and 16

The derivative's abstract and its three timing models equal the committed
files in ``views/compact/`` byte for byte, and each model is within 1 ps of
the flat layout at its corner.

Own checks
----------

.. code-block:: text

   gds_layers: PASS 38 layers, none above M7
   grid_track_share: FIGURE grid_track_share_M6_pct 10.42
   grid_track_share: FIGURE grid_track_share_M7_pct 16.27
   slvt_share: FIGURE slvt_share_pct 7.29 (5510 of 75612 cells)
   utilization: PASS utilization 57.97% is within 1 points of the target of 58%
   scan_chains: PASS 8 chains traced, 8529 scan flops
   scan_shift: PASS 8 chains shift every pattern
   reset_xcheck: PASS no control output unknown after the reset
   clock_insertion: PASS wrote build/compact/checks/clock/clock_insertion.rpt for the corners slow, typical, fast
   spare_cells: PASS 54 spare groups at their grid points, inputs tied, outputs open, none on a chain

The floorplan check, which ``make signoff-compact`` does not call, was run
on the same build afterwards (``make check-floorplan-compact``) and passed:
pins on their edges in release 1.0's order, macros in their bands facing the
logic, and 8,529 of 8,529 scan flops in the eight chains.

Sign-off
--------

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 450 s
   PASS  lvs          7 of 7 items passed, 545 s
   PASS  slack        36 of 36 items passed, 807 s
   PASS  gatesim      20 of 20 items passed, 1308 s
   PASS  drc          3 of 3 items passed, 1328 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1456 s
   PASS  ir           2 of 2 items passed, 1456 s
   PASS  clocks       10 of 10 items passed, 7903 s
   PASS  exceptions   3 of 3 items passed, 7903 s
   PASS  constrained  19 of 19 items passed, 7904 s
   PASS  sdc          20 of 20 items passed, 7907 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: die_area_um2=19659 core_area_um2=18441 cell_area_um2=10349 wire_length_um=6.8928e+05
            power_mw=42.347 period_ns=1.176 setup_slack_ns=0.05841 hold_slack_ns=0.012349
   SIGNOFF PASS isq_compact: 30 passed; not applicable: antenna, levels, faults, record

Every check that run 16's partial sign-off ran passed again with the same
figures, and the checks that it left out passed too: coverage, mutants and
the constraint audit (clocks, sdc, constrained, exceptions). The mutants check
found release 1.0's two survivors, which ``make mutant-proofs`` proves
harmless. The recorded figures are the compact outline's rows of
``runs/signoff.csv``.

The constraint audit started 14 minutes into the sign-off, one session of the
timer a mode. Mode shift ended after about 113 minutes and mode func after
about 118, under half of the 240 minutes that the configuration's patience of
12 is meant to give, so the patience stays as it is. The spare flop trial's
constrained check had taken 137 minutes beside another sign-off (run 15).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 09)
     - Compact outline (this run)
   * - Die (um2)
     - 24,427
     - 19,659
   * - Utilization at the floorplan
     - 46.06%
     - 57.97%
   * - Wire length (um)
     - 731,749
     - 689,276
   * - Setup slack, func, SS (ps)
     - +58.1
     - +58.4
   * - Hold slack, FF (ps)
     - +7.0
     - +12.3
   * - Power (mW)
     - 42.5
     - 42.3
   * - Static drop, VDD and VSS
     - 1.37%, 1.06%
     - 1.71%, 1.36%
   * - SLVT share
     - 8.89%
     - 7.29%
   * - Cell area (um2)
     - 10,046
     - 10,349, spare cells included

The derivative's layout is byte for byte run 15's, so the strap-end IR figure
measured there (VDD 9.45%, VSS 9.65%) holds for it.

More DRC windows
----------------

While the audit ran, ``signoff run signoff/isq_compact.toml -j 3 --only drc
--seed 2`` and ``--seed 3`` drew two more samples of 44 windows on the same
build, each with its own output folder. Both passed, with no marker outside
the rules that stock blocks also break.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 761 s
           note: 24850 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  drc          3 of 3 items passed, 722 s
           note: 24871 markers lie in 13 rules that stock blocks break too, and are not judged

The draws were not compared window by window, so how many of the 216
windows the three samples cover together is not known. The flow's deck was
not run on the whole die.
