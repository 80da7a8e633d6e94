# Lerma-FEC

Lerma-FEC is the turbo and convolutional channel decoder of a GEO-mobile
gateway chip. It takes soft bits of eight carriers from the demodulator,
deinterleaves them across frames in eight 1024 x 64 banks, decodes turbo
blocks of 1,024 bits in four copies of the hardened partition `turbo_engine`
(max-log-MAP, sliding window, six iterations) and convolutional bursts in a
16-state Viterbi decoder, and hands 32-bit decoded words to the framer. It is
built in IHP SG13G2 at 103 MHz, with 20 SRAMs, as the top level `lerma_fec`.

![lerma_fec placed](runs/lerma_fec_placed.png)

## Status

Figures below come from commit `STATUS_COMMIT` and the runs named in the
table. The design is **not signed off**: the levels are placed (the partition
also has its clock tree), and routing, GDS and the whole sign-off run are open.

| Target                                   | Specification        | Measured                      | Run                                   |
|------------------------------------------|----------------------|-------------------------------|---------------------------------------|
| Main clock, slow corner                  | 9.708 ns (103 MHz)   | see below                     |                                       |
| turbo_engine setup slack, slow           | >= 0                 | +0.50 ns after clock tree     | flow, 4_cts, 2026-12-21               |
| lerma_fec setup slack, slow, placed      | >= 0                 | -0.15 ns (ingest path)        | flow, 3_place, 2026-12-21             |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                        | bench `test=workload`                 |
| Load latency without contention          | <= 11 cycles         | 9                             | bench `test=single`                   |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)| `scripts/check_floorplan.py`          |
| Partition utilization                    | 56%                  | 55.3% after clock tree        | `scripts/check_floorplan.py`          |
| Channels between partitions              | <= 40 um, plain      | 39.8 um                       | `scripts/check_floorplan.py`          |
| Static IR drop per rail                  | 1.5% + 1.5%          | not measured                  |                                       |
| Partition cells (spec estimate)          | 18,000               | 20,971 (flow synthesis)       | runs/2026-12-21-first-synthesis.rst   |
| Top cells (spec estimate)                | 14,000               | 26,732 (flow synthesis)       | runs/2026-12-21-first-synthesis.rst   |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/algorithm.rst`), plan
  (`doc/plan.rst`), integration notes and the review record.
- Bit-exact reference model (`model/`) and the generated cases
  (`tests/cases/`).
- Full RTL of both levels; the twelve testbench runs pass on it.
- Constraints of both levels and modes, floorplan, power grid, scan stitching
  and placement of both levels; clock tree of the partition.

Open (each is listed in `signoff/pending` with its figure once measured):
- Mutant and coverage bars of the testbench.
- Routing, GDS and the whole sign-off run at both levels.
- Top-level setup timing (-0.15 ns placed), the clock tree of the top, flat
  timing across both levels, scan-shift simulation.
- The top is larger than the specification's estimate (see the first
  synthesis record).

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
