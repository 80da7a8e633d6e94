.. ===========================================================================
.. integration.rst : hand-off of lerma_fec to the chip team
.. ===========================================================================

=========================================
Lerma-FEC Integration Notes
=========================================

``lerma_fec`` is a hard block of IHP SG13G2 that decodes the turbo and
convolutional channels of eight carriers at 103 MHz. The chip carries two
copies, which work independently.
The block contains four copies of the hardened partition ``turbo_engine`` and
20 SRAMs, and its outline is 3,554.88 x 3,231.12 um (fixed at RTL freeze,
larger than the plan's 3,250 x 3,110 um). Its ports, registers
and behaviour are specified in the Lerma-FEC Interface Specification, and its
floorplan and budgets in the Lerma-FEC Implementation Plan. These notes give
what the chip team needs to place, connect and time it.

1. Deliverables
===============

The repository builds every view from a clean checkout with its Makefile.
Neither the views nor the databases are committed. The frozen design, the
ECO and the low-power design each give the views in the following table, for
both levels.

============= ============================================ ===================
View          ``lerma_fec``                                ``turbo_engine``
============= ============================================ ===================
GDS           Full layout, engines and SRAM macros merged  Partition layout
LEF           Outline, pins and obstructions               The same
Liberty       Timing model, one file per corner            The same
Netlist       Routed Verilog, engines as instances         Routed Verilog
SPEF          Extracted by the flow                        The same
SDC           One file per mode (``func``, ``shift``),     The same
              and the partition budgets per mode
============= ============================================ ===================

The ``turbo_engine`` views are needed only for a flat timing run through the
block (section 2.1). The routed databases of both levels are handed over with
their budgets. The ECO and the low-power design keep the outline and the
pins, so their LEFs have the frozen one's pins, pin order and outline.

Each SDC is self-contained. It is written by ``make handoff`` on the level's
final database and parasitics, with every port delay resolved: the project's
constraints count each budget from the mean clock arrival of the built tree,
so an input delay holds that arrival added and an output delay has it taken
away, the slow corner's arrival for ``-max`` values and the fast corner's for
``-min`` values. The first lines of each file say which design, mode and
arrivals it was written from. The partition budgets are the partition's own
SDC of each mode (``turbo_engine_budgets_func.sdc`` and
``turbo_engine_budgets_shift.sdc``), which states the partition's context.

``make handoff`` writes the views into ``build/handoff``, one folder for each
design and level, as the following table gives. Each folder holds the
level's OpenROAD database (``.odb``), GDS, LEF, Liberty of each corner
(``_slow``, ``_fast``, ``_typ``), routed netlist (``.v``), SPEF and one SDC
per mode (``_func.sdc``, ``_shift.sdc``).

=================================== ============================================
Folder                              Content
=================================== ============================================
``frozen/lerma_fec``                The frozen block, with the frozen engines,
                                    and the frozen partition's budgets
``frozen/turbo_engine``             The frozen partition
``eco/lerma_fec``                   The frozen block's database, netlist and
                                    SPEF, its GDS merged with the ECO partition
                                    and its Liberty and SDC written with the
                                    ECO partition's timing, and the ECO
                                    partition's budgets
``eco/turbo_engine``                The ECO partition
``lowpower/lerma_fec``              The low-power block, with the low-power
                                    engines, and their budgets
``lowpower/turbo_engine``           The low-power partition
=================================== ============================================

``make handoff-frozen``, ``make handoff-eco`` and ``make handoff-lowpower``
build one design each.

1.1 The ECO's compatibility with the frozen views
-------------------------------------------------

The extrinsic-scaling ECO changes only the gates of the scaling unit inside
``turbo_engine`` and the repair cells on the nets that they touch. It keeps
the partition's ports, pin shapes and layers, pin order and outline, and its
build fails when its LEF differs from the frozen one in any byte. The
block's LEF is therefore unchanged too, and a chip floorplan made with the
frozen views takes the ECO without change. The Liberty models, GDS, netlist
and SPEF of the partition change, and those of the block with them; the
block's own database, netlist and SPEF stay as frozen. The descriptor
field ``desc_ext_scale`` selects the scale from the next dispatch on
(Lerma-FEC Interface Specification).

2. Clocks and resets
====================

2.1 Clocks
----------

The block takes two clocks from the clock unit of the chip, as the following
table gives.

============ ========== ========== ===========================================
Clock        ``func``   ``shift``  Requirement
============ ========== ========== ===========================================
``clk``      103.0 MHz  25 MHz     Core clock, west edge
``ctrl_clk`` 51.5 MHz   25 MHz     ``clk`` divided by two, every rising edge
                                   on a rising edge of ``clk``, north edge
============ ========== ========== ===========================================

The block has no synchronizer between the two clocks. Its crossings are timed
as single-cycle paths of ``clk``, with both clocks taken to arrive at their
pins at the same time and with 50 ps of hold uncertainty. The chip must
balance the two pins as leaves of one tree. A larger offset between them
must be checked by timing the crossings flat, with the netlists and SPEF of
both levels, because the Liberty model does not contain paths inside the
block.

The port budgets count from the mean arrival of the clock at the block's port
registers, which is the pin arrival plus the block's insertion delay. The
chip's tree must therefore deliver ``clk`` and ``ctrl_clk`` to the block's pins
earlier than to the chip's registers on these paths, by that insertion
delay. The delay is in the Liberty model and the run records.

2.2 Clock latency and the engines' clock pins
---------------------------------------------

The block's tree brings ``clk`` to its registers 7.06 ns after the ``clk``
pin on average at the slow corner, and to the engines' ``clk`` pins about
4.0 ns after it. Each engine adds its own insertion delay of 3.05 ns (2.81 to
3.29 ns in its slow-corner Liberty), so that the engines' registers are
clocked with the block's. ``make lerma_fec-clock-target`` gives the figures
of the tree stage's database (placement parasitics, slow corner):

======================================== ==========================
Figure                                   Value
======================================== ==========================
Mean arrival at the block's registers    7.059 ns
Insertion delay of the engine's view     3.053 ns (2.812 to 3.294)
Target arrival at each engine ``clk``    4.006 ns
Arrival at ``u_engine_0`` to ``_3``      4.015, 4.003, 3.994, 4.024 ns
======================================== ==========================

Registers behind the block's clock gates are clocked 0.38 ns later
on average than the others (7.055 against 6.673 ns on the route stage's
sign-off layout, ``make lerma_fec-clock-groups``), and the block's timing
includes that skew.

In the low-power design the block's registers are clocked about 3.3 ns after
the ``clk`` pin at the slow corner (placement parasitics), and the engines'
``clk`` pins 1.1 to 1.4 ns after it, by branches of their own from the
clock trunk. The low-power engine's insertion delay is 1.95 to 2.45 ns in its
slow-corner Liberty. The gated and free registers' means agree within
0.03 ns on the tree stage's database.

2.3 Resets
----------

``rst_n`` resets the core and ``ctrl_rst_n`` the AXI4-Lite slave. Both are
active low and may be asserted and released at any time, in either order and
independently. Each must stay low for at least eight ``clk`` cycles. The block
synchronizes both edges of each reset inside, and the outcome of each reset is
given in the Lerma-FEC Interface Specification, section 3. ``test_mode`` and
``scan_en`` must be tied to 0 in operation. While ``test_mode`` is high the
synchronizers are bypassed and both resets act directly.

3. Port timing budgets
======================

The chip's share is the input delay that the block accepts, or the output
delay that the block leaves to the chip's path, setup of the chip's register
included. The block's share is the time after the clock in which an output is
valid at the pin, or in which an input must reach its register. The budgets
are given in the following table.

=============================== ============ ============ ============ ========
Interface                       Clock        Chip's share Block's      Minimum
                                                          share
=============================== ============ ============ ============ ========
``dm_*`` (west)                 ``clk``      3.9 ns       5.5 ns       0 ns
``fr_*`` (east)                 ``clk``      4.4 ns       5.0 ns       0 ns
``s_axi_*`` (north)             ``ctrl_clk`` 9.7 ns       9.4 ns       0 ns
``scan_in``, ``scan_out``       either, in   16 ns        23.7 ns      0 ns
(south)                         ``shift``
=============================== ============ ============ ============ ========

The two shares and 0.3 ns of uncertainty make up the period. The minimum of
0 ns means that the block changes no output before the clock edge at its port
registers and accepts an input that changes from that edge on. Hold margin
for the chip's skew and register hold time must come from the chip's side.
The AXI4-Lite master must be clocked by ``ctrl_clk`` or by a clock of the same
phase. The block is timed with inputs driven by ``sg13g2_buf_4`` and outputs
loaded with 10 fF, so a longer wire needs a buffer next to the pin.

4. Pins
=======

Every signal pin lies on the die edge. The edges and layers are given in the
following table, and the positions in the LEF.

====== ============================================== ==============================
Edge   Ports                                          Layer and place
====== ============================================== ==============================
West   ``clk``, ``rst_n``, ``dm_*``                   Metal3, level with the central
                                                      stripe
East   ``fr_*``                                       Metal3, level with the central
                                                      stripe
North  ``s_axi_*``, ``ctrl_clk``, ``ctrl_rst_n``      Metal2 and Metal4, in the two
                                                      corners beside the engines
South  ``scan_en``, ``test_mode``, ``scan_in``,       Metal2, in the channel mouth
       ``scan_out``
====== ============================================== ==============================

The block uses all routing layers up to TopMetal2, and the LEF obstructs
the whole area on all of them, so no chip wire may cross it.

5. Power
========

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V, which also feeds the
SRAM arrays. Its supply pins are horizontal TopMetal2 straps that run across
the whole block to the west and east edges. The chip joins its TopMetal2
straps to their ends, at the same pitch.

The specification's IR-drop limit is 3% per rail, 36 mV of 1.2 V, and the
block uses all of it, 1.5% in the top's grid and 1.5% in the engines' grid,
measured from the TopMetal2 pins. The chip's drop up to those pins adds to it
and must come from the chip's budget.

The block's power at the typical corner in the sustained workload is given
in the following table, as sign-off measures it. The block's figure counts
each engine at the power of the engine's own sign-off run.

================= =================== ======================================
Design            ``turbo_engine``    ``lerma_fec`` (four engines included)
================= =================== ======================================
Frozen            30.98 mW            163.95 mW
ECO               30.83 mW            163.36 mW (40.0 mW of its own)
Low-power         21.31 mW            100.53 mW (15.31 mW of its own)
================= =================== ======================================

6. Scan
=======

The block is full scan with 12 chains, which no two clock domains share, as
the following table gives.

========== ============ ===============================================
Chains     Clock        Contents
========== ============ ===============================================
0 to 7     ``clk``      Engine e on chains 2e and 2e+1
8 to 10    ``clk``      Top logic
11         ``ctrl_clk`` Control domain
========== ============ ===============================================

In ``shift``, ``scan_en`` and ``test_mode`` are 1 and both clocks run at
25 MHz. Clock gates let their flops shift while ``scan_en`` is high. The
first stage of each reset synchronizer is not on a chain. The chain lengths
are given in the run records. Sign-off times ``scan_en`` in ``shift`` against
the scan ports' budget of 40% of the period (Lerma-FEC Implementation Plan,
section 6.2), so the tester may switch it between shift and capture with the
clocks running. ``test_mode`` and both resets are held steady while the
clocks run.

