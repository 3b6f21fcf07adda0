Run 14: release bars of grade 7500
==================================

``make THREADS=4 signoff-7500 SIGNOFF_FLAGS=--release`` built grade 7500
from a clean checkout of commit 4b27a7a in an empty build folder and ran
``signoff run signoff/isq_7500.toml -j 4 --release``. The grade's design,
flow and sign-off files are those of release 1.1 (commit 4695cd9); the
commits between change documents, records and the locked limits, which now
include the compact outline's. The build reproduced release 1.0's final DEF
(SHA-256 8c5021c8...) and the grade's (32669dd1...).

A first start, from a checkout of commit 7984a90, failed the ``lock`` check
(2 of 3 items), because that checkout did not yet hold the compact outline's
locked limits. It was stopped after 50 minutes and started again from
4b27a7a.

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      3 of 3 items passed, 9 s
   PASS  frozen       4 of 4 items passed
   PASS  slack        36 of 36 items passed, 2211 s
   PASS  power        3 of 3 items passed, 2828 s
   PASS  ir           2 of 2 items passed, 3001 s
   PASS  gatesim      20 of 20 items passed, 3398 s
   PASS  drc          3 of 3 items passed, 3512 s
   PASS  mutants      2 of 2 items passed, 3789 s

The timer's reports of the slack check read +15.3 ps of setup slack at the
slow corner and +8.5 ps of hold slack at the fast corner in mode ``func``,
as in run 12. Every other check passed as well: size, design, grid, structure,
lvs, crossings, equiv, rtl, bench, routing, macros, coverage, parasitics,
electrical and corners, 25 in all, with antenna not applicable. The
mutants check found the same two survivors as release 1.0, which ``make
mutant-proofs`` proves harmless.

The constraint audit
--------------------

The checks exceptions, clocks, constrained and sdc wait for the constraint
audit, one session of the timer for each mode, which started about 47
minutes into the sign-off. The session of mode shift ended after about 233
minutes and that of mode func after about 248. For its first 68 minutes the
audit ran beside the compact outline's spare flop trial (run 15), a partial
sign-off whose own audit also ran then. In run 12 the grade's audit took 219
minutes a mode beside a second sign-off.

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 17111 s
   PASS  clocks       10 of 10 items passed, 17112 s
   PASS  constrained  19 of 19 items passed, 17112 s
   PASS  sdc          20 of 20 items passed, 17114 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS isq_7500: 31 passed; not applicable: antenna, levels, faults

The release bars pass, and the figures equal run 12's (setup 0.015346 ns,
hold 0.00845 ns, 47.073 mW, 10,061 um2 of cells). The whole make call took
296 minutes. Both audit times are over two thirds of the 240 minutes that
the configuration's comment gave for a patience of 12, so the grade's
configuration now has a patience of 24 (commit e5717e7), with these times as
the reason. The run used patience 12, as release 1.1 has it.
