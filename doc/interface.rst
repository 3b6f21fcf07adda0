Daylesford-ISQ interface
========================

This is what the block ``isq`` shows at its ports and registers. The behaviour
behind it is in the *Daylesford-ISQ specification*; cycle numbers and stage
names (D0, D1, S, R, X, E, W0, W1) are the specification's. Every output is
driven from a flip-flop, and every input is captured in a flip-flop before it is
used, except ``rst_n``, which also gates the D inputs of the ``disp_ready``,
``iss_valid``, W0 valid and ``wb_reserve`` flops.

Ports
-----

Lane and port vectors are packed, lane or port *k* in bits ``[k*W +: W]`` of a
field of width *W*.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``disp_valid``
     - in
     - 4
     - Lane holds a micro-op or a configuration packet
   * - ``disp_ready``
     - out
     - 1
     - The whole group is accepted in this cycle
   * - ``disp_kind``
     - in
     - 4
     - 0 micro-op, 1 configuration packet
   * - ``disp_src0_tag``, ``disp_src1_tag``
     - in
     - 4 x 8
     - Source registers
   * - ``disp_src0_valid``, ``disp_src1_valid``
     - in
     - 4
     - Source is used
   * - ``disp_dst_tag``
     - in
     - 4 x 8
     - Destination register; bits 7:6 name its bank and so its port
   * - ``disp_dst_valid``
     - in
     - 4
     - Op writes a register
   * - ``disp_long``
     - in
     - 4
     - Result latency is not one cycle
   * - ``disp_payload``
     - in
     - 4 x 92
     - Opaque to the scheduler, returned on ``iss_payload``; for a packet,
       register number in bits 3:0 and value in bits 19:4
   * - ``iss_valid``
     - out
     - 4
     - An op issues on this port
   * - ``iss_dst_tag``, ``iss_dst_valid``
     - out
     - 4 x 8, 4
     - Destination of the issued op, as dispatched
   * - ``iss_payload``
     - out
     - 4 x 92
     - Payload of the issued op, as dispatched
   * - ``iss_src0_data``, ``iss_src1_data``
     - out
     - 4 x 64
     - Operand value; 0 for an unused source; the bypass code when ``fwd`` is 1
   * - ``iss_src0_fwd``, ``iss_src1_fwd``
     - out
     - 4
     - Operand comes from the ALU bypass network
   * - ``wb_valid``
     - in
     - 4
     - A result returns on this port
   * - ``wb_tag``, ``wb_data``
     - in
     - 4 x 8, 4 x 64
     - Result register (in bank *p* for port *p*) and value
   * - ``wb_reserve``
     - in
     - 4
     - A long op's result will return on ``wb_p`` five cycles later
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Scan chain *i* runs from ``scan_in[i]`` to ``scan_out[i]``
   * - ``clk``
     - in
     - 1
     - Clock, 1176 ps in mode ``func``, 10 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, synchronous, at least two cycles

While ``iss_valid[p]`` is 0, the other ``iss_`` outputs of port *p* keep the
values of the last op issued on that port, and are undefined before the first
issue after a reset.

Bypass code
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits of ``iss_srcN_data``
     - Value when ``iss_srcN_fwd`` is 1
   * - 1:0
     - Port on which the producer issued
   * - 2
     - 0: producer issued one cycle earlier; 1: two cycles earlier
   * - 63:3
     - 0

Handshakes
----------

Dispatch
  A group is transferred in each cycle in which ``disp_ready`` is 1 and at
  least one ``disp_valid`` bit is 1. ``disp_ready`` comes from a flop. It is 1
  in cycle *t* + 1 if and only if ``rst_n`` was 1 in cycle *t* and every queue
  had at least three invalid entries at the start of cycle *t*. Each queue has
  16 entries (``QUEUE_DEPTH``). Three entries cover the
  groups in D1 in cycles *t*, *t* + 1 and *t* + 2. Rename keeps at most one op
  with a destination for each port in a group, sends a configuration packet in
  a group of its own, and follows the reuse rule of the specification.

