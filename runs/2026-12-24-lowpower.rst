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

3. Top: breakdown of the released design
========================================

The frozen top's route stage (``base`` variant, ``6_final.odb``, rebuilt on
2026-12-24 with the flow of release 1.0) was run through sign-off's power
check with the ECO partition's views and a scratch configuration that is not
kept. Its ECO rounds were not rebuilt, so the figures leave out the cells
that the four rounds added. The engines' power was not read from a whole
sign-off run, so the run counted none, which gives the top's own share.

=========================== ========== ==========
Group                       Instances  Power
=========================== ========== ==========
Clock tree cells            3,992      31.54 mW
Registers                   5,917      4.97 mW
SRAMs (banks)               8          1.62 mW
Clock gates                 678        0.94 mW
Logic and data buffers      24,104     0.77 mW
Hold delay cells            3,884      0.16 mW
Total                                  40.00 mW
=========================== ========== ==========

Of the tree cells, 3,582 are ``sg13g2_buf_16`` buffers (31.13 mW). The top's
sign-off figure counts each engine at its own run's power, so release 1.0's
163.36 mW is 40.0 mW of the top's own cells and banks and 4 x 30.83 mW of
engines (163.95 mW, 4 x 30.98 mW, for the frozen design). The locked limit's
note and the job's text call the top's figure its own cells and banks only;
the target of 147.0 mW is judged here on the figure as sign-off gives it.

4. Top: layer RC fitted to sign-off's extraction
================================================

``make lerma_fec-lowpower-fit-rc`` extracted the frozen top's routed
database as sign-off does (the kit's rules, the cut resistances, nominal
capacitance) and fitted each layer's capacitance and resistance per micron
to 36,579 nets (median capacitance error of a net 11.8%).

=========== ============= =================== ==================
Layer       Routed length Fitted C, nominal   Platform estimate
=========== ============= =================== ==================
Metal2      662,918 um    0.134 fF/um, 0.446  0.169 fF/um, 2.54
                          ohm/um              ohm/um
Metal3      1,353,947 um  0.200 fF/um, 0.445  0.183 fF/um, 1.54
                          ohm/um              ohm/um
Metal4      688,546 um    0.164 fF/um, 0.439  0.166 fF/um, 0.63
                          ohm/um              ohm/um
Metal5      1,131,551 um  0.207 fF/um, 0.442  0.086 fF/um, 0.68
                          ohm/um              ohm/um
TopMetal1   207,036 um    0.126 fF/um, 0.012  (not given)
                          ohm/um
=========== ============= =================== ==================

The platform's Metal5 capacitance is 2.4 times too small, and its
resistances up to 5.7 times too large, which is why repair at the global
route gave the long, single-driven wires too little load. The low-power
top's tree, balance, repair and global route use the fitted values, the
clock estimate those of Metal4 and Metal5, where its clock nets are routed.

5. Top: first build
===================

The first low-power top (commit ``daffd82``) reached the following figures.

============================== ============================================
Stage                          Result
============================== ============================================
Clock tree (placement          clk mean 3.37 ns; gated 3.369 ns, free
parasitics, slow)              3.385 ns after 5 buffers at the register
                               tree's root; ctrl_clk 20 buffers at its root
Global route                   0 overflow; setup -0.441 ns before the
                               flow's repair, +0.086 ns after
Route stage, extracted as      setup +0.159 ns, hold +0.040 ns (fast), no
sign-off extracts              failing end
Repair stage (65 min)          hold +0.100 ns after repair; three whole
                               reroutes for antenna diodes; one net left
                               over the antenna rule (ratio 512 against
                               200)
Antenna pass                   three diodes at that gate, 0 nets left
============================== ============================================

The frozen top's route stage had read -2.014 ns at sign-off after +0.102 ns
at global route; with the fitted RC the low-power top's route stage needs no
setup repair at all. A whole sign-off run of the repair stage's database
(working bars; ``SIGNOFF FAIL lerma_fec-lowpower: 27 passed; failed:
antenna, clocks, electrical, record``) passed slack at every corner and mode
(setup +0.136 ns, hold +0.050 ns), power, IR drop, DRC, LVS, routing,
equivalence, mutants and gate-level simulation. It failed on the one
antenna net that the antenna pass was then written for, on ``record`` (no
row yet), and on these items:

