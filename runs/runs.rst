.. ===========================================================================
.. runs.rst : decisive layout runs of both levels
.. ===========================================================================

==========================
Run Table of Both Levels
==========================

1. Runs
=======

Each run that decided a setting or a fix has a row in the following table
and a record of its own in this folder. Slack is in mode ``func`` at the
slow corner unless a corner is named, setup and hold as read at the stage
reached. The first three rows were made on 2026-12-21 with the flow and RTL
of commit de32bca. The later rows were made on commit 2eb8a4f with the flow
of the working tree that was committed afterwards, the partition on its RTL of
f7e64cc and the top on the RTL with the ingest fix that was committed as
5b2e946 (hash 562b7457e2cd5fd6, see the records).

============ ================= ========= =========== =============== ============ ========= ============== ===============================
Level        Stage reached     WNS (ns)  TNS (ns)    Hold WNS (ns)   Overflow     DRC       Area           Record
============ ================= ========= =========== =============== ============ ========= ============== ===============================
turbo_engine placement         +1.26     0           n/a             n/a          n/a       1,671.84 x     2026-12-21-first-placement
             (ideal clocks)                                                                 1,114.56 um,
                                                                                            51.8%
turbo_engine clock tree        +0.50     0           +0.09           n/a          n/a       55.3%          2026-12-21-first-placement
lerma_fec    placement (RTL    -0.15     -0.15       n/a             n/a          n/a       3,474.24 x     2026-12-21-first-placement
             before the                                                                     3,224.34 um
             ingest fix)
turbo_engine GDS, abstract     +0.829    0           -0.150 (slow),  0            0 router  1,671.84 x     2026-12-21-turbo_engine-route
                                                     -0.113 (fast)                          1,114.56 um,
                                                                                            55%
turbo_engine sign-off, open    +0.83     0           -0.150 (slow)   n/a          deck not  as above       2026-12-21-turbo_engine-signoff
                                                                                  finished
turbo_engine hold ECO (routed  +0.829    0           +0.098 (slow),  n/a          0 router  as above       2026-12-21-turbo_engine-eco-hold
             database)                               +0.022 (fast)
lerma_fec    global placement  n/a       n/a         n/a             placer       n/a       3,474.24 x     2026-12-21-lerma_fec-place-
             (stopped)                                               diverged                3,224.34 um    divergence
lerma_fec    global route      -3.33     -784.1      +0.07           21,209 at    n/a       as above       2026-12-21-lerma_fec-route
             (stopped)         (tree)    (tree)      (tree)          pass 10,
                                                                     rising
lerma_fec    global route,     -1.20     -39.7       n/a             9,134 at     n/a       as above       2026-12-21-lerma_fec-pin-
             trial on moved    (tree)    (tree)                      pass 10                               trial
             engine pins
             (stopped)
turbo_engine sign-off, run A   +0.723    0           +0.273 (slow),  0            4 deck,   60%            2026-12-21-turbo_engine-
             (hold margin 0.3)                       +0.117 (fast)                9,773                    pins-hold
                                                                                  router
turbo_engine hold ECO, run B   +0.724    0           -0.035 before,  0            see       56% before     2026-12-21-turbo_engine-
             (margins 0.1 and  (ECO)                 83 buffers                   record    the ECO        pins-hold
             0.25 at ports)
turbo_engine sign-off, final   +0.730    0           +0.290 (slow),  0            0 deck,   55.7%          2026-12-21-turbo_engine-
             (SIGNOFF PASS)                          +0.047 (fast)                0 router                 signoff-pass
lerma_fec    placement         +0.60     0           n/a             n/a          n/a       3,474.24 x     2026-12-21-lerma_fec-
             (ideal clocks)                                                                 3,224.34 um    corners
lerma_fec    global route      met       0           met (tree,      2,362 at     n/a       as above       2026-12-21-lerma_fec-
             (stopped)         (tree,    (tree)      flow repair)    pass 15                               corners
                               mode
                               flow)
lerma_fec    global route,     -0.752    -157.4      +0.05 (flow     154 at pass  n/a       3,554.88 x     2026-12-21-lerma_fec-spread-
             trial on spread   (tree,    (tree)      repair)         15           n/a       3,231.12 um    pins
             engine pins       reset                                                                       
             (stopped)         bound)                                                                      
turbo_engine sign-off, spread  +0.722    0           +0.302 (slow),  0            0 deck,   55.65%         2026-12-21-lerma_fec-spread-
             pins (SIGNOFF                           +0.050 (fast)                0 router                 pins
             PASS)
