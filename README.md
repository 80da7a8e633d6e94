# Lerma-FEC

Lerma-FEC is the turbo and convolutional channel decoder of a GEO-mobile
gateway chip. It takes soft bits of eight carriers from the demodulator,
deinterleaves them across frames in eight 1024 x 64 banks, decodes turbo
blocks of 1,024 bits in four copies of the hardened partition `turbo_engine`
(max-log-MAP, sliding window, six iterations) and convolutional bursts in a
16-state Viterbi decoder, and hands 32-bit decoded words to the framer. It is
built in IHP SG13G2 at 103 MHz, with 20 SRAMs, as the top level `lerma_fec`.

![lerma_fec routed](runs/lerma_fec_small.png)

Routed top `lerma_fec` (its final database, the ECO stage of the flow of
commit `0314c6b`): four
`turbo_engine` partitions (blue) around eight 1024 x 64 deinterleaver banks
(orange), with the top's cells (green) in the central band and the corners,
and the 40 um channel between the engines. Larger pictures of both levels are
`runs/lerma_fec_routed.png` and `runs/turbo_engine_routed.png`.

## Status

The design is **not signed off at the top**, and no frozen design or
release is declared yet. Figures below come from runs of this session's
commits, each named with its record.

- The partition `turbo_engine` passes its whole sign-off run
  (`SIGNOFF PASS turbo_engine-base: 29 passed`), on its database rebuilt
  from an empty build folder with the flow of commit `7929e30`: setup
  +0.722 ns, hold +0.050 ns, 22,797 cells (record
  runs/2026-12-22-turbo_engine-eco-physical.rst, section 1).
- The extrinsic-scaling ECO of the partition runs through (`make
  turbo_engine-eco`, flow of commit `b4f1483`): 149 frozen cells replaced by
  262, 11 repair cells, every signal wire routed again on the guides with
  0 violations, 99.57% of the frozen instances unmoved (the project's own
  check), the LEF equal to the frozen one, and its sign-off run passes
  (`SIGNOFF PASS turbo_engine-eco: 30 passed`, the `frozen` item included):
  setup +0.720 ns, hold +0.066 ns (same record, sections 3 and 4).
- The top `lerma_fec` was built through its route stage with the flow of
  commit `b4f1483`: global route with 0 overflow, detailed route with 0
  violations, 0 antenna nets. Its sign-off run ends in `SIGNOFF FAIL` on
  setup (-2.014 ns, 173 ends, func slow), recovery (-0.274 ns, 15 ends), hold
  (-0.031 ns, 1 end), 8 slew and 7 capacitance pins and one clock pin's slew
  (302.94 ps at the typical corner); routing, LVS, DRC, antennas, fanout,
  IR drop, equivalence and the gate-level bench pass (record
  runs/2026-12-22-lerma_fec-closure.rst, sections 6 and 7).
- The ECO stage on the routed top (`make lerma_fec-eco`) repairs these on
  an extraction made as sign-off makes it (setup -2.014 to +0.098 ns, hold
  +0.154 / +0.100 ns, after moving 6 registers from upper tree nets to a
  leaf and bypassing 31 hold delay cells on setup-critical paths), routes
  every signal wire again with 0 violations and leaves 0 antenna nets. Its
  database is the top's final one, and its sign-off run still ends in
  `SIGNOFF FAIL`: setup -0.689 ns at 66 ends (the whole reroute after the
  repair lost 0.79 ns on the worst path, a clock-gate enable behind 8.1 ns
  of logic), 6 slew pins and 3 SRAM output pins over their capacitance
  limit. Hold, recovery, clock slew, antennas, fanout, routing, LVS, DRC,
  IR drop, equivalence and the gate-level bench pass (record
  runs/2026-12-22-lerma_fec-closure.rst, sections 8 and 9).
