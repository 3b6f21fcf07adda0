Daylesford-ISQ specification
============================

Daylesford-ISQ is the integer issue scheduler of one big core. It takes up to
four renamed micro-ops a cycle from rename on the west edge, holds them in four
issue queues, reads their operands from a 16-entry register cache in flip-flops
or from a four-bank main register file, and issues up to four ops a cycle with
their operands to the ALUs on the east edge. Results come back from the east on
four writeback ports. The block is one flat level, ``isq``, on ASAP7 with the
metal stack cut to M1 to M7, clocked at 850 MHz (1176 ps).

The ports and registers are listed in the *Daylesford-ISQ interface*, which also
gives the outcome wherever two requests meet on one address or resource. This
document gives the behaviour behind them, the pipeline, and the floorplan.

Terms
-----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Term
     - Meaning
   * - tag
     - An 8-bit physical register number. Bits 7:6 name its bank, bits 5:0
       its word in that bank.
   * - port *p*
     - Issue port *p* (0 to 3). Port *p* owns queue *p*, bank *p* and
       writeback port ``wb_p``.
   * - one-cycle op
     - An op with ``dst_valid`` = 1 and ``long`` = 0. Its result returns on
       ``wb_p`` exactly one cycle after it issues.
   * - long op
     - An op with ``long`` = 1. Its result returns when the execution cluster
       chooses, announced five cycles ahead by ``wb_reserve``.
   * - group
     - The up to four lanes offered on the dispatch link in one cycle.
   * - selected
     - Chosen by its port's pick in stage S. A selected op is either issued
       three cycles later or cancelled in stage R.

Normal operation
----------------

A group is transferred in a cycle in which ``disp_ready`` is 1 and at least one
``disp_valid`` bit is 1. Lanes whose ``disp_valid`` bit is 0 carry nothing.
Every op of the group is bound to one port, written into a free entry of that
port's queue of 16 entries (``QUEUE_DEPTH``), and waits there until its sources are available. Each port picks
at most one op a cycle, reads its operands and issues it on its own ``iss_``
lane. An op that needs no wait leaves five cycles after it was transferred.

Pipeline
--------

Stages are named by the cycle in which their logic runs. An op transferred on
the west pins in cycle *T* passes the stages below in the cycles given.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Stage
     - Cycle
     - Work
   * - D0
     - *T*
     - West pins are captured in the dispatch registers at the end of the
       cycle.
   * - D1
     - *T* + 1
     - Steering, entry allocation, status-table and cache-tag lookup of both
       sources, compare with the select and kill history and with this
       cycle's select, kill and W1 broadcasts. The entry flops and both payload
       macros of the port are written at the end of the cycle.
   * - S
     - *T* + 2 (earliest)
     - Pick, destination tag broadcast, wakeup compare in all four queues, and
       the bank-read grant, in one cycle.
   * - R
     - S + 1
     - Read the selected entry, drive payload and bank read addresses, read
       the cached sources and the writeback registers, decide cancellation,
       free the entry.
   * - X
     - S + 2
     - Payload and bank data arrive from the macros. Operand multiplexers load
       the output registers.
   * - E
     - S + 3
     - The output registers drive the east pins. This is the issue cycle.

Writebacks take two stages. W0 captures the ``wb_`` pins at the end of the cycle
in which they are driven. W1, the next cycle, writes the bank macro and the
register cache at the end of the cycle, sets the status bit, and broadcasts the
tag, its cache slot and any freed cache slot to the queues and to D1.

Steering
--------

An op with a destination goes to port ``dst_tag[7:6]``. Rename guarantees at
most one such op for each port in a group. An op without a destination goes to
a port that no other lane of the group uses. The lanes are taken in lane order,
lane 0 first, and each such op takes, among the ports not yet used by the
group:

* the lowest-numbered port, when the steering mode is *lane order*, or
* the port whose queue holds the fewest valid entries at the start of the D1
  cycle, the lower port number on a tie, when the steering mode is *lowest
  occupancy*. Occupancy is not updated within a group.

A group never holds more than four ops, so a port is always free.

Configuration packets
---------------------

A lane with ``disp_kind`` = 1 carries a configuration packet. Its register
number is ``payload[3:0]`` and its value ``payload[19:4]`` of that lane. The
lane's other fields are ignored. The packet writes the setting register at the end of its D1 cycle, and the setting
governs every decision made from the next cycle on. A packet uses no queue
entry and is not issued. Rename sends a packet in a group of its own. If a group
holds several packets, they are applied in lane order, so a higher lane wins on
the same register. Micro-op lanes in a group with a packet are dispatched as
usual and are steered by the settings that held before the packet. The
registers and their reset values are listed in the interface document.

Status table
------------

The status table holds one ready bit for each of the 256 registers. A bit is
set at the end of W1 of a writeback of that register, and cleared at the end of
D1 of an op that names it as its destination. When both happen in one cycle,
the clear wins. Reset sets every bit, so that a register that rename maps at
reset reads as ready (its value is undefined until it is first written).

Sources and wakeup
------------------

Each source of a queue entry holds its tag, a *ready* bit, a *cached* bit with
a 4-bit cache slot, and an age count *A* (1 to 5) that tells where its value is
found when the op is selected. The wake port of a source is ``tag[7:6]``, the
port on which its producer issues.

A one-cycle op broadcasts its destination tag when it is selected. Every
waiting source with that tag, in every queue, becomes ready with *A* = 1 in the
next cycle. *A* then counts up by one a cycle and stops at 5. A long op
broadcasts nothing when it is selected.

A W1 broadcast makes every source of that tag ready with *A* = 5 in the next
cycle, and sets its
cached bit and slot if the result was put into the cache in that cycle. A W1
broadcast that frees a cache slot (eviction or invalidation) clears the cached
bit of every source that holds that slot, unless the same broadcast puts the
source's own tag into the cache, which wins.

When the op is selected, the age count of each source decides its operand
path:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - *A* at select
     - Operand path
   * - 1
     - ALU bypass: ``iss_srcN_fwd`` = 1, producer issued one cycle earlier
   * - 2
     - ALU bypass: ``iss_srcN_fwd`` = 1, producer issued two cycles earlier
   * - 3
     - W0 register of the wake port, read in stage X
   * - 4
     - W0 register of the wake port, read in stage R and held
   * - 5, cached
     - Register cache slot, read in stage R
   * - 5, not cached
     - Main file bank ``tag[7:6]``, address ``tag[5:0]``, read in stage R

