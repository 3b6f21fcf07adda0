Run 25: the edge feed, the age-out mend and the level's new grid
=================================================================

Two faults reached every release. The pick compared a port's age-out count
with the limit of the cycle before, through the flop ``force_oldest``, and
stopped the count once the flop was set, so a lowered limit took effect a
cycle late and a raised limit was ignored until the oldest op left. And the
static IR check fed every M7 strap along its whole length, which needs a
connection from above M7 that the reduced stack does not have. This run
measured the second fault on every release, mended both in the power
recovery level, and chose that level's grid by two trial layouts. Every
figure below is on builds of commits 94dc7bb to 76bf46b.

Age-out mend
------------

``eco/ageout_rtl.patch`` compares the count with the limit of the pick's own
cycle and lets the count go on, up to 15, while the oldest waits.
``eco/ageout_bench.patch`` adds five rounds to the level's bench (run alone
by ``+test=ageout_change`` and at the end of the config run). On a copy
without the mend (``make selftest-ageout``) every round failed:

.. code-block:: text

   BENCH FAIL cycle 90: case A, limit 10 to 1, old op: op 6 issues in cycle 70, expected 69
   BENCH FAIL cycle 135: case A, limit 2 to 3, old op: op 27 issues in cycle 115, expected 116
   BENCH FAIL cycle 218: case B, limit 1 to 4, younger ops: 14 of 15 ops off their cycle, first op 75 in cycle 197, expected 172
   BENCH FAIL cycle 301: case B, limit 1 to 8, younger ops: 14 of 15 ops off their cycle, first op 123 in cycle 280, expected 255
   BENCH FAIL cycle 384: case B, limit 1 to 15, younger ops: 14 of 15 ops off their cycle, first op 171 in cycle 363, expected 338
   BENCH FAIL: 7 errors in ageout_change

With the mend all five rounds pass, and the twelve bench runs pass in the
four-state simulator and under Verilator. In case B the old op's own cycle
is the same in both copies, so only the younger ops show the fault there.

The port comparison had used the throttle-patched RTL as its reference.
Against it, the mended level failed in all four seeds (15 mismatches in the
292,987 cycles compared before the runs stopped), because the comparison's
setting packets change the limit in traffic. Its reference now carries the
mend too, and it passed 1,000,081 cycles with 306 resets, 32,097 setting
packets and no mismatch.

The compare of two 4-bit flops now sits ahead of the choice between the two
candidates. On the level's final layout (flow's extraction, slow corner),
``make timing-ageout-compact_lp`` gives the worst setup paths from the
counts and from the settings register:

.. code-block:: text

   flow: age-out count: 16 registers, worst setup slack 78.6 ps at SS, to g_port[0].u_queue.g_entry[11].need_q[1]$_DFF_P_/D
   flow: settings register: 13 registers, worst setup slack 75.0 ps at SS, to g_port[2].u_queue.g_entry[0].need_q[0]$_DFF_P_/D

The level's worst path, 34.2 ps at the flow's extraction, does not go
through the compare.

Drop of every release at the edge feed
--------------------------------------

``scripts/edge_feed.tcl`` finds the outer ends of each net's M6 and M7
straps in a final layout and writes one feed point on each, and every
level's sign-off configuration now includes its points from
``signoff/feed/``. ``signoff run --only ir`` with those points, on each
release's layout rebuilt from this checkout:

.. list-table::
   :header-rows: 1

   * - Level
     - Points (VDD, VSS)
     - VDD
     - VSS
     - Worst cell
   * - ``isq`` (1.0)
     - 70, 74
     - 5.93% (41.5 mV)
     - 5.58% (39.1 mV)
     - ``macro_clock_buffer_5``, ``clkbuf_1_0__f_clk``
   * - ``isq_7500`` (1.1)
     - 70, 74
     - 6.55% (45.9 mV)
     - 6.18% (43.2 mV)
     - the same cells
   * - ``isq_compact`` (1.2)
     - 64, 66
     - 5.89% (41.2 mV)
     - 5.88% (41.2 mV)
     - ``output1006``, ``g_port[2].u_payload_ram_hi.u_macro``
   * - ``isq_compact_eco`` (1.3)
     - 64, 66
     - 5.90% (41.3 mV)
     - 5.89% (41.2 mV)
     - the same cells
   * - ``isq_compact_lp``, first layout with the mend on release 1.2's grid
     - 64, 66
     - 5.16% (36.1 mV)
     - 5.38% (37.7 mV)
     - the payload macros of ports 1 and 2

The final DEFs of releases 1.0 to 1.3 came out byte for byte as released
(8c5021c8..., 32669dd1..., 5208abeb..., 097be0e4...) after the grid script
gained its new settings at their defaults. The four releases are not
rebuilt with a new grid, and their misses stand in ``signoff/pending``.

The level's grid
----------------

The drop is set by the straps, not the rails: fed at both ends, a strap
layer drops *J R L*\ :sup:`2` / 8 at its middle. Release 1.2's M6 straps are
0.288 um wide and its M7 straps every 8.64 um for each net, so both layers
were widened to the kit's largest width, 0.544 um, at 5.12 um for each net,
just under the 30% share. Trial g1 added that and ran the straps out to the
die's edges. The map of the drop showed a mesh peak of about 16 mV between
the macro columns, and one VSS spot of 23.7 mV at (72.7, 50.8) um: the top
rail of the rows below bank macro 2 ended at the macro's grid halo, where
the core's tie straps ended too, so it was fed from the column's east edge
alone, 12 um away. Trial g2 gave the macro grid a halo of 0.54 um in y, so
that the tie straps reach those rails.

.. list-table::
   :header-rows: 1

   * - Trial
     - M6 / M7 share (grid stage's count)
     - Global route
     - Flow setup / FF hold (ps)
     - VDD
     - VSS
   * - First layout, release 1.2's grid
     - 10.4% / 16.3%
     - no overflow
     - +37.5 / +4.4
     - 5.16%
     - 5.38%
   * - g1: 0.544 um every 5.12 um, straps to the die's edges
     - 28.5% / 28.2%
     - no overflow
     - +33.5 / +9.2
     - 2.48%
     - 3.38%
   * - g2: g1 with the macro grid's halo of 0.54 um in y
     - 28.6% / 28.2%
     - no overflow
     - +37.3 / +6.6
     - 2.48%
     - 2.39%

The grid stage counts the straps' margin extensions against the core's
length, so its shares lie above the project's grid check, which gives 27.52%
on M6 and 27.48% on M7 for the kept grid (run 26). g1's ``--only ir,frozen``
also passed the frozen check, so straps that reach
the die's edges change no signal pin. The level keeps g2's grid, with the M6
straps as supply pins as well. Its layout then left 2.8 ps of hold at the
fast corner after routing, so the ECO stage repairs hold to 8 ps there (902
hold buffers and 249 resized cells, hold 9.7 ps and setup 34.2 ps at the
flow's extraction). All the level's own checks passed on that layout, its
new abstract passed the view checks once the check joined the pin pieces
that the grid builder writes for one strap, and its models are each within
1 ps of the flat block.

Not run here: the whole sign-off of the level, which run 26 gives, and any
layout of releases 1.0 to 1.3 with a new grid.
