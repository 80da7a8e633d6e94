.. ===========================================================================
.. 2026-12-25-frozen-top.rst : frozen top rebuilt, clock slew fix
.. ===========================================================================

====================================================================
Run Record: Frozen Top on the Low-Power Stages and Clock Slew Fix
====================================================================

1. Runs
=======

The runs of this record were made on 2026-12-25, in the build folder of
Run Record: Table Writes Met by a Core Reset, at commit ``2c1eee3`` and
later commits that reach no layout stage. Both tops ran side by side at
eight threads each: the low-power top's fix stage (``make
lerma_fec-lowpower-fix``) and the frozen top from synthesis (``make
lerma_fec-frozen``).

2. Frozen top on the low-power stages
=====================================

The frozen top rebuilt with the late reset had two faults. Its first ECO
round on the routed database stopped in ``repair_timing`` on its first move:

::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 220 GRT-0703

and its flow places the pins from the netlist (``flow/lerma_fec/pins.tcl``),
which moved 146 of the 217 signal pins of release 1.0 (74 ``s_axi_``, 40
``fr_``, 31 ``dm_`` and ``rst_n``), by up to 178 um. Release 1.0 needed
four ECO rounds of 86, 74, 69 and 31 minutes after its route stage.

``make lerma_fec-frozen`` now lays the frozen top out with the low-power
top's stages and the frozen partition's views: the released pin positions
(``flow/lerma_fec/lowpower/pin_positions.tcl``), the low-power clock tree,
the repair stage on the routed database (release 1.0's first ECO script
without buffer removal) and the fix stage. Its variants are ``frozen``,
``frozen_repair`` and ``frozen_fix``, and its own settings are in
``flow/lerma_fec/frozen``. Synthesis gives the same netlist as the
low-power top's and release 1.0's (``cmp`` of ``1_2_yosys.v``).

3. Global route of the frozen top
=================================

The first run stopped at global route:

