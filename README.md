# eridanus-mud

`mud` is the co-scheduled user detector of an LTE TM9/10 MU-MIMO receiver,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps). For every
subframe it despreads the DM-RS of ports 7 and 8 under four hypotheses,
selects up to two co-scheduled candidates by an energy test, fits a channel
estimate per PRB, streams the estimates out, and decides per PRB whether
each candidate is present and which modulation it uses. It holds six
256x128 SRAMs and an APB3 register port on its own clock.

![Routed layout of mud, release 1.0 (run closure3), signed off](runs/closure3.png)

The specification is in `doc/`: the design (`spec.rst`), the ports,
protocols and registers (`interface.rst`), the bit-exact algorithm
(`algorithm.rst`) and the review table (`design_review.rst`).

## Releases

| release | commit | state | record |
|---|---|---|---|
| 1.0 | 5737880 | signed off, `SIGNOFF PASS` with and without the release bars | `runs/release.rst`, `runs/closure3.rst` |
| 1.1 | not yet | area recovery at unchanged function and timing, in progress | `runs/area.rst`, `runs/closure4.rst` |

Release 1.0 rebuilds from its own commit: `git checkout 5737880`, an empty
`build/` folder, then `make signoff SIGNOFF_FLAGS=--record` (about four
hours on 8 threads), which gives the figures of run `closure3` below.

## Outline and RTL freeze

Release 1.0 froze its RTL at commit c3217ed and its outline at a core of
273.24 um by 170.64 um inside a die of 275.40 um by 172.80 um (47,589 um2).
Release 1.1 changes the RTL of six units for area, each change with its
reason, cells before and after, and range proof in `runs/area.rst`, and
re-sizes the outline for the recovered area to a core of 257.04 um by
160.92 um (41,363 um2, 1.597:1) inside a die of 259.20 um by 163.08 um
(42,270 um2), the project's own target (`doc/spec.rst`, section 5.1). The
locked die area goal of 47,600 um2 stays. The new RTL freeze waits for the
area target.

## Status

Release 1.0 (commit 5737880) is the released and signed-off design. Its
figures are in the first table below, from run `closure3`.

Release 1.1 is not signed off. Figures of its work come from these runs:
`area_place` (commit 858469b's logic with an earlier lane assertion, to
placement), `closure4` (commit 995cfe4, a fresh clone with an empty build
folder, `make final`) and `area_r2` (commit bf84acd, to placement). What
is closed for release 1.1:
- Diagnosis of where the area goes, by unit and function (`runs/area.rst`,
  sections 1 and 2), and the synthesis mapping trials, judged at placement
  (section 3): none beat the release script on timing.
- Two rounds of RTL recovery (sections 4 to 9): the flat netlist falls
  from 10,092 to 8,435 um2 of standard cells (-16.4%, run `area_r2`) and
  from 81,733 to 66,329 cells, with every case bit-exact, 36,119 cycles per
  subframe and the 16-cycle decision latency.
- Range cases for every narrowed width (`make range-cases`, run by CI), a
  case that catches the penalty rounding mutant, and the mutant proofs
  named by their change (`formal/README.rst`).
- An independent review of the first round's changes (findings A1 to A12
  in `doc/design_review.rst`).
- The outline and the unit sizes in `doc/spec.rst`.
- Global route takes M7 at its extracted capacitance
  (`runs/grt_calibration.rst`), and the views' parent check times the FF
  model in a session of its own (`runs/views_ff.rst`).

Open for release 1.1:
- The area target of 9,770 um2 of standard cells at sign-off. The final
  layout of run `closure4` reads 10,108 um2 without taps, 12.1% below
  release 1.0's 11,497 and 338 um2 over the target, and the second round
  took 97 um2 more at placement (run `area_r2`). Both rounds count as
  attempts toward the target; a third is still to be made.
- Timing margin: run `closure4` ended global route at -31.0 ps on nine
  lane metric endpoints (finding A1 of the design review), and its ECO
  closed the extracted layout to +3.01 ps setup and +3.50 ps hold. The
  lane's stages read about 120 ps less slack at synthesis than in release
  1.0, and the extra timing repair and hold buffers cost 135 um2
  (`runs/closure4.rst`).
- The floorplan is re-sized but not redesigned: the north band between
  the SRAM groups is still nearly empty (`runs/closure4.png`).
