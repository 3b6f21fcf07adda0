Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it, and a second set of cases was found later by reading the plan and
the requirements. Each row gives the failing case against the plan as it then
stood, its severity, the fix now in the specification, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=NAME``); the case
names inside a run are the bench's own labels, printed as it runs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A consumer dispatched one to four cycles after its one-cycle producer's
       select read "not ready" and waited for W1, or never woke.
     - high
     - D1 compares each source with this cycle's select, kill and W1
       broadcasts and a four-cycle select and kill history, and starts the
       same age count; W1 wakes every waiting source.
     - ``directed_a`` (dependent_arrival: consumers 1 to 8 cycles after the
       producer, same-group and long producers, issue cycle and operand
       checked exactly); ``workload`` continuously
   * - R2
     - A two-read op broadcast its tag at the first grant but issued a cycle
       later, so its dependents took a wrong operand path; the arbiter could
       take the bank away in the second cycle.
     - high
     - The bank is reserved from a flop in the second cycle; the op counts as
       selected there and broadcasts then, and nothing in the first cycle.
     - ``directed_a`` (same_bank_pair: a rival for the bank in the second cycle
       and a one-cycle dependent on another port); pipeline model
   * - R3
     - A long op's result could meet a one-cycle return on its writeback port.
     - high
     - ``wb_reserve[p]`` in cycle *t* keeps port *p* from issuing a one-cycle
       op in *t* + 4.
     - ``directed_b`` (reserve_stream); every run checks that no writeback
       slot is used twice
   * - R4
     - D1 took a source as cached in a slot that W1 chose as victim in the same
       cycle, and the op replayed without end.
     - high
     - D1 snoops W1's victims, insertions and invalidations; a miss in R
       clears the source's cached bit, so the replay reads the bank.
     - ``directed_b`` (victim_stream: FIFO with four writebacks a cycle, D1
       against the freeing W1, a bound on replays); ``config``
       (replay_holdoffs); message model
   * - R5
     - The reuse rule held at once for a value with no readers, so a dead long
       op's late writeback overwrote a reused tag; long ops across a reset
       returned on reusable tags.
     - medium
     - A register is a destination again only after its previous writer's W1
       and every reader's issue; results of ops issued before a reset are
       dropped; a clear at D1 wins over a set at W1.
     - ``directed_c`` (dead_long_reuse, long_across_reset); the bench's rename
       model asserts the rule on all traffic
   * - R6
     - With the reset registered once, ``disp_ready`` and ``iss_valid`` were
       still 1 in the internal reset, a writeback in the first cycle after
       reset was lost, and gated entries kept their valid bits.
     - medium
     - ``disp_ready``, ``iss_valid``, W0 valid and ``wb_reserve`` flops are
       gated by the pin; valid and ready state runs on the free clock; the
       minimum reset is two cycles.
     - ``directed_c`` (reset_cases: transfers offered in the cycle before, the
       first and last cycle of reset and the first after); ``reset`` runs from
       random start states
   * - R7
     - The S stage in strict series came to about 1,190 ps against 1,141 ps.
     - high
     - The broadcast tag is chosen before the grant; the compare runs beside
       the arbiter; bank-request bits in flops; SLVT on the loop within the
       25% cap.
     - Placed timing at the slow corner, in runs/
   * - R8
     - The kit's LEF continues above M9 with V9 and Pad, and its vias name M8,
       M9 and Pad.
     - high
     - The stack script removes V7, M8, V8, M9, V9 and Pad with every via and
       via rule that names them, and reads the result back.
     - ``make check-stack-selftest``; the GDS layer check
   * - R9
     - Via stacks from the M1 rails to every M7 strap would block about half of
       M6.
     - medium
     - Rails are tied down under every second M7 strap of each net only; the
       track-share check counts via-stack metal.
     - The grid track-share check (M6 9.8%, M7 16.2% in run 01)
   * - R10
     - The core sized from the synthesized netlist grew about five points with
       scan flops, taps and port buffers.
     - medium
     - Utilization counts every flop at its scan flop's area, taps, port
       buffers and macros.
     - The floorplan check in CI (45.9% in run 01)
   * - R11
     - Operand muxes in each port's band made about 640 nets cross each band
       boundary.
     - medium
     - Operand selection for all ports sits beside the cache and banks.
     - The global-route congestion map (no overflow in run 01)
   * - R12
     - The macro Liberty views add about 4.6 mW of clock energy a macro to the
       requirement's estimates.
     - medium
     - The IR analysis rests on 2.0 mW a bank and 1.0 mW a payload macro.
     - The power and IR report of the sign-off run

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - An operand marked for the ALU bypass did not say which of eight recent
       results to take.
     - high
     - When ``iss_srcN_fwd`` is 1, bits 2:0 of the data give the producer's
       port and whether it issued one or two cycles earlier.
     - ``directed_a`` (bypass codes for every port pair); every run decodes
       the code and checks the value
   * - S2
     - A one-cycle two-read op whose second cycle met a registered reservation
       was forced to issue into the reserved writeback slot.
     - high
     - The op waits in that cycle, keeping its first operand and the bank, and
       retries.
     - ``directed_a`` (same_bank_reserve, with one and two reservations)
   * - S3
     - Ready bits had no state after reset, so a read of a register that rename
       maps at reset waited for a writeback that never came.
     - high
     - Reset sets every status bit and invalidates the cache; values are
       undefined until written.
     - ``directed_c`` (a never-written register read after a mid-traffic reset
       issues five cycles after transfer)
   * - S4
     - Age-matrix rows clocked only at their own allocation left two ops each
       marked older than the other, and the port stopped.
     - high
     - The age matrix sits behind one gate for each queue that opens on any
       allocation, and allocation writes both the row and the column.
     - ``directed_b`` (age_order: eight ops woken by one result issue in
       dispatch order after entries were freed and reallocated)

