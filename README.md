# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 with
nine SRAM macros, as two speed grades of one RTL: 1.0625 GHz and 1.2 GHz.

![Floorplan](doc/images/boldo_rsel_floorplan.png)

The picture shows the floorplan of release 3.1's 1.0625 GHz grade and is drawn from its DEF by
`make picture-floorplan`. Cells are coloured by the unit that holds them, the spare cells are black,
the nine SRAMs stand in the north row, the three M7 bands left free for the parent's buses are hatched,
and the pins are on the west, east and south edges. The routed wires of the two grades are drawn in
doc/images/boldo_rsel_routed.png and doc/images/boldo_rsel_1200mhz_routed.png (`make picture-readme`).

**Status: release 3.2 (commit a76a7fe) signed off at both speed grades; release 4.0 in progress.** Main's
RTL, model, cases and bench are now release 3.2's: the change below is in the RTL, `ID` reads 0x52534C03,
and `make change-mutants` runs its mutants on main's RTL. Release 3.2's change stage, patches and
configurations stay in its commit and are rebuilt by `make earlier-release RELEASE=3.2`. The figures below
are release 3.2's until release 4.0 is signed off. Release 3.2 changes the
function in metal only: a UE of the reserved coherence code 3 has no allowed candidate (its result beat
is its `ue_index` with every other field 0), and `ID` reads 0x52534C03
([interface](doc/interface.rst), section Release 3.2). Nothing else changes, latency and throughput
included. The change is a stage of its own on each grade's release 3.1 routed database (`make
metal-eco`): 22 spare gates wired in on the loaded values ahead of the registers' hold logic, with no
cell added, removed, moved or resized, and only the 64 and 61 changed nets routed again on M2 to M4. Its
sources were patches to release 3.1's, in release 3.2's commit. Release 3.2, commit a76a7fe, is the commit that records both configurations' figures
(`signoff/boldo_rsel_metal_eco.toml` and `signoff/boldo_rsel_1200mhz_metal_eco.toml`) in
runs/signoff.csv. `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of 2645d35 with an empty build
folder and an empty HOME rebuilt both grades' release 3.1 bases (byte-equal to release 3.1's), applied
the change and gave `SIGNOFF PASS` for each (29 checks, the frozen table of base layers, clock tree,
boundary and V5 to M9 and the goals of 0 cells changed and at most 70 nets rerouted included); every
project check of both changed databases and the three proofs that tie the routed netlist to the patched
RTL passed (run record [Release 3.2](runs/2026-12-24-release-3.2.rst)). The change's gates and wires are drawn in
doc/images/boldo_rsel_metal_eco_change.png and doc/images/boldo_rsel_1200mhz_metal_eco_change.png
(`make metal-eco-picture` in release 3.2's commit). `signoff run
signoff/GRADE_metal_eco.toml --release` from a76a7fe on that build then gave `SIGNOFF PASS` with 30
checks, lock, frozen, goals and record included, for each grade. The SRAM power figures are estimates on the kit's
abstract model.

Release 3.1 (commit 15f662d), the base, is release 3.0 with spare cells: 173 clusters of 17 RVT cells at
1.0625 GHz and 177 at 1.2 GHz, placed after scan stitching ([floorplan notes](doc/floorplan.rst),
section Spare cells), signed off at both grades with `--record` and `--release` (run record
[Release 3.1](runs/2026-12-24-release-3.1.rst)). The floorplan, pins, pin order and outline of every release since 1.0 are release 1.0's.

Earlier releases are rebuilt from their commits by `make earlier-release RELEASE=1.0` (commit a14af58,
to its GDS and views), `RELEASE=1.1` (release 1.1 is commit ad9005b; it is rebuilt from e614813, which
has its sources and the equivalence rules of its three proofs), `RELEASE=2.0` (commit 398711e, to its
GDS and views, rebuilt byte for byte), `RELEASE=3.0` (commit ae2bbe2, both grades to their GDS and
views, rebuilt byte for byte) `RELEASE=3.1` (commit 15f662d, both grades to their GDS and views, DEF and GDS rebuilt byte for byte) or `RELEASE=3.2` (commit a76a7fe, both grades' release 3.1 bases and the change in metal on each, to their GDS and views), each in a
work tree under `build/releases`. Release 1.1's routed netlist
is proved against its RTL by a chain of three complete proofs (run record
[Release 1.1](runs/2026-12-23-release-1.1.rst), section Equivalence). The repository carries no tag; the
releases are named by their commits. The RTL of release 1.0 was frozen for the outline and pins
([specification](doc/specification.rst), section RTL freeze), which every later release keeps. The
block is hardened flat as one level, and flat timing across a hierarchy does not apply to it. The
[integration notes](doc/integration.rst) are written for the parent that places the block, and give
each grade's clocks, views and figures.

## Targets and results

Each grade's release 3.2 configuration against its record run (`make signoff` on a fresh clone of
2645d35), with release 3.1 (record run on a fresh clone of fd9d8b3) beside them. The targets are the
same at both grades but for the clocks and the power goal.

| Target | Limit | 1.0625 GHz, `boldo_rsel_metal_eco` | 1.2 GHz, `boldo_rsel_1200mhz_metal_eco` | Release 3.1, 1.0625 / 1.2 GHz |
|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 29 checks, frozen table and goals included (30 with `--release`, record included); project checks and the three proofs pass | the same | SIGNOFF PASS, 29 checks each (30 with `--release`) |
| Metal only | `[frozen]` base layers, clock tree, boundary, V5 to M9; goals: 0 cells added, removed, moved, resized; at most 70 nets rerouted | frozen 14 of 14 items with 0 changes; 0 cells changed; 64 nets rerouted | 14 of 14; 0; 61 | (base) |
| Function | code 3 allows no candidate; `ID` 0x52534C03 | patched bench passes at 941 ps, change mutants 10 of 10 killed | patched bench passes at 833 ps | code 3 as code 0; `ID` 0x52534C02 |
| Core clock | 941 ps or 833 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +10.3 ps (`func`, SS) | +10.7 ps | +10.3 / +10.6 ps |
| Hold at FF | 8 ps hold uncertainty, both modes | +10.2 ps | +10.6 ps | +10.2 / +10.6 ps |
| Clock trees | skew at most 60 ps, clock pin slew at most 60 ps at TT | clock report at SS: `clk` skew 42.9 ps, `cfg_clk` 3.6 ps; clocks check passes | 49.5 ps, 4.4 ps | 42.9 / 49.6 ps, 3.6 / 4.3 ps |
| Power | goal `power_mw` at most 56.0 mW (1.0625 GHz) or 57.5 mW (1.2 GHz) on the workload at TT | 50.25 mW | 56.16 mW | 50.25 / 56.16 mW |
| Leakage | goal `leakage_power_mw` at most 1.3058 mW at 1.0625 GHz | 1.246 mW | 1.383 mW (no goal) | 1.246 / 1.383 mW |
| Spare cells | at least 32 two-input gates, 8 inverters and 4 buffers within 20 um of every control register | 22 of 2,941 taken; worst register 56, 14, 7 | 22 of 3,009; worst 64, 14, 7 | 2,941 / 3,009 cells; worst 56, 14, 7 / 64, 14, 8 |
| Throughput | one decision per 1,120 cycles (plan 1,060) | 1,028 cycles per decision (patched bench `test=workload` at 941 ps) | 1,028 at 833 ps | 1,028 |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 96,267 cells in the patched netlist, 109,321 placed | 96,714, 111,494 | 96,245 / 96,692 synthesized |
| Outline and pins | goal `die_area_um2` at most 36,532.1 um2; frozen ports, pins, pin order, outline | die 234.090 x 156.060 um, pins as release 1.0's; 56.95% | the same; 57.74% | the same |
| Scan | 16 chains within 10% | 16 chains of 914 to 915 flops, one lockup latch, shift simulation passes; spare flops in no chain | the same | the same |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, bands free, the abstract's M7 open over them (view check); the change's wires on M2 to M4, M5 and V4 where a changed net had M5 wire | the same | M2 to M7, bands free |
| SLVT share | at most 35% of cells | 3.51% (spares left out) | 13.25% | 3.51 / 13.25% |
| DRC, LVS | no marker beyond a stock block's | 0 violations (sampled windows); LVS clean | the same | the same |
| Coverage | 90% of lines and branches | 98.17% of lines, 96.61% of branches (patched bench) | the same | 98.1 / 96.5% |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | the same | the same |
| Equivalence | routed netlist against the RTL | three proofs to the patched RTL, exit 0 | the same | proved |
| Hand-off views | Liberty and abstract agree with the flat block | view check passes at SS and FF; GDS matches the LEF | the same | the same |

The release 3.2 runs are recorded in runs/ under Release 3.2, the earlier ones under Release 3.1,
Release 3.0, Release 2.0, Release 1.1, Release 1.0, and ECO stage and the rebuilt layout.

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, KLayout for
the GDS, Verilator and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It runs three strands side by side. One runs the model's unit tests, the four-state reset simulation,
the lane's clock-gate bench, the SRAM clock-gate bench and its self-test, the sign-off command's lock,
design, bench, coverage and mutation checks at the 1.0625 GHz grade and its lock, design and bench
checks at the 1.2 GHz grade. The second runs the 1.0625 GHz grade's synthesis and layout through global
placement with the floorplan and slice checks, the equivalence check of the placed netlist against the
RTL and the early sign-off run on the placed layout, and then the route, the Vt recovery stage and fill
with the project's checks of the filled database (SLVT share, outline and utilisation, scan chains,
spare count, floorplan and slices again, the clock report and the scan shift simulation). The third runs the 1.2 GHz
grade through global placement with the same checks, equivalence and early run. CI took 15 minutes on a clean clone of
commit a76a7fe with an empty HOME, beside two sign-off runs.

Every target builds and checks the grade that `GRADE` names (`boldo_rsel`, the default, or
`boldo_rsel_1200mhz`) in `build/GRADE`. `make signoff` rebuilds both grades side by side from a clean
checkout to the GDS, its pictures and the hand-off views, rebuilds release 1.0 from its commit for the
frozen table, runs the whole sign-off command on each (`signoff run signoff/GRADE.toml`, with
`SIGNOFF_FLAGS=--record` or `--release`; 72 minutes on three jobs a grade, both grades at once, in the
record run of fd9d8b3, about 100 minutes in all with the builds) and then every project check of each routed design: the routed checks with the spare count, the clock
report at SS, TT and FF, the scan shift simulation and its self-test, the spare count's self-test, the equivalence of the routed
netlist against the RTL, the four-state reset simulation, the lane's and the SRAMs' clock-gate benches
with their self-tests, the count of every clock gate's pulses on the workload with its self-test, the
view check with its self-test, the slice check on the final database and the slice stage's overflow
self-test. `make signoff-grade GRADE=...` runs one grade. Only a `SIGNOFF PASS` of the command is
signed off. The project's checks cover what the command does not measure. Other targets: `make synth`,
`make place`, `make route`, `make eco` (the ECO stage on the routed database), `make vt-recovery`,
`make gds`, `make views` (LEF, Liberty at SS and FF, SDC), `make view-check`,
`make slice-check CHECK_DB=...`, `make spare-count` (free spares near every control register), `make margins` (slack by path class), `make port-path PATH_TO=...` (the worst setup path to a port or pin, or every output's slack, with any constraints and extraction), `make endpoint-table CHECK_DB=...`
(failing endpoints by unit and path class at zero and placement wires), `make eco-demo` (the ECO stage
on a damaged copy), `make power-breakdown POWER_RUN=...` (a sign-off run's power by class, unit, SRAM
and flavour), `make leakage-report` (the router's leakage at SS and TT), `make gate-candidates`
(register groups ranked by what a clock gate would save), `make gate-pulses-before` (SRAM accesses on
release 1.1's RTL), `make earlier-release RELEASE=...`, `make change-mutants` (hand-written mutants of release 3.2's change on main's RTL) with `make change-mutants-selftest`, `make frozen-pins` (the fixed pin list from
release 1.0's DEF), `make picture`, `make picture-final`, `make picture-floorplan`, `make pin-table` and
`make cases` (regenerates the bench's cases from the model).

`make hold-correlation HOLD_SIGNOFF_DIR=...` compares a sign-off run's hold slack with the ECO stage's.

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification, with each unit's section in `doc/units/` |
| `doc/interface.rst` | ports, registers, resets and everything seen at the ports |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/floorplan.rst` | floorplan, power grid, placement, the clock trees with the SRAM gates, the ECO and Vt recovery stages, with the sizes derived |
| `doc/integration.rst` | integration notes for the parent: outline, pins, supplies, clocks, resets, scan, budgets and views |
| `doc/pin_map.rst` | the pin table, generated from the final DEF by `make pin-table` |
| `model/` | the bit-exact reference model and its tests |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, the reset check and the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy, both grades |
| `flow/` | one layout script per stage, the settings and the grades' settings (`flow/grades.tcl`), the GDS merge and the pictures |
| `checks/` | the project's checks of the placed and routed database, the clock report, the slice check, the view check and the power analysis |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | each grade's sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesised design has 96,245 cells (96,692 at 1.2 GHz) against the planned 52,000, with
  two lanes of about 22,600 cells each. ``LANES`` = 2 is the nearer of the two choices that meet the
  throughput target (run record [First synthesis and the choice of LANES](runs/2026-12-22-first-synthesis.rst)).
  Placement and routing add clock, hold and scan buffers and the spares, to 109,321 and 111,494 placed
  cells.
- The SRAMs have typical timing views and a power model that charges every clock edge, so the SRAM
  power, hold at the SRAM inputs and the macros' SS leakage are estimates. The static drop is taken with
  ideal supplies at the block's M9 pins, and the drop in the parent's bumps and package adds to it.
- In release 3.2 the 1.2 GHz grade meets setup at SS by 10.7 ps, the 1.0625 GHz grade by 10.3 ps, and hold at FF by
  10.6 and 10.2 ps. The Vt recovery stage spends setup slack down to the flow's 5 ps margin.
- The spare cells are about 2.7% of the placed cells, twice the plan's 1.3%, because the control units'
  registers spread over much of the die and the plan keeps a reserve for one change on top of the rule
  (floorplan notes, section Spare cells).
- The flow reads the 1.2 GHz grade's `scan_out[11]` at -3.4 ps in `func` mode, where sign-off's timing
  report gives +36.8 ps. With sign-off's own effective constraints and extraction the router's timer
  still reads -0.5 ps there, and it reads every output port of both grades 0 to 52 ps lower than
  sign-off's report, by a nearly fixed amount for each clock (`make port-path`; run record
  [Release 3.2](runs/2026-12-24-release-3.2.rst), note (a)). The difference was not traced inside the
  sign-off command. The scan outputs carry no function in `func` mode; the functional outputs keep
  +3.8 ps by the flow's reading.
