.. ===========================================================================
.. 2026-12-26-fix-stage-corners.rst : fix stage at every corner and mode
.. ===========================================================================

====================================================================
Run Record: Fix Stage Hold and Port Skew at Every Corner and Mode
====================================================================

1. Runs
=======

The layouts of this record were made on 2026-12-26 in the build folder of
the record "Diodes at the Macro Pins and the GDS Antenna Check", whose
stages up to the repair stage were up to date by their content keys. Only
the fix stage of each top ran again, at commit ``ff76560``, eight threads
each, the two tops side by side. The partitions and their views are
unchanged. The sign-off runs and own checks read the files of ``104c2b5``.

============================ ============ ==========================================
Stage                        Time         Notes
============================ ============ ==========================================
Frozen top fix               47 min       four rounds, the last listing nothing
Low-power top fix            38 min       four rounds, the last listing nothing
============================ ============ ==========================================

Two earlier passes of the fix stage were made on the way and are reported
in section 4: one at ``8fa32a0`` (both tops; the low-power top was signed
off with the working bars, and the frozen top's sign-off runs were stopped
when the stage changed again), and one of the low-power top at
``099533a``, stopped in its first round.

2. Cause
========

The low-power top of the earlier record failed sign-off on two items:

::

    fail hold/func/slow_1p08V_125C: -0.019225 ns (at least 0),
      u_deint_arbiter.g_port[2].u_port.pipe_valid_q[2]$_DFF_PN0_/Q to
      u_deint_arbiter.g_crossbar[2].data_q[3]$_DFF_PN0_/SCD
    fail port_skew/func/slow_1p08V_125C/clk: 0.62465 ns (at most 0.5),
      u_out_arbiter.fr_valid$_DFFE_PN0P_/CLK at 4.221, mean 3.596

Both come from the fix stage (``flow/lerma_fec/lowpower/fix_find.tcl``
lists, ``fix.tcl`` places and routes), which lays out both tops:

- It listed hold ends with ``find_timing_paths -path_delay min -corner
  fast`` only. Its first round gave the branch ``crossbar_clk_copy_3`` of
  the crossbar's clock gate leaf buffers for clock slew, which clock
  ``data_q[3]`` later; the second round put a delay cell ahead of its scan
  input, which left it at +0.077 ns at the fast corner and -0.019 ns at the
  slow one, and the third round listed nothing.
- It gave every register clock pin above 135 ps at the typical corner a
  4x leaf buffer at its group's centre. Net ``net16779`` of
  ``clkbuf_sinks_816781`` (a 4x buffer) drives three registers 40, 520 and
  690 um away on 0.237 pF; the port register ``fr_valid`` read 227.9 ps of
  slew and +0.292 ns against the mean arrival of ``clk`` at the slow
  corner, and its leaf buffer took it to +0.625 ns. A leaf buffer adds one
  buffer to the path, 0.33 ns at the slow corner there, which the 0.5 ns
  bar of the port registers does not leave room for.

An OpenROAD session that reads the final database and the stage's own
extraction, with the sign-off SDC's clock arrival procs, gave the same
figures as sign-off: mean 3.596 ns, ``fr_valid`` at 4.221 ns (+0.625 ns),
and +0.292 ns on the repaired database before the fix rounds.

3. Change
=========

- Hold ends are listed at both corners, in mode ``func`` and in mode
  ``shift`` (test controls held as for the limits), and each end within
  0.05 ns of the target gets a delay cell unless its setup slack in mode
  ``func`` is under 1 ns.
- The stage finds the port registers of each mode (the registers that a
  path from a data input reaches and those that start a path to an
  output, through the arcs that the mode leaves enabled) and reads their
  clock arrival against the mean of all registers of the clock, as the
  SDC's ``mean_clock_arrival`` does, at both corners. The bar is, with
  macros, 3% of the period or 0.5 ns: 0.5 ns for ``clk`` and 0.582 ns for
  ``ctrl_clk`` in mode ``func``, 1.2 ns in mode ``shift`` (40 ns, every
  scan register a port register). A register later than 90% of its bar
  at either corner is listed (``port_skew.tsv``).
- A port register of mode ``func`` listed for clock slew, or any listed
  port register, gets no leaf buffer: its group of pins (within 50 um) is
  driven by an 8x buffer of its own beside its net's driver, from that
  driver's input net, so that it stays at the same depth of the tree and
  the new buffer drives only its wire. The driver's input net may hold
  eight loads; where it has no room, or the driver is no buffer, the
  group is reported and left.
