Run 18: release bars of the compact outline
===========================================

On run 17's build (clean checkout of commit 634b45a, with the compact
outline's figures that run 17 had recorded in ``runs/signoff.csv``, the same
rows that commit bad4f5c committed), ``signoff run signoff/isq_compact.toml
-j 8 --release --out build/signoff/release-compact`` applied the release
bars. It took 146 minutes. For its first 26 minutes the CI script of commit
bad4f5c ran beside it from another clean checkout, and no other sign-off ran.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 11 s
   PASS  frozen       2 of 2 items passed, 540 s
   PASS  lvs          7 of 7 items passed, 694 s
   PASS  slack        36 of 36 items passed, 918 s
   PASS  drc          3 of 3 items passed, 1550 s
   PASS  mutants      2 of 2 items passed, 1702 s
   PASS  exceptions   3 of 3 items passed, 8782 s
   PASS  clocks       10 of 10 items passed, 8782 s
   PASS  constrained  19 of 19 items passed, 8783 s
   PASS  sdc          20 of 20 items passed, 8786 s
   PASS  record       16 of 16 items passed, 0 s
   figures: die_area_um2=19659 core_area_um2=18441 cell_area_um2=10349 wire_length_um=6.8928e+05
            power_mw=42.347 period_ns=1.176 setup_slack_ns=0.05841 hold_slack_ns=0.012349
   SIGNOFF PASS isq_compact: 31 passed; not applicable: antenna, levels, faults

Every check of run 17 passed again, and the record check found the figures
equal to run 17's rows. The audit took about 124 minutes for mode shift and
130 for mode func, so the patience of 12 stays as it is. With this run and
run 17, release 1.2 is declared.