- No pipeline stage was added for 1.2 GHz. The Gram rows', the predictor's and the lanes' products are
  the deepest stages at 833 ps (run record Release 3.0) and the first candidates if a faster grade is
  asked for. The lane slices hold 98 columns and use 92 to 93.
- 34 register groups that would save about 1 mW between them are not gated.
- The sign-off run samples the DRC deck on part of the die's windows, and its RTL check rests about
  1,620 of 44,496 compare points on random cycles; the project's equivalence proof of the routed netlist
  against the RTL is complete at both grades.
- The block is checked in R0 only, with one set of RC rules for every corner.
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset ([interface](doc/interface.rst), section
  Resets).
- The bench (release 1.1's, frozen) places each reset at an exact edge, so the case in which the first
  edge after the reset pin changes may sample either value is not simulated, and a core reset just
  before a clear is tried at 4 offsets for two of the counters. It cannot see a clock gate held open,
  which the gate benches and the pulse count cover.
- Three mutants survive the mutation check (27 of 30), as in the earlier releases. The lane's
  clock-gate enable is killed by the lane's unit bench, which the check cannot count, and the other two
  are out of reach by range arguments worked by hand, not proved (run record
  [Mutation check and the codebook's lane slots](runs/2026-12-23-mutants.rst)).
- The view check compares port slacks within 5 ps, and the written SDC view is not read back by any
  check ([integration notes](doc/integration.rst), section Views).
