.. ----------------------------------------------------------------------------
.. closure6.rst
.. Frozen release 1.1 RTL from a fresh clone
.. ----------------------------------------------------------------------------

=============================================
Closure: frozen release 1.1 RTL, fresh clone
=============================================

1. Setup
========

Commit f562db8 (the RTL of the three area rounds, frozen, registers kept by
synthesis, the SRAMs in one north row) was built from a fresh clone with an
empty ``build/`` folder by ``make final THREADS=6`` (detailed route on
12). On the final database the own checks (``make own-checks``), the views
with their parent check (``make views views-check views-check-fault``), the
cell census and the sign-off run (``signoff run signoff/mud.toml -j 9
--record``, with its own output folder) then ran side by side, so this was
not one ``make signoff``. The clone's ``signoff/mud.toml`` had no
``[[rebuilt]]`` entry yet.

2. Timing through the flow
==========================

The following table gives setup at SS and hold at FF as each stage reported
them, against runs ``closure4`` and ``closure5``.

==================  ============  ============  ============  ============
stage               ``closure4``  ``closure5``  ``closure6``  area (um2)
==================  ============  ============  ============  ============
``3_3_place``       +0.39 ps      -0.51 ps      -0.24 ps      17,902
``4_cts``           -18.84 ps     -18.89 ps     -1.16 ps      18,384
``5_1_grt``         -31.03 ps     -42.07 ps     -32.70 ps     18,544
``5_3_eco`` before  -28.50 ps     -29.27 ps     -15.33 ps     18,544
``5_3_eco`` after   +3.01 ps      -21.67 ps     +1.90 ps      18,544
==================  ============  ============  ============  ============

The tree stage's repair ended at +0.004 ps with no failing endpoint, where
``closure4`` and ``closure5`` ended near -18 ps. Global route ended at
-32.70 ps on nine lane ``metric`` endpoints, as in ``closure4``. The
extraction read the worst path lighter (``u_despread.even_bank[111]``,
-15.33 ps), and one ECO pass of 176 flavour swaps (4 of them slower cells
for hold) ended at +1.90 ps setup (``u_lane_0.metric[46]``) and +3.27 ps
hold (a corner-turn scan link), with no slew violation. The resize stage
found nothing to resize and rerouted nothing. Detailed route ended with 0
violations after 65 minutes, at a peak of 29.0 GB.

The decision unit's gated sums and first-pass results, which finding A24 of
the design review named as hold hazards, read at worst +34.43 ps hold and
+33.32 ps setup (118 endpoints of ``g_sum``) and +81.90 ps hold and
+395.21 ps setup (38 endpoints of ``g_first_result``) on the final
database with the ECO's extraction, both corners loaded.

3. Area
=======

The following table sorts the final layout's standard cells by kind
(``make census``), against runs ``closure3`` (release 1.0) and
``closure4``.

===========================================  ============  ============  ============
kind                                         ``closure3``  ``closure4``  ``closure6``
===========================================  ============  ============  ============
logic from synthesis, after repair           7,642.5       6,245.9       6,101.4
flops and clock gates                        3,085.3       2,977.7       2,987.4
long-wire buffers of repair                  276.8         246.8         199.7
clock tree                                   234.1         233.7         222.6
hold buffers                                 124.2         163.7         209.2
timing repair buffers                        21.1          116.7         119.9
slew, port and other repair buffers          113.2         123.3         127.4
taps                                         161.6         149.6         149.6
standard cells without taps                  11,497.2      10,107.8      9,967.5
===========================================  ============  ============  ============

The standard cells fall by 13.3% from release 1.0, against the 15% of the
target (at most 9,770 um2), which is missed by 197.5 um2. Against
``closure4``, logic fell by 144.5 um2 and long-wire buffers by 47.1 um2,
while hold buffers grew by 45.5 um2. The final layout reads 44.83%
utilization (``check-final``), against 46%, and 16.75% SLVT.

The picture is ``release_1_1.png``, since the release build repeated this
layout exactly and drew the same picture. The SRAMs stand in one row from
the west edge, and the free area lies in the north-east corner, where no
unit has a reason to be.

4. Views
========

``make views`` wrote the views, and ``make views-check`` read the block's
own port slacks through the LEF and each corner's model within 5 ps::

    VIEWS PASS SS (21 slacks compared, 0 over 5.0 ps apart)
    VIEWS PASS FF (21 slacks compared, 0 over 5.0 ps apart)

The LEF and the three Liberty models of this run are committed under
``views/``, with ``[[rebuilt]]`` entries that compare them with the views
of a rebuild. Run alone on this build, the rebuilt check passed (``PASS
rebuilt 4 of 4 items passed``), which only shows that the entries read the
right files. The release run must reproduce them from a fresh clone at
the default of six threads.

5. Own checks
=============

Scan flush passed (``FLUSH PASS (16 chains, 598 shifts)``), the reset check
passed (``XCHECK PASS (0 of 9 control outputs unknown)``), and ``LOCKSTEP
PASS (11052 clk and 1040 pclk cycles, 236 output bits, 150,814 bit samples
compared, 196 bits toggled)``. Each fault target failed as it should.
``check-final`` failed on one item::

    FAIL  macros       u_est_mem_1.u_macro flush with the east edge

The check still held the old floorplan's rule. It now checks that the
estimate pair follows the pilot pairs in one row. Run again on this
database, it gave ``LAYOUT PASS (0 failed)``, and on the final database of
``closure4`` it failed as it must (``u_est_mem_0.u_macro abuts
u_pilot_mem_3.u_macro, 114.720 um apart``).

6. Sign-off
===========

The sign-off run, with ``--record``, ended::

    SIGNOFF PASS mud: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rtl check, which failed on ``closure4`` through merged registers,
passed (``PASS rtl 7 of 7 items passed``). ``runs/signoff.csv`` now holds
this run's figures. The following table gives them against release 1.0's.

=========================  ==============  ==============
figure                     ``closure3``    ``closure6``
=========================  ==============  ==============
setup slack at SS          +2.48 ps        +1.90 ps
hold slack at FF           +3.73 ps        +3.27 ps
worst slew (SS)            0.3161 ns       0.3185 ns
cell area                  11,497 um2      9,967 um2
die area                   47,589 um2      42,270 um2
utilization                43.08%          44.83%
power at TT (estimate)     37.28 mW        33.31 mW
IR drop                    0.60%           0.72%
synthesis cells            81,727          66,292
wire length                584,100 um      507,887 um
mutants, controls          27/30, 18/20    26/30, 18/20
=========================  ==============  ==============

The worst slew is on ``pilot_wdata[459]`` into ``u_pilot_mem_3``, 1.5 ps
under the limit. ``scripts/grt_parasitics.py`` on this build shows that the
global route estimate still reads the pilot write-data nets in the SRAM
channels lighter than the extraction (23.7 against 17.5 fF of wire, slew
318.5 against 246.8 ps on the worst), while across the 200 worst nets the
extraction reads 1.04 times the estimated slew at the median (0.92 to 1.21
from the 10th to the 90th percentile). No estimated slew passed the
repair threshold of 256 ps, with or without the M7 calibration, which
touches only 74 nets here. Repair before detailed route therefore still
does not see these nets' load, and the margin is 1.5 ps.

7. Not done
===========

- The release run: one ``make signoff`` from a fresh clone with
  ``--record``, then ``--release``. It was made later as run
  ``release_1_1`` (``runs/release_1_1.rst``).
- The assertions that findings A16, A26 and A29 of the design review ask
  for, which the RTL freeze holds back.
