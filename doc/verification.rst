Daylesford-ISQ verification
===========================

The block ``isq`` is verified by one self-checking testbench, ``isq_tb``. It
plays rename on the dispatch link and the execution cluster on the issue and
writeback ports, and a reference model checks every output in every cycle. The
model is written from the *Daylesford-ISQ specification* and the
*Daylesford-ISQ interface*, not from the RTL. The testbench instantiates the
design once, as ``dut``, and reads nothing inside it, so the same runs serve
the RTL and the netlists.

The testbench
-------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Part
     - Contents
   * - ``isq_tb``
     - Clock (``+period_ns``, 1.176 by default) and the design. It copies the
       bench's inputs to the design a quarter period after each falling edge.
   * - ``isq_bench``
     - The sequences of every run, the pin driver and the run's verdict.
   * - ``isq_ref_model``
     - The reference model: settings, steering, register values, the expected
       operand or bypass code of each op, and its expected issue cycle where a
       sequence states it.
   * - ``isq_rename``
     - Free list and register state of rename. It keeps the reuse rule of the
       specification (*Writebacks and long ops*), and the model flags any group
       that breaks it as a ``stimulus:`` error.
   * - ``isq_cluster``
     - Returns one-cycle results one cycle after issue, reserves and returns
       long results, and writes registers on free writeback slots.
   * - ``isq_random``
     - A generator of its own, so that Verilator and the simulator draw the
       same stimulus from the same seed.

Every run checks the following in every cycle:

* every op issues exactly once, on the port that the steering rules give, with
  its own payload and destination;
* every operand holds its producer's result (a hash of the producer's payload
  and operands), or the bypass code when ``iss_srcN_fwd`` is 1, and no op
  issues before its producer or takes a long result from the bypass;
* no one-cycle op issues on port *p* four cycles after ``wb_reserve[p]``, and no
  writeback slot is used twice;
* the ``iss_`` outputs hold while ``iss_valid`` is 0, and no control output is
  unknown;
* ``disp_ready`` fits one queue depth from 16 to 32 under the three-entry rule
  of the interface, and ``disp_ready`` and ``iss_valid`` are 0 where the reset
  cases say so.

An op whose operands have been available for 200 cycles, 300 cycles without
any issue while ops wait, or a run past 20,000 cycles fails the run. A run
passes when its last line is ``BENCH PASS``. Each error prints a
``BENCH FAIL`` line with the cycle and the op, and the run stops after 40.

Running the testbench
---------------------

You run every entry of ``design.json`` under Verilator with the sign-off
command, each check group with its own output folder::

    signoff run signoff/isq.toml --only bench,coverage,mutants -j 4 --out build/signoff/NAME

To repeat one run, build the bench files and the RTL of ``design.json`` with
``verilator --binary --timing`` and the macro and cell models, and give the
plusargs of the run. ``+verbose`` prints every group, issue and writeback. The
same files and plusargs also run in the four-state simulator named in *Tools*
(section Versions).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Plusargs
     - Cycles
     - What the run covers
   * - ``+test=workload``
     - 2,253
     - Four chained ops a cycle, one for each port, each reading the previous
       result of its port and now and then an older one or a preloaded
       register. It prints the FIGURE lines and gives the activity for power.
   * - ``+test=random +seed=1`` to ``3``
     - 3,258 to 3,269
     - Random groups with long ops, same-bank pairs, in-group dependents (even
       seeds), packets and register writes, with two floods of slow long ops.
   * - ``+test=directed_a``
     - 4,737
     - Operand paths and bypass codes for every pair of ports, dependents one
       to eight cycles after their producer, in its group and around a long
       writeback, dependents of long ops in every entry of every queue while
       the long op is picked, two reads of one bank against a rival and
       against ``wb_reserve``, dependents with the old value cached, and bank
       starvation by two-read streams.
   * - ``+test=directed_b``
     - 11,068
     - Reservations against one-cycle streams, victim slots under
       first-in-first-out replacement with replays, age order after entries
       are reused, chains, kills and replays through full queues at every
       hold-off, and the age-out count across pauses.
   * - ``+test=directed_c``
     - 594
     - Reuse after a dead long write, resets of two and three cycles in
       mid-traffic with transfers around them, a long op across a reset, and
       the arbiter pointer after a reset.
   * - ``+test=config``
     - 5,505
     - Every setting: steering, pick preference, insertion and replacement
       policies, replay hold-off, age-out limit, packet rules and cache slot
       use, then random traffic with packets.
   * - ``+test=reset +seed=4`` and ``5``
     - 1,872 and 2,079
     - Eight resets of two to six cycles in random traffic, with noise on the
       writeback pins during reset and groups offered in the cycle before and
       in the first cycle of each reset.

