.. ===========================================================================
.. design_review.rst : plan review findings and their coverage
.. ===========================================================================

==============================
Lerma-FEC Design Review Record
==============================

The implementation plan was reviewed against the block implementation
specification before design work started, by reviewers who had no part in the
plan, and a second set of cases was raised later from the plan alone. Each
finding below gives its failing case, its severity, the fix that the design
carries and the testbench run or flow run that covers it. Bench runs are named
by their plusargs (``test=NAME``) in ``tb/lerma_fec_tb.sv``. The status of each
covering run is kept in the run records (``runs/``), and a run that does not
pass yet is listed there as a miss.

1. First review
===============

The findings of the first review are listed in the following table.

==== ========================================== ======== ==================================================== ==================================
No.  Failing case                               Severity Fix                                                  Covered by
==== ========================================== ======== ==================================================== ==================================
1    Load wrote systematic LLRs on port B of    high     Port A writes systematic LLRs in the first           bench ``workload``, ``single``,
     ``u_sysext`` while the SISO wrote                   half-iteration, port B the extrinsics                ``punct`` (bit-exact words)
     extrinsics there, losing 967 values
2    Blocks of one carrier left out of order    high     Dispatch order recorded per carrier, blocks of one   bench ``workload`` (carriers with
     or mixed under fetch contention                     carrier released whole and in that order             span 2 over several engines)
3    Hard decisions had no store and left in    medium   Decision written with the extrinsic at row pi(k),    bench ``workload`` and
     interleaved, window-reversed order                  read-out pass of 512 cycles counted in the budget    ``FIGURE block_cycles``
4    Table write collided with table reads      medium   Table writes only to a disabled, idle engine,        bench ``tables``
                                                         otherwise SLVERR and no effect
5    Ready seen two cycles late across the      high     Credit-based ``desc_``, ``fetch_`` and ``dec_``      bench ``workload``,
     registered boundary lost transfers                  handshakes                                           ``backpressure``
6    One-cycle core events missed by            medium   Counters and sticky status in ``clk`` flops, read    bench ``registers`` (back-to-back
     ``ctrl_clk``; strobes acted twice                   as levels; requests cross as one-cycle levels        discards, single writes)
7    AXI write accepted at the start of a       high     ``ctrl_clk`` synchronizer of ``rst_n`` holds the     bench ``core_reset``
     core reset answered OKAY                            AXI ready outputs low; an unacknowledged access
                                                         ends with SLVERR
8    ECO field unread and removed by            high     ``desc_ext_scale`` held in the descriptor register   bench ``workload`` (echo per
     synthesis                                           and echoed in ``stat_``                              carrier in ``ENGINE_STAT``)
9    Carrier configuration kept in both reset   medium   One copy, in the scheduler; a core reset clears it,  bench ``core_reset``,
     domains                                             a control reset does not                             ``ctrl_reset``
10   Frame length changed while an engine       medium   Changes only while disabled and idle, otherwise      bench ``reconfig``
     fetched a block                                     SLVERR; beats of a disabled carrier discarded
11   Engine pins unreachable across the bank    high     20 um pin-access strips, TopMetal1 over the banks,   top-level global route with no
     rows                                                engine pins on Metal4 on the inner 1,210 um of the   overflow and detailed route
                                                         pin edge, at least 6 um apart; the AXI port in one   with no violation, record
                                                         corner                                               2026-12-22-lerma_fec-routing
12   Partition budgets left 8 ps for the        medium   4.5 ns outside and 4.2 ns inside, 0.7 ns kept;       partition sign-off with 5.208 ns
     clock offset between levels                         target arrival at each engine's ``clk`` pin          port delays; ``make flat-timing``
                                                                                                              on the final databases
13   120 AXI pins did not fit the channel on    medium   14-bit address, pins on Metal2 and Metal4 in the     pin placement and
     one layer                                           free corner beside ``u_engine_0``                    ``scripts/check_floorplan.py``
14   Load latency counted 8 cycles, it is 9     medium   Count corrected; next address computed ahead         bench ``single`` and
                                                                                                              ``FIGURE load_latency_cycles``
==== ========================================== ======== ==================================================== ==================================

2. Second review
================

The second set of cases was found by reading the plan. Each held for the plan
and was fixed in the specification before the RTL was written.

==== ========================================== ======== ==================================================== ==================================
No.  Failing case                               Severity Fix                                                  Covered by
==== ========================================== ======== ==================================================== ==================================
R1   A reset of one domain alone left the       high     The request is a level high for one ``ctrl_clk``     bench ``core_reset`` and
     request toggle and the core's copy                  cycle, cleared synchronously by either reset; the    ``ctrl_reset`` after an odd
     unequal, so a stale write was repeated              core acts on its rising edge                         number of register writes
R2   No rule for a full carrier region, which   high     A half is freed when every block of its group has    bench ``full_region``
     the workload reaches                                been fetched; a start-of-group beat stalls
                                                         ``dm_ready`` while its half is occupied
R3   A carrier enabled in traffic could not     high     ``dm_sos`` marks the first frame of a span group;    bench ``ingest_errors``,
     find the start of its span                          enable clears pointers and groups, and beats are     ``reconfig``
                                                         discarded until ``dm_sos``
R4   Asynchronous reset assertion corrupted     medium   Both edges of every internal reset are               bench ``core_reset``,
     values sampled by the other domain                  synchronized, so flops change only on clock edges    ``ctrl_reset``; recovery and
                                                                                                              removal timing in sign-off
R5   Holding the output grant for a whole       medium   ``fr_`` is arbitrated word by word between           bench ``workload`` with a
     block could exceed 16,000 cycles                    carriers; only a carrier's own blocks stay whole     convolutional carrier and
                                                                                                              ``FIGURE block_cycles``
==== ========================================== ======== ==================================================== ==================================
