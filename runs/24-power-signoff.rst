Run 24: power recovery, whole sign-off from a clean checkout
============================================================

``make THREADS=8 signoff-compact-lp SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit 012edab with an empty build folder. It synthesized the
level's patched RTL, laid out the level, rebuilt releases 1.2 and 1.3 for
the frozen check, wrote the views, ran the project's checks and the port
comparison, measured release 1.3's power with ``signoff run
signoff/isq_compact_eco.toml --only power``, and started the whole sign-off.
Forty minutes in, the out-of-memory killer stopped that sign-off (8.4 GB in
its main process), with a partial sign-off, the continuous integration, a
rebuild of releases 1.0 and 1.1 and two leakage runs beside it. Every step
before it had passed. The same command, ``signoff run
signoff/isq_compact_lp.toml -j 8 --out build/signoff/full-compact_lp
--record``, was then run alone on that build. ``make
power-report-compact_lp`` ran after it with the checkout moved on to commit
c81f797, since the breakdown script of 012edab stopped on two cells whose
internal power is slightly negative (-0.03 and -0.1 pW), which the Liberty
tables allow. No input of the layout or the sign-off changed between the two
commits.

Releases 1.2 and 1.3 rebuilt byte for byte in this checkout (final DEFs
5208abeb... and 097be0e4...), and release 1.3's power on its rebuilt layout
was 42.376 mW, as in run 20. ``make final final-7500`` in a clean checkout of
commit 01017b0 rebuilt release 1.0's final DEF (8c5021c8...) and the grade's
(32669dd1...) byte for byte. The level's final DEF is a8497fda...

Checks
------

.. code-block:: text

   port_compare: PASS cycles=1000134 resets=319 settings=31409 mismatches=0 runs=4
   selftest port_compare: PASS the check failed on its bad input
   slvt_share: PASS SLVT share 5.00% is within the limit of 25%
   utilization: PASS utilization 58.22% is within 1 points of the target of 58%
   scan_shift: PASS 8 chains shift every pattern
   reset_xcheck: PASS no control output unknown after the reset
   spare_cells: PASS 54 spare groups at their grid points, inputs tied, outputs open, none on a chain
   views-compact_lp: the abstract of the level equals views/compact/isq.lef
   PASS  frozen       4 of 4 items passed, 353 s
   PASS  equiv        6 of 6 items passed, 317 s
   PASS  slack        36 of 36 items passed, 814 s
   PASS  gatesim      24 of 24 items passed, 1339 s
   PASS  power        3 of 3 items passed, 1686 s
   PASS  ir           2 of 2 items passed, 1741 s

Against release 1.3
-------------------

Release 1.3's figures are run 20's, and its power by class and unit is run
22's. The level's power by class and unit is from ``make
power-report-compact_lp`` on this run's power table and activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - Power on the workload
     - 42.38 mW
     - 39.66 mW
   * - Cells (power other than the macros' estimates)
     - 26.38 mW
     - 23.66 mW
   * - Clock tree buffers
     - 665, 3.82 mW
     - 645, 3.04 mW
   * - Clock gates
     - 96, 0.15 mW
     - 196, 0.37 mW
   * - Flops
     - 8,529 and 4 spare flops, 8.35 mW
     - 8,533, 6.63 mW
   * - Hold buffers
     - 4,826, 1.21 mW
     - 4,829, 1.21 mW
   * - Repair and port buffers
     - 14,741, 6.01 mW
     - 17,275, 5.53 mW
   * - Logic
     - 46,053, 4.78 mW
     - 45,023, 4.83 mW
   * - Macros (views' leakage and pins)
     - 1.97 mW
     - 1.99 mW
   * - Flops of the queue entries
     - 2.12 mW
     - 0.86 mW
   * - Flops of the status table
     - 0.29 mW
     - 0.09 mW
   * - Clock nets, routed
     - 762 nets, 27,690 um
     - 842 nets, 31,013 um
   * - Leakage at SS, 0.63 V, 100 C, workload
     - 2.318 mW (cells 0.772)
     - 2.229 mW (cells 0.683)
   * - SLVT cells
     - 5,510
     - 3,857
   * - Setup slack, func, SS
     - +58.5 ps
     - +65.8 ps
   * - Hold slack, FF
     - +12.3 ps
     - +6.5 ps
   * - Static IR drop
     - VDD 1.71%, VSS 1.36%
     - VDD 1.27%, VSS 1.64%
   * - Die
     - 114.480 x 171.720 um
     - the same, abstract equal

The entries' state gates open in 18.4% of the cycles and the status table's
groups in 22%. The level's clock wire is longer, since each of the 100 new
gates has a branch of its own, but most of it is shut most of the time. The
repair buffers grew in number and fell in power, since the priced placement
and the power recovery gave smaller and more of them on the long nets. Hold
at the fast corner came down from +12.3 to +6.5 ps with the hold margin of
10 ps (release 1.0 signed off with +7.0 ps). The leakage at the slow
corner fell by 0.089 mW, mostly from 1,653 fewer SLVT cells.

Power report
------------

.. code-block:: text

   clock_wire: release 1.4: 842 clock nets, 31012.7 um routed, 645 tree buffers on them
   clock_wire: release 1.3: 762 clock nets, 27689.7 um routed, 665 tree buffers on them
   HOT_LEAKAGE_MW total 2.229334 stdcell 0.682534 macro 1.546800
   HOT_LEAKAGE_MW total 2.318472 stdcell 0.771672 macro 1.546800
   hot_leakage: PASS the level leaks 0.0891 mW less at the slow corner
   selftest hot_leakage: PASS the check failed on its bad input
   breakdown case: PASS

Verdict
-------

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9295 s
   PASS  clocks       10 of 10 items passed, 9295 s
   PASS  constrained  19 of 19 items passed, 9296 s
   PASS  sdc          20 of 20 items passed, 9298 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=39.661 ... setup_slack_ns=0.0658 hold_slack_ns=0.006489 ...
   SIGNOFF PASS isq_compact_lp: 30 passed; not applicable: antenna, levels, faults, record

The sign-off took 163 minutes alone, 155 of them in the constraint audit of
each mode. Clock-pin slew was 33.0 ps at the typical corner against the limit
of 60 ps (release 1.3: 27.5 ps), with 238 ps of latency and 37.1 ps of skew.
The sign-off's power groups fell from 3.98 to 3.41 mW in the clock network,
from 8.42 to 6.69 mW in the sequential cells and from 12.01 to 11.57 mW in the
combinational cells, and leakage at the typical corner from 1.652 to 1.635
mW. Wire length rose from 691,956 to 721,405 um.

The recorded figures are in ``runs/signoff.csv``. Because the sign-off ran
apart from the ``make signoff-compact-lp`` that built it, and the release
bars were not run, release 1.4 is not declared.