The ten runs take about 2 s together under Verilator.

Metal revision
~~~~~~~~~~~~~~

Release 1.3 is verified by a patched copy of the testbench
(``eco/throttle_bench.patch``), which make applies with the RTL patch to
copies in ``build/compact_eco/``, and which ``design_compact_eco.json``
names. The base levels keep the bench in ``tb/`` as it is. On this level the
reference model follows register 6 in lane order and the phase counter from
the reset pin, checks ``disp_ready`` exactly in every cycle against the
reset, room in every queue and an allowed phase, and infers the queue depth
only in allowed phases. Rename still draws registers 6 to 15 in a tenth of
its packets, so the ten runs above write register 6 on this level too. Two
runs are added:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Plusargs
     - Cycles
     - What the run covers
   * - ``+test=throttle +seed=6``
     - 3,598
     - Values 1, 2, 3 and 0 each held for 200 cycles with a group offered in
       every cycle, with exactly 3, 2, 1 and 4 groups taken in each aligned
       window of four cycles; every ordered pair of values changed in
       mid-traffic, the old value governing two cycles after the packet and
       the new one from the third, and every other change sent as two packets
       in one group so that the higher lane wins; each value under random
       traffic that fills the queues; six resets of two to five cycles in
       mid-traffic with the throttle at 1, 2 or 3, each followed by a group
       taken in the first cycle that can take one and eight more at value 0.
   * - ``+test=throttle_rate``
     - 2,148
     - Value 3 with rename offering a group in every cycle and the queues
       draining. It counts the groups taken over 2,000 cycles after 100
       cycles of warm-up and prints ``FIGURE throttle_groups_per_kcycle``.

The figure becomes ``bench_throttle_groups_per_kcycle``, which the level's
limits hold between 240 and 250. The twelve runs take about 3.5 s together
under Verilator.

Power recovery
~~~~~~~~~~~~~~

Release 1.4 runs the same twelve runs on the throttle's patched bench with
``eco/ageout_bench.patch`` on top, which ``design_compact_lp.json`` names with
the patched RTL. The bench patch adds the age-out change test, which the
config run runs at its end and ``+test=ageout_change`` runs alone. It starts
from a reset, fills the banks, and plays five rounds, each checking the issue
cycle of every op of the ports involved against the count rule of the
specification's section "Pick".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Round
     - Case
   * - Limit 10 to 1
     - A packet in the cycle of a long result's W1 lowers the limit. The
       count reaches the new limit in the first cycle that the limit holds,
       so the oldest op, which needs a bank read, must be selected then and
       not a cycle later.
   * - Limit 2 to 3
     - The same with a raised limit, which must delay the oldest op by a
       cycle.
   * - Limit 1 to 4, 8 and 15
     - The oldest op of port 1 is refused its bank while port 2 holds it for
       a one-cycle op kept waiting by 25 reservations. A packet raises the
       limit while port 1 picks as under *oldest first*. The count, still
       counting, is then below the new limit, so port 1 must select younger
       ops until the count reaches it.

