Run 08: feed over the supply pins, rails tied under every strap
===============================================================

The static IR check of sign-off now feeds the block over its supply pins, the
M7 straps, as the block's own share of the chip's budget (see the
specification, section "Static IR drop"). The same check was first run with
that feed on run 07's layout, unchanged, to find where the drop sits.

.. code-block:: text

   fail drop/VDD: 4.8614 % (at most 3), 34 mV at _096298_ (101.196, 131.49)
   fail drop/VSS: 3.0076 % (at most 3), 21.1 mV at _063436_ (100.899, 131.76)

A map of the drop at every cell's supply pin, in bins of 6 x 8 um, put the
worst bins in two places: the rows east of the bank macros, which start at the
macros' halo at x = 100.7 um and reach the first VDD tie at x = 112.3 um, and
the rows along the east edge beyond the last VDD tie (13.1 um to the core's
edge). Both are rails fed from one side. Inside the die, rails tied every
17.28 um peaked at 10 to 15 mV midway between ties. The M7 and M6 straps,
held at the supply along their length, added little.

Two grids were built from the same netlist, both with an M5 tie strap beside
each open rail end that lies more than a quarter tie pitch from a tie of its
net (five such straps, found by the grid script from the macros and the
core). They differ only in the tie pitch.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD drop
     - VSS drop
     - Slack after extraction, SS setup / FF hold (ps, flow)
   * - Run 07: ties every 17.28 um, no extra ties
     - 4.86%
     - 3.01%
     - +46.5 / +4.1
   * - Ties every 17.28 um, extra ties
     - 2.30% (interior, x = 53.2 um)
     - 1.97%
     - +49.8 / +8.2
   * - Ties every 8.64 um, extra ties (kept)
     - 1.37% (x = 89.1 um, between macro columns)
     - 1.06%
     - +42.0 / +3.8

The denser ties were kept, since the requirement's macro powers are estimates
and 2.30% left little margin. The tracks that the rail stacks take on M2 to M4
did not show at global routing: it finished with no overflow in both grids.
The rail vias also got an M2 end cap of 8 nm on their definition (2 nm
before), so that a cell's V1 beside a rail stack is held to the 27 nm corner
spacing of a cut with an end cap.

The ECO stage ran for the first time on this layout and changed nothing: no
cell was inserted, removed, resized or moved, and no net was rerouted
(setup +42.0 ps at the slow corner and hold +3.8 ps at the fast one, by the
flow's own extraction).

The sign-off checks other than the function checks and the constraint audit
were then run on the final layout (``--only``, 22 minutes at four cores).

.. code-block:: text

   PASS  routing      6 of 6 items passed, 968 s
   PASS  slack        36 of 36 items passed, 1156 s
   PASS  power        3 of 3 items passed, 1221 s
   FAIL  drc          3 of 4 items passed, 1340 s
           fail pending/rule/V1.S.3: nothing fails under the pending row isq:drc:rule/V1.S.3: remove the row
           note: the deck ran on 52 of the die's 260 windows; --seed draws others
   PASS  lvs          7 of 7 items passed, 276 s
   PASS  rebuilt      4 of 4 items passed, 7 s

The goals check reported errors only because the bench did not run in this
``--only`` run, so its figures were missing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 07
     - Run 08
   * - Setup slack, func, SS (ps)
     - +68.5
     - +58.1
   * - Hold slack, func, FF (ps)
     - +6.8
     - +7.0
   * - Placed cells (sign-off's count)
     - 72,917
     - 73,631
   * - Cell area (um2)
     - 10,142
     - 10,046
   * - Utilization, sign-off's count (%)
     - 52.0
     - 51.6
   * - Wire length (um)
     - 727,224
     - 731,749
   * - DRC markers beyond a stock block's, in the 52 windows
     - 6 (V1.S.3)
     - 0
   * - Static IR drop, fed over the M7 straps, VDD / VSS (%)
     - 4.86 / 3.01
     - 1.37 / 1.06
   * - Static IR drop, fed at the strap ends, VDD / VSS (%)
     - 16.2 / 12.6
     - 11.05 / 10.28
   * - Grid share of the tracks, M6 / M7 (%)
     - 9.8 / 16.6
     - 10.2 / 16.6

The strap-end figure comes from ``make ir-strap-ends``, which runs the same
check with both ends of every M7 strap as the only sources (77.4 mV on VDD and
72.0 mV on VSS at 42.5 mW). It is the figure that the integration notes give
for a chip that meets the straps only at the block's north and south edges.

Not checked in this run: the bench, coverage, mutants and gate-level
simulation (the testbench was being changed beside it), and the constraint
audit (clocks, sdc, constrained, exceptions), whose time was measured in run
09.

Two more draws of the sign-off's DRC windows on this GDS (``--only drc``
with ``--seed 2`` and ``--seed 3``, 52 windows each) passed, with no marker
beyond the rules that stock blocks break. The flow's DRC deck was also
started on the whole die. It had not passed the front-end rule ACTIVE.S.2A
after 88 minutes and held 20 GB, and it was stopped before it reached the
metal and via rules, so no whole-die DRC was run.
