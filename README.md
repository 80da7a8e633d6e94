# Lerma-FEC

Lerma-FEC is the turbo and convolutional channel decoder of a GEO-mobile
gateway chip. It takes soft bits of eight carriers from the demodulator,
deinterleaves them across frames in eight 1024 x 64 banks, decodes turbo
blocks of 1,024 bits in four copies of the hardened partition `turbo_engine`
(max-log-MAP, sliding window, six iterations) and convolutional bursts in a
16-state Viterbi decoder, and hands 32-bit decoded words to the framer. It is
built in IHP SG13G2 at 103 MHz, with 20 SRAMs, as the top level `lerma_fec`.

![lerma_fec routed](runs/lerma_fec_small.png)

Routed frozen top `lerma_fec` (its final database, after the fix stage on
the routed top, commit `ff76560`): four
`turbo_engine` partitions (blue) around eight 1024 x 64 deinterleaver banks
(orange), with the top's cells (green) in the central band and the corners,
and the 40 um channel between the engines. Larger pictures of both levels are
`runs/lerma_fec_routed.png` and `runs/turbo_engine_routed.png`.

## Status

Main carries the changes made after release 1.1, which predates them. The
top's RTL completes or cancels both entries of a table write met by a core
reset (Interface Specification, section 5.3), both levels time `scan_en`
in mode `shift`, and the partition is held to its 4.2 ns inside. Every
macro input of the top and every cell input that a macro drives has a
diode of its own, and an antenna check of each final GDS counts a diode or
driver only from the metal that joins it to the gate (plan section 13.4,
runs/2026-12-26-macro-diodes.rst). A patched copy of the testbench checks
that beats which the ingest rules discard write nothing into the banks.
The tops' fix stage lists hold ends at the slow and fast corners in modes
`func` and `shift`, and keeps every register on a port path within its
sign-off bar of the mean clock arrival: a port register that needs a
clock-slew buffer gets one beside its net's driver, at the same depth of
the tree (runs/2026-12-26-fix-stage-corners.rst).

Every level was built again on 2026-12-26 from an empty build folder, the
layouts at commit `0473d2f`; the tops' fix stages then ran again at
`ff76560` from the same repair-stage databases. The tops' first sign-off
runs on those layouts used the working bars and wrote the record, and
`make signoff` and `make signoff-lowpower`, each run as one command with
the release bars at commit `104c2b5`, found every figure equal to it
(record of the fix stage, section 5). The partitions' layouts are those of
the build from the empty folder, and their runs in those two commands
found every figure equal to the record. Each top's count includes the
checks `record` and `faults`. All three designs pass at both levels.

| Level and design        | Sign-off verdict | Power | Setup, slow | Hold, worst |
|-------------------------|------------------|-------|-------------|-------------|
| `turbo_engine`, frozen  | `SIGNOFF PASS turbo_engine-base: 30 passed` (release bars) | 31.06 mW | +0.682 ns | +0.039 ns |
| `turbo_engine`, ECO     | `SIGNOFF PASS turbo_engine-eco: 31 passed` (release bars) | 30.91 mW | +0.677 ns | +0.041 ns |
| `turbo_engine`, low-power | `SIGNOFF PASS turbo_engine-lowpower: 30 passed` (release bars) | 21.31 mW | +0.649 ns | +0.048 ns |
| `lerma_fec`, frozen     | `SIGNOFF PASS lerma_fec-base: 32 passed` (release bars) | 139.63 mW | +0.173 ns | +0.086 ns |
| `lerma_fec`, ECO partition | `SIGNOFF PASS lerma_fec-eco: 32 passed` (release bars) | 139.04 mW | +0.173 ns | +0.086 ns |
| `lerma_fec`, low-power  | `SIGNOFF PASS lerma_fec-lowpower: 32 passed` (release bars) | 100.66 mW | +0.345 ns | +0.061 ns |

The antenna check passes on all six final GDS files with no gate above its
bar of 220. It lists one gate inside the frozen partition's SRAM
`u_sysext.u_macro` at 200.7, one low-power partition gate at 200.1 and one
top gate at 200.5, each above the deck's 200 (record of the macro diodes,
section 4; the same gates in the runs of 2026-12-27). Flat timing passes for all
three designs: frozen and ECO setup +0.173 ns, hold +0.032 ns, engine
clock offset -0.195 (ECO -0.193) to +0.275 ns; low-power setup +0.202 ns,
hold +0.048 ns, offset -0.035 to +0.201 ns. Scan shift of every chain and
the four-state check pass for the three designs, and the low-power LEF
check against the frozen top passes: `make signoff: all runs and checks
passed` and `make signoff-lowpower: all runs and checks passed`. `make
handoff` then wrote the views of all three designs from these databases.
Releases 1.0 and 1.1, below, keep their figures.

