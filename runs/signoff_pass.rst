.. ----------------------------------------------------------------------------
.. signoff_pass.rst
.. The frozen RTL from a fresh clone, with the full sign-off run
.. ----------------------------------------------------------------------------

=============================================
Frozen RTL: fresh clone and full sign-off run
=============================================

1. Setup
========

The frozen RTL (commit c3217ed, unchanged since) was built by
``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of the repository
with an empty ``build/`` folder, on 8 threads (detailed route on 12). The
clone was made at commit 233f627 and brought forward once, by ``git pull``
to commit d860ba1 two minutes in, while synthesis ran; the pull changed
only the global route script, so every stage ran with the scripts of
commit d860ba1.
Synthesis wrote the same netlist, byte for byte, as the build of record
``frozen_pass``, and placement and the clock tree stage read the same
figures.

The flow differs from the one of record ``frozen_pass`` (commit 4a63ca7) in
two ways, each for a miss of that run:

- Slew (sign-off ``electrical``: 89 pins over the 0.32 ns limit at SS).
  The global route stage repairs slew with a 20% margin, and the ECO makes
  each remaining driver faster by a threshold swap (commit 233f627),
  section 2.
- RTL against the final netlist (sign-off ``rtl``: 251 registers read as
  different on the final layout). The global route stage's setup repair no
  longer swaps pins, clones gates or removes buffers (commit d860ba1),
  section 3.

2. Slew: cause and repair
=========================

The 89 pins of the frozen RTL's layout sat on 48 nets, 42 of them driven
by single-strength RVT gates (21 ``AO21x1``, 21 ``OAI22x1``), three by scan
flip-flops. The worst, ``_084491_/Y`` to ``_084495_/A2``, is a two-pin net
over 93 um between its pins: its wire read 24.6 fF on
the global router's estimate after the stage's full re-route and 29.0 fF
extracted, and its slew 0.413 ns and 0.489 ns. Two effects add up: the
repair saw the routes before the full re-route (on the re-route's own
estimate 32 pins were over), and the extraction reads about 18% more wire
capacitance than the estimate.

Both fixes were judged on the frozen RTL's databases of record
``frozen_pass`` before this run:

- The global route stage alone, rerun from the clock tree database with a
  20% slew margin: 922 buffers in 399 nets (against 300 in 127), no
  overflow after the full re-route, and no pin over the limit on its
  estimate. A margin of 20% had ended in congestion before (GRT-0116) when
  the incremental route was the stage's last; the full re-route that
  follows it now clears that.
- The ECO alone, rerun on the routed database: 47 and then 4 drivers swapped
  to a faster flavour, 89 pins over the limit down to 4 (the worst 0.358
  ns, on a driver already SLVT), setup +3.16 ps and hold +2.28 ps as
  before, 164 threshold swaps in all.

3. RTL against the final netlist: cause
=======================================

Sign-off's ``rtl`` check was run on each stage database of the frozen RTL
(``--only rtl``, each in its own output folder):

======================================  ===========================================
database                                ``rtl``
======================================  ===========================================
floorplan, clock tree (``4_cts``)       pass, 7 of 7 items
global route (``5_1_grt``)              fail: 251 registers and 118 SRAM inputs
                                        differ, 58 RTL and 6 final registers
                                        without a partner
detailed route, ECO                     fail, the same figures
global route stage rerun with a 20%     fail, the same registers
slew margin
global route stage rerun with a 20%     pass, 7 of 7 items; the same 124 points
slew margin and setup repair without    as on the clock tree database rest on
pin swaps, gate clones or buffer        20,000 random cycles
removal
======================================  ===========================================

The registers without a partner are those that synthesis merged with
others (``lane_penalty[29]`` to ``[56]``, ``position_item[1:0]``,
``ready_block[0]``) and the counters that they feed. The logic cones of the
failing and passing netlists differ only by buffers, sizes and threshold
flavours, and ``equiv`` proves the final netlist equal to the synthesized
one in every case, so the moves change how the check pairs merged
registers, not the function. Which of the three moves does it was not
isolated. The global route stage's setup repair now runs without all three;
the clock tree stage's repair keeps them, since its database passes.

4. Flow figures
===============

