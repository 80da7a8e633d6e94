.. ===========================================================================
.. 2026-12-21-turbo_engine-route.rst : partition routed to GDS
.. ===========================================================================

=============================================
Run Record: turbo_engine Routed to GDS
=============================================

1. Run
======

The partition was taken from its clocked database (``4_cts.odb``, timing
repaired after the tree with the constraints read again) through global
route, antenna repair, detailed route, filler, the final report and the GDS
merge, with ``make turbo_engine-final`` on six threads. The engine RTL is that
of commit f7e64cc, unchanged up to 2eb8a4f. The flow settings added for this
run are the per-layer global-route adjustment of ``flow/lib/route_layers.tcl``
(0.65 on Metal2, 0.50 on Metal3, 0.15 above) and filler without decap cells.
The stages through the clock tree were not rerun, because the new settings
act only from global route on.

The run times were as follows.

========================= ==========
Stage                     Time
========================= ==========
Global route and repair   4 min 55 s
Detailed route            30 min 15 s
Filler and fill           9 s
Final report (extraction) 3 min 2 s
GDS merge                 15 s
Total                     38 min 57 s
========================= ==========

2. Global route
===============

Global route ended without overflow, and its repair found no setup miss.
Hold repair after it added 82 buffers (81 endpoints, worst -0.124 ns before,
+0.052 ns after with the 0.05 ns margin).

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          122666         50690           41.32%             0 /  0 /  0
   Metal3          222866         80414           36.08%             0 /  0 /  0
   Metal4          306649         25025            8.16%             0 /  0 /  0
   Metal5          378992         24841            6.55%             0 /  0 /  0
   Total          1031173        180970           17.55%             0 /  0 /  0

Antenna repair at global route found 24 violations, inserted 11 jumpers on 9
nets and 21 diodes, and left none.

3. Detailed route
=================

Detailed routing converged in five passes. The violations left after each
pass were 5,951, 1,038, 861, 13 and 0, nearly all of them spacing and shorts
on Metal2, where the cell pins are reached. The antenna check after it found
three nets, which got a diode each and a further routing pass, after which
check_antennas reported none.

::

   [INFO GRT-0012] Found 3 antenna violations.
   [INFO GRT-0015] Inserted 3 diodes.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The routed partition has 1,319,968 um of signal wire and 203,153 vias, and
its standard cells fill 55% of the core (1,019,752 um2 of cells and SRAM).

4. Timing
=========

Timing was read from the final database with its extracted parasitics, in
mode ``func``, each corner in a session of its own (``make
turbo_engine-report-routed``). The figures are given in the following table.

======== ============ ========== ================================================
Corner   Setup WNS    Hold WNS   Worst hold endpoint
======== ============ ========== ================================================
slow     +0.829 ns    -0.16 ns   ``desc_valid_q``, 26 endpoints below 0
fast     +4.14 ns     -0.10 ns   ``tbl_data_q[8]``, 56 endpoints below 0
======== ============ ========== ================================================

The worst setup path is the read of ``u_sysext`` into ``a_q[7]``, as the
plan expects. The hold misses are on the input port registers (``desc_*``,
``tbl_*``, ``fetch_valid``) and on data pins of ``u_parity`` and ``u_sysext``.
They were met at global route by 0.05 ns. Read again on the routed layout,
the constraints take another reference register for the port budgets
(``u_fetch.active``, behind the engine's clock gate), whose clock path shares
only the clock port with the port registers. The early and late derates of
5% then apply to about 3 ns of tree on both sides with no common path to
credit, which costs about 0.3 ns of hold. In the flow, the reference was the
one chosen after the tree (``u_siso.stack[17][28]``), on the same branch as
most port registers. The worst path is in
``runs/turbo_engine_routed_paths.txt``.

5. Views
========

The abstract (LEF and Liberty at slow, typical and fast, each corner in a
session of its own) was written from ``6_final.odb`` with its SPEF. The clock
insertion delay that the views carry is given in the following table.

======== ============= =============
Corner   Minimum       Maximum
======== ============= =============
slow     2.681 ns      3.069 ns
typical  1.771 ns      1.997 ns
fast     1.261 ns      1.428 ns
======== ============= =============

About 1.8 ns of the slow figure is a chain of 17 delay buffers at the root of
the register tree, which the tree builder adds to match the SRAM clock pins.

6. Follow-up
============

The hold misses need a repair against the reference register that sign-off
takes. Two ways are open: read the constraints again before the hold repair
at global route, with a margin of 0.1 ns, or a hold pass on the routed
database with its SPEF followed by an incremental route. Shortening the tree
(the delay chain that matches the SRAM clock pins) would shrink the derated
part as well. None of these was run here.
