.. ===========================================================================
.. 2026-12-23-lerma_fec-eco-rounds.rst : second and third top ECO rounds
.. ===========================================================================

===========================================
Run Record: Second and Third Top ECO Rounds
===========================================

1. Starting point
=================

The top's database of its first ECO round (variant ``eco``, record
2026-12-22-lerma_fec-closure, sections 8 and 9) failed sign-off on setup
(-0.689 ns at 66 ends), 6 slew pins and 3 SRAM output pins over their
capacitance limit. The project's own extraction of that database, made as
sign-off makes it (``flow/lib/eco_parasitics.tcl``), gives the same figures
as sign-off:

::

    before   slow setup   -0.689 ns  hold    0.161 ns
    before   fast setup    3.310 ns  hold    0.057 ns
    before setup endpoints below 0: 66, hold: 0

The worst ends are the enables of the bank input clock gates
(``u_bank_4.u_input_gate.u_cell*``, ``u_bank_7.u_input_gate.u_cell*``),
the port backlog registers of ``u_deint_arbiter``, the output gate of
``u_bank_3`` behind the core reset, and ``u_core_regs.other_word_q`` from
the AXI address. A repair on that extraction, without any route, showed the
cause of the first round's loss: 37 upsized cells, one buffer and five pin
swaps reach +0.301 ns, so the repair has the strength, and the first
round's repair had read +0.098 ns on the same kind of view. The loss came
after it, in the legalization (one cell moved 251.7 um), in the nets that
the repair timed on placement estimates, and in the whole reroute.

2. Second round (make lerma_fec-eco2)
=====================================

``flow/lerma_fec/eco2.tcl`` starts from the first round's database. Each
change below is aimed at one cause.

- SRAM outputs. The repair does not buffer a macro's output, so every SRAM
  output whose net holds more than 56 fF (the SRAM view's 64 fF less 8 fF)
  gets a ``sg13g2_buf_4`` beside its pin: 7 outputs, 57.8 to 79.6 fF.
- Setup repair with 0.3 ns of margin for the route, hold repair with
  0.1 ns.
- Legalization moves only new and resized cells. A first run that let every
  cell move within 20 um stopped with 13 cells beside the SRAMs unplaced
  (``DPL-0036``).
- The result is judged at the incremental global route: every net whose
  pins, cells or places changed gets the global route's estimate, and every
  other net keeps its extraction (a filtered copy of the SPEF).
- Ends that miss hold on that view get one delay cell ahead of their pin,
  twice at most. A repair on that view stopped on ``RSZ-0074`` (a net whose
  route from the route stage's guides does not reach all its pins), and one
  on the placement view with a hold margin of 0.15 ns put 366 delay cells on
  930 ends and left one unplaced; both runs were stopped there.

::

    design   slow setup   -1.106 ns  hold    0.161 ns      (after repair_design)
    setup    slow setup    0.301 ns  hold    0.161 ns
    repaired fast setup    3.370 ns  hold    0.100 ns
    ECO: first legalization, 32 cells moved more than 10 um
    ECO: global route, 143 nets on the global route's estimate, 41182 extracted nets kept
    global route slow setup    0.318 ns  hold    0.092 ns
    global route fast setup    3.519 ns  hold   -0.042 ns
    ECO: hold round 1, 18 delay cells
    global route 1 fast setup    3.519 ns  hold   -0.053 ns
    ECO: hold round 2, 25 delay cells
    global route 2 fast setup    3.519 ns  hold   -0.037 ns

The hold ends at global route are removal checks of the core reset tree
and three enables of a crossbar clock gate. Their nets' extraction gave way
to the global route's estimate once a delay cell changed them, and that
estimate is lighter, so the rounds chased the estimate more than the
design: the routed database has +0.097 ns of hold at the fast corner.

Every signal wire was then removed and routed again on the guides (0
violations), and post-route diodes took three routes and two passes in the
last session (12, 12 and 8 nets over the rule, then 1 and 0). The stage took
85 minutes at 10 threads.

The project's extraction of the result:

::

    final    slow setup    0.013 ns  hold    0.151 ns
    final    fast setup    3.377 ns  hold    0.097 ns
    final setup endpoints below 0: 0, hold: 0

No capacitance pin is over. Three crossbar wires are over the slew limit
(worst ``u_deint_arbiter.g_crossbar[0].data_q[40]`` D at 2.70 ns against
2.507, driven by a ``sg13g2_a22oi_1`` 578 um away), and one SRAM address
(``u_bank_4.u_macro`` ``A_ADDR[5]`` at 0.61 ns against 0.60, a hold delay
cell driving 870 um). ``repair_design`` leaves these nets as they are, on
this extraction too (tried in a session of its own). The reroute took
0.305 ns from the worst path that the global route's view had met with
0.318 ns.

3. Sign-off of the second round's database
==========================================

``signoff run signoff/lerma_fec.toml -j 5 --record --out
build/signoff/lerma_fec-base`` on the second round's database (commit
``1e8bac8`` configuration, the slew row in the pending list and no setup
or capacitance row):

::

    OPEN  electrical   17 of 19 items passed, 189 s
            fail slew/func/slow_1p08V_125C: 10 pins over; worst u_deint_arbiter.g_crossbar[0].data_q[40]$_DFF_PN0_/D 2.703 ns (at most 2.507) ...
    PASS  slack        39 of 39 items passed, 190 s
    FAIL  clocks       14 of 16 items passed, 411 s
            fail slew/func/typ_1p20V_25C: 161.29 ps (at most 150), u_out_arbiter.engine_valid_q[3]$_DFF_PN0_/CLK; 2 of 5917 pins over
    PASS  drc          3 of 3 items passed, 1776 s
    figures: ... setup_slack_ns=0.012644 hold_slack_ns=0.096535 timed_endpoints=38191 ...
    SIGNOFF FAIL lerma_fec-base (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, faults, record

Setup (+0.013 ns) and hold (+0.097 ns) pass, as the project's own
extraction had read, and so do capacitance, antennas, routing, LVS, DRC,
IR drop, equivalence, the gate-level bench and the mutants. The clock-slew
miss is new: the reroute laid the upper tree net ``clknet_5_21_1_clk_regs``
otherwise, and two registers that the first round had left on it (430 and
600 um from its driver, no leaf with room within 200 um) went over the
limit at the typical corner.

The following table compares the three databases at sign-off.

============================ ==================== ==================== ====================
Item                         First round (eco)    Second round (eco2)  Third round (eco3)
============================ ==================== ==================== ====================
Setup, func, slow            -0.689 ns, 66 ends   +0.013 ns            see section 4
Hold, worst                  +0.057 ns            +0.097 ns
Slew, slow                   6 pins (2.834 ns)    10 pins (2.703 ns)
Capacitance, slow            3 pins (79.64 fF)    0
Clock slew, typical          met                  2 pins (161.29 ps)
============================ ==================== ==================== ====================
