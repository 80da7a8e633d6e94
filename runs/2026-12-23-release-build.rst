.. ===========================================================================
.. 2026-12-23-release-build.rst : clean-clone build for release 1.0
.. ===========================================================================

=====================================
Run Record: Clean-Clone Release Build
=====================================

1. Build from a new clone
=========================

``make signoff`` now builds and signs off both designs, frozen and ECO, at
both levels (commit ``da13eb4``). The partition is built first. Its sign-off
run, its ECO and the ECO's sign-off run then go beside the top's stages, the
top's two sign-off runs follow side by side, and the scan-shift, flat-timing
and four-state checks of both designs close the target. Thread counts are
those of the stages (ORFS six, the top's later ECO rounds ten, the partition
ECO four), and sign-off runs beside a top stage take four cores.

A clone of ``da13eb4`` was made into an empty folder with an empty build
folder of its own, and ``make signoff`` was started in it at 08:59 UTC. The
following table compares each stage's results with those of the build
folder that the README's figures come from. GDS files are compared with the
dates of their library and structure records set to zero, SPEF files
without their ``*DATE`` line, and every other file byte for byte.

============================== ========== ====================================
Stage                          Time       Results against the earlier build
============================== ========== ====================================
turbo_engine synth to final    14 min     equal (every ``.odb``, ``.v``, GDS,
                                          SPEF)
turbo_engine eco_hold,         12 min     equal (database, LEF, Liberty at
abstract                                  three corners)
turbo_engine eco (partition    22 min     equal, 99.57% of the frozen
ECO)                                      instances unmoved, LEF equal
lerma_fec synth to cts         7 min      equal
lerma_fec grt                  21 min     ``5_1_grt.odb`` differs (below)
lerma_fec route, final         36 min     equal (``6_final.odb``, netlist,
                                          SPEF, GDS)
lerma_fec eco                  86 min     equal
lerma_fec eco2                 74 min     equal
lerma_fec eco3                 69 min     equal
============================== ========== ====================================

The global route's database ``5_1_grt.odb`` is 72 bytes shorter than the
earlier one (49,288,287 against 49,288,359 bytes), while the stage's log
is the same line for line apart from folder names and run times. A dump of
both databases (every instance with its master, place, orientation and
status, every net with its pins, type, guide count and rule) is equal. The
route stage starts from this database, and every database after it is
equal, so the difference does not reach the design. Its content was not
found.

The final stage's key differs between the two builds (``c8155e00971a0d66``
against ``acb0f9398ebc893a``), because it hashes the partition's GDS, whose
record dates differ. The stage runs again, with equal results.

2. Sign-off of the partition
============================

The partition's two sign-off runs passed in the new clone, on four cores
each, beside the top's stages:

::

   SIGNOFF PASS turbo_engine-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS turbo_engine-eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Every figure of both reports equals that of the earlier runs. The lock check
was not applicable, because the clone had no folder of locked limits beside
it (the working checkout has one). The limits files in ``signoff/`` are the
same in both checkouts. A folder with the locked limits was placed beside
the clone after these two runs, so that the top's runs compare them.

3. Modified antenna deck on the top
===================================

A copy of the kit's antenna deck, modified at run time, was run by KLayout on
the top's final GDS. It was not a sign-off check, it follows no
specification, and it proves nothing about the design. Its result is not
kept here.

4. Gap between the route stage's global route and sign-off
==========================================================

The route stage's repair at global route had read setup as +0.102 ns, and
sign-off read -2.014 ns on the same stage's final database (record
2026-12-22-lerma_fec-closure, section 7). The final database was timed again
(``base/6_final.odb``, OpenROAD on two threads, SDC in mode ``func``,
propagated clocks, slow corner), once with parasitics from a new global route
(the flow's layer adjustments and sign-off's layer RC) and once with the
project's sign-off extraction. The worst path, from
``u_deint_arbiter.g_port[3].u_port.address[2]`` to the enable of
``u_bank_4.u_input_gate.u_cell_copy_5``, reads as follows.

============================== ================ ================
Item                           Global route     Extraction
============================== ================ ================
Slack                          -0.060 ns        -2.014 ns
Launch clock arrival           7.351 ns         7.414 ns
Capture clock arrival          6.222 ns         6.235 ns
Data arrival at the enable     15.519 ns        17.484 ns
Load of the 19 stages          0.791 pF         0.965 pF
Slew at ``_23958_`` (nor3_1)   0.611 ns         1.019 ns
============================== ================ ================

