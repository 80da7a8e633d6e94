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

4. Third round (make lerma_fec-eco3)
====================================

``flow/lerma_fec/eco3.tcl`` starts from the second round's database, again
on an extraction made as sign-off makes it, and aims at the misses of
section 3:

- Slew. Every net with a pin over 2.25 ns (the cells' 2.507 ns less 10%),
  or over a macro pin's own limit, gets a ``sg13g2_buf_4`` beside its
  driver: six crossbar nets and the SRAM address net ``net17236``. One
  output port over 2.25 ns (``scan_out[11]``) is left to the level above.
- Clock slew. Every clock pin over 0.17 ns at the slow corner (about 130 ps
  at the typical one) gets a ``sg13g2_buf_8`` halfway along its wire:
  ``u_bank_6.read_pending_q`` (0.208 ns) and the input gate of
  ``u_out_arbiter.g_engine[0]`` (0.171 ns). The first of them also took
  ``u_out_arbiter.engine_valid_q[3]`` under the threshold, since it shared
  the net.
- Setup repair with 0.4 ns of margin for the reroute (it reached 0.298 ns),
  hold repair with 0.1 ns.

A first start stopped at the slew report, which lists output ports that
``get_pins`` does not find (``FLW-0951``, ``scan_out[11]``), and a second
was stopped by hand in its detailed route once the clock-slew miss of
section 3 was known, so that the clock buffers could join the round.

::

    before   slow setup    0.013 ns  hold    0.151 ns
    ECO: 7 nets over the slew limit buffered
    ECO: 2 register clock pins buffered
    repaired slow setup    0.298 ns  hold    0.151 ns
    repaired fast setup    3.377 ns  hold    0.100 ns
    ECO: global route, 113 nets on the global route's estimate, 41273 extracted nets kept
    global route slow setup    0.410 ns  hold    0.151 ns
    global route fast setup    3.377 ns  hold   -0.028 ns
    ECO: antenna round 0 after the route, 17 nets over the rule
    ECO: antenna round 1 after the route, 3 nets over the rule
    ECO: antenna round 2 after the route, 6 nets over the rule
    ECO: antenna round 2, pass 0, 0 nets over the rule

Every detailed route ended with 0 violations. The stage took 84 minutes at
10 threads. The project's extraction of its database:

::

    final    slow setup    0.213 ns  hold    0.139 ns
    final    fast setup    3.368 ns  hold    0.095 ns
    final setup endpoints below 0: 0, hold: 0

No slew or capacitance pin was over in that session's report, and the
worst clock pin reads 143.6 ps at the typical corner (the same script reads
161.3 ps on the second round's database, as sign-off did). The report lists
seven drivers over the fanout limit of 8, each of them only with its antenna
diodes counted (8 loads and 1 to 3 diodes), which sign-off does not count.
The whole reroute again took about 0.2 ns from the global route's view of
the worst path (+0.410 to +0.213 ns).

5. Sign-off of the third round's database
=========================================

``signoff run signoff/lerma_fec.toml -j 7 --record --out
build/signoff/lerma_fec-base`` (configuration of commit ``eff74fb``), and at
the same time the top with the ECO partition, ``make lerma_fec-scale`` and
``signoff run signoff/lerma_fec.toml -D variant=eco -j 7 --record --out
build/signoff/lerma_fec-eco``:

::

    FAIL  electrical   17 of 19 items passed, 184 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_bank_5.u_macro/A_DOUT[7] 64.08 fF (at most 64)
    PASS  slack        39 of 39 items passed, 190 s
    PASS  clocks       16 of 16 items passed, 286 s
    FAIL  lvs          10 of 11 items passed, 1192 s
            fail shorts: 1 shorts: _14568_ [_37090_/Y (436.80, 1581.93)] with _16654_ [_39782_/Y (437.76, 1578.15)]
    PASS  drc          3 of 3 items passed, 1619 s
    figures: ... cell_area_um2=8.6244e+05 wire_length_um=4.0696e+06 power_mw=163.93 period_ns=9.708 setup_slack_ns=0.21293 hold_slack_ns=0.095395 ...
    SIGNOFF FAIL lerma_fec-base (not signed off): 28 passed; failed: lvs, electrical; not applicable: frozen, rebuilt, faults, record
    SIGNOFF FAIL lerma_fec-eco (not signed off): 28 passed; failed: lvs, electrical; not applicable: frozen, rebuilt, faults, record

Setup (+0.213 ns), hold (+0.095 ns), slew, clock slew, fanout, antennas,
routing, DRC, IR drop, equivalence, the gate-level bench and the mutants
pass. Two items fail, the same in both runs:

- ``u_bank_5.u_macro`` ``A_DOUT[7]`` holds 64.08 fF against 64: a 670 um
  wire to ``u_bank_5.read_data[7]`` and the diode (1.1 fF) that the last
  antenna pass of this round put on it. The second round buffered the SRAM
  outputs over 56 fF on the first round's wires, and this one was under.
  The pending row for it was written while the runs were under way, after
  their electrical check had read the list.
- LVS finds one short between ``_14568_`` and ``_16654_``, placed at the
  outputs of ``_37090_`` and ``_39782_``. Their cells stand where they stood
  in the second round's database, which has no short. In the DEF the two
  nets come close only at the nor3_1 ``_39783_``, whose pins B and C take a
  Via1 each, 410 nm apart and off the track grid, but the GDS shows their
  Metal1 shapes 0.2 um apart there, so the place of the short is not yet
  found. Every detailed route of the round ended with 0 violations, so the
  router does not see it.

Both need one more round: a buffer on the SRAM output and a reroute of the
two nets, about 85 minutes with its post-route diodes, which did not fit in
the session. Both stand in ``signoff/pending``.

The table of section 3 ends as follows for the third round.

============================ ====================
Item                         Third round (eco3)
============================ ====================
Setup, func, slow            +0.213 ns
Hold, worst                  +0.095 ns
Slew, slow                   met
Capacitance, slow            1 pin (64.08 fF)
Clock slew, typical          met
LVS                          1 short
============================ ====================

6. Own checks of the final databases
====================================

``make flat-timing`` and ``make flat-timing-eco`` (both levels' sign-off
netlists and parasitics, 140 s each on three threads) pass:

::

    mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails unannotated
    func   slow        0.213       0.000      0      0.140       0.000      0           0
    func   fast        3.452       0.000      0      0.046       0.000      0           0
    shift  slow       19.510       0.000      0      0.140       0.000      0           0
    shift  fast       22.002       0.000      0      0.046       0.000      0           0
    flat timing: PASS

The ECO design reads the same setup and +0.053 ns of hold at the fast
corner. The worst path across an engine boundary has 1.335 ns of setup and
0.866 ns of hold, and the clock offset at the engines is -0.126 to +0.091
ns at the slow corner. The trees' length costs the worst path 0.324 ns
under the 5% derate.

``make scan-shift``: ``2 passed, 0 failed`` in the partition and ``12
passed, 0 failed`` at the top (5,914 of 5,914 scan flops on chains), with
the frozen partition's netlist. The script took the engine's netlist from
the top's variant name until now, so the earlier top run (record
2026-12-22-lerma_fec-closure, section 10) shifted the ECO partition's
netlist; it now takes ``ENGINE_VARIANT``, and ``make scan-shift-eco`` shifts
the top with the ECO partition: ``12 passed, 0 failed``.

``make xcheck-final`` and ``make xcheck-final-eco`` (the four-state check on
the final netlists of the top and the frozen or ECO partition, Icarus with
the kit's cell models and 100 ps on each flop's output):

::

    compile 12 s, simulation 17 s
    XCHECK PASS: control outputs known from cycle 8 to 337

A copy of the top netlist whose ``ctrl_clk`` reset synchronizer feeds its
second stage from itself fails it (``XCHECK FAIL: s_axi_bvalid is 000x at
cycle 9``). ``make checks-bad`` ends ``checks-bad: every spoiled input
failed its check`` with that case added to the three scan-shift cases and
the flat-timing case. The check leaves ``scan_out`` out: in the netlists
``scan_out[0]`` to ``scan_out[7]`` stay unknown after reset, since the
engines' chains end on flops without a reset.

``make handoff`` pieces: ``lerma_fec-handoff`` (the top's LEF and Liberty of
each corner, one corner a session, about a minute each), ``turbo_engine-handoff``,
``turbo_engine-eco-handoff`` and ``lerma_fec-eco-handoff`` built their
folders in ``build/handoff``.

7. Fourth round (make lerma_fec-eco4)
=====================================

``flow/lerma_fec/eco4.tcl`` starts from the third round's database and
repeats its steps, with the SRAM outputs of the second round measured again
on the third round's wires, diodes included:

::

    before   slow setup    0.213 ns  hold    0.139 ns
    ECO: buffer on u_bank_0.u_macro/A_DOUT[0], 58.8 fF
    ECO: buffer on u_bank_5.u_macro/A_DOUT[7], 64.1 fF
    ECO: buffer on u_bank_5.u_macro/A_DOUT[5], 60.1 fF
    ECO: 0 nets over the slew limit buffered
    ECO: clock buffer for u_out_arbiter.engine_valid_q[3]$_DFF_PN0_/CLK, 0.197 ns
    repaired slow setup    0.294 ns  hold    0.139 ns
    repaired fast setup    3.371 ns  hold    0.100 ns
    ECO: global route, 50 nets on the global route's estimate, 41347 extracted nets kept
    global route slow setup    0.294 ns  hold    0.139 ns
    global route fast setup    3.371 ns  hold    0.045 ns
    ECO: antenna round 2 after the route, 11 nets over the rule
    ECO: antenna round 2, pass 0, 1 nets over the rule
    ECO: antenna round 2, pass 1, 0 nets over the rule

Every signal wire was routed again (0 violations), and the post-route
diodes were routed in the same session from the start: two passes of a few
minutes each in place of two whole routes of 25 minutes. The stage took 38
minutes at 10 threads. The short of section 5 has no step of its own: its
cause was not found, and the whole reroute lays both nets out again.

The project's extraction of the result reads setup +0.134 ns and hold
+0.156 / +0.093 ns, with no slew or capacitance pin over, the worst SRAM
output at 55.18 fF and no clock pin over 130 ps at the typical corner.

8. Sign-off of the fourth round's database
==========================================

``signoff run signoff/lerma_fec.toml -j 8 --record --out
build/signoff/lerma_fec-base``, with no top row in the pending list, and at
the same time ``make lerma_fec-scale`` and ``signoff run
signoff/lerma_fec.toml -D variant=eco -j 6 --record --out
build/signoff/lerma_fec-eco``:

::

    PASS  electrical   19 of 19 items passed, 142 s
    PASS  slack        39 of 39 items passed, 145 s
    PASS  clocks       16 of 16 items passed, 220 s
    PASS  lvs          11 of 11 items passed, 963 s
    PASS  drc          3 of 3 items passed, 1335 s
    figures: ... cell_area_um2=8.6272e+05 wire_length_um=4.0712e+06 power_mw=163.95 period_ns=9.708 setup_slack_ns=0.13366 hold_slack_ns=0.092539 timed_endpoints=38193 ...
    SIGNOFF PASS lerma_fec-base: 30 passed; not applicable: frozen, rebuilt, faults, record
    SIGNOFF PASS lerma_fec-eco: 30 passed; not applicable: frozen, rebuilt, faults, record

The short of section 5 did not come back, and the SRAM output is under its
limit. The top passes its whole sign-off run, frozen and with the ECO
partition, at setup +0.134 ns and hold +0.093 ns.

Own checks of this database, as in section 6: ``make flat-timing`` and
``make flat-timing-eco`` pass (setup +0.134 ns, hold +0.044 and +0.051 ns at
the fast corner, worst engine-boundary path 1.338 ns setup and 0.846 ns
hold, clock offset -0.113 to +0.084 ns at the slow corner, trees' length
cost 0.441 ns); ``make scan-shift`` and ``make scan-shift-eco`` give ``12
passed, 0 failed`` at the top; ``make xcheck-final`` and ``make
xcheck-final-eco`` give ``XCHECK PASS: control outputs known from cycle 8
to 337``; ``make lerma_fec-handoff`` and ``make lerma_fec-eco-handoff``
wrote the top's folders again.

The following table gives the four rounds at sign-off.

============================ ============= ============= ============= =============
Item                         eco           eco2          eco3          eco4 (final)
============================ ============= ============= ============= =============
Setup, func, slow (ns)       -0.689        +0.013        +0.213        +0.134
Hold, worst (ns)             +0.057        +0.097        +0.095        +0.093
Slew pins over               6             10            0             0
Capacitance pins over        3             0             1             0
Clock slew pins over         0             2             0             0
LVS shorts                   0             0             1             0
Verdict                      FAIL          FAIL          FAIL          PASS
============================ ============= ============= ============= =============

Not run this session: ``make signoff`` from a clean clone, which rebuilds
every stage (about five hours here). The databases come from the build
folder of these sessions, and every stage's stamp matches its committed
scripts.
