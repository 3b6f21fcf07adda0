Run 26: power recovery with the age-out mend and the edge-fed grid, whole sign-off
===================================================================================

``make THREADS=8 signoff-compact-lp SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit 085afc3 with an empty build folder, alone on the machine
apart from short partial runs and the continuous integration during the
constraint audit. It ran to its end in 136 minutes: the level's synthesis
and layout, releases 1.2 and 1.3 for the frozen check and the power
comparison, the views, the project's checks, the port comparison, the
age-out test and its self-test, the timing of the age-out compare, release
1.3's power, the whole sign-off (105 minutes) and the power report.

Releases 1.2 and 1.3 rebuilt byte for byte (final DEFs 5208abeb... and
097be0e4...). The level's final DEF, e9385090..., equals run 25's kept
layout.

.. code-block:: text

   feed points: PASS signoff/feed/isq_compact_lp.toml equals the points of the layout (216 points)
   grid_track_share: FIGURE grid_track_share_M6_pct 27.52
   grid_track_share: FIGURE grid_track_share_M7_pct 27.48
   slvt_share: PASS SLVT share 5.84% is within the limit of 25%
   utilization: PASS utilization 58.41% is within 1 points of the target of 58%
   scan_chains: PASS 8 chains traced, 8529 scan flops, tables in build/compact_lp/checks/scan/scan_chains.svh
   port_compare: PASS cycles=1000081 resets=306 settings=32097 mismatches=0 runs=4
   selftest ageout_change: PASS every round failed on the unmended copy
   PASS  frozen       4 of 4 items passed, 254 s
   PASS  slack        36 of 36 items passed, 501 s
   PASS  power        3 of 3 items passed, 919 s
   PASS  ir           2 of 2 items passed, 958 s
           note: static, with ideal supplies: VDD at the 106 points of power.sources; VSS at the 110 points of power.sources
   PASS  mutants      2 of 2 items passed, 974 s
   PASS  constrained  19 of 19 items passed, 6317 s
   SIGNOFF PASS isq_compact_lp: 30 passed; not applicable: antenna, levels, faults, record
   hot_leakage: PASS the level leaks 0.0321 mW less at the slow corner

Against run 24
--------------

Run 24 is the level before the mend, on release 1.2's grid fed along the M7
straps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 26
   * - Power on the workload
     - 39.661 mW
     - 40.083 mW (limit 40.2)
   * - Static IR drop, VDD / VSS
     - 1.27% / 1.64%, fed along the M7 straps
     - 2.48% / 2.48%, fed at the outer strap ends
   * - Setup slack, SS / hold slack, FF
     - +65.8 / +6.5 ps
     - +49.7 / +4.7 ps
   * - Registers
     - 8,533
     - 8,529
   * - Placed cells, hold buffers
     - 77,203
     - 78,444, 5,174
   * - Clock tree buffers, clock wire
     - 645, 31,013 um
     - 752, 32,753 um
   * - Wire length
     - 721,405 um
     - 720,385 um
   * - Leakage at SS, 100 C
     - 2.229 mW
     - 2.286 mW (release 1.3: 2.318)

The power rose by 0.42 mW. The hold buffers draw 1.11 mW in all, of which
the 902 that the ECO stage added carry about 0.2 mW, and the clock tree has
107 more buffers. Setup slack fell by 16 ps and hold slack by 1.8 ps. The
sign-off reads hold at the fast corner 5 ps below the flow's extraction
(+9.7 ps), more than the 2 to 3 ps seen before.

The drop with the west edge's M6 ends left unfed, from ``signoff run --only
ir`` with those 65 points taken out of the level's feed file (same layout):

.. code-block:: text

   fail drop/VDD: 3.7641 % (at most 3), 26.3 mV at clkbuf_leaf_140_clk (4.482, 96.39)
   fail drop/VSS: 3.5481 % (at most 3), 24.8 mV at clkbuf_1_0__f_clk (53.568, 69.66)

Two more DRC draws of 44 windows (``--seed 2`` and ``--seed 3``) on the same
layout passed as well. ``make mutant-proofs MUTANT_RTL=build/compact_lp/rtl``
passed on the mended copy.

Not run here: a whole-die DRC deck, and a layout of releases 1.0 to 1.3 with
a new grid.
