.. ===========================================================================
.. plan.rst : units, clocks, budgets and floorplan of the block
.. ===========================================================================

=========================================
Lerma-FEC Implementation Plan
=========================================

Lerma-FEC decodes the turbo and convolutional channels of eight carriers in a
GEO-mobile gateway chip, which carries two copies of it. It is built in IHP
SG13G2 at 103 MHz as the top level ``lerma_fec``, which contains eight
deinterleaver banks, the common logic and four copies of the hardened
partition ``turbo_engine``. The design holds 20 SRAMs. What is seen at the
ports and registers is specified in the Lerma-FEC Interface Specification, and
the arithmetic of both decoders in the Lerma-FEC Decoding Algorithm. This plan
fixes the units, memories, clocks, partitions, budgets and floorplan. Figures
that were not measured when it was written (the outlines, placed timing) are
derived here from estimates, and the run records in ``runs/`` give the
measured values. Section 10 gives the synthesized cell counts.

1. Names
========

The following names are fixed, because the locked limits, the constraints and
the flow scripts use them.

=================================== ==============================================
Item                                Name
=================================== ==============================================
Top module and sign-off level       ``lerma_fec``
Partition module and sign-off level ``turbo_engine``, instances ``u_engine_0``
                                    to ``u_engine_3``
Core clock (port and SDC clock)     ``clk``
Control clock (port and SDC clock)  ``ctrl_clk``
Resets, active low                  ``rst_n`` (core), ``ctrl_rst_n`` (control)
Modes                               ``func``, ``shift``
Port prefixes                       ``dm_`` (west), ``fr_`` (east),
                                    ``s_axi_`` (north)
Test ports (south)                  ``scan_en``, ``test_mode``,
                                    ``scan_in[11:0]``, ``scan_out[11:0]``
Sizing parameter of the partition   ``WINDOW``, sliding-window length, planned
                                    20, accepted 16 to 24
=================================== ==============================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

Both clocks come from the clock unit of the chip. ``ctrl_clk`` is ``clk``
divided by two, and each of its rising edges coincides with a rising edge of
``clk``. The clocks are therefore related, and a path between them is timed as
an ordinary single-cycle path of ``clk``, with no synchronizer. The clocks are
listed in the following table.

============ ====================== ============= ==============================
Clock        Period in ``func``     In ``shift``  Logic
============ ====================== ============= ==============================
``clk``      9.708 ns (103.0 MHz)   40 ns         Everything except the items
                                                  below
``ctrl_clk`` 19.416 ns (51.5 MHz)   40 ns         AXI4-Lite slave, ``ID``,
                                                  ``SCRATCH``, request and
                                                  response registers
============ ====================== ============= ==============================

Setup uncertainty is 0.3 ns and hold uncertainty 50 ps in both modes, with 5%
early and late derates on cells and nets. Setup and hold are checked in both
modes at the slow and the fast corner. The ``ctrl_clk`` tree is built to the
same insertion delay as the ``clk`` tree, so that the crossings see the two
clocks as leaves of one tree.

2.2 Resets
----------

A reset is synchronized in each domain that uses it, for both assertion
and release, so no flop is cleared asynchronously to its clock. The
synchronizer is the wrapper ``reset_sync`` (two flops, bypassed while
``test_mode`` is high). The synchronizers are listed in the following table.

================ ============ ================================================
Reset            Domain       Use
================ ============ ================================================
``rst_n``        ``clk``      Core logic of the top
``rst_n``        ``clk``      One inside each engine, fed from the top's
                              synchronized core reset
``rst_n``        ``clk``      Acknowledge, response and second table entry
                              of a register access, fed from the core logic's
                              synchronizer, two cycles later
``rst_n``        ``ctrl_clk`` Holds the AXI ready outputs low and ends pending
                              accesses while the core is in reset
``ctrl_rst_n``   ``ctrl_clk`` AXI4-Lite slave and ``SCRATCH``
================ ============ ================================================

The engines take the top's synchronized reset, which is an ordinary timed
signal at their pins. Their own synchronizer puts them into reset two cycles
after the top's logic, while every engine output still passes a top register
that is already in reset, so the three cycles of the Lerma-FEC Interface
Specification, section 3, hold at the ports. A synchronizer releases at the
second edge of its own clock after its input rises, one to two periods later.
The core logic's copy therefore releases 9.7 to 19.4 ns after the port rises,
the engines' copies 19.4 ns later still, and the ``ctrl_clk`` copy of
``rst_n`` 19.4 to 38.8 ns after the port. Every ``ctrl_clk`` edge is also a
``clk`` edge, so the ``ctrl_clk`` copy never releases before the core logic's
copy. The AXI port can accept an access no earlier than the second
``ctrl_clk`` edge after that release, and by then the core logic and the
engines have left reset.

2.3 Crossings between ctrl_clk and clk
--------------------------------------

A register access reaches the core as a request level that is high for exactly
one ``ctrl_clk`` cycle, together with its address and data. The core samples
the level on ``clk``, acts once on its rising edge, and answers with an
acknowledge level that is high for two ``clk`` cycles, so that one ``ctrl_clk``
edge samples it. The acknowledge comes with the response code and the read
data. Either reset clears the request level synchronously, and a falling level
is never acted on, so a reset of one domain alone never makes a request act. A
pending access whose core part has not been acknowledged when the control
domain sees the core reset ends with SLVERR. Counters and sticky status live in
``clk`` flops and are read as stable levels. The outcomes seen at the ports are
given in the Lerma-FEC Interface Specification, section 3.

2.4 Modes
---------

In ``func``, ``scan_en`` and ``test_mode`` are 0 by case analysis. In
``shift``, both are 1 and both clocks run at 40 ns (25 MHz). No other mode is
constrained.

3. Top-level units
==================