lerma_fec    global route      met       0           met (tree,      31 at the    n/a       3,554.88 x     2026-12-21-lerma_fec-spread-
             (stage stopped    (tree,    (tree)      flow repair)    end, one     n/a       3,231.12 um    pins
             after the route)  mode                                  place
                               flow)
lerma_fec    global route,     n/a       n/a         n/a             556 at pass  n/a       3,554.88 x     2026-12-22-lerma_fec-
             trial with the                                          25           n/a       3,231.12 um    routing
             bank-row corners
             closed (stopped)
lerma_fec    detailed route    n/a       n/a         n/a             31 (global)  0 router  3,554.88 x     2026-12-22-lerma_fec-
             (stage stopped                                                       after 97  3,231.12 um    routing
             in antenna                                                           min
             repair, no
             database)
lerma_fec    detailed route,   met       0           met (tree,      0            0 router  3,554.88 x     2026-12-22-lerma_fec-
             AXI port in one   (tree,    (tree)      flow repair)                 after 67  3,231.12 um    routing
             corner            mode                                               min
                               flow)
lerma_fec    sign-off, routed  -1.623    -38.63      -0.168 (slow),  0            0 deck,   as above,      2026-12-22-lerma_fec-
             (SIGNOFF FAIL)                          -0.114 (fast)                0 router, 772,584 um2    routing
                                                                                  184       cells
                                                                                  antenna
turbo_engine sign-off, rebuilt +0.722    0           +0.050 (worst)  0            0 deck,   as above       2026-12-22-lerma_fec-
             from an empty                                                        0 router                 closure
             build (SIGNOFF
             PASS)
lerma_fec    clock tree, gate  +0.039    n/a         +0.050 (flow    n/a          n/a       3,554.88 x     2026-12-22-lerma_fec-
             copies, no NDR    (flow                 repair)                                3,231.12 um    closure
                               repair)
lerma_fec    global route      n/a       n/a         n/a             14 after 30  n/a       as above       2026-12-22-lerma_fec-
             (GRT-0116)                                              extra                                 closure
                                                                     passes
lerma_fec    global route,     +0.102    0           +0.032 (flow    0 after 4    n/a       as above       2026-12-22-lerma_fec-
             diodes before     (margin               repair at GR)   extra                                 closure
             placement         0.1)                                  passes
lerma_fec    sign-off of the   -2.014    -108.9      -0.031 (slow),  0            0 deck,   as above       2026-12-22-lerma_fec-
             route stage,                            met (fast)                   0 router,                closure,
             flow of b4f1483                                                      0                        section 7
             (SIGNOFF FAIL)                                                       antenna
turbo_engine extrinsic-scaling +0.720    0           +0.312 (slow),  0            0 router  as above,      2026-12-22-turbo_engine-
             ECO, flow of                            +0.066 (fast)                          99.57%         eco-physical
             b4f1483                                                                        unmoved
turbo_engine sign-off of the   +0.720    0           +0.066 (worst)  0            0 deck,   as above       2026-12-22-turbo_engine-
             ECO (SIGNOFF                                                         0 router                 eco-physical
             PASS)
lerma_fec    ECO on the routed +0.098    0           +0.154 (slow),  0            0 router  as above       2026-12-22-lerma_fec-
             top, own                                +0.100 (fast)                                         closure,
             extraction before                                                                             section 8
             its reroute
lerma_fec    sign-off of the   -0.689    -18.49      met             0            see       as above       2026-12-22-lerma_fec-
             final (ECO)                                                          record                   closure,
             database (SIGNOFF                                                                             section 9
             FAIL)
lerma_fec    second ECO round  +0.318    0           -0.037 (fast,   0            0 router  as above       2026-12-23-lerma_fec-
             (eco2), global    (GR view)             GR view)                                              eco-rounds, section 2
             route view
lerma_fec    sign-off of the   +0.013    0           +0.097 (worst)  0            0 deck,   as above       2026-12-23-lerma_fec-
             second round's                                                       0 router                 eco-rounds, section 3
             database (SIGNOFF                                                    0
             FAIL: clock slew,                                                    antenna
             slew)
lerma_fec    third ECO round   +0.410    0           -0.028 (fast,   0            0 router  as above       2026-12-23-lerma_fec-
             (eco3), global    (GR view)             GR view)                                              eco-rounds, section 4
             route view
