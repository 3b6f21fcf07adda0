Runs
====

Each row is one run of the flow on the RTL of the commit named (runs 03 and 04
were steps towards that commit). From run 08 on, the RTL is the frozen one of
commit 1356fe1, and the commit named is that of the flow and the sign-off
configuration. Up to placement, timing is at the slow corner
(SS, 0.63 V, 100 C) with ideal clocks, scan flops, clock gates, 5% derates,
35 ps of setup uncertainty and the 10% derate on the typical-only macros. From
run 06 on, the figures are the sign-off's, on the extracted layout with the
clock tree: setup at the slow corner and hold at the fast one. Area is the
standard-cell area without taps and macros. The sign-off's recorded figures of
the latest run are in signoff.csv.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - :doc:`01-trial-depth24`
     - da0624f
     - detailed placement
     - -111.6
     - -2442.6
     - +14.8
     - 0
     - not routed
     - 93,746
     - 12,246 (synthesis)
   * - :doc:`02-depth16`
     - a3c51d2
     - detailed placement
     - -21.0
     - -199.6
     - +12.9
     - 0
     - not routed
     - 71,452
     - not recorded
   * - :doc:`03-wake-one-hot`
     - (in 1c6fd59)
     - detailed placement
     - -13.0
     - -16.0
     - +14.8
     - 0
     - not routed
     - 68,585
     - not recorded
   * - :doc:`04-occupancy`
     - (in 1c6fd59)
     - detailed placement
     - -17.9
     - -67.7
     - +14.9
     - 0
     - not routed
     - 68,694
     - not recorded
   * - :doc:`05-w0-copies`
     - 1c6fd59
     - detailed placement
     - +29.2
     - 0.0
     - +14.2
     - 0
     - not routed
     - 67,797
     - not recorded
   * - :doc:`06-first-route`
     - 973fd7e
     - GDS, whole sign-off
     - +58.7
     - 0.0
     - +7.2
     - 0
     - 6
     - 72,628
     - 9,931
   * - :doc:`07-arbiter-route`
     - 1356fe1
     - GDS, sign-off without the audit
     - +68.5
     - 0.0
     - +6.8
     - 0
     - 6
     - 72,917
     - 10,142
   * - :doc:`08-grid-feed`
     - 20882d6
     - GDS, sign-off without the function checks and the audit
     - +58.1
     - 0.0
     - +7.0
     - 0
     - 0 (52 windows)
     - 73,631
     - 10,046
   * - :doc:`09-clean-signoff`
     - 20882d6
     - GDS, whole sign-off from a clean checkout: SIGNOFF PASS
     - +58.1
     - 0.0
     - +7.0
     - 0
     - 0 (52 windows)
     - 73,631
     - 10,046
   * - :doc:`10-release`
     - 20882d6
     - release sign-off of run 09's build: SIGNOFF PASS
     - +58.1
     - 0.0
     - +7.0
     - 0
     - 0 (52 windows)
     - 73,631
     - 10,046
   * - :doc:`11-grade-7500-measure`
     - a09bc96
     - release 1.0's layout timed at 1066 ps, the flow's extraction
     - -68.0
     - -37,686
     - +3.8
     - 0
     - not run
     - 73,631
     - 10,046
   * - :doc:`12-grade-7500-eco`
     - 4695cd9
     - grade 7500: three ECO rounds, GDS, whole sign-off (clean checkout)
     - +15.3
     - 0.0
     - +8.5
     - 0
     - 0 (52 windows)
     - 73,712
     - 10,061
   * - :doc:`13-release-1.1`
     - 4695cd9
     - release 1.0 from a clean checkout with the release bars; the grade's release bars stopped before the audit ended
     - +58.1
     - 0.0
     - +7.0
     - 0
     - 0 (52 windows)
     - 73,631
     - 10,046
   * - :doc:`15-compact-outline`
     - 193d20f
     - compact outline: planned floorplan at 58%, spare cells, routed with 0 router markers; spare flop trial (flow's extracted timing)
     - +40.4
     - 0.0
     - +13.2
     - 0
     - not run
     - 75,612
     - 10,349
   * - :doc:`14-release-1.1-bars`
     - 4b27a7a
     - grade 7500 with the release bars from a clean checkout: SIGNOFF PASS, 31 passed; audit about 248 minutes
     - +15.3
     - 0.0
     - +8.5
     - 0
     - 0 (52 windows)
     - 73,712
     - 10,061
   * - :doc:`16-compact-signoff`
     - d7aeb59
     - compact outline from a clean checkout: layout, views, own checks, and a partial sign-off without the audit (24 passed); whole sign-off not run
     - +58.4
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows)
     - 75,612
     - 10,349
   * - :doc:`17-compact-whole-signoff`
     - 634b45a
     - compact outline from a clean checkout: whole sign-off with the record, SIGNOFF PASS, 30 passed; audit about 118 minutes
     - +58.4
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows, and two more draws of 44)
     - 75,612
     - 10,349
   * - :doc:`18-compact-release`
     - 634b45a
     - compact outline's release bars on run 17's build: SIGNOFF PASS, 31 passed, figures equal to run 17's
     - +58.4
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows)
     - 75,612
     - 10,349
   * - :doc:`19-throttle-eco`
     - 54c7402 to ca02bfa
     - metal revision: ECO stage on release 1.2's final database, 78 spares, 148 nets routed again; own checks, views, and a partial sign-off (structure, equiv, rtl, frozen; bench, coverage, mutants); figures are the final stage's own timing, not sign-off's
     - +40.4
     - 0.0
     - +13.2
     - 0
     - not run
     - 75,612
     - 10,349
   * - :doc:`20-throttle-signoff`
     - ddc8c42
     - metal revision from a clean checkout: whole sign-off with the record, SIGNOFF PASS, 30 passed; 151 nets routed again, no cell changed; audit about 156 minutes
     - +58.5
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows)
     - 75,612
     - 10,349
   * - :doc:`21-throttle-release`
     - da18679
     - metal revision's release bars on run 20's build: SIGNOFF PASS, 31 passed, figures equal to run 20's
     - +58.5
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows)
     - 75,612
     - 10,349
   * - :doc:`22-power-measure`
     - ddc8c42 (run 20's build)
     - power recovery: release 1.3's power broken down by class, unit and register group, its slow-corner leakage, and the levers' budgets; no layout
     - +58.5
     - 0.0
     - +12.3
     - 0
     - 0 (44 windows)
     - 75,612
     - 10,349
   * - :doc:`23-power-attempts`
     - 3c91006 to f5d8abc
     - power recovery: function run of the patched RTL, port comparison, three attempts and trials judged by estimates and three sign-off power runs (39.746, 39.672, 39.661 mW); the kept layout's figures are the final stage's own timing and count, not sign-off's
     - +46.3
     - 0.0
     - +8.3
     - 0
     - not run
     - 77,203
     - 10,326
   * - :doc:`24-power-signoff`
     - 012edab
     - power recovery from a clean checkout: make signoff-compact-lp to the sign-off, whose first start the out-of-memory killer stopped; the same sign-off alone on that build, SIGNOFF PASS, 30 passed, 39.661 mW; power report against release 1.3
     - +65.8
     - 0.0
     - +6.5
     - 0
     - 0 (44 windows)
     - 77,203
     - 10,326
   * - :doc:`25-edge-feed-ageout`
     - 94dc7bb to 76bf46b
     - edge feed: sign-off's IR of releases 1.0 to 1.3 fed at the outer strap ends (5.58 to 6.55%, all rebuilt byte for byte); the age-out mend and its test; two grid trials of the power recovery (2.48%/3.38%, then 2.48%/2.39%) and its kept layout, whose figures are the final stage's own timing and count, not sign-off's
     - +34.2
     - 0.0
     - +9.7
     - 0
     - not run
     - 78,444
     - 10,432
   * - :doc:`26-edge-feed-signoff`
     - 085afc3
     - power recovery with the age-out mend and the edge-fed grid from a clean checkout: make signoff-compact-lp to its end, SIGNOFF PASS, 30 passed, 40.083 mW, IR 2.48% on both rails at the edge feed
     - +49.7
     - 0.0
     - +4.7
     - 0
     - 0 (44 windows, and two more draws)
     - 78,444
     - 10,432
   * - :doc:`27-release-1.4`
     - 085afc3
     - release bars of release 1.4 on run 26's build: SIGNOFF PASS, 31 passed, record 17 of 17
     - +49.7
     - 0.0
     - +4.7
     - 0
     - 0 (44 windows)
     - 78,444
     - 10,432
   * - :doc:`28-ir-pin-feed`
     - 0993c65
     - IR of releases 1.0 to 1.3 fed only at the ends of their M7 supply pins, on layouts rebuilt byte for byte: 11.05%/10.28%, 12.21%/11.35%, 9.45%/9.65%, 9.46%/9.66%; timing and area are the releases' own
     - not rerun
     - not rerun
     - not rerun
     - 0
     - not run
     - as released
     - as released
   * - :doc:`29-ageout-fix`
     - 80a9a2d
     - age-out fix of releases 1.0 to 1.3 in a patched copy, laid out by each release's own targets; the throttle on release 1.2.1 missed setup by 163.3 ps until the ECO stage's gate passes; own checks passed; whole sign-offs with --record of releases 1.0.1 and 1.2.1 gave SIGNOFF OPEN (29 passed, IR open), partial ones of 1.1.1 and 1.3.1 passed every check they ran, three runs killed when memory ran out; figures of release 1.0.1 (1.1.1: +12.6/+5.1 ps, 1.2.1: +48.6/+6.6, 1.3.1: +47.8/+6.6)
     - +74.5
     - 0.0
     - +5.0
     - 0
     - 0 (52 windows)
     - see the record
     - see the record
   * - :doc:`30-fix-whole-signoffs`
     - f8e1911
     - whole sign-offs with --record of releases 1.1.1 (143 min, audit 128 min) and 1.3.1 (57 min) on run 29's layouts: SIGNOFF OPEN, 29 passed, IR open as listed; the four fixed levels rebuilt byte for byte from a clean clone, whose make signoff-isq_compact_eco_fix gave SIGNOFF OPEN again with every recorded figure equal once the stack LEF was its prerequisite; figures of release 1.1.1 (1.3.1: +47.8/+6.6 ps)
     - +12.6
     - 0.0
     - +5.1
     - 0
     - 0 (52 windows)
     - see run 29
     - 10,088