A source with *A* = 5 that is not cached needs a bank read. An op may be
selected only when each used source is ready. An unused source reads as zero
with ``fwd`` = 0.

Dispatch-time lookup
~~~~~~~~~~~~~~~~~~~~

D1 finds the state of each incoming source from, in this order:

#. An earlier lane of the same group whose destination is the source's tag:
   the source waits, because its producer has not been selected yet.
#. This cycle's W1 broadcast of its tag: ready, *A* = 5, cached if inserted in
   this cycle.
#. This cycle's select broadcast of its tag: ready, *A* = 1.
#. The select history of the last four cycles. A select of its tag *k* cycles
   ago (1 to 4) that was not killed gives ready with *A* = *k* + 1; the most
   recent such select counts. A select made *k* cycles ago is killed by a kill
   of the same tag *k* - 1 cycles ago, or in this cycle for *k* = 1.
#. The status table: a set bit gives ready with *A* = 5.

Otherwise the source waits. A source found by this cycle's W1 is cached when
that W1 puts it into the cache. A source found by the status table is cached
when the cache holds its tag at the start of the cycle and this cycle's W1 does
not free that slot. A source found in the select history is never cached, even
with *A* = 5, because its producer's W1 comes in the next cycle and any entry of
that tag still in the cache holds the register's previous value. An unused
source is written as ready with *A* = 5 and is never woken.

Pick
----

Each port chooses from the entries of its own queue that are valid, not
selected, past their replay hold-off, and whose used sources are all ready.
While the registered ``wb_reserve[p]`` bit is 1, port *p* also leaves out every
one-cycle op. Among these candidates the port finds two in parallel, by age:

* the oldest candidate, and
* the oldest candidate that needs no bank read.

With the *cached first* preference the port takes the second if there is one,
and otherwise the first, which then needs its bank grant. With the *oldest
first* preference it takes the first, which needs its bank grant if it reads a
bank. An op that needs a grant and does not get it is not selected in that
cycle, and the port selects nothing.

Age-out: under *cached first*, a port counts the cycles in which it had a
candidate and its oldest candidate was not selected. The count stands still
while the port holds a two-read op, goes on while the age-out makes the port
pick as under *oldest first*, and stops at 15. In each cycle the pick compares the count
with the limit that holds in that cycle, so a limit written by a packet
applies from the cycle after the packet's D1 cycle, whatever the count. Once
the count has reached the age-out limit, the port picks as under *oldest
first*. Whenever the oldest candidate
is selected (or enters the two-read hold), the count is cleared, whether or not
it had reached the limit. A limit of 0,
or the *oldest first* preference, clears the count and turns the age-out
off.

Age is kept in an age matrix of each queue. An entry allocated in a cycle is
younger than every entry valid in that cycle. Both its row and its column are
written on allocation.

Bank arbitration
----------------

Each bank gives one read a cycle. A port's request is the set of banks that its
chosen op must read in this cycle. A rotating pointer gives one port the top
priority, and the following ports, in port order, the next. The pointer
advances by one every cycle, except after a cycle in which a port's request was
refused because a bank in its set was reserved for another port: the pointer
then moves to that port (the lowest-numbered one, if several were refused so).
Without this exception a port that keeps starting two-read ops on one bank
could hold that bank in every cycle in which another port would have the top
priority, and starve it. A port is granted when no port of higher priority requests any
bank in its set, and when no bank in its set is reserved for another port. An
op whose two uncached sources name different banks needs both grants in the
same cycle.

Two reads of one bank
~~~~~~~~~~~~~~~~~~~~~

An op whose two sources both need a bank read in the same bank, with different
tags, reads them in two cycles. In the first cycle it requests the bank as
usual. Once granted, it reads source 0, broadcasts nothing and is not yet
selected. Its port then holds it: in every following cycle the bank is reserved
for the port from a flop, the port picks nothing else, and the op counts as
selected, reads source 1 and broadcasts its tag. If the registered
``wb_reserve[p]`` bit is 1 in such a cycle and the op is a one-cycle op, the op
is not selected in that cycle, and the port keeps the first operand and the
reservation and tries again in the next cycle. In the cycle in which the op
counts as selected, each source that is cached by then is read from its slot in
stage R like any cached source, so a hit moves the entry under LRU and a miss
cancels the op. Source 0 keeps the value of its first read. Two sources with
the same tag need one read.

Cancellation and replay
-----------------------

An op is cancelled in stage R when

* one of its sources was selected with *A* = 1 and its tag equals a kill
  broadcast in the previous cycle, or
* one of its cached sources finds its cache slot invalid or holding another
  tag.

A cancelled op is not issued. Its entry stays valid and becomes a candidate
again after the replay hold-off (the setting *replay hold-off*, *H*): an op
cancelled in cycle *r* can be selected again from cycle *r* + 1 + *H*, with
the *H* that held in cycle *r*. A cache
miss clears that source's cached bit, so the replay reads the bank. A cancelled
one-cycle op broadcasts a kill of its destination tag in its R cycle. The kill
clears the ready bit of every source with that tag whose *A* is 1, so that it
waits for the next select of its producer, and cancels the dependents selected
in that cycle in their own R stage. Cancellation thus spreads one cycle for
each level of dependence. An op that is not cancelled frees its entry at the
end of its R cycle.

Each source can miss in the cache at most once for each dispatch, because only
D1 and W1 set the cached bit.

Register cache
--------------

The cache holds 16 entries of valid bit, tag and 64-bit value, and is read in
stage R through eight ports, two for each issue port, by slot with a tag
compare. A read in cycle *r* sees the contents at the start of cycle *r*.

At W1, each valid writeback is handled as follows, port 0 first.

* If an entry holds the same tag, it is overwritten in place when the
  insertion policy takes the result, and invalidated otherwise.
* Else, if the insertion policy takes the result, it is written to a victim
  slot: the lowest-numbered invalid entry, or, when every entry is valid, the
  least recently used entry (*LRU*) or the entry written longest ago (*FIFO*),
  as the replacement setting says. The four writebacks of one cycle get four
  different slots: the *k*-th insertion of the cycle, in port order, takes the
  *k*-th entry in the order invalid entries by number, then the use order.
  Only entries that no writeback of the cycle hits are victims, and an entry
  is invalid for this purpose only if it was invalid at the start of the
  cycle.

