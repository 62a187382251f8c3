.. ----------------------------------------------------------------------------
.. closure5.rst
.. Third-round candidate from a fresh clone, stopped after its ECO
.. ----------------------------------------------------------------------------

=========================================================
Closure: third-round candidate, stopped after its ECO
=========================================================

1. Setup
========

Commit a61617a (the second round's RTL, the clock gates of the decision
unit and the descriptor, registers kept by synthesis, the SRAMs in one
north row) was built from a fresh clone with an empty ``build/`` folder by
``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. Before its sign-off step
the clone was moved on to commit 659b866, which changes only records and
``signoff/pending``. The run was stopped after the ECO stage, because the
ECO could not close setup and the cause was found in the RTL (section 3).

2. Timing through the flow
==========================

The following table gives setup at SS and hold at FF as each stage reported
them, with the area that OpenROAD counts (cells, taps and macros), against
run ``closure4``.

==================  ==============  ==============  ============
stage               ``closure4``    ``closure5``    area (um2)
==================  ==============  ==============  ============
``3_3_place``       +0.39 ps        -0.51 ps        17,881
``4_cts``           -18.84 ps       -18.89 ps       18,293
``5_1_grt``         -31.03 ps       -42.07 ps       18,483
``5_3_eco`` before  -28.50 ps       -29.27 ps       18,483
``5_3_eco`` after   +3.01 ps        -21.67 ps       18,483
==================  ==============  ==============  ============

Hold at FF ended the ECO at -2.70 ps (``u_lsfit.pilot_word[6]_reg``) after
-9.37 ps before it (``u_lsfit.write_addr_1[0]_reg``). Detailed route ended
with 0 violations after 81 minutes on 12 threads, at a peak of 28.7 GB.

3. Cause
========

At global route the fit unit, which had read +0.1 ps in ``closure4``, read
-28.5 ps on ``u_lsfit.end_position[3]_reg``. Its path starts at the
descriptor's working copy (``wk_count[1]``, named after the net it drives
into the corner-turn), which the new gate ``u_desc.u_copy_gate`` now
clocked::

    428.60 ^ u_desc.u_copy_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
    469.99 ^ clkbuf_0_u_desc.copy_clock/Y (BUFx12_ASAP7_75t_L)
    519.87 ^ u_corner_turn.wk_count[1]_reg/CLK (SDFHx1_ASAP7_75t_L)
    ...
   1377.39 ^ u_lsfit.end_position[3]_reg/CLK (SDFHx1_ASAP7_75t_L)   (436.39 after the edge)

The gate sits below a leaf of the main tree, and its own two levels put
the working copy 84 ps after the fit unit's registers. Most cells of the
path were already SLVT, so the ECO's flavour swaps could not recover it.
The working copy feeds every unit across the core, as finding A23 of the
design review foresaw. Commit f562db8 returned it to its hold multiplexer
(run ``closure6``). The lane's worst path (``distance[32]`` into
``metric[46]``, -42.07 ps at global route) lost 68 ps to skew between two
leaves of the lane's own gated branch, of which pessimism removal gave back
46 ps.

4. Not done
===========

The final stage, the own checks, the views and the sign-off run were not
made on this layout.