Release 1.0 is commit `77f8164`: the frozen design and the
extrinsic-scaling ECO. Release 1.1 adds the low-power design (variant
`lowpower`), a new implementation of the ECO design from synthesis at both
levels with the same function, clocks, outline, pins and limits. The
release commit is `13a434d`. One `make signoff-lowpower` from an empty
build folder in a clean clone of it, uninterrupted (4 h 11 min), gave
`SIGNOFF PASS turbo_engine-lowpower: 29 passed` and `SIGNOFF PASS
lerma_fec-lowpower: 31 passed` with the release bars, and its scan shift,
flat timing, four-state and LEF checks passed (`make signoff-lowpower: all
runs and checks passed`; runs/2026-12-24-lowpower.rst, section 9). The
commits after it up to `cd2de53` change only records and documents. The
frozen and ECO designs are built and signed off by `make signoff`, and the
low-power design by `make signoff-lowpower`.

The release table gives each release's figures. A figure of the top counts
each engine at the power of the engine's own sign-off run.

| Release | Commit    | Design   | Partition: power, setup, hold; verdict | Top: power (own cells), setup, hold; verdict | Record |
|---------|-----------|----------|----------------------------------------|-----------------------------------------------|--------|
| 1.0     | `77f8164` | frozen   | 30.98 mW, +0.722 ns, +0.050 ns; `SIGNOFF PASS turbo_engine-base: 30 passed` | 163.95 mW, +0.134 ns, +0.093 ns; `SIGNOFF PASS lerma_fec-base: 31 passed` | runs/2026-12-23-release-build.rst, section 6 |
| 1.0     | `77f8164` | ECO      | 30.83 mW, +0.720 ns, +0.066 ns; `SIGNOFF PASS turbo_engine-eco: 31 passed` | 163.36 mW (40.0 mW), +0.134 ns, +0.093 ns; `SIGNOFF PASS lerma_fec-eco: 31 passed` | runs/2026-12-23-release-build.rst, section 6; runs/2026-12-24-lowpower.rst, section 3 |
| 1.1     | `13a434d` | low-power | 21.31 mW, +0.877 ns, +0.061 ns; `SIGNOFF PASS turbo_engine-lowpower: 29 passed` (release bars, release run of `13a434d`) | 100.53 mW (15.31 mW), +0.130 ns, +0.083 ns; `SIGNOFF PASS lerma_fec-lowpower: 31 passed` (release bars, release run of `13a434d`) | runs/2026-12-24-lowpower.rst, sections 2, 8 and 9 |

The targets of the low-power design are 26.0 mW for the partition and
147.0 mW for the top. The rebuild of release 1.0's partitions on 2026-12-24
in the same build folder gave `SIGNOFF PASS turbo_engine-base: 30 passed` and
`SIGNOFF PASS turbo_engine-eco: 31 passed` with the release bars, every
figure within the record check of `runs/signoff.csv` (30.976 mW, as in 1.0).
The 1.0 top was rebuilt only to its route stage.

Release 1.0's figures below come from its release run unless a record says
otherwise. Its `make signoff` ran in a clean clone: it started from an empty
build folder at commit `da13eb4`, built both designs at both levels, and was
resumed at the later commits, whose changes reach no layout stage, so it
found every stage up to date by its content key
(runs/2026-12-23-release-build.rst, sections 5 to 8). One uninterrupted
`make signoff` from an empty build folder at `77f8164` itself was not made.
On this kind of machine the whole 1.0 build takes about 6 hours of layout
(partition 50 min with its ECO, top 70 min to its route stage, then 86, 74,
69 and 31 min for its four ECO rounds) and about an hour of sign-off runs
and checks. `make signoff` resumes at the first stage whose inputs' content
changed, so a change that reaches no layout stage reruns only the sign-off
runs and checks.

