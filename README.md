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

**Status: signed off, release 1.0.** Release 1.0 is commit a14af58 (tag `v1.0`). `make signoff` from a
fresh clone of it and the release run (`signoff run --release`) both passed, with the same netlist, DEF
and GDS as the run below (run record Release 1.0 in runs/). Later commits change documents and records
only. The RTL is frozen ([specification](doc/specification.rst), section RTL
freeze). The layout of commit bb4d286, whose routed database passes through the ECO stage before fill,
passed the whole sign-off run in both modes at SS, TT and FF (`SIGNOFF PASS`, 28 checks, no item
pending), and all project checks passed on it. The block is hardened flat as one level, and flat timing
across a hierarchy does not apply to it. The [integration notes](doc/integration.rst) are written for
the parent that places the block.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 28 checks passed, every project check passed | full sign-off run, bb4d286 |
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +32.7 ps (`func`, SS); +776 ps in `shift` | full sign-off run, bb4d286 |
| Configuration clock | 1,882 ps, 2:1 synchronous | met in the same run; trees 11.8 ps apart at the crossing registers (SS) | full sign-off run, bb4d286; clock report |
| Hold at FF | 8 ps hold uncertainty, both modes | hold slack +8.0 ps at FF (an SRAM data input, estimate), +29.8 ps at SS | full sign-off run, bb4d286 |
| Clock trees | clock pin slew at most 60 ps at TT | 28.2 ps (sign-off), 41.5 ps at an SRAM pin (clock report); skew 30.1 ps | full sign-off run, bb4d286; `make clock-report` |
| Throughput | one decision per 1,120 cycles | 1,028 cycles per decision | bench `test=workload`, same run |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 95,567 synthesized cells (`LANES` = 2), 104,936 placed | same run |
| Outline (RTL freeze) | goal `die_area_um2` at most 36,532.1 um2, 1.5:1 at 53% starting utilisation | die 234.090 x 156.060 um (36,532.1 um2), core 231.930 x 153.360 um, 53.15% at the start, 55.46% routed | same run; `make routed-checks`, bb4d286 |
| Scan | 16 chains within 10% | 16 chains of 914 to 915 flops, one lockup latch, shift simulation passes | `make routed-checks scan-sim`, bb4d286 |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, no M7 metal in the bands, the abstract's M7 open over them | `make routed-checks view-check`, bb4d286 |
| SLVT share | at most 35% of cells | 18.95% of 104,936 cells | `make vt-share`, bb4d286 |
| Static IR drop | 2% per rail | 1.14% (8.0 mV), supplies at the M9 pins | full sign-off run, bb4d286 |
| Power | none set | 74.7 mW on the workload at TT, 43.5 mW of it in the SRAMs (estimate) | full sign-off run, bb4d286 |
| DRC, LVS | no marker beyond a stock block's | 0 violations (77 of 384 windows sampled); LVS clean | full sign-off run, bb4d286 |
| Coverage | 90% of lines and branches | 97.9% of lines, 96.3% of branches | full sign-off run, bb4d286 |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), 100% of control | full sign-off run, bb4d286 |
| Hand-off views | Liberty and abstract agree with the flat block | port slacks within 3.5 ps of the flat run at SS and FF; GDS top cell matches the LEF | `make view-check`, bb4d286 |

The sign-off run of bb4d286, the ECO stage and the margins by path class are recorded in runs/, under
the title ECO stage and the rebuilt layout.

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, KLayout for
the GDS, Verilator and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's unit tests, the four-state reset simulation, the sign-off command's lock, design,
bench, coverage and mutation checks, synthesis and the layout flow through global placement with the
floorplan and slice checks, the equivalence check of the placed netlist against the RTL, the early
sign-off run on the placed layout, and then the route to the filled database with the project's checks
of it (SLVT share, outline and utilisation, scan chains, floorplan and slices again, the clock report
and the scan shift simulation).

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
  of 44,469 compare points on random cycles. The project's equivalence proof of the routed netlist
  against the RTL is complete.
- The SRAMs have typical timing views and estimated power only, so the worst hold slack (+8.0 ps at an
  SRAM data input) and 43.5 mW of the power are estimates. The static drop is taken with ideal supplies
  at the block's M9 pins, and the drop in the parent's bumps and package adds to it.
- Setup at SS meets by 32.7 ps only with SLVT cells from repair (18.95% of the cells). The predictor's and
  the RLS engine's multiplies limit it (run record
  [ECO stage and the rebuilt layout](runs/2026-12-23-eco-stage.rst), section Margins by class).
- The block is checked in R0 only, with one set of RC rules for every corner.
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset ([interface](doc/interface.rst), section
  Resets).
- Three mutants survive the mutation check (27 of 30). The lane's clock-gate enable is killed by the
  lane's unit bench, which the check cannot count, and the other two are out of reach by range
  arguments worked by hand, not proved (run record
  [Mutation check and the codebook's lane slots](runs/2026-12-23-mutants.rst)).
- The view check compares port slacks within 5 ps, and the written SDC view is not read back by any
  check ([integration notes](doc/integration.rst), section Views).
