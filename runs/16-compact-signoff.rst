Run 16: compact outline from a clean checkout
=============================================

A clean checkout of commit d7aeb59, in an empty build folder, ran ``make
THREADS=4 layout-checks-compact views-compact`` with release 1.0's final DEF
and the macro power views, which is the part of ``make signoff-compact``
before the ``signoff run``. It synthesized the RTL, laid out release 1.0 and
then the derivative, wrote the derivative's views and ran the project's own
checks on its layout, in 12 minutes. The sign-off command itself had to wait,
since the grade's release sign-off (run 14) was the one whole sign-off that
the machine ran at that time.

Rebuilt layouts and views
-------------------------

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
     - Equal to
   * - ``build/flow/final.def`` (release 1.0)
     - 8c5021c8568b2c8f...
     - runs 09, 13 and 15
   * - ``build/compact/flow/final.def``
     - 5208abeb1b235131...
     - run 15 and its spare flop trial

The derivative's abstract and its three timing models equal the committed
files in ``views/compact/`` byte for byte, and each model is within 1 ps of
the flat layout at its corner. The abstract lists the pins in release 1.0's
order.

Own checks
----------

.. code-block:: text

   gds_layers: PASS 38 layers, none above M7
   grid_track_share: FIGURE grid_track_share_M6_pct 10.42
   grid_track_share: FIGURE grid_track_share_M7_pct 16.27
   slvt_share: PASS SLVT share 7.29% is within the limit of 25%
   utilization: PASS utilization 57.97% is within 1 points of the target of 58%
   scan_chains: PASS 8 chains traced, 8529 scan flops
   scan_shift: PASS 8 chains shift every pattern
   reset_xcheck: PASS no control output unknown after the reset
   clock_insertion: PASS wrote build/compact/checks/clock/clock_insertion.rpt for the corners slow, typical, fast
   spare_cells: PASS 54 spare groups at their grid points, inputs tied, outputs open, none on a chain

The scan chains hold the 8,529 flops of the logic and none of the 54 spare
flops. The clock insertion check counts 8,583 flip-flops, the spare flops
among them, with a mean arrival of 224.9 ps at the slow corner (release 1.0:
about 231 ps), a spread of 30.4 ps, and the registers of every port within
16.1 ps of the mean.

Sign-off
--------

The whole ``signoff run signoff/isq_compact.toml`` on this build has not run
yet, so the derivative is not signed off. Once the grade's release sign-off
(run 14) had ended, the checkout was brought to commit 76c1b50, which changes
no input of the build, and a partial run left out the four checks that wait
for the constraint audit, and coverage and mutants, whose RTL and bench are
release 1.0's: ``signoff run signoff/isq_compact.toml -j 8 --only
lock,design,bench,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,rebuilt,goals``.
It took 26 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 10 s
   PASS  frozen       2 of 2 items passed, 420 s
   PASS  lvs          7 of 7 items passed, 534 s
   PASS  slack        36 of 36 items passed, 749 s
   PASS  gatesim      20 of 20 items passed, 1062 s
   PASS  drc          3 of 3 items passed, 1135 s
           note: the deck ran on 44 of the die's 216 windows; --seed draws others
   PASS  power        3 of 3 items passed, 1516 s
   PASS  ir           2 of 2 items passed, 1572 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: die_area_um2=19659 core_area_um2=18441 cell_area_um2=10349 wire_length_um=6.8928e+05
            power_mw=42.347 period_ns=1.176 setup_slack_ns=0.05841 hold_slack_ns=0.012349
   SIGNOFF PARTIAL isq_compact (not signed off): 24 passed; not applicable: antenna; not run: coverage,
            mutants, clocks, sdc, constrained, exceptions, levels, faults, record

The static drop was 1.71% on VDD (11.9 mV) and 1.36% on VSS (9.52 mV), both
in the issue output registers of port 3 at the east strip's south end, near
the 1.7% that the specification expected for the same power in less core.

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
     - 689,280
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

Not run here: the constraint audit (clocks, sdc, constrained, exceptions),
coverage, mutants, the record of the figures in ``runs/signoff.csv`` and the
release bars. Until they pass in one whole run, the derivative is not signed
off.
