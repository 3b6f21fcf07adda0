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
yet, so the derivative is not signed off.