| Level and design          | Sign-off verdict                                  | Setup, slow | Hold, worst | Record |
|---------------------------|---------------------------------------------------|-------------|-------------|--------|
| `turbo_engine`, frozen    | `SIGNOFF PASS turbo_engine-base: 30 passed`       | +0.722 ns   | +0.050 ns   | runs/2026-12-23-release-build.rst, section 6 |
| `turbo_engine`, ECO       | `SIGNOFF PASS turbo_engine-eco: 31 passed`        | +0.720 ns   | +0.066 ns   | runs/2026-12-23-release-build.rst, section 6 |
| `lerma_fec`, frozen       | `SIGNOFF PASS lerma_fec-base: 31 passed`          | +0.134 ns   | +0.093 ns   | runs/2026-12-23-release-build.rst, section 6 |
| `lerma_fec`, ECO partition| `SIGNOFF PASS lerma_fec-eco: 31 passed`           | +0.134 ns   | +0.093 ns   | runs/2026-12-23-release-build.rst, section 6 |

Each count includes the check `record` (every figure against
`runs/signoff.csv`), which was not applicable in the runs of the closure
records, so those read one less (29, 30, 30 and 30) with the same figures.
The verdict lines and the partition's frozen run in full are in
runs/2026-12-23-release-signoff.txt.

- The top is routed by its flow (global route 0 overflow, detailed route 0
  violations) and then repaired on the routed database in four ECO rounds
  (`make lerma_fec-eco4`), each on an extraction made as sign-off makes it,
  judged at the incremental global route and followed by a whole reroute
  with post-route diodes. The four rounds' sign-off runs read setup
  -0.689, +0.013, +0.213 and +0.134 ns; the second and third failed on slew,
  clock slew, one SRAM output's capacitance and one LVS short, which the
  fourth cleared.
