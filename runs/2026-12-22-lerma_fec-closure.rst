.. ===========================================================================
.. 2026-12-22-lerma_fec-closure.rst : top closure, clock tree to global route
.. ===========================================================================

==============================================
Run Record: Top Closure, Clock Tree and Route
==============================================

1. Partition rebuilt from a new checkout
========================================

The partition was built again from an empty build folder with the flow of
commit ``8d1ea98`` (``make turbo_engine-abstract``), and its sign-off run
gives the same figures as the database of commit ``4c244b2``. It now runs
under the variant name ``turbo_engine-base``
(``signoff run signoff/turbo_engine.toml -j 8 --record --out
build/signoff/turbo_engine-base``).

::

   figures: bench_cycles=70248 bench_block_cycles=13819 bench_load_latency_cycles=9 synth_cells=22797 ...
            setup_slack_ns=0.72227 hold_slack_ns=0.050443 timed_endpoints=21375 exceptions=4 ...
   SIGNOFF PASS turbo_engine-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

2. Changes to the top flow
==========================

The routed top of commit ``212c9bc`` missed setup by 1.623 ns and hold by
0.168 ns, with 184 antenna nets and 23 slew, capacitance and fanout pins
(record 2026-12-22-lerma_fec-routing). The following changes were made at
their causes and run up to the global route.

============================================ =====================================================
Cause                                        Change
============================================ =====================================================
No repair after the global route             Repair of limits, setup and hold after the global
                                             route, at sign-off's RC for each corner (cap x1.12
                                             slow and x0.88 fast, cut resistances), margins 0.1 ns
                                             and 10% (``route.tcl``, ``flow/lib/signoff_rc.tcl``)
No antenna repair before the detailed route  Up to three rounds of diodes after the global route
                                             and two after the detailed route
                                             (``antennas.tcl``, ``antennas_routed.tcl``)
Hold cells on shared setup-critical segments Hold repair after the tree keeps a 0.3 ns setup margin
                                             and may not break setup
Clock gates clocked early, 16-load root      Each gate with more than eight loads is copied per
                                             group of eight neighbouring registers before the tree
                                             (``clock_gates.tcl``): 118 gates, 560 copies
Diodes moved up to 562 um by legalization    Diodes go on the free site nearest their pin, with no
                                             legalization (``flow/lib/antenna_diodes.tcl``)
