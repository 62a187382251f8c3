.. ----------------------------------------------------------------------------
.. release_1_1.rst
.. Release 1.1 of the mud macro
.. ----------------------------------------------------------------------------

==========================
Release 1.1 of mud
==========================

1. Build
========

Release 1.1 is the final database of run ``release_1_1``. Commit 7c88c85
(the RTL frozen at f562db8, the flow, the committed views of run
``closure6`` and their ``[[rebuilt]]`` entries) was cloned afresh with an
empty ``build/`` folder, a link to a folder of its own, and built by one
invocation::

    make signoff SIGNOFF_FLAGS=--record

at the default of six threads (detailed route on 12). That invocation ran
the flow to GDS, the own checks, the views with their parent check, and the
sign-off run (``signoff run signoff/mud.toml -j 6 --record``). Nothing was
restarted or run by hand in the clone before it ended. The following table
gives the time of each flow stage.

==================  ========  ==================  ========
stage               time (s)  stage               time (s)
==================  ========  ==================  ========
``1_synth``         202       ``4_cts``           904
``2_5_pdn``         102       ``5_1_grt``         1,432
``3_1_global``      177       ``5_2_drt``         3,548
``3_3_place``       342       ``5_3_eco``         416
``4_1_tree``        100       ``5_4_resize``      129
``6_final``         226       other stages        47
==================  ========  ==================  ========

The flow took 2 h 7 min, and detailed route peaked at 28.7 GB. The own
checks took 25 minutes, the views and their checks 12, and the sign-off
run 44. The whole invocation took 3 h 28 min and exited with 0.

2. Reproduction of run closure6
===============================

Run ``closure6`` built commit f562db8 in the same way (``make final
THREADS=6``). The commits between f562db8 and 7c88c85 change records, the
own layout check, the committed views, the ``[[rebuilt]]`` entries and
make's default thread count, and no input of a flow stage. The release
build repeated ``closure6`` exactly: the synthesized netlist, the placed
database, the final netlist and the final DEF are byte for byte the same,
and so are the reports of the tree, global route, detailed route and ECO
stages and the final setup and hold reports. The layout picture drawn from
the release database (``release_1_1.png``) equals the one of
``closure6``.

Its stages therefore read as in ``runs/closure6.rst``, section 2:
placement -0.24 ps, the tree -1.16 ps, global route -32.70 ps with no
overflow, detailed route 0 violations, and one ECO pass of 176 flavour
swaps from -15.33 ps to +1.90 ps setup and +3.27 ps hold, after which the
resize stage found nothing to resize.

3. Own checks and views
=======================

Every own check of ``make own-checks`` passed on the final layout and
netlist, and each fault target failed on its spoiled input::

    LAYOUT PASS (0 failed)
    FLUSH PASS (16 chains, 598 shifts)
    XCHECK PASS (0 of 9 control outputs unknown)
    LOCKSTEP PASS (11052 clk and 1040 pclk cycles, 236 output bits, 150,814 bit samples compared, 196 bits toggled)

``check-final`` read 44.83% utilization of the 41,362.9 um2 core (78,933
cells and macros, fill left out) and 16.75% SLVT (13,218 of 78,927 cells).
Its fault target caught the SLVT, wire, via, strap, unrouted and halo
faults. The scan flush fault caught a skipped flop on chain 3, an open
scan input on chain 7 and an extra inversion on chain 15. The reset X
fault caught three control outputs left unknown, and the lockstep fault
caught both of its spoiled netlists.

``make views views-check views-check-fault`` wrote the views and passed
the parent check at both corners (``runs/views.rst``)::

    VIEWS PASS SS (21 slacks compared, 0 over 5.0 ps apart)
    VIEWS PASS FF (21 slacks compared, 0 over 5.0 ps apart)

and the budget faults failed at SS (the RE budget) and at FF (the minimum
input delay, on all seven input groups). The abstract and the three
timing models equal the committed ones under ``views/`` byte for byte.

After the invocation ended, the census script of ``make census``
(``scripts/cell_census.py``) ran on the final database, with the same
result as on ``closure6`` (9,967.5 um2 without taps), and ``make
views-probes`` ran on the same database in a build folder of its own: the enable slack of each clock gate and the assumed input
driver's delay, which the integration notes and row A31 of the design
review quote.

4. Verdicts
===========