Stage times on 8 threads (detailed route on 12), from ``build/mud/times.txt``:
synthesis 269 s, floorplan to grid 189 s, global placement 376 s, scan and
legal placement 210 s, clock tree 479 s, global route 1,308 s, detailed
route 4,566 s, ECO 489 s, final 291 s, GDS 24 s: 2 h 16 min in all.

===========================  ==========  ==========  ==========  ==========  ============
stage                        setup (ps)  TNS (ns)    hold (ps)   hold TNS    hold buffers
===========================  ==========  ==========  ==========  ==========  ============
3_3_place (ideal clocks)     +0.25       0           +8.4        0
4_cts before repair          -206.1      -37.34      -304.2      -10.22
4_cts after repair           -0.9        -0.002      +9.9        0           714
5_1_grt before repair        -70.6       -9.90       -41.1       -0.160
5_1_grt after the full       -9.5        -0.034      -1.1        -0.001      115
route again (the stage)
5_3_eco before the swaps     -44.9       -0.334      -14.5       -0.139
6_final (flow extraction)    +3.15       0           +0.26       0
===========================  ==========  ==========  ==========  ==========  ============

Placement and the clock tree read the figures of record ``frozen_pass``.
The global route stage repaired slew with its 20% margin (922 buffers in
399 nets, 161 cells resized) and setup without pin swaps, clones or buffer
removal (73 buffers, 2 of them to split loads, 460 cells resized), and
hold (115 buffers). The full route after repair ended with no overflow
(M2 32.7%, M3 23.8%, M4 19.6% used; 723,938 um), and its estimate read 4
pins over the slew limit.

Detailed route ended with no violation (the stage took 1 h 16 min; 19,516, 2,495,
1,541 and 62 markers after its first four passes), at a peak of 34.8 GB.
The ECO swapped 136 cells in the flow's own extraction::

    ECO, before
    worst slack max -44.94
    worst slack min -14.46
    slew violations: 8, capacitance violations: 0
    [INFO RSZ-0051] Resized 75 instances: 0 up, 0 up match, 0 down, 75 VT
    slew swaps, round 1: 8 pins over the limit, 3 drivers made faster
    slew swaps, round 2: 2 pins over the limit, 0 drivers made faster
    hold swaps, round 1: 52 endpoints under 3 ps, 50 cells slowed
    hold swaps, round 2: 12 endpoints under 3 ps, 8 cells slowed
    hold swaps, round 3: 6 endpoints under 3 ps, 0 cells slowed
    ECO, after
    worst slack max -2485.38
    worst slack min 0.26
    slew violations: 2, capacitance violations: 0
    applied 136 threshold swaps, 0 signal nets without wires before and after

The setup figure that the ECO session printed after its swaps, -2,485 ps,
is not borne out: the same session's path report (five worst paths of each
group) reads +3.15 ps at worst, and so do the final stage's fresh
extraction and sign-off (+2.8 ps). It was not diagnosed. The two pins left
over the slew limit are the outputs of two ``AO221x1`` gates already of
the fastest flavour.

The layout picture is ``signoff_pass.png``.

5. Own checks on the final layout and netlist
=============================================

``make own-checks``, run by ``make signoff``, passed::

    PASS  utilization  43.12% of 46625.7 um2 (93335 cells and macros, 0 unplaced, 868292 fill and 0 decap left out), limit 46.0%
    PASS  slvt         23.58% SLVT, 22005 of 93329 cells (L 20110, R 51214, 0 of no flavour), limit 32.0% or 29865 cells
    PASS  layers       88882 of 88884 signal nets routed, 678228 segments and 880371 vias, highest level 7, 0 shapes above M7
    LAYOUT PASS (0 failed)
    FLUSH PASS (16 chains, 616 shifts)
    XCHECK PASS (0 of 9 control outputs unknown)

Every fault target failed as it should: six layout faults (SLVT share, a
wire and a via above M7, a strap, an unrouted copy, a cell in a halo),
three chain faults (a skipped flop, an open scan input, an inverter) and
three output faults.

6. Sign-off
===========

``make signoff SIGNOFF_FLAGS=--record`` ran ``signoff run signoff/mud.toml
-j 8 --record --out build/signoff/mud`` after the own checks, in about 48
minutes, with the pending list of commit d860ba1::

    figures: bench_subframe_cycles=36119 synth_cells=81727 die_area_um2=47589 core_area_um2=46626
             cell_area_um2=11518 wire_length_um=5.8741e+05 power_mw=37.342 period_ns=0.941
             setup_slack_ns=0.002798 hold_slack_ns=0.000262 ...
    SIGNOFF FAIL mud (not signed off): 25 passed; failed: rtl; open: electrical, goals;
             not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote.