- Clock slew: 4,140 of 5,917 register clock pins over 150 ps at the typical
  corner, up to 570 ps. Each gate copy (``sg13g2_slgcp_1``) drove its eight
  registers directly, because the tree is built only below the middle
  buffer and at the ``ctrl_clk`` port.
- Fanout: two ``ctrl_clk`` branch buffers of the tree builder drove 16 loads.
- Capacitance: four placement buffers 1 to 9 fF over 300 fF at the slow
  corner after the repair's reroute, and port buffers: ``scan_in[8]`` met
  a register with no buffer, since the repair bypassed the hold delay cell
  that was its only buffer.

Its power was 100.37 mW with the four engines at 21.31 mW each, 15.14 mW
for the top's own cells (tree 6.56 mW, registers 4.91 mW, banks 1.62 mW,
clock gates 0.96 mW).

The clock script now gives every gate a 4x buffer among its registers,
splits any clock net over eight loads into groups of eight, and buffers each
input port that drives no buffer; the route stage keeps 20% of the
capacitance and slew limits in hand. The top was built again from its tree.

6. Top: second build
====================

The second build (commit ``37c7911``'s flow) gave the following figures.

============================== ============================================
Stage                          Result
============================== ============================================
Clock tree (placement          678 gates each drive a 4x buffer, 2 clock
parasitics, slow)              nets split, 11 input ports buffered; gated
                               3.328 ns, free 3.298 ns after 5 buffers at
                               the register tree's root; ctrl_clk 18
                               buffers; engine pins 1.10, 1.42, 1.11 and
                               1.42 ns against a target of 1.13 ns
Global route                   0 overflow; setup -0.430 ns before the
                               flow's repair, +0.135 ns after
Route stage, extracted as      setup -0.058 ns (one end), hold -0.028 ns
sign-off extracts              (two ends)
Repair stage (66 min)          setup +0.131 ns, hold +0.101 ns after
                               repair; three whole reroutes for antenna
                               diodes, 0 nets left
Antenna pass                   0 nets before, nothing added
============================== ============================================

The whole sign-off run of the antenna pass's database (working bars,
``--record``) passed slack at every corner and mode (setup +0.116 ns at the
slow corner, hold +0.055 ns), antenna, placement, equivalence and the SDC
checks, and failed two checks, which stand in ``signoff/pending``:

- ``clocks``: 2 of 5,917 register clock pins over 150 ps at the typical
  corner (170 ps at ``u_viterbi.stat_busy``).
