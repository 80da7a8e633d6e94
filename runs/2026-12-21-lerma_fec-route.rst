.. ===========================================================================
.. 2026-12-21-lerma_fec-route.rst : top placed, clocked and globally routed
.. ===========================================================================

==================================================
Run Record: lerma_fec Placement, Tree and Route
==================================================

1. Run
======

The top was built with ``make lerma_fec-final`` on six threads, on the
working RTL with the ingest fix (hash 562b7457e2cd5fd6) and the routed views
of ``turbo_engine``, with timing-driven placement off (see the record of the
diverged placement). The stages and their times are given in the following
table.

============================ ============ ===================================
Stage                        Time         Result
============================ ============ ===================================
Synthesis                    1 min        30,327 cells, 2,951 of them buffers,
                                          5,893 flops, 8 banks, 4 engines
Floorplan                    24 s         3,474.24 x 3,224.34 um die
Placement                    14 min       35,995 cells, converged
Clock tree and repair        4 min 24 s   see section 3
Global route                 12 min       stopped at pass 10, overflow
============================ ============ ===================================

The stages through placement were not run again after two settings for later
stages were added to ``flow/lerma_fec/config.mk`` (``SKIP_INCREMENTAL_REPAIR``
and the bounded repair after the tree), because those settings act only
after placement.

2. Placement
============

Placement converged with timing-driven mode off. Legalization moved cells by
up to 1,246 um, out of the rows beside the engines. Timing at the slow
corner with ideal clocks and placement parasitics was -3.32 ns (TNS -729.7
ns), against -0.15 ns on the earlier RTL with timing-driven placement. The
worst path runs from ``u_out_arbiter.skid_valid_q`` to ``fr_status[1]``
through 22 cells, with 1 ns slews on unsized ``buf_1`` fanout buffers
(``runs/lerma_fec_placed_paths.txt``).

3. Clock tree
=============

The tree builder read the engines' insertion delay from their views and
balanced the engines' clock pins against the top's registers. It put the
``clk`` register tree 15 to 16 buffers deep and the ``ctrl_clk`` tree 11
deep. The target check (``make lerma_fec-clock-target``, slow corner,
placement parasitics) reads as follows.

::

   mean arrival at the registers    5.813 ns
   insertion delay of the view      2.875 ns (2.681 to 3.069)
   target at the macro pins         2.937 ns
   instance          arrival     offset
   u_engine_0          2.547     -0.391
   u_engine_1          2.507     -0.430
   u_engine_2          2.637     -0.300
   u_engine_3          2.572     -0.366

The engines are thus clocked 0.30 to 0.43 ns ahead of their target.

The first repair after the tree found 11,643 setup endpoints below zero,
the worst -11.53 ns at ``u_engine_1/scan_en``. In mode ``flow`` the scan
enable is timed at the functional period into every flop of the engines,
which no repair can meet, and the repair worked on every endpoint for
several minutes without an end, so it was stopped. The repair is now
bounded (``-repair_tns 0 -max_iterations 600``) and followed by hold repair.
Its result is as follows.

::

   [INFO RSZ-0094] Found 11643 endpoints with setup violations.
       final |  9 | 478 | 25 | 0 | 23 | +0.0% | -3.959 | -237.1 | -5823.6 | 6339 | u_axi_lite_slave.access_address\[4\]
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0046] Found 3049 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2797 hold buffers.

In mode ``flow`` setup after the tree is -3.96 ns (TNS -5,824 ns, 6,339
endpoints) and hold is +0.05 ns. Read in mode ``func`` on the clocked
database (placement parasitics, each corner alone), the figures are as
follows.

======== ========== ============ ========== ===========================================
Corner   Setup WNS  Setup TNS    Hold WNS   Worst setup endpoints
======== ========== ============ ========== ===========================================
slow     -3.33 ns   -784.1 ns    +0.07 ns   ``u_scheduler.g_group[*].ready``,
                                            ``u_viterbi.u_trellis.metric`` (-3.05 ns),
                                            ``u_reg_file.done_data`` on ``ctrl_clk``
                                            (-2.94 ns)
fast     +2.60 ns   0            +0.04 ns
======== ========== ============ ========== ===========================================

Paths between the clocks are timed as synchronous paths, and the ``clk``
tree is now several buffers deeper than the ``ctrl_clk`` tree, so paths from
``clk`` into ``ctrl_clk`` (``done_data``) lose that difference.

4. Global route
===============

The engine pin hook placed 695 antenna diodes, one at each engine input and
one at each gate that an engine drives, and legalized them. Pin access took
439 s. Global routing then ran its extra passes against overflow, with the
results in the following table (from the congestion reports of passes 5 and
10).

====== ================ ================ ===================
Pass   Gcells over      Overflow         Horizontal gcells
====== ================ ================ ===================
5      11,484           14,092           10,000
10     10,061           21,209           9,156
====== ================ ================ ===================

The overflow grew between the passes, so the run was stopped at pass 10 of
30 as not converging. The congested gcells lie in the central stripe and
over both bank rows (y from 1,000 to 2,400 um), where only Metal5 runs
horizontally over the banks and the banks' Metal5 straps take a third of
it.

A second global route was tried on the same clocked database, outside the
flow, with the reserve on the horizontal layers lowered (Metal3 0.15 in place
of 0.50, Metal5 0.10 in place of 0.15) and ``-allow_congestion``. It raised
the derated horizontal resource from 253,894 to 435,576 on Metal3 and from
593,821 to 630,628 on Metal5, yet after all 30 extra passes the router
dropped the clock nets' non-default rules and began a second round, so it
was stopped there as well. The reserve on Metal3 is therefore not the whole
cause.

5. Open
=======

The top has not reached detailed route, so it has no GDS, no sign-off run
and no DRC figure. The causes to work on are, in order:

- the overflow over the bank rows and in the stripe, which needs more
  horizontal resource there (a wider stripe, sparser Metal5 straps on the
  banks or a lower global-route reserve on Metal5),
- the clock offset between ``clk`` and ``ctrl_clk`` and the engines' 0.3 to
  0.43 ns lead on their target, which needs the ``ctrl_clk`` root and the
  engine taps balanced by hand after the tree,
- the depth of the output arbiter's new skid logic (22 cells at -3.32 ns
  before the tree), which belongs to the RTL.
