Run 22: power of release 1.3, measured before the power recovery
==================================================================

The power recovery level needs 2.18 mW less on the workload than release
1.3's 42.38 mW. This run breaks release 1.3's power down from its sign-off,
so that each lever of the level gets a budget from a figure. It read run 20's
build, a clean ``make signoff-compact-eco`` of commit ddc8c42: the sign-off's
power of each instance (``power/instances.tsv``), its workload activity of
each pin from the gate-level run (``activity/activity.tcl``) and the final
netlist. ``scripts/power_breakdown.py`` summed them by cell class, by unit and
by register group in 15 s, and ``scripts/hot_leakage.tcl`` read the same
layout and activity with the slow corner's libraries.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (mW)
   * - ``power_mw``
     - 42.38
   * - Macros (estimates 16.0, views' leakage 1.55, pins 0.42)
     - 17.97
   * - Cells
     - 24.41
   * - Clock network
     - 3.98
   * - Sequential
     - 8.42
   * - Combinational
     - 12.01
   * - Leakage, typical corner
     - 1.65, of which 1.55 in the macros

By class of cell
----------------

.. code-block:: text

   class           cells   internal mW  switching mW  leakage mW  total mW
   clock buffers      665       1.4623        2.3598      0.0028    3.8249
   clock gates         96       0.1012        0.0490      0.0036    0.1539
   flops             8529       7.1456        1.1994      0.0095    8.3544
   hold buffers      4826       0.8251        0.3865      0.0005    1.2121
   repair buffers   14741       1.1699        4.8062      0.0319    6.0080
   logic            46053       2.1531        2.5686      0.0568    4.7785
   spare cells        702       0.0590        0.0152      0.0001    0.0742
   macros              12       0.0000        0.4233      1.5468    1.9701

Switching power of a net is counted on its driver, so the clock buffers carry
the clock wire and the flops' clock pins, and the repair buffers most of the
long data wires. The four throttle flops are spare flops, so they count with
the spare cells.

By unit
-------

Logic, hold and repair buffers count with the unit of the nearest register,
gate or macro input that their outputs reach.

.. code-block:: text

   unit                          flops  flops mW   logic cells  logic mW
   g_port[N].u_queue.g_entry[N]   3520    2.1207         29120    4.4287
   u_operand                      1552    1.6494         11509    1.3123
   u_dispatch                      614    1.2015          2210    0.7055
   u_regcache                     1288    1.0359          7409    1.9310
   u_writeback                     408    1.0229          1518    0.6655
   g_port[N].u_queue               868    1.0100          6238    0.5654
   u_status                        256    0.2851          1137    0.1416
   u_arbiter                        22    0.0280           775    0.0321
   macro inputs and output ports     -         -          5698    2.2166

Register groups
---------------

A flop on the free clock draws about 1.03 uW on the workload whether its
value changes or not. The groups below are clocked in almost every cycle and
change in few. The saving is the flops' internal power times one less the
ratio of changes to clock edges, the most that a perfect gate could give.

.. code-block:: text

   register group                            flops  gated  total mW  edges/cycle  changes/cycle  saving mW
   g_port[N].u_queue.g_entry[N].slot_q         512      0    0.5417       1.0000         0.0142     0.5244
   g_port[N].u_queue.age_order                 480    480    0.4987       0.9805         0.0163     0.4808
   g_port[N].u_queue.g_entry[N].age_q          384      0    0.4338       1.0000         0.0409     0.3905
   g_port[N].u_queue.g_entry[N].holdoff_q      256      0    0.2639       1.0000         0.0000     0.2639
   u_status.ready                              256      0    0.2851       1.0000         0.0311     0.2585
   g_port[N].u_queue.g_entry[N].need_q         128      0    0.1483       1.0000         0.0231     0.1377
   g_port[N].u_queue.g_entry[N].cached_q       128      0    0.1363       1.0000         0.0232     0.1307
   g_port[N].u_queue.held                       64      0    0.0659       1.0000         0.0000     0.0659
   g_port[N].u_queue.g_entry[N].inflight_q      64      0    0.0778       1.0000         0.1226     0.0607

The valid bits are 1 in 15% of the cycles, and entries 10 and 11 of each
queue are never allocated. The age order changes rarely, but its gate opens
on any allocation in the queue, 98% of the cycles, and a bit changes when
either of its two entries is allocated, so no gate over a group of its bits
would be shut often. Other groups with a large saving in the table load new
values in about 40% of the cycles (the dispatch lanes, the issue registers,
the writeback data) or drive a port, and are left as they are. The issue
registers of source 0 never change on the workload, but they drive
``iss_src0_data`` and load whenever the port issues.

Of the existing gates, the entry gates of entries 0 to 2 open in about 33%
of the cycles and the rest never; the age gates open in 98%.

Leakage at the slow corner
--------------------------

.. code-block:: text

   HOT_LEAKAGE_MW total 2.318472 stdcell 0.771672 macro 1.546800
   HOT_LEAKAGE_FLAVOUR_MW RVT 0.102910 LVT 0.195815 SLVT 0.472947
   HOT_LEAKAGE_FLAVOUR_CELLS RVT 56465 LVT 13637 SLVT 5510

At SS, 0.63 V, 100 C the cells leak 0.77 mW, about seven times their leakage at
the typical corner, and the 5,510 SLVT cells give 61% of it. The macros have a
typical view only, so their 1.55 mW is the typical figure on both layouts.

Budget
------

.. list-table::
   :header-rows: 1

   * - Lever
     - Budget (mW)
     - Figure
   * - Idle entries' state behind a gate for each entry, less the gates
     - 1.2
     - 1.47 mW in the 1,472 flops of the six fields
   * - Status table in groups of eight words, less the gates
     - 0.15
     - 0.29 mW, a group written in about a quarter of the cycles
   * - Two-read register behind a gate
     - 0.06
     - 0.07 mW, loaded only when an op reads one bank twice
   * - Clock tree
     - 0.6
     - 3.82 mW in 665 buffers, 27.5 ps of slew against 60 ps
   * - Capacitance
     - 0.6
     - 6.01 mW in repair buffers, 1.21 mW in hold buffers, setup +58.5 ps
   * - Sum
     - 2.61
     - 0.43 mW over the 2.18 mW needed

The sign-off figures and the class and unit sums were read before the first
layout of the level. The table of register groups, the slow-corner leakage
and the written budget came while the first two trial layouts ran (run 23),
and the budget's clock and capacitance levers rest on those trials' estimates
as much as on this table.
