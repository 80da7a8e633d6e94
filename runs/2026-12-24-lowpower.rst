.. ===========================================================================
.. 2026-12-24-lowpower.rst : low-power implementation of both levels
.. ===========================================================================

=============================================
Run Record: Low-Power Implementation
=============================================

1. Runs
=======

The low-power design (variant ``lowpower``) was built at both levels on
2026-12-24 from an empty build folder, beside the frozen and ECO designs,
which were rebuilt in the same folder with the flow of release 1.0
(partition to its ECO, top to its route stage). The partition was built at
commit ``c85897e``'s flow and the top at ``daffd82``'s with the changes that
the later commits hold. Thread counts: eight for the low-power stages, six
for the frozen ones.

2. Partition
============

The ECO partition's sign-off power run (``signoff run signoff/turbo_engine.toml
-D variant=eco --only power``) was summed by group with
``scripts/power_groups.py``. The low-power partition's whole sign-off run
gave the figures of the second column.

=========================== =============== ===============
Figure                      ECO design      Low-power
=========================== =============== ===============
Power (typical, workload)   30.83 mW        21.31 mW
Clock tree cells            13.08 mW        4.88 mW
Registers                   12.91 mW        11.73 mW
SRAMs                       2.30 mW         2.30 mW
Logic and data buffers      2.40 mW         2.27 mW
Hold delay cells            0.13 mW         0.10 mW
Clock gates                 0.01 mW (2)     0.02 mW (22)
16x tree buffers            1,185           3
8x tree buffers             25              840
4x tree buffers             0               544
Insertion delay, slow       2.81 to 3.29 ns 1.95 to 2.45 ns
Setup, slow                 +0.720 ns       +0.877 ns
Hold, worst                 +0.066 ns       +0.061 ns
Cell area                   602,098 um2     546,802 um2
Wire length                 1,356,400 um    1,271,820 um
Synthesized cells           22,954          19,583
=========================== =============== ===============

The low-power figures are those of ``SIGNOFF PASS turbo_engine-lowpower: 29
passed`` (working bars, recorded with ``--record``); the ECO design's
timing, area and wire length are those of ``runs/signoff.csv``. The
partition's LEF equals the frozen one byte for byte.

2.1 Tree
--------

Five builds of the tree were made on the low-power placement and judged at
the typical corner with placement parasitics (scratch scripts, not kept).
Without the tree builder's insertion delay for the SRAMs
(``-no_insertion_delay``) the builder also skips its latency balance, so the
gated step-clock branch (2,564 registers) was clocked 2.79 ns after the pin
and the free registers 1.10 ns after it, 1.7 ns apart. With the balance, 8x
buffers through the tree and 4x leaves, the groups came within 1.54 to
1.90 ns, and the vector-free clock power fell from 24.3 to 14.6 mW; 16x
buffers in the tree (22.6 mW) or 8x leaves (18.2 mW) cost more. The only
clock pin over 150 ps was an SRAM's (253 ps), whose leaf buffer is now a 16x
one.

2.2 Mutants
-----------

The low-power RTL gives the mutant sampler other code, so its set differs
from the ECO design's: 28 of 30 caught (93.3%), control 18 of 20 (90%, one
more proved equivalent). Survivors 1, 12 and 96 are those of the frozen
design. Survivor 98 holds the reset term of a window-stack entry's clock
gate at 1, so the entry no longer loads during reset; the stack holds no
value that is read before it is written after reset, so no output changes
and no test can catch it.
