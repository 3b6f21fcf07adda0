Run 28: the IR drop of releases 1.0 to 1.3 fed at their supply pins
==================================================================

Run 25 fed each release's IR check at the outer ends of its M6 and M7
straps. In releases 1.0 to 1.3 only the M7 straps are supply pins: the
abstracts ``views/isq.lef`` and ``views/compact/isq.lef`` have VDD and VSS
ports on M7 alone, under an obstruction of the whole die on M6 and M7, and
the M6 straps end 2.5 to 4 um inside the east and west edges. The chip's
grid cannot reach those M6 ends, so the feed of run 25 was one that the chip
cannot give.

``scripts/edge_feed.tcl`` now reads the layers of each net's pins from the
final database (``getBTerms``, ``getBPins``), feeds only the outer ends of
the straps on those layers, and fails when a point lies on no pin. Each
release's feed file lost its M6 points, and release 1.4's, with pins on M6
and M7, came out the same:

.. code-block:: text

   flow: VDD: supply pins on M7
   flow: VDD: 28 M7 strap ends fed, the outermost -0.009 and -0.009 um inside the core's south and north edges
   flow: VSS: supply pins on M7
   flow: VSS: 30 M7 strap ends fed, the outermost -0.009 and -0.009 um inside the core's south and north edges

The four releases were rebuilt from the sources of commit 0993c65 by ``make
feed-points-LEVEL``, and their final DEFs came out byte for byte
(8c5021c8..., 32669dd1..., 5208abeb..., 097be0e4...; release 1.4's
e9385090... as well). ``signoff run --only ir`` on each, four runs side by
side at three threads each, 11.5 to 12.5 minutes:

.. code-block:: text

   isq               fail drop/VDD: 11.053 % (at most 3), 77.4 mV at _098150_ (89.154, 100.71)
   isq               fail drop/VSS: 10.281 % (at most 3), 72 mV at clkbuf_leaf_0_clk (96.282, 95.58)
   isq_7500          fail drop/VDD: 12.207 % (at most 3), 85.4 mV at _098150_ (89.154, 100.71)
   isq_7500          fail drop/VSS: 11.354 % (at most 3), 79.5 mV at clkbuf_leaf_0_clk (96.282, 95.58)
   isq_compact       fail drop/VDD: 9.4514 % (at most 3), 66.2 mV at output1006 (62.073, 80.73)
   isq_compact       fail drop/VSS: 9.649 % (at most 3), 67.5 mV at g_port[2].u_payload_ram_hi.u_macro (67.084, 72.576)
   isq_compact_eco   fail drop/VDD: 9.4619 % (at most 3), 66.2 mV at output1006 (62.073, 80.73)
   isq_compact_eco   fail drop/VSS: 9.6573 % (at most 3), 67.6 mV at g_port[2].u_payload_ram_hi.u_macro (67.084, 72.576)

.. list-table::
   :header-rows: 1

   * - Release
     - Fed at the M6 and M7 ends (run 25)
     - Fed at the M7 pin ends (this run)
   * - 1.0
     - 5.93%, 5.58%
     - 11.05%, 10.28%
   * - 1.1
     - 6.55%, 6.18%
     - 12.21%, 11.35%
   * - 1.2
     - 5.89%, 5.88%
     - 9.45%, 9.65%
   * - 1.3
     - 5.90%, 5.89%
     - 9.46%, 9.66%

Without the M6 feed the current of the die's middle flows along the M7
straps alone, 187 um between the feeds in release 1.0's die and 167 um in the
compact die, and the drop rises by 1.6 to 1.9 times. The worst cells lie
between the macro columns, as in run 25. ``signoff/pending`` lists the new
figures. No grid change was made to these releases.