Protocol models
---------------

The Murphi models (``make model``) were run on the specification before the
queue, cache and operand RTL was final. Each counterexample is a row.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A dependent in the same dispatch group as its producer found the
       register's status bit still set and took the old value from the
       cache.
     - high
     - A source that names the destination of an earlier lane of its group
       waits for its producer's select.
     - Both models; ``directed_a`` (same-group dependent with a stale cache
       entry)
   * - M2
     - A port that kept starting two-read ops on one bank reserved it in every
       cycle in which another port had the top priority, and starved that
       port.
     - high
     - A port refused by another port's reservation takes the top priority in
       the next cycle.
     - Pipeline model; ``directed_b`` (two-read streams against a reader of
       the same bank, for each pair of ports)
   * - M3
     - A consumer dispatched four cycles after its producer's select was
       written as cached on the register's previous value.
     - medium
     - A source found in the select history is never cached.
     - Pipeline model; ``directed_a`` (history hit with a stale cache entry)

Review of the IR feed model
---------------------------

After the first routed runs, the change from a feed at the strap ends to a
feed over the block's M7 supply pins was worked through against the
requirements and the landed grid.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Nothing lies above M7 in the block, so no metal of the block reaches an
       M7 strap between its ends. The pin feed holds only if the chip lands
       its supply along the straps.
     - high
     - Adopted later. Every level's sign-off feeds the block only at the
       outer ends of its M6 and M7 straps (``signoff/feed/``). Releases 1.0
       to 1.3 miss 3% there and are listed in ``signoff/pending``, and
       release 1.4's grid is sized for that feed.
     - Run 25 (each release's drop at the edge feed), run 26
   * - F2
     - The estimate that a feed at the strap ends cannot meet 3% left out M6
       and took 15% of metal per net, where a 0.544 um strap blocks 0.709 um
       of tracks and the 30% share allows 11.5%. The plan also said that the
       straps could widen, but the kit's M7 width table ends at 0.544 um.
     - high
     - The specification (section "Static IR drop") gives the drop along the
       straps for M6 and M7 fed on all four edges, and the measured drop of
       each grid at that feed.
     - Run 25 (release 1.3's grid and release 1.4's trial grids)
   * - F3
     - The same metal reads 16.2% with the strap-end feed and much less with
       the pin feed, so the change of feed could read as an eased target.
     - high
     - The 3% stays as it was, and the feed is now the edge feed (F1).
     - Run 25
   * - F4
     - The patience of the constraint audit rested on a run time that no run
       had measured (about 8 s a port in one note, 90 minutes a mode in
       another).
     - medium
     - One mode was timed at a large patience, and the patience set with
       margin over the measured time.
     - Run 09
   * - F5
     - The DRC fix would be judged on the sign-off's sample of windows, where
       six markers stand for about thirty on the die, and a denser tie-down
       adds rail stacks.
     - medium
     - The rail via is corrected in its definition, so that every stack is
       built alike, before the tie pitch changed. After the change, three
       draws of 52 of the 260 sign-off windows each found no
       marker. The flow's deck on the whole die did not finish (stopped at
       20 GB after 88 minutes), so no whole-die run covers it.
     - Run 08 (three draws of 52 windows); the whole-die run is still open