The top contains the following units, one module per file. SRAMs, clock gates
and synchronizers are used only through their wrappers.

================== ============================================================
Unit               Function
================== ============================================================
``ingest``         Registers each ``dm_`` beat, looks up the carrier's write
                   pointer in one cycle and applies the rules and updates it in
                   the next, with a bypass so that back-to-back beats of one
                   carrier still run at one a cycle, and packs the LLRs into
                   masked bank writes (Lerma-FEC Interface Specification,
                   section 4.4)
``scheduler``      The only copy of each carrier's configuration, pointers and
                   group status, in ``clk`` flops. Dispatches blocks to idle
                   engines and to the Viterbi decoder and records each
                   carrier's dispatch order
``deint_arbiter``  Round-robin per bank over ingest, four engines and the
                   Viterbi decoder. A read port per reader applies the
                   cross-frame permutation and returns words at a fixed
                   latency after the grant
``deint_bank``     Wrapper of one 1024x64 bank with its address and data-out
                   registers at the macro's pin edge, placed eight times
``viterbi``        16-state decoder with survivor registers in flops
``out_arbiter``    Carries decoded words from the engines and the Viterbi
                   decoder to ``fr_``
``axi_lite_slave`` ``ctrl_clk`` domain. AXI4-Lite channels, ``ID``,
                   ``SCRATCH``, the request level and the response
``reg_file``       ``clk`` domain. Carrier, engine and status registers, table
                   writes, and the response code of each request
================== ============================================================

A bank word holds ten LLRs, and a word address selects its bank by its three
low bits (Lerma-FEC Interface Specification, section 4.1), so the words of a
frame rotate through all eight banks. Each read port computes the next bank
address before the request arrives, so permutation and arbitration share the
one cycle between the request register and the bank address register.

A carrier region holds two span groups, and the scheduler keeps a busy flag
for each half. A half is freed when the last word of every block of its group
has been read. Ingest holds a beat that starts a group in its input register,
with ``dm_ready`` low, while the half that it would write is busy. Enabling a
carrier clears its pointers, and its beats are discarded until one with
``dm_sos``. These rules are given in full in the Lerma-FEC Interface
Specification, sections 4.4 and 5.2.

``out_arbiter`` keeps a buffer of four words per engine and one for the Viterbi
decoder. It arbitrates word by word, round-robin over the carriers whose next
word is available. For each carrier it takes words only from the block that is
next in that carrier's dispatch order, until that block's last word has left.
A carrier's blocks therefore stay whole and in order while words of other
carriers pass between them (Lerma-FEC Interface Specification, section 4.6).

4. Decoding algorithm
=====================

The arithmetic of both decoders is fixed in the Lerma-FEC Decoding Algorithm
and by the reference model in ``model/``. This section gives the hardware that
runs it.

4.1 Engine units
----------------

Each engine decodes one 1,024-bit turbo block at a time with max-log-MAP over a
sliding window of ``WINDOW`` steps. It contains the following units.

=================== ===========================================================
Unit                Function
=================== ===========================================================
``engine_ctrl``     Descriptor register, iteration and half-iteration
                    sequencing, status
``fetch_unpack``    Fetch requests against credits, unpacking of 10-LLR words,
                    depuncturing, SRAM writes
``siso``            Branch metrics, forward, acquisition and backward
                    recursions, window stack, input buffer, output LLRs
``ext_scale``       Extrinsic scaling
``interleave_addr`` Table read and interleaved addressing
``decoded_out``     Read-out of hard decisions into 32-bit words
``perf_counters``   Block cycles and load latency of the last block
=================== ===========================================================

Each recursion takes one trellis step per cycle. The metrics are kept modulo
2^12, so the loop is an add, a compare and a select and needs no
normalization.

4.2 Half-iterations and memory use
----------------------------------

Half-iterations run strictly one after the other, so each one reads the
extrinsics that the previous one wrote. The first half-iteration runs on the
fetched stream while the block is written to the local SRAMs, so the load
overlaps decoding. In it, port A of ``u_sysext`` writes the systematic LLRs and
port B the extrinsics, because the a-priori input is zero and nothing is read.
Later half-iterations read on port A and write on port B, and within a
half-iteration each row is read once, before its new extrinsic is written. The
last half-iteration writes each hard decision with its extrinsic at row pi(k).
A read-out pass then reads both ports in natural order, two rows a cycle, and
packs 32-bit words.

4.3 Sliding-window schedule
---------------------------

The steps of a half-iteration arrive at one per cycle and are grouped into
windows of ``WINDOW`` steps (W). In window period p (W cycles) the recursions
work as the following table gives.

======================== =====================================================
Recursion                Steps processed in period p
======================== =====================================================
Input                    Window p enters the input buffer
Acquisition              Window p-1, giving the start of the backward
                         recursion of window p-2
Forward                  Window p-2, its metrics written to the window stack
Backward and output      Window p-3, with the start value from period p-1
======================== =====================================================

The forward and acquisition recursions of window n thus run in the period
after window n+1 arrives, and its backward recursion in the next one. A window
is read from the input buffer in each of the three periods after its arrival,
so the buffer holds four windows of steps (systematic metric, parity LLR and
row address, 25 bits a step). The window stack holds one window of forward
metrics (seven 11-bit differences to state 0, 77 bits a step), because the
forward recursion writes each row in the cycle in which the backward recursion
reads it. The last window ends its backward recursion three periods after it
arrives, so a half-iteration takes at most ceil(1027 / W) x W + 3W cycles plus
a pipeline depth of about 20.

4.4 Viterbi decoder
-------------------

The Viterbi decoder uses register exchange and takes one trellis step per
cycle. It holds 16 path metrics of 12 bits and a survivor register per state in
flops. A block of 1,028 steps and its final 32 bits take about 1,100
cycles. Ingest at one LLR per cycle needs 1,371 to 2,056 cycles to deliver one
convolutional frame, so the single decoder keeps up with its share of the
input.