The engines' chains end on flops without a reset, so ``scan_out[0]`` to
``scan_out[7]`` are unknown after reset in a gate-level simulation until
those flops are written or a shift has run. A chip testbench must not
compare them before then.

7. Views per corner
===================

The block is signed off at the corners in the following table, and each
Liberty model and SPEF file belongs to one of them.

=========== ==================== ==================== ========= ==================
Corner      Standard cells       SRAMs                RC        Use
=========== ==================== ==================== ========= ==================
Slow        1.08 V, 125 C        1.08 V, 125 C        Maximum   Setup and hold
Fast        1.32 V, -40 C        1.32 V, -55 C        Minimum   Setup and hold
Typical     1.20 V, 25 C         1.20 V, 25 C         Nominal   Power, IR drop,
                                                                clock slew
=========== ==================== ==================== ========= ==================

OCV is 5% early and late on cells and nets at all corners. A chip-level run
should use the same derates.

8. Known limits
===============

The following limits apply to this release of the block.

- The outline is fixed at RTL freeze: 3,554.88 x 3,231.12 um for the
  block and 1,671.84 x 1,114.56 um for ``turbo_engine``. The block's clock
  latency (section 2.2) is long: 5% of derate on each side of a path costs
  the block's own paths part of their setup time, which the run records
  measure.
