.. ----------------------------------------------------------------------------
.. power_closure3.rst
.. Third closure run of release 1.2
.. ----------------------------------------------------------------------------

========================================
Third power closure run of release 1.2
========================================

1. The run
==========

Run ``power_closure3`` builds the flow of release 1.2 with the fixed tree
stage (commits 307f6ab and 6d0fbae, ``runs/power_closure2.rst``, section
2) from a fresh clone of commit 4581eb6 with an empty ``build/`` folder, by
``make signoff SIGNOFF_FLAGS=--record`` at the default of six threads
(detailed route on 12). Synthesis and placement repeat those of run
``power_closure2`` byte for byte (``1_synth.v`` and ``3_3_place.odb``), and
the tree stage's reports repeat those of version ``tree_near16`` on the
same placement. Global route ended at -20.08 ps setup and +10.01 ps hold
(TNS -128.12 ps), against -18.96 and +10.01 ps for ``tree_near16``.

==================  ========  ==================  ========
stage               time (s)  stage               time (s)
==================  ========  ==================  ========
``1_synth``         188       ``4_cts``           995
``2_5_pdn``         128       ``5_1_grt``         1,328
``3_1_global``      194       ``5_2_drt``         4,542
``3_3_place``       399       ``5_3_eco``         614
``4_1_tree``        74        other stages        13
==================  ========  ==================  ========

2. Detailed route
=================

The first detailed route ended with one violation, and the stage failed:

::

    violation type: Metal Spacing
        srcs: inst:u_pilot_mem_3.u_macro net:u_pilot_mem_3.rdata\[58\]
        bbox = (79.2230, 89.8200) - (79.2400, 89.8380) on Layer M2

The net runs from the SRAM's pin on its west edge (x = 79.24 um, M4) down
to an inverter below the macro. On its way it jogs from one M3 track to
the next on M2 at y = 89.829 um, and the via at the M3 track of x = 79.209
um, the last one before the edge, ends its M2 enclosure 0.017 um from the
SRAM's M2 obstruction, which reaches the edge. The router left this one
violation in place through its last iterations (from the 49th at the
latest).

A thin M2 obstruction along every macro edge (0.036 um, ``flow/route_strips.tcl``,
removed again before the database is written) moved the same jog one track
out, and the route ended in the same way against the strip (bbox x =
79.187 to 79.204 um). The router keeps a wire's spacing to an obstruction on
its own layer, but not a via enclosure's on the layer below, so the strip
now lies on M3: it takes away the last M3 track before each edge, and a via
on the next track keeps 0.053 um from the M2 obstruction. The third start
of detailed route, from the same global route, ended with 0 violations
after 4,542 s at a peak of 28.0 GB.

3. Timing after detailed route
==============================

The ECO read the routed layout at -32.79 ps setup at SS (TNS -579.5 ps, 99
endpoints) and -2.94 ps hold at FF before its swaps. Its flavour swaps
fixed 80 of the setup endpoints and the hold misses, and ended at -32.90 ps
setup on 19 endpoints (TNS -179.8 ps) and +3.03 ps hold. The worst four
endpoints are bits 58 to 62 of ``u_lane_0.slope_term``, the last a
``u_despread.odd_bank`` bit:

=====================================  ==========
endpoint (before the ECO)              setup (ps)
=====================================  ==========
``u_lane_0.slope_term[61]_reg/D``      -32.79
``u_lane_0.slope_term[58]_reg/D``      -26.87
``u_lane_0.slope_term[60]_reg/D``      -20.01
``u_lane_0.slope_term[62]_reg/D``      -18.63
``u_despread.odd_bank[111]_reg/D``     -17.54
=====================================  ==========

The worst path starts at ``ahead_k[2]_reg``, on ``clkbuf_leaf_5_clk_regs``
under the register tree's trunk ``clkbuf_1_1__f_clk_regs``, and ends in the
lane's slope gate tree. The launch clock arrives at 470.5 ps and the
capture clock at 359.6 ps, so 110.9 ps of skew works against a path that
is already all SLVT and has no flavour left to swap. The trunk drives
eleven leaves across the core (52.2 fF, 69.0 ps of slew), and its leaf 5
adds 73.3 ps. Run ``power_closure2`` failed on the same endpoint from the
same launch register (``runs/power_closure2.rst``, section 3), and run
``power_closure`` passed it after its ECO. The register tree's delay chain
(ten ``BUFx12``, 245 ps) balances its mean latency against the gated
trees', and the late leaves of the trunk stand about 110 ps behind the
lane's gated leaves.

4. Final layout and own checks
==============================

The flow went on through the final stage (``5_4_resize`` 152 s, ``6_final``
232 s) at the ECO's slack, -32.90 ps setup (TNS -179.83 ps) and +3.03 ps
hold. Once the GDS was written, the invocation was stopped, and the
sign-off run (``signoff run signoff/mud.toml -j 6 --record``), the views
with their parent check, and ``check-final``, ``census``, ``scan-flush``
and ``xcheck`` were started side by side on its database. The own checks
passed:

- ``check-final``: 45.59% utilization of the core without taps and
  fill, and 17.37% SLVT (13,494 of 77,665 cells).
- ``make census``: 9,871.9 um2 of standard cells without taps, 1.0% under
  release 1.1's 9,967.5 um2 (1,993 hold buffers of 145.3 um2, 727 clock
  tree cells of 169.7 um2).
- ``scan-flush``: FLUSH PASS (16 chains, 598 shifts).
- ``xcheck``: XCHECK PASS (0 of 9 control outputs unknown).

The sign-off run had not ended when this record was written. Of the
checks that had ended, lock, size, structure, design, crossings, lvs,
coverage, grid, equiv, parasitics, electrical, corners, bench, macros,
placement and power passed, and slack failed on one item::

    fail setup/func/SS: -0.032902 ns (at least 0), ahead_k[2]_reg/QN to
    u_lane_0.slope_term[61]_reg/D; 13 of 17215 endpoints miss, by 0.1798 ns in all

The rebuilt check stopped with an error, since it ran before the views
existed (the committed views are release 1.1's in any case). The clocks,
gatesim, rtl, mutants, drc, ir and routing checks had not ended, so this
run gives no verdict line, no power figure, no clock slew and no port
register skew.

Its setup miss means that this layout does not sign off. The next change
is to the register tree's late leaves under ``clkbuf_1_1__f_clk_regs`` (or
the placement of ``ahead_k`` beside the lane), judged at the tree stage and
at global route on the same placement before another detailed route.
