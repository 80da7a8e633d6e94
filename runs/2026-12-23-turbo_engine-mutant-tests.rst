.. ===========================================================================
.. 2026-12-23-turbo_engine-mutant-tests.rst : partition mutant survivors
.. ===========================================================================

==============================================
Run Record: Survivors of the Partition Mutants
==============================================

1. Survivors
============

The last function sign-off of the partition (record 2026-12-22-eco-function,
section 4, at commit ``2109699``) left five survivors on the frozen RTL and
five on the ECO RTL, four of them the same. The mutants are applied to
``dut.u_engine_0`` only. Each was traced through the RTL to the ports of
``lerma_fec`` that the testbench drives and checks (``fr_`` words against the
model, status and registers), under the rules of the Lerma-FEC Interface
Specification.

========= ========= ========================================================
Mutant    Draw      Change
========= ========= ========================================================
1         all       ``fetch_unpack.sv:111``: ``3'(j) >= queued`` stuck at 1
                    for j = 3, so ``queue[3]`` takes ``fetch_data`` in every
                    cycle without a pop
12        all       ``siso.sv:314``: bit 0 of ``forward_difference`` stuck
                    at 0
25        all       ``fetch_unpack.sv:84``: ``queued >= 3'd2`` stuck at 1,
                    so ``following_ready`` is always 1
96        control   ``fetch_unpack.sv:84``: ``queued == 3'd1`` becomes
                    ``queued == 3'd0`` in ``following_ready``
104       control   ``fetch_unpack.sv:209``: ``step == FIRST_TAIL + 11'(t)``
                    stuck at 1 for t = 5 (step 1029), frozen run; the ECO
                    run set it aside
112       control   ``interleave_addr.sv:39``: ``step`` of
                    ``u_interleave_addr`` is never reset, ECO run
========= ========= ========================================================

2. Findings
===========

No stimulus at the top can make mutants 1, 12, 104 and 112 change an output.
Mutant 96 changes only the time of a block, which the Lerma-FEC Interface
Specification bounds but does not fix. Mutant 25 needs a fetch that is later
than any that the runs and the layouts of section 3 produced. Section 5 gives
a layout that produces it and the test that now catches the mutant. No test
was written for the first four, since it could not fail, and 96 is open.

Mutant 1
   ``queued`` is 4 only when all four slots hold words, so no request is
   outstanding and ``fetch_valid`` is low in that cycle. The engine's
   ``fetch_data`` register copies the top's crossbar register of its reader
   (``deint_arbiter``), which loads only on ``select_valid``, at the same edge
   that raises ``fetch_valid``. It therefore holds the last word delivered,
   which is the word that raised ``queued`` from 3 to 4 and was written into
   ``queue[3]`` then. The mutant writes the same value again. At the engine's
   own pins a source that changes ``fetch_data`` between responses would show
   the mutant; the top never does.

Mutant 12
   ``forward_difference`` enters only the sign of the comparison in
   ``compare_select`` of the split states, not a metric. Clearing bit 0 of an
   odd Ls - Lp lowers the compared sum by one, so the choice changes only
   where (upper + Ls) - (lower + Lp) is 0 or 2048 modulo 4096. At 0 the two
   candidates are equal and ``alpha`` takes the same value; 2048 needs a
   spread of 2^11, which stays below 1,593 (Lerma-FEC Decoding Algorithm,
   section 1.6). The mutant changes no metric, so no Eb/N0 can show it.

Mutant 25
   With only the current word queued and the next not yet arrived, a step that
   crosses into the next word is taken at once, with ``fetch_data`` (the
   current word, as for mutant 1) in place of the next word's first one or two
   LLRs. At low Eb/N0 such changed LLRs would change the decoded words. It
   needs the engine to wait for a word at a word boundary, which at rate 1/3
   takes a bank wait of three cycles or more on one request (a cycle model of
   the fetch loop), within the five cycles that the Lerma-FEC Interface
   Specification, section 4.7, allows. No step of any engine waited for its
   next word in the twelve runs, nor in 1,016 region layouts of ``fairness``
   and 120 of ``punct`` (below). Four blocks whose regions start in banks 0
   to 3, with ingest writing a fifth carrier while they load, give such a
   wait (section 5).