4.5 Engine boundary
-------------------

All signals of ``turbo_engine`` except the clock, reset and test ports are
registered on both sides of the boundary, so each handshake is credit based.
The ports are given in the Lerma-FEC Interface Specification, section 6. The
credits are sized for the loops in the following table.

========== ======= ===========================================================
Interface  Credits Loop
========== ======= ===========================================================
``desc_``  1       One block per engine, returned with ``desc_credit``
``fetch_`` 4       Seven cycles from a request to the next request that reuses
                   its credit, so 4/7 = 0.57 word per cycle. The first
                   half-iteration needs 309 words in about 1,027 steps (0.30
                   word per cycle at rate 1/3)
``dec_``   4       Four cycles from a word to its returned credit, so one word
                   per cycle while ``fr_`` is free
========== ======= ===========================================================

``desc_ext_scale`` is held in the descriptor register for the whole block and
echoed on ``stat_ext_scale``, so the field is kept by synthesis and tested
before the ECO (section 11).

5. Memories
===========

The design contains 20 SRAMs of the kit, each behind a wrapper, as the
following table gives.

================ ===================================== ===== ================= ====================================
Instance         Macro                                 Count Size (um)         Contents, bits used
================ ===================================== ===== ================= ====================================
``deint_bank``   ``RM_IHPSG13_1P_1024x64_c2_bm_bist``  8     784.48 x 336.46   Ten 6-bit LLRs a word, 60 of 64
``u_sysext``     ``RM_IHPSG13_2P_1024x32_c2_bm_bist``  4     685.49 x 385.37   Systematic LLR, extrinsic and hard
                                                                               decision of a step, 15 of 32
``u_parity``     ``RM_IHPSG13_1P_1024x16_c2_bm_bist``  4     236.8 x 336.46    Both parity LLRs of a step, 12 of 16
``u_interleave`` ``RM_IHPSG13_1P_1024x16_c2_bm_bist``  4     236.8 x 336.46    Interleaver table, 10 of 16
================ ===================================== ===== ================= ====================================

The three tail steps of each constituent code do not fit the 1,024 rows, and
their twelve LLRs are kept in flops. Bit masks let port A and port B of
``u_sysext`` write separate fields of a row.

The banks hold 8,192 words. A carrier region holds two span groups, 2S x
``frame_words`` words (Lerma-FEC Interface Specification, section 4.1), which
is 276 words for a convolutional carrier at rate 3/4 and span 1 and 2,472
words for a turbo carrier at rate 1/3 and span 4. The banks therefore hold
eight turbo carriers at rate 1/3 and span 1 (4,944 words) but only three at
span 4 (7,416 words).

6. Timing budgets
=================

6.1 SRAM outputs
----------------

The kit's slow-corner Liberty gives the clock-to-output times over its full
slew and load range in the following table. The time left is the period less
the setup uncertainty and the derated access, 9.708 - 0.3 - 1.05 x t, before
the wire and the setup time of the capturing flop.

========================= ================== =========================
Macro                     Clock-to-output    Time left at the worst
========================= ================== =========================
1P 1024x16                7.12 to 7.42 ns    1.62 ns
1P 1024x64 (banks)        7.27 to 7.58 ns    1.45 ns
2P 1024x32                7.41 to 7.71 ns    1.31 ns
========================= ================== =========================

Each SRAM output therefore goes straight into a register at the macro's pin
edge, with no logic between, and the SRAM clock pin may arrive earlier than
that register. Address and data setup times are negative, so SRAM inputs are
not critical.

6.2 Port budgets
----------------

The port budgets count from the mean clock arrival at the port registers. The
time inside is the period less 0.3 ns of uncertainty and the budget outside,
as the following table gives.

========================== ============ ======= ======= ==========================
Interface                  Clock        Outside Inside  Structure
========================== ============ ======= ======= ==========================
``dm_`` inputs and         ``clk``      3.9 ns  5.5 ns  Registered next to the port
``dm_ready``
``fr_`` outputs and        ``clk``      4.4 ns  5.0 ns  Registered next to the port
``fr_ready``
``s_axi_``                 ``ctrl_clk`` 9.7 ns  9.4 ns  Registered both ways
``turbo_engine`` ports     ``clk``      4.5 ns  4.2 ns  Registered on both sides
Scan ports in ``shift``    both         16 ns   23.7 ns 40% of the period outside
========================== ============ ======= ======= ==========================

The figures are 9.408 - 3.9 = 5.5 ns, 9.408 - 4.4 = 5.0 ns and
19.116 - 9.7 = 9.4 ns. The minimum (hold) budget is 0 ns outside for all
ports. Inputs are driven by ``sg13g2_buf_4`` and outputs drive 10 fF in both
modes.

6.3 Partition budgets
---------------------

One set of partition budgets holds for all four placements of the engine. The
two sides add to 4.5 + 4.2 = 8.7 ns of the 9.408 ns available, so 0.7 ns is
kept for the clock offset between the levels and for OCV on the clock paths.
The partition's constraints give its ports 9.408 - 4.2 = 5.208 ns outside,
the top's share and the reserve, so the partition is held to its 4.2 ns at its
own sign-off.
The top's tree is built to a target arrival at each engine's ``clk`` pin, the
mean arrival at the top's port registers less the engine's insertion delay in
its timing view. The top is timed with the engine's Liberty model, which leaves
out paths inside the engine, so a flat timing run across both levels with
extracted parasitics checks setup and hold of the boundary paths at both
corners.

