Run 20: metal revision, whole sign-off from a clean checkout
============================================================

``make THREADS=8 signoff-compact-eco SIGNOFF_FLAGS=--record`` ran in a clean
checkout of commit ddc8c42 with an empty build folder. It synthesized release
1.0's netlist, laid out the compact outline, applied the patches, ran both
syntheses of the patched RTL, the ECO stage and the final stage, wrote the
views and ran the project's checks, then the whole sign-off of
``signoff/isq_compact_eco.toml``. It took 167 minutes, of which the sign-off
took 157, most of them in the constraint audit (about 156 minutes a mode,
with the continuous integration and a rebuild of releases 1.0 and 1.1 running
beside it for its first 50 minutes).

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 468 s
   PASS  equiv        6 of 6 items passed, 440 s
   PASS  slack        36 of 36 items passed, 839 s
   PASS  gatesim      24 of 24 items passed, 1529 s
   PASS  drc          3 of 3 items passed, 1554 s
   PASS  ir           2 of 2 items passed, 2064 s
   PASS  constrained  19 of 19 items passed, 9379 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS isq_compact_eco: 30 passed; not applicable: antenna, levels, faults, record

Release 1.2's final DEF came out byte for byte (SHA-256 5208abeb...), and the
revision's final DEF equals run 19's (097be0e4...). Beside this run, ``make
THREADS=4 final final-7500`` in a clean checkout of commit 481ba46, after its
continuous integration, rebuilt release 1.0's final DEF (8c5021c8...) and the
grade's (32669dd1...) byte for byte in 9 minutes. The frozen check found no
cell added, removed, resized or moved against release 1.2's final DEF, no
change to ports, pins, pin order, outline, base layers or clock tree, and 151
nets routed again (the ECO stage counts 148 nets whose pins changed; the
router also moved the wires of a few neighbours). The abstract that make wrote
equals ``views/compact/isq.lef``, and the three rebuilt timing models equal
the committed ones (``rebuilt``, 4 of 4).

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 17)
     - Metal revision (run 20)
   * - Spares used
     - none
     - 78: 26 NOR2, 26 INV, 15 NAND2, 7 AO22, 4 SDFH
   * - Nets routed again
     -
     - 151 (sign-off), 148 (ECO stage)
   * - Registers, scan flops in chains
     - 8,529
     - 8,533; chain 4 has 1,070 flops
   * - Wire length
     - 689,276 um
     - 691,956 um (+0.39%)
   * - Setup slack, SS, mode func
     - +58.4 ps
     - +58.5 ps
   * - Hold slack, FF
     - +12.3 ps
     - +12.3 ps
   * - Power on the workload
     - 42.35 mW
     - 42.38 mW
   * - Static IR drop, VDD and VSS
     - 1.71% and 1.36%
     - 1.71% and 1.36%
   * - SLVT share
     - 7.29%
     - 7.29% (5,510 of 75,612 cells)
   * - Grid track share, M6 and M7
     - 10.42% and 16.27%
     - 10.42% and 16.27%
   * - Issue rate, latency at throttle 0
     - 4,000 per 1,000 cycles, 5 cycles
     - 4,000 per 1,000 cycles, 5 cycles
   * - Groups at throttle 3
     - no throttle
     - 250 per 1,000 cycles (goal 240 to 250)

The worst setup path is the one of release 1.2, in queue 1's hold-off logic,
and the worst hold path at FF is a scan link in the operand selection, also
release 1.2's. The patch's own paths lie well inside both (run 19).

The project's checks passed on this build: GDS layers, grid share, SLVT,
utilization 57.97%, chains (8,533 scan flops, used spares counted), scan
shift, four-state reset on the patched RTL and on the netlist, clock
insertion, the spare cell check (78 used, the rest tied and open), the
floorplan check, their two self-tests, and the three timing models within
1 ps of the flat layout.

Not run or not judged: antenna (the kit has no antenna rules), levels and
faults (none listed), and the record (written here, compared in run 21). DRC
read 44 of the 216 windows, as for release 1.2. Two more draws of 44 windows
on the same layout (``signoff run ... --only drc --seed 2`` and ``--seed 3``,
in a build whose final DEF is byte for byte this run's) passed too, with
24,976 markers in 14 rules that stock blocks also break. How many of the 216
windows the three draws cover together was not worked out.