Mutant 96
   The other term of the mutant, an empty queue with ``fetch_valid`` on a step
   that crosses a word, cannot occur: with the queue empty the position within
   the word is 2 or less, and a step takes at most three LLRs. What remains is
   a step that crosses into a word arriving in the same cycle: the mutant
   waits one cycle and takes the same LLRs, so the load ends one cycle later
   and only the block time changes. The condition was not met in the twelve
   runs. It was met in a layout of ``fairness`` with the regions of carriers 1
   to 5 at 0x027B, 0x04F3, 0x076F, 0x09DF and 0x0B88: engine 0 met it five
   times, and with the mutant the largest block time was 2,738 cycles against
   2,737, with the same words. The Lerma-FEC Interface Specification, section
   7, bounds the block time (16,000 cycles) and the load latency, but gives no
   figure that a one-cycle change would break, so no check of the
   specification can fail on it. A test needs a stated block time for a stated
   layout.

Mutant 104
   ``tail[71:60]`` (x'(1026), z'(1026)) is written at every step of the load
   instead of at step 1029 alone. Step 1029 is the last step of every load
   (``finish``), so at the end of a load the register holds the same value. It
   is read only through ``tail_index`` 5, with ``interleaved`` high, which is
   ``half[0]``: ``half`` is 0 from the descriptor until the load is complete,
   and a new load starts only from the idle state after the block's last word.
   No read sees a changed value.

Mutant 112
   ``step`` is set to 0 together with ``running`` at each ``pass_start``, and
   ``running`` is reset, so the mutant differs only from a reset (of the
   partition or the core) to the next ``pass_start``, at the end of the next
   load. In that time ``step`` reaches the addresses of the table and parity
   RAMs while each is neither read nor written (the row RAM takes
   ``row_address`` only with ``row_read``, which needs ``running``), and the
   SISO's read inputs while ``read_valid`` is low. The SISO takes those into
   its input register, which advances only on a valid step or while draining
   after the block's last step, whose entries the recursions do not use, as
   they do not use the RAM outputs that the unmutated design gives there.

3. Measurements
===============

A scratch copy of the engine RTL with counters (not committed) was built with
the testbench's build line of ``tests/bench/run.sh`` and ran the twelve runs
of the frozen bench, all passing. Over all four engines:

- ``queued`` was 4 without a pop in 14 cycles (6 in ``backpressure``, 8 in
  ``punct``), and ``queue[3]`` equalled ``fetch_data`` in every one of them
  (mutant 1);
- an odd Ls - Lp met a tie of the two candidates 10,675 times (3,777 in
  engine 0), and a difference of 2048 never (mutant 12);
- no step waited for its next word, and no step crossed into a word arriving
  in the same cycle (mutants 25 and 96).

The same copy ran the ``workload`` run with the carriers of ``fairness`` in
1,016 region layouts (the region of carrier c, for c = 1 to 5, moved up by 8c
plus 0 to 7 words, which keeps the regions apart), and with those of ``punct``
in 120. Engine 0 met the condition of mutant 96 in some layouts of
``fairness`` (at most five times in a run) and that of mutant 25 in none.

Each mutant was then applied by hand to a scratch copy of the RTL, in all four
engines, and the twelve runs of the bench were made on it: the frozen runs
for mutants 1, 12, 25, 96 and 104, and the ECO runs (``+variant=eco`` where the
bench uses it) for mutant 112, from initial values of zeros, ones and random.
Every run passed on every mutant. With the case of section 5, ``single``
fails on mutant 25.

4. Sign-off
===========

The testbench was unchanged at first, so the sign-off runs of this section
repeat the draw and the verdicts of the runs before. Each was run at commit
``da13eb4`` with ``--only lock,design,bench,mutants -j 2``, into its own
scratch output folder. The last column of the following table gives the runs
with the ``lockstep`` case of section 5.

