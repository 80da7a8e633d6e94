.. ===========================================================================
.. 2026-12-21-lerma_fec-spread-pins.rst : engine pins spread, top trials
.. ===========================================================================

==========================================================
Run Record: Engine Pins Spread, Top Trials to Global Route
==========================================================

1. Cause
========

The top's last global route (record 2026-12-21-lerma_fec-corners) stalled
near 2,300 overflow at the engines' pin spans. The partition's abstract
shows why: the pin placer packs each group as close to its logic as the
group's region allows, and it had put 52 of the 66 fetch pins within 50 um
(x from 1,150 to 1,200 um of the engine) and 84 of the 175 signal pins
within 150 um. Over a bank row only TopMetal1 runs vertically, at 3.28 um,
so 50 um of the strip offers about 15 tracks to cross the bank row; the
rest of the wires ran along the strip to find a track, which overflowed
both the strip and TopMetal1 beside the span.

Congestion report of that run, pass 15, by place (own count of the report's
entries; the 400 of one clock net are a single edge of capacity 0 at the
engine edge):

================================================ ==========
Place                                            Overflow
================================================ ==========
west corner column beside the north-west engine  676 (V)
over the south engines at x 1,100 to 1,200 um     468 (H)
strips and bank rows at x 1,000 to 1,300 um       about 600
================================================ ==========

2. Changes
==========

- Partition: signal pins stand at least 6 um apart (``PLACE_PINS_ARGS =
  -min_distance 6``), and the span of the pins other than the fetch port
  starts at 440 um instead of 520 um, so that its 109 pins fit
  (``flow/turbo_engine/pins.tcl``). The pin placement of the new run puts
  the 175 pins from 445 to 1,556 um at a pitch of 6.24 um, eight in every
  50 um.
- Top die 80.64 um wider (3,554.88 x 3,231.12 um), so that each corner
  beside the engines is 75.36 um wide; core on whole rows (bottom 11.34 um).
- Clock tree without the stock long-wire repair (``CTS_ARGS``), which runs
  in ``flow/lerma_fec/clock.tcl`` with a legalization that allows 2,000 by
  1,200 um: the stock legalization after the tree allows 100 rows, and a
  repeater on the ``ctrl_clk`` wire over an engine had failed it
  (``DPL-0036``, record 2026-12-21-lerma_fec-corners).

3. Trial 1: spread pins, wider die
==================================

The partition's new run was started at the same time. Its pin placement
(``3_2_place_iop.tcl``) was copied into a scratch copy of the partition's
current abstract (same outline, obstructions and timing views; only the 175
pin positions moved), and the top was run to global route on that copy with
ORFS in a scratch work area, on six threads, from the working tree of
commit f772a13 with the changes above. The copy and the trial's database
are not rebuilt by make.

Placement: timing-driven placement went back to iteration 825 by itself
(``GPL-0999 Revert to iter: 825 overflow: 0.184``); legalization moved
cells by up to 1,118 um (cells that global placement left over an engine).

Clock tree: the long-wire repair now runs after the tree and found 12 long
wires (13 buffers); its legalization passed (largest move 833 um). The
balance put 18 buffers at the ``ctrl_clk`` root (clk 5.752 ns, ctrl_clk
5.695 ns) and one or two before each engine's ``clk`` pin (2.789 to 2.889 ns
against a target of 2.885 ns).

::

   [INFO RSZ-0047] Found 12 long wires.
   [INFO RSZ-0048] Inserted 13 buffers in 12 nets.
   Clock balance: 18 buffers at the ctrl_clk root, clk 5.752 ns, ctrl_clk 5.695 ns
   Clock balance: u_engine_1 clk pin 2.789 ns, target 2.885 ns, 1 buffers

Setup after the tree, mode ``flow``: the repair started from -4.658 ns on
4,941 end points, all reached from ``rst_n`` or ``ctrl_rst_n`` through the
synchronizers' test bypass (asynchronous reset pins, and data pins of flops
with a synchronous reset). The reset ports' input delay counts from the
tree's mean arrival (the path shows ``5.678 input external delay``), and
``-ignore_clock_latency`` of the port's bound does not remove it, so the
bound left about 4 ns for a die-wide reset tree that placement had built as
a chain of fourteen ``buf_1``. The repair ended at -0.752 ns, and hold
repair added 3,220 buffers, some of them on paths that still failed setup.

::

   0* | ... |   -4.658 |     -161.3 |   -11743.7 |   4941 | u_scheduler.g_pointer\[5\].group_start\[2\]$_DFF_PN0_/RESET_B
   [INFO RSZ-0032] Inserted 3220 hold buffers.

Fix: mode ``flow`` bounds the paths from the reset ports by the shift
period (40 ns), the only mode in which the bypass is live; the wires to the
synchronizers' first stages keep the functional bounds
(``constraints/lerma_fec.sdc``, section Resets). Timed again on the trial's
clocked database with the new constraints: the bypass paths have +30.5 ns,
the synchronizer inputs +3.27 ns (clk) and +11.15 ns (ctrl_clk); what is
left (-1.07 ns, ``u_scheduler`` counters) runs through six hold delay cells
that the repair added while those paths failed setup.

