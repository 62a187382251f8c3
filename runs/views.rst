.. ----------------------------------------------------------------------------
.. views.rst
.. Hand-off views of the sign-off run and their parent check
.. ----------------------------------------------------------------------------

=================================================
Hand-off views of the sign-off run, parent check
=================================================

1. Setup
========

The views were written by ``make signoff`` in run ``closure2`` (the second
clean rebuild, ``runs/closure2.rst``), from its final database and GDS,
after its sign-off run. The manifest names commit 10e0b49 with a dirty
tree, because the sign-off run had just rewritten ``runs/signoff.csv``.
Every view came from one OpenROAD session at a time, and each Liberty model
from a session with only its own corner loaded: the abstract and netlists
(25 s), one extraction (43 s), a report session for each mode at SS and FF
(79 to 110 s each) and a model session for each of SS, TT and FF (153 to
166 s each), 15 minutes in all. The parent check took 10 s.

The views were first built on the layout of run ``signoff_pass``, where
the parent check was brought up. Section 2 gives the faults found on the
way, with that run's figures.

2. Causes and fixes
===================

``write_abstract_lef -bloat_occupied_layers`` blocked every layer that
holds a shape, M8, M9 and the six threshold implants included, over the
shapes' bounding box (274.32 by 172.544 um) instead of the die, and covered
the M9 power pins with the M9 obstruction. It also named the clock pins as
signals. ``scripts/abstract_lef.py`` now blocks M1 to M7 over the die,
lists the 16 M8 straps as obstructions, keeps the 26 M9 straps as the power
pins, marks ``clk`` and ``pclk`` as clocks, and checks every pin's edge and
layer against the settings::

    abstract_lef.py: 463 pins on M5 south, 119 on M4 west, 26 power pin shapes,
        16 strap obstructions, M1 M2 M3 M4 M5 M6 M7 blocked over 275.40 by 172.80 um

``write_timing_model`` sets the SDC's derates aside, and a check value mixes
data and clock delays, which the parent cannot derate apart. A model
written without them lacks 5% of the data path and of the capturing clock
path in every input check, about 43 ps on ``re_valid`` at SS (404 ps of
data, 463 ps of clock), so a parent would read the inputs that much
optimistic. The model session now writes the derated delays into an SDF
(``scripts/derate_sdf.py``, 0.95 and 1.05, 0.90 and 1.10 on the SRAMs),
reads it back and removes the derates. In a trial at SS, the worst setup
slack of ``re_valid`` read 30.26 ps and that of ``dec_valid`` 270.25 ps
both with the derates and from the derated SDF. The model session of run
``signoff_pass`` wrote::

    derate_sdf.py: 333297 cell and 206006 net delays derated
    539303 of 539303 delays annotated from the derated SDF
    worst slack max 3.32
    worst slack min 1.04

These are 0.5 ps better in setup and 0.8 ps in hold than the block's own
figures (+2.80 and +0.26 ps), because the model session drops the driving
cell of the clock pins.

The parent check failed three times on the way, each with a cause in the
views or the check:

- With ideal clocks the parent moved the model's clock pin early by its
  insertion delay (macro clock tree delay, -323.16 ps at capture), and read
  the RE inputs about 320 ps short of the block. The parent's clocks are now
  propagated.
- The output arcs read 8 ps slow, because the SDF held the output buffers'
  delays into the 5 fF load and the model added its own load table on top.
  The model now reads the SDC view without its output loads.
- The scan inputs read 7 ps slow in setup and 10 ps fast in hold, because
  the parent timed the assumed ``BUFx4_ASAP7_75t_L`` driver into the pin
  again. The model's input arcs include it (29.3 ps on ``scan_in[14]`` at
  SS), so the parent now sets no driving cell on the data inputs.

A first version of the check also read both models before linking the
parent, which then linked either one. It now links with the slow model
alone and reads the fast one afterwards. The following table gives the
parent's slacks of three groups at each step, in ps. The first row was
timed again with the final views, the second comes from the run before the
last two fixes.

==================================================  ===========  ============  ================
parent                                              re in setup  re out setup  scan_clk in hold
==================================================  ===========  ============  ================
ideal clocks                                        -292.91      586.32        581.14
propagated clocks, output loads in the SDF,         29.27        32.16         43.38
drivers on the parent's inputs
final views and check                               30.26        41.31         36.13
block's own slack                                   28.05        40.49         33.43
==================================================  ===========  ============  ================

3. Views
========

The manifest of run ``closure2`` lists the views and their sizes, given in
the following table.

=====================================  ===============  ====================================================
file                                   bytes            contents
=====================================  ===============  ====================================================
``mud.gds``                            167,984,282      layout as the flow streams it
``mud.lef``                            89,131           abstract
``mud.v``                              10,314,156       final netlist
``mud_power.v``                        13,071,360       final netlist with supply pins
``mud_SS.spef``, TT, FF                150,681,088      flow extraction, identical at the three corners
                                       each