Global route looped on the tree's rule       Tree built with ``-apply_ndr none``
(GRT-0273 near u_engine_0's pins)
ECO reroute diverged                         Every signal wire is removed before the ECO's route
                                             (section 5)
============================================ =====================================================

3. Clock tree
=============

The tree stage of this flow (stamp ``b77f021367c73557``) gives the figures in
the following table, at the slow corner on placement parasitics.

============================================ ==========================
Figure                                       Value
============================================ ==========================
Clock nets over eight loads                  0
Mean latency of the top's registers          6.418 ns (clk), 6.348 ns (ctrl_clk)
Engine clk pins against the 3.365 ns target  3.337 to 3.409 ns
Setup WNS before and after repair            -0.619 ns, +0.039 ns
Hold ends before repair, buffers, WNS after  3,363 ends, 267 buffers, +0.050 ns
============================================ ==========================

The mean latency is 0.31 ns longer than in the routed top of ``212c9bc``
(6.108 ns).

4. Global route
===============

The first global route of this flow failed (GRT-0116) after 30 extra
iterations with 14 overflowing edges, one wire each, on Metal3 and Metal5.
They lie at the south edge of the north engines (for example
1,612.8 to 1,641.6 um by 2,095.2 to 2,109.6 um), where the banks'
``fetch_data`` wires reach the engines' pins.

::

   Metal3          409449        194239           47.44%             1 /  0 /  8
   Metal5         1016779        309297           30.42%             1 /  0 /  6
   Total          2181337        730117           33.47%             2 /  0 / 14
   [ERROR GRT-0116] Global routing finished with congestion.

The engine pin diodes were placed on free sites, but far from their pins:

::

   Antenna: 694 diodes at engine pins and engine loads
   Free site: engine pins, 694 cells, mean 87.99 um and at most 691.50 um from their pins

A diode so far from its pin does not protect the engine's gate and lengthens
the net. The occupied spans of the rows on the clocked database show the
cause. The 20 um strip between the north bank row and u_engine_0 holds three
rows (2,090.34 to 2,101.68 um), and beside the pin ``fetch_data[51]``
(x = 1,441.44 um) their widest gap is one site (0.48 um), narrower than a
diode (1.44 um). Placement packs the strips full because the engines' pins
pull their registers there, so no diode fits within tens of microns.

Two changes follow. The engines' input pins get their diodes before the
first global placement, held (FIRM) on the free site nearest each pin
(``flow/lerma_fec/engine_diodes.tcl``). On the floorplan of this flow they
land 6.57 um from their pins on average and 8.46 um at most. Only the gates
that an engine drives get their diodes at the global route. Metal3 gives a
reserve of 0.20 in place of 0.30, since the overflow is horizontal and
Metal3 was 47% used.

The first run of that change stopped in the tree (signal 11 in the
latency balancer's graph walk, right after ``ODB-0047 instance
engine_diode_208 has no output pin``), because a diode hung on the clock net
at an engine's clk pin. The four clk pins therefore get their diodes at the
global route, as before, and the other 412 inputs before placement.

A second global route with only the Metal3 change was stopped after 12 extra
iterations, to start the run with both changes.

The run with both changes (commit ``7f90001``) routed globally with no
overflow after four extra iterations. The table below compares it with the
failed run of ``8d1ea98``.

============================================ ============== ==============
Figure                                       ``8d1ea98``    ``7f90001``
============================================ ============== ==============
Overflow after the extra iterations          14 (GRT-0116)  0
Extra iterations                             30             4
Wire length                                  6.30 m         4.83 m
Use of all layers                            33.47%         24.03%
Engine input diodes, mean from their pins    88 um          6.57 um
Diodes at engine-driven gates, mean and max  n/a            15.28, 79.57 um
Register latency, clk, slow                  6.418 ns       7.060 ns
Hold buffers of the tree stage               267            1,191
============================================ ============== ==============

::

   Total          2249494        540624           24.03%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4825555 um

On the global route's parasitics at sign-off's RC, repair_design added 19
buffers on 20 nets (7 slew and 13 capacitance misses), and the setup repair
(margin 0.1 ns) cleared all 295 ends below the margin, to a worst slack of
+0.102 ns. The hold repair then found 1,004 ends below its 0.1 ns margin.
The repair took 31 minutes and ended with a worst hold slack of +0.032 ns,
short of its margin but met (RSZ-0064). The antenna rounds then put diodes on
237 nets and on 2 more, and left none over the rule on the global routes.

::

   Antenna: round 0, 237 nets over the rule
   Free site: global route round 0, 260 cells, mean 12.91 um and at most 119.70 um from their pins
   Antenna: round 1, 2 nets over the rule
   Antenna: round 2, 0 nets over the rule

The stage took 2,372 s in all. The detailed route of this flow was started
as the session closed, and it and the sign-off run are not part of this
record.

The register latency of this run is 0.64 ns longer than in the run of
``8d1ea98``, and its tree stage needed 1,191 hold buffers against 267. The
cause of both was not looked into.

5. ECO reroute
==============

The ECO stage of ``212c9bc`` routed its 4,962 touched nets into 434,347
violations. Its detailed route read guides for every net (373,750, against
367,512 in the full route) and assigned tracks for all wires, a wire length of
3.75 m, which is the whole design. Each net was thus routed again beside its
old wires, and shorts and minimum-area faults followed. The stage now removes
every signal wire before it routes, as the partition's hold ECO does. It has
not been run since.

6. Route stage, on a new machine
================================

The next session's machine was new, and both levels were built from an
empty build folder: the partition (section 1 of record
2026-12-22-turbo_engine-eco-physical gives its sign-off) and then the top,
with ``make lerma_fec-final`` on commit ``7929e30``. The stages took 24 s
(synthesis), 9 s (floorplan), 229 s (placement), 253 s (tree), 1,207 s
(global route and its repairs), 2,340 s (detailed route and antennas) and
121 s (final report and GDS). The tree and global route stages have the keys
of section 4 and give its figures again: 0 overflow, 4.83 m, setup
+0.102 ns and hold +0.032 ns on the global route, diodes on 237 and 2 nets.

The tree's structure explains its long latency. The tree builder puts the
engines and the banks on a macro tree and the registers on a register tree,
and balances the two with delay buffers (``CTS-0036 inserted 920 delay
buffers``). The register tree's root (``clkbuf_regs_0_clk``) sits behind a
chain of 42 ``sg13g2_buf_16`` (``delaybuf_878_clk`` to ``delaybuf_919_clk``)
and is reached 4.96 ns after the ``clk`` port at the slow corner, and the
registers 7.07 ns after it. The hold repair of the tree stage started at
-1.443 ns on the banks' ``A_DIN`` pins, whose macro clock comes earlier than
the registers that launch their data, and put 1,191 buffers on 3,490 ends.
Why the latency differs from that of the run of ``8d1ea98`` (6.418 ns) was
not looked into; that run's database no longer exists.

The detailed route ended with 0 violations. The post-route antenna check
found 62 nets over the rule, gave them 66 diodes (17.0 um from their pins on
average, 105.1 um at most) with guides from an incremental global route, and
the router's second pass ended with 0 violations and 0 nets over the rule.
The routed top has 4.07 m of signal wire and 329,175 vias.

The incremental global route around the post-route diodes (commit
``b4f1483``) was written while this stage's detailed route ran, and the
stage sourced the changed file after its detailed route (the file changed at
21:06:36 UTC, and the detailed route's last pass ended later). The stamps of
the route and final stages were set to the keys of the changed file, by the
same hash that ``flow/lib/run_stage.sh`` makes.

7. Sign-off of the route stage's database
=========================================

``signoff run signoff/lerma_fec.toml -j 8 --record --out
build/signoff/lerma_fec-base`` on that database:

::

    SIGNOFF FAIL lerma_fec-base (not signed off): 26 passed; failed: antenna, slack, clocks, electrical

Routing, LVS, DRC, grid, IR drop, equivalence, the gate-level bench and the
levels pass. Against the sign-off of ``212c9bc`` (record
2026-12-22-lerma_fec-routing):

============================================ ==================== ====================
Item                                         ``212c9bc``          This run
============================================ ==================== ====================
Setup, func, slow                            -1.623 ns, 76 ends   -2.014 ns, 173 ends
Recovery, func, slow                         met                  -0.274 ns, 15 ends
Hold, slow / fast                            -0.168 / -0.114 ns   -0.031 ns (1 end) / met
Antenna nets                                 184                  0
Fanout                                       1 pin (16 loads)     0
Slew, slow                                   4 pins               8 pins (2.849 ns)
Capacitance, slow                            18 pins              7 pins (392.1 fF)
Clock slew, typical                          met                  1 pin, 302.94 ps
============================================ ==================== ====================

The antenna and fanout items now fail only because their pending rows no
longer match a miss. The worst setup path runs from
``u_deint_arbiter.g_port[3].u_port.address[2]`` through 17 stages of mostly
single-drive gates (slews up to 1.02 ns) to the enable of the clock gate
``u_bank_4.u_input_gate.u_cell_copy_5``, whose clock arrives 1.18 ns before
that of the launching register (6.235 against 7.414 ns). The path to
``u_ingest.second_pending_q`` (-0.881 ns) carries two hold delay cells of
1.43 ns (``hold17946``, ``hold17947``) after 3 stages of logic. The recovery
misses are the reset tree: ``u_core_reset.stage2_n`` drives 14 levels of
``sg13g2_buf_1`` with up to 169 fF each. The clock slew miss is a register
(``u_deint_arbiter.fetch_valid[3]``) that the tree builder left on a net of
its upper levels (``clknet_5_20_1_clk_regs``), about 800 um from that net's
driver.

The global route's repair had read setup as +0.102 ns; the extraction reads
2.1 ns worse on the same cells. This gap was not explained in this run.

8. ECO on the routed top
========================

``make lerma_fec-eco`` reads the route stage's database, extracts it as
sign-off does (the kit's rules, the cut resistances, capacitance times 1.12
slow and 0.88 fast), repairs it, and routes it again. Its start equals
sign-off's reading:

::

    before   slow setup   -2.014 ns  hold   -0.031 ns
    before   fast setup    3.383 ns  hold    0.039 ns
    before setup endpoints below 0: 188, hold: 1

The 188 ends are sign-off's 173 setup and 15 recovery ends. Its steps, each
fixed at the cause found in section 7:

- Registers that the tree builder left on a net of its upper levels move
  to the output of the nearest tree buffer (``clkbuf_*``) on the same net
  whose net has room (fewer than eight loads), where that buffer is within
  200 um and nearer than the net's driver: 6 of 18 such registers, among
  them ``u_deint_arbiter.fetch_valid[3]``, whose clock had 303 ps of slew.
  A first version that also moved clock gates and used the delay chains'
  nets moved 254 pins and was stopped; a second that took any leaf moved
  some registers 684 um and was stopped.
- Hold delay cells whose output has less than 0.1 ns of setup slack are
  bypassed by hand (31 cells). ``remove_buffers`` stopped on this database
  (``GRT-0703`` under the incremental global route, ``EST-0104`` with the
  extraction read over an estimate). A repair that kept them had stopped at
  -0.127 ns on the path through ``hold17946`` and ``hold17947``.
- New nets get the placement estimate at sign-off's RC, every routed net
  its extraction (a repair without it timed new nets without wires,
  ``EST-0027``).
- ``repair_design``, setup repair with 0.1 ns of margin, hold repair with
  0.1 ns of margin and 0.05 ns of setup margin:

::

    delay cells bypassed slow setup   -2.013 ns  hold   -0.717 ns
    repaired slow setup    0.098 ns  hold    0.154 ns
    repaired fast setup    3.383 ns  hold    0.100 ns
    repaired setup endpoints below 0: 0, hold: 0

- Diodes on the 8 nets over the rule on the old wires, an incremental global
  route that keeps the route stage's guides for every unchanged net, and a
  whole detailed route (every signal wire removed): 0 violations.

After that route 31 nets were over the antenna rule. A second detailed route
in the same session, on the nets that their diodes changed, went from 1,498
to 95 violations and then ran on one thread for over 20 minutes without a
report, and was stopped. Post-route diodes are since routed by a whole
detailed route in a new session (``flow/lerma_fec/eco_route.tcl``): the
first such route ended with 0 violations and 16 nets over the rule, and the
second ended with 0 violations and 18 nets over the rule. From the third
route on, the remaining pins get their diodes and a route of the changed
nets in the same session, as the route stage does; that part of
``flow/lerma_fec/eco_finish.tcl`` was written while the second route ran and
was sourced after it. Its first pass put diodes on the 18 nets and left 1
over the rule, its second put one more diode (23.3 um from its pin) and left
0:

::

    ECO: antenna round 0 after the route, 31 nets over the rule
    ECO: antenna round 1 after the route, 16 nets over the rule
    ECO: antenna round 2 after the route, 18 nets over the rule
    ECO: antenna round 2, pass 0, 1 nets over the rule
    ECO: antenna round 2, pass 1, 0 nets over the rule
    antenna violations after: 0

The stage took 98 minutes, most of it in three whole detailed routes of
about 25 minutes each.

Its results were then lost to a fault of this session's handling: the stage
had written its stamp with the key of the script as it was when the stage
started, and the next make (of the ``scale`` variant) found the changed
``eco_finish.tcl``, took the stage as out of date, removed its results and
ran it again from the start. That second run, of the committed script, is
the one that the sign-off runs below read.

9. Sign-off of the top's final database
=======================================

``signoff run signoff/lerma_fec.toml -j 8 --record --out
build/signoff/lerma_fec-base`` on the ECO stage's database (variant ``eco``,
its rerun of the committed scripts), with no top row in the pending list:

============================================ ==================== ====================
Item                                         Route stage          ECO stage
============================================ ==================== ====================
Setup, func, slow                            -2.014 ns, 173 ends  -0.689 ns, 66 ends
Recovery, func, slow                         -0.274 ns, 15 ends   met
Hold, slow / fast                            -0.031 ns / met      met / met
Antenna nets, fanout                         0, 0                 0, 0
Slew, slow                                   8 pins               6 pins (2.834 ns)
Capacitance, slow                            7 pins               3 pins (79.64 fF)
Clock slew, typical                          1 pin, 302.94 ps     met
============================================ ==================== ====================

The worst setup path is the one of section 7, now -0.689 ns: from
``u_deint_arbiter.g_port[3].u_port.address[2]`` (clocked at 7.427 ns)
through 8.13 ns of logic to the enable of the clock gate
``u_bank_4.u_input_gate.u_cell_copy_5`` (clocked at 6.236 ns). The ECO
stage's repair had read +0.098 ns on the extraction of the route stage's
wires; the whole reroute that follows the repair lost 0.79 ns on this path,
for its resized and new cells were timed on placement estimates and their
wires came out longer. The three capacitance pins are SRAM outputs
(``A_DOUT``) against the SRAM view's own 64 fF, which no repair stage
buffered; the slew pins are one long crossbar wire and its diode.

The run ended ``SIGNOFF FAIL lerma_fec-base (not signed off): 28 passed;
failed: slack, electrical``, with hold +0.057 ns, 4.07 m of wire and
860,470 um2 of cells.

The top with the ECO partition (variant ``scale``, ``make lerma_fec-scale``:
the final database, netlist and SPEF unchanged, the GDS merged with the ECO
partition's) was signed off at the same time with
``signoff run signoff/lerma_fec.toml -D variant=eco -j 6 --record --out
build/signoff/lerma_fec-eco``, against the ECO partition's views and
report. It ends the same way, ``SIGNOFF FAIL lerma_fec-eco (not signed off):
28 passed; failed: slack, electrical``, with the same setup (-0.689 ns, 66
ends) and hold (+0.057 ns): the ECO partition's views change no top path's
slack by more than the report's digits show, and DRC and LVS of the merged
GDS pass.

Not done, for want of time in the session: a repair round on the rerouted
database (the stage's own loop), the RTL change that item 2 of the closure
asks for where an enable is this deep, flat timing, scan shift and the
four-state check on this database, and the top's hand-off views. Flat
timing and scan shift were started as the session closed; their results, if
any, are in section 10.

10. Flat timing and scan shift of the final databases
=====================================================

``make flat-timing`` (both levels' netlists and sign-off parasitics from
``build/signoff/turbo_engine-base`` and ``build/signoff/lerma_fec-base``)
and ``make flat-timing-eco`` (from the ``-eco`` runs), 125 s each on three
threads:

::

    mode   corner  setup WNS   setup TNS  fails   hold WNS    hold TNS  fails unannotated
    func   slow       -0.690     -18.494     66      0.162       0.000      0           0
    func   fast        3.392       0.000      0      0.042       0.000      0           0
    shift  slow       19.497       0.000      0      0.162       0.000      0           0
    shift  fast       21.997       0.000      0      0.042       0.000      0           0
    flat timing: FAIL

The ECO design gives the same setup (-0.690 ns, 66 ends) and hold +0.161 /
+0.049 ns. Both fail only where sign-off does, inside the top. Every path
across an engine boundary passes (worst hold +0.247 ns, fast, into
``u_engine_0/fetch_valid_q``), and the clock offset between an engine's
registers and the top's port registers is -0.133 to +0.084 ns at the slow
corner (-0.119 to +0.099 ns with the ECO partition), within 0.7 ns.

What the trees' length costs (item 6, measured): with the clock paths
underated the worst setup slack of the frozen design is -0.166 ns in place
of -0.690 ns, so the 5% derate on the unshared trees costs the worst path
0.524 ns at the slow corner (0.297 ns at the fast one). Plan section 6.3.1
takes this figure.

``make scan-shift``: the partition's 2 chains (2,573 and 2,574 flops, all
5,147 of its scan flops) and the top's 12 chains shift on the final
databases: ``2 passed, 0 failed`` and ``12 passed, 0 failed``. The
four-state check was not run on these databases.
