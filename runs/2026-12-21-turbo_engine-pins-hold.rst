.. ===========================================================================
.. 2026-12-21-turbo_engine-pins-hold.rst : partition with inner pins and hold margins
.. ===========================================================================

=========================================================
Run Record: turbo_engine with Inner Pins and Hold Margins
=========================================================

1. Cause
========

Two faults of the first routed partition called for a new layout. Its pins
spread over the whole south edge, with the fetch port at the end that lies
at the outer edge of the die in every placement, which overflowed the top's
global route over the bank rows (records 2026-12-21-lerma_fec-route and
2026-12-21-lerma_fec-pin-trial). And sign-off found hold misses of
-0.150 ns (slow) and -0.113 ns (fast) after the flow had repaired hold with
a margin of 0.05 ns.

2. Runs
=======

Both runs used ``make turbo_engine-abstract`` on six threads, from synthesis
to the hold ECO stage and the views, with the pin script that keeps every
signal pin within 520 to 1,650 um of the engine's west corner (fetch port
from 1,150 um). They differ in the hold settings, as the following table
gives. Slack is read by the ECO stage on its own extraction of the routed
database, which follows sign-off's (kit rules, via resistances, SPEF read
ahead of the constraints), in mode ``func``.

======================= ===================== ===================== ================
Setting and result      Run A (commit         Run B (commit         Unit
                        b1da3b6)              0079f1e)
======================= ===================== ===================== ================
Hold margin, flow       0.3 on every path     0.1, and 0.25 more
                                              on port budgets
                                              (mode ``flow``)
Delay cells from repair 5,871                 796
Utilization, routed     60%                   56% (before the ECO)  of core
Setup, slow / fast      +0.723 / +3.777       +0.724 / +3.813       ns
Hold, slow / fast       +0.273 / +0.117       -0.035 / -0.025       ns
Hold misses             0                     27                    endpoints
ECO cells               0                     83                    buffers
======================= ===================== ===================== ================

Run A met hold with room, but the repair after the tree added 5,871
``sg13g2_dlygate4sd3_1`` cells (95,871 um2), most of them on scan paths,
and the routed utilization came to 60% against the specification's 56%.
Its whole sign-off run (``build/signoff/turbo_engine``, 40 minutes on six
threads) passed every check of timing (slack open only on the pending row,
which then had nothing under it), and failed on four counts:

::

   FAIL  exceptions   2 of 6 exceptions match no path in any mode:
                      set_max_delay at constraints/turbo_engine.sdc:109,
                      set_false_path at constraints/turbo_engine.sdc:110
   FAIL  routing      rules/Min_Area/Metal2: 8524, Metal3: 990, Metal4: 258,
                      NS_Metal/Metal2: 1 (net352 at 921.653 719.962 um)
   FAIL  drc          rule/M2.a: 3 at (921.65, 719.96) and (93.92, 774.89),
                      rule/M2.b: 1 at (93.93, 775.10)
   FAIL  record       runs/signoff.csv has no row for turbo_engine

Run B keeps 0.1 ns inside and gives the port budgets of mode ``flow`` 0.25 ns
more, because the port paths were the ones whose sign-off reference moves.
Its misses were instead on SRAM pins (``u_sysext`` ``B_DIN[7]`` -0.035 ns,
``B_ADDR``, ``u_parity`` ``A_DIN``), which the flow's parasitics had read
as met. The ECO stage repaired them with 83 buffers at a margin of 0.1 ns
(RSZ: 70 endpoints, worst +0.101 ns after) and routed the block again.

3. Open
=======

- The sign-off of run B's database passes the same exceptions check (3 of
  3), with the note that ``rst_n`` is timed by its ``set_max_delay`` alone,
  so run A's finding was no fault of the constraints; its cause was not
  found. The exceptions stay at both levels. (They were removed from the
  top's constraints for two runs, and restored when sign-off's sdc check
  refused a zero budget on the reset ports.)
- The Min_Area markers of sign-off's routing check came from the ECO stage
  of run A. It extracts the routed database before its repair, and
  extraction drops the router's patches, which the stage then wrote back
  without them although it had added no cell. The stage now leaves the
  database untouched when it adds no cell. When it adds cells it removes
  every signal wire after the extraction and routes the block again, so the
  new wires carry their own patches.
- The two M2 markers of the DRC deck (and the one ``NS_Metal`` marker of the
  routing check) lie at SRAM pin edges, where the ECO stage had also met
  wires that the router reads back as diagonal. Their cause is not found.