6.3.1 Cost of the clock tree's length
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's registers are clocked 6.42 ns after the ``clk`` port at the slow
corner on the clocked database of the current flow, and the engines' ``clk``
pins 3.34 to 3.41 ns after it (record 2026-12-22-lerma_fec-closure, section
3). Sign-off derates every cell and wire by 5% on both sides of a path and
gives credit only for the shared part of the tree. A register-to-register
path of the top was estimated to lose about 0.05 x (6.42 + 6.42) = 0.64 ns of
setup at the slow corner. On the routed final databases, flat timing reads
the worst setup slack again with the clock paths underated: -0.166 ns in
place of -0.690 ns, so the trees' length costs the worst path 0.524 ns at
the slow corner, 5.4% of the period (0.297 ns at the fast corner; record
2026-12-22-lerma_fec-closure, section 10). The registers are then clocked
7.06 ns after the ``clk`` port.

The routed top of release 1.0 missed setup after its route stage (-0.689 ns
at 66 ends on the first route) and was closed by four ECO rounds on the
routed database: its sign-off runs read setup +0.134 ns and hold +0.093 ns
(record 2026-12-23-release-build, section 6). Its tree was kept, so its
registers are still clocked 7.06 ns after the ``clk`` port. The low-power
design builds a shorter tree at both levels (section 13.4), and after
release 1.1 the frozen top is laid out by the low-power top's stages as
well.

6.4 Load latency
----------------

The load latency is defined in the Lerma-FEC Interface Specification,
section 7. Without contention the path takes one cycle in each of the
following registers.

===== ======================================================================
Cycle Register
===== ======================================================================
1     Descriptor register of the engine
2     Fetch request register of the engine
3     Request register of the top
4     Bank address register (permutation and arbitration)
5     SRAM access
6     Bank data-out register
7     Crossbar output register
8     Fetch input register of the engine
9     Unpacked branch input register of the SISO
===== ======================================================================

That is 9 cycles against 11, so at most two stages may be added on this path.

6.5 Block cycles
----------------

A block takes the load, twelve half-iterations for six iterations, the
read-out of 512 cycles and 32 cycles of output. With the half-iteration of
section 4.3 this gives the following counts against 16,000.

========= ================ ============ ==========
WINDOW    Half-iteration   Block        Margin
========= ================ ============ ==========
16        1,108            13,849       2,151
20        1,120            13,993       2,007
24        1,124            14,041       1,959
========= ================ ============ ==========

At W = 20 the block is 9 + 12 x (1,040 + 60 + 20) + 512 + 32 = 13,993 cycles.
The margin of about 2,000 cycles absorbs fetch contention in the first
half-iteration and waits for ``fr_`` at ``out_arbiter``.

6.6 Bank bandwidth
------------------

Each bank serves one access per cycle, eight in all. Ingest at one LLR per
cycle makes at most 0.5 write per cycle, because a beat of four LLRs can
straddle two words. Four engines in their first half-iteration read at most
4 x 0.30 = 1.2 words per cycle and the Viterbi decoder 0.2, so the demand
stays below 2 accesses per cycle.

7. Floorplan
============

7.1 Partition outline
---------------------

The partition is a 1.5:1 rectangle at 56% utilization, counting macros and
standard cells against the core area. Its outline follows from the SRAM area
and the cell estimate.

::

   u_sysext       685.49 x 385.37           = 264,167 um2
   u_parity,
   u_interleave   2 x 236.8 x 336.46        = 159,347 um2
   SRAM                                      = 423,515 um2
   Cells          36,000 x 12.78 um2        = 460,000 um2
   Core area      883,515 / 0.56            = 1,577,705 um2
   Height         sqrt(1,577,705 / 1.5)     = 1,025.6 um
   Width          1.5 x 1,025.6             = 1,538.4 um

The cell estimate is the planned count at an average of 12.78 um2, scan flops,
clock tree and repair buffers included. The outline is rounded up to
1,560 x 1,040 um, which is 54.5% at the estimate. It is re-derived from the
first synthesis and fixed at RTL freeze.

The three SRAMs sit along the edge opposite the pins with their pin edges
facing the logic. They take 1,159 um of the 1,560 um edge. The recursions are
placed between them and the pin edge, and ``ext_scale`` in a region held at no
more than 50% density. The partition's signal pins are on Metal4 on its pin
edge, within the 1,130 um of it that lies nearest the engine's own east end
(520 to 1,650 um from its west corner), with the fetch port nearest the end.
In all four placements that end faces the central channel, where the top's
arbiter, scheduler and output logic sit. With the pins spread over the whole
edge, the fetch port lay at the outer end of each engine, and the top's global
route ran out of horizontal tracks over the bank rows, where only Metal5 runs
horizontally.

7.2 Top die
-----------

The engines surround the central banks. Data enters at the west end of a
central stripe, is written into the banks, is read through the crossbar to the
engines above and below, and leaves at the east end.

::

              north edge: s_axi_*, ctrl_clk, ctrl_rst_n
 +-------------------------------+--+-------------------------------+
 | u_engine_0  R0                |ch| u_engine_1  MY                |
 | SRAMs north, pins south       |  | SRAMs north, pins south       |
 +-------------------------------+--+-------------------------------+
 | pin-access strip (20 um)                                         |
 | bank 0 R0 | bank 1 R0 |gap| bank 2 R0 | bank 3 R0  (pins south)  |
 | dm_ -> ingest | arbiter, scheduler, reg_file, viterbi | out -> fr_ |
 | bank 4 MX | bank 5 MX |gap| bank 6 MX | bank 7 MX  (pins north)  |
 | pin-access strip (20 um)                                         |
 +-------------------------------+--+-------------------------------+
 | u_engine_2  MX                |ch| u_engine_3  R180              |
 +-------------------------------+--+-------------------------------+
              south edge: scan_*, test_mode

