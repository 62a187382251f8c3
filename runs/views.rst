.. ----------------------------------------------------------------------------
.. views.rst
.. Hand-off views of the sign-off run and their parent check
.. ----------------------------------------------------------------------------

=================================================
Hand-off views of the sign-off run, parent check
=================================================

1. Setup
========

The views were written from the final database and GDS of run
``release_1_1`` (the release build of release 1.1, ``runs/release_1_1.rst``)
by the views step of its ``make signoff`` invocation, which runs ``make
views views-check views-check-fault`` on the default six threads. The
manifest names commit 7c88c85 with a clean tree. Every view came from one
OpenROAD session at a time, and each Liberty model from a session with only
its own corner loaded: the abstract and netlists (28 s), one extraction
(38 s), a report session for each mode at SS and FF (63 to 83 s each) and a
model session for each of SS, TT and FF (98 to 123 s each), 11.5 minutes in
all. The parent check took 23 s at the two corners.

The abstract (``mud.lef``) and the three timing models are committed under
``views/`` as generated files from run ``closure6``, which built the same
RTL and flow, and the sign-off run's ``rebuilt`` check compares them with
the ones that the release build wrote. The release build's four files are
byte for byte the committed ones. Of its other views, only the SPEF (its
date) and the SDC views (the commit named in their header) differ from
those of ``closure6``.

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

The manifest of run ``release_1_1`` lists the views and their sizes, given
in the following table.

=====================================  =================  ====================================================
file                                   bytes              contents
=====================================  =================  ====================================================
``mud.gds``                            142,988,022        layout as the flow streams it
``mud.lef``                            89,065             abstract, committed as ``views/mud.lef``
``mud.v``                              8,909,563          final netlist
``mud_power.v``                        11,246,803         final netlist with supply pins
``mud_SS.spef``, TT, FF                126,846,917 each   flow extraction, identical at the three corners
``mud_func_SS.lib``                    460,599            functional timing model at SS, committed
``mud_func_TT.lib``                    460,038            functional timing model at TT, committed
``mud_func_FF.lib``                    459,716            functional timing model at FF, committed
``mud_func.sdc``                       238,907            functional constraints as sign-off reads them
``mud_shift.sdc``                      240,701            shift constraints as sign-off reads them
``mud_MODE_CORNER_*.rpt``              1,300 to 12,287    setup, hold, ports and clocks, 16 files
=====================================  =================  ====================================================

The abstract script wrote::

    abstract_lef.py: 463 pins on M5 south, 119 on M4 west, 24 power pin shapes,
        16 strap obstructions, M1 M2 M3 M4 M5 M6 M7 blocked over 259.20 by 163.08 um

The block's own reports equal sign-off's slacks of run ``release_1_1`` in
functional mode::

    func SS   worst slack max 1.90     worst slack min 20.68
    func FF   worst slack max 219.03   worst slack min 3.27

The model sessions read the following worst slacks, in ps, and derated the
delays as shown. They drop the driving cell of the clock pins, so the SS
model reads the block within a fraction of a picosecond, and the FF model
reads hold 0.53 ps worse than the block.

======  ==========  ==========  ============  ===========
corner  setup (ps)  hold (ps)   cell delays   net delays
======  ==========  ==========  ============  ===========
SS      1.90        20.87       285,174       173,193
TT      158.18      13.15       285,174       173,193
FF      221.73      2.74        303,920       173,193
======  ==========  ==========  ============  ===========

4. Parent check
===============

``make views-check`` read the technology LEF, ``mud.lef`` and one corner's
model in a fresh session for each of SS and FF, linked a parent that wires
every port of one ``mud`` instance to its own port, and timed it under the
budgets of the functional constraints, each moved by the reference
registers' arrival in the model's header. The comparison with the block's
own port slacks at the same corner is given in the following table (setup,
and hold on the inputs), in ps.