- ``electrical``: at the slow corner 17 pins over the slew limit, the worst
  4.52 ns against 2.51 ns on crossbar data nets of ``u_deint_arbiter``
  driven by single gates (``_34398_``, ``_34161_``, ``_29906_``,
  ``_31071_``), and 0.73 ns against 0.60 ns at ``u_bank_5``'s clock pin,
  whose leaf buffer is a 4x one (the partition makes its SRAMs' 16x); 6 pins
  over the capacitance limit, the worst 352.6 fF against 300 fF.

The own checks on this build: the four-state check of the final netlists
passes (control outputs known from cycle 8), scan shift passes through all
12 chains of the top (5,914 flops) and both of the partition, and the LEF
has the frozen top's outline, 219 pins, pin order and pin shapes (against a
LEF written from the frozen top's placed database). A copy with the ``clk``
pin moved by one track fails that check. Its power is 100.38 mW with the four
engines, 15.16 mW of its own (tree 6.64 mW with the gate buffers, registers
4.91 mW, banks 1.62 mW, clock gates 0.91 mW). Flat timing across both
levels (``make flat-timing-lowpower``) fails, as the following lines of its
log give, and stands in ``signoff/pending``::

    func   fast        3.314       0.000      0     -0.030      -0.087      3           0
    func   slow   u_engine_1    1.643     2.400       4.042     3.308   0.735
    func   slow   u_engine_3    1.659     2.400       4.059     3.371   0.688
    FAIL func/slow: u_engine_1 clock offset 0.735 ns exceeds 0.7 ns

The east engines' ``clk`` pins arrive 0.6 ns after the west ones', because
their branch buffers hang on the far end of the trunk, and the balance only
delays early pins. The sign-off run ended with ``SIGNOFF FAIL lerma_fec-lowpower (not signed
off): 28 passed; failed: clocks, electrical``, DRC and LVS clean, and wrote
its figures to ``runs/signoff.csv`` (``--record``). It started before the
pending rows were written. ``make handoff-lowpower`` was not run for the top.

The fixes that follow from the misses are a 16x leaf buffer at each bank's
clock pin, as in the partition, a slew and capacitance repair on the routed
database whose whole reroute keeps the margin, and the east engines'
branches driven from the middle buffer's input near the die's middle, or
the west engines delayed to match; none was run.

7. Top: third build
===================

The third build's flow (commits ``e802ec5`` and ``fc8584f``) answers the
second build's misses as follows.

- Tree (``clock.tcl``): the leaf buffer of each SRAM clock pin is made a
  16x one, as in the partition (8 leaves); the sinks of a clock net that
  also feeds tree buffers get a 4x leaf of their own (9 nets); the top's
  tree gets 8x buffers at ``clk_middle``'s output until its mean arrival is
  the latest engine pin's arrival plus the view's insertion delay plus
  0.05 ns (4 buffers, 3.323 to 3.717 ns at placement parasitics); each
  engine pin early by more than 0.15 ns is then delayed in batches of
  buffers.
- Fix stage: ``fix_find.tcl`` extracts the repaired database as sign-off
  does and lists every signal net within 10% of the slew or capacitance
  limit (both lowered to 90% on the design); ``fix.tcl`` puts a 4x buffer
  beside each listed net's driver on the nearest free site and routes the
  changed nets in a session of its own, then runs the antenna passes. In
  one session, the detailed route after the extraction stopped with
  DRT-1010 (non-orthogonal wires that it could not read), so the two are
  separate sessions.
- Repair stage: the frozen top's ``eco.tcl`` through ``lowpower/repair.tcl``,
  whose timing repairs leave out buffer removal.

The fix stage was first tried on the second build's repaired database: it
buffered 121 nets, routed them with no faults left, and added three diodes
on 11 nets and then 2; extracted as sign-off extracts, the result read setup
+0.211 ns and hold +0.005 ns at the slow corner, and one pin over a limit,
``u_bank_5``'s clock pin (0.74 ns against 0.60 ns), which the tree change
addresses.

The release run of commit ``217c8f5`` (``make signoff-lowpower`` in a clean
clone, empty build folder) built and signed off the partition with the
release bars (``SIGNOFF PASS turbo_engine-lowpower: 29 passed``, 21.31 mW,
setup +0.877 ns, hold +0.061 ns, equal to the working-bar run), built the
top through its route stage, and stopped after 1 h 47 min in the repair
stage: ``repair_timing -setup`` stopped on its first move with GRT-0703 (no
routing segment reaches a pin position), after the stage's
``repair_design`` had inserted 10 buffers in 31 nets and taken setup from
-0.143 to -0.660 ns. The main build stopped in the same place. The frozen
top's script notes the same error for ``remove_buffers`` under the
incremental global route, so ``fc8584f`` runs it with buffer removal left
out; the repair then ran through. No second release run fits in this
session.

The main build then ran through with the flow of ``fc8584f``:

============================== ============================================
Stage                          Result
============================== ============================================
Clock tree (placement          8 SRAM clock leaves made 16x, 9 sink leaves
parasitics, slow)              added; 4 buffers at ``clk_middle``'s output
                               (3.323 to 3.717 ns); ctrl_clk 21 buffers;
                               engine pins 1.584, 1.418, 1.475 and
                               1.418 ns against a target of 1.521 ns
Global route                   0 overflow; setup -0.602 ns before the
                               flow's repair, +0.103 ns after
Route stage, extracted as      setup -0.143 ns (3 ends), hold +0.158 ns
sign-off extracts              (slow) and +0.047 ns (fast)
Repair stage (3,549 s)         setup +0.112 ns, hold +0.237 ns (slow) and
                               +0.100 ns (fast) after repair; two whole
                               reroutes and one in-session pass for
                               antenna diodes, 0 nets left
Fix stage (1,220 s)            on entry setup +0.025 ns, hold +0.216 ns
                               (slow) and +0.088 ns (fast); 173 pins on
                               169 nets within 10% of a limit, 104 nets
                               given a 4x buffer; antenna 9 nets, then 2,
                               then 0
============================== ============================================

Its whole sign-off run (working bars) was started at the end of the
session. When this was written it had passed ``electrical`` (19 of 19:
the slew and capacitance misses of the second build are gone), ``clocks``
(16 of 16: clock slew now within 150 ps), ``antenna``, ``power``,
``gatesim``, ``equiv``, ``crossings`` and the SDC checks, and failed
``slack`` on one end::

    fail setup/func/slow_1p08V_125C: -0.024198 ns (at least 0),
    u_ingest.slot_head_valid_q$_DFFE_PN0P_/Q to u_bank_7.row_q[6]$_DFF_PN0_/D;
    1 of 13963 endpoints miss, by 0.0242 ns in all

DRC, LVS and the rest were still running when the session ended, which
stopped the run, so it gave no verdict. The fix stage's 104 buffers were placed and routed with no
timing repair after them, on an entry of +0.025 ns. The third build is not
signed off, and its own checks (flat timing, scan shift, four-state, LEF)
were not run on it.


8. Top: fourth build, fix stage in rounds
=========================================

The third build's one miss was not on a net that the fix stage had
buffered. The fix stage's own extraction of its result (``fix_find.tcl``
run again on the fixed database) read the same -0.024 ns at the same end as
sign-off, and the same path on the repaired database, before the fix stage,
read +0.302 ns. The difference lies in two nets at the path's end, whose
wires the router had laid out again around the new buffers' nets.