- The partition ECO replaces 149 frozen cells by 262 and 11 repair cells,
  leaves 99.57% of the frozen instances unmoved (the project's own check)
  and the LEF equal to the frozen one. The top's LEF is the same for both
  designs.
- Own checks on the final databases pass for both designs: flat timing
  (setup +0.134 ns, hold +0.044 / +0.051 ns at the fast corner, clock
  offset at the engines -0.113 to +0.099 ns), scan shift of all 14 chains,
  and the four-state check on the final netlists.
- `make handoff` builds the views of both designs and levels.

## Frozen design

The frozen design is the flow of commit `377b112`: its `make signoff`
builds the databases that the closure records read (thread counts pinned).
The partition's database is that of commit `7929e30`'s flow, unchanged since.
The release build, started from an empty build folder (see Status), rebuilt
every database with equal results (runs/2026-12-23-release-build.rst).

After release 1.1 the frozen top is laid out by the low-power top's stages
with the frozen partition's views (`make lerma_fec-frozen`), because the
first ECO round of release 1.0's flow stopped on the netlist with the late
reset and that flow moved the released pins. Release 1.0's top stages and
its four ECO rounds (`make lerma_fec-eco` to `make lerma_fec-eco4`) ran at
`77f8164`; they stay in the tree, and no sign-off, hand-off or CI target
runs them.

RTL freeze is declared at commit `acdf8cc`: the partition's RTL is that of
`f7e64cc` and the top's that of `b567b9b`. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at the same
point: 3,554.88 x 3,231.12 um for the top and 1,671.84 x 1,114.56 um for
the partition.

Each measured figure in the following table that the release run measures
(sign-off and own checks) came out equal in it (runs/2026-12-23-release-build.rst,
sections 5 and 6); the Run column names the record that first measured it.

| Target                                   | Specification        | Measured                                   | Run                                          |
|------------------------------------------|----------------------|--------------------------------------------|----------------------------------------------|
| turbo_engine setup, slow, routed         | >= 0 at 9.708 ns     | +0.722 ns (sign-off)                       | runs/2026-12-22-turbo_engine-eco-physical.rst, section 1 |
| turbo_engine hold, slow and fast         | >= 0                 | +0.302 / +0.050 ns (sign-off)              | runs/2026-12-21-lerma_fec-spread-pins.rst, worst +0.050 again in runs/2026-12-22-lerma_fec-closure.rst |
| turbo_engine DRC, LVS, antenna, routing  | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| turbo_engine ECO: setup, hold           | >= 0                 | +0.720 / +0.066 ns (SIGNOFF PASS turbo_engine-eco) | runs/2026-12-22-turbo_engine-eco-physical.rst |
| turbo_engine ECO: unmoved instances      | >= 95%               | 99.57% (251,149 of 252,223), LEF equal      | runs/2026-12-22-turbo_engine-eco-physical.rst |
| lerma_fec setup, slow, routed            | >= 0 at 9.708 ns     | +0.134 ns, recovery met (sign-off of the final database) | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| lerma_fec hold, slow and fast            | >= 0                 | +0.093 ns worst (sign-off of the final database) | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| lerma_fec DRC, LVS, routing              | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| lerma_fec antenna, slew, capacitance     | no violation         | 0 antenna nets; slew, capacitance, fanout and clock slew met | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| lerma_fec routing                        | no overflow, no violation | global route 0 overflow, detailed route 0 violations | runs/2026-12-22-lerma_fec-closure.rst, section 6 |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                                     | bench `test=workload`                        |
| Load latency without contention          | <= 11 cycles         | 9                                          | bench `test=single`                          |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)             | `scripts/check_floorplan.py`                 |
| Partition utilization                    | 56%                  | 55.65% routed                              | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Channels between partitions              | <= 40 um, plain      | 39.84 um                                   | `scripts/check_floorplan.py`                 |
| Static IR drop, partition share          | <= 1.5%              | 0.059%                                     | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Static IR drop, top                      | <= 1.5%              | pass (sign-off `ir`, ideal supplies on the TopMetal2 pins) | runs/2026-12-22-lerma_fec-closure.rst, section 7 |
| Clock offset between levels              | within 0.7 ns        | -0.113 to +0.084 ns frozen, -0.099 to +0.099 ns ECO (flat timing of the final databases, slow) | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| Partition port paths inside             | 4.2 ns (5.208 ns outside) | met at the sign-off of the frozen, ECO and low-power partitions built with 5.208 ns (setup +0.682, +0.677, +0.649 ns) | runs/2026-12-25-core-reset.rst, section 4 |
| Flat timing, both levels                 | setup and hold >= 0  | pass, frozen and ECO: setup +0.134 ns, hold +0.044 / +0.051 ns | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| Scan chains shift                        | every chain          | partition: 2 chains, top: 12 chains, each on its final database, frozen and ECO | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| No unknown control output after reset    | four-state check     | pass on RTL and on the final netlists, frozen and ECO | runs/2026-12-23-lerma_fec-eco-rounds.rst, section 8 |
| Mutants, partition                       | 26 of 30, 14 of 20   | 28 of 30 (93.3%), control 18 of 20, frozen and ECO | runs/2026-12-23-release-build.rst, section 6 |
| Mutants, top                             | 26 of 30, 14 of 20   | 26 of 30, 20 of 20, frozen and ECO         | runs/2026-12-23-release-build.rst, section 6 |
| Coverage, lines and branches             | 90%                  | pass at both levels (sign-off `coverage`)  | runs/2026-12-22-lerma_fec-routing.rst        |
| Partition cells (specification estimate) | 18,000               | 20,971 logic cells, 22,797 in all          | `make size-report`, plan section 10          |
| Top cells (specification estimate)       | 14,000               | 24,838 (flow synthesis, buffers, ties and macros aside), 27,458 in all | `make size-report`, plan section 10 |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/algorithm.rst`), plan
  (`doc/plan.rst`), integration notes and the review record.
- Bit-exact reference model (`model/`) and the generated cases
  (`tests/cases/`).
- Full RTL of both levels, frozen at `acdf8cc`; the twelve testbench runs
  pass on it, and on its Yosys netlist from random starts. The top's mutant
  check passes (26 of 30, control 20 of 20).
- Constraints of both levels and modes, floorplan, power grid, scan stitching,
  placement, clock tree and detailed route of both levels (the top with no
  overflow and no routing, DRC or LVS violation), with the top's `ctrl_clk` root and
  engine clock pins balanced after the tree.
- The partition routed, with its hold ECO stage, GDS, abstract (LEF, Liberty
  per corner, each corner written in a session of its own) and a whole
  sign-off run that passes; the partition ECO and its sign-off run, which
  passes.
- Release 1.0's top sign-off, frozen and with the ECO partition (setup -0.689 ns on
  the first ECO round's database, +0.134 ns on the final one; slew, clock
  slew, capacitance and LVS), by three more ECO rounds on the routed
  database (`make lerma_fec-eco4`). The closure's RTL option (clock-gate
  enables computed a cycle earlier) was not needed.
- Own checks: four-state reset check (RTL and final netlists), scan shift
  through every chain, flat timing across both levels, floorplan and scan
  check; each fails on its spoiled input (`make checks-bad`).
- Hand-off views of the frozen design and of the ECO at both levels
  (`make handoff`).
- Low-power partition: clock gates on the window stack (patch in
  `lowpower/`), a tree of 8x and 4x buffers, no delay at the SRAM clock
  pins (plan section 13.2), power recovery after the tree; its whole
  sign-off run passes at 21.31 mW against the target of 26.0 mW, and its
  LEF equals the frozen one byte for byte.
- Low-power top (fourth build): a tree of 8x and 4x buffers from an entry
  buffer at `clk` through a trunk to the die's middle, registers clocked
  3.58 ns after the port (7.06 ns in 1.0), one repair stage on the routed
  database and a fix stage in rounds (limit and setup nets buffered beside
  their drivers). `SIGNOFF PASS lerma_fec-lowpower: 30 passed` (working
  bars): 100.53 mW, setup +0.130 ns, hold +0.083 ns, DRC and LVS clean.
  Flat timing (clock offset 0.202 to 0.316 ns), scan shift, the four-state
  check and the LEF check against the frozen top pass.
- Per-layer RC of the top's estimates fitted to sign-off's extraction of the
  frozen top: the low-power top's route stage reads setup +0.159 ns and hold
  +0.040 ns when extracted as sign-off extracts it (release 1.0's route
  stage: -2.014 ns).
- Hand-off SDC: one self-contained SDC per level, design and mode, with the
  port delays resolved against the built tree, and the partition budgets as
  the partition's SDC per mode (`make handoff`).
- Release 1.1 at `13a434d`: one uninterrupted `make signoff-lowpower`
  from an empty build folder in a clean clone passed every sign-off run
  and own check (runs/2026-12-24-lowpower.rst, section 9).
- Release 1.0 at `77f8164`: the clean-clone `make signoff` with the
  release bars, its results equal to the earlier build's, and `make
  handoff` in the same clone (runs/2026-12-23-release-build.rst).

- Table writes met by a core reset: the second entry, acknowledge and
  response are cleared by a late reset two cycles after the core's, so a
  table word is written whole with OKAY or not at all with SLVERR; the
  testbench step of run `core_reset` (128 writes met by `rst_n` zero to
  three edges after acceptance) fails on the RTL before the mend and passes
  on it (runs/2026-12-25-core-reset.rst, section 2).
- `scan_en` is timed in mode `shift` at both levels against its budget
  (worst end +18.53 ns at a clock gate's SCE pin in the frozen partition),
  and the partitions' engine ports carry 5.208 ns in their constraints,
  sign-off configuration and hand-off budgets, met at every partition's
  sign-off.
- CI runs coverage at both levels and the low-power bench at both levels.

- Clock slew at the typical corner: the fix stage gives register clock
  pins above 135 ps a leaf buffer of their own and register inputs near the
  hold target a delay cell; the low-power top then passes sign-off with
  129.45 ps (runs/2026-12-25-frozen-top.rst, sections 4 and 5).
- The frozen top is laid out by the low-power top's stages with the frozen
  partition's views and release 1.0's pin positions (`make
  lerma_fec-frozen`, record section 6), and the low-power LEF check
  against it passes (219 pins).
- The fix stage lists nets near a slew or capacitance limit in mode
  `shift` as well as `func`, so the `scan_en` fanout tree, constant in
  `func`, gets its buffers; the frozen and ECO tops then pass sign-off
  with the mended RTL and constraints, and the low-power top passes again
  (runs/2026-12-25-shift-limits.rst, sections 2 and 4).
- Antennas at the macros: every macro input of the top and every cell
  input that a macro drives has a diode beside it, and the GDS antenna
  check, which counts a diode or driver only from the metal that joins it,
  passes on every final GDS; the bank input that broke the rule
  (`u_bank_3.u_macro/A_ADDR[4]`, 248 against 200) has its diode and no
  marker (runs/2026-12-26-macro-diodes.rst, sections 2 and 4).
- Discarded beats: the discards bench fails on a write queue that pushes
  on `beat_go` or the write rule alone, a fault that every earlier test
  passed, and passes on the three RTL variants (record section 7).
- Fix stage at every corner and mode: hold ends are listed at the slow
  and fast corners in modes `func` and `shift`, and every register on a
  port path is kept within 90% of its sign-off bar of the mean clock
  arrival; a port register that needs a clock-slew buffer gets an 8x
  buffer beside its net's driver instead of a leaf buffer. The low-power
  top, which missed hold at the slow corner (-0.019 ns) and the
  port-register skew (0.625 ns against 0.5 ns at `u_out_arbiter.fr_valid`),
  passes sign-off: hold +0.061 ns, port skew 0.310 ns, `fr_valid` at
  +0.011 ns (runs/2026-12-26-fix-stage-corners.rst, sections 4 and 5).

Open:
- CI builds no layout, so no CI test can show an antenna fault of the
  design's GDS. CI runs the antenna check on its four small cases
  (`make antenna-cases`), and `make signoff` and `make signoff-lowpower`
  run it on every final GDS. The check marks a gate at the deck's Ant.b
  ratio of 200 and fails it above 220, since the deck's ratio, read from
  the GDS with no credit for a diode that a higher metal joins, lies
  somewhat above the LEF rule's; every gate that it marks is listed.
- The layouts of commit `57da456`, whose bank SRAM input `A_ADDR[4]` of
  `u_bank_3` broke the rule (248 on Metal3 against 200), were not built
  again here, so the new check was not seen to fail on them; it was seen
  to fail on its cases `long` and `diode_metal2`.
- The discards bench leaves these effects of a write queue that pushes on
  `beat_go` or the write rule alone unchecked: the bank requests that it
  makes on idle cycles (no run measures bank traffic without other
  contention), the queued second entry that it overwrites under bank
  contention (the decoders correct the few stale LLRs of the cases), the
  rewrite of a group start's beat that waits on a held half (run
  `full_region` sends the same data again), and where a disabled carrier's
  discarded beats would land.
- The extra bench counts in sign-off's coverage and mutant checks but not
  in its `bench` check, and not at a release, so the planted fault is
  caught by the discards bench run as an own test (`[[fault]]` with its
  command).
- No release was made of the commits after release 1.1. `make signoff`
  and `make signoff-lowpower` ran as one command each on the layouts of
  2026-12-26 (the tops' fix stages at `ff76560`), but resumed at their
  sign-off runs, every layout stage being up to date by its content key;
  no uninterrupted run of either from an empty build folder was made of
  these commits.
- The fix stage judges a leaf buffer only in its next round, and a
  register on a port path earlier than its bar is reported and left, since
  no buffer makes it earlier. Its port-register lists hold a few registers
  more than sign-off's (mode `func`: 107 of `clk` against 106, 94 of
  `ctrl_clk` against 92; mode `shift`: every register), so it is the
  stricter of the two. The shift period of 40 ns stands in the fix stage
  as well as in the top's SDC, and a change to one needs the other.
- The partitions' SRAM inputs have no diodes of their own. The frozen
  partition's hold ECO left a gate inside `u_sysext.u_macro` at 200.7 by
  the GDS check (Metal4 177.6 on its input), under the check's bar of 220
  but above the deck's 200; giving the partition's SRAM inputs diodes
  changes its views and so every top.
- A fix-stage reroute of a gated clock branch can lengthen that net and
  raise its other pins' slew: on the frozen top, one crossbar branch's
  wire grew from 597 to 1,309 um (369 um of it on Metal2) and its pins
  rose from under 135 ps to 247.1 ps, which the next round mended with a
  leaf buffer. Why the incremental route came out so long was not found
  (runs/2026-12-25-shift-limits.rst, section 3).
- Releases 1.0 and 1.1 carry the table-write defect, and their sign-off
  modes did not time `scan_en`.
- `test_mode` is held by case analysis in both sign-off modes, as a static
  test control, so no sign-off mode times it.
- The top is timed against the engine's Liberty model, so only the flat
  timing run holds the top's side of an engine port path; nothing holds it
  to its 4.5 ns share alone.
- No testbench step checks the exception to the round-robin rule
  (Interface Specification, section 4.5: a write to `ENGINE_CTRL` that
  leaves the carrier whose turn it is without a decoder).
- The partition's sign-off in the release run reports `lock` as not
  applicable, because no folder of locked limits stood beside the clone
  then. `signoff lock` in the clone passed later, and the top's run
  passed `lock`.
- The locked limit of the low-power top and the job's text call the top's
  power figure its own cells and banks; sign-off counts each engine at its
  own run's power in it. The 147.0 mW target is judged on the figure as
  sign-off gives it.
- Low-power partition mutant 98 (the reset term of a window-stack entry's
  clock gate held at 1) changes no output, since no stack entry is read
  after reset before it is written, so no test can catch it.
- No uninterrupted `make signoff` from an empty build folder at the release
  commit itself: the release build was started at `da13eb4` and resumed at
  later commits that reach no layout stage (about 6 h 20 min of layout and
  1 h of sign-off runs and checks here).
- The partition's new bank-contention test in run `single` depends on cycle
  timing, and the bench does not check that the wait it aims at occurs.
- The third round's LVS short (between `_14568_` and `_16654_`, which no
  detailed route reported) went away with the fourth round's reroute, and
  its cause was not found.
- Each whole reroute of the top takes about 0.2 to 0.3 ns from the worst
  path that the incremental global route's view had met, so the repair
  carries that margin. The route stage's own gap (+0.102 ns at global
  route, -2.014 ns at sign-off) lies in the data path of single-drive gates,
  to which extraction gives 22% more load than the global route's estimate
  (runs/2026-12-23-release-build.rst, section 4).
- Release 1.0's clock skew between gated and ungated registers: 0.38 ns on
  average (7.055 against 6.673 ns, slow corner, `make
  lerma_fec-clock-groups`); its tree is not balanced further, and the hold
  repair absorbs it. The low-power top balances the two groups.
- Release 1.0's 7.06 ns clock tree costs the worst path 0.441 ns of setup
  at the slow corner under the 5% derate on the final database (flat
  timing, clock paths underated; plan section 6.3.1 gives 0.524 ns from the
  first round's database). The low-power top's tree is about 3.3 ns long.
- In the gate-level four-state check, `scan_out[0]` to `scan_out[7]` stay
  unknown after reset, since the engines' chains end on flops without a
  reset; the check leaves the scan outputs out in both modes.
- Partition mutants: 25 (`fetch_unpack.sv` line 84) is now caught by a
  test of bank contention in run `single`. Survivors 1, 12, 104 and 112
  reach no output from the top, and 96 changes only a block's time by one
  cycle, which the specification does not fix
  (runs/2026-12-23-turbo_engine-mutant-tests.rst). With the new test the
  partition's function runs catch 28 of 30, frozen and ECO, and the top's
  26 of 30, as before.
- The top is larger than the specification's estimate, and the die
  (3,554.88 x 3,231.12 um) is larger than the plan's 3,250 x 3,110 um,
  because the partition is and the corners beside the engines are 75 um.
- The cell counts of the locked limits (36,000 and 28,000) are twice the
  specification's estimates (18,000 and 14,000); the project reports both.

## Tools

The project needs the machine's sign-off command `signoff`, OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout, OpenSTA, GNU make and Python 3 with NumPy, and the
IHP SG13G2 kit in `$PDK_ROOT`.

## Use

| Command              | What it does                                                              |
|----------------------|---------------------------------------------------------------------------|
| `make ci`            | The test command: model self-checks, four-state check, the antenna check's cases, the discards bench on the three RTL variants, `signoff` on the RTL and bench with coverage and mutants at both levels and the top's planted fault, the bench of the ECO and low-power RTL at both levels, the partition's flow through the clock tree with its checks, and `signoff --early` on both levels |
| `make bench`         | The twelve testbench runs under Verilator                                  |
| `make discards-bench`, `make bench-discards` | The discards bench (the locked testbench with the patch `tests/bench/ingest_discards.patch`), and its run `ingest_errors` on the frozen, ECO and low-power RTL |
| `make cases`         | Regenerates the test cases from the reference model                      |
| `make lerma_fec-place` | Both levels from RTL through placement                                 |
| `make turbo_engine-final` | The partition to its routed database and GDS                          |
| `make signoff`       | Both designs, frozen and ECO, at both levels from RTL to GDS (the top through `make lerma_fec-frozen`, the partition ECO on the frozen routed partition), the sign-off command on each level of each design with the release bars (`SIGNOFF_BARS=` for the working bars), then the antenna check of the four final GDS files and the scan-shift, flat-timing and four-state checks of both designs |
| `make signoff-frozen` | The same for the frozen design alone |
| `make lerma_fec-frozen` | The frozen top from synthesis through the low-power top's stages with the frozen partition's views and the settings of `flow/lerma_fec/frozen`: released pin positions, the low-power clock tree, route, the repair stage and the fix stage on the routed database (variants `frozen`, `frozen_repair`, `frozen_fix`) |
| `make lerma_fec-eco` | Release 1.0's first repair round on its routed top (ran at `77f8164`; no sign-off or hand-off target runs it now): registers on upper tree nets moved to a leaf, hold delay cells on setup-critical paths bypassed, limits, setup and hold repaired on an extraction like sign-off's, every signal wire routed again, post-route diodes routed in a session of their own |
| `make lerma_fec-eco2` to `make lerma_fec-eco4` | Release 1.0's second to fourth rounds (ran at `77f8164`): SRAM outputs and long wires buffered, far clock pins given a buffer, setup repaired with a margin for the reroute, each judged at the incremental global route before a whole reroute; the fourth round's database is the top's final one |
| `make eco-rtl`, `make bench-eco` | The extrinsic-scaling ECO's RTL (frozen RTL with the patch in `eco/`) and its testbench runs |
| `make turbo_engine-eco` | The partition ECO on the frozen routed partition, with its LEF and unmoved-instance checks |
| `make signoff-eco`   | The sign-off command on the ECO partition and on the frozen top with the ECO partition (variant `scale`), then flat timing, the four-state check and scan shift of the ECO design |
| `make flat-timing-eco` | Flat timing of the ECO design, from both levels' ECO sign-off runs |
| `make size-report`   | Cells of each unit at both levels                                          |
| `make handoff`       | Hand-off views of the frozen, ECO and low-power designs (database, GDS, LEF, Liberty per corner, netlist, SPEF, one self-contained SDC per mode, the partition budgets as an SDC per mode) in `build/handoff/frozen`, `build/handoff/eco` and `build/handoff/lowpower` |
| `make scan-shift`, `make flat-timing`, `make xcheck-final`, `make checks-bad` | The project's own scan, flat-timing and gate-level four-state checks of the frozen design, and their spoiled inputs |
| `make antenna`, `make antenna-eco`, `make antenna-lowpower` | The kit's antenna deck on both levels' final GDS of each design, with a diode or driver counted only from the metal that joins it to the gate (`scripts/antenna_check.py`, about half an hour for each top) |
| `make antenna-cases` | Four small layouts that the antenna check must pass or fail (`tests/antenna`) |
| `make turbo_engine-eco-unmoved-bad` | The unmoved-instance check on a spoiled copy, which must fail |
| `make lerma_fec-clock-target`, `make lerma_fec-clock-groups` | Clock arrival at the engines' pins against their target, and at the top's gated and ungated registers |
| `make lowpower-rtl`, `make bench-lowpower` | The low-power RTL (the ECO RTL with the clock-gate patch of `lowpower/`) and its twelve testbench runs |
| `make turbo_engine-lowpower` | The low-power partition from synthesis to its hold ECO and views |
| `make lerma_fec-lowpower` | The low-power top from synthesis through its route stage, its repair stage on the routed database and its fix stage (in rounds, a buffer on each net near a slew or capacitance limit or on a path near the setup target, a leaf buffer for register clock pins near the typical-corner clock slew limit, or for a port register a buffer beside its net's driver, a delay cell on each register input near the hold target at either corner in either mode, then antenna diodes) |
| `make signoff-lowpower` | The low-power design at both levels, the sign-off command on each level with the release bars, then scan shift, flat timing, the four-state check, the outline and pin check against the frozen LEFs and the antenna check of both GDS files |
| `make lerma_fec-lowpower-fit-rc` | Fits the per-layer RC of the global route's estimates to sign-off's extraction of the frozen top's routed database (writes `flow/lerma_fec/lowpower/fitted_rc.tcl`) |
| `make turbo_engine-lowpower-pins`, `make lerma_fec-lowpower-pins` | Write the frozen levels' pin positions as place_pin commands (`flow/*/lowpower/pin_positions.tcl`) |
| `make lowpower-lef-check`, `make lowpower-lef-check-bad` | The low-power LEFs against the frozen ones, and the check on a LEF with a moved pin, which must fail |

`.ci/run` calls `make ci`.

## Layout

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog: `common/` wrappers, `engine/` partition, `top/`  |
| `tb/`         | Self-checking top-level testbench                               |
| `model/`      | Bit-exact Python reference model and case generator             |
| `tests/`      | Generated cases, unit benches, four-state check, the discards bench's patch, planted faults |
| `constraints/`| SDC of both levels, modes `func` and `shift`                    |
| `flow/`       | Flow scripts by level and stage, Tcl library, make fragment     |
| `scripts/`    | Floorplan, scan, LEF pin, unmoved-instance and antenna checks, size report, layer RC fit, power groups, worst-path excerpts of a sign-off run |
| `lowpower/`   | Clock-gate patch of the low-power RTL                           |
| `signoff/`    | Sign-off configurations, locked limits, pending list            |
| `doc/`        | Specification, plan, integration notes, review record           |
| `runs/`       | Run table, run records, layout pictures, report excerpts        |
