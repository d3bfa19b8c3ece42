# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 at 1.0625 GHz with
nine SRAM macros.

![Floorplan](doc/images/boldo_rsel_floorplan.png)

The picture shows the floorplan of the signed-off layout and is drawn from its DEF by
`make picture-floorplan`. Cells are coloured by the unit that holds them, the nine SRAMs stand in the
north row, the three M7 bands left free for the parent's buses are hatched, and the pins are on the
west, east and south edges. The routed wires are drawn in doc/images/boldo_rsel_routed.png.

**Status: release 1.1 signed off; release 2.0, the low-power revision, in progress.** Release 1.1 adds a
clear of each counter by a write to `DROP_COUNT`, `UE_COUNT` or `RESULT_COUNT`, and `ID` reads 0x52534C02
([interface](doc/interface.rst), sections Registers and Counter clear). It was made as an ECO on release
1.0's routed database, with its RTL, bench and model changes as patches applied to a copy. Those patches
are now merged: the RTL, model, bench and cases of this tree are release 1.1's, byte for byte, and the
bench is frozen for release 2.0. Release 1.1 is commit ad9005b, signed off with `--record` and
`--release` (run record [Release 1.1](runs/2026-12-23-release-1.1.rst)). Release 1.0 is commit a14af58
([Release 1.0](runs/2026-12-23-release-1.0.rst)). Each earlier release is rebuilt from its commit by
`make earlier-release RELEASE=1.0` or `RELEASE=1.1`, in a work tree under `build/releases`. Release 1.1
is rebuilt from commit e614813, which has release 1.1's sources and its equivalence rules in three proofs.
The repository carries no tag; the releases are named by their commits. The RTL of release 1.0 is frozen ([specification](doc/specification.rst), section RTL
freeze). The block is hardened flat as one level, and flat timing across a hierarchy does not apply to it.
The [integration notes](doc/integration.rst) are written for the parent that places the block.

## Targets and results

Release 1.1 against its sign-off run (`signoff/boldo_rsel_eco.toml`, the record run on a fresh clone of
aaefc02 and the release run of ad9005b), with release 1.0 (the sign-off run of bb4d286, which release 1.0
repeats byte for byte) beside it.

| Target | Limit | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 28 checks, frozen table and goals included; project checks pass | SIGNOFF PASS, 28 checks; project checks pass |
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +25.5 ps (`func`, SS, the new result counter); +776 ps in `shift` | +32.7 ps; +776 ps |
| Configuration clock | 1,882 ps, 2:1 synchronous | met; trees 11.6 ps apart at the crossing registers (SS, clock report) | met; 11.8 ps |
| Hold at FF | 8 ps hold uncertainty, both modes | +13.4 ps at FF (a scan input), +30.9 ps at SS | +8.0 ps (an SRAM data input, estimate), +29.8 ps |
| Clock trees | clock pin slew at most 60 ps at TT | 28.2 ps (sign-off), 41.5 ps at an SRAM pin (clock report); skew 30.1 ps | the same |
| Throughput | one decision per 1,120 cycles | 1,028 cycles per decision (bench `test=workload`) | 1,028 |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 95,728 cells in the patched netlist, 105,170 placed | 95,567, 104,936 |
| Outline (RTL freeze) | goal `die_area_um2` at most 36,532.1 um2, 1.5:1 at 53% starting utilisation | die 234.090 x 156.060 um, unchanged (frozen); 55.51% routed | the same outline; 55.46% |
| ECO size | goals from the trial ECO: at most 455 cells added, 197 removed, 1,064 nets rerouted | 413 added, 179 removed, 3 resized, 24 moved, 967 nets rerouted | \- |
| Scan | 16 chains within 10% | 16 chains of 914 to 917 flops, one lockup latch, shift simulation passes | 914 to 915 |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, bands free, the abstract's M7 open over them (view check) | the same |
| SLVT share | at most 35% of cells | 18.87% of 105,170 cells | 18.95% of 104,936 |
| Static IR drop | 2% per rail | 1.14% (8.0 mV), supplies at the M9 pins | 1.14% |
| Power | none set | 74.7 mW on the workload at TT, 43.5 mW of it in the SRAMs (estimate) | 74.7 mW |
| DRC, LVS | no marker beyond a stock block's | 0 violations (77 of 384 windows sampled); LVS clean | the same |
| Coverage | 90% of lines and branches | 98.1% of lines, 96.6% of branches | 97.9%, 96.3% |
| Mutants | 85% of 30, 70% of 20 control | 27 of 30, 20 of 20 | 27 of 30, 20 of 20 |
| Hand-off views | Liberty and abstract agree with the flat block | port slacks within 3.7 ps of the flat run at SS and FF; GDS matches the LEF | within 3.5 ps |

