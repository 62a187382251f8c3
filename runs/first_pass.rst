.. ----------------------------------------------------------------------------
.. first_pass.rst
.. First full pass to GDS on the sized outline
.. ----------------------------------------------------------------------------

=====================================
First full pass
=====================================

1. Setup
========

The RTL of commit 9c23b49 (one lane) was synthesized and placed on the
outline sized from the clock tree and global route run (core 273.24 um by
170.64 um), and taken through the clock tree, global route, detailed route,
ECO, fill and GDS with the flow of commit fde4a4a. Stages ran on 8 threads,
and detailed route on 12. The placement read +1.6 ps of setup at SS and
+7.5 ps of hold at FF with ideal clocks, and 20,470 um2 (43.9%).

2. Clock tree
=============

Two faults of the earlier tree were taken out by scripted steps.

The scan chains were stitched by location after global placement, so that
neighbouring links often joined flops on different leaf buffers, and hold
repair then put 2,685 buffer chains on scan inputs alone. The new restitch
stage keeps each chain's flops but puts them in order of their leaf clock
nets::

    restitched 16 chains by leaf clock net: links between leaves 5408 before, 1401 after; 54 repeaters removed

With the SRAM clock pins off their gates while the tree was built, the
latency balancer strung 24 delay buffers ahead of the pilot SRAM gates
(``delaybuf_1_clk`` to ``delaybuf_17_clk`` on their branch alone), which
clocked those SRAMs at 915 to 948 ps against 490 to 565 ps at the registers
and gave -369 ps of hold at each SRAM input. Delay buffers whose only sinks
are SRAM gates are now removed before the pins are put back::

    removed 17 delay buffers ahead of the SRAM gates: delaybuf_1_clk ... delaybuf_17_clk

The following table gives the SRAM clock arrivals at SS after the tree, and
the registers' spread for comparison.

=====================================  ===================================
sink                                   clock arrival at SS (ps)
=====================================  ===================================
``u_est_mem_0``, ``u_est_mem_1``       455.8, 450.8
``u_pilot_mem_0`` to ``_3``            549.5, 562.4, 583.0, 562.7
ungated registers of ``clk``           mean 495.5, up to 557.1
gated registers, by gate               mean 506 to 564
=====================================  ===================================

The pilot SRAMs stay up to 90 ps behind the registers that feed them,
because the remaining delay buffers ahead of them also serve registers.
Their inputs took most of the tree stage's hold buffers.

3. Timing through global route
==============================

The following table gives the worst slack before and after repair, setup
at SS and hold at FF, with the hold buffers inserted. The earlier run on
the planning core is given for comparison.

===========================  ==========  ==========  ==========  ==========  ============
stage                        setup (ps)  TNS (ns)    hold (ps)   hold TNS    hold buffers
===========================  ==========  ==========  ==========  ==========  ============
4_cts before repair          -219.2      -24.25      -98.3       -25.86
4_cts after repair           -2.3        -0.003      +8.3        0           2,456
5_1_grt before repair        -54.6       -6.85       -13.8       -0.075
5_1_grt after repair         -8.6        -0.012      +7.9        0           232
earlier run, 5_1_grt         -5.9        -0.025      +9.3        0           6,743
===========================  ==========  ==========  ==========  ==========  ============

Global route had no overflow, with 33.8% use of M2 and 25.3% of M3. The
area after global route was 21,154 um2 (45.4%).

4. Detailed route
=================

Detailed route ran 5,761 s on 12 threads with a peak of 36 GB, and ended
with no violation. Its first pass left 21,040 violations, mostly end-of-line
keep-out and shorts on M2::

    [INFO DRT-0199]   Number of violations = 21040.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    detailed route violations: 0

The router's wire length was 626,000 um, 85% of it on M2 to M4.

5. ECO
======

Extraction of the routed database read -20.9 ps of setup (TNS -0.58 ns) at
SS and -9.9 ps of hold (TNS -0.044 ns) at FF. Three ECO runs failed before
the one that was kept:

- The fanout violation count (``sta::max_fanout_violation_count``) crashed
  OpenROAD. The Liberty sets no fanout limit, so only slew and capacitance
  are counted now.
- Buffer repair (80 cells, 400 nets rerouted) followed by an incremental
  detailed route gave 1,119,802 markers and 40 GB at 30% of the router's
  first pass, and was stopped.
- A swap of threshold flavours with the global router idle crashed in its
  net callback, and with it live the swaps dropped the wires of 363 nets.
  That database reached sign-off, whose lvs check reported the 363 nets
  open, and the run was stopped.

The kept ECO finds the swaps in a timing session and applies them to the
routed database in a plain odb session, which keeps every wire::

    ECO: 118 cells changed threshold flavour
    applied 118 threshold swaps, 0 signal nets without wires before and after

