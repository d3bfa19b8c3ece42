# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 at 1.0625 GHz with
nine SRAM macros.

![Floorplan](doc/images/boldo_rsel_floorplan.png)

The picture shows the floorplan of release 2.0's signed-off layout and is drawn from its DEF by
`make picture-floorplan`. Cells are coloured by the unit that holds them, the nine SRAMs stand in the
north row, the three M7 bands left free for the parent's buses are hatched, and the pins are on the
west, east and south edges. The routed wires are drawn in doc/images/boldo_rsel_routed.png.

**Status: release 2.0 signed off.** Release 2.0 is the low-power revision: release 1.1's function at
every port and register (`ID` 0x52534C02 included), with each SRAM's clock gated by its access, five
register groups gated by their load conditions, and most SLVT cells taken back to LVT after routing
([specification](doc/specification.rst), section Clocks and resets). It is a new netlist and layout on
release 1.0's floorplan, pins, pin order and outline, so the parent can take it in place of release 1.1.
Release 2.0 is commit 398711e. `make signoff SIGNOFF_FLAGS=--record` on a fresh clone of 42de029 with an
empty HOME gave `SIGNOFF PASS` (29 checks, frozen table and goals included) and every project check
passed; `signoff run signoff/boldo_rsel.toml --release` on that build from commit 398711e then gave
`SIGNOFF PASS` with 30 checks, lock and record included (run record [Release 2.0](runs/2026-12-24-release-2.0.rst)). The bench of
release 1.1 is frozen for this release. The SRAM power figures are estimates on the kit's abstract model.

Earlier releases are rebuilt from their commits by `make earlier-release RELEASE=1.0` (commit a14af58,
to its GDS and views) or `RELEASE=1.1` (release 1.1 is commit ad9005b; it is rebuilt from e614813, which
has its sources and the equivalence rules of its three proofs), each in a work tree under
`build/releases`. Both rebuilt byte for byte (run record Release 2.0, section Sign-off). Release 1.1's
routed netlist is now proved against its RTL by a chain of three complete proofs (run record
[Release 1.1](runs/2026-12-23-release-1.1.rst), section Equivalence). The repository carries no tag; the
releases are named by their commits. The RTL of release 1.0 was frozen for the outline and pins
([specification](doc/specification.rst), section RTL freeze), which release 2.0 keeps. The block is
hardened flat as one level, and flat timing across a hierarchy does not apply to it. The
[integration notes](doc/integration.rst) are written for the parent that places the block.

## Targets and results

Release 2.0 against its sign-off run (the record run of `make signoff` on a fresh clone of 42de029),
with release 1.1 (record run on a fresh clone of aaefc02, release run of ad9005b) beside it.

