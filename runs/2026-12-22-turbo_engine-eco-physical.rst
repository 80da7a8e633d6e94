.. ===========================================================================
.. 2026-12-22-turbo_engine-eco-physical.rst : the extrinsic-scaling ECO on
.. the frozen routed partition, and its sign-off
.. ===========================================================================

=========================================================
Run Record: Extrinsic-Scaling ECO of turbo_engine, Layout
=========================================================

1. Start
========

The partition was built from an empty build folder with the flow of commit
``7929e30`` (stage keys synth ``3baea40ddf466ab7`` to abstract
``e993743ffbee977b``), and its sign-off run
(``signoff run signoff/turbo_engine.toml -j 8 --record --out
build/signoff/turbo_engine-base``) again gave ``SIGNOFF PASS
turbo_engine-base: 29 passed``, setup +0.722 ns, hold +0.050 ns, 22,797
cells. That routed database, the hold ECO's (variant ``eco_hold``), is the
frozen partition that the ECO reads and never writes.

``make turbo_engine-eco`` synthesizes the ECO RTL (``make eco-rtl``) with the
partition's own settings, puts the cells of its ``ext_scale`` module in place
of the frozen ones, repairs the touched nets, routes, fills, writes the GDS,
the LEF and the Liberty of each corner (a session a corner), and checks the
LEF and the share of unmoved instances.

2. First run and its two faults
===============================

The stage of the previous commits routed only the changed nets: it dropped
the guides of every net that kept its wires, so that the router would not
route those twice. The detailed route then left 53 to 58 violations, which
it could not clear, since it may not move a net that has no guide. The
flow's antenna repair stopped on the filled rows (``DPL-0036``).

Commit ``2df7240`` changed both:

- Every signal wire is removed, and the router lays out the whole partition
  again on the guides: the frozen global route's for unchanged nets and the
  incremental global route's for the 288 changed ones. The partition's hold
  ECO routes its placement again in the same way. No cell moves.
- A gate pin over the antenna rule gets a diode on the free site nearest to
  it (``flow/lib/antenna_diodes.tcl``), where filler gives way beside its
  cell.

That run routed with 0 violations and met timing, but its sign-off run
failed on one net:

::

    FAIL  routing  fail opens: 1 of 31683 signal nets open: net10370
          (eco_antenna_1_3_0/A on Metal1 at 1163.545 568.875 um does not reach place10370/A)
    FAIL  lvs      fail opens: 1 opens: net10370 is in 4 pieces, the smallest with eco_antenna_1_3_0/A
    FAIL  antenna  net10370 on Metal3 at place10373/A (ratio 225.63, at most 200.00)

Cause: the diodes were added after the detailed route, and the router routes
a net only within its guides. The diodes lay outside the guides of
``net10370``, so they stayed unjoined, and the gate stayed over the rule
through three passes that each added one more diode. Fix (commit
``b4f1483``): the diodes are added between ``global_route -start_incremental``
and ``-end_incremental``, so the changed nets get guides that reach them before
the router runs again. The top's route stage uses the same procedure after
its detailed route.

3. Run of the fixed stage
=========================

``make turbo_engine-eco`` on commit ``b4f1483``'s flow (stamp
``b10a3efd699f45ba``), 1,274 s on four threads:

============================================ ==================================
Step                                         Result
============================================ ==================================
ECO synthesis                                262 cells in ``u_ext_scale``
                                             (149 in the frozen netlist)
Patch                                        149 frozen cells removed, 262
                                             placed in the ``ext_scale``
                                             fence, 0 dead gates
Repair of the 277 touched nets               11 cells added
Global route                                 288 nets routed again
                                             (incremental)
Detailed route                               31,333 nets, 0 violations
Antenna                                      1 net over the rule, 1 diode
                                             6.0 um from its pin, then 0
Unmoved frozen instances (own check)         251,149 of 252,223 (99.57%);
                                             31,478 of 31,627 without filler
                                             (99.53%); 0 moved, 0 resized
LEF                                          equal to the frozen one, byte
                                             for byte
============================================ ==================================

The removed instances are the 149 cells of the old module and 925 filler
cells that gave way to the new cells, their repair and the diode.

Timing of the frozen and the ECO databases, each mode and corner in a session
of its own (``flow/turbo_engine/eco_timing.tcl``, sign-off's extraction
rules):

======== ====== ============ ============ ============ ============
Mode     Corner Frozen setup Frozen hold  ECO setup    ECO hold
======== ====== ============ ============ ============ ============
func     slow   +0.722 ns    +0.302 ns    +0.720 ns    +0.312 ns
func     fast   +3.788 ns    +0.050 ns    +3.796 ns    +0.066 ns
shift    slow   +21.415 ns   +0.302 ns    +21.413 ns   +0.312 ns
shift    fast   +22.781 ns   +0.050 ns    +22.781 ns   +0.066 ns
======== ====== ============ ============ ============ ============

The unmoved check was run on a spoiled copy once (``make
turbo_engine-eco-unmoved-bad``, a tenth of the logic cells moved by one
site), and failed as it must:

::

    FAIL unmoved 28472 of 31627 frozen instances but filler: 90.02% (at least 95%)
    turbo_engine-eco-unmoved-bad: the spoiled copy failed the check

4. Sign-off
===========

``signoff run signoff/turbo_engine.toml -D variant=eco -j 6 --record --out
build/signoff/turbo_engine-eco``, on the database of section 3:

::

    figures: ... synth_cells=22954 ... cell_area_um2=6.021e+05 wire_length_um=1.3564e+06
             power_mw=30.828 period_ns=9.708 setup_slack_ns=0.7203 hold_slack_ns=0.066161 ...
    SIGNOFF PASS turbo_engine-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ``frozen`` item, which compares ports, pin shapes, pin order and the
outline with the frozen database, passes, as does equivalence against the
synthesized ECO RTL. The mutant item passes its bar and names three
survivors in the ECO RTL (``fetch_unpack.sv`` lines 84 and 111, ``siso.sv``
line 314); they are weaknesses of the bench, which stays as it is.

5. Not done here
================

- The top with the ECO partition (variant ``scale``): its GDS merge, timing
  views and sign-off run are in record 2026-12-22-lerma_fec-closure,
  section 8, where they were run.