The bank rows are wider than the engine rows (3,177.92 against 3,160 um) and
set the width of the core. The die follows with a 35 um band on each side for
pin access, and a central stripe of 247 um for the top logic.

::

   Width    4 x 784.48 + 40 (gap) + 2 x 35                     = 3,247.9 um
   Height   2 x 1,040 + 2 x 20 + 2 x 336.46 + 247 + 2 x 35     = 3,109.9 um

The die is 3,250 x 3,110 um. The stripe and the two strips give 912,000 um2 for
the top logic, so the planned 28,000 cells at the same average area (358,000
um2) fill about 39% of it and the specification's estimate about 20%. The
stripe is sized for the read crossbar from eight 64-bit banks to five readers
rather than for cells.

The channels between engines are 40 um and plain. The gap between banks 1 and
2 (and 5 and 6) lines up with the channels. The banks block Metal1 to Metal4
and Metal5 runs horizontally, so only TopMetal1 crosses a bank row, and it
drops to the engine pins in the pin-access strip. An engine has 175 pins, and
the two banks that it faces offer 1,569 / 3.28 = 478 TopMetal1 tracks, so the
crossing uses 37% of them and leaves the rest for supply straps.

7.3 Pins and routing layers
---------------------------

The pins of ``lerma_fec`` are placed as the following table gives.

================= =============================================== ===== =================
Edge              Pins                                            Count Layer
================= =============================================== ===== =================
West              ``clk``, ``rst_n``, ``dm_*``, facing the stripe 33    Metal3
East              ``fr_*``, facing the stripe                     40    Metal3
North             ``s_axi_*``, ``ctrl_clk``, ``ctrl_rst_n``, in   118   Metal2, Metal4
                  the free corner beside ``u_engine_0``
South             ``scan_*``, ``test_mode``, in the channel       26    Metal2
================= =============================================== ===== =================

The corner beside ``u_engine_0`` is 75 um wide and gives 82 um of the north
edge, or about 170 slots on each of Metal2 and Metal4, for the 118 north
pins. All of them stand there, because the AXI slave's logic is one block:
with the read channel in the other corner, its wires ran the length of the
north pin-access strip, the only way between the corners, and overflowed it
(record 2026-12-22-lerma_fec-routing). The corners' rows are open to top
cells, 5 um clear of the engines, so that the AXI wires can be buffered, and
their port registers placed, along the 1,100 um between the pins and the
stripe. The channel mouth is left to the channel's own wires, because the AXI wires
that turned out of the channel into the pin-access strip overflowed the
global route beside the engines' fetch pins. The partition routes signals on
Metal1 to Metal5. The top routes signals up to
TopMetal1 and uses TopMetal2 for power only.

8. Power grid
=============

The supply nets are ``VDD`` and ``VSS``. The SRAM pins ``VDD!`` and
``VDDARRAY!`` connect to ``VDD`` and ``VSS!`` to ``VSS``. The partition has its
grid on Metal5 and TopMetal1, with its supply pins on TopMetal1. Metal5 straps
cross the Metal4 supply pins of each SRAM. The top has horizontal TopMetal2 straps
over the whole die, which reach the engines' TopMetal1 pins through vias. In
the area of the top logic, TopMetal1 and Metal5 straps carry the supply down to the
cell rows and to the Metal4 supply pins of the banks.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add. Each level gets 1.5%, which is 18 mV of the 1.2 V supply.
The partition is measured from its TopMetal1 pins and the top from its
TopMetal2 pins.

9. Scan and clock gating
========================

Full scan covers every flop except the first stage of each reset
synchronizer. No chain mixes ``clk`` and ``ctrl_clk`` flops. The flow stitches
the chains as the following table gives, and balances their lengths within
each level.

======== ======================= ============ ===============================
Chains   Level                   Clock        Contents
======== ======================= ============ ===============================
0 to 7   ``u_engine_e``          ``clk``      Chains 2e and 2e+1, two per
                                              engine
8 to 10  ``lerma_fec``           ``clk``      Top logic
11       ``lerma_fec``           ``ctrl_clk`` Control domain
======== ======================= ============ ===============================

The top therefore has 12 scan inputs and 12 scan outputs. Clock gates are
``sg13g2_slgcp_1`` behind the wrapper ``clock_gate``, with the test enable on
``scan_en`` so that gated flops shift. Register arrays loaded under an enable
(the input buffer and the carrier configuration) use clock gates instead of
hold multiplexers. The window stack shares the SISO's step clock and writes one
entry a step by address, so its bits keep hold multiplexers (section 10.3).

10. Sizes
=========

10.1 Levels
-----------

The Lerma-FEC Block Implementation Specification estimates 18,000 cells for
the partition and 14,000 for the top. The locked limits plan twice those
counts, and the sign-off size check accepts up to 1.5 times the planned count.
The synthesized counts are those of the flow's netlists (``1_2_yosys.v``),
which the size check reads. Buffers, ties and macros are left out as the check
leaves them out, and the top's count holds the four engines as black boxes.
The last column counts the buffers and ties as well. The counts at ``WINDOW``
= 20 are given in the following table.

================ ============= ======= ============= ============== =========
Level            Specification Planned 1.5 x planned Synthesized    All cells
================ ============= ======= ============= ============== =========
``turbo_engine`` 18,000        36,000  54,000        20,971 (+17%)  22,797
``lerma_fec``    14,000        28,000  42,000        24,838 (+77%)  27,458
As placed        86,000        172,000 258,000       108,722        118,646
================ ============= ======= ============= ============== =========

Both levels pass the size check. Nothing was removed or added to come nearer
to the estimates. The partition holds 5,148 flops and 2 clock gates, and the
top 5,926 flops and 118 clock gates. The flops alone are 42% of the top's
estimate.

10.2 Units
----------

