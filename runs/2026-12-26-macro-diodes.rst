.. ===========================================================================
.. 2026-12-26-macro-diodes.rst : diodes at every macro pin, GDS antenna check
.. ===========================================================================

====================================================================
Run Record: Diodes at the Macro Pins and the GDS Antenna Check
====================================================================

1. Runs
=======

Every result of this record was built on 2026-12-26 from an empty build
folder, at commit ``0473d2f`` for the layouts (the flow of ``fd4a749`` with
the fix stage's pin lookup of ``0473d2f``) and at ``2d917d2`` and later for
the checks. The partitions ran at six (frozen, ECO) and eight (low-power)
threads, the two tops side by side at eight threads each. The partitions'
layouts and sign-off figures came out equal to the earlier build's (the
sign-off check ``record`` passed, and the low-power partition's picture is
byte-identical).

============================ ============ ==========================================
Stage                        Time         Notes
============================ ============ ==========================================
Frozen partition to GDS      15 min       route 743 s, then 14 min of hold ECO and views
Low-power partition to GDS   14 min       route 578 s
ECO partition                28 min       1,696 s
Frozen top to route stage    41 min       detailed route 1,666 s
Frozen top repair, fix       96 min, 42 min  fix in four rounds
Low-power top to route stage 46 min       detailed route 2,226 s
Low-power top repair, fix    64 min, 27 min  fix in three rounds, after one stop
GDS antenna check, top       24 min       one thread
============================ ============ ==========================================

2. Cause and change
===================

The top's GDS broke the kit's antenna rule on one net, read with the rule
deck of the PDK changed so that a diode or driver counts only from the metal
that joins it to the gate: ``u_bank_3.u_macro/A_ADDR[4]`` read 248 on Metal3
against 200. The flow gave diodes at the engines' input pins and at the
gates that engines drive, because the engine's abstract carries no antenna
figures, but left the bank SRAMs to ``check_antennas``. That check takes the
SRAM's pin figures from its LEF, sees none of the gates and wires inside the
macro, and counts a driver that only a higher metal joins, so it passed the
net.

Every signal input of a macro (bank SRAM or engine) and every cell input
that a macro output drives now gets a diode on the nearest free site, held,
unless a diode on its net stands within 100 um (proc ``macro_diodes`` in
``flow/lib/antenna_diodes.tcl``). It runs before placement on the inputs
without their clock pins, before the global route on every pin and load, and
again after each repair or fix that can add a load. The counts are given in
the following table.

=========================== ================ ================ ======================
Pass                        Frozen top       Low-power top    Distance from the pin
=========================== ================ ================ ======================
Inputs, before placement    2,284            2,284            mean 12.0 um, at most 20.0 um
Pins and loads, before GRT  1,420            1,426            mean 11.8 um, at most 44.2 / 61.0 um
After the GRT repair        20               27               at most 26.6 um
Repair stage                3                1
Fix rounds                  0                2
=========================== ================ ================ ======================

The bank pin of the fault (net ``net13506`` now, split by a placement
buffer) has the diode ``macro_load_diode_559`` 30 um from it, and the GDS
check marks no gate on it.

``scripts/antenna_check.py`` runs the changed deck on a GDS. The deck marks
each gate at 200 and the check fails a gate above 220, listing the rest. It
fails on its cases ``over`` (232), ``long`` (547) and ``diode_metal2`` (547,
a diode that only a Metal2 strap joins, which the PDK's own deck passes),
and passes ``near`` (209.7, listed), ``clean`` and ``diode_metal1``.

3. Layout
=========

Both tops routed with no overflow at the global route (4.35 m of wire on
the frozen top) and no detailed route violation. The fix stage of the
low-power top stopped once in its first round: fix_find.tcl listed the bank
pin ``u_bank_7.u_macro/A_ADDR[9]`` within 0.05 ns of the hold target, whose
escaped name ``get_pins`` did not find (STA-2200). The lookup falls back to
the bus subscript (``0473d2f``) and the stage ran again from its first
round.

Fix rounds of the frozen top, at entry, are listed below.

===== ============ ============ ============= ===============================
Round Setup, slow  Hold, fast   Clock slew,   Placed
                                typical
===== ============ ============ ============= ===============================
1     -0.160 ns    +0.087 ns    178.2 ps      161 limit or setup buffers, 4
                                              leaf buffers, 7 antenna nets
2     +0.026 ns    -0.023 ns    133.3 ps      18 buffers, 2 delay cells, 1
                                              antenna net
3     +0.181 ns    +0.086 ns    133.2 ps      2 buffers
4     +0.181 ns    +0.086 ns    133.2 ps      nothing listed
===== ============ ============ ============= ===============================

Fix rounds of the low-power top, at entry, are listed below.

===== ============ ============ ============= ===============================
Round Setup, slow  Hold, worst  Clock slew,   Placed
                                typical
===== ============ ============ ============= ===============================
1     -0.063 ns    +0.024 ns    249.5 ps      119 buffers, 9 leaf buffers, 2
                                              delay cells, 12 antenna nets
2     +0.154 ns    -0.194 ns    118.8 ps      6 buffers, 6 delay cells
                   (slow)
3     +0.297 ns    -0.019 ns    118.8 ps      nothing listed
                   (slow)
===== ============ ============ ============= ===============================

The fix stage lists hold ends at the fast corner only, so the slow corner's
end at -0.019 ns was left (section 5).

4. GDS antenna check
====================

The check's results on each final GDS are given in the following table. A
marked gate is counted once for each of its gate shapes. The partition's
gates are reported once, in the partition's own cell, and stand in every
top that holds it.

==================== ======== ======================================================== =======
GDS                  Verdict  Gates marked (ratio)                                     Bar
==================== ======== ======================================================== =======
turbo_engine, frozen PASS     ``u_sysext.u_macro`` inner gate at (593.19, 740.8) um,   220
                              200.7 (Metal4 177.6 on its input)
turbo_engine, ECO    PASS     the same gate, 200.7                                     220
turbo_engine,        PASS     ``fanout10257`` (buf_1) at (96.12, 750.3) um, 200.1      220
low-power
lerma_fec, frozen    PASS     the partition's gate, and ``_33131_`` (a21oi_1) at       220
                              (1554.02, 1563.0) um, 200.5
lerma_fec, ECO       PASS     as the frozen top                                        220
lerma_fec, low-power PASS     the low-power partition's gate only                      220
==================== ======== ======================================================== =======

The frozen partition's routed database before its hold ECO (variant
``base``) passed with no gate marked. The frozen top's route-stage GDS,
checked before the repair, marked the partition's gate and two flip-flops
of the crossbar at 200.4 and 200.9, which the later reroutes moved.

