.. ===========================================================================
.. 2026-12-21-lerma_fec-corners.rst : top with the partition's final views
.. ===========================================================================

================================================================
Run Record: lerma_fec on the Final Partition, AXI in the Corners
================================================================

1. Run
======

The top was built with ``make lerma_fec-final`` on six threads at commit
8482cb1: the top RTL of b567b9b, the partition's views from its ECO stage
(record 2026-12-21-turbo_engine-pins-hold, run B), the AXI pins in the two
corners beside the engines with the corners' rows open to top cells, the
clock balance, ``repair_design`` after the tree, repair at global route, and
timing-driven placement.

2. Placement and clock tree
===========================

Timing-driven global placement started to diverge once more, at iteration
1,940 (overflow from 0.21 to 0.32, wire length up 29% in ten iterations),
and the placer went back to iteration 1,931 by itself
(``GPL-0999 Revert to iter: 1931 overflow: 0.210``). Legalization then moved
cells by 6.6 um on average and by 1,125 um at most. Placed timing in mode
``func`` at the slow corner with ideal clocks reads +0.60 ns (TNS 0), the
worst path being the SRAM read of ``u_bank_4`` into its data-out register
(``runs/lerma_fec_placed_paths.txt``).

The clock balance put 22 buffers at the ``ctrl_clk`` root (mean arrivals
6.093 ns against 6.183 ns for ``clk``) and two or three before each
engine's ``clk`` pin (3.262 to 3.322 ns against the target of 3.316 ns).
After ``repair_design`` (20 buffers on 17 nets) the setup repair found no
violation in mode ``flow``, and hold repair added 2,607 buffers.

::

   Clock balance: 22 buffers at the ctrl_clk root, clk 6.183 ns, ctrl_clk 6.093 ns
   Clock balance: u_engine_0 clk pin 3.262 ns, target 3.316 ns, 2 buffers
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 2607 hold buffers.

3. Global route
===============

The overflow fell to about a tenth of the last run's, but it did not
converge, as the congestion reports give.

====== ============= ===========
Pass   Horizontal    Vertical
====== ============= ===========
5      1,638         1,127
10     1,014         1,011
15     1,185         1,092
====== ============= ===========

The run was stopped at pass 19. The vertical overflow lay mostly in the
west corner column beside ``u_engine_0``, 35 um wide, which carries the 61
pins of the AXI write channels and the wires of the cells placed there. The
rest lay in the pin-access strips at the engines' pin spans (x from 1,000
to 1,200 um and from 2,100 to 2,400 um). The engine's abstract marked the
whole of TopMetal1 over each engine as obstructed, although the partition
has only its supply straps on that layer, so the only vertical tracks from
the north edge to the strip were those of the corners and the channel.

4. Second run: TopMetal1 open over the engines
==============================================

The partition's abstract was written again without its TopMetal1
obstruction (``ABSTRACT_OPEN_LAYERS`` in ``flow/lib/abstract.tcl``, commit
38e007c), since the partition has only its supply straps, which are its
pins, on that layer. The top was then built again from its floorplan. The
placement came out the same (the same revert at iteration 1,931), and so did
the clock tree and repair. The global route gave the following overflow.

====== ============= ===========
Pass   Horizontal    Vertical
====== ============= ===========
5      1,856         1,214
10     1,114         1,014
15     1,286         1,076
====== ============= ===========

So the change gained nothing. The router's resource table shows why: it
counts 144,322 TopMetal1 resources with no reduction, about the share of the
die outside the engines, and its congestion report gives the gcells over
``u_engine_0`` beside the west corner (x from 57 to 144 um) a vertical
capacity of 0 with a usage of 1. The global router therefore still treats
the whole engine as closed on TopMetal1, and the wires that do not fit in
the corner column spill over the engine's edge.

::

   TopMetal1    Vertical       144322        144322          0.00%
   violation type: Vertical congestion
       comment: capacity:0 usage:1 overflow:1

5. Open
=======

The run was stopped at pass 22 with the overflow still near 2,300, so the
top has no detailed route. The next steps, in order:

- find why the global router closes TopMetal1 over a macro whose abstract
  leaves it open, or give the AXI wires room otherwise (wider corners, or
  the AXI write pins split between both corners). A third run with the die
  80.64 um wider (corners of 75.5 um) placed without trouble (the placer
  went back to iteration 921 at an overflow of 0.19), but the stock
  legalization inside the clock tree stage then failed on one buffer of a
  clock wire (``DPL-0036``, ``wire16474``), and no time was left to read
  it, so the die went back to 3,474.24 um (commit 96ad07c),
- relieve the engines' pin spans in the strips (x from 1,000 to 1,200 um
  and from 2,100 to 2,400 um), where the horizontal overflow is.
