.. ----------------------------------------------------------------------------
.. frozen_pass.rst
.. The frozen RTL on the fixed outline, from a clean checkout
.. ----------------------------------------------------------------------------

=====================================
Frozen RTL from a clean checkout
=====================================

1. Setup
========

The frozen RTL (commit c3217ed, unchanged since) was built by ``make`` in a
fresh clone of the repository with an empty ``build/`` folder, on 8 threads.
The clone was brought forward by ``git pull`` as the flow scripts changed
(section 8); each time ``make`` restarted at the first stage whose inputs
had changed, so every stage that ran comes from the commit named beside it.
No RTL change was made.

The flow differs from the first pass's (``first_pass.rst``) in five ways,
each for a miss of that pass:

- Synthesis flattens the design before it names the registers (commit
  97f4bec). Named inside their modules, 88 registers had no partner when
  sign-off compared the final netlist with the RTL, and 415 registers' next
  states read as different (sign-off ``rtl``). A register that drives a
  unit's output port now takes the top's net name (``cfg_thresh``,
  ``report_tag``), as the flat RTL names it; the SDC and the crossing
  entries follow. The flat mapping also gives 81,733 cells (18,348 um2)
  against 91,711 (19,200 um2).
- The SDC is read after the parasitics that a stage times with (commit
  5784461). Port budgets count from the register nearest the mean clock
  arrival, which the SDC picks when it is read; read on bare clock wires,
  the first pass's final report read 0.0 ps of setup where sign-off read
  -24.2 ps. The same layout and SPEF with the SDC read after the SPEF read
  -24.4 ps (SS only: -24.21 ps, sign-off's figure).
- The flow times the hold of each reset pin into the other clock's
  registers through the test bypass, as the shift mode does (commit
  5784461). The first pass missed it by 300 ps in shift.
- The ECO swaps threshold flavours for setup and for hold (commit 3165f86),
  section 7.
- The global route stage reads the SDC ahead of the router, so that the
  router finds the clock nets (commit 570992f).

2. Synthesis and placement
==========================

=====================================  ==========================================
figure                                 value
=====================================  ==========================================
cells after synthesis                  81,733 (18,348 um2), 8,443 registers
sign-off ``rtl`` on the floorplan      pass, 7 of 7 items; 123 of 26,705 points
of this netlist                        rest on 20,000 random cycles
                                       (checked on the same netlist, built in a
                                       scratch folder; the file is identical)
``signoff --early`` on the scan        lock, placement, exceptions, constrained
placement                              and sdc pass
placement, ideal clocks                setup +0.25 ps at SS, hold +8.4 ps at FF,
                                       19,593 um2 (42%)
scan restitch                          links between leaves 5,504 before, 1,363
                                       after
=====================================  ==========================================

3. Clock tree and global route
==============================

===========================  ==========  ==========  ==========  ==========  ============
stage                        setup (ps)  TNS (ns)    hold (ps)   hold TNS    hold buffers
===========================  ==========  ==========  ==========  ==========  ============
4_cts before repair          -206.1      -37.34      -304.2      -10.22
4_cts after repair           -0.9        -0.002      +9.9        0           714
5_1_grt before repair        -70.6       -9.90       -41.1       -0.160
5_1_grt after repair,        -2.8        -0.004      +10.0       0           115
incremental route (scratch)
5_1_grt after the full       -19.3       -0.110      -9.5        -0.018      115
route again (the stage)
===========================  ==========  ==========  ==========  ==========  ============

The -304 ps of hold before the tree's repair is the reset pin path of
section 1, which the flow now sees and repairs. The SRAM clock arrivals at
SS after the tree are 445 and 448 ps (estimate SRAMs) and 401 to 470 ps
(pilot SRAMs).

The first global route had no overflow (M2 32.2%, M3 23.4% used), but the
incremental route after repair ended in congestion (GRT-0116), both with a
slew margin of 20% (922 buffers in 399 nets) and without one (commit
f720889; 300 buffers in 127 nets). Run in a scratch folder with the
congestion allowed, it left 5 overflowing edges of 6 million (3 on M2, one
each on M3 and M4); a full global route of that database ended with none.
The stage now routes again in full after the repair (commit 4a63ca7), and
an overflow there stops it. The full route changed the repaired nets'
routes: the global route estimate then read -19.3 ps of setup (in
``u_lane_0``) and -9.5 ps of hold (in ``u_despread``), against -2.8 and
+10.0 ps after the incremental route, which the ECO's swaps are to take up.

4. Detailed route, ECO and final
================================

Detailed route (12 threads) ended with no violation after 1 h 18 min
(19,641, 2,654, 1,569 and 58 markers after its first four passes), at a
peak of 34.8 GB. The ECO then read the layout in the flow's own
extraction, with the SDC read after the SPEF, and swapped 117 cells::

    ECO, before
    worst slack max -20.75
    worst slack min -14.35
    slew violations: 89, capacitance violations: 0
    [INFO RSZ-0051] Resized 61 instances: 0 up, 0 up match, 0 down, 61 VT
    hold swaps, round 1: 51 endpoints under 3 ps, 50 cells slowed
    hold swaps, round 2: 7 endpoints under 3 ps, 6 cells slowed
    hold swaps, round 3: 1 endpoints under 3 ps, 0 cells slowed
    ECO, after
    worst slack max 3.16
    worst slack min 2.28
    applied 117 threshold swaps, 0 signal nets without wires before and after

The final stage (fill, views, extraction) read setup +3.16 ps at SS and
hold +3.04 ps at FF, and 20,041 um2 of cells. The 89 slew misses at SS
stay: they need buffers, which the ECO cannot add.

The layout picture (``frozen_pass.png``) colours cells by the first part of
their instance name; with the flat mapping most gates and the registers
behind unit outputs carry no unit name, so most cells read as top.

5. Own checks on the final layout and netlist
=============================================

``make own-checks`` in the clean clone passed (exit 0)::

    PASS  utilization  42.98% of 46625.7 um2 (92741 cells and macros, 0 unplaced, 870473 fill and 0 decap left out), limit 46.0%
    PASS  outline      core 273.240 x 170.640 um, aspect 1.6013 against 1.6 within 1%
    PASS  slvt         23.63% SLVT, 21910 of 92735 cells (L 19632, R 51193, 0 of no flavour), limit 32.0% or 29675 cells
    PASS  scan         15 chains on clk (551 to 552 flops), 1 on pclk
    PASS  layers       88288 of 88290 signal nets routed, 673663 segments and 874768 vias, highest level 7, 0 shapes above M7
    LAYOUT PASS (0 failed)
    PASS  netlist  8443 of 8443 scan flops on a chain
    XCHECK PASS (0 of 9 control outputs unknown)

The scan flush passed on all 16 chains, and every fault target failed as
it should (six layout faults, three chain faults, three output faults).
Utilization reads 42.98% against the 46% that the outline was sized for:
the flat mapping took 4% of the cell area off after the outline was fixed.
The layout check asks for routing only as a whole; it counts 2 of 88,290
signal nets without wires, and sign-off's routing check finds none open.

6. Sign-off
===========

The full ``signoff run`` was not made on this layout. Two partial runs
were made on it in the clean clone, with the pending list of the time
(which still held the first pass's rows)::

    signoff run signoff/mud.toml --only slack,electrical,clocks,routing -j 8 --out build/signoff/frozen_timing
    signoff run signoff/mud.toml --only rtl,equiv,crossings,structure -j 4 --out build/signoff/frozen_rtl

==============  =========================================================
check           result
==============  =========================================================
slack           36 of 37 items pass: setup, hold, pulse width and period
                in func and shift at SS, TT and FF. The one failing item
                is the pending list's: nothing failed under the row
                ``mud:slack`` any more, so the row is removed. The reports'
                worst paths read setup +3.2 ps (SS, func) and hold +3.0 ps
                (FF)
electrical      9 of 13 items pass; slew at SS in both modes, 89 pins over
                0.32 ns (worst ``_084495_/A2``, 0.489 ns), and at TT one
                pin (0.327 ns)
clocks          16 of 16 items pass
routing         6 of 6 items pass: 0 of 88,290 signal nets open, 0
                shorts, 0 rule violations, no net above M7 (supplies
                M9)
rtl             4 of 6 items pass; registers: 251 of 8,560 differ
                (``ahead_k``, ``lane_metric_sum`` and more), macros: 118
                of 834 SRAM inputs differ; 58 RTL registers
                (``lane_penalty[29]`` to ``[56]`` and others) and 6 final
                registers (``u_corner_turn.position_group``,
                ``position_symbol``) have no partner
equiv           6 of 6 items pass
crossings       6 of 6 items pass
structure       7 of 7 items pass
==============  =========================================================

The rtl check passed on the floorplan and on the clock tree database of
the same netlist (``ctsnet`` run, 7 of 7 items), and equiv passes between
the final and the synthesized netlist, so the pairing is lost after the
clock tree, in the global route repair (buffer removal, pin swaps, two
cloned gates) or the ECO. The six final registers without a partner have
names that the RTL side holds too. Not diagnosed in this run; ``mud:rtl``
stayed in the pending list with these figures. Record ``signoff_pass``,
section 3, traces the failure to the global route stage's setup repair.

7. ECO by threshold swaps
=========================

A routed ECO with new buffers (repair on extracted parasitics, new and
resized cells placed with every other cell locked, the changed nets'
wires destroyed, incremental global route, detailed route) was tried on
the first pass's routed database: 151 cells added, 303 resized, 988 nets
to route again. The detailed router's first pass went over the whole die
(18 GB at 10%, 35 GB at 20%) and read 1,098,332 markers from 30% on; it was
stopped at 50%. The ECO therefore swaps flavours only, which moves no wire:
the resizer's swap move for setup, and for hold a slower flavour (SL, then
L, then R) on the gate with the most setup slack of each missing path, kept
only if that gate's output still has the setup margin.

On the first pass's routed database, with the constraints of its register
names, it gave::

    ECO, before
    worst slack max -24.38
    worst slack min -300.45
    hold swaps, round 1: 27 endpoints under 3 ps, 27 cells slowed
    ...
    hold swaps, round 8: 2 endpoints under 3 ps, 1 cells slowed
    ECO: 257 cells changed threshold flavour
    ECO, after
    worst slack max 6.97
    worst slack min -246.46
    applied 257 threshold swaps, 0 signal nets without wires before and after

The two endpoints left are the reset pin path, which needs buffers and is
now repaired before routing.

8. Runs stopped or failed
=========================

=============================================  ============================================
run                                            result
=============================================  ============================================
routed ECO with buffers (first pass database)  stopped at 50% of the router's first pass,
                                               1,098,332 markers, 40 GB
global route, SDC read after the router        0 clock nets found (1,251 with the SDC
                                               first); stopped
global route, hold margin 20 ps                5,069 endpoints under the margin (171 at
                                               10 ps); repair not ended after 20
                                               minutes, stopped
global route, slew margin 20%                  GRT-0116 after repair
global route, no slew margin                   GRT-0116 after repair
=============================================  ============================================