==============  =============================================================
check           result
==============  =============================================================
rtl             7 of 8 items pass: ports, outputs, registers, clocks,
                resets, macros and loops; 124 of 26,705 compare points rest
                on 20,000 random cycles. The failing item is the pending
                list's: nothing failed under the row ``mud:rtl`` any more,
                so the row is removed. Run again alone with the row
                removed (``--only rtl -j 4``, commit 0310934): pass, 7 of
                7 items, in 1,100 s
electrical      11 of 13 items pass; slew at SS in both modes: 2 pins over
                0.32 ns, ``_099698_/Y`` (0.3395 ns) and ``_099693_/Y``
                (0.3385 ns); at TT and FF none (worst 0.293 and 0.309 ns);
                capacitance passes everywhere (worst 12.2 fF of 23.0).
                Open under ``mud:electrical``
goals           ``bench_subframe_cycles`` 36,119 against 20,000, open under
                ``mud:goals:bench_subframe_cycles``
slack           36 of 36 items pass
clocks          16 of 16 items pass; clock pin slew at TT 38.7 ps (limit
                60), port register skew 0.035 ns at SS (limit 0.047)
power           37.34 mW at TT on the workload (SRAMs 13.16 mW, their
                Liberty power: an estimate)
ir              0.60% on VDD and 0.60% on VSS (limit 3%), fed at the 13 pin
                shapes of each rail; an estimate, as the SRAMs' power is
routing         0 of 88,884 signal nets open, 0 shorts, 0 violations, no
                net above M7
drc             0 violations in 258 rules; 54,117 markers in 17 rules that
                stock blocks break too were not judged
lvs             pass; the kit has no device deck, so metal and vias were
                traced to the cells' pins
==============  =============================================================

Every other check passed: lock, design, bench, coverage, mutants, gatesim
(24 items, both netlists), size, structure, equiv, crossings, placement,
macros, grid, parasitics, corners, sdc, constrained and exceptions. frozen,
antenna (the kit has no antenna rules), rebuilt, levels, faults and record
did not apply.

Worst paths of the slack check (both modes report the same hold paths):

==============  ===========  =====================================================
item            slack (ps)   path
==============  ===========  =====================================================
setup func SS   +2.8         ``dec_ready`` to ``dec_data[24]_reg/D``
hold func SS    +0.3         ``u_lsfit.write_addr_2[6]_reg/QN`` to
                             ``u_lsfit.moment[61]_reg/SI``
setup func FF   +208.0       ``dec_ready`` to ``dec_data[24]_reg/D``
hold func FF    +1.6         ``u_lsfit.pilot_word[4]_reg/QN`` to
                             ``u_despread.even_bank[272]_reg/SI``
setup shift SS  +5,120.3     ``rst_n`` to ``u_lane_0.u_lane_gate.u_icg/ENA``
hold shift SS   +0.3         as in func
setup shift FF  +5,471.4     ``rst_n`` to ``u_lane_0.u_lane_gate.u_icg/ENA``
hold shift FF   +1.6         as in func
==============  ===========  =====================================================

Paths that touch the SRAMs are estimates, since their timing views are
typical only.

7. Not done, noticed and left alone
===================================

- Two pins stay over the slew limit at SS. A stronger size of their
  ``AO221x1`` drivers changes the footprint, which the ECO's swaps on the
  routed layout avoid; a larger margin at global route, or a resize with
  the neighbours' wires rerouted, was not tried.
- Hold passes with little room: +0.3 ps at SS and +1.6 ps at FF on scan
  links. The ECO's hold swaps stopped with 6 endpoints under their 3 ps
  margin, for want of a gate that could be slowed without costing setup.
- The ECO session's own worst setup figure after its swaps (-2,485 ps)
  disagrees with its path report and with every later timing; not
  diagnosed (section 4).
- Which of the three setup repair moves at global route (pin swap, gate
  clone, buffer removal) upsets the rtl check was not isolated
  (section 3).
- The goals miss (36,119 cycles with one lane against the 20,000 that the
  locked limits give for two) stays for a decision on the lane count.