Review of speed grade 7500
--------------------------

The plan of speed grade 7500 was read against the requirements, its proposed
limits and release 1.0's sign-off reports, and its budgets were worked again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan took the 51 ps by which the worst path's launch clock
       trails its capture clock as skew that the tree could give back. At the slow corner its launch register's clock
       arrives at 235.5 ps and its capture register's at 221.8 ps, so only
       13.7 ps is skew; the rest is the 5% derate on the branches that the
       two clocks do not share. Balancing the tree would leave the path near
       -37 ps.
     - high
     - Balancing is a minor lever. The time comes from the data path, whose
       LVT and RVT cells and launch flop a Vt and sizing repair can take.
     - Run 11 (launch and capture arrivals by class); run 12 (the grade's
       layout after the repair)
   * - G2
     - The plan treated the shortfall as one path. About 900 endpoints fail,
       led by wake flops, cache tags and age flops, and the review counted
       about 720 that still fail with every endpoint's positive skew given
       back, a figure that no run here repeats. Skew at the slot flops
       cannot help alone, since the short paths into the need and cached
       flops start at slot flops that fail themselves.
     - high
     - The grade is closed by attempts chosen from the measured endpoint
       classes: a Vt and sizing repair of the routed database first, then
       placement or synthesis again at the grade's clock if that misses.
     - Run 11 (1,287 failing endpoints in the flow's timing, by class); run 12
       (none left)
   * - G3
     - The plan scaled the interface budgets with the period (481, 581 and
       427 ps). The delays outside come from rename, the execution cluster and
       the wire to the distant ALUs, which do not shrink with the clock, so
       scaling handed 43 to 59 ps of the neighbours' time to the block.
     - medium
     - The grade keeps 530, 640 and 470 ps, in the specification and in the
       grade's limits, and the block's side of each port path shrinks.
     - Run 12 (the grade's sign-off port budgets)

Review of the compact outline
-----------------------------

The plan of the compact outline was read against the requirements, release
1.0's floorplan, grid and pin scripts, its run records and the sign-off's
rules, and its budgets were worked again.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - With the payload column at 0.64 of the core width, as in release 1.0,
       the compact core leaves a strip of 20.1 x 167.6 um east of the
       macros. The cache, operand selection, writeback and east port
       registers (about 2,970 um2) would fill it to 88% at placement and
       past 100% after repair, and push cache paths west across the macro
       columns.
     - high
     - The strip is sized from its logic at the placement density (28.6 um,
       the payload column at 0.562 of the width), and each region's density
       is budgeted and reported at placement.
     - Run 15 (densities of 0.621, 0.644 and 0.614 in the west region, the
       macro column and the strip at placement)
   * - C2
     - The scan stitch takes every scan flop, so 54 spare flops would enter
       the chains with tied inputs. Left out, the chain check would count 54
       scan flops missing from the chains.
     - high
     - The stitch and the chain checks of the floorplan and of the final
       netlist leave out every instance named ``spare_*``.
     - Run 15 (floorplan check: 8,529 of 8,529 scan flops in eight chains);
       runs 16 and 17 (scan shift simulation of the final netlist)
   * - C3
     - A spare flop with its clock tied off leaves an unclocked register and
       an unconstrained endpoint for each group, which the sign-off's
       ``constrained`` check fails with no allow list to cover them.
     - medium
     - A spare flop joins the groups only with its clock on the tree, and only
       if ``structure``, ``constrained`` and ``equiv`` pass on a trial layout.
     - Run 15 (trial layout with spare flops); run 17 (whole sign-off of the
       final layout, ``constrained`` among its passed checks)
   * - C4
     - The kit has no 2:1 multiplexer among its RVT cells, so the group as
       first listed could not be built.
     - medium
     - The group holds an AO22 and an XOR2 beside the AOI22.
     - The spare cell check on the final layout (runs 16 and 17), and its self-test
       on two bad copies of the placed layout

Review of the metal revision
----------------------------

The plan of the metal revision was read against the requirements, the
dispatch RTL, the bench, the compact outline's spare cell, scan and sign-off
files, its run records and the sign-off's rules, and the existing bench was
run on the present RTL. No layout was at hand, so hold at the fast corner on
the new short paths was left to the ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Rename writes registers 6 to 15 in a tenth of its configuration
       packets, so on the new level random seeds 1 and 3, ``config`` and
       ``reset`` seed 4 write a throttle value and then see ``disp_ready`` at
       0 in most cycles. The reference model reads each 0 as a full queue and
       stops with "disp_ready fits no queue depth". Four of the ten runs
       fail, and with them gate simulation, coverage and mutants.
     - high
     - On this level the reference model tracks register 6 and the phase,
       checks ``disp_ready`` exactly, and infers the depth only in allowed
       phases. The phase is cleared from the reset pin, as ``disp_ready``
       is, so phase 0 is the first cycle that can take a group. Rename's draw
       stays as it is.
     - The level's bench, coverage and mutants on the patched RTL (run 19:
       all twelve runs pass, the four named ones failed before the bench
       patch), and its gate simulation in the whole sign-off (run 20)
   * - E2
     - A define in the package and a parameter in the dispatch unit would
       change files that releases 1.0 to 1.2 synthesize, and a changed
       reference model would fail the lock check on every level.
     - medium
     - ``rtl/`` and ``tb/`` stay as they are. The throttle's RTL and bench
       changes are patches in ``eco/``, applied by make to copies in
       ``build/compact_eco/`` and named by ``design_compact_eco.json``.
     - The lock check of every level, and release 1.2's final DEF rebuilt
       byte for byte from a clean checkout (run 20)
   * - E3
     - Copying the whole fan-in cone of ``disp_ready`` would copy its room
       logic too: four occupancy compares and their AND, about 15 to 20
       gates more, under new names, and would leave the old room logic
       driving nothing.
     - low
     - The allow signal is a net of its own, which the spare-kind synthesis
       keeps, and it is ANDed into the present D net of ``disp_ready``.
       Whole cones are copied only for the four new flops and the allow net.
     - ``equiv``, ``rtl`` and ``frozen`` (runs 19 and 20), and the ECO
       stage's list of used spares (run 19: 78 spares, no room logic among
       them)
   * - E4
     - Not checked by the review: hold at the fast corner on the phase
       counter's feedback and the new chain links, since each spare flop has
       its own leaf buffer and no cell can be added.
     - not rated
     - The ECO stage times each new path at the fast corner before any spare
       buffer is taken as delay. The least slack was 16.7 ps, on the chain
       link into ``throttle[0]``, and 78 ps on the phase feedback, so no
       buffer was needed.
     - Run 19 (ECO stage's patch timing); sign-off hold at the fast corner
       in run 20

Review of the power recovery
----------------------------

The plan of the power recovery was read against its budgets and hazards,
before any layout of the level. Five findings were fixed in the plan before
its limits were locked, and the target stayed at 40.2 mW.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A register behind a new gate that opens only on its own write stops
       resetting. The throttle at 3 behind a gate on register-6 writes stays
       3 through a two-cycle reset, and the block then takes at most 250
       groups in 1,000 cycles after it. A valid bit gated on allocate and
       leave keeps a stale op through a reset.
     - high
     - Every new enable holds every event that changes its registers, the
       reset first, or the register stays on the free clock. The valid bits,
       settings and throttle stay on the free clock. The status table's gates
       open on the registered reset. The entries' gated fields have no reset.
     - The bench's reset and throttle runs on the patched RTL (run 23's
       function run), the four-state reset check on the RTL and the netlist,
       and the port comparison with resets in traffic, which failed on a
       status gate without its reset term
   * - P2
     - The equivalence and RTL checks compare the layout with RTL that
       already holds the new enables, so a cached bit that misses an eviction
       proves equal to itself, and the op then replays without end.
     - medium
     - The power-patched RTL runs beside the throttle-patched RTL from reset
       under the bench's models, every output compared in every cycle, over a
       million cycles with resets and every setting value.
     - ``make check-port-compare`` in ``make signoff-compact-lp``, and its
       self-test, which fails within the first hundred cycles on that planted
       enable (cycle 71 in run 24)
   * - P3
     - The first lever alone cannot reach the target, and a mostly shut gate
       placed beside its flops turns its stem into free-running wire.
     - medium
     - Measure first, budget each lever, gate the idle entries' state, and aim
       the clock tree and the capacitance at the rest.
     - Run 22's breakdown and budget, and each trial's estimates at placement,
       after the tree and after routing (run 23)
   * - P4
     - The budget's base left out the macro views' leakage, so the logic's
       share was overstated.
     - medium
     - The base is release 1.3's own figures: 17.97 mW in the macros, 24.41 mW
       in the cells, a cut of 8.9% of the cells' power.
     - Run 22
   * - P5
     - Power at the typical corner bought with SLVT cells costs several times
       as much at the slow corner, where the chip's power cap acts.
     - low
     - Leakage at SS, 0.63 V, 100 C on the same activity is reported for both
       layouts and may not rise.
     - ``make power-report-compact_lp`` in ``make signoff-compact-lp``, which
       fails if the level leaks more than release 1.3 at the slow corner