================= =================== =================== ===================
Run               Commit 2109699      Commit da13eb4      Lockstep case
================= =================== =================== ===================
partition, frozen 27 of 30, 18 of 20  27 of 30, 18 of 20  28 of 30, 18 of 20
                  (1 proved           (1 proved           (1 proved
                  equivalent)         equivalent)         equivalent)
partition, ECO    27 of 30, 18 of 20  27 of 30, 18 of 20  28 of 30, 18 of 20
                  (1 proved           (1 proved           (1 proved
                  equivalent, 2 set   equivalent, 2 set   equivalent, 2 set
                  aside)              aside)              aside)
top, frozen       26 of 30, 20 of 20  26 of 30, 20 of 20  26 of 30, 20 of 20
================= =================== =================== ===================

The figures at ``2109699`` are those of record 2026-12-22-eco-function,
section 4. At ``da13eb4`` every mutant has the same verdict, one by one, as in
the last full sign-off of its design before this record. The lines of the
frozen partition's run (``signoff run signoff/turbo_engine.toml``):

::

   PASS  bench        15 of 15 items passed, 50 s
   PASS  mutants      2 of 2 items passed, 294 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL turbo_engine-base (not signed off): 4 passed

Of the ECO partition's run (``-D variant=eco``):

::

   PASS  bench        15 of 15 items passed, 52 s
   PASS  mutants      2 of 2 items passed, 390 s
   all: 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF PARTIAL turbo_engine-eco (not signed off): 4 passed

Of the top's run (``signoff run signoff/lerma_fec.toml``), whose survivors
are 7, 8, 11 and 22 of record 2026-12-22-lerma_fec-routing, section 1:

::

   PASS  bench        16 of 16 items passed, 132 s
   PASS  mutants      2 of 2 items passed, 812 s
   all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL lerma_fec-base (not signed off): 4 passed

The twelve runs of each design also passed from a private build of the
testbench's build line on the repository's RTL and on ``build/eco/rtl``.

5. Bank lockstep test
=====================

At rate 1/3 an engine pops a word every 3.3 cycles and asks for the next one
in the cycle after the pop, and the word reaches ``fetch_unpack`` seven
cycles after the request without contention. A word that a step crosses into
therefore arrives two cycles before that step, and a bank wait of three
cycles leaves engine 0 with one word queued at a word boundary. Round robin
gives each other requester at most one grant ahead of engine 0 while it
waits, so three of ingest, engines 1 to 3 and the Viterbi decoder must use
engine 0's bank in consecutive cycles, on a bank whose last grant went to
engine 0, 1 or 2.

5.1 Search
----------

The counter copy of the RTL was changed to print every request that waits
three cycles or more and every step that crosses into a word that is not yet
there. A scratch testbench task configured up to six carriers, sent their groups with
the engines disabled, enabled them, and sent a late carrier from that cycle
on, with the output held and no words checked. Each trial started from a core
reset. The following table gives the sets of trials. A trial counts where
engine 0 met the condition.

===================================================== ====== ======== =======
Trials                                                Count  Wait of  Engine
                                                             3 or 4   0 out
===================================================== ====== ======== =======
Four turbo carriers (carrier 0 at rate 1/3), random   300    0        0
punct, span and base, no late carrier
The same with a convolutional carrier (in 70 %) and a 5,000  111      71
late fifth carrier (in 70 % of 2,000, then in all)
Carriers 0 to 3 at rate 1/3 and span 1, carriers 1 to 2,093  3        3
3 and the late carrier 5 in random banks
Carriers 0 to 3 in banks 0 to 3, carrier 5 in banks 0 400    400      400
to 7, enable 10 to 59 cycles after the last beat
The same banks with four sets of bases, carrier 5 of  64     64       64
span 1 or 4 in each of the eight banks
===================================================== ====== ======== =======

Engine 0 waited four cycles in two trials and ran out of words at most once a
trial. All three hits of the third set had carriers 0 to 3 in banks 0 to 3,
and that layout hit in every trial of the last two sets. Its blocks are
dispatched three cycles apart, so the four engines walk the banks a few
cycles apart. In one trial bank 7 had last granted engine 1, engines 2 and 3
requested it in the cycle after engine 0 and ingest one cycle later, and
engine 0 was granted fourth. Without the late carrier engine 2 waited and ran
out instead of engine 0.

