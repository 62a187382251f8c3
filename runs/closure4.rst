.. ----------------------------------------------------------------------------
.. closure4.rst
.. First-round area RTL on the re-sized outline, fresh clone
.. ----------------------------------------------------------------------------

=====================================================
Closure: first-round area RTL on the re-sized outline
=====================================================

1. Setup
========

The RTL of the first area round (``runs/area.rst``, sections 4 to 8) was
built from a fresh clone at commit 995cfe4 with an empty ``build/`` folder,
by ``make final`` on 8 threads (detailed route on 12). The outline is the
re-sized core of 257.04 um by 160.92 um, and the flow carries the M7
capacitance of the global route estimate (``runs/grt_calibration.rst``).
The flow ran once through GDS. The sign-off run and the own checks then
ran side by side on the final database (section 5).

2. Timing through the flow
==========================

The following table gives setup at SS and hold at FF as each stage reported
them, with the area that OpenROAD counts (cells, taps and macros).

==================  ==============  ============  ===============  ============
stage               setup (ps)      hold (ps)     TNS (ns)         area (um2)
==================  ==============  ============  ===============  ============
``3_3_place``       +0.39           +7.44         0                18,043
``4_cts``           -18.84          +9.30         -1.836           18,470
``5_1_grt``         -31.03          +10.06        -0.186           18,684
``5_3_eco`` before  -28.50          -1.28         -0.607           18,684
``5_3_eco`` after   +3.01           +3.50         0                18,684
``6_final``         +3.01           +3.50         0                18,684
==================  ==============  ============  ===============  ============

The tree stage's repair ended at -18.5 ps on 196 endpoints, where release
1.0 ended at +0.2 ps, and global route's two repairs ended at -28.3 ps on
nine lane metric endpoints::

    final |  0 |  168 |  47 |  0 |  0 | +0.0% | -28.301 | -10582.8 | -167.2 | 9 | u_lane_0.metric\[47\]_reg/D

The extraction of the routed layout read the same paths lighter. The ECO
read -28.50 ps on 155 endpoints before its swaps, and one pass of 299
flavour swaps (11 of them slower cells for hold) ended at +3.01 ps setup and
+3.50 ps hold with no slew violation. The resize stage found nothing to
resize and rerouted nothing. The worst endpoints of the final layout by
unit are ``u_lane_0.product[108]_reg`` (+3.0 ps), ``u_despread.odd_bank``
(+3.3 ps) and ``u_decide.decision[24]_reg`` (+3.8 ps).

3. Route and run time
=====================

Global route ended with no overflow. Detailed route ended with 0 violations
after 73 minutes on 12 threads, at a peak of 30.8 GB (release 1.0: 77
minutes, 35.5 GB). The tree stage took 27 minutes and global route 35,
against 6 and 25 in release 1.0, because their repairs had more to do.

4. Area
=======

The following table sorts the final layout's standard cells by kind
(``make census``), against release 1.0's final layout (run ``closure3``).

===========================================  ==============  ==============
kind                                         ``closure3``    ``closure4``
===========================================  ==============  ==============
logic from synthesis, after repair            7,642.5 um2     6,245.9 um2
flops and clock gates                         3,085.3 um2     2,977.7 um2
long-wire buffers of repair                    276.8 um2       246.8 um2
clock tree                                     234.1 um2       233.7 um2
hold buffers                                   124.2 um2       163.7 um2
timing repair buffers                           21.1 um2       116.7 um2
slew, port and other repair buffers            113.2 um2       123.3 um2
taps                                           161.6 um2       149.6 um2
standard cells without taps                  11,497.2 um2    10,107.8 um2
===========================================  ==============  ==============

The standard cells fall by 12.1%, against the 15% of the target (at most
9,770 um2), so the target is missed by 338 um2. Logic fell by 1,397 um2,
while the timing repair and hold buffers grew by 135 um2, since the lane's
stages reached placement with less slack (``runs/area.rst``, section 10).

The layout picture is ``closure4.png``. The north band between the SRAM
groups is still nearly empty, as in release 1.0, so the floorplan has been
re-sized but not yet redesigned.

5. Sign-off
===========

The sign-off run (``signoff run signoff/mud.toml -j 10`` with its own output
folder, without ``--record``) and ``make own-checks`` ran side by side on
the final database, not as one ``make signoff``. The run ended::

    SIGNOFF FAIL mud (not signed off): 27 passed; failed: rtl, record; not applicable: frozen, antenna, rebuilt, levels, faults

Slack, clocks, electrical, routing, DRC, LVS, IR drop, power, equivalence,
gatesim, coverage and mutants passed. Two checks failed:

- ``rtl``: 213 of 8,165 registers' next states and 118 of 834 SRAM inputs
  differ from the RTL, all through 56 RTL registers that have no partner
  in the netlist (``lane_penalty[49]`` to ``[53]`` and others, merged or
  recoded by synthesis) and six netlist registers with none in the RTL::

      fail registers: 213 of 8165 registers' next states differ from the RTL: ahead_k[0], ahead_k[1], ahead_k[2], ahead_k[3], lane_metric_sum[128] and 208 more
      note: 56 registers of the RTL have no partner: lane_penalty[53], lane_penalty[52], lane_penalty[51], lane_penalty[50], lane_penalty[49] and 51 more

  Release 1.0 passed this check on its final netlist and failed it on its
  restitched one, so the pairing depends on the netlist. ``make lockstep``
  passes on the same netlist.
- ``record``: ``runs/signoff.csv`` holds release 1.0's figures, and seven
  differ beyond their band (cell area 10,108 against 11,497 um2, die area
  42,270 against 47,589 um2, power 34.62 against 37.28 mW, synthesis cells,
  timed endpoints, wire length, core area). The release run renews it.

Its figures, against release 1.0's sign-off run, are given in the following
table.

=========================  ==============  ==============
figure                     ``closure3``    ``closure4``
=========================  ==============  ==============
setup slack at SS          +2.48 ps        +3.01 ps
hold slack at FF           +3.73 ps        +3.50 ps
cell area                  11,497 um2      10,108 um2
die area                   47,589 um2      42,270 um2
power at TT (estimate)     37.28 mW        34.62 mW
synthesis cells            81,727          67,510
wire length                584,100 um      556,080 um
=========================  ==============  ==============

The own checks passed: ``check-final`` (utilization 45.17% of 41,362.9 um2,
SLVT 17.51%), 16 chains flush in 596 shifts, 0 of 9 control outputs
unknown after reset, and ``LOCKSTEP PASS`` (11,052 clk cycles, 196 of 236
output bits toggling). Each fault target failed as it should.

6. Not done
===========

- The release run: this was ``make final`` and separate sign-off commands
  on the first round's RTL, not one ``make signoff`` on the release RTL.
- The second round's RTL (commit bf84acd) has only been placed (run
  ``area_r2``).
- The views of this layout were not written, so the LEF and Liberty were
  not committed.
