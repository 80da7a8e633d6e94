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

The design is **not signed off**. The partition is routed to GDS and its
whole sign-off run is open only on hold; the top is placed and clocked but
not routed. Figures below come from commit `e3a7315` (RTL of `5b2e946` for
the top, `f7e64cc` for the partition) and the runs named in the table, all
made on 2026-12-21. RTL freeze is not declared.

| Target                                   | Specification        | Measured                                   | Run                                          |
|------------------------------------------|----------------------|--------------------------------------------|----------------------------------------------|
| turbo_engine setup, slow, routed         | >= 0 at 9.708 ns     | +0.829 ns                                  | runs/2026-12-21-turbo_engine-route.rst       |
| turbo_engine hold, slow and fast         | >= 0                 | -0.150 / -0.113 ns routed (sign-off); +0.098 / +0.022 ns after the hold ECO (not yet signed off) | runs/2026-12-21-turbo_engine-signoff.rst, runs/2026-12-21-turbo_engine-eco-hold.rst |
| lerma_fec setup, slow, after clock tree  | >= 0 at 9.708 ns     | -3.33 ns (open)                            | runs/2026-12-21-lerma_fec-route.rst          |
| lerma_fec routing                        | no overflow          | global route 21,209 overflow, stopped      | runs/2026-12-21-lerma_fec-route.rst          |
| Block time, six iterations, all busy     | <= 16,000 cycles     | 13,819                                     | bench `test=workload`                        |
| Load latency without contention          | <= 11 cycles         | 9                                          | bench `test=single`                          |
| Partition aspect ratio                   | 1.5:1                | 1.5:1 (1,671.84 x 1,114.56 um)             | `scripts/check_floorplan.py`                 |
| Partition utilization                    | 56%                  | 55% routed                                 | runs/2026-12-21-turbo_engine-route.rst       |
| Channels between partitions              | <= 40 um, plain      | 39.8 um                                    | `scripts/check_floorplan.py`                 |
| Static IR drop, partition share          | <= 1.5%              | 0.06% VDD, 0.08% VSS (fed at every pin)    | sign-off `ir`, partition                     |
| Static IR drop, top share                | <= 1.5%              | not measured (top not routed)              |                                              |
| Clock offset between levels              | within 0.7 ns        | -0.10 to +0.17 ns (placement parasitics)   | `make flat-timing`                           |
| Scan chains shift                        | every chain          | 2 partition and 12 top chains pass         | `make scan-shift`                            |
| Mutants, partition                       | 26 of 30, 14 of 20   | 27 of 30, 18 of 20                         | `make ci`                                    |
| Mutants, top                             | 26 of 30, 14 of 20   | 25 of 30 (open), 19 of 20                  | `make ci`                                    |
| Coverage, lines and branches             | 90%                  | top 99.86% / 99.50%, partition 99.51% / 98.16% | sign-off `coverage`                      |
| Partition cells (specification estimate) | 18,000               | 20,971 (flow synthesis)                    | runs/2026-12-21-first-synthesis.rst          |
| Top cells (specification estimate)       | 14,000               | 26,732 (flow synthesis)                    | runs/2026-12-21-first-synthesis.rst          |

## Closed and open

Closed:
- Specification (`doc/interface.rst`, `doc/algorithm.rst`), plan
  (`doc/plan.rst`), integration notes and the review record.
- Bit-exact reference model (`model/`) and the generated cases
  (`tests/cases/`).
- Full RTL of both levels; the twelve testbench runs pass on it, and on its
  Yosys netlist from random starts.
- Constraints of both levels and modes, floorplan, power grid, scan stitching
  and placement of both levels, clock tree of both levels.
- The partition routed with no overflow, no router violation and no antenna
  violation, its GDS and its abstract (LEF, Liberty per corner).
- Own checks: four-state reset check, scan shift through every chain, flat
  timing across both levels, floorplan and scan check; each fails on its
  spoiled input.

Open (each in `signoff/pending` with its figure and cause):
- Partition hold at its input port registers and SRAM data pins: fixed by the
  scripted hold ECO on the routed database, which is not signed off yet.
- Top setup after the clock tree (-3.33 ns) and top global route, which did
  not converge over the bank rows and the central stripe; so no top GDS, no
  top sign-off run and no `levels` pass.
- The top's mutant bar (25 of 30 against 26).
- The partition's DRC deck had not finished when these figures were taken.
- The top is larger than the specification's estimate (first synthesis
  record), and the die is larger than the plan's 3,250 x 3,110 um because
  the partition is.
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
