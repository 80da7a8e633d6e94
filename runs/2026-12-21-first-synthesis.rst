.. ===========================================================================
.. 2026-12-21-first-synthesis.rst : first synthesis of both levels
.. ===========================================================================

==========================================
Run Record: First Synthesis of Both Levels
==========================================

1. Purpose
==========

The first synthesis of the complete RTL sets the sliding-window length
``WINDOW`` of ``turbo_engine`` and gives the cell counts that size the
partition outline. The specification estimates 18,000 cells for the
partition and 14,000 for the top, and accepts ``WINDOW`` from 16 to 24.

2. Window length
================

``turbo_engine`` was synthesized alone with Yosys (``read_slang``, ``synth``,
``dfflibmap`` and ``abc`` against the slow Liberty of the kit, SRAMs as black
boxes) at three window lengths, on the RTL of commit 2dac255. The counts
leave out the three macros and the tie cells; this netlist has no buffers.
The results are given in the following table.

========= ========= ======= ===========================================
WINDOW    Cells     Flops   Half-iteration (cycles, unit testbench)
========= ========= ======= ===========================================
16        16,692    4,439   1,080
20        18,611    5,148   1,108
24        20,391    5,856   1,112
========= ========= ======= ===========================================

Each step of window costs about 450 cells, almost all of them in the input
buffer and the window stack of the SISO. ``WINDOW`` = 20 comes nearest to
18,000 and stays the default. The SISO alone is 15,891 cells of the 18,611.

3. Flow synthesis
=================

The flow synthesizes each level with its own script (ORFS with the flow's
settings, Yosys and ABC), which adds buffers and maps for delay. The counts
of its netlists (``1_2_yosys.v``, built at 08:56 for the partition and 08:43
for the top on 2026-12-21) are as follows.

============== ======== ================ ======== ======== ===========================
Level          All      Buffers and ties Macros   Flops    Logic (buffers, ties aside)
============== ======== ================ ======== ======== ===========================
turbo_engine   22,800   1,826            3        5,148    20,971
lerma_fec      29,669   2,925            12       5,698    26,732
============== ======== ================ ======== ======== ===========================

The top's count holds the four engines as black boxes and the eight banks as
macros. Of its 26,732 logic cells about 7,700 are the Viterbi decoder, whose
16 x 28 survivor bits, 16 path metrics and four-word input queue are flops.
The rest is mostly registers that the plan asks for: the bank address and
data registers, the engines' boundary registers on the top side, the output
buffers of four words for each decoder, the carrier registers and counters.

4. Findings
===========

- The top is 26,732 cells against the specification's estimate of 14,000.
  The locked planned size of the top is 28,000 cells, with 1.5 times that
  allowed by the sign-off size check, so the count passes that check, but it
  is 91% above the specification's estimate. No cell was removed to meet the
  estimate, because each register serves a stated function.
- The partition is 20,971 cells in the flow's netlist (18,611 with the plain
  script), 17% above the estimate of 18,000. The locked planned size is
  36,000.
- The partition outline was re-derived from these counts (1,671.84 x
  1,114.56 um, see the Lerma-FEC Implementation Plan).

Not checked here: timing (see the placement records), and power.
