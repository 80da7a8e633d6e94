.. ===========================================================================
.. 2026-12-21-turbo_engine-signoff.rst : first whole sign-off of the partition
.. ===========================================================================

==============================================
Run Record: First Sign-off of turbo_engine
==============================================

1. Run
======

The routed partition (``6_final.odb``, ``6_final.gds``) was signed off with
``signoff run signoff/turbo_engine.toml -j 2 --out build/signoff/turbo_engine``
in the background, beside the top's flow.

2. First attempt
================

The first run ended early, because it was stopped together with a top
placement job that had been started from the same shell. Its results up to
that point showed two faults of the configuration, which were mended before
the second run.

- ``structure`` failed on ``unread_input`` for ``fetch_data[63:60]``. Bits 63
  to 60 of a bank word are not used, so these inputs are listed under
  ``[[allow]]`` with that reason.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``, ``power`` and ``ir``
  could not build the bench, which is the top's and so instantiates the bank
  SRAM:

  ::

     %Error-MODMISSING: rtl/top/deint_bank.sv:76:3: Cannot find file containing
     module: 'RM_IHPSG13_1P_1024x64_c2_bm_bist'

  The bank macro now has its ``[[macro]]`` entry in the partition's
  configuration.

3. Results
==========

The checks of the second run are given in the following table, as far as
they had finished when this record was written.

============ ======== ===========================================================
Check        Verdict  Figure or item
============ ======== ===========================================================
lock         PASS
design       PASS
size         PASS
structure    PASS     7 of 7 items, with the unread inputs listed
equiv        PASS     compared with scan_en and test_mode at 0
rtl          PASS
crossings    PASS
coverage     PASS
placement    PASS
grid         PASS
antenna      PASS
routing      PASS     6 of 6 items
lvs          PASS     11 of 11 items
parasitics   PASS
corners      PASS     max and min RC are the nominal rules times 1.12 and 0.88
electrical   PASS     19 of 19 items
macros       PASS     11 of 11 items
constrained  PASS     19 of 19 items
exceptions   PASS
clocks       PASS     10 of 10 items
sdc          PASS     20 of 20 items
power        PASS     activity without cell delays, so glitches are left out
ir           PASS     static, fed over the 33 TopMetal1 pin shapes of each net
bench        PASS     15 of 15 items, through the top as ``u_engine_0`` to ``_3``
gatesim      PASS     24 of 24 items
slack        OPEN     hold, see below
============ ======== ===========================================================

The hold items that fail, all on the pending list, are as follows.

::

   fail hold/func/slow_1p08V_125C: -0.14979 ns (at least 0), desc_valid to desc_valid_q$_DFF_PN0_/D; 23 of 10385 endpoints miss, by 2.24 ns in all
   fail hold/func/typ_1p20V_25C: -0.098044 ns (at least 0), tbl_data[8] to tbl_data_q[8]$_DFF_P_/D; 25 of 10385 endpoints miss, by 1.674 ns in all
   fail hold/func/fast_1p32V_m40C: -0.11299 ns (at least 0), tbl_data[8] to tbl_data_q[8]$_DFF_P_/D; 77 of 10385 endpoints miss, by 3.041 ns in all

The shift mode gives the same figures. The cause is given in the routing
record (2026-12-21-turbo_engine-route, section 4).

4. Not finished
===============

``drc`` (the kit's deck on the 1.86 mm2 GDS, in tiles), ``mutants``,
``levels``, ``goals``, ``faults`` and ``record`` had not
reported when this record was written, an hour into the run on two cores. Their verdicts are in
``build/signoff/turbo_engine/report.json`` once the run ends.