- The top with the ECO partition (variant `scale`: the final top's
  database with the ECO partition's GDS and views) ends its sign-off run the
  same way (`SIGNOFF FAIL lerma_fec-eco`, setup -0.689 ns, 6 slew and 3
  capacitance pins; DRC and LVS of the merged GDS pass).

RTL freeze is declared at commit `acdf8cc`: the partition's RTL is that of
`f7e64cc` and the top's that of `b567b9b`. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at the same
point: 3,554.88 x 3,231.12 um for the top and 1,671.84 x 1,114.56 um for
the partition.

| Target                                   | Specification        | Measured                                   | Run                                          |
|------------------------------------------|----------------------|--------------------------------------------|----------------------------------------------|
| turbo_engine setup, slow, routed         | >= 0 at 9.708 ns     | +0.722 ns (sign-off)                       | runs/2026-12-22-turbo_engine-eco-physical.rst, section 1 |
| turbo_engine hold, slow and fast         | >= 0                 | +0.302 / +0.050 ns (sign-off)              | runs/2026-12-21-lerma_fec-spread-pins.rst, worst +0.050 again in runs/2026-12-22-lerma_fec-closure.rst |
| turbo_engine DRC, LVS, antenna, routing  | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| turbo_engine ECO: setup, hold           | >= 0                 | +0.720 / +0.066 ns (SIGNOFF PASS turbo_engine-eco) | runs/2026-12-22-turbo_engine-eco-physical.rst |
| turbo_engine ECO: unmoved instances      | >= 95%               | 99.57% (251,149 of 252,223), LEF equal      | runs/2026-12-22-turbo_engine-eco-physical.rst |
| lerma_fec setup, slow, routed            | >= 0 at 9.708 ns     | -0.689 ns, 66 ends; recovery met (sign-off of the final database, open) | runs/2026-12-22-lerma_fec-closure.rst, section 9 |
| lerma_fec hold, slow and fast            | >= 0                 | met / met (sign-off of the final database) | runs/2026-12-22-lerma_fec-closure.rst, section 9 |
| lerma_fec DRC, LVS, routing              | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-22-lerma_fec-closure.rst, section 9 |
| lerma_fec antenna, slew, capacitance     | no violation         | 0 antenna nets, 0 fanout, clock slew met; 6 slew and 3 capacitance pins (open) | runs/2026-12-22-lerma_fec-closure.rst, section 9 |
| lerma_fec routing                        | no overflow, no violation | global route 0 overflow, detailed route 0 violations | runs/2026-12-22-lerma_fec-closure.rst, section 6 |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                                     | bench `test=workload`                        |
| Load latency without contention          | <= 11 cycles         | 9                                          | bench `test=single`                          |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)             | `scripts/check_floorplan.py`                 |
| Partition utilization                    | 56%                  | 55.65% routed                              | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Channels between partitions              | <= 40 um, plain      | 39.84 um                                   | `scripts/check_floorplan.py`                 |
| Static IR drop, partition share          | <= 1.5%              | 0.059%                                     | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Static IR drop, top                      | <= 1.5%              | pass (sign-off `ir`, ideal supplies on the TopMetal2 pins) | runs/2026-12-22-lerma_fec-closure.rst, section 7 |
| Clock offset between levels              | within 0.7 ns        | -0.133 to +0.084 ns (flat timing of the final databases, slow) | runs/2026-12-22-lerma_fec-closure.rst, section 10 |
| Flat timing, both levels                 | setup and hold >= 0  | fails inside the top as sign-off does (setup -0.690 ns, hold met), frozen and ECO alike; every path across an engine boundary passes | runs/2026-12-22-lerma_fec-closure.rst, section 10 |
| Scan chains shift                        | every chain          | partition: 2 chains, top: 12 chains, each on its final database | runs/2026-12-22-lerma_fec-closure.rst, section 10 |
| Mutants, partition                       | 26 of 30, 14 of 20   | 90%, control 90%                           | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Mutants, top                             | 26 of 30, 14 of 20   | 26 of 30, 20 of 20                         | runs/2026-12-22-lerma_fec-routing.rst        |
| Coverage, lines and branches             | 90%                  | pass at both levels (sign-off `coverage`)  | runs/2026-12-22-lerma_fec-routing.rst        |
| Partition cells (specification estimate) | 18,000               | 20,971 logic cells, 22,797 in all          | `make size-report`, plan section 10          |
| Top cells (specification estimate)       | 14,000               | 24,810 (flow synthesis, buffers, ties and macros aside), 27,455 in all | `make size-report`, plan section 10 |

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
  sign-off run that passes.
- Own checks: four-state reset check, scan shift through every chain, flat
  timing across both levels, floorplan and scan check; each fails on its
  spoiled input.