Dispatch throttle (releases 1.3, 1.3.1 and 1.4)
  A two-bit phase counter is 0 in every cycle that follows a cycle with
  ``rst_n`` = 0 and counts up by one, modulo 4, in every other cycle. The
  phase of cycle *t* + 1 is the counter's value in cycle *t*. In releases 1.3,
  1.3.1 and 1.4, ``disp_ready`` is 1 in cycle *t* + 1 if and only if the two conditions
  above hold and the throttle value held in cycle *t* allows the phase of
  cycle *t* + 1 (register 6). The first cycle in which ``disp_ready`` can be
  1 after a reset has phase 0.

Issue
  ``iss_valid[p]`` = 1 in cycle *T* issues one op on port *p*. There is no
  ready. An op issues exactly once. ``iss_valid`` is 0 from the second cycle
  of a reset to the second cycle after it (*r* + 1 to *r* + *L* + 1 in the
  reset cases below), so the only ops that the cluster sees
  in a reset are those issued in its first cycle, which count as issued before
  the reset.

Writeback
  ``wb_valid[p]`` = 1 in cycle *w* returns a result, which the block always
  takes unless ``rst_n`` is 0 in cycle *w*. The tag's bank is *p*. The result
  of a one-cycle op issued on port *p* in cycle *T* returns in cycle *T* + 1; a
  long op's result returns in cycle *t* + 5 after ``wb_reserve[p]`` = 1 in
  cycle *t*. A register read by an op selected in or after cycle *w* + 1 sees
  the value. The cluster drops the result of every op issued in or before the
  first cycle of a reset.

Reservation
  ``wb_reserve[p]`` = 1 in cycle *t* keeps port *p* from issuing a one-cycle op
  in cycle *t* + 4. Long ops and ops without a destination may still issue.

Settings
--------

Configuration packets write these registers. A register number not listed, and
value bits above a register's width, are ignored. Each value holds from the
cycle after the packet's D1 cycle.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 10 56

   * - Number
     - Register
     - Width
     - Reset
     - Values
   * - 0
     - steering mode
     - 1
     - 0
     - 0 lane order, 1 lowest occupancy
   * - 1
     - pick preference
     - 1
     - 0
     - 0 cached first, 1 oldest first
   * - 2
     - insertion policy
     - 2
     - 0
     - 0 all results, 1 none, 2 results with a waiting consumer, 3 as 1
   * - 3
     - replacement policy
     - 1
     - 0
     - 0 least recently used, 1 first in first out
   * - 4
     - replay hold-off
     - 4
     - 2
     - Cycles that a cancelled op waits before it can be selected again
   * - 5
     - age-out limit
     - 4
     - 8
     - Age-out limit under *cached first*: the number of cycles with a
       candidate in which the oldest candidate is not selected, refusals of
       its bank included, after which the port picks as under *oldest
       first*; 0 turns the age-out off
   * - 6
     - dispatch throttle
     - 2
     - 0
     - Phases in which ``disp_ready`` may be 1: 0 all, 1 phases 0 to 2, 2
       phases 0 and 2, 3 phase 0 alone. Releases 1.3, 1.3.1 and 1.4 only.