- The second round's changes (commit bf84acd) have had no independent
  review yet.
- The lane's second round (`runs/area.rst`, section 9.3) is held back,
  because its mutant draw fails the bench at 25 of 30.
- The rtl check of `closure4`: 213 registers' next states differ through 56
  registers that synthesis merged or recoded (`lane_penalty` and others),
  while `make lockstep` passes on the same netlist. Release 1.0's run
  passed it on its final netlist and failed on its restitched one.
- The LEF and Liberty views are not committed yet, so there is no
  `[[rebuilt]]` entry.
- The release run: one `make signoff SIGNOFF_FLAGS=--record` from a fresh
  clone and a `--release` run.

The sign-off run on the final layout of `closure4` (not one `make
signoff`, and without `--record`) gave `SIGNOFF FAIL mud (not signed off):
27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt,
levels, faults`, and every own check passed (`runs/closure4.rst`, section
5). `signoff/pending` lists both failed checks and the area target with
their figures.

### Release 1.0, run `closure3`

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, WNS >= 0 | +2.5 ps at SS (`u_corner_turn.position_prb_reg` into `u_lane_0.slope_term[58]_reg`) | `closure3` |
| hold, 8 ps uncertainty | >= 0 | +14.7 ps at SS, +3.7 ps at FF (a scan link in `u_corner_turn`) | `closure3` |
| detailed route | no violation | 0 violations, 77 min on 12 threads, 35.5 GB; 0 again after the resize stage's route | `closure3` |
| cycles per 20 MHz subframe, two candidates | at most 36,500 (one lane, doubled data pass) | 36,119 | bench workload, `closure3` |
| decision latency | 16 cycles | 16 cycles with one lane | bench, every run |
| cells | about 82,000 with one lane | 81,727 at synthesis as sign-off counts them | `closure3` |
| die area | at most 47,600 um2 | 47,589 um2 (275.40 um by 172.80 um, fixed at RTL freeze) | `closure3` |
| RTL against the netlist | sign-off `rtl` | pass, 7 of 7 items, and `make lockstep` passes (11,052 clk cycles, 196 of 236 output bits toggling) | `closure3` |
| port register skew | 5% of the period (47 ps) | 0.0246 ns at SS, 0.0252 ns at TT, 0.0269 ns at FF, 0 of 677 port registers over | `closure3` |
| slew | 0.32 ns | 0.3161 ns at worst (SS), none over | `closure3` |
| utilization on a 1.6:1 outline | 46% | 43.08% on the final layout (the flat mapping took 4% of the cell area off after the outline was sized) | `closure3`, `check-final` |
| SLVT share | at most 32% | 23.65% of cells on the final layout | `closure3`, `check-final` |
| pins, macros, keep-outs, chains, layers | as specified | all pass `scripts/check_layout.py --routed` | `closure3`, `check-final` |
| scan shift through all 16 chains | every chain flushes | pass, 616 shifts | `closure3`, `make scan-flush` |
| control outputs known after reset | no X | pass, 0 of 9 control outputs unknown | `closure3`, `make xcheck` |
| coverage of lines and branches | 90% | 100% lines, 99.82% branches | `closure3` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20; survivor 105 proven equivalent, 12, 21 and 96 unproven, 20 unreachable by any input | `closure3`, `make -k formal` |
| IR drop, power, DRC, LVS | sign-off limits | IR drop 0.60% on each rail at 37.28 mW (TT, estimates: the SRAMs' power is their Liberty figure); grid, DRC (0 violations in the 101 windows checked) and LVS pass | `closure3` |
| routing | no open, short or rule violation | 0 opens, 0 shorts, 0 rule violations | `closure3` |

Closed in release 1.0: the specification, the reference model with its
cases, the RTL of every unit (frozen), the testbench (twelve runs, coverage and mutants
passing), the constraints of both modes, the flow from RTL to GDS with its
ECO and resize stages, the own scripts (final layout check, scan flush,
reset X check, lockstep against the RTL, each with a fault target), the
outline, the locked goals (one lane, die area), restart of every stage by
content, sign-off of the third clean rebuild, and the hand-off views with
their parent check (`runs/views.rst`).

Known limits of the release 1.0 sign-off:
- The sign-off DRC ran on 101 of 504 windows, LVS traced metal to the
  cells' pins with no device deck, and the IR drop was fed at the 13 supply
  pin shapes of each rail, as the command does by default.
- The rtl check's pairing of merged registers depends on the netlist: it
  failed on this run's restitched database and passed on the final one
  (`runs/closure3.rst`, section 5). `make lockstep` compares the final
  netlist with the RTL's outputs beside it.
- Slew passes at 0.3161 ns and hold at FF at +3.7 ps. The global route
  stage's estimate still reads the SRAM channel nets lighter than the
  extraction, so a driver there can end over the slew limit, as in this
  run. The resize stage then mends it, at the price of a full detailed
  route (46 minutes for the stage here).
- Power and IR drop are estimates, since the SRAM models are abstract.

### Release 1.0 verdicts

Release 1.0 is commit 5737880, the sign-off commit of run `closure3`.
Judged on the same database, the sign-off run (the command of `make
signoff`, with `--record`) gave
`SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record`, and the run with the release bars (`signoff run
signoff/mud.toml --release`) gave `SIGNOFF PASS mud: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults`. The record is
`runs/release.rst`. The views (GDS, LEF, Liberty at SS, TT and FF, the final
netlist with and without supplies, SPEF at each corner, SDC of both modes,
timing reports and a manifest) are rebuilt by `make views` under
`build/mud/views/` and are not committed. Their parent check passed within
3.64 ps (`runs/views.rst`), and `doc/integration.rst` is the integrator's
datasheet. Nothing stays open; the limits of this sign-off are listed
above.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, SymbiYosys (`sby`, for
`make formal`), Icarus Verilog
(`iverilog`, apt package `iverilog`) for the netlist simulations, KLayout
for the GDS and the layout picture, and Python 3 with numpy and pytest. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs the model tests, checks that the committed cases match their
generator, runs `signoff run signoff/mud.toml --only
lock,design,bench,coverage,mutants`, runs the range cases (`make
range-cases`), takes the design through global placement and scan
stitching, checks the placed layout and power grid, and
runs `signoff run --early` on the placed database. Other targets:

| target | result |
|---|---|
| `make signoff` | the whole flow to GDS, the own checks and the full `signoff run`; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages under `build/mud/`, each restarting from the stage whose inputs changed |
| `make check-layout`, `check-grid` | floorplan, pin, macro, scan, layer and supply checks of the placed design |
| `make check-final`, `scan-flush`, `xcheck`, `lockstep` | the own checks of the final layout and netlist; `lockstep` replays a testbench run's inputs into the netlist and compares its outputs with the RTL's |
| `make census` | the final layout's standard-cell area by kind of cell (logic, flops, tree, hold and repair buffers, taps), the figure of the area target |
| `make check-layout-fault`, `check-final-fault`, `scan-flush-fault`, `xcheck-fault`, `lockstep-fault` | show that each own check fails on a spoiled input |
| `make views` | the hand-off views of the final layout under `build/mud/views/` (GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF, SDC, timing reports, manifest); also run by `make signoff` |
| `make views-check`, `views-check-fault` | a parent that holds the macro by its LEF and one corner's model reads the block's own port slacks, at SS and at FF in sessions of their own; the fault target shows each comparison failing on a changed budget |
| `make -k formal` | the equivalence proofs of the surviving mutants, named by their change (`formal/README.rst`); `corner-turn-gate`, `despread-valid` and `despread-align` do not finish |
| `make range-cases` | the bench on the cases that drive the narrowed widths and the penalty rounding to their bounds (also run by `make ci`) |
| `make picture` | the placement picture |

`THREADS` (default 8) sets the tools' thread count and `BUILD` the build
folder. Detailed route always runs on 12 threads, since it repeats exactly
only at one thread count. Every stage restarts when the content of its
inputs changes, not their dates: each script, constraint file and source
has a digest under `build/mud/stamps/`, and each stage reads only its own
sections of `flow/settings.tcl`, copied under `build/mud/settings/`. A
fresh checkout with a kept build folder therefore starts at the first
stage whose inputs differ.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `mud.sv` |
| `tb/` | top-level testbench, SRAM model, netlist simulations (`tb/netlist/`) |
| `model/` | bit-exact Python model, case generator and model tests |
| `tests/cases/` | generated testbench cases (written by `model/gen_cases.py`) |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `scripts/`, `mk/` | Yosys and OpenROAD stage scripts, scan, ECO, layout and netlist scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification |
| `runs/` | table and records of flow runs, sign-off figures |