Open:
- The top's sign-off (frozen and ECO): its final database misses setup (-0.689 ns, 66
  ends), 6 slew and 3 capacitance pins (see Status); `signoff/pending`
  lists each with its figure and cause. Next: a repair round on the rerouted
  database, and the worst clock-gate enables computed a cycle earlier in the
  RTL, as item 2 of the closure allows.
- Flat timing fails where sign-off does (-0.690 ns); the four-state check
  was not run on the final databases; no frozen commit is declared.
- The gap between the global route's timing and sign-off's: the route
  stage's repair read +0.102 ns where sign-off reads -2.014 ns on the same
  cells; its cause was not found (record, section 7).
- Clock skew between gated and ungated registers: 0.38 ns on average (7.055
  against 6.673 ns, slow corner, `make lerma_fec-clock-groups`); the tree is
  not balanced further, and the hold repair absorbs it.
- The top's 7.06 ns clock tree costs the worst path 0.524 ns of setup at
  the slow corner under the 5% derate (flat timing, clock paths underated;
  plan section 6.3.1); no shorter tree was built.
- The extrinsic-scaling ECO at the top fails sign-off and flat timing where
  the frozen top does; the top's hand-off views (`make handoff`) have
  not been run (the partition's hand-off of both designs was built); release
  1.0 is not declared.
- The mutant runs of the ECO RTL leave three survivors in the partition
  (`fetch_unpack.sv` lines 84 and 111, `siso.sv` line 314), within the bar;
  no test was added for them.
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
| `make ci`            | The test command: model self-checks, four-state check, `signoff` on the RTL and bench with mutants at both levels, the partition's flow through the clock tree with its checks, and `signoff --early` on both levels |
| `make bench`         | The twelve testbench runs under Verilator                                  |
| `make cases`         | Regenerates the test cases from the reference model                      |
| `make lerma_fec-place` | Both levels from RTL through placement                                 |
| `make turbo_engine-final` | The partition to its routed database and GDS                          |
| `make signoff`       | Both levels of the frozen design from RTL to GDS (the top through its ECO stage on the routed database), the sign-off command on each level, then the scan-shift and flat-timing checks |
| `make lerma_fec-eco` | The last repair on the routed top: registers on upper tree nets moved to a leaf, hold delay cells on setup-critical paths bypassed, limits, setup and hold repaired on an extraction like sign-off's, every signal wire routed again, post-route diodes routed in a session of their own |
| `make eco-rtl`, `make bench-eco` | The extrinsic-scaling ECO's RTL (frozen RTL with the patch in `eco/`) and its testbench runs |
| `make turbo_engine-eco` | The partition ECO on the frozen routed partition, with its LEF and unmoved-instance checks |
| `make signoff-eco`   | The sign-off command on the ECO partition and on the frozen top with the ECO partition (variant `scale`) |
| `make flat-timing-eco` | Flat timing of the ECO design, from both levels' ECO sign-off runs |
| `make size-report`   | Cells of each unit at both levels                                          |
| `make handoff`       | Hand-off views of the frozen design and of the ECO (database, GDS, LEF, Liberty per corner, netlist, SPEF, SDC, partition budgets) in `build/handoff/frozen` and `build/handoff/eco` |
| `make scan-shift`, `make flat-timing`, `make checks-bad` | The project's own scan and flat-timing checks, and their spoiled inputs |
| `make turbo_engine-eco-unmoved-bad` | The unmoved-instance check on a spoiled copy, which must fail |
| `make lerma_fec-clock-target`, `make lerma_fec-clock-groups` | Clock arrival at the engines' pins against their target, and at the top's gated and ungated registers |

`.ci/run` calls `make ci`.

## Layout

| Folder        | Contents                                                        |
|---------------|-----------------------------------------------------------------|
| `rtl/`        | SystemVerilog: `common/` wrappers, `engine/` partition, `top/`  |
| `tb/`         | Self-checking top-level testbench                               |
| `model/`      | Bit-exact Python reference model and case generator             |
| `tests/`      | Generated cases, unit benches, four-state check                 |
| `constraints/`| SDC of both levels, modes `func` and `shift`                    |
| `flow/`       | Flow scripts by level and stage, Tcl library, make fragment     |
| `scripts/`    | Floorplan and scan check                                        |
| `signoff/`    | Sign-off configurations, locked limits, pending list            |
| `doc/`        | Specification, plan, integration notes, review record           |
| `runs/`       | Run table, run records, layout pictures, report excerpts        |
