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
whole sign-off run (`SIGNOFF PASS`, 28 checks, record
runs/2026-12-21-lerma_fec-spread-pins.rst, section 5) on its database built
at commit `4c244b2`. The top `lerma_fec` is placed and clocked on that
partition. Its detailed route converged to no violation from a global route
with 31 overflow, but the flow's antenna repair after it stopped the stage
before it wrote the routed database (record
runs/2026-12-22-lerma_fec-routing.rst, section 3), so the top still has no
routed database, GDS or sign-off run. The detailed route stage now skips
that repair. Figures below come from the runs named in the table, made on
2026-12-21 and 2026-12-22: the partition's at commit `4c244b2`, the top's
at commits `4c244b2` to `73b2b5e`, and the top bench at `acdf8cc`.

RTL freeze is declared at commit `acdf8cc`: the partition's RTL is that of
`f7e64cc` and the top's that of `b567b9b`. Later RTL changes need a reason
from a report, a review or a failing test. The outline is fixed at the same
point: 3,554.88 x 3,231.12 um for the top and 1,671.84 x 1,114.56 um for
the partition.

| Target                                   | Specification        | Measured                                   | Run                                          |
|------------------------------------------|----------------------|--------------------------------------------|----------------------------------------------|
| turbo_engine setup, slow, routed         | >= 0 at 9.708 ns     | +0.722 ns (sign-off)                       | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| turbo_engine hold, slow and fast         | >= 0                 | +0.302 / +0.050 ns (sign-off)              | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| turbo_engine DRC, LVS, antenna, routing  | no marker            | pass (deck without the kit's extra rules)  | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| lerma_fec setup after the clock tree     | >= 0                 | no violation (mode `flow`, placement parasitics) | runs/2026-12-21-lerma_fec-spread-pins.rst |
| lerma_fec routing                        | no overflow, no violation | global route 31 overflow (west end of the north bank row); detailed route 0 violations, database lost in the antenna repair after it (open) | runs/2026-12-22-lerma_fec-routing.rst |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                                     | bench `test=workload`                        |
| Load latency without contention          | <= 11 cycles         | 9                                          | bench `test=single`                          |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)             | `scripts/check_floorplan.py`                 |
| Partition utilization                    | 56%                  | 55.65% routed                              | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Channels between partitions              | <= 40 um, plain      | 39.84 um                                   | `scripts/check_floorplan.py`                 |
| Static IR drop, partition share          | <= 1.5%              | 0.059%                                     | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Static IR drop, top share                | <= 1.5%              | not measured (top not signed off)          |                                              |
| Clock offset between levels              | within 0.7 ns        | +0.13 to +0.30 ns (flat timing, top on placement parasitics) | runs/2026-12-21-lerma_fec-spread-pins.rst |
| Flat timing, both levels                 | setup and hold >= 0  | fails: func slow setup -0.787 ns at 19 ends inside the top (top on placement parasitics); hold +0.023 ns fast | runs/2026-12-21-lerma_fec-spread-pins.rst |
| Scan chains shift                        | every chain          | partition: 2 chains pass on its final database; top: 12 chains pass on its clocked database | runs/2026-12-21-lerma_fec-spread-pins.rst |
| Mutants, partition                       | 26 of 30, 14 of 20   | 90%, control 90%                           | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Mutants, top                             | 26 of 30, 14 of 20   | 26 of 30, 20 of 20                         | runs/2026-12-22-lerma_fec-routing.rst        |
| Coverage, lines and branches             | 90%                  | top 99.87% / 99.49% (current RTL, `--only coverage`), partition pass | runs/2026-12-21-lerma_fec-spread-pins.rst |
| Partition cells (specification estimate) | 18,000               | 20,971 logic cells                         | runs/2026-12-21-lerma_fec-spread-pins.rst    |
| Top cells (specification estimate)       | 14,000               | 24,810 (flow synthesis, buffers, ties and macros aside) | `make lerma_fec-synth`          |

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
  placement and clock tree of both levels, with the top's `ctrl_clk` root and
  engine clock pins balanced after the tree.
- The partition routed, with its hold ECO stage, GDS, abstract (LEF, Liberty
  per corner, each corner written in a session of its own) and a whole
  sign-off run that passes.
- Own checks: four-state reset check, scan shift through every chain, flat
  timing across both levels, floorplan and scan check; each fails on its
  spoiled input.

Open (each in `signoff/pending` with its figure and cause):
- The top's routed database. Its global route ends at 31 overflow, one wire
  an edge, over the west end of the north bank row, and the detailed route
  is started from it with `-allow_congestion`, a written departure from the
  flow's rule of routing in detail only without overflow; the flow's repair
  after the global route is left out (its incremental route did not end).
  The detailed route then reached no violation in 97 minutes, but the
  flow's antenna repair after it failed to legalize one diode and the stage
  stopped without a database. The stage now skips that repair, so the 266
  antenna violations of that route are open until a stage of its own
  repairs them. Until the top is routed it has no GDS or sign-off run, and
  `levels` cannot pass.
- Flat timing on the current layouts (the partition's sign-off views, the
  top's clocked database with placement parasitics) fails in mode `func` at
  the slow corner by up to 0.787 ns at 19 ends inside the top (`ctrl_clk` to
  `clk` paths into `u_core_regs`, the enable of a bank's input clock gate).
  It has not been run on a routed top.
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
| `make signoff`       | Every level from RTL to GDS and the sign-off command on each level (the top has not reached its GDS yet) |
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
