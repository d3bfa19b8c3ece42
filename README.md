# boldo-rsel

boldo-rsel is an uplink rank and precoder selector with channel-aging prediction for a base-station
baseband. For every UE it takes the channel of 16 subbands, 4 receive antennas and 4 UE ports at the
last three SRS occasions, fits a second-order complex autoregressive predictor by RLS, predicts the
channel one SRS period ahead, and scores all 62 precoders of the NR four-port uplink codebook by
log2 det(I + W^H G W / sigma2) over four subband groups. It returns the chosen rank and TPMI with the
best capacity of each rank, one result per UE. The block is hardened flat on ASAP7 with nine SRAM
macros, as two speed grades of one RTL on release 1.0's outline (1.0625 GHz and 1.2 GHz) and a compact
derivative of the 1.0625 GHz grade in an outline 14.1% smaller.

![Compact part, routed](doc/images/boldo_rsel_compact_routed.png)

The picture shows the routed compact part (`boldo_rsel_compact`, 216.972 x 144.648 um) with its M6 and
M7 wires and the three M7 bands kept free for the parent's buses, drawn from its final DEF by `make
picture-readme GRADE=boldo_rsel_compact`. The floorplans, coloured by unit with the spares in black, are
doc/images/boldo_rsel_floorplan.png and doc/images/boldo_rsel_compact_floorplan.png (`make
picture-floorplan`), and the full-size grades' routed wires doc/images/boldo_rsel_routed.png and
doc/images/boldo_rsel_1200mhz_routed.png.

**Status: release 5.0 (commit d8bf97a) is the released part, signed off at all three configurations: `SIGNOFF PASS` with 29 checks in each record run and 30 in each release run, every project check passing ([run record Release 5.0](runs/2026-12-26-release-5.0.rst)). Release 4.1 is commit 63654b4 and release 4.0 commit 69b3520.**

Release 5.0 scores rank-deficient UEs at high SNR by the metric ([run record Release
5.0](runs/2026-12-26-release-5.0.rst)). Release 4.1 kept 24-bit Gram fields with a shift of up to 12
bits a group, so in Gs units the fields and the lanes' matrix rounded far above the identity, and the null
directions of a channel of rank 1 to 3 scored rounding as capacity: a rank-1 UE at `noise_var` 1 came out
at rank 2 with 25.00 bit/s/Hz where the metric gives rank 1 at 22.80. The fields, the lanes' matrix and the
elimination now carry 11 bits more, so the shift is 0 or 1 and the lanes' accuracy bound holds at both
([specification](doc/specification.rst), Predictor and Gram, section Scaling; Evaluator, section Metric).
Lane 0 stays a full lane and lane 1 is a pair lane that scores ranks 1 and 2 with one multiplier, which
keeps the lanes' area near release 4.1's ([design review](doc/design_review.rst), section Release 5.0
review), and each lane's 560-bit group register has a clock gate of its own. Ports, registers, `ID`,
latency (2,543 cycles from a UE's first beat to its result at `LANES` = 2) and throughput (1,028 cycles
per decision) are release 4.1's. In the layout, hold repair pads with the kit's hold buffers, and the spare
stage takes out clusters that later ones made redundant. The compact, which is bound by its placed
utilisation limit, repairs at the router's default price of area; these took it from 70.24% to 69.73% of
its core (run record Release 5.0, section The compact's margin).

Each configuration of release 5.0 was built and signed off with `--record` on a fresh clone of commit
3fae824 with an empty build folder and an empty HOME (`make earlier-release RELEASE=1.0`, synthesis, the
layout to GDS, pictures and views, then `make signoff-grade GRADE=... SIGNOFF_FLAGS=--record`): `SIGNOFF
PASS` with 29 checks for `boldo_rsel`, `boldo_rsel_1200mhz` and `boldo_rsel_compact`, frozen tables and
goals included, and every project check passing. The release runs, `make signoff-grade GRADE=...
SIGNOFF_FLAGS=--release` on each record run's build with an empty HOME, from commit 2ba5e46 for
`boldo_rsel` and from commit d8bf97a for the other two, rebuilt no layout and gave `SIGNOFF PASS` with 30
checks at all three configurations, with the record runs' layouts (DEF 8ee7c2c3, bc121320 and 3f2b2b6c)
and figures, and every project check passed again. Between 3fae824 and d8bf97a only documents, pictures
and runs/signoff.csv changed. CI passed on a clean clone of 832dc81 in 957 s with an empty HOME. The routed pictures are doc/images/boldo_rsel_routed.png,
doc/images/boldo_rsel_1200mhz_routed.png and the compact's above. Release 4.1's record and release runs
are in its run record.

Release 4.1 mended two faults of release 4.0 ([run record Release 4.1](runs/2026-12-25-release-4.1.rst)).
The scaled Gram saturated above about 33 dB per element, so each group of the Gram got its own
power-of-two shift, and the shift constraints held `scan_en` constant, so sign-off never timed its tree
([integration notes](doc/integration.rst), section Scan).

Release 4.0 has release 3.2's function in its RTL: a UE whose first beat carries the reserved coherence
code 3 has no allowed candidate (its result beat is its `ue_index` with every other field 0), and `ID`
reads 0x52534C03 in every configuration ([interface](doc/interface.rst), sections Release 3.2 and Release
4.0). Latency and throughput are release 3.1's. Main's RTL, model, cases and bench are release 3.2's
patched copies, and `make change-mutants` runs release 3.2's hand-written mutants on main's RTL (10 of 10
killed). Release 4.0 has three configurations:

| Configuration | Clocks (`clk`, `cfg_clk`) | Outline | Netlist |
|---|---|---|---|
| `boldo_rsel` | 941, 1,882 ps | release 1.0's, 234.090 x 156.060 um | its own synthesis |
| `boldo_rsel_1200mhz` | 833, 1,666 ps | release 1.0's | its own synthesis |
| `boldo_rsel_compact` | 941, 1,882 ps | 216.972 x 144.648 um (31,384.6 um2) | the 1.0625 GHz grade's, never synthesized on its own |

The full-size grades are rebuilt on all layers from the new RTL on release 1.0's outline, pins and pin
order. The compact part keeps the ports, their edges, layers and order, the bands in proportion, the
macro row, the supply scheme and the goals, on an outline derived by the freeze method at 62% and fixed
at the largest whole-site 1.5:1 die under its locked 31,400 um2 ([floorplan notes](doc/floorplan.rst),
section Compact part; [integration notes](doc/integration.rst), section Compact part).

`make signoff SIGNOFF_FLAGS=--record` on a fresh clone of 89f392c with an empty build folder and an
empty HOME rebuilt release 1.0 for the frozen tables, synthesized the 1.0625 GHz grade once and built and
signed off the two grades side by side and the compact after the 1.0625 GHz grade: `SIGNOFF PASS` with 29
checks for `boldo_rsel` and `boldo_rsel_compact` (frozen tables and goals included, every project check
passing), and `SIGNOFF FAIL` for `boldo_rsel_1200mhz` on setup, -1.2 ps at the `m_axis_tready` paths.
The flow's Vt recovery stage had read those paths about 7 ps better than sign-off, since it chooses the
port budgets' reference register before reading its extraction; the 1.2 GHz grade's stage now reads its
constraints again after it (run record [Release 4.0](runs/2026-12-25-release-4.0.rst), section The 1.2 GHz
grade's miss and its fix). `make signoff-boldo_rsel_1200mhz SIGNOFF_FLAGS=--record` on a fresh clone of
d9376bf then gave `SIGNOFF PASS` with 29 checks for the grade, every project check passing. Commit 69b3520 records the three rows in runs/signoff.csv and is release 4.0. `signoff run signoff/GRADE.toml --release` from it on the record runs' builds, two at a time, gave `SIGNOFF PASS` with 30 checks for `boldo_rsel_compact` and `boldo_rsel_1200mhz`. The 1.0625 GHz grade's release run was made from 69b3520 on a fresh clone with an empty build folder and an empty HOME (`make signoff-grade GRADE=boldo_rsel SIGNOFF_FLAGS=--release` after release 1.0 and the grade's synthesis), whose layout came out byte for byte as the record's (DEF 8ed3e38c): `SIGNOFF PASS` with 30 checks, every project check passing. `make earlier-release RELEASE=3.2` rebuilt release 3.2 byte for byte from its commit.

Earlier releases are rebuilt from their commits by `make earlier-release RELEASE=1.0` (commit a14af58,
to its GDS and views), `RELEASE=1.1` (release 1.1 is commit ad9005b; it is rebuilt from e614813, which
has its sources and the equivalence rules of its three proofs), `RELEASE=2.0` (commit 398711e, to its
GDS and views, rebuilt byte for byte), `RELEASE=3.0` (commit ae2bbe2, both grades to their GDS and
views, rebuilt byte for byte), `RELEASE=3.1` (commit 15f662d, both grades to their GDS and views, DEF
and GDS rebuilt byte for byte) or `RELEASE=3.2` (commit a76a7fe, both grades' release 3.1 bases and the
change in metal on each, to their GDS and views; rebuilt byte for byte in release 4.0's work, DEF
0bc6228e and 5d540747, GDS f3ddc28d and 25ae2585), each in a work tree under `build/releases`. Release
3.2's change stage, patches and configurations are in its commit only. Release 1.1's routed netlist is
proved against its RTL by a chain of three complete proofs (run record
[Release 1.1](runs/2026-12-23-release-1.1.rst), section Equivalence). The repository carries no tag; the
releases are named by their commits. The RTL of release 1.0 was frozen for the outline and pins
([specification](doc/specification.rst), section RTL freeze), which the full-size parts keep. The
block is hardened flat as one level, and flat timing across a hierarchy does not apply to it. The
[integration notes](doc/integration.rst) are written for the parent that places the block, and give
each configuration's clocks, views and figures.

## Targets and results

Each configuration of release 5.0 against its record run (commit 3fae824, fresh clones) and release run
(the same builds), with release 4.1 beside them. The targets are the same for all three but for the
clocks, the power goal and the outline.

| Target | Limit | 1.0625 GHz, `boldo_rsel` | 1.2 GHz, `boldo_rsel_1200mhz` | Compact, `boldo_rsel_compact` | Release 4.1, 1.0625 / 1.2 GHz / compact |
|---|---|---|---|---|---|
| Sign-off | `SIGNOFF PASS` of the whole run, both modes, SS, TT and FF | SIGNOFF PASS, 29 checks (30 with `--release`), frozen table and goals included; project checks pass | SIGNOFF PASS, 29 checks (30 with `--release`); project checks pass | SIGNOFF PASS, 29 checks (30 with `--release`), frozen and goals included; project checks pass | SIGNOFF PASS, 29 (30 with `--release`) each |
| Function | the metric for every legal UE; code 3 allows no candidate; `ID` 0x52534C03 | bench passes at 941 ps; UEs of rank 1 to 4 scored within 1 bit/s/Hz of the metric at every `noise_var` (model test over 300 rank-deficient UEs, largest group term error 0.055 bits) | bench passes at 833 ps | as 1.0625 GHz | rank-deficient UEs at high SNR off by up to 3.2 bit/s/Hz |
| Core clock | 941 ps or 833 ps at SS with 5% OCV, 28 ps setup uncertainty | setup slack +11.9 ps (`func`, SS) | +11.7 ps | +10.9 ps | +11.5 / +8.7 / +12.1 ps |
| Hold at FF | 8 ps hold uncertainty, both modes | +9.5 ps | +10.3 ps | +9.9 ps | +10.0 / +11.0 / +9.9 ps |
| Scan enable | timed in shift at SS and FF | setup +1,463.2 ps, hold +45.6 ps (826-cell tree) | +1,222.3 ps, +82.7 ps (828 cells) | +1,474.8 ps, +77.2 ps (867 cells) | +1,352.6 / +100.1 ps at 1.0625 GHz |
| Clock trees | skew at most 60 ps, clock pin slew at most 60 ps at TT | clock report at SS: `clk` skew 43.6 ps, `cfg_clk` 2.8 ps; clocks check passes | 45.3 ps, 3.5 ps | 33.1 ps, 2.7 ps | 43.6 / 50.7 / 45.3 ps |
| Power | goal `power_mw` at most 56.0 mW (1.0625 GHz, compact) or 57.5 mW (1.2 GHz) on the workload at TT | 51.13 mW | 55.96 mW | 49.95 mW | 51.28 / 57.24 / 50.62 mW |
| Leakage | goal `leakage_power_mw` at most 1.3058 mW at 1.0625 GHz and compact | 1.262 mW | 1.405 mW (no goal) | 1.257 mW | 1.274 / 1.407 / 1.259 mW |
| IR drop | at most 2% per rail, static | 0.59 % (4.14 mV) | 0.62 % (4.32 mV) | 0.51 % (3.56 mV) | 0.59 / 0.62 / 0.51 % |
| Outline and pins | full size: goal `die_area_um2` at most 36,532.1 um2, frozen ports, pins, pin order, outline; compact: at most 31,400 um2 at 1.5:1, frozen ports and pin order | die 234.090 x 156.060 um, pins as release 1.0's, frozen 4 of 4; 60.96 % | the same; 61.71 % | die 216.972 x 144.648 um (31,384.6 um2), 1.5:1; frozen 2 of 2; 69.73 % (limit 70 %) | the same; 57.40 / 58.56 / 66.44 % |
| Spare cells | at least 32 two-input gates, 8 inverters and 4 buffers within 20 um of every control register | 2,822 cells in 166 clusters | 2,635 in 155 | 2,380 in 140 | 3,213 / 3,094 / 2,856 |
| Throughput | one decision per 1,120 cycles (plan 1,060) | 1,028 cycles per decision (`test=workload` at 941 ps) | 1,028 at 833 ps | 1,028 | 1,028 |
| Planned size | about 52,000 cells; limit `cells` = 104,000, synthesis up to 1.5 times that | 101,420 cells synthesized (sign-off's count) | 102,589 | the grade's netlist | 97,488 / 96,564 |
| Scan | 16 chains within 10% | 16 chains, one lockup latch; shift simulation passes | the same | the same | the same |
| Layers | signals M1 to M7, three M7 bands free | M2 to M7 signals, bands free (view check) | the same | the same | the same |
| SLVT share | at most 35% of cells | 3.99 % | 13.90 % | 4.03 % | 5.84 / 15.04 / 4.32 % |
| DRC, LVS | no marker beyond a stock block's | 0 violations (sampled windows); LVS clean | the same | the same | the same |
| Coverage | 90% of lines and branches | 98.16 % of lines, 96.53 % of branches | the same bench | the same bench | 98.06 / 96.42 % |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 20 of 20 | the same | the same | 27 of 30, 20 of 20 |
| Equivalence | routed netlist against the RTL | proved (project's checker and sign-off's `equiv`) | proved | proved | proved |
| Hand-off views | Liberty and abstract agree with the flat block | view check passes at SS and FF; GDS matches the LEF | the same | the same | the same |

The release 5.0 runs are recorded in runs/ under [Release 5.0](runs/2026-12-26-release-5.0.rst), the
earlier ones under Release 4.1, Release 4.0, Release 3.2, Release 3.1, Release 3.0, Release 2.0,
Release 1.1, Release 1.0, and ECO stage and the rebuilt layout.

## Building and testing

The project needs the implementation tools named in [tools/README.rst](tools/README.rst) (synthesis,
layout, simulation and equivalence), the sign-off command `signoff`, OpenROAD for pictures, KLayout for
the GDS, Verilator and Python 3. The test command, which CI runs through `.ci/run`, is

    make check

It first synthesizes the 1.0625 GHz grade, whose netlist the compact part takes, and then runs three
strands side by side. One runs the model's unit tests, the four-state reset simulation, the lane's
clock-gate bench, the SRAM clock-gate bench and its self-test, the Gram unit's bench and its self-test,
the evaluator bench at one to three lanes, the product units' bench, the pair lane's bench and its
self-test, the sign-off command's lock, design,
bench, coverage and mutation checks at the 1.0625 GHz grade and its lock, design and bench checks at the
1.2 GHz grade, and then the compact part through global placement with the floorplan, outline (die area
at most 31,400 um2 at 1.5:1) and slice checks, the outline check's self-test on a larger die, the
equivalence check of the placed netlist and the early sign-off run. The second runs the 1.0625 GHz grade's synthesis and layout through global
placement with the floorplan and slice checks, the equivalence check of the placed netlist against the
RTL and the early sign-off run on the placed layout, and then the route, the Vt recovery stage and fill
with the project's checks of the filled database (SLVT share, outline and utilisation, scan chains,
spare count, floorplan and slices again, the clock report and the scan shift simulation). The third runs the 1.2 GHz
grade through global placement with the same checks, equivalence and early run. CI took 14 minutes
(857 s) on a clean clone of commit a35a13a with an empty HOME.

Every target builds and checks the configuration that `GRADE` names (`boldo_rsel`, the default,
`boldo_rsel_1200mhz` or `boldo_rsel_compact`) in `build/GRADE`. `make signoff` rebuilds release 1.0 from
its commit for the frozen tables, synthesizes the 1.0625 GHz grade once, and then builds both grades side
by side and the compact part after the 1.0625 GHz grade (so that at most two sign-off runs stand at
once), each to the GDS, its pictures and the hand-off views. It runs the whole sign-off command on each
(`signoff run signoff/GRADE.toml`, with `SIGNOFF_FLAGS=--record` or `--release`; 61 to 75 minutes on three
jobs a configuration in release 4.0's record runs, at 21.6 to 23.0 GB of peak memory each, so that two
runs at once take most of the machine's 47 GB) and then every project
check of each routed design: the routed checks with the spare count, the clock
report at SS, TT and FF, the scan shift simulation and its self-test, the spare count's self-test, the equivalence of the routed
netlist against the RTL, the four-state reset simulation, the lane's and the SRAMs' clock-gate benches
with their self-tests, the Gram, evaluator, product and pair-lane benches with the Gram's and the pair
lane's self-tests, the count of every clock gate's pulses on the workload with its self-test, the
view check with its self-test, the slice check on the final database and the slice stage's overflow
self-test, and for the compact part the outline check's self-test. `make signoff-grade GRADE=...` runs
one configuration. `make synth GRADE=boldo_rsel_compact` stops: the compact part is never synthesized on
its own. Only a `SIGNOFF PASS` of the command is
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
| `doc/pin_map.rst`, `doc/pin_map_compact.rst` | the pin tables of the full-size parts and the compact part, generated from the final DEF by `make pin-table` |
| `model/` | the bit-exact reference model and its tests |
| `rtl/` | the RTL, one module per file |
| `tb/`, `tests/` | the top-level testbench, its generated cases, unit benches, the reset check and the scan shift simulation |
| `constraints/` | SDC for the `func` and `shift` modes and the flow's copy, both grades |
| `flow/` | one layout script per stage, the settings and the grades' settings (`flow/grades.tcl`), the GDS merge and the pictures |
| `checks/` | the project's checks of the placed and routed database, the clock report, the slice check, the view check and the power analysis |
| `tools/` | tool versions, command lines and the synthesis script |
| `signoff/` | each configuration's sign-off configuration and locked limits |
| `runs/` | the table of runs and a record of each run that decided something |

## Open items

- Size. The synthesized design has 101,420 cells at 1.0625 GHz (`make synth`, the netlist that the
  record runs signed off) against the planned 52,000, with a full lane of 37,466 cells and a pair lane of
  11,603. ``LANES`` = 2 is the nearer of
  the two choices that meet the throughput target (run record
  [First synthesis and the choice of LANES](runs/2026-12-22-first-synthesis.rst)). Placement and routing
  add clock, hold and scan buffers and the spares.
- A group takes the shift e = 1 only at sigma2 = 1 with a port at full scale on all 16 rows, and in the
  block sigma2 is at least 4 (the RLS error power never falls below 2^(k - 1)), so the lanes' path for
  e = 1 is reached only by the Gram and evaluator unit benches, not by the top-level bench.
- 92 flops hold constants (72 in the full lane, mostly low bits of the product units' carry rows and the
  top bit of unit b's sum rows, 19 in the pair lane and one in the RLS engine). Synthesis keeps every
  register, so they stay, and their mutants cannot be killed. The intake's second skid entry
  (`skid1_user`, `skid1_mask`, `skid1_forget`, about 92 flops) never holds a frame's first beat, so its
  forget, user and mask fields never reach an output; this was proved for `skid1_forget` alone (run record
  Release 5.0, section Mutation check).
- When a UE follows a UE of the same index, the RLS engine forwards its state, and the LOAD cycle applies
  the cross-term clamp a second time on the previous iteration's products, where the model passes the
  state through unchanged. The two differ only after a last iteration that clamped, which no channel input
  reached in a search of 200,000 UEs through the model. The RLS unit bench, which starts from written
  states, was not examined for this case.
- The SRAMs have typical timing views and a power model that charges every clock edge, so the SRAM
  power, hold at the SRAM inputs and the macros' SS leakage are estimates. The static drop is taken with
  ideal supplies at the block's M9 pins, and the drop in the parent's bumps and package adds to it.
- The flow's stages choose the port budgets' reference register (the register whose clock arrives
  nearest the mean) as they read the constraints, before their extraction and over several corners, while
  sign-off chooses it on its extraction one corner a session. In release 4.0's first record run this made
  the Vt recovery stage read the 1.2 GHz grade's `m_axis_tready` paths about 7 ps better than sign-off,
  which failed them by 1.2 ps. The 1.2 GHz grade's Vt recovery now reads its constraints again after the
  extraction (`vt_reference_after_extraction`); the 1.0625 GHz grade and the compact keep their first
  layouts, which sign-off passed, and the other stages (ECO, margins, port paths) still choose before
  extraction (run record [Release 4.0](runs/2026-12-25-release-4.0.rst)).
- The compact part stands at 69.73% of its core against its placed utilisation limit of 70%, with half
  the spare reserve, repair at the router's default price of area and the kit's hold buffers. A trial of
  the same netlist with the full-size flow's repair price and plain hold buffers stood at 70.24% (run
  record Release 5.0, section The compact's margin).
- The compact part starts at 62.21% in place of the method's 62%: release 4.0's netlist asks for 31,535
  um2 at 62%, over the locked 31,400 um2, so its die is the largest whole-site 1.5:1 outline under the
  limit. Its north band keeps only about 0.5 um over the RLS engine's three bands, and its `clk` skew at
  SS is 33.1 ps of the 60 ps that the project's clock check allows (43.6 ps on the full-size 1.0625 GHz
  grade).
- The spare cells are 2.4% and 2.2% of the placed cells on the full-size grades and 2.1% on the compact
  part, about twice the plan's 1.3%, because the control units' registers spread over much of the die and the plan
  keeps a reserve for one change on top of the rule (floorplan notes, sections Spare cells and Compact
  part).
- The router's timer reads every output port of both full-size grades 0 to 52 ps lower than sign-off's
  report, by a nearly fixed amount for each clock (`make port-path`; run record
  [Release 3.2](runs/2026-12-24-release-3.2.rst), note (a)); part of it is the reference register above.
  The rest was not traced inside the sign-off command.
- No pipeline stage was added for 1.2 GHz. The Gram rows', the predictor's and the lanes' products are
  the deepest stages at 833 ps (run record Release 3.0) and the first candidates if a faster grade is
  asked for. The full lane's slice uses 86 of the 98 columns its strip holds and a pair lane's 83 of 102
  on the full-size parts.
- 34 register groups that would save about 1 mW between them are not gated.
- The sign-off run samples the DRC deck on part of the die's windows, and its RTL check rests about
  1,272 of 50,154 compare points on random cycles; the project's equivalence proof of the routed netlist
  against the RTL is complete at every configuration.
- The block is checked in R0 only, with one set of RC rules for every corner.
- The specification's minimum reset lengths were raised to four periods of each domain's clock after
  the bench showed a transfer slipping past a two-sample reset ([interface](doc/interface.rst), section
  Resets).
- The bench places each reset at an exact edge, so the case in which the first edge after the reset pin
  changes may sample either value is not simulated, and a core reset just before a clear is tried at 4
  offsets for two of the counters. It cannot see a clock gate held open, which the gate benches and the
  pulse count cover. It uses all 12 runs that sign-off allows, so the `highsnr` visits join the end of
  `stress_k3` (the `highsnr` case itself runs by hand with `+test=highsnr`), and a further case must join
  an existing run too.
- Four mutants survive the mutation check (26 of 30). The full lane's group-shift term acts only at a
  shift of 1, which the block never produces, and the evaluator's unit bench, which the check cannot count,
  fails on it. The intake's `skid1_forget` enable is out of reach by a proof on the intake alone, the RLS
  engine's `same_index` term by an argument and a search of the model, not a proof, and the RLS rounding's
  saturation arm by a range argument worked by hand (run record Release 5.0, section Mutation check, and
  [Mutation check and the codebook's lane slots](runs/2026-12-23-mutants.rst)).
- The view check compares port slacks within 5 ps, and the written SDC view is not read back by any
  check ([integration notes](doc/integration.rst), section Views).
