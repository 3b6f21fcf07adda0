Run 06: first routed layout and the first whole sign-off
========================================================

The RTL of run 05 went through every stage: clock tree, repair at the slow and
fast corners, global and detailed routing on M2 to M7, fill, extraction and
the GDS. The whole ``signoff run`` then ran on it (71 minutes on eight cores).

.. code-block:: text

   flow: free-running tree has 285 leaf buffers, 891 clock buffers in all
   flow: worst clock pin slew 49.2 ps at g_port[3].u_bank_ram.u_macro/rclk (slow corner)
   flow: after repair, slow: setup WNS 37.3 TNS 0.0, hold WNS 33.6 TNS 0.0
   flow: global route accepted: no overflow, slow setup 30.4 ps, hold 15.0 ps
   flow: router left 0 markers
   flow: extracted, slow: setup WNS 37.1; fast: hold WNS 4.1

Sign-off passed lock, size, structure, placement, design, grid, bench,
coverage, crossings, equiv, lvs, rtl, parasitics, electrical, slack (setup
+58.7 ps at SS, hold +7.2 ps at FF), corners, macros, routing and goals. It
failed or could not run:

* gatesim, power, ir and mutants: every run of the bench failed in cycle 36
  with a register read as zero. Verilator 5.046 evaluated the gating of
  ``wb_valid`` by ``rst_n`` only once, because the bench's class wrote the
  design's inputs through an interface. The bench now drives them from module
  variables, and the RTL runs of the same bench passed in the same sign-off.
* drc: six markers of rule V1.S.3 (corner-to-corner spacing of two V1 cuts
  without an M2 end cap), which stock blocks do not break. The grid's
  three-cut V1 rail stacks end their M2 pad 2 nm past the cuts, and cell V1s
  beside them come within 30 nm.
* sdc, exceptions, clocks and constrained: the constraint audit did not finish
  within its time-out. It traces each of the 1,730 signal ports on its own
  after the clock tree and needs about 90 minutes a mode at this port count. The early sign-off, which reads the same constraints with
  ideal clocks, passes sdc, constrained and exceptions in CI.
* record: no figures had been recorded yet.