The flow flattens each level, so its netlist gives the flops and clock gates
of a unit by their instance names but not its logic. ``make size-report``
therefore synthesizes both levels again with their hierarchy kept, on the
flow's own script and settings, and prints the cells of every unit
(``scripts/size_report.py``). The flops of each partition unit are the same in
both netlists. The top's kept hierarchy has 28 more flops, which the flattened
synthesis merges or removes as constant, and 17% more cells without buffers,
because the flattened synthesis optimizes across unit boundaries. The counts
of the partition's units are given in the following table.

===================== =================== ===== ===== ====== ======= ======
Unit                  Module              Flops Clock Logic  Without All
                                                gates        buffers cells
===================== =================== ===== ===== ====== ======= ======
``u_siso``            ``siso``            4,401 1     12,637 17,039  18,513
``u_fetch``           ``fetch_unpack``    373   0     1,899  2,272   2,503
``u_interleave_addr`` ``interleave_addr`` 64    0     296    360     405
Boundary registers    ``turbo_engine``    160   0     93     253     266
``u_perf``            ``perf_counters``   42    0     169    211     219
``u_decoded_out``     ``decoded_out``     49    0     75     124     139
``u_ext_scale``       ``ext_scale``       0     0     123    123     124
``u_ctrl``            ``engine_ctrl``     19    0     79     98      99
SRAM wrappers (3)     ``sram_*``          38    0     12     50      114
``u_reset_sync``      ``reset_sync``      2     0     4      6       7
``u_clock_gate``      ``clock_gate``      0     1     2      3       3
Sum of units                              5,148 2     15,389 20,539  22,392
Flow netlist                              5,148 2     15,821 20,971  22,797
===================== =================== ===== ===== ====== ======= ======

The counts of the top's units are given in the following table.

============================ ================== ===== ===== ====== ======= ======
Unit                         Module             Flops Clock Logic  Without All
                                                      gates        buffers cells
============================ ================== ===== ===== ====== ======= ======
``u_viterbi``                ``viterbi``        1,126 8     7,719  8,853   9,204
``u_deint_arbiter``          ``deint_arbiter``  685   15    7,051  7,751   8,693
``u_scheduler``              ``scheduler``      1,220 48    2,659  3,927   4,252
``u_out_arbiter``            ``out_arbiter``    1,044 26    2,303  3,373   3,571
``u_core_regs``              ``core_regs``      271   0     1,497  1,768   1,982
``u_ingest``                 ``ingest``         286   5     1,202  1,493   1,609
``u_reg_file``               ``reg_file``       69    0     217    286     351
``u_axi_lite_slave``         ``axi_lite_slave`` 93    0     192    285     302
``u_bank_0`` to ``u_bank_7`` ``deint_bank``     1,152 16    56     1,224   1,240
Reset synchronizers (4)      ``reset_sync``     8     0     16     24      28
Top level                    ``lerma_fec``      0     0     0      0       5
Sum of units                                    5,954 118   22,912 28,984  31,237
Flow netlist                                    5,926 118   18,794 24,838  27,458
============================ ================== ===== ===== ====== ======= ======

10.3 Large units
----------------

The SISO holds 83% of the partition's cells with hierarchy kept, and most of
them serve the sliding window. The input buffer is a shift register of 4W - 2 =
78 steps of 25 bits (1,937 flops after synthesis), read through 20-to-1
multiplexers for the acquisition (15 bits) and backward (25 bits) recursions.
The window stack holds 20 entries of 77 bits (1,540 flops). It runs on the
SISO's step clock and writes one entry a step by address, so each of its bits
has a hold multiplexer, and it is read through a 20-to-1 multiplexer of 77
bits. The three recursions hold 8 metrics of 12 bits each (288 flops) with an
add-compare-select per state, and the output pipeline holds 360 flops for the
16 sums and the two maximum trees. Each step of ``WINDOW`` adds about 460 cells
and 177 flops (record 2026-12-21-first-synthesis). ``fetch_unpack`` has a queue
of four 60-bit words for the four fetch credits (240 flops), the 72-bit tail
register, and the selection of one step's LLRs from a word with depuncturing.

The Viterbi decoder is the largest unit of the top. Its trellis (6,164 cells
with hierarchy kept) holds 16 path metrics of 12 bits and 16 survivors of 28
bits (640 flops), with a two-way select on every survivor bit for register
exchange and an add-compare-select per state (190 to 286 cells, 3,916 in
all). The best-state search over 16 metrics and the output word take 1,660
cells, and the input (1,337 cells) holds a queue of four 60-bit words and the
depuncturing window of 11 LLRs.

``deint_arbiter`` carries the read crossbar. Five 60-bit data registers (300
flops) each select one of eight banks, and each bank selects its 10-bit row
from five readers and ingest under a six-way round robin (49 cells a bank).
The five read ports (300 cells each) compute the cross-frame permutation of
the next word address a cycle ahead of the request.

The scheduler is the only copy of the state of eight carriers. It holds three
saturating 16-bit counters a carrier (384 flops), the 13-bit base, slot start
and group start of each carrier (312 flops), the rest of the configuration and
pointers, and 48 clock gates. ``out_arbiter`` holds five buffers of four 33-bit
words (660 flops), the engines' 32-bit boundary registers on the top side (128
flops) and the skid and ``fr_`` registers. ``core_regs`` keeps the engines'
status, block cycles and load latencies (120 flops) and the table write
registers of four engines, and ``ingest`` registers five 24-bit beats with the
pointer lookup and its bypass. Each bank wrapper holds 144 flops at the macro's
pin edge (row, mask, write data and read data).

10.4 Window length
------------------