The insertion policies are *all results*, *none*, and *results with a waiting
consumer*, which takes a result when a valid queue entry at the start of the
W1 cycle has a used source with that tag, whether or not that op is already
selected or its source already woken.

One use order serves both replacement policies. A write moves an entry to the
most recent end under either policy, and a stage-R hit does so only under LRU,
even when the op is cancelled by its other source. Entries used in one cycle
keep their order among themselves. Changing the policy keeps the order, and
reset makes lower slots older.

Writebacks and long ops
-----------------------

The execution cluster returns every result for a register of bank *p* on
``wb_p``. It returns the result of a one-cycle op issued on port *p*
in cycle *T* on ``wb_p`` in cycle *T* + 1, and forwards it to ops issued in
cycles *T* + 1 and *T* + 2. A long op's result needs a free writeback slot: the
cluster drives ``wb_reserve[p]`` in cycle *t* and returns the result on
``wb_p`` in cycle *t* + 5. The scheduler then issues no one-cycle op on port *p*
in cycle *t* + 4, so ``wb_p`` is free in *t* + 5. Long ops wake their dependents
at W1.

Register reuse
~~~~~~~~~~~~~~

Rename dispatches a register as a destination again only when the new op's D1
cycle comes after the W1 cycle of the previous writer, and after every reader
of the previous value has issued. After a reset every register may be a
destination at once. The execution cluster drops the results of ops issued
before a reset. Under these
two rules no bank word is read on the edge on which it is written, and a cache
entry never holds two values of one tag.

Forwarded operands
------------------

When ``iss_srcN_fwd`` is 1, the cluster must take the operand from its bypass
network. The low bits of ``iss_srcN_data`` then name the result: bits 1:0 give
the producer's port, bit 2 is 0 for the result of the op issued one cycle
earlier on that port and 1 for the op issued two cycles earlier, and bits 63:3
are zero.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It is registered once at
the boundary, and the registered copy resets the block one cycle after the
pin. The ``disp_ready`` and ``iss_valid`` flops take their D input through the
pin, so neither port offers a transfer in any cycle of the internal reset. The
W0 valid and ``wb_reserve`` flops are cleared through the pin as well, so a
writeback or reservation in the first cycle after reset is taken.

The minimum reset length is two cycles of ``rst_n`` = 0. A one-cycle pulse
would let an op that was in stage R in the pulse's cycle reach the east pins
after the reset. Reset empties every queue and pipeline stage, sets every
status bit, invalidates the register cache, returns the settings to their
reset values, clears every port's age-out count, and sets the bank arbiter's
pointer so that port 0 has the top
priority in the second cycle with ``rst_n`` = 1, the first cycle after the
internal reset. The bank and payload macros are not cleared. ``disp_ready`` is 0 in the first cycle in which
``rst_n`` is 1 again and can be 1 from the second, and a writeback is taken from
the first.

Valid, ready, cached and age state run on the free clock. Only the static
fields of an entry (source tags, destination and flags) sit behind the entry's
clock gate, which opens on allocation, and the age matrix sits behind one
gate for each queue, which opens on any allocation in that queue. Clock gates
also hold the issue registers of each port (open when the port issues), the
first-operand register of each port's two-read sequence, and the tag and value
of each cache entry (open when the entry is written). The data registers behind
these gates are not reset.

Clocking and modes
------------------

The block has one clock, ``clk``, and nothing asynchronous, so it has no clock
domain crossing. The macros' read and write clocks are both ``clk``.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk`` period
   * - ``func``
     - 0
     - 1176 ps
   * - ``shift``
     - 1
     - 10 ns

The block has full scan in eight chains (``scan_in[i]`` to ``scan_out[i]``),
inserted after the floorplan. The clock gates take ``scan_en`` as their test
enable.

Throughput and latency
----------------------

Peak issue is four ops a cycle, one for each port, with at most four main-file
operands, one from each bank. An op that is ready when it arrives and meets no
contention leaves in stage E, five cycles after its transfer. The requirement
allows six.

Floorplan
---------

The die is a rectangle 1.5 times as tall as wide. Its size follows from the
synthesized netlist, counted as the utilization target counts it: every flop
at its scan flop's area, the taps, a buffer on each port and the twelve macros.
With ``QUEUE_DEPTH`` = 16 that gives 8,627 um2 of cells (8,529 flops at scan
area), 126 um2 of port buffers and 1,754 um2 of macros. At 46% the core is
123.282 x 187.110 um inside a die of 127.602 x 191.430 um, with a margin of
2.16 um, the M7 strap offset.

The data flows from west to east, and the floorplan follows it.

* Dispatch registers, steering and the status table lie along the west edge.
  The dispatch pins run from lane 0 at the north end to lane 3 at the south
  end, on M4.
* The four queues and the bank arbiter form a compact group in the middle of
  the die, so that the select and W1 broadcasts stay short.
* The payload macros stand in a column at 64% of the core width, two per port,
  with their pins (all on the west edge, M4) facing the queues that write and
  read them (orientation R0).
* The bank macros stand in a second column just east of them, bank *p* level
  with port *p*, mirrored (MY) so that their pins face east, towards the
  writeback registers, the register cache and the operand selection.
* The register cache and the operand selection for all four ports sit between
  the bank column and the east edge, at mid-height, so that each port's band of
  east pins receives only its own operand pair and payload.
* The east edge holds one band for each port, port 0 at the north end, with its
  writeback pins beside its issue pins, on M4.
* ``clk``, ``rst_n`` and the scan ports are on the south edge, with ``clk`` and
  ``rst_n`` near the middle, on M5.

The block uses M1 to M7. Signals route on M2 to M7, the clock on M4 to M7.
Every macro has a halo of 1.728 um left and right and 1.08 um above and below.
Taps (``TAPCELL_ASAP7_75t_R``) stand every 25 um in each row.

Power grid
----------

The grid is built from the M1 rails, M6 horizontal straps and M7 vertical
straps. The block's supply pins are the M7 straps, and in release 1.4 the M6
straps as well. The chip's grid joins them at the block's edges.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch of each net (um)
     - Share of the layer's tracks
   * - M7
     - 0.544
     - 8.64 (VDD and VSS alternate every 4.32 um)
     - 16.6%
   * - M6
     - 0.288
     - 8.64
     - 10.2%
   * - M5 (tie straps)
     - 0.12
     - 8.64, and beside open rail ends
     - not limited