Global route (congestion reports; overflow total, horizontal and vertical):

====== ============== =============
Pass   Trial 1        Trial 2
====== ============== =============
5      265 (215, 50)  75 (65, 10)
10     245 (235, 10)  83 (83, 0)
15     154 (146, 8)   70 (66, 4)
20     123 (115, 8)   83 (80, 3)
25     242 (229, 13)  stopped
====== ============== =============

In trial 1 the overflow fell to a fifteenth of the last run's. After pass
30 the router took the non-default rules off clock nets and began again;
the run was stopped there. What was left lay in three places: the cut
through the middle band at the channel (x 1,757 to 1,771 um), where the
crossbar's wires cross between the die's halves on Metal3 and Metal5; the
north strip beside the fetch pins of ``u_engine_1`` (x 1,900 to 2,000 um);
and the west end of the north bank row with its strip (x 165 to 260 um).

4. Trial 2: horizontal layers
=============================

The global route alone was run again on trial 1's clocked database, with
Metal3's reserve at 0.40 (was 0.50) and Metal5's at 0.05 (was 0.15) in
``flow/lerma_fec/route.tcl``; Metal5 has no cell pins and Metal3 few at the
top's density. The middle band's cut cleared. The overflow stalled at 70 to
83, one or two wires an edge: at the west end of the north bank row and in
the north strip there (x 165 to 260 um), where the register file's wires to
``u_engine_0`` cross the bank's top rows on Metal5, and in the north strip
at ``u_engine_1``'s fetch pins. Over the bank the gcells offered 2 to 8
Metal5 tracks of 17, because the bank's Metal5 supply straps stood 24 um
apart. The run was stopped at pass 25.

Fix: the banks' Metal5 straps stand 48 um apart (``flow/lerma_fec/pdn.tcl``).

5. Partition laid out again
===========================

``make turbo_engine-abstract`` rebuilt the partition from synthesis with the
spread pins (commit 4c244b2), on six threads: placement 236 s, clock tree
61 s, routing 29 minutes, then the hold ECO stage. Before the ECO the
extracted hold read -0.131 ns (slow) and -0.081 ns (fast) on 55 end points;
the ECO added 158 cells and routed the block again (0 violations, 0 antenna
violations).

::

   before  slow  setup    0.721 ns  hold   -0.131 ns
   before  fast  setup    3.784 ns  hold   -0.081 ns
   hold repair added 158 cells
   after   slow  setup    0.721 ns  hold    0.293 ns
   after   fast  setup    3.784 ns  hold    0.102 ns

``signoff run signoff/turbo_engine.toml -j 6 --record`` on that database,
at commit 4c244b2, in 21 minutes: ``SIGNOFF PASS turbo_engine: 28 passed``
(not applicable: frozen, rebuilt, levels, goals, faults, record), with the
figures in ``runs/signoff.csv``.

=============================== ===================================
Figure (sign-off)               Value
=============================== ===================================
Setup, func, slow / typ / fast  +0.722 / +3.273 / +3.788 ns
Hold, func, slow / typ / fast   +0.302 / +0.177 / +0.050 ns
Setup, shift, slow              +21.415 ns
Utilization                     55.65%
Logic cells                     20,971
IR drop                         0.059% (0.707 mV)
Power                           30.98 mW
Mutants / control               90% / 90%
Clock latency / skew            3.277 / 0.359 ns
=============================== ===================================

``scripts/scan_shift/scan_shift.py turbo_engine`` on the ECO database
(chains of the placement stage) passes both chains, 2,573 and 2,574 flops,
all 5,147 scan flops on chains.

6. Top on the new partition
===========================

``make lerma_fec-final`` then built the top from synthesis on the new
partition's views (six threads). Timing-driven placement went back to
iteration 828 by itself; legalization moved cells by up to 1,129 um. The
long-wire repair after the tree put 11 buffers on 10 clock wires. The
balance put 20 buffers at the ``ctrl_clk`` root (clk 5.940 ns, ctrl_clk
5.944 ns) and one or two before each engine's ``clk`` pin (2.810 to
2.886 ns against 2.887 ns). With the reset bound of mode ``flow`` the setup
repair after the tree found no violation, and hold repair added 3,228
buffers.

::

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 3228 hold buffers.

Global route, first run (reserves 0.40 and 0.05, banks' Metal5 straps at
48 um): 44, 30, 20, 17 and 25 overflow at passes 5 to 25; the router then
took the non-default rules off some clock nets and began again (50, 58, 24,
27, 30, 29), and the run was stopped. Second run, reserves 0.30 and 0.0 on
Metal3 and Metal5: 19, 25, 8, 6 and 7 at passes 5 to 25, and 31 at the end
(27 on Metal5), all over the west end of the north bank row and its strip
(x 165 to 245 um). There the engines' status and configuration wires
(``stat_*``, ``tbl_addr``, ``engine_desc_*``) run east from the scheduler and
register file cells that placement put in the corner beside the bank row,
and Metal5 alone crosses the bank, beside its supply straps (8 tracks in a
gcell with a strap). The rest of the die had no overflow and used 32% of the
router's resources. None of the overflowing edges carries a net with the
tree's non-default rule.

