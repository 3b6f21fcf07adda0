Daylesford-ISQ integration notes
================================

The block ``isq`` is the integer issue scheduler of one big core, hardened as
one flat level on ASAP7 with the metal stack cut to M1 to M7. It runs at 850
MHz, takes renamed micro-ops from rename on its west edge, issues them with
their operands to the ALUs on its east edge, and takes the results back on the
same edge. The die is 127.602 x 191.430 um. The layout of run 08 (RTL of commit
1356fe1, the RTL freeze) holds 73,631 placed cells besides taps and fill, and
twelve register-file macros. Speed grade 7500 is the same block closed at
937.5 MHz, with the same abstract, and the section "Speed grade 7500" below
gives its views.

These notes tell you what you receive and what the block expects from the chip
around it. The behaviour at the ports is in the *Daylesford-ISQ interface*, and
the design behind it in the *Daylesford-ISQ specification*. The block signed
off in run 09. What was not checked is listed at the end.

What you receive
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File after the build
     - Contents
   * - Layout
     - ``build/views/isq.gds``
     - Top cell ``isq``, with the kit's cell layouts merged in and the
       macros as empty cells. Nothing lies above M7 (run 09).
   * - Abstract
     - ``build/views/isq.lef``
     - Outline, all signal pins, the M7 supply straps as the VDD and VSS
       pins, and obstructions on M1 to M7 over the whole outline.
   * - Timing models
     - ``build/views/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - One Liberty cell ``isq`` for each corner.
   * - Netlist
     - ``build/views/isq.v``
     - Verilog of the final layout without fill cells.
   * - Parasitics
     - ``build/views/isq_slow.spef``, ``isq_typical.spef``, ``isq_fast.spef``
     - Extracted from the final layout. The kit has one set of RC rules, so
       the three files are equal.
   * - Constraints
     - ``build/views/isq_func.sdc``, ``isq_shift.sdc``
     - One file for each mode, as the timer holds it after reading the
       block's constraints, with the port budgets as numbers and no file
       sourced.
   * - Reduced stack
     - ``scripts/make_stack.tcl``
     - The script that derives the M1 to M7 technology LEF from the kit's
       own.
   * - Scan order
     - ``build/flow/scan_stitch.chains.tsv``
     - Chain, position and instance of each scan flop.

All these files are rebuilt from the repository, and nothing under ``build/``
is kept. ``make views`` takes the design through the flow as far as it needs
and writes the files in ``build/views/`` from the final database, and
``make stack`` derives the technology LEF alone. ``make views-commit`` copies
the abstract and the three timing models into the folder ``views/`` of the
repository. The README lists what the build needs.

Outline and pins
----------------

The die is 127.602 x 191.430 um with its origin at the lower-left corner, and
the core lies 2.16 um inside each edge. Each signal pin is a rectangle of 0.024
x 0.084 um that touches the die edge, centred on a track of its layer.
Coordinates below are pin centres in run 08's layout, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 10 36 8 10 36

   * - Edge
     - Ports
     - Layer
     - Pins
     - Spacing
   * - West
     - all ``disp_`` ports
     - M4
     - 489
     - 0.336 or 0.384 um (seven or eight M4 tracks of 0.048 um)
   * - East
     - all ``iss_`` and ``wb_`` ports
     - M4
     - 1,224
     - 0.144 or 0.192 um (three or four M4 tracks)
   * - South
     - ``scan_in``, ``scan_out``, ``scan_en``, ``clk``, ``rst_n``
     - M5
     - 19
     - as listed under Scan chains

The west and east edges each hold one band for each dispatch lane or issue
port, lane or port 0 at the north end. ``disp_ready`` stands alone on the west
edge at y = 95.724 um, between the bands of lanes 1 and 2.

.. list-table::
   :header-rows: 1

   * - Lane or port
     - West, dispatch lane (y)
     - East, issue (y)
     - East, writeback (y)
   * - 0
     - 143.676 to 188.076
     - 154.380 to 188.220
     - 143.580 to 154.236
   * - 1
     - 96.876 to 141.324
     - 107.628 to 141.420
     - 96.780 to 107.484
   * - 2
     - 50.124 to 94.524
     - 60.828 to 94.620
     - 50.028 to 60.684
   * - 3
     - 3.324 to 47.772
     - 14.076 to 47.868
     - 3.228 to 13.932

Within a dispatch band the pins run from north to south in this order:
``disp_valid``, ``disp_kind``, ``disp_long``, ``disp_dst_valid``,
``disp_dst_tag``, ``disp_src0_valid``, ``disp_src0_tag``, ``disp_src1_valid``,
``disp_src1_tag`` and ``disp_payload``, each bus from its highest bit. An east
band holds ``iss_valid``, ``iss_dst_valid``, ``iss_dst_tag``, ``iss_src0_fwd``,
``iss_src1_fwd``, ``iss_payload``, ``iss_src0_data`` and ``iss_src1_data``, and
below them ``wb_valid``, ``wb_reserve``, ``wb_tag`` and ``wb_data``, in the
same way.