The M1 rails run parallel to M6, so they can reach M7 only through via stacks,
and each stack blocks M2 to M4 where it stands. Each net is tied down to the
rails under every one of its M7 straps (every 8.64 um), through an M5 strap
under that M7 strap, and the M6 straps cross these M5 straps. A rail that ends
at a macro's halo or at the core's east or west edge is fed from one side
only, so it drops four times as much as a rail of the same length between two
ties. Where the nearest tie of a net lies more than a quarter of the tie pitch
from such an end, an extra M5 tie strap of that net stands beside the end.
With the present floorplan there are five, found by the grid script from the
macros' places and the core. The bus channels lie between the tied straps.
The M6 to M7 vias use a cut pitch of 0.078 um, which the kit's via spacing
needs. The macros' M4 supply pins are joined by M5 straps (0.12 um every
2.16 um) to the grid above them. The shares above count strap and via-stack
metal alike and must stay at or below 30%.

The rail vias from M1 to M2 have an M2 end cap of 8 nm past their outer cuts,
set in the grid script on the via definition that all rail stacks share. The
kit's generate rule gives 2 nm, and a V1 cut without an end cap of more than
5 nm needs 30 nm to the corner of a cell pin's V1 (V1.S.3) instead of 27 nm.

Static IR drop
~~~~~~~~~~~~~~

The IR analysis uses the power of the workload run, with each bank macro at
2.0 mW and each payload macro at 1.0 mW, the requirement's estimates. The
macros' Liberty views also charge about 4.6 mW of clock energy a macro, which
is not part of those estimates, so the analysis reads a copy of the views
without it, made at build time.

The limit of 3% of the supply on each rail covers the chip's grid and the
block together, since their drops add. The chip has no layer above M7, so its
grid can meet the block only at its supply pins, where they reach the
block's edges and continue into the chip's grid: M7 pins at the north and
south edges and M6 pins at the east and west edges. A strap that is not a pin
cannot be fed. The analysis feeds each net at one point on every outer end
of its pin straps and at no other place. ``scripts/edge_feed.tcl`` writes the
points from the final layout into ``signoff/feed/``, which each level's
sign-off configuration includes, and ``make check-feed-points-LEVEL`` fails
when the committed points are not those of the layout. The chip's grid may
drop what the block leaves of the 3% up to the block's edges.

Fed at the edges, the current of the middle of the die flows along the
straps to the edges, so the drop is set by the straps' metal, not by the
rails. For a uniform load fed at both ends, a strap layer of sheet resistance
*R* (ohm a square, divided by the share of the width that one net's straps
take) drops *J R L*\ :sup:`2` / 8 at its middle, with *J* the current per
unit area and *L* the length between the feeds. With *J* constant, the drop
does not depend on the die's size at a fixed aspect ratio, only on the power.
The M6 straps, fed 110 um apart, are the shorter path, and the M7 straps, fed
168 um apart, the longer. The mesh of both drops less than either alone.

.. list-table::
   :header-rows: 1

   * - Grid, fed at the outer ends of its pin straps
     - VDD
     - VSS
   * - Release 1.2's grid (M7 0.544 um and M6 0.288 um, every 8.64 um for
       each net, 16.3% and 10.4% of the tracks, pins on M7 alone), release
       1.3 at 42.38 mW
     - 9.46%
     - 9.66%
   * - The same grid with its M6 straps fed as well, as if they were pins,
       release 1.4's function at 39.7 mW
     - 5.16%
     - 5.38%
   * - M6 and M7 both 0.544 um every 5.12 um for each net (27.5% of the
       tracks of each layer), rails tied under every M7 strap
     - 2.48%
     - 3.38%
   * - The same, with the core's tie straps reaching the rails at the top and
       bottom of the rows between bank macros (release 1.4)
     - 2.48%
     - 2.39%

With the M6 and M7 straps at about 28% of their tracks, the mesh drops
about 16 mV at the middle of the die, between the macro columns. What is left
of the limit is spent in the rails. The last row below and the first row
above a bank macro end at the macro's halo, where the core's tie straps used
to stop as well, so their outer rails were fed from the column's east edge
alone and dropped 7 mV more (VSS at 23.7 mV). The macro grid's halo is
therefore half the placement halo in y, and the tie straps reach those rails.
The widths cannot grow, since the kit's width tables for M6 and M7 end at
0.544 um, and the track share of 30% allows a pitch of no less than about
4.8 um, so the grid has little room left beyond release 1.4's.

The rows of the table are sign-off's ``--only ir`` on release 1.3's layout
(run 28) and on trial layouts of release 1.4 (run 25), each at its own
workload power. Release 1.4's own figure is in its run record and the release
notes. Releases 1.0 to 1.3 and their age-out fixes keep release 1.0's grid,
which was sized for a feed along the M7 straps, and miss the limit under the
edge feed (the release notes give their figures).

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Derivation
   * - Clock period
     - 1176 ps
     - 850 MHz rounded down to a whole picosecond
   * - Setup budget of a register path
     - 1141 ps
     - period less 35 ps of uncertainty, with 5% derates on cells and wires
       and 10% on the macros
   * - Dispatch inputs
     - 646 ps inside
     - 530 ps outside, counted from the mean clock arrival; each input goes
       straight into a register
   * - Writeback inputs
     - 536 ps inside
     - 640 ps outside; each input goes straight into a register
   * - Issue outputs, ``disp_ready``
     - 706 ps and 646 ps inside
     - 470 ps and 530 ps outside; each output comes straight from a register
   * - Dispatch to issue
     - 5 cycles
     - D0, D1, S, R, X, then E; the requirement allows 6
   * - Pins
     - 489 west, 1,224 east, 19 south
     - the port table
   * - Hold margin
     - 10 ps
     - uncertainty; the macros' inputs need about 50 ps of hold, which the
       repair meets with buffers beside their pins

The S loop (pick, broadcast, wakeup compare and grant) must close in one cycle.
In the placed design at the slow corner its paths had 91.8 ps of slack, and the
worst paths of the block were the W1 insertion search with 29.2 ps, before the
clock tree (run 05). Flat timing across a hierarchy needs no script of its own,
because the block is one flat level.

Speed grade 7500
----------------