lerma_fec    sign-off of the   +0.213    0           +0.095 (worst)  0            0 deck,   as above       2026-12-23-lerma_fec-
             third round's                                                        0 router,                eco-rounds, section 5
             (final) database                                                     0
             (SIGNOFF FAIL:                                                       antenna,
             1 capacitance                                                        1 LVS
             pin, 1 short)                                                        short
lerma_fec    sign-off of the   +0.134    0           +0.093 (worst)  0            0 deck,   as above       2026-12-23-lerma_fec-
             fourth round's                                                       0 router,                eco-rounds, section 8
             (final) database                                                     0
             (SIGNOFF PASS,                                                       antenna,
             frozen and ECO)                                                      LVS
                                                                                  clean
turbo_engine release run,      +0.722    0           +0.050 (worst)  0            0 deck,   as above       2026-12-23-release-
             frozen and ECO,   +0.720                +0.066 (worst)               0 router                 build, section 6
             commit 77f8164    (ECO)                 (ECO)
             (SIGNOFF PASS,
             release bars)
lerma_fec    release run,      +0.134    0           +0.093 (worst)  0            0 deck,   as above       2026-12-23-release-
             frozen and ECO,                                                      0 router,                build, section 6
             commit 77f8164                                                       0
             (SIGNOFF PASS,                                                       antenna,
             release bars)                                                        LVS clean
turbo_engine low-power, hold   +0.879    0           +0.247 (slow),  0            0 router  52.7%          2026-12-24-lowpower,
             ECO on the                              +0.100 (fast)                                         section 2
             routed database
turbo_engine low-power         +0.877    0           +0.061 (worst)  0            0 deck,   as above,      2026-12-24-lowpower,
             sign-off                                                             0 router  21.31 mW       section 2
             (SIGNOFF PASS,
             working bars)
lerma_fec    low-power, first  -0.441    n/a         met (flow       0            n/a       3,554.88 x     2026-12-24-lowpower,
             build: global     before,               repair)                                3,231.12 um    section 5
             route (flow       +0.086
             repair)           after
lerma_fec    low-power, first  +0.159    0           +0.040 (fast)   0            0 router  as above       2026-12-24-lowpower,
             build: route                                                                                  section 5
             stage, extracted
             as sign-off
lerma_fec    low-power, first  +0.136    0           +0.050 (worst)  0            0 deck,   as above,      2026-12-24-lowpower,
             build: repair                                                        0 router  100.37 mW      section 5
             stage, sign-off
             (working bars;
             FAIL: antenna,
             clock slew,
             fanout,
             capacitance,
             port buffer)
lerma_fec    low-power, second -0.430    n/a         met (flow       0            n/a       as above       2026-12-24-lowpower,
             build: global     before,               repair)                                               section 6
             route (flow       +0.135
             repair)           after
lerma_fec    low-power, second -0.058    n/a         -0.028          0            n/a       as above       2026-12-24-lowpower,
             build: route                                                                                  section 6
             stage, extracted
             as sign-off
lerma_fec    low-power, second +0.131    n/a         +0.101 (slow),  0            n/a       as above       2026-12-24-lowpower,
             build: repair                           +0.100 (fast)                                         section 6
             stage, before
             its reroute
lerma_fec    low-power, second +0.116    0           +0.055 (worst)  0            0 deck,   as above,      2026-12-24-lowpower,
             build: sign-off                                                      0 router  100.38 mW      section 6
             (working bars;
             FAIL: clocks,
             electrical)
lerma_fec    low-power, third  -0.602    n/a         met (flow       0            n/a       as above       2026-12-24-lowpower,
             build: global     before,               repair)                                               section 7
             route (flow       +0.103
             repair)           after
lerma_fec    low-power, third  -0.143    n/a         +0.158 (slow),  0            n/a       as above       2026-12-24-lowpower,
             build: route                            +0.047 (fast)                                         section 7
             stage, extracted
             as sign-off
lerma_fec    low-power, third  +0.112    n/a         +0.237 (slow),  0            n/a       as above       2026-12-24-lowpower,
             build: repair                           +0.100 (fast)                                         section 7
             stage, before
             its reroute
lerma_fec    low-power, third  +0.025    0           +0.088 (fast)   0            0 router  as above       2026-12-24-lowpower,
             build: fix stage                                                                              section 7
             (one pass),
             on entry