Register 6 exists only in releases 1.3 and 1.3.1, the metal revision of the
compact outline and its age-out fix, and in release 1.4, its power recovery.
Releases 1.0, 1.1 and 1.2 and their age-out fixes ignore it like any number
not listed. In releases 1.3, 1.3.1 and 1.4 the dispatch handshake has one
more condition, given below. Release 1.4 has release 1.3.1's ports, settings
and handshakes, and behaves as release 1.3.1 cycle for cycle: its new clock
gates hold only state that no port shows, and a comparison of the two RTL
copies at every output in every cycle checks that (see the verification
plan).

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Case
     - Outcome
   * - Two ops on one bank read
     - The port of higher priority under the rotating pointer is granted. The
       other op is not selected and stays a candidate. Which op goes first
       follows the pointer only.
   * - Two sources of one op in one bank
     - Read in two cycles, source 0 first, with the bank reserved for the port
       in the second and later cycles. The op issues one cycle later than with
       one read, and its dependents count from the second cycle. Two sources
       with the same tag are read once.
   * - A two-read op and a reservation
     - If the registered ``wb_reserve[p]`` is 1 in the second cycle of a
       one-cycle two-read op, the op waits, keeping its first operand and the
       bank, and is selected in the first cycle without a reservation.
   * - Bank read and write of one word on one edge
     - Does not occur under the reuse rule. The bank macros return the old
       word.
   * - Payload write and read of one entry
     - Does not occur: an entry written at the end of D1 is read no earlier
       than the end of the next cycle but one, and an entry freed in R is
       written no earlier than the next cycle's end.
   * - Writeback of a tag that the cache holds
     - The entry is overwritten in place when the insertion policy takes the
       result, and invalidated otherwise. The cache never holds two entries
       of one tag.
   * - Dispatch of a destination that the cache still holds
     - The old entry stays until the destination's writeback replaces or
       invalidates it. Sources dispatched after the destination find it not
       ready and never take that entry as cached.
   * - Eviction in the cycle of a stage-R read of that slot
     - The read sees the old contents and hits.
   * - Eviction between select and stage R
     - The read misses, the op is cancelled, the source's cached bit is
       cleared, and the op replays with a bank read.
   * - D1 lookup of a slot that this cycle's W1 frees
     - The source is written as not cached.
   * - D1 lookup of a tag that this cycle's W1 inserts
     - The source is written as ready, *A* = 5, cached in the new slot.
   * - Status clear at D1 and set at W1 of one tag in one cycle
     - The clear wins.
   * - Configuration packet in mid-traffic
     - Ops already in a queue stay on their port. Picks, cache insertions,
       replacement, hold-off and steering from the cycle after the packet's D1
       cycle follow the new value.
   * - ``wb_reserve[p]`` and one-cycle returns
     - No one-cycle op issues on port *p* in cycle *t* + 4, so ``wb_p`` carries
       only the long result in cycle *t* + 5. Reservations in consecutive
       cycles block consecutive issue cycles.
   * - Kill and dispatch in one cycle
     - A source whose producer's select is killed in the D1 cycle, or whose
       latest select in the history was killed, is written as waiting.

Reset cases
-----------

The reset is *L* >= 2 cycles of ``rst_n`` = 0, cycles *r* to *r* + *L* - 1.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``disp_ready`` before reset
     - A group offered in cycle *r* - 1 with ``disp_ready`` = 1 is taken, and
       is lost in the reset.
   * - Dispatch during reset
     - ``disp_ready`` is 0 from cycle *r* + 1 to cycle *r* + *L*. In cycle
       *r* it shows the value computed before the reset, and a group taken in
       cycle *r* is lost.
   * - First cycle after reset, *r* + *L*
     - ``disp_ready`` is 0, so a group offered then waits and is taken in
       cycle *r* + *L* + 1.
   * - Issue during reset
     - ``iss_valid`` is 0 from cycle *r* + 1 to *r* + *L* + 1. An op selected
       before the reset never issues after it.
   * - Writeback during reset
     - Dropped. A writeback in cycle *r* + *L* is taken. The cluster drops the
       result of every op issued in or before the first cycle of a reset.
   * - Reservation during reset
     - Dropped. A reservation in cycle *r* + *L* blocks cycle *r* + *L* + 4.
   * - State after reset
     - Queues empty, every status bit set, cache invalid, settings at reset
       values, age-out counts 0, arbiter pointer at port 0. Register values written before the
       reset stay in the banks, but rename treats every register as undefined
       until it is written again.