``make check-ageout`` runs the test alone on the level's copies, and ``make
selftest-ageout`` runs it on a copy without ``eco/ageout_rtl.patch``, where
every round must fail. On that copy the bench stopped with 7 errors, one or
two in each round. The equivalence
and RTL checks of the sign-off compare the layout with that RTL, so they
cannot see an enable that misses an event. A port comparison covers that
(``make check-port-compare``, part of ``make signoff-compact-lp``). It runs
the level's RTL beside a copy of the throttle-patched RTL with the age-out
mend, so that only the power patch differs between them, whose module
names take the prefix ``ref_`` (``tests/port_compare/rename_reference.py``),
drives both with the same inputs from the bench's rename and ALU models, and
compares every output, ``scan_out`` included, in every cycle from cycle 0,
with X counted as a value of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Cycles
     - 1,000,000 in all, in four seeds of 250,000
   * - Traffic
     - random segments of the bench's rename model with different mixes,
       floods of long ops among them
   * - Resets
     - ``rst_n`` low for two to eight cycles at random points in traffic,
       half of them at the minimum of two, about 319 in all
   * - Settings
     - every value of registers 0 to 5 and throttle values 0 to 3, written
       in traffic from a shuffled deck on top of rename's own packets; a seed
       fails unless it wrote all 46 values
   * - ``scan_en``
     - 0 throughout
   * - Verdict
     - ``port_compare: PASS`` with zero mismatches, else the first 20
       mismatches with cycle and port

``make selftest-port-compare`` plants the fault of the review in a copy of
the power-patched RTL: each entry's ``cached_q`` moves behind the gate that
opens on allocation alone, so it misses an eviction. The comparison must then
fail on a mismatch, and did within the first hundred cycles (cycle 71 in
run 24). Other plants tried by hand failed it
too (a state gate on the valid bit alone, on allocation alone, the status
table's gate without the reset, one status bit not reset, the throttle not
reset), the reset faults only after 42,000 to 77,000 cycles.

With the reference's age-out mend left out, the same comparison failed in
all four seeds (15 mismatches in the 292,987 cycles compared), so its random
setting packets reach the age-out limit in traffic.

The comparison starts from X in both copies, not from a random state, and
never raises ``scan_en``. The bench model's wait limit is raised from 200 to
1,000 cycles in these runs, since an op that needs a bank read waited 208
cycles under one mix of settings (cache insertion off, steering by
occupancy), the same in both copies.

After the sign-off, ``make power-report-compact_lp`` checks the level's
power against release 1.3's, each from its own sign-off power run and
gate-level activity. It breaks both down by class, unit and register group
(``scripts/power_breakdown.py``), measures the clock nets' routed length
(``scripts/clock_wire.py``), and reads each layout's leakage at SS, 0.63 V,
100 C on its workload activity (``scripts/hot_leakage.tcl``). It fails if
the level leaks more than release 1.3 at that corner. Its self-tests swap the
two leakage reports, which must fail, and feed the breakdown a truncated power
table, a garbled activity line and a missing file, each of which must stop
it.

Age-out fix of releases 1.0 to 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.0.1 to 1.2.1 run release 1.0's ten runs and the age-out change
test alone, eleven in all, on the copy of ``tb/`` in ``build/fix`` with
``eco/ageout_bench_base.patch``, which adds the test of the power recovery,
run alone and at the end of the config run. Release 1.3.1 runs the throttle's
twelve runs on the same bench with the throttle's patch on top, the test
riding in the config run. ``make check-ageout-fix`` runs the test alone on
both fixed RTL copies, and ``make selftest-ageout-fix`` runs it on release
1.0's and release 1.3's RTL without ``eco/ageout_rtl.patch``, where every
round must fail. On both the bench stopped with 7 errors, one or two in each
round, as on the power recovery's copy. Both targets are part of ``make ci``.

FIGURE lines
------------

The workload run prints two figures, which the sign-off command records as
``bench_issue_per_kcycle`` and ``bench_issue_latency_cycles`` and holds to the
goals of the block.

.. list-table::
   :header-rows: 1
   :widths: 28 42 15 15

   * - Line
     - Measured
     - Goal
     - Last result
   * - ``FIGURE issue_per_kcycle``
     - Ops issued per 1,000 cycles, over 2,000 cycles after 200 cycles of
       warm-up
     - at least 4,000
     - 4,000
   * - ``FIGURE issue_latency_cycles``
     - Longest transfer-to-issue time of an op that was ready at transfer,
       in the same window
     - at most 6
     - 5