``WINDOW`` moves the size most. Each step of it adds about 180 flops (four
input-buffer entries of 25 bits and one stack entry of 77 bits), about
11,200 um2 as scan flops of 63.5 um2, so the accepted range of 16 to 24 moves
the cell area by about 45,000 um2 either way. At W = 20 the window storage is
3,477 flops, or 221,000 um2. The partition's cells take 601,025 um2 as
placed, and its outline of 1,671.84 x 1,114.56 um was derived from the first
synthesis by the rule of section 7.1.

11. ECO
=======

After sign-off, the extrinsic scale becomes selectable per block from
``desc_ext_scale`` (Lerma-FEC Decoding Algorithm, section 1.5). The change is a
partition ECO on the frozen database, and the top is re-timed. The field is
already held and echoed, so the ECO adds gates and no flops, placed in the
``ext_scale`` region. Outline and pins stay unchanged, at least 95% of the
frozen instances stay unmoved, and the limits are the same. The frozen RTL and
scripts stay as they are, and the ECO has a separate sign-off configuration.

12. Verification and sign-off
=============================

The specification and the bit-exact reference model come before the RTL. The
self-checking top testbench is written from the specification by an author
other than the RTL's, and also tests ``turbo_engine`` where it stands. It
compares each carrier's stream of ``fr_`` words alone with the model. Its
figures are goals in the top's limits, as the following table gives.

============================== ============================================ =======
Figure                         Run                                          Limit
============================== ============================================ =======
``bench_block_cycles``         Sustained workload, all four engines busy,   16,000
                               ingest at one LLR per cycle, longest block
                               read from the performance counters
``bench_load_latency_cycles``  One block without contention                 11
============================== ============================================ =======

Further bench runs reset each domain alone in mid-traffic and make an access in
the first cycle after each reset ends, reconfigure a carrier in traffic, write
a table to a busy and to a disabled engine, and stall ``fr_ready``. The
testbench is a locked file, so a further step stands in a patched copy of it,
the discards bench (``tests/bench/ingest_discards.patch``): six beats that
the ingest rules discard are sent to a convolutional carrier whose two groups
are stored, and the decoded words must stay those of the model. Sign-off runs
it as an extra bench in its coverage and mutant checks, and as the test of a
planted fault in the write queue's push.

Sign-off is the installed ``signoff`` command at both levels, with the port
budgets of section 6.2 in the partition's configuration. Scripts of the project
cover a scan shift simulation through every chain, a four-state Icarus
run in which no control output is unknown after reset, flat timing across both
levels, the kit's antenna rules on each final GDS with a diode or driver
counted only from the metal that joins it to the gate, and the floorplan and
scan targets that the command does not measure (utilization, aspect ratio,
channel width, pin edges, macro orientation, chains, routing layers,
unmoved instances in the ECO). CI runs the checks of
the design and the bench, the early checks of both levels and the flow through
global placement of the partition. The full build to GDS with sign-off of
both levels runs outside CI, and its results stand in the run records.

13. Power
=========

Power is judged by sign-off on the released workload (bench run ``workload``,
all four engines busy) at the typical corner, on the final netlist with its
extracted parasitics. The engines' timing views carry no power, so the top's
figure covers its own cells and the eight banks, and the decoder's total is
the top's figure plus four times the partition's.

13.1 Breakdown of the released design
-------------------------------------

The partition's breakdown of the ECO design is given in the following table,
summed by group from ``power/instances.tsv`` of its sign-off power run
(record 2026-12-24-lowpower, section 2).

========================== ========== ========= =======
Group                      Instances  Power     Share
========================== ========== ========= =======
Clock tree cells           1,324      13.08 mW  42.4%
Registers                  5,148      12.91 mW  41.9%
SRAMs                      3          2.30 mW   7.4%
Logic and data buffers     19,012     2.40 mW   7.8%
Hold delay cells           852        0.13 mW   0.4%
Clock gates                2          0.01 mW   0.0%
Total                                 30.83 mW
========================== ========== ========= =======