The 118 swaps (all to SLVT) brought setup to 0.0 ps in the flow's own
extraction. The hold misses need buffers, which need a routed ECO that does
not yet work, so they were left.

6. Own checks
=============

The own checks ran on the final database and netlist, as the following
table shows.

========================  ========  ==============================================
check                     time (s)  result
========================  ========  ==============================================
``check-final``           93        pass, utilization 45.37%, SLVT 27.58%
``scan-flush``            256       pass, 16 chains, 616 shifts
``xcheck``                62        fail, ``est_last`` unknown at all 500 edges
``check-final-fault``     738       six faults caught
``scan-flush-fault``      188       three chain faults caught, 13 chains pass
``xcheck-fault``          72        cut ``dec_valid`` and missing ``presetn`` caught
========================  ========  ==============================================

The X check found ``est_last`` without a reset. It was given one (commit
c3217ed, the last RTL change before the freeze), and the X check of the
frozen RTL's placed netlist then passed for all nine control outputs. The
layout check passes a database where some nets carry no wire, since it asks
for routed wires only as a whole, and leaves opens to sign-off.

7. Frozen RTL
=============

The frozen RTL was taken through global route on the same outline with the
same scripts, to confirm the outline. It read 43.77% utilization after
placement (setup +2.0 ps, hold +6.3 ps, ideal clocks) and 21,008 um2 (45%)
after global route, with setup -5.0 ps (TNS -0.019 ns), hold +7.2 ps and no
overflow. Its detailed route was not run.

8. Sign-off
===========

``signoff run signoff/mud.toml --record`` ran on the final database, GDS
and netlist in 51 minutes on 12 jobs. It ended as follows::

    figures: bench_subframe_cycles=36119 synth_cells=92368 die_area_um2=47589 core_area_um2=46626
             cell_area_um2=12565 wire_length_um=6.2359e+05 power_mw=38.156 period_ns=0.941
             setup_slack_ns=-0.024214 hold_slack_ns=-0.30045 ...
    SIGNOFF FAIL mud (not signed off): 24 passed; failed: rtl, slack, electrical; open: goals

The following table gives the failing items. Paths that touch the SRAMs
are estimates, since their timing views are typical only.

=====================  =============================================================
item                   result
=====================  =============================================================
slack setup/func/SS    -24.2 ps, ``dec_ready`` to ``u_decide.queue_count[0]_reg/D``,
                       49 endpoints
slack hold/func/FF     -9.9 ps, ``u_lane_0.slope_term[0]_reg/QN`` to
                       ``u_despread.odd_bank[461]_reg/SI``, 10 endpoints
slack hold/func/TT     -0.4 ps, one scan input
slack hold/shift       -300 ps at SS, -231 ps at TT, -194 ps at FF, ``presetn`` to
                       ``u_cdc.config_acknowledge_reg/D``
electrical slew        70 pins over 0.32 ns at SS (worst 0.428 ns), 3 clock gate SE
                       pins over by 1.3 ps at FF
rtl                    415 of 8,547 registers and 116 of 834 SRAM inputs read as
                       different, 70 RTL registers without a partner
goals                  36,119 subframe cycles against 20,000 (pending)
=====================  =============================================================

Every other check passed: lock, design, bench, coverage, mutants (26 of 30
and 18 of 20 on this RTL and bench), gatesim (24 items, both netlists),
size, structure, equiv, crossings, placement, macros, grid, routing (0
opens and shorts), parasitics, corners, clocks, sdc, constrained,
exceptions, drc, lvs, power (38.16 mW at TT on the workload) and ir (0.58%
on VDD, 0.61% on VSS, against 3%). DRC ran on 101 of the die's 504 windows,
and 54,472 markers in 17 rules that stock blocks also break were not
judged. LVS traced metal to cell pins, since the kit has no device deck.
The drop was fed at the 13 pin shapes of each rail.

The rtl failure is not diagnosed. The equivalence of the final and
synthesized netlists is proved, and every bench run passes on both, so the
difference lies in how the check pairs the RTL's registers with the
synthesized ones (``lane_penalty`` and 69 more have no partner).

9. Not done
===========

- The frozen RTL was not routed, so the routed design does not come from
  ``make signoff`` on a clean checkout. The stages after global route were
  run by their own commands in a separate checkout of the pre-freeze
  commit, with the stage scripts of commit af42575.
- No buffer was added after routing, so the hold, slew and input-path misses
  stay.
- The flow reads both FF RVT ``SIMPLE`` Liberty files (211120 and 250407),
  while the platform names only the first. Its hold repair may therefore
  see other FF delays for some RVT cells than sign-off does.
