# Lerma-FEC

Lerma-FEC is the turbo and convolutional channel decoder of a GEO-mobile
gateway chip. It takes soft bits of eight carriers from the demodulator,
deinterleaves them across frames in eight 1024 x 64 banks, decodes turbo
blocks of 1,024 bits in four copies of the hardened partition `turbo_engine`
(max-log-MAP, sliding window, six iterations) and convolutional bursts in a
16-state Viterbi decoder, and hands 32-bit decoded words to the framer. It is
built in IHP SG13G2 at 103 MHz, with 20 SRAMs, as the top level `lerma_fec`.

![turbo_engine routed](runs/turbo_engine_routed.png)

The picture shows the routed partition `turbo_engine`, with its three SRAMs
along the north edge and its pins on the south edge.

## Status

The design is **not signed off**. The partition `turbo_engine` passes its
whole sign-off run (`SIGNOFF PASS`, 29 checks, record
runs/2026-12-21-turbo_engine-signoff-pass.rst). The top `lerma_fec` is placed
and clocked with setup met, but its global route still overflows, so it has
no routed database, GDS or sign-off run. Figures below come from the runs
named in the table, all made on 2026-12-21: the partition's at commit
`f5bf40c` (partition RTL of `f7e64cc`), the top's at commit `38e007c` (top
RTL of `b567b9b`; its constraints then lacked the two reset-port exceptions
that commit `9a6d133` restored). RTL freeze is not declared.

| Target                                   | Specification        | Measured                                   | Run                                          |
|------------------------------------------|----------------------|--------------------------------------------|----------------------------------------------|
| turbo_engine setup, slow, routed         | >= 0 at 9.708 ns     | +0.730 ns (sign-off)                       | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| turbo_engine hold, slow and fast         | >= 0                 | +0.290 / +0.047 ns (sign-off)              | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| turbo_engine DRC, LVS, antenna, routing  | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| lerma_fec setup, slow, placed            | within 5% (-0.49 ns) | +0.60 ns (ideal clocks)                    | runs/2026-12-21-lerma_fec-corners.rst        |
| lerma_fec setup after the clock tree     | >= 0                 | no violation (mode `flow`, placement parasitics) | runs/2026-12-21-lerma_fec-corners.rst  |
| lerma_fec routing                        | no overflow          | global route 2,362 overflow at pass 15 (open) | runs/2026-12-21-lerma_fec-corners.rst     |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                                     | bench `test=workload`                        |
| Load latency without contention          | <= 11 cycles         | 9                                          | bench `test=single`                          |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)             | `scripts/check_floorplan.py`                 |
| Partition utilization                    | 56%                  | 55.7% routed                               | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| Channels between partitions              | <= 40 um, plain      | 39.8 um                                    | `scripts/check_floorplan.py`                 |
| Static IR drop, partition share          | <= 1.5%              | 0.056%                                     | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| Static IR drop, top share                | <= 1.5%              | not measured (top not routed)              |                                              |
| Clock offset between levels              | within 0.7 ns        | engine pins 0.06 ns early to 0.01 ns late after the balance (placement parasitics) | runs/2026-12-21-lerma_fec-corners.rst |
| Scan chains shift                        | every chain          | 2 partition and 12 top chains pass (earlier layout) | `make scan-shift`                   |
| Mutants, partition                       | 26 of 30, 14 of 20   | 90%, control 90%                           | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| Mutants, top                             | 26 of 30, 14 of 20   | 24 of 30 (open), 19 of 20                  | `make ci`                                    |
| Coverage, lines and branches             | 90%                  | top 99.86% / 99.50% (earlier RTL), partition pass | sign-off `coverage`                   |
| Partition cells (specification estimate) | 18,000               | 20,971 logic cells                         | runs/2026-12-21-turbo_engine-signoff-pass.rst |
| Top cells (specification estimate)       | 14,000               | 24,810 (flow synthesis, buffers, ties and macros aside) | `make lerma_fec-synth`          |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/algorithm.rst`), plan
  (`doc/plan.rst`), integration notes and the review record.
- Bit-exact reference model (`model/`) and the generated cases
  (`tests/cases/`).
- Full RTL of both levels; the twelve testbench runs pass on it, and on its
  Yosys netlist from random starts.
- Constraints of both levels and modes, floorplan, power grid, scan stitching,
  placement and clock tree of both levels, with the top's `ctrl_clk` root and
  engine clock pins balanced after the tree.
- The partition routed, with its hold ECO stage, GDS, abstract (LEF, Liberty
  per corner) and a whole sign-off run that passes.
- Own checks: four-state reset check, scan shift through every chain, flat
  timing across both levels, floorplan and scan check; each fails on its
  spoiled input.

Open (each in `signoff/pending` with its figure and cause):
- The top's global route, which still overflows (2,362 at pass 15) in the
  west corner column that carries the AXI write pins and at the engines' pin
  spans. The global router gives TopMetal1 over the engines no capacity
  although the partition's abstract no longer obstructs it. So the top has no
  detailed route, GDS or sign-off run, and `levels` cannot pass. A wider die
  for wider corners failed in the clock tree stage's legalization and was
  taken back.
- The top's mutant bar (24 of 30 against 26); each survivor is explained in
  `signoff/pending`.
- Flat timing and scan shift have not been run on the current layouts.
- The top is larger than the specification's estimate, and the die is larger
  than the plan's 3,250 x 3,110 um because the partition is.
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
| `make signoff`       | Every level from RTL to GDS and the sign-off command on each level (the top stops at global route today) |
| `make handoff`       | Hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) in `build/handoff/` |
| `make scan-shift`, `make flat-timing`, `make checks-bad` | The project's own scan and flat-timing checks, and their spoiled inputs |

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