==========  ===  ======  ==========  ==========  ==========  ==========  ==========  ==========
group       dir  check   block, SS   parent, SS  difference  block, FF   parent, FF  difference
==========  ===  ======  ==========  ==========  ==========  ==========  ==========  ==========
re          in   setup   6.01        7.91        +1.90       253.89      256.45      +2.56
re          in   hold    39.03       41.32       +2.29       6.24        4.65        -1.59
re          out  setup   120.77      121.75      +0.98       311.45      310.19      -1.26
desc        in   setup   72.81       74.71       +1.90       225.47      228.03      +2.56
desc        in   hold    43.37       45.65       +2.28       4.33        2.74        -1.59
desc        out  setup   79.07       80.03       +0.96       219.03      217.76      -1.27
est         in   setup   164.49      166.39      +1.90       322.75      325.31      +2.56
est         in   hold    75.82       78.10       +2.28       28.35       26.76       -1.59
est         out  setup   138.45      139.44      +0.99       312.51      311.29      -1.22
dec         in   setup   33.99       35.90       +1.91       222.06      224.62      +2.56
dec         in   hold    42.18       44.46       +2.28       8.63        7.04        -1.59
dec         out  setup   165.34      166.29      +0.95       302.22      300.95      -1.27
apb         in   setup   4139.33     4141.05     +1.72       4555.89     4556.76     +0.87
apb         in   hold    46.02       47.74       +1.72       16.81       17.45       +0.64
apb         out  setup   4705.55     4706.23     +0.68       4828.98     4829.31     +0.33
scan_clk    in   setup   249.33      251.23      +1.90       391.30      393.86      +2.56
scan_clk    in   hold    53.01       55.29       +2.28       23.02       21.43       -1.59
scan_clk    out  setup   255.81      256.73      +0.92       376.18      374.92      -1.26
scan_pclk   in   setup   5790.92     5792.63     +1.71       5884.11     5884.98     +0.87
scan_pclk   in   hold    100.67      102.38      +1.71       40.96       41.60       +0.64
scan_pclk   out  setup   5846.01     5846.66     +0.65       5907.22     5907.55     +0.33
==========  ===  ======  ==========  ==========  ==========  ==========  ==========  ==========

Every group agrees within the check's 5 ps at both corners::

    VIEWS PASS SS (21 slacks compared, 0 over 5.0 ps apart)
    VIEWS PASS FF (21 slacks compared, 0 over 5.0 ps apart)

At SS the parent reads every ``clk`` slack 1.90 ps and every ``pclk`` slack
1.72 ps high on the inputs, because the block's SDC drives its clock pins
with a ``BUFx4_ASAP7_75t_L`` that the derates spread between the reference
register and the capturing register with no common-path credit, and the
model leaves that driver out. At FF it reads the ``clk`` input hold slacks
1.59 ps low and the output setup slacks about 1.27 ps low, against its own
FF reports, which choose their reference registers at FF where the SDC view
counts from those chosen at SS.

``make views-check-fault`` raised the RE budget of a copy of the functional
constraints from 376 to 386 ps at SS, and the minimum input delay of every
interface from 0 to 10 ps at FF. Both checks failed as they should::

    budget faults caught:
    SS  FAIL  re         inp  setup          6.01        -2.09      -8.10
    SS  FAIL  re         out  setup        120.77       111.75      -9.02
    FF  FAIL  re         inp  hold           6.24        14.65      +8.41
    FF  FAIL  desc       inp  hold           4.33        12.74      +8.41
    FF  FAIL  est        inp  hold          28.35        36.76      +8.41
    FF  FAIL  dec        inp  hold           8.63        17.04      +8.41
    FF  FAIL  apb        inp  hold          16.81        27.45     +10.64
    FF  FAIL  scan_clk   inp  hold          23.02        31.43      +8.41
    FF  FAIL  scan_pclk  inp  hold          40.96        51.60     +10.64

The abstract script and the SDF derating stop on a bad input too. This was
tried on the views of run ``signoff_pass`` and not repeated since. Given a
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
- The TT model is not timed in a parent, and the parent has no wires of its
  own.
- The abstract was loaded, not placed or routed against in a parent. The
  GDS is the flow's streamed file, copied, and was not checked again.
- ``mud_func.sdc`` was read back by each model session, less the clock
  pins' driving cells and the output loads. ``mud_shift.sdc`` was not read
  back. Both anchor their port delays at the SS reference registers.
- The shift reports leave the registers behind clock gates untimed (OpenSTA
  passes no edge through a gate whose test enable is held at 1), so their
  hold figures (+30.12 ps at SS, +8.49 ps at FF) are not sign-off's (+20.7 ps at SS, +3.3 ps at
  FF).
- The abstract script and the SDF derating were last shown to stop on a bad
  input on the views of run ``signoff_pass`` (section 4), and this was not
  repeated on release 1.1.