Grade 7500 is the block for a derivative chip that pairs the core with
LPDDR5X-7500 memory. Its command clock is 937.5 MHz, and the fabric bridge
stays at 1:1, so the core clock rises from 850 MHz to 937.5 MHz. The grade is
release 1.0's RTL, floorplan and abstract, closed at the new clock. Release 1.0
stays as it is and is still built and signed off at 850 MHz.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.0
     - Grade 7500
     - Reason
   * - ``clk`` period, mode ``func``
     - 1176 ps
     - 1066 ps
     - 937.5 MHz rounded down to a whole picosecond
   * - Uncertainty, derates, corners
     - 35 ps setup, 10 ps hold, 5% OCV, setup at SS, hold also at FF
     - the same
     - the same library, corners and clock tree
   * - Dispatch inputs and ``disp_ready``
     - 530 ps outside
     - 530 ps outside
     - set by the logic of rename, which does not shrink with the clock
   * - Writeback inputs
     - 640 ps outside
     - 640 ps outside
     - set by the execution cluster and the wire from the distant ALUs
   * - Issue outputs
     - 470 ps outside
     - 470 ps outside
     - set by the wire to the distant ALUs and their operand latches
   * - ``clk`` period, mode ``shift``
     - 10 ns
     - 10 ns
     - the tester's shift clock is not the core clock
   * - Bank and payload macro power, for power and IR drop
     - 2.0 and 1.0 mW
     - 2.21 and 1.11 mW
     - the estimates scale with the clock (1176/1066), rounded up
   * - IR drop, grid track share, SLVT share, layers, utilization
     - 3%, 30%, 25%, M1 to M7, 46% at the floorplan
     - the same
     - the same floorplan and grid
   * - Issue rate and latency
     - 4,000 ops a 1,000 cycles, 6 cycles
     - the same
     - the same RTL
   * - Outline, pin shapes, pin order, ports
     - as built
     - release 1.0's, held unchanged
     - the chip takes either grade under one abstract

The interface budgets stay in absolute time, so the block's share of each
port path shrinks by the whole 110 ps. Inside the block a dispatch input has
536 ps to its register, a writeback input 426 ps, and an issue output and
``disp_ready`` 596 and 536 ps from theirs. In the sign-off's timing release
1.0's layout already met these at 1066 ps, the writeback inputs, the tightest,
with +22 ps; the flow's more pessimistic extraction read three writeback
paths 8 ps short (run 11). The reset input keeps its 400 ps outside, which leaves
666 ps to the registers that it gates.

Clocking
~~~~~~~~

The grade has the same clock, modes and tree as release 1.0. Only the period
of mode ``func`` changes. The grade's constraints are release 1.0's with that
period (``isq_7500_func.sdc`` for sign-off and ``isq_7500_flow.sdc`` for the
layout), and mode ``shift`` reads release 1.0's own file.

What the grade may change
~~~~~~~~~~~~~~~~~~~~~~~~~

The grade may change cells and wires inside the outline: the size and
threshold flavour of a cell, buffers, and the routing of the nets that these
touch. It keeps the RTL, the netlist's registers, the floorplan, the macro
placement, the power grid, the ports, the pin shapes and their order. The
sign-off holds the ports, pins, pin order and outline frozen against release
1.0's final layout, and the abstract written from the grade's layout must
equal release 1.0's.

At 1066 ps release 1.0's layout fails 1,287 endpoints down to -68.0 ps in the
flow's timing, all at the slow corner in mode ``func`` (run 11, by class). The
sign-off's extraction reads the layout about 16 ps better, which puts its
count near 900 and its worst near -52 ps; run 11 did not time it there. They lie in
the select loop and the register cache: wake flops to the slot, need and
cached flops of the queues, wake flops to the cache data, cache tags to the
slot flops, age flops to the need flops. The worst path's launch clock
arrives 51 ps after its capture clock, but only about 14 ps of that is skew
and the rest is the 5% derate on the branches that the two clocks do not
share, so the time must come from the data path. The grade is closed by
repairing the routed database: the release's ECO stage runs in rounds with
the grade's constraints, each round resizing and swapping the flavour of
cells on the failing paths, adding buffers where a load is too large,
repairing hold at both corners and routing the changed nets again. A change
of the RTL would need a report of a path that no change of cells and wires
can close, and would go in as a patch applied to a copy.

Compact outline
---------------

A cost-down derivative of the chip shrinks the core, and the scheduler's slot
with it. The compact outline is release 1.0's RTL and synthesized netlist at
850 MHz, laid out again in a die of at most 19,750 um2 that is still 1.5
times as tall as wide. It is a new base for later chips, so it also carries
spare cells for metal-only fixes. Release 1.0 and grade 7500 stay as they
are, and their layouts are rebuilt byte for byte. The derivative is release
1.2, built with ``make final-compact`` into ``build/compact/`` and signed off
with ``make signoff-compact``.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Budget
     - Release 1.0
     - Compact outline
     - Reason
   * - Clock, modes, uncertainty, derates, corners
     - 1176 ps in ``func``, 10 ns in ``shift``, 35 ps setup and 10 ps hold
       uncertainty, 5% OCV, setup at SS, hold also at FF
     - the same
     - the same core clock and tester
   * - Port budgets
     - ``disp_`` 530 ps, ``wb_`` 640 ps, ``iss_`` 470 ps outside, in each mode
     - the same
     - the neighbours' logic and wires do not change
   * - Macro power, IR drop, grid track share, SLVT share, layers
     - 2.0 and 1.0 mW, 3%, 30%, 25%, M1 to M7
     - the same
     - the same macros, supply and stack
   * - Issue rate and latency
     - 4,000 ops a 1,000 cycles, 6 cycles
     - the same
     - the same RTL
   * - Die
     - 127.602 x 191.430 um (24,427 um2), 46% at the floorplan
     - at most 19,750 um2, 1.5 : 1, 58% at the floorplan
     - the smaller slot in the cost-down core
   * - Ports, pin edges and pin order
     - as built
     - release 1.0's, held frozen; pin shapes and places are new
     - the chip keeps its connections to the block

Sizes
~~~~~

The utilization is counted as for release 1.0: every flop at its scan flop's
area, the taps, a buffer on each port but ``clk``, the macros, and now the
spare cells. The floorplan script sizes the die from that count.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - Cells, 8,529 flops at scan area
     - 8,638.5
   * - Port buffers
     - 126.2
   * - Macros
     - 1,753.5
   * - Spare cells, 54 groups of 1.41 um2
     - 76.4
   * - Taps, 3,316
     - 96.7

