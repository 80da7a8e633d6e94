.. ===========================================================================
.. 2026-12-22-lerma_fec-routing.rst : top mutants, corner trial, detailed route
.. ===========================================================================

=====================================================
Run Record: Top Mutants, Corner Trial, Detailed Route
=====================================================

1. Mutants of the top
=====================

Sign-off's mutant check of the top caught 24 of 30 mutants (bar 26) and 19
of 20 of the control draw. Three survivors change behaviour that the
interface specification had not stated, although the RTL implements it and
users of the block rely on it. The specification now states it (Lerma-FEC
Interface Specification, sections 4.7 and 7), as implemented:

- every bank grants its requesters round robin, in the order ingest,
  engines 0 to 3, Viterbi decoder, so a waiting request is granted within
  five cycles and a block's load latency is at most 16 cycles with
  contention;
- with blocks waiting and ``fr_ready`` high, the first words of
  consecutive convolutional blocks leave at most 1,047 cycles apart.

The bench checks both, and that ``ENGINE_STATUS`` shows every carrier that a
case does not use as idle. The bound of 1,047 cycles is the figure that the
RTL gives in every run (the same gap for every puncturing), so it has no
margin. Each new check was seen to fail on its mutant, applied by hand to a
scratch copy of the RTL, and to pass on the RTL.

========= ======================================= ====================================
Mutant    Change                                  Outcome
========= ======================================= ====================================
27        bank 1 round robin becomes fixed        caught by ``test=single`` (load
          priority                                latency 255 against 9)
17        Viterbi fetch request term stuck at 0   caught by ``test=registers`` (gap
                                                  1,048 against 1,047)
108       scheduler fetch carrier compare         caught by ``test=punct``
          inverted (control draw)                 (``ENGINE_STATUS`` 0x0000F80F)
7         ``u_ingest.beat_sos_q`` never reset     survives: read only while
                                                  ``beat_valid_q`` is set, which the
                                                  same edge loads
8         ``stat_block_cycles`` never reset       survives: reloaded every cycle from
                                                  a counter held at zero in reset
11        clock gate closed during reset          survives: the register behind it
                                                  has no reset and is read only after
                                                  a fetched word loads it
22        load latency saturation term stuck      survives: needs a latency of 256
                                                  cycles, and round robin keeps it at
                                                  16 or below
========= ======================================= ====================================

``signoff run signoff/lerma_fec.toml --only lock,design,bench,mutants -j 3``
on this testbench and the top RTL of ``b567b9b``:

::

   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The bench took 70 s in sign-off before and after, and 525,294 simulated
cycles against 509,940.

2. Corners beside the bank rows closed to placement
===================================================

The last global route of the top ended at 31 overflow over the west end of
the north bank row, where scheduler and register file cells placed in the
corner beside the bank row send their wires east over bank 0 on Metal5
(record 2026-12-21-lerma_fec-spread-pins, section 6). A scratch trial
closed the four corners beside the bank rows to global placement with hard
blockages and made them soft after it, so that legalization, repair and the
engine pin diodes could still use them.

The logic left the corners, but it moved into the strips beside the engines'
pin edges and into the middle band (own count of cell area on the clocked
databases):

============================ ============ ============
Place                        Last run     Trial
============================ ============ ============
corner beside bank 0         25.1%        1.9%
north strip                  32.9%        48.3%
south strip                  15.8%        32.0%
middle band                  70.6%        71.3%
============================ ============ ============

With the fuller north strip, legalization after the 695 engine pin diodes
failed on 22 cells within 500 by 200 um (``DPL-0036``: crossbar and
output arbiter boundary flops and wire buffers). With the reach of the
placement stage it passed, but the global route then overflowed by 495,
427, 309, 446 and 556 at passes 5 to 25 (30 in the last run at pass 25),
most of it vertical over the north bank row at x 1,000 to 1,600 um, where the
logic that had moved into the middle band now crosses the bank row on
TopMetal1 beside the engines' fetch wires. The run was stopped and the trial
was not pursued. The corners stay open: their logic costs 31 overflow in
one place, and moving it costs more across the bank row.

3. Detailed route from the global route with overflow
=====================================================

``make lerma_fec-final`` (six threads) ran the global route stage again on
the clocked database of the last run, with the hook of commit ``2ff4d59``.
It ended as before, at 31 overflow (27 on Metal5), in 12.6 minutes:

::

   Metal5         1016779        315271           31.01%             1 /  0 / 27
   Total          2181337        707764           32.45%             3 /  1 / 31

