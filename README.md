# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 at 1.0625 GHz with
nine SRAM macros.

![Routed layout](doc/images/boldo_rsel_routed.png)

The picture is the routed layout of the commit named in the table below, drawn from its DEF by
`make picture-readme` (the nine SRAMs in the north row, M6 wires in blue and M7 in red, the three M7
bands of the parent's buses shaded).

**Status: signed off at the RTL freeze.** The RTL is frozen (doc/specification.rst, section RTL
freeze). The frozen design, taken to a routed, filled GDS by the layout of commit a750116, passed the
whole sign-off run in both modes at SS, TT and FF (`SIGNOFF PASS`, 28 checks, no item
pending), and the release run (`signoff run --release`, 29 checks) passed as well. The block is hardened
flat as one level, so flat timing across a hierarchy does not apply to it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 28 checks passed; the same from a clean checkout by `make signoff` | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +32.7 ps (`func`, SS); +776 ps in `shift` | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Configuration clock | 1,882 ps, 2:1 synchronous | met in the same run; trees 12.3 ps apart at the crossing registers (SS) | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst); clock report |
| Hold at FF | 8 ps hold uncertainty, both modes | hold slack +12.2 ps at FF, +37.1 ps at SS | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Clock trees | clock pin slew at most 60 ps at TT | 28.2 ps (sign-off), 41.5 ps at an SRAM pin (clock report); skew 30.1 ps | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst); `make clock-report` |
| Throughput | one decision per 1,120 cycles | 1,028 cycles per decision | bench `test=workload`, same run |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 95,567 synthesized cells (`LANES` = 2), 106,475 placed | same run |
| Outline (RTL freeze) | 1.5:1 at 53% starting utilisation | die 234.090 x 156.060 um (36,532.1 um2), core 231.930 x 153.360 um, 53.15% | floorplan, a750116; goal `die_area_um2` met |
| Scan | 16 chains within 10% | 16 chains of 914 to 915 flops, one lockup latch, shift simulation passes | `make routed-checks scan-sim`, a750116 |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, no M7 metal in the bands | `make routed-checks`, a750116 |
| SLVT share | at most 35% of cells | 18.67% (19,881 of 106,475) | `make vt-share`, a750116 |
| Static IR drop | 2% per rail | 1.14% (8.0 mV), supplies at the M9 pins | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Power | none set | 74.7 mW on the workload at TT, 43.5 mW of it in the SRAMs | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| DRC, LVS | no marker beyond a stock block's | 0 violations (77 of 384 windows sampled); LVS clean | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Coverage | 90% of lines and branches | 97.9% of lines, 96.3% of branches | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |
| Mutants | 85% of 30, 70% of 20 control | 90% (27 of 30), 100% of control | full sign-off run, a750116 (runs/2026-12-23-first-full-layout.rst) |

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

`make signoff` rebuilds everything from a clean checkout to the GDS and its pictures, runs the whole
sign-off command (`signoff run signoff/boldo_rsel.toml`, about 45 minutes on four jobs) and then every
project check of the routed design: the routed checks, the clock report at SS, TT and FF, the scan shift
simulation and its self-test, the equivalence of the routed netlist against the RTL and the four-state
reset simulation. Only a `SIGNOFF PASS` of the command is signed off; the project's checks cover what the
command does not measure. Other targets: `make synth`, `make place`, `make route`, `make gds`,
`make views` (LEF, Liberty at SS and FF, SDC), `make picture`, `make picture-final`, `make cases`
(regenerates the bench's cases from the model).

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification, with each unit's section in `doc/units/` |
| `doc/interface.rst` | ports, registers, resets and everything seen at the ports |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/floorplan.rst` | floorplan, power grid and placement, with the sizes derived |
| `model/` | the bit-exact reference model and its tests |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, the reset check and the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy |
| `flow/` | one layout script per stage, the GDS merge and the pictures |
| `checks/` | the project's checks of the placed and routed database and the clock report |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesised design has 95,567 cells against the planned 52,000, with two lanes of about
  22,600 cells each. ``LANES`` = 2 is the nearer of the two choices that meet the throughput target
  (runs/2026-12-22-first-synthesis.rst). Placement and routing add clock, hold and scan buffers, to
  106,475 placed cells.
- The sign-off run samples the DRC deck on 77 of the die's 384 windows, and its RTL check rests 1,605
  of 44,469 compare points on random cycles; the routed netlist's own equivalence proof is complete.
- The SRAMs have typical timing views and estimated power only. The static drop is taken with ideal
  supplies at the block's M9 pins, so the parent's bumps and package come on top.
- Setup at SS meets by 32.7 ps only with SLVT cells from repair (18.7% of the cells). Without them the
  RLS engine's 24 x 20 multiplies missed by 16.9 ps at sign-off (runs/2026-12-23-first-full-layout.rst).
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset (doc/interface.rst, resets).
- Three mutants survive the bench: two dead saturation and encoder arms and a clock-gate enable that
  only saves power (runs/2026-12-23-mutants.rst).