- The stage runs in rounds until nothing is listed, as before, and a late
  port register now counts as listed.

The mode ``shift`` listing was added after the pass at ``8fa32a0``
(section 4): its low-power top passed sign-off, but its worst hold end
was the scan enable input of ``u_scheduler.engine_credit_q[3]``, timed from
the port ``scan_en`` in mode ``shift`` only, at +0.039 ns, behind a leaf
buffer of the first round. ``ff76560`` mends a loop variable of
``099533a``'s hold listing, which left mode ``shift``'s case analysis in
force for the port-register listing; that pass was stopped in its first
round.

4. Fix rounds
=============

Fix rounds of the low-power top, at entry (mode ``func`` at the two
corners; the stage's own extraction), are listed below.

===== ============ ============ ============= ===============================
Round Setup, slow  Hold, worst  Clock slew,   Placed
                                typical
===== ============ ============ ============= ===============================
1     -0.063 ns    +0.024 ns    249.5 ps      119 buffers, 8 leaf buffers,
                   (fast)                     1 port-register buffer, 2
                                              delay cells, 13 antenna nets
2     +0.150 ns    -0.194 ns    118.7 ps      9 buffers, 6 delay cells (5
                   (slow)                     in both modes, 1 in mode
                                              shift only), 2 antenna nets
3     +0.345 ns    +0.010 ns    118.7 ps      1 delay cell (slow corner)
                   (slow)
4     +0.345 ns    +0.061 ns    118.7 ps      nothing listed
                   (slow)
===== ============ ============ ============= ===============================

The port-register buffer ``clock_port_buffer_1_018998`` (8x) stands beside
``clkbuf_sinks_816781`` and is driven from ``clknet_5_21_0_clk_tree_regs``
(four loads before, five after). ``fr_valid`` reads +0.011 ns against the
mean at the slow corner and +0.025 ns at the fast one at round 4, against
+0.292 and +0.124 ns before the rounds. The port registers of ``clk`` lie
between -0.310 and +0.283 ns in mode ``func`` and up to +0.837 ns in mode
``shift`` (bound 1.08 ns) at round 4. The third round's delay cell is the
second ahead of ``data_q[3]``'s scan input, listed at the slow corner
(+0.010 ns), which the earlier stage would not have listed.

Fix rounds of the frozen top, at entry, are listed below. Its listings
equal those of the pass at ``8fa32a0``: no port register was listed and
no hold end of mode ``shift`` alone.

===== ============ ============ ============= ===============================
Round Setup, slow  Hold, worst  Clock slew,   Placed
                                typical
===== ============ ============ ============= ===============================
1     -0.160 ns    +0.087 ns    178.2 ps      161 buffers, 4 leaf buffers,
                   (fast)                     7 antenna nets
2     +0.026 ns    -0.064 ns    133.3 ps      18 buffers, 2 delay cells, 2
                   (slow)                     antenna nets
3     +0.173 ns    +0.086 ns    133.3 ps      2 buffers
                   (fast)
4     +0.173 ns    +0.086 ns    133.3 ps      nothing listed
                   (fast)
===== ============ ============ ============= ===============================

The earlier record's build of the frozen top read +0.181 ns at round 3.
Its round 2 placed the same two delay cells in the order that the paths
were found, where the stage now places them in the order of their names,
so their sites and the reroute differ.

Pass at ``8fa32a0`` (hold at both corners in mode ``func`` only, port
registers of mode ``func``): the low-power top's rounds placed the same
cells as above except the delay cell on the scan enable input, and its
sign-off with the working bars read ``SIGNOFF PASS lerma_fec-lowpower: 31
passed`` (setup +0.345 ns, hold +0.039 ns in mode ``shift`` at the fast
corner, port skew of ``clk`` 0.310 ns in mode ``func``, 100.66 mW). Its
figures were written to ``runs/signoff.csv`` and are replaced by those of
section 5.

5. Sign-off
===========

The tops' first runs on the final layouts were made on 2026-12-26 with
the working bars and ``--record``, which wrote their figures to
``runs/signoff.csv`` (commit ``104c2b5``). ``make signoff-lowpower`` and
``make signoff`` then ran, side by side, each as one command with the
release bars, on the files of ``104c2b5`` (finished on 2026-12-27). Every
layout stage was up to date by its content key, so each command ran the
partition's sign-off, the top's, the antenna check of both GDS files and
the own checks. Every top figure equalled the record, and every partition
figure equalled the record of the earlier build. The verdicts of the
release runs are given below.

===================== ==================================================== ========= ========= =========
Design                Verdict (release bars)                               Setup     Hold      Power
===================== ==================================================== ========= ========= =========
turbo_engine-base     ``SIGNOFF PASS turbo_engine-base: 30 passed``        +0.682 ns +0.039 ns 31.06 mW
turbo_engine-eco      ``SIGNOFF PASS turbo_engine-eco: 31 passed``         +0.677 ns +0.041 ns 30.91 mW
turbo_engine-lowpower ``SIGNOFF PASS turbo_engine-lowpower: 30 passed``    +0.649 ns +0.048 ns 21.31 mW
lerma_fec-base        ``SIGNOFF PASS lerma_fec-base: 32 passed``           +0.173 ns +0.086 ns 139.63 mW
lerma_fec-eco         ``SIGNOFF PASS lerma_fec-eco: 32 passed``            +0.173 ns +0.086 ns 139.04 mW
lerma_fec-lowpower    ``SIGNOFF PASS lerma_fec-lowpower: 32 passed``       +0.345 ns +0.061 ns 100.66 mW
===================== ==================================================== ========= ========= =========

The low-power top's two misses of the earlier record now read:

::

    pass hold/func/slow_1p08V_125C: 0.061385 ns (at least 0),
      u_deint_arbiter.fetch_valid[2]$_DFF_PN0_/Q to
      u_deint_arbiter.g_crossbar[2].data_q[8]$_DFF_PN0_/SCD
    pass port_skew/func/slow_1p08V_125C/clk: 0.30959 ns (at most 0.5),
      u_ingest.head_llr_q[13]$_DFF_PN0_/CLK at 3.27, mean 3.58;
      0 of 106 port registers over

The worst hold end in mode ``shift`` is the same path at +0.061348 ns,
and the port registers of ``clk`` in mode ``shift`` lie within 0.837 ns
of the mean (bar 1.2 ns). The worst paths of the frozen and low-power tops'
release runs are in ``runs/lerma_fec_routed_paths.txt`` and
``runs/lerma_fec_lowpower_routed_paths.txt`` (``scripts/path_excerpt.py``).

6. Own checks
=============

The own checks ran inside ``make signoff`` and ``make signoff-lowpower``,
on the release runs' netlists and parasitics. Their results are given in
the following table.

=========================== ================ ===================================
Check                       Result           Design
=========================== ================ ===================================
GDS antenna check           pass, six GDS    as in the earlier record: the
                                             frozen partition's SRAM gate at
                                             200.7, the low-power partition's
                                             ``fanout10257`` at 200.1, the
                                             frozen and ECO tops' ``_33131_``
                                             at 200.5; none above 220
Flat timing                 pass             frozen and ECO: setup +0.173 ns,
                                             hold +0.032 ns, engine clock
                                             offset -0.195 (ECO -0.193) to
                                             +0.275 ns; low-power: setup
                                             +0.202 ns, hold +0.048 ns, offset
                                             -0.035 to +0.201 ns
Scan shift                  pass             frozen (2 + 12 chains), ECO (12),
                                             low-power (2 + 12)
Four-state, final netlists  pass             frozen, ECO, low-power
Low-power LEF pins          pass             219 pins against the frozen top;
                                             partition LEF equal to the frozen
                                             one
=========================== ================ ===================================

``make signoff`` ended with ``make signoff: all runs and checks passed``
and ``make signoff-lowpower`` with ``make signoff-lowpower: all runs and
checks passed``. ``make handoff`` then wrote the views of all three
designs from these databases.

7. Not done
===========

Neither command started from an empty build folder: every layout stage
before the tops' fix stages is that of the earlier record's build, found
up to date by its content key. No release was made. No scripts or patches
of an earlier ECO became unneeded through this change, since it lies inside
the fix stage, which both tops run. The partitions' SRAM inputs still have
no diodes of their own. The fix stage reads a leaf buffer's effect only in
its next round, and reports and leaves a port register that is early
beyond its bar.