The detailed route started from it and converged to no violation:

========= =========== ============ ========= ===========
Iteration Violations  Time (min)   Iteration Violations
========= =========== ============ ========= ===========
0         33,087      12.5         6         1,424
1         8,827       11.4         7         1,248
2         8,002       13.1         9         1,123
3         2,230       11.5         10        563
4         1,862       6.0          12        71
5         1,695       3.9          14 on     1, then 0
========= =========== ============ ========= ===========

The report of iteration 5 (1,695 violations, 1,326 of them Metal5 shorts)
placed nearly all of them at the north edge of the north bank row and in the
north pin-access strip (y 2,056 to 2,106 um), spread along the whole row,
and none in the south. The nets were wires running along that strip: the
AXI read channel, whose pins were in the north-east corner while
``u_axi_lite_slave`` was placed in the north-west one, repeaters of those
wires, and the status registers of ``u_core_regs`` placed beside the
engines' pins. The router cleared them by iteration 14.

The flow's antenna repair after the route then stopped the stage, and the
routed database was not written:

::

   [INFO DRT-0180] Post processing.
   Took 5825 seconds: detailed_route ...
   [INFO GRT-0012] Found 266 antenna violations.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   Total cells:                     289
   Diamond Move Success:            288 ( 99.65%)
   [INFO DPL-0035]  ANTENNA_154
   [ERROR DPL-0036] Detailed placement failed.
   Elapsed time: 1:37:28[h:]min:sec.

The repair legalizes its diodes with the placer's default reach, which no
script can widen, and one diode found no site. The detailed route stage now
skips that repair (``SKIP_ANTENNA_REPAIR_POST_DRT`` in
``flow/lerma_fec/config.mk``), so that it writes the routed database, and
the 266 antenna violations are open until a stage of their own repairs them.
The setting acts only in the detailed route stage, so the synthesis to
clock tree databases of this run were kept, and their stamps were renewed
without running them again. The stage's log of this run was deleted by the
next run's clean step; the lines above are copied from the console.

A scratch run with every AXI pin, ``ctrl_clk`` and ``ctrl_rst_n`` in the
north-west corner (``flow/lerma_fec/pins.tcl``) was started beside it, to
take the read channel off the north strip.

4. AXI port in one corner
=========================

The violations of the detailed route and the 31 overflow of the global route
had one cause in common. The AXI write channel had its pins in the free
corner beside ``u_engine_0`` and the read channel, ``ctrl_clk`` and
``ctrl_rst_n`` theirs in the corner beside ``u_engine_1``, 3,400 um away,
while placement put ``u_axi_lite_slave`` and the register file beside the
write channel. The read data, the read address and their repeaters
therefore ran the length of the die along the north pin-access strip, the
only way between the two corners, and filled Metal5 there and over the
north bank row. Every AXI pin, ``ctrl_clk`` and ``ctrl_rst_n`` now stand in
the corner beside ``u_engine_0`` (118 pins from x 2.3 to 83.9 um, 86 on
Metal2 and 32 on Metal4, ``flow/lerma_fec/pins.tcl``).

A run of the whole top flow on that pin placement (scratch area, six
threads, the flow of commit ``73b2b5e`` with the new ``pins.tcl``) reached
the detailed route:

=============================== ================ ================
Figure                          Pins split       Pins in one corner
=============================== ================ ================
Hold buffers after the tree     3,228            3,046
Setup after the tree (flow)     no violation     no violation
Global route overflow           31               0
Global route use (all layers)   32.45%           23.62%
Global route use (Metal5)       31.01%           16.05%
Global route wire length        6,015,348 um     4,545,943 um
Global route stage time         12.6 min         5.9 min
=============================== ================ ================

::

   Metal5         1016779        163185           16.05%             0 /  0 /  0
   TopMetal1         155273         28611           18.43%             0 /  0 /  0
   Total          2181337        515196           23.62%             0 /  0 /  0

5. Routed top and its first sign-off run
========================================

On the pins of section 4 the detailed route converged from 22,079
violations at iteration 0 (14.9 minutes) and 4,977 at iteration 1 to none,
in 67 minutes; the stage wrote its database, the final stage its GDS (255 s).
The route left 184 nets over the antenna rule (200 pins), which the stage
no longer repairs:

::

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 1:07:07[h:]min:sec. CPU time: user 20059.51 sys 25.50 (498%).
   [INFO ANT-0002] Found 184 net violations.
   [INFO ANT-0001] Found 200 pin violations.

