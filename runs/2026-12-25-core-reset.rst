.. ===========================================================================
.. 2026-12-25-core-reset.rst : table writes, scan_en, budgets and CI
.. ===========================================================================

=====================================================================
Run Record: Table Writes Met by a Core Reset, scan_en and Budgets
=====================================================================

1. Runs
=======

The runs of this record were made on 2026-12-25 on a new machine, from an
empty build folder, at commits ``5d953f0`` (RTL), ``ccb268d``
(constraints), ``e66fa17`` (crossing entries) and later commits that reach
no layout stage. The low-power design was built again from synthesis at
both levels by ``make signoff-lowpower`` (eight threads), the frozen and ECO
partitions by ``make signoff-partitions`` (six threads), and the frozen
top by ``make lerma_fec-eco4`` (six threads, started last).

2. Table writes met by a core reset
===================================

A table word carries two entries, which ``core_regs`` sent to the engine in
consecutive cycles. The state machine, ``tbl_we`` and the acknowledge were
all cleared by the core reset, so a core reset that reached ``core_regs``
at the edge between the two entries let the first entry reach the engine
and cancelled the second. The engine's own synchronizer keeps it out of
reset for two more cycles, so the first entry was written, and
``reg_file`` answered SLVERR because no acknowledge came.

The mend gives ``core_regs`` a late reset, the core reset delayed by two
``clk`` cycles (``u_core_late_reset``). The first entry's write enable stays
on the core reset, so a reset before the first entry leaves cancels it and
the access ends with SLVERR and no effect. The second entry's write enable,
the table address and data, the acknowledge, the response and the read data
are cleared by the late reset. Once the first entry has left, the second
follows in the next cycle and is written before the engine's reset, and the
acknowledge is held long enough for a ``ctrl_clk`` edge to take it, so the
access ends with OKAY. Other accesses have only one core action, whose
effect a later reset clears, so their response needs no change. Reset
assertion at the core is unchanged (within three ``clk`` cycles).

The testbench step "table writes met by a core reset" (run ``core_reset``)
gave the following counts.

================================ ============== ============== ============
RTL                              OKAY           SLVERR         Decoded words
================================ ============== ============== ============
Before the mend (RTL of          64             64             wrong from
``cd2de53``, new testbench)                                     carrier 0
                                                                block 1
After the mend (``5d953f0``)     96             32             bit-exact
================================ ============== ============== ============

The run before the mend ended with ``BENCH FAIL: fr_ carrier 0 block 1 word
0: expected status 001 data 7d61f976, got status 001 data 7861d976``. All
twelve runs pass on the base, ECO and low-power RTL, and ``make xcheck``
passes (control outputs known from cycle 8).

3. scan_en in mode shift
========================

Both SDCs held ``scan_en`` at 1 by case analysis in mode ``shift``, so no
sign-off mode timed the net from ``scan_en`` to the scan flops' SE pins and
the clock gates' SCE pins. Mode ``shift`` now holds only ``test_mode``, and
``scan_en`` is timed against its budget of 16 ns (40% of 40 ns). The
partition's sign-off then times 5,149 more endpoints (21,375 to 26,524 in
the frozen partition), and its worst setup end in mode ``shift`` is a clock
gate's SCE pin, as the following lines of the frozen partition's run show.

::

    setup/shift/slow_1p08V_125C 18.53 ns (at least 0), scan_en to u_clock_gate.u_cell/SCE
    hold/shift/fast_1p32V_m40C 0.038723 ns (at least 0), u_fetch.write_address[6]$_DFF_P_/Q to u_parity.u_macro/A_ADDR[6]

With ``scan_en`` free, the bypassed ``rst_n`` reaches the logic of flops that
take the reset synchronously, and ``crossings`` reported 253 unlisted
crossings in mode ``shift`` (233 in the frozen partition). Both levels now
list the resets in mode ``shift`` with scheme ``other`` and the reason that
the tester holds them steady while the clocks run, as ``signoff help
closing`` advises for a reset bypass; crossings then passed (6 of 6).