=============================== ==================== ====================
Net at the end's input          Repaired database    Fixed database
=============================== ==================== ====================
``_32854_`` (1x NAND3) output   72 fF, 0.47 ns slew  108 fF, 1.47 ns slew
``place11215`` (1x buffer)      207 fF, 1.31 ns slew 235 fF, 1.21 ns slew
End ``u_bank_7.row_q[6]``       +0.302 ns            -0.024 ns
=============================== ==================== ====================

Commit ``48dc794`` makes two changes to the fix stage. ``fix_find.tcl``
also lists the nets on the worst path to each end within 0.1 ns of the
setup target at the slow corner whose 1x or 2x driver switches slower than
0.6 ns, unless a hold check through the net has less than 0.1 ns, and these
nets get the same 4x buffer. The stage then runs in rounds, each a listing
and a fix, until the listing is empty, at most three rounds. The rest of
the third build's flow is unchanged, so the build reused its stages through
the repair stage and ran the fix stage again (2,071 s on eight threads).
The rounds read as follows, each figure extracted as sign-off extracts.

======= ================ ========== ============ ========== ===============
Round   Setup, hold on   Limit nets Setup nets   Buffered   Antenna nets
        entry (slow,     listed     listed                  (passes)
        fast hold)
======= ================ ========== ============ ========== ===============
1       +0.025, +0.088   169        4 (1 end)    108        8, 2, 0
2       +0.010, +0.085   123        3 (1 end)    15         0
3       +0.130, +0.081   113        0            3          0
4       +0.130, +0.083   112        0            none       not run
======= ================ ========== ============ ========== ===============

The nets that a listing counts but does not buffer are clock nets, nets
driven by a port, and nets whose 4x or larger driver is near only its
capacitance limit. The fourth listing buffered nothing, so the stage ended
there.

The whole sign-off run of the result (working bars, ``--record``) ended
with ``SIGNOFF PASS lerma_fec-lowpower: 30 passed; not applicable: frozen,
rebuilt, faults, record``. The first run on it, with the release bars, had
passed every check but ``record``, because ``runs/signoff.csv`` still held the
second build's figures (``excepted_endpoints: 11610, recorded as 11600``).
The own checks on this build all pass:

- flat timing across both levels: setup +0.130 ns, hold +0.183 ns (slow)
  and +0.016 ns (fast), clock offset at the engines 0.202 to 0.316 ns
  (slow);
- scan shift through both chains of the partition and the 12 chains of the
  top (5,914 flops);