The release 1.1 runs are recorded in runs/, under the title Release 1.1; the release 1.0 runs under ECO
stage and the rebuilt layout, and Release 1.0.

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, KLayout for
the GDS, Verilator and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It runs two strands side by side. One runs the model's unit tests, the four-state reset simulation, the
lane's clock-gate bench, and the sign-off command's lock, design, bench, coverage and mutation checks. The other runs synthesis and
the layout flow through global placement with the floorplan and slice checks, the equivalence check of
the placed netlist against the RTL, the early sign-off run on the placed layout, and then the route to the
filled database with the project's checks of it (SLVT share, outline and utilisation, scan chains,
floorplan and slices again, the clock report and the scan shift simulation). CI took 17.8 minutes on a
clean clone of commit aaefc02.

`make signoff` rebuilds everything from a clean checkout to the GDS, its pictures and the hand-off
views, runs the whole sign-off command (`signoff run signoff/boldo_rsel.toml`, 82 minutes on four jobs
in the run of bb4d286) and then every project check of the routed design: the routed checks, the clock
report at SS, TT and FF, the scan shift simulation and its self-test, the equivalence of the routed
netlist against the RTL, the four-state reset simulation, the lane's clock-gate bench and its self-test,
and the view check with its self-test. Only a `SIGNOFF PASS` of the command is signed off. The project's
checks cover what the command does not measure. Other targets: `make synth`, `make place`, `make route`,
`make eco` (the ECO stage on the routed database), `make gds`, `make views` (LEF, Liberty at SS and FF,
SDC), `make view-check`, `make slice-check CHECK_DB=...`, `make margins` (slack by path class),
`make eco-demo` (the ECO stage on a damaged copy), `make picture`, `make picture-final`,
`make picture-floorplan`, `make pin-table` and `make cases` (regenerates the bench's cases from the
model).

`make hold-correlation HOLD_SIGNOFF_DIR=...` compares a sign-off run's hold slack with the ECO stage's.

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification, with each unit's section in `doc/units/` |
| `doc/interface.rst` | ports, registers, resets and everything seen at the ports |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/floorplan.rst` | floorplan, power grid, placement and the ECO stage, with the sizes derived |
| `doc/integration.rst` | integration notes for the parent: outline, pins, supplies, clocks, resets, scan, budgets and views |
| `doc/pin_map.rst` | the pin table, generated from the final DEF by `make pin-table` |
| `model/` | the bit-exact reference model and its tests |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, the reset check and the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy |
| `flow/` | one layout script per stage, the GDS merge and the pictures |
| `checks/` | the project's checks of the placed and routed database, the clock report, the slice check and the view check |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesised design has 95,567 cells against the planned 52,000, with two lanes of about
  22,600 cells each. ``LANES`` = 2 is the nearer of the two choices that meet the throughput target
  (run record [First synthesis and the choice of LANES](runs/2026-12-22-first-synthesis.rst)).
  Placement and routing add clock, hold and scan buffers, to 104,936 placed cells.
- The sign-off run samples the DRC deck on 77 of the die's 384 windows, and its RTL check rests 1,617
  of 44,469 compare points on random cycles (1,597 of 44,487 in release 1.1). For release 1.0 the
  project's equivalence proof of the routed netlist against the RTL is complete.
- Release 1.1's routed netlist is proved equal to its patched netlist, and the patched synthesis to the
  patched RTL, but the patched netlist against the patched RTL was left undecided by the equivalence
  checker (run record [Release 1.1](runs/2026-12-23-release-1.1.rst), section Equivalence). Sign-off's
  RTL check of the routed netlist against the patched RTL passed, partly on random cycles.
- The SRAMs have typical timing views and estimated power only, so hold slack at SRAM inputs (release
  1.0's worst, +8.0 ps) and 43.5 mW of the power are estimates. The static drop is taken with ideal supplies
  at the block's M9 pins, and the drop in the parent's bumps and package adds to it.
- Setup at SS meets by 32.7 ps in release 1.0 and 25.5 ps in release 1.1 (the new result counter's
  increment), with SLVT cells from repair (about 19% of the cells). Beyond the counter, the predictor's and
  the RLS engine's multiplies limit it (run record
  [ECO stage and the rebuilt layout](runs/2026-12-23-eco-stage.rst), section Margins by class).
- The block is checked in R0 only, with one set of RC rules for every corner.
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset ([interface](doc/interface.rst), section
  Resets).
- Release 1.1's bench places each reset at an exact edge, so the case in which the first edge after the
  reset pin changes may sample either value is not simulated, and a core reset just before a clear is
  tried at 4 offsets for two of the counters. One variant (the toggle not closed by the early reset) is
  not told apart from the design at the ports.
- Three mutants survive the mutation check (27 of 30). The lane's clock-gate enable is killed by the
  lane's unit bench, which the check cannot count, and the other two are out of reach by range
  arguments worked by hand, not proved (run record
  [Mutation check and the codebook's lane slots](runs/2026-12-23-mutants.rst)).
- The view check compares port slacks within 5 ps, and the written SDC view is not read back by any
  check ([integration notes](doc/integration.rst), section Views).