``signoff run signoff/lerma_fec.toml -j 8 --record`` on that database (the
flow of commit ``212c9bc``, 48 minutes) ended in ``SIGNOFF FAIL``: 22 checks
passed, among them placement, grid, ``ir``, power, ``gatesim``, equivalence,
crossings, clocks, mutants and coverage. The checks routing, ``drc``, ``lvs``
and ``levels`` found nothing wrong and failed only on their pending rows,
which said that the top had no routed database; those rows are removed.
``structure`` failed on ten unread AXI inputs, the protection inputs and
address bits 1:0, which the interface specification now names as ignored;
they are listed under ``[[allow]]``, and ``--only structure`` then passed.
The remaining misses:

=================== =================================================== ==========================================
Check               Figure                                              Cause
=================== =================================================== ==========================================
slack, setup        -1.623 ns slow, 76 of 13,403 ends, 38.63 ns in all  no repair after the global route; the worst
                                                                        path (a clock gate enable) carries two hold
                                                                        delay cells and weak drivers on long wires
slack, hold         -0.168 ns slow, -0.114 ns fast, 126 ends fast       hold repaired on placement parasitics; the
                                                                        worst is a scan stitch between gated
                                                                        branches 0.3 ns apart
electrical          4 slew, 18 capacitance and 1 fanout pins over       unrepaired long wires; one gated clock's
                                                                        root buffer with 16 loads
antenna             184 nets, worst ratio 345 against 200               repair left out of the route stage
=================== =================================================== ==========================================

The worst paths are in ``runs/lerma_fec_routed_paths.txt``. The top scan
shift on the routed database passes (12 chains, 5,914 flops, 234 s). Flat
timing (``make flat-timing``, both levels' sign-off netlists and extracted
parasitics) repeats sign-off's figures and adds that every path across an
engine boundary passes:

::

   mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails unannotated
   func   slow       -1.623     -38.633     76     -0.168      -1.263     28           0
   func   fast        3.849       0.000      0     -0.115      -4.398    127           0
   func   fast   hold  in     0.368  u_deint_arbiter.fetch_valid[2]$_DFF_PN0_/Q -> u_engine_2/fetch_valid_q$_DFF_PN0_/D
   func   slow   u_engine_0    2.696     3.195       5.891     5.745   0.146

The clock offset between the levels is -0.060 to +0.146 ns at the slow
corner (budget 0.7 ns).

``make lerma_fec-handoff`` then wrote the top's hand-off views from this
database (GDS, LEF, Liberty of each corner in a session of its own, netlist,
SPEF and SDC in ``build/handoff/lerma_fec``). They carry the misses above.

6. ECO stage on the routed top
==============================

``make lerma_fec-eco`` (``flow/lerma_fec/eco.tcl``) extracts the routed
database as sign-off does, repairs limits, setup and hold, puts a diode
beside each gate pin over the antenna rule, legalizes the new cells alone and
routes the touched nets again. Its first run repaired everything on the
extracted parasitics (45 setup and 118 hold ends before; repair_design 3
buffers, 14 cells resized for setup, 771 hold buffers at a 0.1 ns margin)
and placed 203 diodes on 184 nets (largest move 62 um). The detailed route
of the 1,741 touched nets then stopped at once:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.48, 1536.78) end=(0.96, 1537.2), layer Metal4 on net dm_ready
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2950.48, 1749.67) end=(2950.56, 1748.88), layer Metal2 on net net16602

All 48 such wires end on a pin of a bank, an engine or the die. The stage
now routes every net on such a pin again too, 4,962 nets in all. That run
passed the repair as before (setup +0.093 ns and hold +0.100 ns on the
stage's own extraction, nominal RC, against -1.153 and -0.171 ns before),
but its detailed route diverged and was stopped after iteration 1:

::

   [INFO DRT-0199]   Number of violations = 434347.
   Viol/Layer      Metal1 Metal2 Metal3 Metal4   Via4 Metal5 To..l1
   Min Area             0  91970  19961  10709      0    660      0
   Short                0  15878 151345  53373      0  65940   1863

The cause was not found in this session. The same reroute on the routed
partition had failed on the same DRT-1010 and was then made by removing
every signal wire and routing the unchanged placement again; that is the
next thing to try here (about an hour of routing). A second copy of the
run, started by mistake by a dry run of make (whose recipe calls make),
shared its work folder and was stopped with it, so the first run's log is
partly lost; the figures above come from the second copy, which had the
same inputs. No sign-off run has seen an ECO result, and the stage is not
part of ``make signoff``.
