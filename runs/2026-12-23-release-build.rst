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

3. Strict antenna deck on the top
=================================

The sign-off command and the kit's antenna deck count a gate whose net
reaches a diode only through a higher metal as protected. A copy of the
kit's deck with that allowance taken out (made at run time from the kit's
``antenna.drc``, not kept in the project) was run by KLayout on the top's
final GDS (``eco4``, which holds the partitions), in 19 minutes. It reports
one net, ``bank_read_data[307]`` at pin B of ``_30729_`` (``sg13g2_nand2_1``,
at 1,655.0, 1,530.9 um), with a cumulative ratio of 200.4 against the limit
of 200 from Metal3 up. A ratio up to 220 is accepted for this deck, so the
top passes it. The partition's own GDS was not run alone.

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

5. Not finished
===============

The top's fourth ECO round (``eco4``), its two sign-off runs and the own
checks had not run when this record was last written (14:35 UTC), and the
build was stopped there. The make stamps keep every finished stage, so the
same ``make signoff`` in the same clone resumes at ``eco4``. A test was
added to the testbench after the clone was made (record
2026-12-23-turbo_engine-mutant-tests), which enters no stage's key, so the
sign-off runs of both levels must be made again on the release commit.