Coverage and mutants
--------------------

The coverage check runs every entry on the RTL and needs 90% of its lines and
branches. The last run reached 100% of both (643 lines, 120 branches).

The mutant check draws 30 mutants over all modules and 20 in control logic,
and needs 26 and 14 of them caught by a failing or hanging run. The last run
caught 29 of 30 and 19 of 20. One of the earlier survivors forced the
select-match of one queue entry to ignore ``select_valid``, so that a waiting
source woke on any tag that its wake port offered to the compare. That tag is
offered without a broadcast when the port picks a long op, in the first cycle
of a two-read op and when the bank grant is lost. ``directed_a`` now parks a
dependent of a long op in each of the 16 entries of every queue, on each
source, in the cycle in which the long op is picked. The mutant wakes it with
age 1, and it issues with a forwarded operand from the long op.

Two mutants survive because they change nothing at the ports.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - Mutant
     - Why no run can catch it
     - Shown by
   * - Read enable of the bank 1 macro stuck at 1
     - The macro then reads in every cycle, but its data is taken only in the
       cycle after a read that the operand stage asked for: by the operand
       multiplexer of an op that issues, or into the first-operand register
       of a two-read op. The forced reads are never used.
     - Proof that each queue asks for a bank read of every source that takes
       its operand from a bank (``queue``), and proof that the operand stage
       takes bank data only in the cycle after a read of that bank
       (``operand``).
   * - Hold-off count of entry 13 of port 3 loaded on every read, not only on
       a cancel
     - An op that is not cancelled frees its entry in that cycle. The count of
       an invalid entry reaches nothing but the candidate flag, which the
       valid bit masks, and the allocation that makes the entry valid again
       clears the count.
     - Proof that the queue and its mutated copy keep every register equal,
       the count of entry 13 only while the entry is valid (``state``), and
       proof that the count under the mutated rule equals the real count
       while the entry is valid (``count``).

Proofs of the surviving mutants
-------------------------------

The proofs are SymbiYosys jobs in ``tests/formal``, on small wrappers of one
queue or of the operand stage. Every proof starts from all-zero registers with
``scan_en`` at 0, as the mutant check does, and models the clock gate cell as
a latch. The SystemVerilog reader of the proofs rejects the concurrent
assertions of the queue. ``derive_rtl.py`` therefore writes copies of
``rtl/isq_queue.sv`` without them into ``build/formal/rtl``, together with the
mutated queue and the wrong queues of two bad inputs. It stops with an error
if a text that it edits is not found exactly once, so that a change to the
queue cannot leave a copy unedited. Every solver call goes to ABC or Z3, the
replay of counterexample traces included.

You run every proof and every bad input with::

    make mutant-proofs

The target is not part of ``make ci``. It derives the copies, runs the eight
tasks one at a time and prints each verdict. It fails if a tool is missing, a
proof is not proven, a bad input is not refuted, or a task runs past its limit
of 10 minutes. The logs and traces are left in ``FORMAL_BUILD``
(``build/formal`` unless you give another folder).

``MUTANT_RTL`` names the RTL folder that the proofs read, ``rtl`` unless you
give another. For the patched levels you run::

    make mutant-proofs MUTANT_RTL=build/compact_eco/rtl
    make mutant-proofs MUTANT_RTL=build/compact_lp/rtl

On the power recovery's queue each entry's state sits behind its state gate,
so ``derive_rtl.py`` also writes a header that names the queue's new gates,
and the state proof then also requires the latches of the state gates and of
the two-read register's gate to be equal in both copies. The derivation stops
with an error on a clock gate in the queue that it does not know.