At 58% the core is 110.160 x 167.400 um (18,441 um2), and with release 1.0's
margin of 2.16 um the die is 114.480 x 171.720 um (19,658 um2, 80.5% of
release 1.0's). The spare cells take 0.9% of the standard-cell area. The
project's utilization check reads 57.97% on the floorplan (run 15).

The macro columns keep their shape. A port's band is 41.85 um tall, and its
two payload macros need 37.9 um with their halos, so the payload column
still stands in one piece, 8 x 16.8 um of macros in 167.4 um. The bank
column needs 4 x 28.0 um. The pins keep their edges and order and spread over
the shorter edges:

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins in each band
     - Pitch
   * - East, issue and writeback of one port
     - 306
     - 0.130 um, every two or three M4 tracks
   * - West, dispatch of one lane
     - 122, and ``disp_ready`` between lanes 1 and 2
     - 0.327 um, every six or seven M4 tracks
   * - South, scan, ``clk``, ``rst_n``
     - 19
     - pairs 2.0 um apart

Floorplan
~~~~~~~~~

The data flow and the topology are release 1.0's: dispatch along the west
edge, the queues and the arbiter in a group at the centre, the payload
column, the bank column, and the register cache with the operand selection in
the strip between the bank column and the east edge. The same scripts place
everything again by query in the new core.

The strip east of the bank column is sized from the logic that it holds, and
not as a share of the core width. The register cache, the operand selection,
the writeback registers and the east port registers are about a third of the
cells, 2,970 um2. At the placement density of 0.62 they need a strip 28.6 um
wide, which puts the payload column at 0.562 of the core width (0.64 in
release 1.0). Each region's density is reported at placement
(``make place-report-compact``) and budgeted as below.

.. list-table::
   :header-rows: 1

   * - Region
     - Width (um)
     - Budget
     - Placed (run 15)
   * - West of the macros: dispatch, status, queues, arbiter
     - 60.2
     - 0.62
     - 0.621 (6,250 um2 in 10,070 um2)
   * - Macro column, between and beside the macros
     - 21.4
     - 0.65
     - 0.644 (455 um2 in 706 um2)
   * - East strip: cache, operand selection, writeback, east ports
     - 28.6
     - 0.62
     - 0.614 (2,942 um2 in 4,793 um2)

The grid keeps its layers, widths, pitches and tie-down rule. Fed at the
edges, it drops about as much as release 1.0's, because the drop follows the
power and not the die's size (see "Static IR drop").

Spare cells
~~~~~~~~~~~

Spare groups stand on a grid of nine rows across the core and of columns in
each region beside the macro column: four in the west region and two in the
east strip. That gives 54 groups, 18.6 um apart in rows, 15.0 um apart in
the west and 14.3 um in the east, all within 20 um. The macro column holds no
group, since its few cells lie within 10 um of a group on either side. Each
group is placed and fixed before the logic (``flow/spares.tcl``), in two rows
at its grid point, and holds:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Connection
   * - ``NAND2x1``, ``NOR2x1``, ``INVx1``
     - two each
     - inputs tied low, output open
   * - ``BUFx2``, ``AOI22x1``, ``AO22x1``, ``XOR2x1``
     - one each
     - inputs tied low, output open
   * - ``SDFHx1`` scan flop
     - one
     - clock on the tree; D, SI and SE tied low; QN open
   * - ``TIELOx1``
     - two
     - each drives half of the group's inputs

All are of the RVT flavour. The kit has no 2:1 multiplexer, so the AO22 and
XOR2 stand in for one. The instances are named
``spare_ROW_COLUMN_KIND``, and their gates and tie nets are set
``dont_touch``, so that repair leaves them alone. The flop is not, because a
``dont_touch`` flop stops the clock tree builder.

A spare flop was kept only after the sign-off's ``structure``,
``constrained`` and ``equiv`` checks passed on a trial layout with it (run
15). Its clock joins the tree, which then needs 152 leaf buffers against 97
without spare flops. The scan stitch and the project's chain check leave out
every instance named ``spare_*``, so no spare flop enters a chain or counts
as missing from one. The project's spare cell check reads that every grid point
holds a full group of fixed cells, that every input is tied and every output
open, and that the flop's clock is on the tree. It runs in ``make
layout-checks-compact`` on the final layout and in CI on the placed one.

What the derivative keeps and changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative keeps the RTL, the synthesized netlist, the constraints, the
ports, the pin edges and the pin order, the clock and grid structure and
the flow's stages. It changes the outline, the macro places, the pin shapes
and places, and everything placed and routed, and it adds the spare cells.
The sign-off holds the ports and pin order frozen against release 1.0's final
layout. The abstract is new, with the same pin order, and the timing models
are its own.

Metal revision: dispatch throttle
---------------------------------

The cost-down chip caps its power when the package reaches its thermal limit,
and its power manager needs a way to slow the core without stopping it. The
metal revision adds a setting, the dispatch throttle, that limits how often
the block takes a group from rename. It is release 1.2's layout changed in
metal only: every cell, fill included, stays where it is, and the new logic
is made from the spare cells by wires and vias. It is release 1.3, built with
``make final-compact-eco`` into ``build/compact_eco/`` and signed off with
``make signoff-compact-eco``. Releases 1.0 and 1.2 and grade 7500 do not have
the throttle, and their layouts are rebuilt byte for byte.

Function
~~~~~~~~

Register 6 of the configuration packets holds the throttle value, two bits
taken from ``payload[5:4]``. It is written like the other settings, in lane
order, and holds from the cycle after the packet's D1 cycle. Reset sets it to
0 with the other settings.

A two-bit phase counter is 0 in every cycle that follows a cycle with
``rst_n`` = 0, and counts up by one, modulo 4, in every other cycle. Like the
``disp_ready`` flop, it is cleared from the pin and not from the registered
reset. The phase
of cycle *t* + 1 is the counter's value in cycle *t*. ``disp_ready`` is 1 in
cycle *t* + 1 if and only if

* ``rst_n`` was 1 in cycle *t*,
* every queue had at least three invalid entries at the start of cycle *t*,
  and
* the throttle value held in cycle *t* allows the phase of cycle *t* + 1.

.. list-table::
   :header-rows: 1

   * - Throttle value
     - Phases allowed
     - Groups taken in each aligned window of four cycles, at most
   * - 0
     - 0, 1, 2, 3
     - 4
   * - 1
     - 0, 1, 2
     - 3
   * - 2
     - 0, 2
     - 2
   * - 3
     - 0
     - 1

The counter is 0 in the first cycle with ``rst_n`` = 1, so the first cycle
after a reset in which ``disp_ready`` can be 1, the second with ``rst_n`` = 1,
has phase 0. Windows are aligned to that cycle. A group that rename offers in
a cycle with ``disp_ready`` = 0 waits on the link as before, so no op is
dropped or reordered. With the value 0 the block behaves cycle for cycle as
release 1.2, and the issue rate and latency of the specification hold. With
the value 3 and rename offering a group in every cycle, the block takes 250
groups in 1,000 cycles. A packet that changes the value is itself taken in
an allowed phase, and the new value governs ``disp_ready`` from the second
cycle after the packet's D1 cycle. No port is added: the chip's power manager
writes the setting through rename's configuration packets.

The throttle adds two flops for the value and two for the phase to the
dispatch unit, and one input to the ``disp_ready`` flop's D logic:

* the register-6 decode of each lane, from the lane's valid, kind and
  ``payload[3:0]`` flops,
* the lane-order selection of the two value bits and their hold,
* the synchronous reset of the value from the registered reset,
* the phase counter and its clear from the reset pin,
* the allow function of the value and the phase, ANDed into the present D
  net of ``disp_ready``.

Why metal only
~~~~~~~~~~~~~~

The cost-down chip reuses release 1.2's base layers, so the throttle must be
made from cells that the layout already holds. The spare groups of the
compact outline hold the kinds that the logic needs, and the two spare
columns nearest the west edge hold 18 groups beside the dispatch registers
and ``disp_ready``. The paths are one cycle long, from the lane, throttle and
phase flops to the throttle, phase and ``disp_ready`` flops, with up to about
90 um of wire against the 1176 ps clock.

The patch
~~~~~~~~~

No tool computes the patch. The ECO stage (``flow/throttle_eco.tcl``) takes
the cones from a synthesis of the patched RTL that may use the spare kinds
alone and keeps the allow signal as a net of its own. It copies the fan-in
cones of the four new flops and of the allow net (``scripts/eco_cones.py``),
with buffers and inverter pairs left out, and ANDs the allow net into the
present D net of ``disp_ready`` with a NAND2 and an inverter. The rest of
``disp_ready``'s cone, the room logic, stays as it is. Each gate takes the
free spare of its kind nearest to the cells that it joins, in order from the
flops that feed it, and its inputs move from the tie nets to the logic. The
four spare flops nearest ``disp_ready`` become the new registers. They keep
their spare names (``spare_ROW_COLUMN_flop``), because the equivalence check
pairs them with the synthesis's registers without a rename, so the frozen
check needs no exception.

.. list-table::
   :header-rows: 1

   * - Cell
     - Used
     - Free after the patch
     - Function
   * - ``SDFHx1``
     - 4
     - 50
     - throttle and phase flops
   * - ``NOR2x1``
     - 26
     - 82
     - decode, lane-order selection, phase counter, allow
   * - ``INVx1``
     - 26
     - 82
     - true values of the lane flops' inverted outputs, the AND
   * - ``NAND2x1``
     - 15
     - 93
     - decode, phase counter, the AND
   * - ``AO22x1``
     - 7
     - 47
     - lane-order selection, hold and phase counter
   * - ``BUFx2``, ``AOI22x1``, ``XOR2x1``
     - 0
     - 54 each
     -

The patch takes 78 spares in all, from 19 groups: 17 in rows 0 to 6 of the west
region and two in the east strip. Only the nets whose pins change are routed
again (148 in run 19). The ECO stage prints each used spare with what it does
and each net routed again, and writes them beside its database
(``used_spares.tsv``, ``rerouted.txt``).

Scan
~~~~

The four new flops join one scan chain by metal, so the block keeps full
scan. They enter the chain link nearest to them: the link's scan input moves
to the last new flop, and the first new flop takes the net that the link's
flop had. Their scan enables move from the tie nets to the link's scan-enable
net. In run 19 the chain runs through the flops of ``throttle[0]``,
``phase[0]``, ``phase[1]`` and ``throttle[1]`` and then on to the queue flop
that the link fed, so chain 4 grows by four flops. The project's chain checks
count used spares as members of the chains and leave the free ones out. Each spare flop has its own leaf buffer on the
clock tree, and no cell can be added, so hold on the new short paths is
timed at the fast corner before any spare buffer is taken as delay. In run
19 the least hold slack on a new path was 16.7 ps (the chain link into
``throttle[0]``), and the phase counter's feedback had 78 ps, so no buffer
was needed.

What the revision keeps
~~~~~~~~~~~~~~~~~~~~~~~

The revision keeps release 1.2's cells, fill, clock tree, ports, pins, pin
order, outline and abstract. The sign-off holds them frozen against release
1.2's final layout. The throttle's RTL and bench changes are patches in
``eco/``, which make applies to copies of ``rtl/`` and ``tb/`` in
``build/compact_eco/``, so ``rtl/`` and ``tb/`` stay as releases 1.0 to 1.2
built them. The equivalence check compares the revision's layout with the
synthesis of the patched RTL, and the RTL check with the patched RTL.

Power recovery of the compact outline
-------------------------------------

The cost-down chip's next base-layer spin takes the block with release 1.3's
function, the dispatch throttle included, in its base layers, and asks for 5%
less power in the same slot. The power recovery level is laid out anew on the
compact floorplan from a synthesis of the throttle's RTL with a power patch on
top. It must draw at most 40.2 mW on the workload, against release 1.3's
42.38 mW, and keep every other limit of release 1.3. It is release 1.4, built
with ``make final-compact-lp`` into ``build/compact_lp/`` and signed off with
``make signoff-compact-lp``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

The breakdown below is release 1.3's, from the sign-off's power figures and
its power of each instance on the workload (run 20's build, summed by
``scripts/power_breakdown.py`` in run 22). The macros draw 17.97 mW, of which
16.0 mW are the estimates that the limits give and 1.55 mW the macro views'
leakage, so the 2.18 mW must come from the 24.41 mW of the cells, 8.9% of it.

.. list-table::
   :header-rows: 1

   * - Class of cell
     - Cells
     - Power (mW)
   * - Flops
     - 8,583
     - 8.42
   * - Repair and port buffers
     - 14,741
     - 6.01
   * - Logic
     - 46,053
     - 4.78
   * - Clock tree buffers
     - 665
     - 3.83
   * - Hold buffers
     - 4,826
     - 1.21
   * - Clock gates
     - 96
     - 0.15
   * - Macros, less the estimates
     - 12
     - 1.97

A flop on the free clock draws about 1.03 uW on the workload, whether its
value changes or not, and a flop behind a gate that is mostly shut draws about
a fifth of that. The register groups that are clocked in every cycle but
change in few are the idle entries' state of each queue and the status
table.

.. list-table::
   :header-rows: 1

   * - Register group
     - Flops
     - Power (mW)
     - Clock edges a cycle
     - Value changes a cycle
   * - Queue entries' ``slot_q``
     - 512
     - 0.54
     - 1.00
     - 0.014
   * - Queue age order ``age_order``
     - 480
     - 0.50
     - 0.98
     - 0.016
   * - Queue entries' ``age_q``
     - 384
     - 0.43
     - 1.00
     - 0.041
   * - Status table ``ready``
     - 256
     - 0.29
     - 1.00
     - 0.031
   * - Queue entries' ``holdoff_q``
     - 256
     - 0.26
     - 1.00
     - 0.000
   * - Queue entries' ``need_q`` and ``cached_q``
     - 256
     - 0.28
     - 1.00
     - 0.023
   * - Queue entries' ``inflight_q``
     - 64
     - 0.08
     - 1.00
     - 0.123
   * - Queues' two-read register ``held``
     - 64
     - 0.07
     - 1.00
     - 0.000

An entry is valid in 15% of the cycles on the workload, and entries 10 and 11
of each queue are never allocated. The age order changes rarely too, but a bit
changes when either of its two entries is allocated, and each queue allocates
in almost every cycle, so no gate over a group of its bits would be shut
often. It stays behind the queue's gate.

Levers and budgets
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Lever
     - Budget (mW)
     - Figure that justified it
   * - Idle entries' state behind a gate for each entry, less the gates
     - 1.2
     - 1.47 mW in the 1,472 flops of the six fields, valid 15% of the time
   * - Status table in groups of eight words, less the gates
     - 0.15
     - 0.29 mW; a group is written in about a quarter of the cycles
   * - Two-read register behind a gate
     - 0.06
     - 0.07 mW; it loads only when an op reads one bank twice
   * - Clock tree: registers placed by their gates, fewer and smaller leaf
       buffers at a slew aim under the limit
     - 0.6
     - 3.83 mW in 665 tree buffers; 27.5 ps of clock-pin slew against 60
   * - Capacitance: power-priced placement and repair, setup slack beyond the
       margin given back as smaller cells, fewer hold buffers
     - 0.6
     - 6.01 mW in repair buffers and 1.21 mW in hold buffers; setup slack
       +58.5 ps at SS
   * - Sum
     - 2.61
     - the 2.18 mW needed, with 0.43 mW of margin

The new gates each draw about 3 uW (their clock pins toggle every cycle), so
about 0.3 mW of the first three levers' flop power goes to the 100 new gates
and to their enable logic.

New clock gates
~~~~~~~~~~~~~~~

Every new gate is an instance of the block's clock gate wrapper, with
``scan_en`` as its test enable, so the block keeps full scan and no flop is
added. Each enable includes every event that changes its registers.

.. list-table::
   :header-rows: 1

   * - Gate
     - Count
     - Registers
     - Enable
   * - ``g_port[p].u_queue.g_entry[i].u_state_gate``
     - 64
     - ``inflight_q``, ``holdoff_q``, ``age_q``, ``cached_q``, ``slot_q``,
       ``need_q`` of entry *i* (23 flops)
     - ``alloc_onehot[i] || valid_q``
   * - ``u_status.g_bank[b].g_group[g].u_group_gate``
     - 32
     - ready bits of words 8 *g* to 8 *g* + 7 of bank *b*
     - ``!rst_n``, or a clear or a set of bank *b* whose word is in the group
   * - ``g_port[p].u_queue.u_held_gate``
     - 4
     - ``held``
     - ``enter_hold``

An entry's six fields change only while it is valid or when it is allocated.
Allocation writes all of them, and nothing reads them while the entry is
invalid, because every use is qualified by the valid bit. The valid bit itself
is reset, so it stays on the free clock. The six fields have no reset, so no
reset event is lost behind the gate. The status table's bits are set by the
registered reset, which opens every group's gate, so the reset still sets
every bit. ``held`` loaded only on ``enter_hold`` before, and has no reset.
The settings and the throttle stay on the free clock.

Age-out mend and edge-fed grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The level also carries two mends that releases 1.0 to 1.3 lack.
``eco/ageout_rtl.patch``, applied after the power patch, makes the pick
compare a port's age-out count with the limit of its own cycle, and lets the
count go on while the oldest waits, up to 15, as section "Pick" states. The
compare of two 4-bit flops now sits in front of the choice between the two
candidates, in the select loop (timed by ``scripts/ageout_timing.tcl``).
``eco/ageout_bench.patch`` adds the test that fails without the mend (see the
verification plan).

The level's grid is sized for the feed at the edges (see "Static IR drop"):
M6 and M7 straps of 0.544 um every 5.12 um for each net, VDD and VSS
alternating every 2.56 um, run out to the die's edges, with the rails tied
under every M7 strap and the core's tie straps reaching the rows beside the
bank macros. Both layers' straps are supply pins.

What the level keeps
~~~~~~~~~~~~~~~~~~~~

The level keeps release 1.3's function apart from the age-out mend, its
ports, signal pins, pin order, outline and every limit, and the compact
floorplan and spare groups as release 1.2 builds them, all free. The
sign-off holds the ports, pins, pin order and outline frozen against release
1.3's final layout. Cells, clock tree, grid, wires and the abstract's supply
pins are new. The patches are applied by make after the throttle's patches to
copies of ``rtl/`` and ``tb/`` in ``build/compact_lp/``. The equivalence and
RTL checks compare the layout with the patched RTL, so a port comparison runs
it beside the throttle-patched RTL with the age-out mend from reset and
compares every output in every cycle (see the verification plan).