4. Partition budgets
====================

The partition's engine ports had 4.5 ns of input and output delay, which
left 4.908 ns inside instead of the plan's 4.2 ns. They now have 5.208 ns
(the top's 4.5 ns and the 0.7 ns reserve) in the SDC, in the sign-off
configuration and so in the hand-off budgets, and every partition was laid
out again with them. The following table compares the partitions' sign-off
runs with release 1.0 and 1.1 (``runs/signoff.csv`` before this record).

=================== ================== ================== ==================
Figure              Frozen             ECO                Low-power
=================== ================== ================== ==================
Verdict             PASS, 29 passed    PASS, 30 passed    PASS, 29 passed
Setup, slow         +0.722 to +0.682   +0.720 to +0.677   +0.877 to +0.649
Hold, fast          +0.050 to +0.039   +0.066 to +0.041   +0.061 to +0.048
Power               30.98 to 31.06 mW  30.83 to 30.91 mW  21.31 to 21.31 mW
Output setup, slow  +1.611 ns          not read           not read
Timed endpoints     21,375 to 26,524   21,375 to 26,524   21,415 to 26,584
=================== ================== ================== ==================

The frozen and ECO partitions' worst setup path is still the one inside
(``u_sysext`` SRAM output to its register). The low-power partition's is now
``u_ctrl.punct[1]`` to ``u_fetch.queue[2][24]``. The ECO partition keeps
99.60% of the frozen instances unmoved and the frozen LEF.

6. Frozen top
=============

The frozen top (the top of the frozen and ECO designs) was built with the
mended RTL and the new constraints through its flow stages: synthesis,
floorplan, placement (260 s), tree (492 s), global route (2,033 s) and
detailed route (3,495 s, 0 violations), six threads beside the low-power
runs. Its first ECO round on the routed database (``make lerma_fec-eco``,
``flow/lerma_fec/eco.tcl``) read the route stage as sign-off extracts it
and then stopped in ``repair_timing``.

::

    before   slow setup   -1.879 ns  hold    0.182 ns
    before   fast setup    3.109 ns  hold   -0.012 ns
    before setup endpoints below 0: 257, hold: 4
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 220 GRT-0703

The low-power repair stage met the same error earlier and runs
``repair_timing`` with ``-skip_buffer_removal`` on the routed top; the
frozen flow's ``eco.tcl`` does not, and release 1.0's netlist never reached
the case. The remaining three ECO rounds (about 3 h here) and the top's two
sign-off runs were not made, so the frozen and ECO designs are not signed
off with the mend.

7. Continuous integration
=========================

``make ci`` now runs coverage with bench and mutants at both levels, and
the low-power RTL's bench at both levels, with the function checks and the
flow's steps side by side. On a clean clone of ``beca87c`` with an empty
HOME, on a machine loaded by the layout runs, ``.ci/run`` passed in
11 min 9 s. The function runs alone, one after the other, took 12 min 30 s
(top: bench 73 s, coverage 77 s, mutants 514 s with 26 of 30 and 20 of 20
caught; partition: mutants 234 s).

5. Low-power top
================

The low-power top was built again from synthesis with the mended RTL, the
new constraints and the new partition. Its flow stages went as in the
fourth build of release 1.1: global route +0.114 ns after the flow's
repair, and the repair stage's extraction +0.216 ns before its reroute
(hold +0.045 ns fast, then +0.100 ns). The fix stage then stopped twice.

- Round 1's ``fix_find.tcl`` crashed (signal 11) after listing the limit
  nets. It asked each path pin's hold slack while it walked the path ends,
  which updates the timing and leaves the ends stale; a debug run stopped on
  an assertion in OpenSTA's vertex table. It now reads every path first
  (``2cdb608``).
- With that, three rounds ended at -0.024 ns (from -0.074 ns on entry),
  with nothing listed in rounds 2 and 3. The five ends below zero were the
  reset's paths from ``u_core_reset.stage2_n`` to the Viterbi clock gates'
  GATE pins, through eight nets on 1x and 2x drivers with slews of 0.28 to
  0.46 ns, under the 0.6 ns bound. On a path that misses the target, the
  bound is now 0.25 ns (``4b424a0``), and round 1 listed 17 nets instead
  of 7.
- Round 1 then stopped with FLW-0980: 15 nets over the antenna rule, 3 after
  the first diode pass and one after the third, each reroute bringing other
  nets over it. Up to six passes are now run (``da1b2d7``).

The final fix stage took 2,000 s, as the following table gives.

===== ============= ============= ========================= ======================
Round Setup, entry  Hold, entry   Nets listed (setup)       Antenna passes
===== ============= ============= ========================= ======================
1     -0.074 ns     +0.092 ns     148 buffered (17)         4 (15, 3, 1, 1, 0)
2     +0.243 ns     +0.080 ns     9 buffered (0)            1 (1, 0)
3     +0.249 ns     +0.079 ns     none                      none
===== ============= ============= ========================= ======================

The top's sign-off run (working bars, ``--record``) gave ``SIGNOFF FAIL
lerma_fec-lowpower (not signed off): 29 passed; failed: clocks``. Its figures
against the fourth build of release 1.1 follow.

=========================== ================= =================
Figure                      Release 1.1       Late reset
=========================== ================= =================
Power                       100.53 mW         100.66 mW
Setup, slow                 +0.130 ns         +0.249 ns
Hold, worst                 +0.083 ns         +0.079 ns
Setup in ``shift``, slow    not timed         +3.636 ns
Timed endpoints             not read          44,849
Clock slew, typical         met               169.66 ps (150)
Cell area                   681,935 um2       684,548 um2
DRC, LVS, routing           clean             clean
=========================== ================= =================

::

    fail slew/func/typ_1p20V_25C: 169.66 ps (at most 150), u_out_arbiter.engine_valid_q[2]$_DFF_PN0_/CLK; 6 of 5926 pins over

The six pins hang on clock nets such as ``net16781``, whose driver
``clkbuf_sinks_316783`` (``sg13g2_buf_4``) runs about 360 and 300 um to its
two flops. The fix stage leaves clock nets alone, and no stage of the flow
judges clock slew at the typical corner, so the miss stands in
``signoff/pending``. ``scan_en`` is timed in ``shift`` at the top as well;
its worst end is a clock gate's SCE pin in the Viterbi decoder's input
queue (+3.636 ns).

The own checks on this build:

- Flat timing (``make flat-timing-lowpower``): PASS, setup +0.249 ns, hold
  +0.014 ns at the fast corner, engine clock offset +0.157 to +0.397 ns at
  the slow corner.
- Scan shift (``make scan-shift-lowpower``): PASS, partition 2 chains, top
  12 chains.
- Four-state check on the final netlists: PASS, control outputs known from
  cycle 8.
- LEF check (``make lowpower-lef-check``): FAIL, 146 differences. The
  partition's LEF equals the frozen one. The top's reference is the frozen
  top's placed database, which was built again with the mended RTL and whose
  pin placer moved the ``dm_`` pins on the west edge (``dm_llr[20]`` from
  y = 1,625.82 to 1,525.86 um). The low-power top keeps the pins of
  ``flow/lerma_fec/lowpower/pin_positions.tcl``, which were written from
  release 1.0's frozen top: a comparison of its LEF with that file (an
  ad hoc script, not committed) found all 217 signal pins on their layer and
  position, and the two supply pins beside them. The frozen flow places its
  pins anew from the netlist, so a rebuild of the frozen top with the mended
  RTL would move them.

8. Open
=======

- The low-power top's clock slew at the typical corner (6 pins, 169.66 ps
  against 150 ps).
- The LEF check's reference moved with the frozen top's rebuild; the
  frozen flow does not hold its pins to release 1.0's positions.
- The frozen and ECO designs' top is not signed off with the mend (section
  6).
- No release run was made of these commits.
