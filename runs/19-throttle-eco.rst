Run 19: metal revision, the throttle on the spare cells
=======================================================

``make final-compact-eco`` applied the throttle's RTL patch to a copy of the
RTL, synthesized it twice, took the cones of the new flops from the second
synthesis, and ran the ECO stage (``flow/throttle_eco.tcl``) on a copy of
release 1.2's final database in ``build/compact_eco``, then the final stage.
The flow ran on 8 threads in an existing build folder, at the commits 54c7402
to ca02bfa; the whole sign-off from a clean checkout is run 20.

Synthesis and cones
-------------------

The level's synthesis of the patched RTL has 57,523 cells and 8,533
registers, four more registers than release 1.0's netlist (57,308 cells in
this session's synthesis, byte for byte the one that releases 1.0 to 1.2
were built from). The second synthesis may use the spare kinds alone, keeps
the allow net, and runs at low effort. From it, the cone script took 77 gates
for the four new flops and the allow net, and left out five buffers and
inverters of pairs, which carry no function:

.. code-block:: text

   cones: 4 registers, 1 kept nets, 72 gates, 38 leaves
   cones: 7 x AO22x1_ASAP7_75t_R
   cones: 25 x INVx1_ASAP7_75t_R
   cones: 14 x NAND2x1_ASAP7_75t_R
   cones: 26 x NOR2x1_ASAP7_75t_R

The 38 leaves are the valid, kind and ``payload[5:0]`` flops of the four
lanes, the registered reset, the reset pin's buffer and the four new flops.
At medium effort the same synthesis gave 81 gates, so low effort was kept.
The plan's estimate was about 45 gates. The difference is mostly inverters
(25): the lane flops have only an inverted output, and a NAND2 and NOR2
mapping needs the true value of most of them.

ECO stage
---------

The stage takes the four spare flops nearest ``disp_ready`` for the new
registers, then each gate in order from the leaves onto the nearest free
spare of its kind to the cells that it joins, and ANDs the allow net into
``disp_ready``'s D net with a NAND2 and an inverter of group (4, 3). The four
flops join the chain link nearest to them.

.. code-block:: text

   flow: disp_ready flop u_dispatch.disp_ready$_SDFF_PP0_ at 53.217 94.905 um, D on _020089_
   flow: register u_dispatch.throttle[0]$_SDFFE_PP0P_ on spare spare_4_3_flop
   flow: register u_dispatch.throttle[1]$_SDFFE_PP0P_ on spare spare_5_3_flop
   flow: register u_dispatch.phase[0]$_SDFF_PP0_ on spare spare_4_2_flop
   flow: register u_dispatch.phase[1]$_SDFF_PP0_ on spare spare_5_2_flop
   flow: router left 0 markers
   flow: antenna violations: 0
   flow: after the ECO, slow: setup WNS 40.4 TNS 0.0, hold WNS 37.3 TNS 0.0
   flow: after the ECO, fast: setup WNS 304.4 TNS 0.0, hold WNS 13.2 TNS 0.0
   flow: eco: 78 spares used, 148 nets routed again

The 148 nets routed again are the 78 nets of the patch, 33 tie nets that lost
pins, the 32 lane flop outputs that the decode reads, and five more: the
registered reset, the reset pin's buffer output, ``disp_ready``'s old D net,
the chain link's net and the scan enable. No clock net was touched. The
final stage found no gap to fill: 75,612 cells, 3,316 taps and 187,364
fillers, as in release 1.2.

The stage times every pin that the patch drives on the extracted wires, at
the slow corner for setup and the fast one for hold, before any spare buffer
would be taken as delay:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ``disp_ready`` D
     - 346.5
     - 82.2
   * - ``throttle[0]`` D, SI
     - 101.0, 1018.9
     - 144.9, 16.7
   * - ``throttle[1]`` D, SI
     - 97.9, 932.2
     - 144.3, 44.9
   * - ``phase[0]`` D, SI
     - 397.3, 871.1
     - 78.0, 62.7
   * - ``phase[1]`` D, SI
     - 341.3, 893.5
     - 102.5, 64.8
   * - chain link's flop (queue 3 occupancy bit 3) D, SI
     - 144.4, 863.0
     - 50.9, 68.9

The least new hold slack is the chain link into ``throttle[0]``, at 16.7 ps,
and the phase counter's feedback has 78 ps, because its cone runs through
several groups. No spare buffer was needed.

First attempt and the change that followed
------------------------------------------

The first complete attempt gave each spare flop the name of its register.
``signoff run ... --only frozen,structure,equiv,rtl`` then passed
``structure``, ``equiv`` and ``rtl``, and failed ``frozen``:

.. code-block:: text

   FAIL  frozen       5 of 6 items passed, 338 s
           fail clock_tree: 8 changes: spare_4_2_flop (removed), spare_4_3_flop (removed), spare_5_2_flop (removed), spare_5_3_flop (removed), u_dispatch.phase[0]$_SDFF_PP0_ (added) and 3 more

The configuration may list an exception only where equivalence needs a used
spare renamed. A copy of that layout's DEF with the four flops given their
spare names back passed ``equiv`` alone, so the rename is not needed. The
stage now leaves the spare names, and the project's chain trace and floorplan
check count the spares of the used list as chain members. With that change
``frozen`` passed all six items (ports, pins, pin order, outline, base
layers, clock tree) with no exception.

Checks on this layout
---------------------

``make layout-checks-compact_eco`` passed every check: GDS layers (nothing
above M7), grid share, SLVT 7.29%, utilization 57.97%, the chain trace (8,533
scan flops in eight chains, chain 4 now 1,070 flops), scan shift, four-state
reset on the patched RTL and on the netlist, clock insertion, the spare cell
check (78 used, the rest tied and open) and the floorplan check (8,533 of
8,533 scan flops in the chains). Its self-tests failed as they must: the
spare cell check on a list that calls a tied spare used, and the chain trace
on a netlist whose phase flop takes its scan input from a tie net. ``make
views-compact-eco`` wrote an abstract equal to ``views/compact/isq.lef`` and
three timing models, each within 1 ps of the flat layout.

The bench patch was run on the patched RTL with ``signoff run
signoff/isq_compact_eco.toml --only lock,design,bench,coverage,mutants``:
all twelve runs passed in 3.5 s, coverage 100% of lines and branches, 29 of
30 mutants and 19 of 20 control mutants caught (release 1.0's two survivors),
and ``FIGURE throttle_groups_per_kcycle 250``. Before the patch, random seeds
1 and 3, ``config`` and ``reset`` seed 4 failed with "disp_ready fits no
queue depth", as the review foresaw. Seven faults planted by hand in copies
of the throttle RTL (phase never cleared, cleared from the registered reset,
throttle not reset, value 1 blocking the wrong phase, the new value one
cycle early, the wrong payload bits, the throttle removed) each failed the
throttle run. These copies are not in the repository.
