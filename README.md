# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 at 1.0625 GHz with
nine SRAM macros.

![Placed layout](doc/images/boldo_rsel_placed.png)

The picture is the global placement of the commit named in the table below, drawn by `make picture`
(macros in the north row, the three M7 bands of the parent's buses shaded, the bit-slice
registers in their bands).

**Status: not signed off.** The design has reached global placement. Clock trees, routing, GDS and the
full sign-off run are the next work. The open items are listed at the end. The block is hardened flat
as one level, so flat timing across a hierarchy does not apply to it.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Core clock | 941 ps at SS with 5% OCV, 28 ps setup uncertainty | placed setup WNS -37.3 ps, TNS -5.5 ns (estimated wires, ideal clocks) | global placement, e5c7305 (runs/2026-12-23-placement-closure.rst) |
| Configuration clock | 1,882 ps, 2:1 synchronous | met at placement | global placement, e5c7305 (runs/2026-12-23-placement-closure.rst) |
| Hold at FF | 8 ps uncertainty | not reached (needs the clock tree) | none |
| Throughput | one decision per 1,120 cycles | 1,028 cycles per decision | bench `test=workload`, 1f950b4 |
| Planned size | about 52,000 cells | 95,567 cells (`LANES` = 2) | synthesis, e5c7305 |
| Outline | 1.5:1 at 53% starting utilisation | 234.09 x 156.06 um die, 53.15% at the floorplan | floorplan, e5c7305 |
| Scan | 16 chains within 10% | flops swapped to scan flops; chains not stitched yet | floorplan check, e5c7305 |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, bands blocked | floorplan check, e5c7305 |
| SLVT share | at most 35% of cells | 0% (synthesis uses LVT and RVT) | synthesis, e5c7305 |
| Static IR drop | 2% per rail | estimate only, worst 10% at hot spots with a flat activity | `make ir-estimate` on the first placement (runs/2026-12-22-first-placement.rst) |

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, Verilator
and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It runs the model's unit tests, the four-state reset simulation, the sign-off command's lock, design,
bench, coverage and mutation checks, synthesis and the layout flow through global placement with the
floorplan and slice checks, the equivalence check of the placed netlist against the RTL, and the early
sign-off run on the placed layout. Other targets: `make synth`, `make place`, `make picture`,
`make cases` (regenerates the bench's cases from the model), `make signoff` (the full sign-off run).

## Repository

| Path | Contents |
|---|---|
| `doc/specification.rst` | the specification, with each unit's section in `doc/units/` |
| `doc/interface.rst` | ports, registers, resets and everything seen at the ports |
| `doc/design_review.rst` | review findings and the tests that cover them |
| `doc/floorplan.rst` | floorplan, power grid and placement, with the sizes derived |
| `model/` | the bit-exact reference model and its tests |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches and the reset check |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy |
| `flow/`, `checks/` | one layout script per stage, and the floorplan and slice checks |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | the sign-off configuration and the locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesised design has 95,567 cells against the planned 52,000, with two lanes of about
  22,600 cells each. ``LANES`` = 2 is the nearer of the two choices that meet the throughput target
  (runs/2026-12-22-first-synthesis.rst).
- Placed setup meets the 5% margin at the default seed (-37.3 ps), but the placer's seed moves it by up
  to 80 ps: three of twelve seeds miss (-58 to -79 ps). The paths that have no room for wire are a
  16x12 multiply in the predictor, the Gram scaling's partial-product sum and the RLS error rounding.
- Static IR drop is only estimated, with a flat activity: the average is 0.65% but multiplier hot spots
  reach 10%. The workload's activity and the sign-off drop check come with the full sign-off run.
- Scan chains are not stitched, and the clock trees, repair, routing, GDS, hold at FF and the full
  sign-off run (``make signoff``) have not been run.
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset (doc/interface.rst, resets).
- Three mutants survive the bench: two dead saturation and encoder arms and a clock-gate enable that
  only saves power (runs/2026-12-23-mutants.rst).
