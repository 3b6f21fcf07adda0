Run 09: whole sign-off from a clean checkout
=============================================

A fresh clone of commit 20882d6, with an empty build folder, ran
``make THREADS=4 signoff SIGNOFF_FLAGS=--record``. It rebuilt the stack,
synthesis, the layout through the ECO stage to the GDS, the hand-off views,
ran the project's own checks and then the whole ``signoff run``. It took 94
minutes, 66 of them in the sign-off's constraint audit, while other jobs ran
beside it on the machine. The layout is the same as run 08's: the final DEF
of the clean build has the same checksum.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1327 s
   PASS  ir           2 of 2 items passed, 1917 s
   PASS  drc          3 of 3 items passed, 2271 s
   PASS  mutants      2 of 2 items passed, 2528 s
   PASS  exceptions   3 of 3 items passed, 5208 s
   PASS  clocks       10 of 10 items passed, 5209 s
   PASS  constrained  19 of 19 items passed, 5209 s
   PASS  sdc          20 of 20 items passed, 5210 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS isq: 29 passed; not applicable: frozen, antenna, levels, faults, record

The four audit checks passed on a routed layout for the first time. The
openroad session of the audit ran 65 minutes for mode func and 60 for mode
shift (from 04:58 to 06:03 and 05:58), against the 60-minute time-out at which
run 06 stopped. The patience of 12 gives each tool four hours. The figures
were written to ``runs/signoff.csv`` with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
   * - Setup slack, func, SS (ps)
     - +58.1
   * - Setup slack, shift, SS (ns)
     - +5.72
   * - Hold slack, FF (ps)
     - +7.0
   * - Clock latency, skew, port skew (ps)
     - 230, 34.5, 19.2
   * - Worst clock-pin slew (ps)
     - 25.3
   * - Power of the workload (mW)
     - 42.5, of which 17.9 in the macros
   * - Static IR drop, VDD / VSS (%)
     - 1.37 / 1.06
   * - Placed cells, cell area (um2)
     - 73,631, 10,046
   * - Utilization, sign-off's count after routing (%)
     - 51.6
   * - Wire length (um)
     - 731,749
   * - Router markers, DRC markers beyond a stock block's
     - 0, 0 (52 of 260 windows)
   * - Bench, coverage, mutants
     - 10 runs pass; 100% lines and branches; 29 of 30 and 19 of 20

The project's own checks in the same make call all passed: no shape above M7
(38 layers), grid share 10.19% of the M6 tracks and 16.41% of M7, SLVT 8.89%
of cells, eight chains of 1,066 or 1,067 flops shifting every pattern (chain 7
inverts), no control output unknown after the two-cycle reset in the RTL or
the netlist, the clock insertion table at three corners, the port table
against the design, and each timing model against the flat block. The
utilization check joined make signoff after this run; run alone on the same
build it gave 46.06% at the floorplan.
