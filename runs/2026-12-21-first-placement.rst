.. ===========================================================================
.. 2026-12-21-first-placement.rst : first placement of both levels
.. ===========================================================================

=============================================
Run Record: First Placement of Both Levels
=============================================

1. Run
======

Both levels were synthesized, floorplanned and placed at 9.708 ns from the
first synthesis on, with scan flops swapped in before the power grid and the
chains stitched after global placement. The partition was also taken through
its clock tree. The flow and RTL are those of commit de32bca, on six threads.

2. Partition
============

The first outline of the plan (1,560 x 1,040 um) placed at 58% because every
flop without a reset gets a tie cell (about 38,700 um2). The outline was
derived again from the synthesized area: 423,515 um2 of SRAM and 600,582 um2
of cells (ties, scan and an 18% allowance for the tree and repair) at 56%,
which gives 1,671.84 x 1,114.56 um at exactly 1.5:1.

The results are given in the following table.

=================== ===================== ===========================
Figure              Placed                After the clock tree
=================== ===================== ===========================
Cells               29,349                31,151
Utilization         51.8%                 55.3%
Setup WNS, slow     +1.26 ns (ideal)      +0.50 ns
Hold WNS, slow      n/a                   +0.09 ns (469 buffers)
Worst path          SRAM read of          SRAM read of ``u_sysext``
                    ``u_sysext``
=================== ===================== ===========================

The first check of the placed database failed on 1,942 repair buffers whose
supply pins were on no net:

::

   FAIL: supply pin fanout11216/VDD is not on a POWER net
   FAIL: 1942 more supply pins are not on a supply net

The fix was a ``global_connect`` in the place and legalize hooks, after which
the check passed.

3. Top
======

The top was placed on the engines' first timing views at 3,474.24 x
3,224.34 um, larger than the plan's 3,250 x 3,110 um because the partition
is larger. Its worst setup slack at the slow corner with ideal clocks was
-0.15 ns (TNS -0.15 ns), on one path inside ``ingest``:

::

   Startpoint: u_ingest.view_carrier[1]$_DFF_PN0_
   Endpoint:   u_ingest.second_pending_q$_DFF_PN0_
   wns max -0.15

The path had about 36 cells in one cycle (24 logic cells and placement
buffers), the carrier pointer read, the ingest rules and the pointer write in
one cycle. The RTL fix that followed (commit 5b2e946) moved the lookup one
cycle ahead with a same-carrier bypass. The later top runs are in their own
records.

Not checked here: routing, fast-corner hold of the top, IR drop.