.. list-table::
   :header-rows: 1
   :widths: 24 40 18 18

   * - Job and task
     - What it shows
     - Engine
     - Last run
   * - ``bank_read.sby queue``
     - The queue asks for the bank reads of its selected op.
     - abc pdr
     - proven in 24 s
   * - ``bank_read.sby queue_bad``
     - The same proof on a queue that takes the bank need from the old age.
     - abc pdr
     - failed in 9 s
   * - ``bank_read.sby operand``
     - The operand stage takes bank data only in the cycle after a read of
       that bank, given the queues' bank requests.
     - smtbmc z3
     - proven by induction in 4 s
   * - ``bank_read.sby operand_bad``
     - The same proof without the queues' bank requests.
     - smtbmc z3
     - failed in 1 s
   * - ``holdoff.sby state``
     - The queue and its copy with the hold-off mutant keep every register
       and output equal, the count of entry 13 only while it is valid.
     - abc scorr, then pdr
     - proven in 21 s
   * - ``holdoff.sby state_bad``
     - The same proof on a copy that loses the hold-off of entry 0.
     - abc scorr, then pdr
     - failed in 118 s
   * - ``holdoff.sby count``
     - The count of entry 13 under the mutated rule equals the real count
       while the entry is valid.
     - abc pdr
     - proven in 6 s
   * - ``holdoff.sby count_bad``
     - The same proof with the count loaded only on reads without a cancel,
       on entry 0.
     - abc pdr
     - failed in 11 s

The register-by-register comparison runs ABC's signal correspondence
(``scorr``) ahead of PDR. It proves and merges the signals that are equal in
the two copies, which leaves PDR a constant output. PDR alone was stopped
without a result after 18 minutes, and induction of depth 1 on smtbmc z3 took
9.5 minutes. The bad input of the count uses entry 0, because a wrong count of
entry 13 is reached only after the 13 lower entries are filled, and PDR took
14 minutes to find it there.

What was run
------------

All ten runs pass on the RTL under Verilator and in the four-state simulator.
The last sign-off run of bench, coverage and mutants passed all three checks.

The mutants were also applied by hand to copies of the RTL. With the
select-match mutant, ``directed_a`` fails under Verilator and in the four-state
simulator, and the other nine runs pass under Verilator. Four more copies, with
the mutant in other entries, ports and sources, also fail ``directed_a``. With
either surviving mutant, all ten runs pass under Verilator.

``make mutant-proofs`` passed in 3 minutes 15 seconds, with the times given in
the table above. The four proofs were proven and the four bad inputs failed.
Two earlier runs of the same proofs took 2 minutes 38 seconds and 3 minutes 18
seconds. A comparison of the two queues at their outputs alone, on abc pdr,
did not finish in 23 minutes and is not kept.

The testbench was not run on the netlists in this round, and the gate-level
runs of the sign-off command were not repeated.

On the metal revision, the twelve runs passed on the patched RTL with
coverage of 100% of lines and branches and 29 of 30 mutants and 19 of 20
control mutants caught (run 19, ``signoff run signoff/isq_compact_eco.toml
--only lock,design,bench,coverage,mutants``), and the throttle run measured
250 groups per 1,000 cycles. Before the bench patch, random seeds 1 and 3,
``config`` and ``reset`` seed 4 failed on the patched RTL with "disp_ready
fits no queue depth". The two survivors are release 1.0's, in files that the
patch does not change. No mutant of that draw fell
in the throttle logic, so seven faults were planted by hand in copies of the
patched RTL (phase never cleared, cleared from the registered reset,
throttle not reset, value 1 blocking the wrong phase, the new value taking
effect a cycle early, the value read from the wrong payload bits, the
throttle removed), and the throttle run failed on each. Those copies are not
kept.

On the power recovery the level's twelve runs, the age-out change test
among them, passed on the patched RTL and both netlists, with 100% of lines
and branches and 29 of 30 and 19 of 20 mutants caught (run 26). The two
survivors are again release 1.0's, the second now in an entry's gated state.
``make mutant-proofs`` passed on ``rtl/`` (3 minutes 36 seconds), on the
throttle's copy (2 minutes 56 seconds) and on the level's copy with the
age-out mend (run 26): every proof was proven and every bad input refuted. A
wrong enable planted by hand in entry 0's state gate of the mutated copy
failed the state proof in 74 s. The same fault in entry 5 ran past the limit
of 10 minutes without an answer and counts as not checked.