::

   Metal5         1016779        315271           31.01%             1 /  0 / 27
   Total          2181337        707764           32.45%             3 /  1 / 31
   [ERROR GRT-0116] Global routing finished with congestion.

A scratch trial closed the corners beside the bank rows to top cells, so
that this logic would sit in the middle band. It failed before its global
route: 22 cells could not be legalized within 500 by 200 um after the
engine pin diodes were placed (``DPL-0036``), and it was not pursued.

Detailed routing was therefore started from the global route with its 31
overflow (``-allow_congestion`` in ``flow/lerma_fec/route.tcl``), since the
detailed router sees the real tracks and the overflow is one wire an edge in
one place. This departs from the flow's rule of routing in detail only from
a global route without overflow; the detailed route's violation count and
sign-off's routing check judge the result. The first such run stopped in the
flow's repair after the global route: repair_design put 22 repeaters on long
wires over an engine or the channel, and the stock legalization there, with
the placer's default reach, could not place them (``DPL-0036``). Within the
global route stage, ``detailed_placement`` without arguments now gets the
reach of the top's placement stage (2,000 by 1,200 um).

7. Global route stage: the steps after the route
================================================

Three more runs of the global route stage (the same 31 overflow each time)
stopped in the flow's steps that follow the route, so the top still has no
detailed route.

- With the flow's repair after the route, repair_design found 170 slew and
  82 capacitance violations at global-route parasitics and inserted 296
  buffers on 225 nets (585 s); its legalization passed with the wider
  reach. The incremental global route that follows then ran for over 20
  minutes on one thread without ending, and the run was stopped. That repair
  is now left out at the top (``SKIP_INCREMENTAL_REPAIR`` set in
  ``flow/lerma_fec/route.tcl``); the 170 slew and 82 capacitance misses that
  it would have mended are open.
- Without it, the incremental route after power recovery stopped the stage
  (``GRT-0116``), because ``-allow_congestion`` had been given only to the
  first route. Every ``global_route`` of the stage now gets it.
- With that, antenna repair inserted 489 diodes and then 3 (its incremental
  route took 17 minutes), found 1 net still in violation, and the stage
  stopped when the flow estimated parasitics from the global route:

::

   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 1 net violations.
   estimate_parasitics -global_routing
   [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

The router held no routes at that point, after the antenna repair's
incremental route with congestion left; the cause was not found in this
session. A scratch run of the stage alone on the same clocked database,
with the antenna repair of this stage also left out (``SKIP_ANTENNA_REPAIR``
in a copy of the hook), ended normally in 897 s and wrote the global route
and its guides. The hook now leaves antenna repair to the detailed route
stage, which repairs and routes again after the detailed route. Detailed
routing itself has not been run. Each incremental route after a change spends its congestion passes
on the same place at the west end of the north bank row, so the next step
is to clear that overflow at the floorplan or placement (the logic that
placement puts in the corner beside the bank row, or the supply straps over
the bank's west end) rather than to carry it through the stage.

8. Own checks on the current layouts
====================================

``scripts/scan_shift/scan_shift.py lerma_fec`` on the top's clocked
database (``4_cts.odb``) passes all 12 chains, 5,914 of 5,914 scan flops on
chains (218 s).

``scripts/flat_timing.py`` with the partition's sign-off netlist and
extracted parasitics and the top's clocked database (parasitics estimated
from placement; the top has no sign-off parasitics) fails in mode ``func``
at the slow corner:

::

   mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails unannotated
   func   slow       -0.787      -5.977     19      0.052       0.000      0           0
   func   fast        3.194       0.000      0      0.023       0.000      0           0
   shift  slow       18.182       0.000      0      0.052       0.000      0           0
   shift  fast       20.063       0.000      0      0.023       0.000      0           0

The 19 failing ends are inside the top: the worst is
``u_core_regs.other_word_q[0]`` (-0.787 ns), a ``ctrl_clk`` to ``clk`` path
from ``u_axi_lite_slave.access_address[2]``, whose launching register is
clocked 1.35 ns later than the capturing one, through unrepaired long wires
estimated from placement, and another is the enable of ``u_bank_4``'s input
clock gate. The worst path across an engine boundary, ``scan_in[1]`` into
the first flop of ``u_engine_0``'s chain (data pin SCD), passes by
+0.806 ns. An earlier version of this section named the scan input path as
the failing one; that was a misreading of the report. The clock offset at
the engines' ``clk`` pins is +0.13 to +0.30 ns (engine registers later than
the top's), within the 0.7 ns budget; hold is met at both corners (+0.023 ns fast).

``signoff run signoff/lerma_fec.toml -j 8 --only coverage`` on the top's
current RTL (commit 2ff4d59; a partial run, no sign-off) passes: lines
99.87%, branches 99.49% (bar 90%), with one point in constant code not
counted.