lerma_fec    low-power, third  -0.024    -0.024      met             0            n/a       as above       2026-12-24-lowpower,
             build: sign-off                                                                               sections 7
             (working bars;                                                                                and 8
             FAIL: slack;
             stopped before
             DRC and LVS)
lerma_fec    low-power,        +0.130    0           +0.225 (slow),  0            0 router  as above       2026-12-24-lowpower,
             fourth build:                           +0.083 (fast)                                         section 8
             fix stage in
             rounds (3),
             extracted as
             sign-off
lerma_fec    low-power,        +0.130    0           +0.083 (worst)  0            0 deck,   as above,      2026-12-24-lowpower,
             fourth build:                                                        0 router  100.53 mW      section 8
             sign-off
             (working bars)
turbo_engine frozen, 5.208 ns  +0.682    0           +0.039 (worst)  0            0 deck,   31.06 mW       2026-12-25-core-reset,
             port delays:                                                         0 router                 section 4
             sign-off
             (working bars)
turbo_engine ECO, 5.208 ns     +0.677    0           +0.041 (worst)  0            0 deck,   30.91 mW       2026-12-25-core-reset,
             port delays:                                                         0 router                 section 4
             sign-off
turbo_engine low-power, 5.208  +0.649    0           +0.048 (worst)  0            0 deck,   21.31 mW       2026-12-25-core-reset,
             ns port delays:                                                      0 router                 section 4
             sign-off
lerma_fec    frozen, late      -1.879    n/a         +0.182 (slow),  0            0 router  3,554.88 x     2026-12-25-core-reset,
             reset: route                            -0.012 (fast)                          3,231.12 um    section 6
             stage, extracted
             as sign-off
             (first ECO
             round stopped,
             GRT-0703)
lerma_fec    low-power, late   +0.114    0           +0.100 (flow    0            n/a       as above       2026-12-25-core-reset,
             reset: global                           repair)                                               section 5
             route (flow
             repair)
lerma_fec    low-power, late   +0.216    0           +0.045 (fast)   0            n/a       as above       2026-12-25-core-reset,
             reset: repair                                                                                 section 5
             stage, before
             its reroute
lerma_fec    low-power, late   -0.074    n/a         +0.092 (fast)   0            0 router  as above       2026-12-25-core-reset,
             reset: fix stage                                                                              section 5
             on entry
lerma_fec    low-power, late   -0.024    n/a         +0.085 (fast)   0            0 router  as above       2026-12-25-core-reset,
             reset: fix stage,                                                                             section 5
             three rounds at
             the 0.6 ns bound
lerma_fec    low-power, late   +0.249    0           +0.079 (fast)   0            0 router  as above       2026-12-25-core-reset,
             reset: fix stage                                                                              section 5
             with both
             changes, round 3
             entry
lerma_fec    low-power, late   +0.249    0           +0.079 (worst)  0            0 deck,   as above,      2026-12-25-core-reset,
             reset: sign-off                                                      0 router  100.66 mW      section 5
             (working bars;
             FAIL: clocks,
             slew at typical)
lerma_fec    low-power, late   +0.251    0           +0.076 (fast)   0            0 router  as above       2026-12-25-frozen-top,
             reset: fix stage                                                                              section 4
             with clock slew
             leaf buffers,
             round 4 entry
lerma_fec    low-power, late   +0.251    0           +0.076 (worst)  0            0 deck,   as above,      2026-12-25-frozen-top,
             reset: sign-off                                                      0 router  100.71 mW      section 5
             (working bars;
             PASS, 30)
lerma_fec    frozen on the     n/a       n/a         n/a             88 (Metal3   n/a       as above       2026-12-25-frozen-top,
             low-power                                               reserve                               section 3
             stages: global                                          0.20;
             route                                                   GRT-0116),
                                                                     0 at 0.10
lerma_fec    frozen on the     -0.104    n/a         +0.030 (fast)   0            0 router  as above       2026-12-25-frozen-top,
             low-power                                                                                     section 6
             stages: repair
             stage entry
lerma_fec    frozen on the     +0.217    0           +0.051 (fast)   0            0 router  as above       2026-12-25-frozen-top,
             low-power                                                                                     section 6
             stages: fix
             stage, round 4
             entry
lerma_fec    frozen on the     +0.217    0           +0.051 (worst)  0            0 deck,   as above,      2026-12-25-frozen-top,
             low-power                                                            0 router  139.59 mW      section 7
             stages:
             sign-off
             (working bars;
             FAIL:
             electrical, one
             pin in shift)