| Target | Limit | Release 2.0 | Release 1.1 |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 29 checks, frozen table and goals included; project checks pass | SIGNOFF PASS, 28 checks; project checks pass |
| Power | goal `power_mw` at most 56.0 mW on the workload at TT | 49.8 mW, 21.6 mW of it in the SRAMs (estimate) | 74.7 mW, 43.5 mW in the SRAMs |
| Leakage | goal `leakage_power_mw` at most 1.3058 mW (macros' 1.1601 mW plus 60% of release 1.1's cells) | 1.268 mW; cells 0.108 mW at TT (44.6% of release 1.1's), 0.922 mW at SS and 100 C (54.5%) | 1.403 mW; cells 0.243 mW, 1.693 mW |
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +12.0 ps (`func`, SS, a lane product); +791 ps in `shift` | +25.5 ps; +776 ps |
| Configuration clock | 1,882 ps, 2:1 synchronous | met; trees 5.0 ps apart at the crossing registers (SS, clock report) | met; 11.6 ps |
| Hold at FF | 8 ps hold uncertainty, both modes | +9.1 ps at FF, +30.8 ps at SS | +13.4 ps, +30.9 ps |
| Clock trees | clock pin slew at most 60 ps at TT | 35.5 ps (sign-off), 34.5 ps at an SRAM pin (clock report); skew 29.1 ps | 28.2 ps, 41.5 ps; 30.1 ps |
| Throughput | one decision per 1,120 cycles | 1,028 cycles per decision (bench `test=workload`) | 1,028 |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 96,245 cells synthesized, 106,813 placed | 95,728, 105,170 |
| Outline and pins | goal `die_area_um2` at most 36,532.1 um2; frozen ports, pins, pin order, outline | die 234.090 x 156.060 um, pins as release 1.0's (frozen check passes); 55.90% routed | the same; 55.51% |
| Scan | 16 chains within 10% | 16 chains of 914 to 915 flops, one lockup latch, shift simulation passes | 914 to 917 |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, bands free, the abstract's M7 open over them (view check) | the same |
| SLVT share | at most 35% of cells | 4.20% of 106,813 cells after Vt recovery | 18.87% of 105,170 |
| Static IR drop | 2% per rail | 0.59% (4.1 mV), supplies at the M9 pins | 1.14% |
| DRC, LVS | no marker beyond a stock block's | 0 violations (77 of 384 windows sampled); LVS clean | the same |
| Coverage | 90% of lines and branches | 98.1% of lines, 96.5% of branches | 98.1%, 96.6% |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Equivalence | routed netlist against the RTL | proved (the project's checker, exit 0) | proved in a chain of three proofs |
| Hand-off views | Liberty and abstract agree with the flat block | port slacks within 4.8 ps of the flat run at SS and FF; GDS matches the LEF | within 3.7 ps |

The release 2.0 runs are recorded in runs/ under Release 2.0, the earlier ones under Release 1.1,
Release 1.0, and ECO stage and the rebuilt layout.

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, KLayout for
the GDS, Verilator and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It runs two strands side by side. One runs the model's unit tests, the four-state reset simulation, the
lane's clock-gate bench, the SRAM clock-gate bench and its self-test, and the sign-off command's lock,
design, bench, coverage and mutation checks. The other runs synthesis and the layout flow through global
placement with the floorplan and slice checks, the equivalence check of the placed netlist against the
RTL, the early sign-off run on the placed layout, and then the route, the Vt recovery stage and fill with
the project's checks of the filled database (SLVT share, outline and utilisation, scan chains,
floorplan and slices again, the clock report and the scan shift simulation). CI took 12.3 minutes on a
clean clone of commit 07df2ec.

`make signoff` rebuilds everything from a clean checkout to the GDS, its pictures and the hand-off
views, rebuilds release 1.0 from its commit for the frozen table, runs the whole sign-off command
(`signoff run signoff/boldo_rsel.toml`, with `SIGNOFF_FLAGS=--record` or `--release`; 59 minutes on four
jobs in the record run of 42de029) and then every project check of the routed design: the routed checks,
the clock report at SS, TT and FF, the scan shift simulation and its self-test, the equivalence of the
routed netlist against the RTL, the four-state reset simulation, the lane's and the SRAMs' clock-gate
benches with their self-tests, the count of every clock gate's pulses on the workload with its
self-test, and the view check with its self-test. Only a `SIGNOFF PASS` of the command is signed off.
The project's checks cover what the command does not measure. Other targets: `make synth`,
`make place`, `make route`, `make eco` (the ECO stage on the routed database), `make vt-recovery`,
`make gds`, `make views` (LEF, Liberty at SS and FF, SDC), `make view-check`,
`make slice-check CHECK_DB=...`, `make margins` (slack by path class), `make eco-demo` (the ECO stage on
a damaged copy), `make power-breakdown POWER_RUN=...` (a sign-off run's power by class, unit, SRAM and
flavour), `make leakage-report` (the router's leakage at SS and TT), `make gate-candidates` (register
groups ranked by what a clock gate would save), `make gate-pulses-before` (SRAM accesses on release
1.1's RTL), `make earlier-release RELEASE=...`, `make frozen-pins` (the fixed pin list from release 1.0's
DEF), `make picture`, `make picture-final`, `make picture-floorplan`, `make pin-table` and `make cases`
(regenerates the bench's cases from the model).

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
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy |
| `flow/` | one layout script per stage, the GDS merge and the pictures |
| `checks/` | the project's checks of the placed and routed database, the clock report, the slice check, the view check and the power analysis |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesised design has 96,245 cells against the planned 52,000, with two lanes of about
  22,600 cells each. ``LANES`` = 2 is the nearer of the two choices that meet the throughput target
  (run record [First synthesis and the choice of LANES](runs/2026-12-22-first-synthesis.rst)).
  Placement and routing add clock, hold and scan buffers, to 106,813 placed cells.
- The SRAMs have typical timing views and a power model that charges every clock edge, so the SRAM
  gates' saving (21.9 mW), hold at the SRAM inputs and the macros' SS leakage are estimates. The static
  drop is taken with ideal supplies at the block's M9 pins, and the drop in the parent's bumps and package
  adds to it.
- Setup at SS meets by 12.0 ps and hold at FF by 9.1 ps. The Vt recovery stage spends setup slack down to
  the flow's 5 ps margin, and its LVT to RVT step kept no swap on this layout. 34 register groups that
  would save about 1 mW between them are not gated.
- The sign-off run samples the DRC deck on 77 of the die's 384 windows, and its RTL check rests 1,623
  of 44,496 compare points on random cycles; the project's equivalence proof of the routed netlist against
  the RTL is complete.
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