The abstract lists the pins in the order of the port table in the
*Daylesford-ISQ interface*, section "Ports", each bus from bit 0 up, with VDD
and VSS last. The netlist's module header has the same order. Because the
abstract obstructs M1 to M7 over the whole outline, none of your wires can
cross the block, and all connections are made at pins.

Clock and modes
---------------

The block has one clock, ``clk``, and nothing asynchronous. It is timed in two
modes.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - held at 0
     - 1176 ps (850 MHz)
     - 35 ps
     - 10 ps
   * - ``shift``
     - held at 1
     - 10 ns (100 MHz)
     - 35 ps
     - 10 ps

Both modes carry 5% derates on cells and wires, early and late, and 10% on the
register-file macros. Setup and hold are timed at the slow corner (SS, 0.63 V,
100 C) and at the fast corner (FF, 0.77 V, 0 C). The typical corner (TT, 0.7 V,
25 C) serves a timing model and the power analysis. In run 08 the block met
setup with +58.1 ps in ``func`` and +5.72 ns in ``shift`` at the slow corner,
and hold with +7.0 ps at the fast corner.

Port budgets
~~~~~~~~~~~~

Each budget is the delay outside the block, counted from the mean clock arrival
at the block's registers at each corner. The minimum delay outside is 0 ps on
all ports. The block's sign-off drives each input with ``BUFx2_ASAP7_75t_R``
and loads each output with 3 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Dir
     - Modes
     - Outside
     - Left inside the period
   * - ``disp_`` inputs
     - in
     - both
     - 530 ps
     - 646 ps
   * - ``disp_ready``
     - out
     - both
     - 530 ps
     - 646 ps
   * - ``wb_valid``, ``wb_tag``, ``wb_data``, ``wb_reserve``
     - in
     - both
     - 640 ps
     - 536 ps
   * - all ``iss_`` ports
     - out
     - both
     - 470 ps
     - 706 ps
   * - ``rst_n``
     - in
     - both
     - 400 ps
     - 776 ps
   * - ``scan_en``
     - in
     - layout only
     - 300 ps
     - 876 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``func``
     - 300 ps
     - 876 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``shift``
     - 4 ns
     - 6 ns of the 10 ns period

In mode ``shift`` the functional ports keep their budgets against the 10 ns
clock.

Timing model
~~~~~~~~~~~~

Each model holds the setup and hold arcs of each input against the rising edge
of ``clk``, the clock-to-output arc of each output, the minimum period and
pulse width of ``clk``, and the block's clock insertion delay as its minimum
and maximum clock tree path. It is written from the functional constraints with
the clock tree propagated. Each corner's model is written in a session that
holds that corner's libraries alone, because a session with several corners
gives all models the slow clock-to-output delays, which hides hold misses at
the chip. The constraints are read without their driving cells, to avoid
counting the driving cell of ``clk`` into each arc, which would make hold look
better at the chip than it is.

The arcs count from the ``clk`` pin and contain the insertion delay. The
budgets count from the mean clock arrival at the registers, which is the
``clk`` pin plus the mean insertion delay from the pin (last column of the
table below). The constraints of each mode name the register whose arrival lies
nearest that mean at all three corners as the reference of each budget
(``-reference_pin``). If your tree delivers ``clk`` to the block that much
ahead of the registers that it exchanges data with, a path that meets the
block's budget also meets the model's arc.