Two sign-off runs judged the same database. The first is the step of
``make signoff`` with ``--record``. It wrote ``runs/signoff.csv`` with the
same figures as run ``closure6``, so the committed file did not change.
The second applied the release bars, under which an open item of the
command's checks fails, with its own output folder. Their last lines were::

    signoff run signoff/mud.toml -j 6 --record --out build/signoff/mud        (44 minutes)
    SIGNOFF PASS mud: 29 passed; not applicable: frozen, antenna, levels, faults, record

    signoff run signoff/mud.toml -j 12 --release --out build/signoff/release  (32 minutes)
    SIGNOFF PASS mud: 30 passed; not applicable: frozen, antenna, levels, faults

The ``rebuilt`` check passed in both (4 of 4 items): the committed LEF and
Liberty models equal the ones that the release build wrote. The rtl check
passed 7 of 7 items, with 236 of 236 outputs and 7,728 of 8,213 registers'
next states proved equal to the RTL. The DRC deck ran on 89 of the die's
442 windows. The mutant check caught 26 of 30 and 18 of 20, and coverage
read 100% of lines and 99.83% of branches.

The release run's ``record`` check compared its 16 figures with
``runs/signoff.csv`` and passed. The pending row ``area-target`` is the
project's own and names no check of the command, so it does not fail the
release bars; it stays open all the same (section 6). While the release
build ran, the same release run on the database of ``closure6`` with the
configuration of commit 7c88c85 (3 threads, its own output folder) had
given the same verdict line.

5. Release 1.0 against release 1.1
==================================

The following table compares the two releases, each figure from the
sign-off run of the run named, except the standard-cell area, which is
``make census`` (cells without taps), and the utilization and SLVT share,
which are ``check-final``.

===========================================  ====================  ====================
figure                                       1.0 (``closure3``)    1.1 (``release_1_1``)
===========================================  ====================  ====================
cells at synthesis, as sign-off counts them  81,727                66,292
standard cells without taps                  11,497.2 um2          9,967.5 um2 (-13.3%)
die area                                     47,589 um2            42,270 um2
utilization                                  43.08%                44.83%
SLVT share                                   23.65%                16.75%
power at TT on the workload (estimate)       37.28 mW              33.31 mW
setup slack at SS                            +2.48 ps              +1.90 ps
hold slack at FF                             +3.73 ps              +3.27 ps
worst slew (SS, limit 0.32 ns)               0.3161 ns             0.3185 ns
port register skew at SS (limit 0.0471 ns)   0.0246 ns             0.0376 ns
IR drop, worst rail                          0.60%                 0.72%
wire length                                  584,100 um            507,887 um
scan chains, flops, shifts                   16, 8,443, 616        16, 8,167, 598
mutants, all and control                     27/30, 18/20          26/30, 18/20
subframe cycles                              36,119                36,119
===========================================  ====================  ====================

The standard cells fall by 13.3%, against the 15% of the area target.
Setup, hold, slew and port register skew margins are smaller than in
release 1.0: the worst slew is on ``pilot_wdata[459]`` into
``u_pilot_mem_3``, and the port register skew of ``dec_data[33]_reg``.

6. Open items and limits
========================

- The area target (at most 9,770 um2 of standard cells without taps) is
  missed by 197.5 um2 after three rounds of recovery, and stays in
  ``signoff/pending`` as ``area-target``. ``runs/area.rst`` and the README
  say what limits it.
- Findings A16, A26 and A29 of the design review need changes of the RTL,
  which the freeze holds back, and the penalty rounding mutant survives
  the locked bench runs (A14; the range case ``penalty`` kills it).
- The global route estimate still reads the pilot write-data nets in the
  SRAM channels lighter than the extraction (``runs/closure6.rst``, section
  6), so repair before detailed route does not see their load.
- The limits of the release 1.0 sign-off still hold: the DRC ran on a part
  of the die's windows, LVS traced metal to the cells' pins with no device
  deck, IR drop was fed at the 12 M9 pins of each rail, and power and IR
  drop are estimates, since the SRAM models are abstract.
- The rtl check passed with 7,728 of 8,213 registers' next states proved
  equal to the RTL; every output, clock, reset and SRAM input was proved,
  and ``make lockstep`` compares the final netlist's outputs with the RTL's.
- The timing models cover functional mode only, and output hold is not
  modelled.
