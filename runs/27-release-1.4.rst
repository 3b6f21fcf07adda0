Run 27: release bars of release 1.4
===================================

``signoff run signoff/isq_compact_lp.toml -j 8 --release`` ran on run 26's
build (clean checkout of commit 085afc3, with run 26's recorded figures), in
a run of its own, with the continuous integration beside it during the
constraint audit. It took 92 minutes.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 5 s
   PASS  frozen       4 of 4 items passed, 193 s
   PASS  slack        36 of 36 items passed, 551 s
   PASS  power        3 of 3 items passed, 1114 s
   PASS  ir           2 of 2 items passed, 1162 s
   PASS  constrained  19 of 19 items passed, 5521 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isq_compact_lp: 31 passed; not applicable: antenna, levels, faults

Every figure equals run 26's record, so release 1.4 is commit 085afc3.