Review of the age-out mend and the edge-fed grid
------------------------------------------------

The age-out mend and release 1.4's edge-fed grid were read by a reviewer who
had no part in them, with the requirements, the specification, the patch and
the grid settings, after the first layouts of the grid and before the
level's sign-off. The mend's cases (a limit lowered, raised and set to 0, a
change of preference, a two-read hold, a reset, the count at 15 with a limit
of 15, cycles without a candidate), the select loop's timing, the track
share, the drop estimate, the straps at the die's edges and the smaller
macro-grid halo gave no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - The interface described register 5 as the cycles in which the oldest
       candidate may be passed over, while the specification counts every
       cycle with a candidate in which the oldest is not selected, refusals
       of its bank included. With a limit of 2 and the oldest refused its
       bank for two cycles, the specification picks oldest first in the
       third cycle and a younger cached op waits, while the register's text
       lets it issue.
     - low
     - The register's description now follows the specification's rule.
     - The age-out change test (limit 1 to 4, 8 and 15), whose count rises
       while the oldest is refused
   * - G1
     - Every outer strap end is taken as an ideal source, but rename lies
       against the west edge, where the dispatch pins are. With the west M6
       ends left unfed the mesh alone was estimated at about 4.2%.
     - medium
     - The integration notes state that your grid must meet the straps on
       all four edges, and give the drop with the west edge unfed.
     - Run 26 (``signoff run --only ir`` with the west points left out)
   * - G2
     - The level's configuration named ``signoff/feed/isq_compact_lp.toml``
       and ``views/compact_lp/isq.lef`` before either was committed, so its
       validation in CI would fail.
     - low
     - Both were written by make from the level's layout and committed
       before its sign-off.
     - ``make check-feed-points-isq_compact_lp`` and the sign-off's rebuilt
       check in run 26