- four-state check of the final netlists: control outputs known from cycle
  8;
- LEF check: the partition's LEF equals the frozen one, and the top's LEF
  has the frozen top's outline (3,554.88 x 3,231.12 um) and its 219 pins in
  the same order with the same shapes.

The sign-off run and the partition's run give the following comparison
with the ECO design. The top's groups come from ``scripts/power_groups.py``
on the run's ``power/instances.tsv``. The ECO top's groups are those of
section 3, which leave out the cells of its four ECO rounds.

=========================== ================== ==================
Figure                      ECO design         Low-power
=========================== ================== ==================
Decoder power (sign-off)    163.36 mW          100.53 mW
Top's own cells and banks   40.00 mW           15.31 mW
Top clock tree cells        31.54 mW           6.76 mW
Top registers               4.97 mW            4.91 mW
Top clock gates             0.94 mW            0.91 mW
Top banks                   1.62 mW            1.62 mW
Top tree buffers by size    3,582 16x          10 16x, 166 8x,
                                               1,011 4x
Engine power (each)         30.83 mW           21.31 mW
Top register clock, slow    7.06 ns            3.58 ns (mean)
Clock skew (sign-off)       not in the records 0.81 ns top, 0.46 ns
                            (top), 0.34 ns     partition
                            partition
Setup, slow                 +0.134 ns          +0.130 ns
Hold, worst                 +0.093 ns          +0.083 ns
Top cell area               862,716 um2        681,935 um2
Top wire length             4,071,220 um       3,617,570 um
=========================== ================== ==================

The low-power top's power figure is 32% below the limit of 147.0 mW and its
partition's 18% below 26.0 mW. A release run of ``make signoff-lowpower``
from an empty build folder at the commit that records these figures was
started after them, and its result is given in the README.

9. Release run of 13a434d
=========================

``make signoff-lowpower`` was run once in a clean clone of commit
``13a434d``, from an empty build folder, with an empty HOME and only
``PATH``, ``PDK_ROOT``, ``FLOW_HOME`` and ``PYTHON_EXE`` set. It started at
16:34 UTC. The clone had no folder of locked limits beside it when the
partition's sign-off ran, so that run reports ``lock`` as not applicable. The
folder was placed beside the clone at 18:29, before the top's sign-off, and
``signoff lock`` in the clone then read ``LOCK PASS`` (0 of 239 locked files
missing or changed). The stages took the following times.

=============================== ==========
Stage                           Time
=============================== ==========
Partition, synthesis to final   about 15 min
Top, synthesis to placement     5 min
Top clock tree                  265 s
Top global route                468 s
Top route stage                 1,742 s
Top final (GDS merge)           121 s
Top repair stage                3,901 s
Top fix stage (3 rounds)        2,047 s
Top sign-off run                about 27 min
=============================== ==========

The partition's sign-off ran beside the top's stages. Every stage of the
top read the same figures as the main build, round for round in the fix
stage (+0.025, +0.010 and +0.130 ns on entry, 108, 15 and 3 nets
buffered). The two sign-off runs ended as follows, with the release bars::

    SIGNOFF PASS turbo_engine-lowpower: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS lerma_fec-lowpower: 31 passed; not applicable: frozen, rebuilt, faults

Their figures equal the main build's: 21.31 mW, setup +0.877 ns, hold
+0.061 ns for the partition, and 100.53 mW, setup +0.130 ns, hold +0.083 ns
for the top, with ``record`` passing at both levels. The own checks that
followed passed: scan shift through both chains of the partition and the 12
chains of the top, flat timing (``flat timing: PASS``, setup +0.130 ns, hold
+0.016 ns at the fast corner), and the four-state check (``XCHECK PASS:
control outputs known from cycle 8 to 337``). The LEF check comes last and
first builds the frozen references, the ECO partition through its hold ECO
and the frozen top through placement (20:06 to 20:45). It passed::

    PASS turbo_engine lowpower: the LEF equals the frozen one
    PASS outline 3554.88 x 3231.12, 219 pins in the same order with the same shapes
    make signoff-lowpower: all runs and checks passed

The run ended at 20:45 UTC, 4 h 11 min after it started, uninterrupted.