``mud_func_SS.lib``                    460,471          functional timing model at SS
``mud_func_TT.lib``                    459,947          functional timing model at TT
``mud_func_FF.lib``                    459,717          functional timing model at FF
``mud_func.sdc``                       235,856          functional constraints as sign-off reads them
``mud_shift.sdc``                      247,567          shift constraints as sign-off reads them
``mud_MODE_CORNER_*.rpt``              1,300 to 10,725  setup, hold, ports and clocks, 16 files
=====================================  ===============  ====================================================

The block's own reports equal sign-off's slacks of run ``closure2`` in
functional mode, misses included::

    func SS   worst slack max -9.99    worst slack min 5.13
    func FF   worst slack max 195.94   worst slack min -4.44

The SS model session read -7.71 ps and +6.89 ps, 2.3 ps and 1.8 ps better
than the block, because it drops the driving cell of the clock pins. The
fast model carries the fast delays: the clock-to-output arc of
``dec_valid`` starts at 396 ps in the FF model against 655 ps at SS
(checked on the first clean rebuild's views, which the same scripts wrote).

4. Parent check
===============

``make views-check`` read the technology LEF, ``mud.lef`` and both models in
a fresh session, linked a parent that wires every port of one ``mud``
instance to its own port, and timed it at SS under the budgets of the
functional constraints, each moved by the reference registers' arrival in
the model's header. The comparison with the block's own port slacks at SS
is given in the following table (setup, and hold on the inputs).

==========  ===  ======  ==========  ===========  ==========
group       dir  check   block (ps)  parent (ps)  difference
==========  ===  ======  ==========  ===========  ==========
re          in   setup   20.37       22.64        +2.27
re          in   hold    50.58       53.79        +3.21
re          out  setup   56.29       57.05        +0.76
desc        in   setup   62.51       64.79        +2.28
desc        in   hold    49.33       51.75        +2.42
desc        out  setup   58.81       59.55        +0.74
est         in   setup   219.53      221.80       +2.27
est         in   hold    41.95       45.80        +3.85
est         out  setup   145.04      145.83       +0.79
dec         in   setup   -9.99       -7.71        +2.28
dec         in   hold    85.67       89.35        +3.68
dec         out  setup   229.62      230.40       +0.78
apb         in   setup   4,217.28    4,219.08     +1.80
apb         in   hold    40.73       43.84        +3.11
apb         out  setup   4,703.99    4,704.64     +0.65
scan_clk    in   setup   243.11      245.41       +2.30
scan_clk    in   hold    5.13        8.27         +3.14
scan_clk    out  setup   166.78      167.41       +0.63
scan_pclk   in   setup   5,848.77    5,850.58     +1.81
scan_pclk   in   hold    49.47       52.12        +2.65
scan_pclk   out  setup   5,803.62    5,804.32     +0.70
==========  ===  ======  ==========  ===========  ==========

Every group agrees within the check's 5 ps, the missed ``dec`` input
budget of run ``closure2`` included. The parent reads 1.8 to 3.9 ps
more on the inputs because the block's SDC drives its clock pins with a
``BUFx4_ASAP7_75t_L`` (24.3 ps late, 20.9 ps early at SS), which the
derates spread between the reference register and the capturing register
with no common-path credit, and the model leaves that driver out.

``make views-check-fault`` raised the RE budget of a copy of the functional
constraints from 376 to 386 ps, and the check failed as it should::

    budget fault caught:
    FAIL  re         inp  setup         20.37        12.64      -7.73
    FAIL  re         out  setup         56.29        47.05      -9.24

The abstract script and the SDF derating stop on a bad input too. Given a
listing that expects 464 south pins, and an SDF without net delays, they
wrote::

    abstract_lef.py: 582 signal pins, expected 583
    abstract_lef.py: 463 pins on the south edge on M5, expected 464
    derate_sdf.py: bad.sdf has 59357 cell and 0 net delays

5. Not done or unchecked
========================

- Output hold is not compared, since the model's clock-to-output arcs hold
  the latest arrival only. The resets are not compared either: their bound
  ends on synchronizer pins that the parent cannot name.
- The fast and typical models were loaded but not timed in a parent, and
  the parent has no wires of its own.
- The abstract was loaded, not placed or routed against in a parent. The
  GDS is the flow's streamed file, copied, and was not checked again.
- ``mud_func.sdc`` was read back by each model session, less the clock
  pins' driving cells and the output loads. ``mud_shift.sdc`` was not read
  back. Both anchor their port delays at the SS reference registers.
- The shift reports leave the registers behind clock gates untimed (OpenSTA
  passes no edge through a gate whose test enable is held at 1), so their
  hold figures (+4.73 ps at SS, -0.95 ps at FF in run ``closure2``) are not
  sign-off's (-4.4 ps at FF).
- The views of run ``closure2`` come from a layout that is not signed off
  (``signoff/pending``: setup -10.0 ps on ``dec_ready``, hold -4.4 ps at FF
  on ``scan_in[0]``, port skew 1.9 ps over at SS), and the parent check
  compares SS only.
- LEF and Liberty are not committed, so sign-off's ``rebuilt`` check has
  nothing to compare.