The clocks agree within 0.07 ns. The gap lies in the data path, whose 19
stages are mostly single-drive gates. Extraction gives them 22% more load
than the global route's estimate, which counts a fixed capacitance for each
micron of a layer whatever its neighbours, and
these gates' delay grows with slew, so 0.17 pF turns into 1.97 ns. The
detailed route and the post-route diodes took another 0.16 ns (+0.102 at
the stage's global route, -0.060 on the final database). The top's ECO
rounds repair on the extraction for this reason.

5. Fourth ECO round and the first sign-off runs at the pulled commit
====================================================================

The first ``make signoff`` in the clone finished the top's fourth ECO round
(``eco4``, 14:19 to 14:50 UTC, with its GDS) and had started the top's two
sign-off runs when it was stopped. The clone was then brought to commit
``eddeebb`` by ``git pull``. The commits after ``da13eb4`` change the
testbench, the case generator, the cases and documents, none of which is an
input of a layout stage, and ``make signoff`` (15:12 to 16:22 UTC) found
every stage up to date by its content key and ran no layout stage. It ran
the four sign-off runs and the own checks again, which all passed:

::

   SIGNOFF PASS turbo_engine-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS turbo_engine-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lerma_fec-base: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lerma_fec-eco: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: all runs and checks passed

Against the runs that the README's figures came from, the reports differ in
two ways. The check ``record`` (each figure against ``runs/signoff.csv``)
passes here and was not applicable in the earlier runs, which adds one to
each count. The partition's ``mutants_percent`` is 93.3 against 90.0, from
the test added for mutant 25 (record 2026-12-23-turbo_engine-mutant-tests).
Every other figure and verdict is equal. The lock check passes in the clone
against a folder of the locked limits placed beside it.

Every stage result of the clone (99 files: databases, netlists, GDS, SPEF,
LEF and Liberty of every variant of both levels, ``eco4`` and the partition
ECO ``scale`` included) was compared with the earlier build as in section 1.
All are equal except ``lerma_fec/base/5_1_grt.odb``, as described there. The
own checks' logs (flat timing of both designs, scan shift of both levels and
designs, the four-state check of both designs) are equal line for line, run
times and folder names aside. The top's variant with the ECO partition
(``scale``) is a copy of ``eco4`` whose GDS is merged again with the ECO
partition's on every run, a step without a content key; its GDS was equal
each time, dates aside.

6. Release run
==============

Commit ``77f8164`` makes ``make signoff`` run the four whole sign-off runs
with the sign-off command's release bars (``signoff run --release``: nothing
may be open on the pending list, and an extra bench would not count; the
pending list is empty and no extra bench is listed). ``make signoff`` in the
clone at this commit (16:29 to 17:34 UTC) found every stage up to date and
ran:

::

   SIGNOFF PASS turbo_engine-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS turbo_engine-eco: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lerma_fec-base: 31 passed; not applicable: frozen, rebuilt, faults
   SIGNOFF PASS lerma_fec-eco: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: all runs and checks passed

An excerpt of its log (the partition's frozen run in full, and the verdict
lines of every run and own check) is ``runs/2026-12-23-release-signoff.txt``.

Each report has ``"release": true`` and an empty ``not_run`` list, and its
figures and verdicts equal those of section 5. The kit's extra DRC rules are
left out at both levels, as the sign-off command leaves them out at a release
of a block over 10,000 cells.

The main figures of the four release reports follow (slow corner for setup,
worst corner for hold).

================= ========== ========== ========== ========== ===============
Run               Setup (ns) Hold (ns)  Power (mW) Cells      Mutants, control
================= ========== ========== ========== ========== ===============
turbo_engine-base +0.722     +0.050     30.98      22,797     93.3%, 90%
turbo_engine-eco  +0.720     +0.066     30.83      22,954     93.3%, 90%
lerma_fec-base    +0.134     +0.093     163.95     27,455     86.7%, 100%
lerma_fec-eco     +0.134     +0.093     163.36     27,455     86.7%, 100%
================= ========== ========== ========== ========== ===============

The own checks gave, as before: flat timing PASS for both designs (setup
+0.134 ns, hold +0.044 ns frozen and +0.051 ns ECO at the fast corner, clock
offset at the engines -0.113 to +0.084 ns frozen and -0.099 to +0.099 ns
ECO), scan shift of the partition's 2 chains and the top's 12 chains of both
designs, and the four-state check of both designs' final netlists. Their
logs equal the earlier build's line for line, times and folder names aside.

7. Hand-off views
=================

``make handoff`` in the clone at ``77f8164`` (17:44 to 17:46 UTC, after the
release run) wrote the 38 files of both designs and levels
(``build/handoff/frozen`` and ``build/handoff/eco``: database, GDS, LEF,
Liberty at three corners, netlist, SPEF, SDC, and the partition budgets).
Each equals the file of the earlier build, GDS, SPEF and Liberty compared
with their dates aside. The same target at ``eddeebb`` gave the same files.

8. Summary
==========

Release 1.0 is commit ``77f8164``. Its ``make signoff`` started from an empty
build folder in a clean clone of ``da13eb4`` and was resumed at the later
commits, whose changes reach no layout stage; every stage result equals the
earlier build, the four sign-off runs pass with the release bars, and the
own checks pass, with the figures that the README gives. The whole build
took about 6 hours 20 minutes of layout (08:59 to 14:50 UTC, with the
partition's sign-off runs beside it) and about an hour for the sign-off runs
and own checks. Not done: one uninterrupted ``make signoff`` from an empty
build folder at the release commit itself.
