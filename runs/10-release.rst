Run 10: release sign-off of run 09's build
==========================================

``signoff run signoff/isq.toml -j 4 --release`` ran on the build of run 09
(the clean checkout of commit 20882d6), with the release bars, under which no
item may stand open. It took 76 minutes, 52 of them in the constraint audit.

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 6 s
   PASS  clocks       10 of 10 items passed, 4564 s
   PASS  sdc          20 of 20 items passed, 4570 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_issue_per_kcycle=4000 bench_issue_latency_cycles=5 synth_cells=57296 die_area_um2=24427
            setup_slack_ns=0.058068 hold_slack_ns=0.006998 power_mw=42.543
   SIGNOFF PASS isq: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals run 09's, and the record check held them to
``runs/signoff.csv`` as run 09 wrote it. Commit 20882d6 is release 1.0 of the
block. Later commits change documents, records, the proofs of the surviving
mutants, the make targets around the sign-off and the view scripts' code
layout (the rebuilt views are byte for byte the committed ones), not the RTL,
constraints, layout flow or sign-off configuration that made this build,
except the comment on the audit's patience and one log line of the grid
script, whose DEF is byte for byte the same.

Not checked by this run: the whole die with the flow's DRC deck (see run 08),
and anything listed under "What was not checked" in the integration notes.
