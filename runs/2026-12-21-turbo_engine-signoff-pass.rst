.. ===========================================================================
.. 2026-12-21-turbo_engine-signoff-pass.rst : partition signed off
.. ===========================================================================

===========================================
Run Record: turbo_engine Sign-off Passes
===========================================

1. Run
======

``signoff run signoff/turbo_engine.toml -j 6 --out build/signoff/turbo_engine``
was run on the partition's final database (variant ``eco_hold``, run B of
record 2026-12-21-turbo_engine-pins-hold) at commit f5bf40c, in 24 minutes on
six cores. The run before it, on the same database, failed only on the
pending row for hold, which then had nothing under it, and recorded the main
figures in ``runs/signoff.csv`` (``--record``). The verdict is the following.

::

   PASS  slack        39 of 39 items passed, 506 s
   PASS  routing      6 of 6 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 1049 s
   PASS  lvs          11 of 11 items passed, 914 s
   PASS  mutants      2 of 2 items passed, 1404 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS turbo_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

2. Figures
==========

The main figures of ``build/signoff/turbo_engine/report.json`` are given in
the following table.

================================== ==================================
Figure                             Value
================================== ==================================
Setup slack, func, slow / typ /    +0.730 / +3.302 / +3.811 ns
fast
Hold slack, func, slow / typ /     +0.290 / +0.148 / +0.047 ns
fast
Setup slack, shift, slow           +21.86 ns
Clock latency, skew                3.068 ns, 0.300 ns
Static IR drop                     0.67 mV (0.056%), limit 1.5%
Utilization                        55.7%
Logic cells, synthesized cells     20,971, 22,797
Placed cells                       31,610
Power, workload                    31.0 mW (clock 13.1 mW)
Mutants, control mutants           90%, 90%
Wire length                        1,360,546 um
================================== ==================================

3. Not checked
==============

The deck ran without the kit's extra rules (``[decks] extra_rules = false``),
as a release of a block over 10,000 cells runs it. The ``levels``, ``goals``
and ``faults`` checks had nothing to judge at this level. The flat timing
across both levels has not been run on this database, because the top is
not routed.