lerma_fec    low-power, fix    +0.376    0           +0.080 (fast)   0            0 router  as above       2026-12-25-shift-limits,
             stage with                                                                                    section 3
             limits in mode
             shift, round 4
             entry
lerma_fec    low-power, fix    +0.376    0           +0.080 (worst)  0            0 deck,   as above,      2026-12-25-shift-limits,
             stage with                                                           0 router  100.71 mW      section 4
             limits in mode
             shift: sign-off
             (working bars;
             PASS, 30)
lerma_fec    frozen, fix       +0.164    0           +0.050 (fast)   0            0 router  as above       2026-12-25-shift-limits,
             stage with                                                                                    section 3
             limits in mode
             shift, round 5
             entry
lerma_fec    frozen, fix       +0.164    0           +0.050 (worst)  0            0 deck,   as above,      2026-12-25-shift-limits,
             stage with                                                           0 router  139.59 mW      section 4
             limits in mode
             shift: sign-off
             (working bars;
             PASS, 30; ECO
             the same,
             139.00 mW)
lerma_fec    frozen with       +0.181    0           +0.086 (worst)  0            0 deck,   as above,      2026-12-26-macro-diodes,
             macro diodes:                                                        0 router  139.64 mW      section 5
             sign-off
             (working bars;
             PASS, 31; ECO,
             139.04 mW)
lerma_fec    low-power with    +0.297    0           -0.019 (slow)   0            0 deck,   as above,      2026-12-26-macro-diodes,
             macro diodes:                                                        0 router  100.66 mW      section 5
             sign-off
             (working bars;
             FAIL on hold
             and port skew)
lerma_fec    low-power, fix    +0.345    0           +0.039 (shift,  0            0 deck,   as above,      2026-12-26-fix-stage-corners,
             stage with hold                         fast)                        0 router  100.66 mW      section 4
             at both
             corners, mode
             func: sign-off
             (working bars;
             PASS, 31)
lerma_fec    low-power, fix    +0.345    0           +0.061 (worst)  0            0 deck,   as above,      2026-12-26-fix-stage-corners,
             stage at every                                                       0 router  100.66 mW      section 5
             corner and
             mode: sign-off
             (working bars;
             PASS, 31)
lerma_fec    frozen, fix       +0.173    0           +0.086 (worst)  0            0 deck,   as above,      2026-12-26-fix-stage-corners,
             stage at every                                                       0 router  139.63 mW      section 5
             corner and
             mode: sign-off
             (working bars;
             PASS, 31; ECO,
             139.04 mW)
============ ================= ========= =========== =============== ============ ========= ============== ===============================

2. Pictures and paths
=====================

The layout pictures and worst-path excerpts are listed in the following
table.

========================================== =========================================================================
File                                       Contents
========================================== =========================================================================
``turbo_engine_placed.png``                Partition after placement
``turbo_engine_routed.png``                Partition after its hold ECO, 1600 pixels wide
``turbo_engine_routed_paths.txt``          Worst setup and hold paths of the routed partition
``lerma_fec_placed.png``                   Top after placement, current RTL
``lerma_fec_placed_paths.txt``             Worst setup path of the placed top, ideal clocks
``lerma_fec_routed.png``                   Frozen top's final database (its fix stage's), 1600 pixels wide
``lerma_fec_small.png``                    Frozen top's final database, 500 pixels wide
``lerma_fec_routed_paths.txt``             Worst setup and hold paths of the routed frozen top (sign-off)
``turbo_engine_lowpower_routed.png``       Low-power partition after its hold ECO, 5.208 ns port delays
``turbo_engine_lowpower_routed_paths.txt`` Worst setup and hold paths of the low-power partition (sign-off)
``lerma_fec_lowpower_routed.png``          Low-power top rebuilt with the late reset, after its fix stage with leaf buffers
``lerma_fec_lowpower_routed_paths.txt``    Worst setup and hold paths of the rebuilt low-power top (sign-off)
========================================== =========================================================================

The routed pictures are drawn by ``flow/lib/picture.py`` (``make
turbo_engine-picture-routed`` and ``make lerma_fec-picture-routed``). Macros
are filled and labelled with the unit that holds them, standard cells are
green, keep-outs are hatched grey, fences are red outlines, and macro and
block pins are dark ticks. Signal wires are drawn faint under the cells, and
the supply straps are left out.