- With six iterations and the planned block time of about 14,000 cycles, the
  four engines decode about 29,400 turbo blocks a second (30 Mbit/s), and
  25,800 at the specification's limit of 16,000 cycles. Rate-1/3 frames
  arriving at one LLR per cycle come at 33,400 a second, so ``dm_ready`` holds
  the demodulator back when every carrier is turbo at six iterations. Fewer
  iterations shorten the block.
- Carrier regions are neither checked for overlap nor against the 8,192
  words of the banks. Eight carriers fit at rate 1/3 and span 1, but only three
  at span 4 (Lerma-FEC Implementation Plan, section 5).
- There is no interrupt output. Software polls the status registers.
- Only ``func`` and ``shift`` are timed. Capture with ``test_mode`` high is
  not a signed-off mode, and the reset paths through the synchronizer bypass
  are not timed in it.
- The kit has no SRAM view at -40 C, so the fast corner uses the SRAM view at
  -55 C.
- The block's IR-drop figure assumes the supply at its nominal value along the
  whole length of each TopMetal2 pin. A chip grid that feeds the straps only
  at their ends adds the drop along the straps to the chip's share.
- In the frozen design the extrinsic scale field has no effect on decoding.
  The ECO makes it select the scale (Lerma-FEC Decoding Algorithm,
  section 1.5).

