.. ===========================================================================
.. 2026-12-21-lerma_fec-place-divergence.rst : top placement that diverged
.. ===========================================================================

===============================================
Run Record: lerma_fec Global Placement Diverged
===============================================

1. Run
======

The top was synthesized again on the working RTL with the ingest fix (top
and common sources hashing to 562b7457e2cd5fd6 with ``cat rtl/top/*.sv
rtl/common/*.sv | sha256sum``), floorplanned with the routed views of
``turbo_engine`` and placed with ``make lerma_fec-place`` on six threads,
with the settings that had placed the earlier RTL (density 0.60, timing- and
routability-driven).

2. Failure
==========

The first timing-driven pass and the routability passes ran as before. After
the second timing-driven pass, at iteration 1,360 and an overflow of 0.19,
the overflow stopped falling while the wire length and the density penalty
grew without bound, as the following lines of the placer show.

::

   [INFO GPL-0106] Timing-driven: worst slack -9.7e-09
   [INFO GPL-0110] Timing-driven: new target density: 0.6423252
        1380 |   0.2660 |  3.968126e+06 |  1.43e-07
        1630 |   0.2250 |  3.066045e+07 |  2.04e-04
        2180 |   0.3919 |  7.164690e+07 |  1.03e+04
        2330 |   0.9168 |  1.155806e+08 |  6.63e+04

The run was stopped at iteration 2,500 (overflow 0.92, wire length 1.1e8
um against 3.5e6 um in the earlier placement). The earlier RTL had come
through the same pass at an overflow of 0.11, with its wire length already
rising by a quarter in the last hundred iterations, so that placement was
near the same edge.

3. Diagnosis
============

The worst slack that the placer sees, -9.7 ns, is the same in both runs, so
the net weights of the timing-driven pass follow paths that the tree and
repair settle later. The probable cause is that these weights pull the
AXI4-Lite port cells toward pins beside the engine rows, which are closed to
top cells for 1,100 um, against the density force. The cause was not
isolated further; the change below was judged by the next placement.

4. Fix
======

Timing-driven global placement is off for the top (``GPL_TIMING_DRIVEN = 0``
in ``flow/lerma_fec/config.mk``). Every port of the top is registered next
to its pin, and timing is repaired after the clock tree and at global route.
The next placement is recorded in the top's routing record.