5.2 Case and testbench
----------------------

The ``lockstep`` case holds carriers 0 to 3 and 5, turbo rate 1/3, span 1,
one block each, six iterations, 0.0 dB, with the regions at words 8, 633,
1258, 1883 and 2508. The run ``single`` gains a third phase: a core reset,
the tables of engines 1 to 3, the carriers, the beats of carriers 0 to 3 with
the engines disabled, ``ENGINE_CTRL`` = 0x0F, and then the beats of carrier 5
at one a cycle. Every ``fr_`` word of the five blocks is checked against the
model, and ``check_drained`` follows. The other case files were regenerated
byte-identical.

With the counters, the phase gave one wait of three cycles to engine 0 (bank
0), and engine 0 ran out of words at step 53, which crosses from word 15 into
word 16. The largest waits of the five readers in the run were 3, 2, 2, 2 and
0 cycles. No other run of the bench waited over two cycles or ran out. The
mutant takes z(53) and z'(53) from word 15, which are x(50) and z(50). In the
model that change alters 15 of the 32 words of carrier 0's block at 0.0 dB
(44 bit errors left after six iterations). At 0.4 dB and above the block
decodes without errors and no word changes, hence 0.0 dB.

The condition depends on the cycle of the dispatch and of the first beat of
carrier 5. The bench does not check that it occurs, so a change of the
testbench's timing or of the fetch path can lose it without a failure. The
counter copy should be run again after such a change.

5.3 Results
-----------

The following table gives the bench runs, from the build line of
``tests/bench/run.sh``.

========================== ============================= =====================
Build                      Runs                          ``single``
========================== ============================= =====================
Frozen RTL                 12 passed                     86,556 cycles (36,568
                                                         before), 1.0 s
ECO RTL (``make eco-rtl``) 12 passed                     0.9 s
Mutant 25, all engines     11 passed, ``single`` failed  stops after 10 errors
========================== ============================= =====================

The mutant fails on the first ten words of carrier 0's lockstep block:

::

   BENCH FAIL: fr_ carrier 0 block 2 word 0: expected status 001 data 7d61f976, got status 001 data 7d60d056 (cycle 71684, 695903418)
   BENCH FAIL: fr_ carrier 0 block 2 word 1: expected status 000 data 065f8f92, got status 000 data 125f0b92 (cycle 71700, 696058746)

``make ci-model`` passed. The sign-off runs were made at commit ``d0cb437``
with the files of the case and the testbench as committed in ``87d6e10``,
with ``--only lock,design,bench,mutants -j 2``. The design check passed with
the twelve runs. The frozen partition's run:

::

   PASS  bench        15 of 15 items passed, 45 s
   PASS  mutants      2 of 2 items passed, 292 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
   SIGNOFF PARTIAL turbo_engine-base (not signed off): 4 passed

The ECO partition's run (``-D variant=eco``):

::

   PASS  bench        15 of 15 items passed, 56 s
   PASS  mutants      2 of 2 items passed, 356 s
   93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF PARTIAL turbo_engine-eco (not signed off): 4 passed

Both give mutant 25 as ``caught`` by ``test=single``, and every other mutant
keeps its verdict. The top's run, whose draw does not hold mutant 25, keeps
every verdict:

::

   PASS  bench        16 of 16 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 768 s
   86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   SIGNOFF PARTIAL lerma_fec-base (not signed off): 4 passed

No new survivor appeared.

6. Not run
==========

No design file was changed. The case generator and ``make ci-model`` were run
for section 5 alone. The sign-off of the ECO top
(``signoff/lerma_fec.toml -D variant=eco``), coverage and gate-level
simulation were not run. The hand-applied mutants were in all four engines,
where sign-off mutates engine 0 alone. Mutant 96 remains open, since a test
for it needs a block time that the Lerma-FEC Interface Specification fixes.
