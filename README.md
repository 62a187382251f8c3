# eridanus-mud

`mud` is the co-scheduled user detector of an LTE TM9/10 MU-MIMO receiver,
built as one flat ASAP7 hard macro clocked at 1.0625 GHz (941 ps). For every
subframe it despreads the DM-RS of ports 7 and 8 under four hypotheses,
selects up to two co-scheduled candidates by an energy test, fits a channel
estimate per PRB, streams the estimates out, and decides per PRB whether
each candidate is present and which modulation it uses. It holds six
256x128 SRAMs and an APB3 register port on its own clock.

![Routed layout of mud, frozen RTL](runs/frozen_pass.png)

The specification is in `doc/`: the design (`spec.rst`), the ports,
protocols and registers (`interface.rst`), the bit-exact algorithm
(`algorithm.rst`) and the review table (`design_review.rst`).

## Outline and RTL freeze

The outline is fixed at a core of 273.24 um by 170.64 um (46,626 um2, 1.601:1)
inside a die of 275.40 um by 172.80 um (47,589 um2), sized from the first
routed area (`doc/spec.rst`, section 5.1). RTL freeze starts at commit
c3217ed. Later RTL changes need a reason from a report, a review or a failing
test, recorded in `runs/`.

## Status

The design is not signed off. Its latest full sign-off run is still the
first pass's (record `runs/first_pass.rst`: the RTL of commit 9c23b49, one
change before the freeze, with the flow of commit af42575). The frozen RTL
(c3217ed) has since been built by `make` from a fresh clone with the flow of
commit 4a63ca7 (record `runs/frozen_pass.rst`), through detailed route, ECO, fill and GDS, with the own checks and the
sign-off groups slack, electrical, clocks, routing, rtl, equiv,
crossings and structure; the full `signoff run` on it has not been made.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS, 5% OCV, 28 ps uncertainty | 941 ps, WNS >= 0 | first pass: -24.2 ps at SS in func, 49 endpoints from `dec_ready` (**open**); frozen RTL: +3.2 ps at SS in func, every slack item of both modes at SS, TT and FF passes | `first_pass` sign-off; `frozen_pass` |
| hold at FF, 8 ps uncertainty | >= 0 | first pass: -9.9 ps at FF in func on 10 scan inputs, -300 ps in shift from `presetn` (**open**); frozen RTL: +3.0 ps at FF, the shift-mode reset path repaired | `first_pass` sign-off; `frozen_pass` |
| detailed route | no violation | 0 violations after 1 h 18 min on 12 threads (frozen RTL) | `frozen_pass` |
| cycles per 20 MHz subframe, two candidates | 20,000 (two lanes) | 36,119 with one lane (**open**) | bench workload |
| decision latency | 16 cycles | 16 cycles with one lane | bench, every run |
| cells | about 48,000 | 81,733 at synthesis with one lane (**open**) | `frozen_pass` |
| RTL against the netlist | sign-off `rtl` | first pass: 415 registers differ; frozen RTL: pass on its clock tree database, 251 registers differ on its final layout (**open**); structure, equiv and crossings pass on the final | `frozen_pass` |
| utilization on a 1.6:1 outline | 46% | first pass: 45.37% on the final layout; frozen RTL: 42.98% (the flat mapping took 4% of the cell area off) | `first_pass`, `check-final` |
| SLVT share | at most 32% | first pass: 27.58% of cells on the final layout; frozen RTL: 23.63% of cells | `check-final` |
| pins, macros, keep-outs, chains, layers | as specified | first pass: all pass `scripts/check_layout.py --routed`; frozen RTL: all pass | `check-final` |
| scan shift through all 16 chains | every chain flushes | first pass: pass; frozen RTL: pass | `make scan-flush` |
| control outputs known after reset | no X | first pass: `est_last` unknown (**fixed at freeze**); frozen RTL: pass, 0 of 9 control outputs unknown | `make xcheck` |
| coverage of lines and branches | 90% | 100% lines, 99.82% branches | `make verify` |
| mutants | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | `make verify` |
| IR drop, power, DRC, LVS, routing | sign-off limits | first pass: IR drop 0.58% (VDD) and 0.61% (VSS) at 38.2 mW (TT, estimates on the SRAMs' abstract views); routing, grid, DRC and LVS pass; 70 pins over the 0.32 ns slew limit at SS. Frozen RTL: routing passes (0 opens, 0 shorts); 89 pins over the slew limit at SS, one at TT (**open**) | `first_pass` sign-off; `frozen_pass` |

Closed: the specification, the reference model with its cases, the RTL of
every unit (frozen), the testbench (twelve runs, coverage and mutants
passing), the constraints of both modes, the flow from RTL to GDS with its
ECO stage, the own scripts (final layout check, scan flush, reset X check,
each with a fault target), and the outline.

Open (the first three are rows of `signoff/pending`, with their figures):
- Cells and throughput. The RTL is 81,733 cells at synthesis with one lane,
  1.7 times the planned 48,000, so `LANES = 1` and the subframe takes
  36,119 cycles. That meets the plan's one-lane ceiling of 36,500 but not
  the locked 20,000, which holds for two lanes.
- Slew (sign-off `electrical`): 89 pins over 0.32 ns at SS and one at TT
  on the frozen RTL's layout. Repair after global route meets the limit on
  its estimate and routing adds the rest; a routed ECO with new buffers
  does not work here (the detailed router routes the whole design again),
  and a 20% slew margin before routing ended in congestion. Timing
  (sign-off `slack`) passes on that layout: the flow now reads the SDC
  after the parasitics, repairs the reset pins' hold in shift before
  routing, and its ECO swaps threshold flavours for setup and for hold.
- RTL against the final netlist (sign-off `rtl`): synthesis now names the
  registers in the flat design, and the check passes on the frozen RTL's
  floorplan and clock tree databases, but on its final layout 251
  registers and 118 SRAM inputs read as different (64 registers without a
  partner), while `equiv` of the final against the synthesized netlist
  passes. The pairing is lost after the clock tree; not yet diagnosed.
- The full sign-off run on the frozen RTL is not made: the clean build
  (`make` on a fresh clone, brought forward as the flow changed) reached
  GDS and the own checks, and only the sign-off groups named above were
  run on it (record `runs/frozen_pass.rst`).
- The sign-off DRC ran on 101 of 504 windows, LVS traced metal to pins with
  no device deck, and the IR drop was fed at the 13 supply pin shapes of
  each rail, as the command does by default.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off
command), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog
(`iverilog`, apt package `iverilog`) for the netlist simulations, KLayout
for the GDS and the layout picture, and Python 3 with numpy and pytest. The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Commands

The test command, which `.ci/run` calls, is:

    make ci

It runs the model tests, checks that the committed cases match their
generator, runs `signoff run signoff/mud.toml --only
lock,design,bench,coverage,mutants`, takes the design through global
placement and scan stitching, checks the placed layout and power grid, and
runs `signoff run --early` on the placed database. Other targets:

| target | result |
|---|---|
| `make signoff` | the whole flow to GDS, the own checks and the full `signoff run` |
| `make cases` | regenerates `tests/cases/` from `model/gen_cases.py` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages under `build/mud/`, each restarting from the stage whose inputs changed |
| `make check-layout`, `check-grid` | floorplan, pin, macro, scan, layer and supply checks of the placed design |
| `make check-final`, `scan-flush`, `xcheck` | the own checks of the final layout and netlist |
| `make check-layout-fault`, `check-final-fault`, `scan-flush-fault`, `xcheck-fault` | show that each own check fails on a spoiled input |
| `make picture` | the placement picture |

`THREADS` (default 8) sets the tools' thread count and `BUILD` the build
folder. Detailed route always runs on 12 threads, since it repeats exactly
only at one thread count. Synthesis restarts when the RTL's text changes,
and later stages by the dates of their inputs.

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
