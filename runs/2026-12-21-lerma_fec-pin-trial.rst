.. ===========================================================================
.. 2026-12-21-lerma_fec-pin-trial.rst : top trial with the engine pins moved
.. ===========================================================================

===================================================
Run Record: lerma_fec Trial with Inner Engine Pins
===================================================

1. Cause
========

The top's last global route (record 2026-12-21-lerma_fec-route) stopped
with an overflow of 21,209 that rose from pass 5 to pass 10. Read by
position, its congestion report put 12,153 of the horizontal overflow over
the two bank rows and the pin-access strips, and little in the central
stripe. The partition's abstract showed the cause. Its 175 signal pins
spread over the whole south edge, and the 64 ``fetch_data`` pins lay in the
first 445 um of it. In every placement that end of an engine is the outer
end of the die, so each fetch wire ran up to 1,300 um along a bank row to
the crossbar in the middle, where only Metal5 runs horizontally.

2. Trial
========

Before the partition was laid out again, the top was run to global route on
a copy of the routed partition's abstract with the same pins moved, in order,
into the spans that the new pin script gives (fetch port 1,150 to 1,650 um,
the rest 520 to 1,140 um from the engine's west corner). The copy and the
trial's database are scratch files outside the repository, so this run is
not rebuilt by make. It used the top RTL of commit b567b9b, the flow of the
working tree that followed it, and six threads.

Three faults of the flow showed on the way and were fixed before the
trial's clock tree was kept:

- The supply grid stopped with ``PDN-0179`` on a 16 um stub of row between
  banks 0 and 1. Row pieces under 25 um are now removed
  (``flow/lerma_fec/tapcell.tcl``).
- The new scan-enable multicycle of mode ``flow`` counted its hold cycles
  in ``clk`` periods for ``ctrl_clk`` flops, and hold repair chased -28.4 ns.
  Both counts are now ``-end``.
- Hold buffers on the AXI wires in the channel could not be legalized
  within the default displacement (``DPL-0036``, 82 cells). The
  legalization after the tree now allows 2,000 by 1,200 um, as placement
  does.

3. Results
==========

The clock balance added 26 buffers at the ``ctrl_clk`` root, which brought
its mean arrival to 5.674 ns against 5.744 ns for ``clk``, and two buffers
before each engine's ``clk`` pin, which left the pins 0.005 to 0.063 ns
ahead of their target of 2.869 ns. Setup in mode ``func`` at the slow corner
after the tree read -1.20 ns (TNS -39.7 ns), against -3.33 ns (TNS -784 ns)
in the last run. The worst path, ``u_axi_lite_slave.access_address[2]`` to
``u_core_regs.carrier_word_q[0]``, spends 9.3 ns in unsized ``buf_1``
fanout buffers and a ``nor2_1`` that drives 0.196 pF with a 2.5 ns slew.

The global route gave the following overflow (from its congestion reports).

====== ============= ===========
Pass   Horizontal    Vertical
====== ============= ===========
5      3,135         13,065
10     552           9,134
====== ============= ===========

The horizontal overflow over the bank rows was gone. The vertical overflow
lay over the bank rows, most of it in a column over the east end of bank 1
beside the channel (x from 1,600 to 1,700 um), where the fetch wires of
``u_engine_0`` cross on TopMetal1 together with clock nets and the wires of
top cells in the strip. There a 7.2 um gcell offered one TopMetal1 track: the
layer's pitch gives two, and the reserve of 0.15 and the supply straps
took the second. The trial was stopped at pass 10.

4. Fixes for the next run
=========================

- TopMetal1 keeps no global-route reserve at the top
  (``flow/lerma_fec/route.tcl``), since its tracks are now at the layer's
  own pitch of 3.28 um (``flow/lerma_fec/tracks.tcl``) and it carries no
  cell pins.
- The banks' TopMetal1 straps are half as dense (pitch 151.2 um), as their
  Metal5 straps already were (24 um).
- ``repair_design`` runs again after the tree, ahead of the setup repair,
  and repair at global route is on, because the scan enable no longer binds
  it.