5. Sign-off
===========

The tops' first runs were made with the working bars and ``--record``,
which wrote their figures to ``runs/signoff.csv``, and the frozen and ECO
tops ran again with the release bars at ``f2b09b7``:
``SIGNOFF PASS lerma_fec-base: 32 passed`` and ``SIGNOFF PASS
lerma_fec-eco: 32 passed``, with ``record`` and ``faults`` among the
checks. The partitions' runs used the release bars, which compared their
figures with the file. The verdicts of the first runs are given below.

=================== ================================================ ========= ========= =========
Design              Verdict                                          Setup     Hold      Power
=================== ================================================ ========= ========= =========
turbo_engine-base   ``SIGNOFF PASS turbo_engine-base: 30 passed``    as before as before  as before
turbo_engine-eco    ``SIGNOFF PASS turbo_engine-eco: 31 passed``     as before as before  as before
turbo_engine-       ``SIGNOFF PASS turbo_engine-lowpower: 30 passed`` as before as before as before
lowpower
lerma_fec-base      ``SIGNOFF PASS lerma_fec-base: 31 passed``       +0.181 ns +0.086 ns 139.64 mW
lerma_fec-eco       ``SIGNOFF PASS lerma_fec-eco: 31 passed``        +0.181 ns +0.086 ns 139.04 mW
lerma_fec-lowpower  ``SIGNOFF FAIL lerma_fec-lowpower: 29 passed;    +0.297 ns -0.019 ns 100.66 mW
                    failed: slack, clocks``
=================== ================================================ ========= ========= =========

Before this change (commit ``a865762``) the frozen top read +0.164 ns,
+0.050 ns and 139.59 mW, and the low-power top +0.376 ns, +0.080 ns and
100.71 mW. The diodes add about 16,000 um2 of cells to each top.

The low-power top fails on two items:

::

    fail hold/func/slow_1p08V_125C: -0.019225 ns (at least 0),
      u_deint_arbiter.g_port[2].u_port.pipe_valid_q[2]$_DFF_PN0_/Q to
      u_deint_arbiter.g_crossbar[2].data_q[3]$_DFF_PN0_/SCD
    fail port_skew/func/slow_1p08V_125C/clk: 0.62465 ns (at most 0.5),
      u_out_arbiter.fr_valid$_DFFE_PN0P_/CLK at 4.221, mean 3.596

Both come from the fix stage's first round. Its leaf buffer on branch
``crossbar_clk_copy_3`` clocks ``data_q[3]`` later, and the hold end that
this leaves is at the slow corner, which the stage does not list. Its leaf
buffer on net ``net16779`` (a 4x buffer whose three registers lie far
apart, the worst at 249.5 ps) clocks the port register ``fr_valid`` 0.625 ns
after the port registers' mean. Neither was mended in this build.

6. Own checks
=============

=========================== ================ ===================================
Check                       Result           Design
=========================== ================ ===================================
Scan shift                  pass             frozen (2 + 12 chains), ECO (12)
Flat timing                 pass             frozen: setup +0.181 ns, hold
                                             +0.032 ns, offset -0.196 to
                                             +0.242 ns; ECO: offset -0.194 to
                                             +0.245 ns
Four-state, final netlists  pass             frozen, ECO
Low-power: scan shift,      pass, pass, pass low-power
four-state, LEF pins
Low-power: flat timing      fail             hold -0.019 ns at the slow corner
=========================== ================ ===================================

7. Discards bench
=================

The testbench is a locked file, so its new step stands in a patch applied to
a copy (make ``discards-bench``). Run ``ingest_errors`` then stores both
groups of a convolutional carrier with the Viterbi decoder off, sends six
beats that the rules discard, with LLRs of the opposite sign of the first
word's, and expects the counters, the status and the 64 decoded words of
the model. With the write queue pushing on ``beat_go`` or the write rule
alone, the run reads:

::

    BENCH FAIL: fr_ carrier 5 block 0 word 0: expected status 101 data
    bce4fc5c, got status 101 data bc83a4ab (cycle 23378, 226948770)

The fault is planted by sign-off's ``faults`` check (1 of 1 passed) and the
run passes on the frozen, ECO and low-power RTL. The twelve runs of the
testbench take 5.7 s together.

8. Not done
===========

The layouts of ``57da456`` were not built again, so the new check was not
run on the reported fault itself. No ``make signoff`` or ``make
signoff-lowpower`` ran as one command. The low-power top had no release-bar
run. ``make handoff`` wrote the views of all three designs from these
databases. The partitions' SRAM inputs have no diodes of
their own; the frozen partition's hold ECO left one SRAM gate at 200.7. The
low-power top's two sign-off misses stand (section 5).
