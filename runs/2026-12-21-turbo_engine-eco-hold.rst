.. ===========================================================================
.. 2026-12-21-turbo_engine-eco-hold.rst : hold repair ECO on the routed partition
.. ===========================================================================

=================================================
Run Record: Hold Repair ECO on turbo_engine
=================================================

1. Cause
========

The routed partition missed hold in sign-off by 0.150 ns at the slow corner
(23 endpoints) and by 0.113 ns at the fast corner (77 endpoints). The misses
are on the input port registers (``desc_*``, ``tbl_*``, ``fetch_valid``) and
on data pins of ``u_parity`` and ``u_sysext``. The flow repaired hold at
global route with a margin of 0.05 ns against the port budget reference that
it chose after the tree. Sign-off reads the constraints again on the
extracted layout, and the mean-arrival reference then moves to a register on
another branch of the tree. The 5% early and late derates on about 3 ns of
tree with no common path cost about 0.3 ns of hold on the port paths, which
is more than the margin.

2. Fix
======

The hold misses were repaired by an ECO round on the routed database, so that
placement and the clock tree stay as signed off. The round is
``flow/turbo_engine/eco_hold.tcl``, run by ``make -f flow/flow.mk
turbo_engine-eco-hold`` on six threads pinned to cores 0 to 5. It reads
``6_final.odb`` with the slow and fast corners and sign-off's SPEF of each
corner, reads the constraints after the SPEF (mode ``func``, tree built,
propagated clocks), so that the port budgets take their reference from the
extracted tree, and repairs hold with a margin of 0.1 ns. The old cells are
locked while the new ones are legalized. The wires of every net on a new
cell are removed, and these nets are routed again by incremental global
route and detailed route. Filler is placed again, and the database is
written as ``6_final.odb`` (with its DEF and netlist) of the variant
``eco_hold``, whose GDS the stock merge writes. ``6_final.odb`` and
``6_final.gds`` of the base variant are not touched. The main tool lines
are the following.

::

   repair_timing -hold -hold_margin 0.1 -setup_margin 0.0 -verbose
   detailed_placement
   odb::dbWire_destroy [$net getWire]
   global_route -end_incremental
   detailed_route -droute_end_iter 64 -verbose 1
   filler_placement sg13g2_fill_1 sg13g2_fill_2

The timing of the result is read by ``make -f flow/flow.mk
turbo_engine-eco-hold-report``, each corner in a session of its own. That
session extracts the ECO database with the kit's rules and via resistances,
as sign-off does, and reads the SPEF ahead of the constraints. Read so on
``6_final.odb`` of the base variant with sign-off's SPEF, it gives exactly
sign-off's figures (-0.150 ns and 23 endpoints slow, -0.113 ns and 77
endpoints fast). The flow's own routed report reads the constraints before
the SPEF and takes another reference register, which is why it showed
-0.16 ns and -0.10 ns.

3. Results
==========

At the margin of 0.1 ns, hold repair found 216 endpoints and added 203
buffers, which the placer moved by 22.9 um at most. The wires of 405 nets
were removed and routed again. Repair ended with RSZ-0064, short of the
margin at a few endpoints (``tbl_data_q[8]`` the last one it worked on).

::

   [INFO RSZ-0046] Found 216 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   hold repair added 203 cells
   wires removed on 405 nets

Detailed routing ran over the whole die and ended in five passes with 484,
226, 213, 2 and 0 violations. The antenna check then found one net, which got
a diode and a further routing pass, after which it found none.

::

   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 1 diodes.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The slack before and after the round is given in the following table, in
mode ``func``. The ECO session reads both corners with sign-off's SPEF of the
original layout, so its figures after the round leave out the new wires.

======== ================== ========== ========== ========== ===========
Corner   Source             Setup WNS  Hold WNS   Hold TNS   Hold misses
======== ================== ========== ========== ========== ===========
slow     before, sign-off   +0.828 ns  -0.150 ns  -2.240 ns  23
slow     after, ECO session +0.828 ns  +0.120 ns  n/a        0
slow     after, own session +0.829 ns  +0.098 ns  0          0
fast     before, sign-off   +4.131 ns  -0.113 ns  -3.041 ns  77
fast     after, ECO session +4.101 ns  +0.018 ns  n/a        0
fast     after, own session +4.136 ns  +0.022 ns  0          0
======== ================== ========== ========== ========== ===========

The rows "own session" are the fresh sessions of the report target, on the
extraction of the ECO database. Each session picks its own reference register
(``u_siso.s2_sums[69]`` at slow, ``u_siso.stack[15][34]`` at fast), so the
fast corner keeps only 0.022 ns of the 0.1 ns margin. No setup endpoint
misses at either corner.

4. Not checked
==============

The round's session wrote ``6_1_fill.odb`` and then stopped on its last
lines, because the script had been edited while the tool was still reading
it. ``6_final.odb``, its DEF and netlist were written from that database in
a short session, which also found 0 antenna violations and a legal
placement, and the GDS merge ran after it. A second run of the whole target
was stopped during detailed routing to keep to the time available, so the target as it
now stands has not been run from start to end.

The ECO database was not given to the sign-off run, so its DRC deck, LVS,
equivalence, gate-level simulation and the typical corner and shift mode of
its timing were not run on it. The abstract (LEF and Liberty at each corner)
was not written again, so the top still reads the views of the base
variant. The stock final report was skipped, so the variant has no
``6_final.spef`` of its own; the timing report writes its extraction to
``build/eco_hold``. The detailed router passes over the whole die, so wires
outside the 405 rerouted nets, the clock tree among them, may have moved.

5. Run time
===========

The run times are given in the following table, on six threads.

========================================= ==========
Step                                      Time
========================================= ==========
Hold repair, placement, global route      1 min 10 s
Detailed route (pin access and 5 passes)  10 min 45 s
Antenna repair and second route           6 min
Filler and database                       about 1 min
GDS merge                                 12 s
Timing report (both corners at once)      31 s
========================================= ==========