9. Open items of this hand-off
==============================

This hand-off is release 1.1, commit ``13a434d``. It contains the frozen
design and the ECO of release 1.0 (commit ``77f8164``) and the low-power
design, a new implementation of the ECO design from synthesis at both levels
with the same function, clocks, outline, pins and limits. The frozen design
and the ECO are built and signed off by ``make signoff``, and the low-power
design by ``make signoff-lowpower``.

Release 1.0's designs pass sign-off at both levels with the sign-off
command's release bars, and flat timing passes across them (setup +0.134 ns,
hold +0.044 ns at the fast corner, clock offset at the engines within
0.113 ns). Their views were built by ``make handoff`` in a clean clone after
its ``make signoff``, and each equals the view of the project's earlier
build, dates aside (Run Record: Clean-Clone Release Build, section 7). The SDC
views are now written per mode with resolved port delays (section 1).
Release 1.0's hand-off held the project's SDC, which needs the sign-off
command's script.

One uninterrupted ``make signoff-lowpower`` from an empty build folder in a
clean clone of ``13a434d`` gave
``SIGNOFF PASS turbo_engine-lowpower: 29 passed`` and
``SIGNOFF PASS lerma_fec-lowpower: 31 passed`` with the release bars, and its
scan shift, flat timing, four-state and LEF checks passed (Run Record:
Low-Power Implementation, section 9).

The following items are open.

- Releases 1.0 and 1.1 can leave one word of an interleaver table half
  written when ``rst_n`` meets a table write, although the write ends with
  SLVERR. Software that asserts ``rst_n`` during a table write must write the
  table again. The RTL after release 1.1 completes or cancels both entries
  (Lerma-FEC Interface Specification, section 5.3), and its low-power
  design is built and signed off again (README).
- The sign-off modes of releases 1.0 and 1.1 do not time ``scan_en``, and
  their partitions' port delays of 4.5 ns leave the partition 4.908 ns
  inside instead of the planned 4.2 ns.
- The commits after release 1.1 lay the frozen top out again with the
  low-power top's stages and the frozen partition's views. Its outline and
  pins are release 1.0's, and its clock tree is built as the low-power
  top's, which clocks the registers 4.50 ns after the ``clk`` port at the
  slow corner (mean arrival in the sign-off run of its build of 2026-12-25;
  the port registers' mean is 4.44 ns in that of 2026-12-26) instead of
  7.06 ns, so section 2.2 gives the latencies of releases 1.0 and 1.1.

- Release 1.0's build was started at an earlier commit and resumed at the
  release commit, whose later changes reach no layout stage.
- The cause of the LVS short of release 1.0's third top ECO round, which the
  fourth round's reroute removed, was not found.
- ``scan_out[0]`` to ``scan_out[7]`` are unknown after reset until the chains
  are shifted.
- Release 1.0's top clock tree is 7.06 ns long at the slow corner and costs
  0.441 ns of setup under the derate.