Of the 1,324 tree cells, 1,185 are ``sg13g2_buf_16`` buffers, which take
12.95 mW. The others are the tree builder's dummy loads and 25 ``sg13g2_buf_8``
buffers. Counted from the ``clk`` pin, the tree has 13 levels of two to eight
16x buffers before it fans out, 585 16x leaf buffers at level 19 with 4.3
sinks each on average, and the SRAM clock pins at levels 31 to 33. The
registers are clocked 2.81 to 3.29 ns after the pin at the slow corner (the
view's insertion delay). Two clock gates serve 5,147 registers: the SISO's step
gate (4,075 registers) and the engine gate (660).

The top's own cells and banks take 40.0 mW at the route stage of the frozen
top with the ECO partition (its four ECO rounds not included): the tree
31.54 mW (3,582 16x buffers, 31.13 mW), registers 4.97 mW, banks 1.62 mW,
clock gates 0.94 mW, logic and data buffers 0.77 mW and hold delay cells
0.16 mW. Sign-off's figure for the top counts each engine at the power of
its own run, so the released 163.36 mW is 40.0 mW of the top's own and
4 x 30.83 mW of engines. The top's registers are clocked 7.06 ns after the
``clk`` port, and about 4.1 ns of that is delay buffers ahead of the
register tree that wait for the engines' insertion delay (section 6.3.1).

13.2 SRAM read path
-------------------

Each SRAM output goes straight into a register (section 6.1). With the SRAM
clock pin and the capturing register on one balanced tree, the worst read
path of the two-port macro at the slow corner is made up as follows (4_cts
database of the low-power partition, placement parasitics, 5% derate).

============================================ ==========
Item                                         Time
============================================ ==========
Clock period                                 9.708 ns
SRAM clock-to-output, derated (``A_DOUT``)   -7.825 ns
Register setup (``sg13g2_sdfrbpq_1``)        -0.321 ns
Setup uncertainty                            -0.300 ns
Clock arrival, SRAM pin late less register
early (derate and placement of the branches) -0.534 ns
Slack                                        +0.728 ns
============================================ ==========

The single-port macros read with +1.26 and +1.28 ns. The read path therefore
needs no skew at the SRAM clock pins, and the low-power partition keeps none.

13.3 Levers
-----------

The following levers were estimated from the breakdown before the low-power
build. Each gain is at the typical corner on the workload.

====================================== ============================================ ===========
Lever                                  Estimate                                     Gain
====================================== ============================================ ===========
Partition tree of 8x and 4x buffers    Buffer input and internal power fall with    6 to 8 mW
                                       size: a 16x buffer loads its driver with
                                       17 fF, an 8x one with 8.6 fF and a 4x one
                                       with 3.7 fF, while a cluster of eight
                                       registers is 23 fF of clock pins
No delay at the SRAM clock pins        Section 13.2; shortens the tree and the      under 0.1 mW
                                       partition's insertion delay
A clock gate per window-stack entry    1,540 registers are written once in 20       1 to 3 mW
                                       steps; their clock pins and hold
                                       multiplexers stop between writes
Power recovery after the tree          Logic and data buffers are 2.40 mW           0.1 to 0.3 mW
Top: entry buffer, trunk, small leaves The top's 3,582 16x tree buffers take        15 to 25 mW
                                       31.1 mW of its own 40.0 mW (route stage of
                                       the frozen top); 8x and 4x buffers as in
                                       the partition
Top: delay from the engines' insertion The top's registers need to be clocked only  in the
                                       the engines' insertion delay after the       above
                                       engines' pins, 3.3 ns in place of 7.06 ns,
                                       so most of the delay buffers go
====================================== ============================================ ===========

13.4 Low-power implementation
-----------------------------

The low-power design (variant ``lowpower``) has the function, clocks,
outline, pins and limits of the ECO design and is built again from synthesis.
Its RTL is the ECO RTL with one patch, applied to a copy: each window-stack
entry has a clock gate of its own whose enable is the step's write to that
entry, so the stack loses its hold multiplexers. The change is cycle-exact,
and the bench and the equivalence checks pass on it unchanged.

The partition's tree has 4x leaf buffers of at most eight sinks within
40 um, 8x buffers above them and at the root, and a buffer every 200 um on
the way. The tree builder balances the gated branches against the free ones
and takes no insertion delay for the SRAMs. The leaf buffer of each SRAM
clock pin is a 16x one, to keep that pin's slew under 150 ps. Cells on paths
with more than 0.4 ns of slack are downsized after the tree.

The top's ``clk`` pin on the west edge drives one 16x buffer, whose wire runs
on the upper layers to a second 16x buffer in the die's middle, where the
tree starts. Its clock nets are routed on Metal4, Metal5 and TopMetal1. Each
engine's ``clk`` pin has a 16x buffer of its own in the pin-access strip,
driven from that trunk, so the engines are clocked early by about their own
insertion delay. The tree below the middle buffer has 4x leaf buffers of at
most eight sinks within 40 um and 8x buffers above them, one every 300 um.
Every clock gate copy drives a 4x buffer among its registers, and any clock
net over eight loads is split into groups of eight. The free registers and
banks then get 8x buffers at the root of their branch until their mean
arrival equals the gated registers', the ``ctrl_clk`` root gets buffers until
its mean equals ``clk``'s, and each engine pin that arrives early gets buffers
until it lies within 0.1 ns of its target. The top's registers are then
clocked about 3.3 ns after the ``clk`` port at the slow corner (placement
parasitics), against 7.06 ns in release 1.0, as the engines' insertion delay
of 1.95 to 2.45 ns and the trunk require.

The tree, the balance, the repairs and the global route estimate each wire
with the per-layer resistance and capacitance that sign-off's extraction
gives a routed wire of the frozen top (``flow/lerma_fec/lowpower/fitted_rc.tcl``,
written by ``make lerma_fec-lowpower-fit-rc``). The top is then closed by its
route stage, one repair stage on the routed database (release 1.0's first
ECO script) and a fix stage in rounds on the routed database. Each round
gives a 4x buffer beside its driver to every net within 10% of a slew or
capacitance limit in mode ``func`` or ``shift`` (the ``scan_en`` fanout tree
is constant in ``func``) or on a path within 0.1 ns of the setup target, a 4x leaf
buffer of their own to the register clock pins above 135 ps at the typical
corner (one for each group within 50 um), since sign-off limits that slew to
150 ps, and a delay cell to every register input within 0.05 ns of the hold
target at the slow or fast corner in mode ``func`` or ``shift``. A leaf
buffer clocks its registers one buffer later (up to about 0.35 ns at the
slow corner), which the port registers' bar of 0.5 ns around the mean clock
arrival in mode ``func`` does not leave room for: a port register of that
mode that needs one gets an 8x buffer beside its net's driver instead,
driven from the driver's own input net, and so does any register on a port
path later than 90% of its mode's bar (1.2 ns in mode ``shift``, where every
scan register is on a port path). Antenna faults get diodes, and only the
changed nets are routed again.

Every signal input of a macro (a bank SRAM or an engine) and every cell input
that a macro output drives has a diode of its own on the nearest free site.
The kit's rule deck counts a diode or driver only from the metal that joins it
to the gate, and ``check_antennas`` sees neither the gates and wires inside
the macros nor a driver inside an engine, so these pins are guarded whether
or not the check lists them. The inputs get theirs before placement (clock
pins after the tree), the loads before the global route, and each later
repair or fix round adds one to every new load.

After release 1.1 the frozen top is laid out by the same stages with the
frozen partition's views, so both tops have the same tree and closure. The
frozen top's global route keeps 0.10 of the Metal3 tracks in reserve instead
of 0.20, without which it ended with overflow in the strips beside the bank
rows.
