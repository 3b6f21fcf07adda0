Run 21: metal revision, release bars
====================================

``signoff run signoff/isq_compact_eco.toml -j 8 --release`` ran on run 20's
build, in its checkout brought forward to commit da18679, which adds run 20's
recorded figures to ``runs/signoff.csv`` and changes no file that the
sign-off reads for its checks beyond the record. The sign-off takes the record
and the release bars only in separate runs, so this run is apart from run 20.
It took 156 minutes, most of them in the constraint audit (about 152 minutes
a mode, with the continuous integration and two more DRC draws beside it for
about an hour).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 484 s
   PASS  exceptions   3 of 3 items passed, 9358 s
   PASS  constrained  19 of 19 items passed, 9359 s
   PASS  clocks       10 of 10 items passed, 9359 s
   PASS  sdc          20 of 20 items passed, 9362 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS isq_compact_eco: 31 passed; not applicable: antenna, levels, faults

Every figure equals run 20's: setup slack +58.5 ps, hold slack +12.3 ps,
42.38 mW, IR drop 1.71%, wire length 691,956 um, 151 nets routed again, and
250 groups per 1,000 cycles at throttle 3. With run 20 this makes release
1.3.