::

    Metal3          477606        195220           40.87%             1 /  0 /  2
    Metal5         1016779        257332           25.31%             1 /  0 / 85
    Total          2249494        635307           28.24%             3 /  0 / 88
    [INFO GRT-0018] Total wirelength: 5456390 um
    [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports of the extra iterations show one overflowing edge
after five iterations (in the middle band at the channel) and 18 after 30;
each iteration's detours made more. The 14 edges left were one wire over
each, in the strips between the bank rows and the engine rows, most at the
west end of the north strip. The same database was routed in sessions of
its own with the stage's settings and one change each:

============================= =============== =============== ==============
Setting                       Extra           Overflow        Wire (m)
                              iterations
============================= =============== =============== ==============
Metal3 reserve 0.20 (stage)   30              88              5.46
Metal3 reserve 0.15           30              35              5.44
Metal3 reserve 0.10           5               0               4.28
============================= =============== =============== ==============

The frozen top's global route now keeps 0.10 of the Metal3 tracks in
reserve (``flow/lerma_fec/frozen/route.tcl``). The stage then passed in
342 s. The low-power top keeps 0.20, so its stages stay up to date.

4. Clock slew at the typical corner
===================================

Sign-off of the low-power top failed ``clocks`` on 6 register clock pins,
169.66 ps against 150 ps at the typical corner, on two nets of 4x buffers
that the clock stage puts among sinks of upper tree nets
(``clkbuf_sinks_316783`` and ``clkbuf_sinks_716787``). Their registers lie
300 to 360 um from the buffer. No flow stage timed the typical corner.

``fix_clock.tcl`` now reads the typical Liberty and the fix stage's
unscaled extraction in a session of its own, and lists every register clock
pin above 135 ps (the kit's registers only, 5,926 pins as sign-off counts
them). A first version gave each listed net's driver the next size. After
one round the worst pin read 166.1 ps behind an 8x driver against 168.6 ps
behind the 4x one, and a pin of a net whose 8x driver had become a 16x one
rose from 135.1 to 170.7 ps: the wire's resistance sets that slew, not the
driver. That round was stopped. ``fix.tcl`` now gives each group of listed
pins within 50 um a 4x buffer of its own at the group's centre, driven from
the same net.

A leaf buffer clocks its registers later, and the next round read hold at
the fast corner at +0.014 ns on the scan input of
``u_bank_2.read_pending_q``, one of them, against +0.092 ns before.
``fix_find.tcl`` now lists register inputs within 0.05 ns of the hold target
whose setup slack is 1 ns or more, and ``fix.tcl`` puts a
``sg13g2_dlygate4sd1_1`` ahead of each. The stage runs up to four rounds.
The low-power top's fix stage then gave the following rounds (4,343 s, beside
the frozen top's stages).

===== ============ =============== ============ ============= ================
Round Setup, slow  Hold, fast      Clock slew,  Listed        Placed
      on entry     on entry        typical
===== ============ =============== ============ ============= ================
1     -0.074 ns    +0.092 ns       168.6 ps     198 limit and 148 limit
                                                17 setup      buffers, 9 leaf
                                                nets, 4 clock buffers
                                                nets
2     +0.229 ns    +0.014 ns       149.9 ps     2 clock pins, 2 leaf buffers,
                                                1 hold pin    1 delay cell
3     +0.251 ns    +0.079 ns       129.5 ps     1 limit net   1 limit buffer
4     +0.251 ns    +0.076 ns       129.5 ps     nothing       (stage ends)
===== ============ =============== ============ ============= ================

5. Low-power top sign-off
=========================

``make lerma_fec-lowpower-signoff SIGNOFF_BARS=--record`` on the fix
stage's database (seven threads), after the pending row of the clock slew
was taken out of ``signoff/pending`` (a first run stopped at ``clocks``
with "nothing fails under the pending row ... remove the row"):

::

    PASS  clocks       16 of 16 items passed, 329 s
    SIGNOFF PASS lerma_fec-lowpower: 30 passed; not applicable: frozen, rebuilt, faults, record

The following table compares it with the run of the previous record.

=========================== ================= =================
Figure                      Before (record    After
                            2026-12-25-core-
                            reset)
=========================== ================= =================
Verdict                     FAIL: clocks      PASS, 30 passed
Clock slew, typical         169.66 ps         129.45 ps
Setup, slow                 +0.249 ns         +0.251 ns
Hold, fast                  +0.079 ns         +0.076 ns
Power                       100.66 mW         100.71 mW
Routing violations          0                 0
=========================== ================= =================

The own checks on it: flat timing passes (setup +0.251 ns, hold +0.014 ns
at the fast corner, engine clock offset +0.149 to +0.390 ns at the slow
corner), and scan shift passes on all 14 chains.

6. Frozen top layout
====================

``make lerma_fec-frozen`` ran from synthesis at commit ``2c1eee3`` (the
global route's Metal3 reserve of section 3 in place, the repair stage
restarted once after three minutes for the fix stage's new listing). The
stages took 3 h 11 min beside the low-power top's fix stage and sign-off run.

=================== ============ ===========================================
Stage               Time         Result
=================== ============ ===========================================
synth to final      51 min       global route 0 overflow, detailed route 0
                                 violations
repair              95 min       extracted setup -0.104 ns on entry (release
                                 1.0's route stage: -2.014 ns), +0.043 ns
                                 repaired; three whole reroutes for antenna
                                 diodes (48, 31 and 31 nets)
fix                 45 min       four rounds, below
=================== ============ ===========================================

===== ============ =============== ============ ============= ================
Round Setup, slow  Hold, fast      Clock slew,  Listed        Placed
      on entry     on entry        typical
===== ============ =============== ============ ============= ================
1     -0.181 ns    +0.078 ns       176.7 ps     201 limit and 150 limit
                                                12 setup      buffers, 17 leaf
                                                nets, 6 clock buffers
                                                nets
2     +0.157 ns    -0.010 ns       181.5 ps     7 hold pins,  14 limit
                   (3 ends)                     5 clock pins  buffers, 1 leaf
                                                              buffer, 7 delay
                                                              cells
3     +0.092 ns    +0.051 ns       125.5 ps     2 setup nets, 3 limit buffers
                                                1 limit net
4     +0.217 ns    +0.051 ns       125.5 ps     nothing       (stage ends)
===== ============ =============== ============ ============= ================

The leaf buffers of round 1 went to gated branches of the crossbar and of
the output arbiter, whose eight registers are spread along the crossbar
data, and the registers behind them lost hold slack on their scan and data
inputs (three ends below zero, the worst -0.064 ns at the slow corner), which
round 2's delay cells mended. The other five pins of one such branch rose
from under 135 ps to 181.5 ps after its net was routed again, and round 2
gave them one leaf buffer. Why the reroute slowed that net was not
found. The fix stage sets no layer range for clock nets, while the global
route stage puts them on Metal4 and above; whether the net's new route
lies on lower layers was not checked.

7. Frozen and ECO top sign-off
==============================

``make -j2 SIGNOFF_CORES=7 SIGNOFF_BARS=--record lerma_fec-signoff
lerma_fec-eco-signoff`` on the fix stage's database (the ECO design's top is
the same database with the ECO partition's views and GDS, variant
``scale``):

::

    FAIL  electrical   17 of 19 items passed, 183 s
            fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst fanout15831/X 335.8 fF (at most 300)
            fail capacitance/shift/typ_1p20V_25C: 1 pins over; worst fanout15831/X 301.5 fF (at most 300)
    SIGNOFF FAIL lerma_fec-base (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL lerma_fec-eco (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

Every other check passes, DRC and LVS included. The following table
compares the frozen top with release 1.0's.

=========================== ================= =================
Figure                      Release 1.0       This build
=========================== ================= =================
Verdict                     PASS, 31 passed   FAIL: electrical
Setup, slow                 +0.134 ns         +0.217 ns
Hold, worst                 +0.093 ns         +0.051 ns (fast)
Clock slew, typical         under 150 ps      125.5 ps
Clock arrival, slow (mean)  7.06 ns           4.49 ns
Power, frozen / ECO         163.95 / 163.36   139.59 / 139.00
                            mW                mW
=========================== ================= =================

The failing pin drives a net of the ``scan_en`` fanout tree
(``scan_en``, ``fanout16064``, ``fanout16063``, ``fanout15831``), a
``sg13g2_buf_1`` with eight loads, six of them antenna diodes that the
repair stage's antenna rounds placed. ``scan_en`` is held at 0 in mode
``func``, and the repair and fix stages read the constraints in that mode,
so the net is constant there and no limit is checked on it. Sign-off checks
it in mode ``shift``, where ``scan_en`` is timed since the previous record.
The low-power top passes the same check. The row stands in
``signoff/pending`` for both designs. The fix is a limit listing in mode
``shift`` as well in ``fix_find.tcl``; it changes the fix stage of both
tops, so both fix stages and the three top sign-off runs would run again,
which was not done.

8. Own checks
=============

The own checks were run on the sign-off runs' netlists and parasitics and
on the final databases.

=================== ========================= =========================
Check               Frozen                    ECO
=================== ========================= =========================
Flat timing         PASS: setup +0.217 ns,    PASS: setup +0.217 ns,
                    hold +0.039 ns (fast),    hold +0.041 ns (fast),
                    offset -0.209 to          offset -0.207 to
                    +0.119 ns (slow)          +0.122 ns (slow)
Scan shift          PASS, 2 + 12 chains       PASS, 12 chains
Four-state check    PASS                      PASS
=================== ========================= =========================

Scan shift first failed the top's chains 0 to 7 with "no stitch report":
the check took the engines' chain lengths from the stitch report of the
top's variant (``frozen``), which the partition does not have. It now takes
the engines' from ``ENGINE_STITCH_VARIANT`` (``base``), and passed. The
low-power LEF check passes against the frozen variant's placed database
(219 pins in the same order with the same shapes, partition LEF equal).

``make handoff-frozen handoff-eco`` then wrote the views of both designs
from the new variants, each mode's SDC with 428 port delays resolved, and
the frozen top's hand-off LEF passes the pin check against the placed
reference (219 pins).

9. Open
=======

- The frozen and ECO tops fail ``electrical`` on one pin in mode ``shift``
  (section 7), which stands in ``signoff/pending``; the frozen and ECO
  designs are not signed off with the mend.
- The rise of a rerouted clock branch's slew in the fix stage (section 6)
  was not explained.
- No release run was made of these commits, and ``make signoff`` was not
  run whole; the stages were run by their own targets in one build folder.