``make views`` times each model port by port under the budgets at its corner
and compares it with the flat block timed in the same way. Where the model as
written reads hold on an input better than the flat block, it raises that
input's hold constraint by the difference, rounded up to 0.5 ps. It stops if
any port of the finished model is still more than 1 ps better than the flat
block. The clock-to-output arcs are written without the 5% derates, while
the setup and hold arcs contain them, so you must apply your own derates to
the block's instance, as the comparison does. Without them the outputs read
about 20 ps early at the slow corner (run 07's layout). With them the model's
outputs are 11.0 to 12.0 ps slower than the flat block's at the slow corner,
7.5 to 8.2 ps at the typical corner and 5.6 to 6.1 ps at the fast corner
(run 09), because the flat block takes credit for the clock path that its
registers share.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

The figures below come from the project's clock insertion check
(``make check-clock-insertion``) on run 08's layout with its extracted
parasitics, one corner a session, in mode ``func``. Each is the arrival of the
rising edge at a clock pin, taken midway between its early and late arrival
under the 5% derates. The flop columns cover the 8,529 scan flops, and the
macro columns the 24 clock pins (``rclk`` and ``wclk``) of the twelve macros.
The check reads the block's constraints as they stand, so its arrivals include
the effect of the ``BUFx2_ASAP7_75t_R`` that they assume drives ``clk``. The
timing models count from an ideal edge at the ``clk`` pin without that driver.
The driver adds its own delay and also slows the edge into the first clock
buffer, so ``make check-clock-insertion`` times the clock pins again in the
same session with an ideal edge at ``clk`` and prints the mean arrivals with
and without the driver and their difference. On the release layout in
``build/flow``, whose other arrivals match the table below, the driver's own
delay was 7.0 ps early and 9.7 ps late at the slow corner, 5.0 and 6.7 ps at
the typical corner, and 3.8 and 4.9 ps at the fast corner. Its whole effect
on the mean arrival was 14.8 ps at the slow corner, 9.8 ps at the typical
corner and 6.8 ps at the fast corner, the same at the flops and at the macro
clock pins. An ideal edge at ``clk`` reaches the flops at a mean of 215.9,
161.8 and 132.0 ps and the macro clock pins at 233.4, 173.8 and 140.7 ps.
Subtract the whole effect from the table's arrivals when you compare them with
the timing models.

.. list-table::
   :header-rows: 1

   * - Corner
     - Flops, mean (ps)
     - Flops, range (ps)
     - Macros, mean (ps)
     - Macros, range (ps)
   * - slow
     - 230.7
     - 215.3 to 252.2
     - 248.1
     - 236.4 to 263.2
   * - typical
     - 171.7
     - 160.6 to 185.9
     - 183.7
     - 175.9 to 193.5
   * - fast
     - 138.8
     - 130.1 to 148.7
     - 147.6
     - 142.3 to 154.4

The registers behind the dispatch, writeback, issue and ``scan_out`` ports lie
within 21.5 ps of the mean at the flops at the slow corner, 14.2 ps at the
typical corner and 9.9 ps at the fast corner. The widest group is the
writeback capture registers.

Supply
------

The supply pins are the M7 straps. VDD and VSS alternate every 4.32 um, so each
net repeats every 8.64 um. M6 straps cross them every 8.64 um for each net and
are joined to them by via arrays, but they are not pins. The M1 rails are tied
down under every M7 strap of their net (every 8.64 um), through M5 tie straps
of 0.12 um, and five more M5 tie straps stand beside rail ends at the macro
columns and the core's east and west edges. The table gives run 08's grid, in
um from the die's lower-left corner.

.. list-table::
   :header-rows: 1

   * - Layer
     - Net
     - Width
     - Centre lines
     - Extent
   * - M7
     - VSS
     - 0.544 um
     - x = 4.32 + 8.64 *k* um, *k* = 0 to 14 (15 straps)
     - y = 2.151 to 189.279 um
   * - M7
     - VDD
     - 0.544 um
     - x = 8.64 + 8.64 *k* um, *k* = 0 to 13 (14 straps)
     - y = 2.151 to 189.279 um
   * - M6
     - VSS
     - 0.288 um
     - y = 4.32 + 8.64 *k* um, *k* = 0 to 21
     - x = 4.048 to 125.552 um
   * - M6
     - VDD
     - 0.288 um
     - y = 8.64 + 8.64 *k* um, *k* = 0 to 20
     - x = 8.368 to 121.232 um
   * - M5 (ties)
     - VSS
     - 0.12 um
     - x = 4.32 + 8.64 *k* um, and 78.624 and 101.520 um
     - the core's height, broken at the macros
   * - M5 (ties)
     - VDD
     - 0.12 um
     - x = 8.64 + 8.64 *k* um, and 2.592, 101.088 and 124.848 um
     - the core's height, broken at the macros

For your M6 and M7 grid to line up with the block's, give it the same pitch of
8.64 um for each net and place the block's origin on a multiple of 8.64 um from
your grid's origin, with your VDD straps at the multiples and your VSS straps
halfway between. A multiple of 8.64 um is also a whole number of tracks on
every layer and of 0.27 um rows, so the signal pins stay on your tracks. In run
07 the straps and vias took 9.80% of the M6 tracks and 16.41% of the M7 tracks,
against a limit of 30% each.

Static IR drop
~~~~~~~~~~~~~~

The limit of 3% of the supply on each rail covers your grid and the block
together, since their drops add. Your grid has no layer above M7, so it can
meet the block only at its supply pins, where they reach the block's edges:
continue your M7 straps into the block's M7 pins at the north and south edges
and, where the block has M6 pins (release 1.4), your M6 straps into them at
the east and west edges. The block's sign-off feeds each net at one point on
every outer end of its supply pins' straps (the files in ``signoff/feed/``)
and nowhere else, and measures the drop from those points to the cells.

Release 1.4's grid is sized for that feed. Its M6 and M7 straps reach the
die's edges and are its supply pins, and its drop is given in its section
below. That figure needs every edge fed. Rename lies against the west edge,
but your M6 straps must still reach the block's M6 straps there: with the
west ends left unfed, release 1.4 drops 3.76% on VDD and 3.55% on VSS
(run 26).

Releases 1.0 to 1.3 and their age-out fixes, releases 1.0.1 to 1.3.1, have
release 1.0's grid, sized for a feed along the M7 straps. Their supply pins
are the M7 straps alone, and their M6 straps stop short of the core's east
and west edges, so your grid meets them only at the north and south ends of
the M7 straps. Fed there, they drop 9.4% to 12.7% (the release notes, "Static
IR drop of releases 1.0 to 1.3", give each release's figure), so they miss
the limit by three to four times.

Reduced metal stack
-------------------

The block uses M1 to M7 and has no geometry on V7, M8, V8, M9, V9 or Pad. You
receive the script that makes the stack, not a technology LEF. It reads the
kit's technology LEF (``asap7_tech_1x_201209.lef`` of the ASAP7 platform),
removes those six layers and every via and via rule that names one of them
(VIA78, VIA89, VIA9Pad, M8_M7, M9_M8 and Pad_M9), and keeps everything else, so
that the kit's decks still apply. It then reads the result back and stops
unless M7 is the top routing layer and no via or via rule names a removed
layer. In run 09 the derived stack held 7 routing layers, 6 vias and 8 via
rules. ``make stack`` writes it to ``build/stack/isq_tech.lef``, and
``make check-stack-selftest`` shows the check refusing the broken stacks kept
with the tests.

The kit's track definitions name the removed layers, so the block's tracks come
from the project's track script. The pins sit on these tracks.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Track pitch (um)
     - Offset (um)
   * - M1
     - vertical
     - 0.036
     - 0.009
   * - M2
     - horizontal
     - seven tracks in each 0.270 row
     - 0.045, 0.081, 0.117, 0.153, 0.189, 0.225, 0.270
   * - M3
     - vertical
     - 0.036
     - 0.009
   * - M4
     - horizontal
     - 0.048
     - 0.012
   * - M5
     - vertical
     - 0.048
     - 0.012
   * - M6
     - horizontal
     - 0.064
     - 0.016
   * - M7
     - vertical
     - 0.064
     - 0.016

Scan chains
-----------

All flops are scan flops, in eight chains that shift at 100 MHz in mode
``shift``. Chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``, and the last
flop of each chain drives ``scan_out[i]`` through a buffer. The chains are
stitched by location after a first placement. The flops are cut into eight
vertical stripes of equal count, chain 0 in the west, and each chain climbs the
west half of its stripe from the south edge and comes back down the east half,
so that both its ends lie near its pins.

The scan flop has only a QN output, so the data inverts at each stage, and
inverters that timing repair placed on the scan paths invert it further. Take
the polarity at each flop from the netlist, not from its position in the chain.
The figures below were traced through run 09's netlist by the project's scan
check, whose shift simulation passed all its patterns through all eight chains.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - ``scan_out`` against ``scan_in``
     - ``scan_in`` at x (um)
     - ``scan_out`` at x (um)
   * - 0
     - 1,066
     - same polarity
     - 8.844
     - 10.860
   * - 1
     - 1,066
     - same polarity
     - 24.252
     - 26.268
   * - 2
     - 1,066
     - same polarity
     - 39.708
     - 41.676
   * - 3
     - 1,066
     - same polarity
     - 55.116
     - 57.084
   * - 4
     - 1,066
     - same polarity
     - 70.524
     - 72.492
   * - 5
     - 1,066
     - same polarity
     - 85.932
     - 87.900
   * - 6
     - 1,066
     - same polarity
     - 101.340
     - 103.308
   * - 7
     - 1,067
     - inverted
     - 116.748
     - 118.716

``scan_en``, ``clk`` and ``rst_n`` sit between chains 3 and 4, at x = 61.788,
63.804 and 65.820 um. ``scan_en`` must come from a register of your test
controller on ``clk``. It also opens all clock gates (their test enable), so
the gated registers shift too. Each sign-off mode holds ``scan_en`` constant,
so neither its rise into shift nor its fall into capture is timed there. The
layout timed both at the 1176 ps clock with 300 ps outside, through a buffer
tree of 460 buffers in 10 levels (run 08). A capture cycle with ``scan_en`` at
0 is timed as mode ``func``.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, and must come already
synchronized from your reset controller. The block registers it once at its
boundary, and the registered copy resets the logic one cycle after the pin. The
pin also gates the ``disp_ready`` and ``iss_valid`` flops, so that neither port
offers a transfer during the internal reset, and the flops that capture
``wb_valid`` and ``wb_reserve``. The reset must last at least two cycles
(*Daylesford-ISQ specification*, section "Reset").

In the first cycle with ``rst_n`` at 1, ``disp_ready`` is 0, so a group that
you offer then waits and is taken in the next cycle. A writeback in that first
cycle is taken, and a reservation then keeps one-cycle ops off its port four
cycles later. ``iss_valid`` stays 0 up to and including the second cycle with
``rst_n`` at 1. The cluster drops the result of every op issued in or before
the first cycle of a reset. The *Daylesford-ISQ interface*, section "Reset cases", gives
all cases.

Register-file macros
--------------------

The block holds four main-file banks (``fakeregfile_64x64``, 8.36 x 28.0 um)
and eight payload macros (``fakeregfile_32x46``, 6.08 x 16.8 um) from the kit.
Their pins and supply pins are on M4, and each has a halo of 1.728 um to the
left and right and 1.08 um above and below. Both clock pins of a macro
(``rclk`` and ``wclk``) are driven by one buffer hung on the register tree. The
macros stand in run 08's layout as follows.

.. list-table::
   :header-rows: 1

   * - Instance
     - Master
     - Orientation
     - Lower-left corner (um)
   * - ``g_port[p].u_bank_ram.u_macro``
     - ``fakeregfile_64x64``
     - MY
     - (90.612, 151.200), (90.612, 105.840), (90.612, 58.320), (90.612, 10.800)
       for *p* = 0 to 3
   * - ``g_port[p].u_payload_ram_hi.u_macro``
     - ``fakeregfile_32x46``
     - R0
     - (81.054, 166.320), (81.054, 118.800), (81.054, 71.280), (81.054, 25.920)
   * - ``g_port[p].u_payload_ram_lo.u_macro``
     - ``fakeregfile_32x46``
     - R0
     - (81.054, 149.040), (81.054, 101.520), (81.054, 54.000), (81.054, 8.640)

The kit gives these macros a typical Liberty view only. They are timed at all
corners with that view under a 10% derate, so each timing figure of a path
through a macro, and any figure of the timing models that rests on one, is an
estimate. Their power is likewise an estimate. The power and IR analyses charge
each bank 2.0 mW and each payload macro 1.0 mW, the specification's figures,
and read a copy of the views without their clock energy of about 4.6 mW a
macro. The kit's simulation models have other ports, so the project's own
models stand in for them.

The kit has no layout for either macro. The GDS holds each as an empty cell
named after its master, and you must replace both cells with real layouts that
match the kit's LEF of each master (outline, pins and supply pins). The block's
DRC and LVS took the macros as their LEF pins.

Speed grade 7500
----------------

Grade 7500 is the same block closed at 937.5 MHz (1066 ps) for a chip that
pairs the core with LPDDR5X-7500 memory. Its RTL, floorplan, ports, pins and
outline are release 1.0's, and its port budgets are the same in absolute
time. Only cells and wires inside the outline differ: the grade's layout is
release 1.0's routed layout after a repair at 1066 ps, in which cells changed
size and threshold flavour and a few buffers were added. Take the views of
the grade that your chip runs at.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Release 1.0 (850 MHz)
     - Grade 7500 (937.5 MHz)
   * - Layout
     - ``build/views/isq.gds``
     - ``build/7500/views/isq.gds``
   * - Abstract
     - ``views/isq.lef``
     - ``views/isq.lef``, the same file: the abstract written from the
       grade's layout must equal it byte for byte (``make views-7500``)
   * - Timing models
     - ``views/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - ``views/7500/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
   * - Netlist
     - ``build/views/isq.v``
     - ``build/7500/views/isq.v``
   * - Parasitics
     - ``build/views/isq_slow.spef`` and the other corners
     - ``build/7500/views/isq_slow.spef`` and the other corners
   * - Constraints
     - ``build/views/isq_func.sdc`` (1176 ps), ``isq_shift.sdc``
     - ``build/7500/views/isq_func.sdc`` (1066 ps), ``isq_shift.sdc``

``make views-7500`` writes the grade's views, each timing model compared with
the grade's flat layout as for release 1.0, and ``make signoff-7500`` signs the
grade off. The two grades' timing models have the same cell and pins, and
their libraries have the same names, so load one grade's models at a time.

The grade meets 1066 ps in mode ``func`` with +15.3 ps of setup slack at the
slow corner and +8.5 ps of hold slack at the fast corner, and 10 ns in mode
``shift`` with +5.72 ns (run 12). Its clock tree is release 1.0's, and the
clock insertion check reads the same arrivals within 0.3 ps (a mean of
231.0 ps at the flops at the slow corner). The workload draws 47.1 mW at
937.5 MHz with the macros at 2.21 and 1.11 mW, and the static drop is
12.21% on VDD and 11.35% on VSS fed at the ends of its M7 pins (run 28). The
port
budgets, scan chains, reset and supply are as described above for release
1.0.

Compact outline
---------------

The compact outline (release 1.2) is release 1.0's netlist laid out again in
a die of 114.480 x 171.720 um (19,658 um2), for the cost-down core's smaller
slot. Its ports, clock, modes, port budgets, scan chains, reset and supply
are release 1.0's, and so are the edge and the order of every pin. The
outline, the pin places and shapes, the layout and the timing differ, so it
has an abstract and models of its own. Take the views of the release that
your chip uses.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Release 1.0
     - Compact outline
   * - Layout
     - ``build/views/isq.gds``
     - ``build/compact/views/isq.gds``
   * - Abstract
     - ``views/isq.lef``
     - ``views/compact/isq.lef``, with the same pins in the same order
   * - Timing models
     - ``views/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - ``views/compact/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
   * - Netlist
     - ``build/views/isq.v``
     - ``build/compact/views/isq.v``, with the spare cells
   * - Parasitics
     - ``build/views/isq_slow.spef`` and the other corners
     - ``build/compact/views/isq_slow.spef`` and the other corners
   * - Constraints
     - ``build/views/isq_func.sdc``, ``isq_shift.sdc``
     - ``build/compact/views/isq_func.sdc``, ``isq_shift.sdc``, the same
       constraints
   * - Scan order
     - ``build/flow/scan_stitch.chains.tsv``
     - ``build/compact/flow/scan_stitch.chains.tsv``

``make views-compact`` writes the derivative's views, each timing model
compared with its flat layout, and ``make signoff-compact`` signs it off.
Grade 7500's views go with release 1.0's outline only.

The pins keep their layers and pin shapes of 0.024 x 0.084 um, and spread
over the shorter edges. Coordinates are pin centres in run 15's layout.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Spacing
   * - West, ``disp_`` ports on M4
     - 489
     - 0.288 or 0.336 um (six or seven M4 tracks)
   * - East, ``iss_`` and ``wb_`` ports on M4
     - 1,224
     - 0.096 or 0.144 um (two or three M4 tracks)
   * - South, scan ports, ``clk`` and ``rst_n`` on M5
     - 19
     - ``clk`` at x = 57.228 um, ``scan_en`` and ``rst_n`` 2 um either side,
       the pair of chain *i* near x = 9 + 13.77 *i* um

.. list-table::
   :header-rows: 1

   * - Lane or port
     - West, dispatch lane (y)
     - East, issue (y)
     - East, writeback (y)
   * - 0
     - 128.892 to 168.396
     - 138.396 to 168.492
     - 128.796 to 138.300
   * - 1
     - 87.036 to 126.540
     - 96.540 to 126.636
     - 86.940 to 96.444
   * - 2
     - 45.180 to 84.684
     - 54.732 to 84.780
     - 45.084 to 54.588
   * - 3
     - 3.324 to 42.828
     - 12.876 to 42.924
     - 3.228 to 12.732

``disp_ready`` stands at y = 85.884 um on the west edge. The M7 supply straps
keep their width of 0.544 um and their pitch of 4.32 um, VDD and VSS
alternating, with the first VSS strap 2.16 um from the west edge.

Spare cells
~~~~~~~~~~~

The derivative holds 54 groups of spare cells for metal-only fixes, on a grid
of nine rows 18.6 um apart, four columns 15.0 um apart west of the macros
and two columns 14.3 um apart in the strip east of them. Each group stands in
two rows of cells at its grid point, placed and fixed before the logic.

.. list-table::
   :header-rows: 1

   * - Cell
     - In each group
     - In all
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - 108
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - 108
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - 108
   * - ``BUFx2_ASAP7_75t_R``
     - 1
     - 54
   * - ``AOI22x1_ASAP7_75t_R``
     - 1
     - 54
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - 54
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - 54
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - 54
   * - ``TIELOx1_ASAP7_75t_R``
     - 2
     - 108

The cells of group (*r*, *c*) are named ``spare_r_c_KIND``, for example
``spare_3_2_xor2``, and their 76.4 um2 count in the utilization. Every gate
and flop input is tied low through one of the group's two tie cells, whose
nets are ``spare_r_c_low_0`` and ``spare_r_c_low_1``, and every output is
open. The spare flop's clock is on the clock tree, so a fix can use it at
once. It is in no scan chain: its SI and SE are tied low, and its QN is open.
To use a spare, you cut its input from the tie net, connect its pins, and
route the changed nets on the existing layers.

The derivative's timing and power figures are in its section of the release
notes, with the run that gave them. Fed at the ends of its M7 supply pins,
it drops 9.45% on VDD and 9.65% on VSS (run 28), against 11.05% and 10.28%
for release 1.0.

Metal revision: dispatch throttle
---------------------------------

Release 1.3 is the compact outline with the dispatch throttle added in metal
only: release 1.2's cells, fill, clock tree, pins and outline are unchanged,
and 78 spare cells carry the new logic. Only a chip that builds release 1.2's
base layers can take it. Its ports, pins, clock, modes, port budgets, reset
and supply are release 1.2's, and its abstract is release 1.2's byte for
byte. Its layout, netlist, parasitics and timing models are its own.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Release 1.2
     - Release 1.3
   * - Layout
     - ``build/compact/views/isq.gds``
     - ``build/compact_eco/views/isq.gds``
   * - Abstract
     - ``views/compact/isq.lef``
     - ``views/compact/isq.lef``, the same file
   * - Timing models
     - ``views/compact/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - ``views/compact_eco/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
   * - Netlist
     - ``build/compact/views/isq.v``
     - ``build/compact_eco/views/isq.v``, with the used spares as logic
   * - Parasitics
     - ``build/compact/views/isq_slow.spef`` and the other corners
     - ``build/compact_eco/views/isq_slow.spef`` and the other corners
   * - Constraints
     - ``build/compact/views/isq_func.sdc``, ``isq_shift.sdc``
     - ``build/compact_eco/views/isq_func.sdc``, ``isq_shift.sdc``, the same
       constraints

``make views-compact-eco`` writes the revision's views and fails if its
abstract differs from ``views/compact/isq.lef``. ``make signoff-compact-eco``
signs it off.

Setting the throttle
~~~~~~~~~~~~~~~~~~~~

The chip's power manager sets the throttle through rename, which sends a
configuration packet for register 6 with the value in ``payload[5:4]``, in a
group of its own, as for every setting. No port is added. The value holds
from the cycle after the packet's D1 cycle and governs ``disp_ready`` from
the cycle after that. Reset returns it to 0, at which the block behaves as
release 1.2.

.. list-table::
   :header-rows: 1

   * - Value
     - Groups taken in each four cycles, at most
     - Dispatch rate
   * - 0
     - 4
     - full
   * - 1
     - 3
     - three quarters
   * - 2
     - 2
     - half
   * - 3
     - 1
     - a quarter

No op is dropped or reordered: a group that rename offers while
``disp_ready`` is 0 waits on the link. The throttle limits the rate at which
groups enter the queues, and issue then drains what has entered, so the
block's power falls with the dispatch rate once the queues have drained.
Releases 1.0, 1.1 and 1.2 ignore register 6, so rename can send it to every
release.

Spare cells after the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The revision uses 78 spares of 19 groups, rows 0 to 6 of the west region and
two groups of the east strip (``build/compact_eco/flow/throttle_eco/used_spares.tsv``
lists each with what it does). The four spare flops of groups (4, 2), (4, 3),
(5, 2) and (5, 3) became the throttle and phase registers and keep their
spare names, so those groups have no spare flop left. They are in scan chain 4,
which is now 1,070 flops long.

.. list-table::
   :header-rows: 1

   * - Cell
     - Free in release 1.2
     - Used by the revision
     - Free in release 1.3
   * - ``NAND2x1_ASAP7_75t_R``
     - 108
     - 15
     - 93
   * - ``NOR2x1_ASAP7_75t_R``
     - 108
     - 26
     - 82
   * - ``INVx1_ASAP7_75t_R``
     - 108
     - 26
     - 82
   * - ``BUFx2_ASAP7_75t_R``
     - 54
     - 0
     - 54
   * - ``AOI22x1_ASAP7_75t_R``
     - 54
     - 0
     - 54
   * - ``AO22x1_ASAP7_75t_R``
     - 54
     - 7
     - 47
   * - ``XOR2x1_ASAP7_75t_R``
     - 54
     - 0
     - 54
   * - ``SDFHx1_ASAP7_75t_R``
     - 54
     - 4
     - 50

The free spares keep their inputs tied and their outputs open. Rows 1, 7 and
8 and the east strip's first column apart from groups (6, 4) and (7, 4) are
untouched, so a later fix finds whole groups there.

Power recovery: release 1.4
---------------------------

Release 1.4 replaces release 1.3 in the same slot. It has release 1.3's
function, the dispatch throttle included, in new base layers, with the
age-out limit applied as the interface states, and draws less power on the
workload. Its ports, signal pins, pin order, outline, clock, modes, port
budgets, reset and settings are release 1.3's, so the chip's floorplan and
pin assignment do not change. Its grid and supply pins are new: M6 and M7
straps of 0.544 um, VDD and VSS alternating every 2.56 um on each layer, run
out to the die's edges, where your grid meets them. Its abstract
``views/compact_lp/isq.lef`` has these supply pins, and otherwise the shapes
of ``views/compact/isq.lef``. Cells, clock tree, wires, parasitics and timing
models are its own. You set the throttle as for release 1.3. Fed at the outer
ends of its M6 and M7 straps on all four edges, it drops 2.48% on VDD and
2.48% on VSS (17.4 and 17.3 mV at 40.08 mW, run 26), which leaves 0.52% of
the 3% for your grid up to its edges.

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - View
     - Release 1.3
     - Release 1.4
   * - Layout
     - ``build/compact_eco/views/isq.gds``
     - ``build/compact_lp/views/isq.gds``
   * - Abstract
     - ``views/compact/isq.lef``
     - ``views/compact_lp/isq.lef``
   * - Timing models
     - ``views/compact_eco/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - ``views/compact_lp/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
   * - Netlist
     - ``build/compact_eco/views/isq.v``
     - ``build/compact_lp/views/isq.v``
   * - Parasitics
     - ``build/compact_eco/views/isq_slow.spef`` and the other corners
     - ``build/compact_lp/views/isq_slow.spef`` and the other corners
   * - Constraints
     - ``build/compact_eco/views/isq_func.sdc``, ``isq_shift.sdc``
     - ``build/compact_lp/views/isq_func.sdc``, ``isq_shift.sdc``, the same
       constraints

``make views-compact-lp`` writes the level's views, and ``make
signoff-compact-lp`` signs it off and compares the rebuilt abstract and
models with the committed ones. The level adds 100 clock gates inside the block, each with ``scan_en``
as its test enable, and no flop, so the scan chains keep their count of 8,533
flops. The chains are stitched anew by place, so their order differs from
release 1.3's. The spare groups stand where release 1.2 placed them, all
free, with the same cells as in release 1.2.

Age-out fix: releases 1.0.1 to 1.3.1
------------------------------------

Releases 1.0.1, 1.1.1, 1.2.1 and 1.3.1 replace releases 1.0, 1.1, 1.2 and
1.3, each in the same slot. Each applies the age-out limit as the interface
states and otherwise has its release's function, ports, pins, pin order,
outline, clock, modes, port budgets, reset, settings and grid, so you take
it under its release's abstract and change nothing in the chip's floorplan,
pin assignment or grid. Its cells, clock tree, wires, parasitics and timing
models are its own, so time the chip again with its models. Release 1.3.1
has release 1.3's throttle, made in metal from release 1.2.1's spare cells,
and 84 of those spares carry logic.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Release
     - Abstract
     - Timing models
     - Other views
   * - 1.0.1
     - ``views/isq.lef``
     - ``views/fix/isq_slow.lib``, ``isq_typical.lib``, ``isq_fast.lib``
     - ``build/fix/build/views/``
   * - 1.1.1
     - ``views/isq.lef``
     - ``views/7500_fix/``, the same three corners
     - ``build/fix/build/7500/views/``
   * - 1.2.1
     - ``views/compact/isq.lef``
     - ``views/compact_fix/``, the same three corners
     - ``build/fix/build/compact/views/``
   * - 1.3.1
     - ``views/compact/isq.lef``
     - ``views/compact_eco_fix/``, the same three corners
     - ``build/fix/build/compact_eco/views/``

The other views are the GDS, netlist, parasitics of each corner and
constraints of each mode, named as for the releases. ``make views-isq_fix``
and the same target of each level write them, and ``make views-commit-fix``
fails if an abstract differs from its release's. The scan chains hold 8,525
flops in releases 1.0.1 to 1.2.1 and 8,529 in release 1.3.1, four fewer than
their releases, and are stitched anew by place. Their IR drop is given in
"Static IR drop" above.

What was not checked
--------------------

The block signed off in run 09: a whole sign-off from a clean checkout of
commit 20882d6 gave SIGNOFF PASS, and the project's own checks passed. The
release sign-off on the same build also passed (run 10), and that commit is
release 1.0. The compact outline signed off in the same way from a clean
checkout of commit 634b45a (run 17) and passed its release bars on that build
(run 18), which makes release 1.2. The metal revision signed off from a
clean checkout of commit ddc8c42 (run 20) and passed its release bars on that
build (run 21), which makes release 1.3. Those runs fed the IR check along
the M7 straps. Fed only at the ends of their supply pins, as every
configuration now does, releases 1.0 to 1.3 and releases 1.0.1 to 1.3.1
miss the IR limit (runs 28 and 29) and are listed in ``signoff/pending``. The
power recovery signed off with the edge feed from a clean checkout of commit
085afc3 (run 26) and passed its release bars on that build (run 27), which
makes release 1.4.
What the sign-off leaves out is listed here.

These were never checked:

* DRC, LVS and timing with real macro layouts and views. Macro timing is
  typical only, and macro power rests on the specification's estimates.
* Flat timing of the block inside the chip. The timing models were compared
  with the flat block alone, port by port at each corner.
* Devices in LVS. ASAP7 has no LVS deck here, so the GDS's metal and vias were
  traced to the cells' pins, and no device was extracted.
* Sign-off's DRC reads 52 of the die's 260 windows and leaves out 14 rules
  that stock blocks also break. Two more draws of 52 windows (run 08's layout,
  seeds 2 and 3) found no other marker either. The flow's deck was also
  started on the whole die and stopped after 88 minutes at 20 GB of memory,
  before it reached the metal and via rules, so no whole-die DRC was run.
  On the compact outline the sign-off read 44 of 216 windows, and two more
  draws of 44 (seeds 2 and 3, run 17) found no other marker. On the metal
  revision the sign-off's draw of 44 windows (run 20) and two more draws of
  44 (seeds 2 and 3, on run 20's layout) found no marker either.
* Antennas, because the kit has no antenna rules, and electromigration,
  because the technology LEF has no current limits.
* Separate parasitics for the slow and fast corners, since the kit has one set
  of RC rules.
* Glitch power, since the activity comes from a simulation without cell
  delays.
* The throttle's hold at the fast corner inside the chip. The block's own
  hold on every new path was timed (least 16.7 ps, run 19), and its models
  were compared with the flat layout like the others.
* Scan beyond shifting. Equivalence was proved with ``scan_en`` at 0 and the
  scan outputs left out, the shift simulation was run on all eight chains,
  and no test patterns were generated.
* Your grid up to the block's edges. The IR figure starts at the feed points
  on the outer ends of the supply pins' straps, as if your grid held them at
  the supply.
* For release 1.4, any activity but the workload's. Its power and its
  leakage at the slow corner were measured on the workload alone, and the
  macros' leakage is their typical figure at every corner. The port
  comparison with release 1.3's RTL ran from X with ``scan_en`` at 0, so a
  gate that leaves state unset in both copies, and shifting, are not
  compared there (the scan shift check covers the chains).
