.. ----------------------------------------------------------------------------
.. views_ff.rst
.. Fast timing model and its parent check
.. ----------------------------------------------------------------------------

=========================================
Fast timing model and its parent check
=========================================

1. Setup
========

The timing models of release 1.0 were written again from the release
database (``6_final.odb`` and the flow's SPEF of run ``closure3``, commit
5737880) in a build folder of their own that links the release database and
copies its views. ``flow/views_liberty.tcl`` and ``flow/views_check.tcl``
were run directly with the environment that ``mk/views.mk`` sets, and
``make views-check views-check-fault`` with ``-o`` on every view, so that
no stage of the flow ran again. Every session used one or two threads.

2. Cause
========

The FF model session derated 346,883 cell delays against 332,997 at SS and
TT. The FF session reads ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``,
which the platform links to its 250407 release. That release gives
``XOR2x2_ASAP7_75t_R`` and ``XNOR2x2_ASAP7_75t_R`` a default non-unate arc
from each input beside the two conditional arcs that the SS and TT
libraries hold. The layout contains 6,029 and 914 of these cells, so the FF
netlist holds 13,886 arc sets more, which is the whole difference. The
block's own FF reports read the same library, so the count is right.

The SDF writer keeps one delay for each output edge of an IOPATH, so each
default arc came back with the delay of the falling input for both input
edges. Over the 55,544 arcs of these sets the minimum delays came back up
to 2.95 ps slow and the maximum delays up to 2.63 ps fast. This moved no
worst slack and no port group slack of the model session.

Neither FF slack of the model session follows from the count. Timed with
the model's own SDC and its derates in the timer, without an SDF, the FF
session reads +197.09 ps setup and +3.73 ps hold. The setup figure differs
from the block's +192.21 ps because the model's SDC leaves out the 5 fF
output loads (the worst FF setup path ends at ``desc_ready``), and the
model adds its own load table in their place. The parent reads the
``desc`` outputs within 1.04 ps of the block.

The hold figure of +3.89 ps came from the SDF round trip, which shifts the
hold checks at every corner.
Under on-chip variation the SDF reader gives each timing check its late
value, while the timer times a hold check with its early value. On the
worst ``desc`` input path the hold time of ``u_decide.wk_first[5]_reg/D``
reads 4.77 ps with the derates and 4.51 ps from the SDF::

    (HOLD (negedge D) (posedge CLK) (4.765532::4.505365))

Over the 153,034 hold checks, the late value lay between 4.29 ps below and
1.65 ps above the early value at FF, and between 7.16 ps below and 1.49 ps
above at SS.

3. Fixes
========

``scripts/derate_sdf.py`` now writes the early value into both fields of
every HOLD and REMOVAL check of the SDF. ``flow/views_liberty.tcl`` keeps
the delay of every arc of a non-unate arc set before the SDF is read and
sets it again after, derated as the SDF is. It finds 55,544 such arcs at FF
and none at SS or TT. The model sessions now write (each line led by its
corner)::

    SS  derate_sdf.py: 332997 cell and 205706 net delays derated, 153034 hold and removal checks set to their early value
        0 arcs of non-unate sets set again from their own delays (none)
    FF  derate_sdf.py: 346883 cell and 205706 net delays derated, 153034 hold and removal checks set to their early value
        55544 arcs of non-unate sets set again from their own delays (XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R)

``flow/views_check.tcl`` now times one corner, named by ``CHECK_CORNER``,
with only that corner's libraries and model loaded, and writes
``comparison_SS.txt`` or ``comparison_FF.txt``. ``make views-check`` runs a
session for SS and one for FF and fails when either fails.
``make views-check-fault`` keeps the SS fault (RE budget raised from 376 to
386 ps) and adds one at FF, where a copy of the common constraints sets
the minimum input delay of every interface to 10 ps instead of 0.

4. Results
==========

The model sessions before and after the fixes read the following worst
slacks, in ps. The block's figures are those of its own reports.

==========  ==================  ==================  ==================
corner      cell delays         model session       block
            derated             setup / hold        setup / hold
==========  ==================  ==================  ==================
SS before   332,997             +2.78 / +15.80      +2.48 / +14.74
SS after    332,997             +2.78 / +14.65      +2.48 / +14.74
TT before   332,997             +131.11 / +9.93     not reported
TT after    332,997             +131.11 / +9.58     not reported
FF before   346,883             +197.09 / +3.89     +192.21 / +3.73
FF after    346,883             +197.09 / +3.73     +192.21 / +3.73
==========  ==================  ==================  ==================

With the derates in the timer and no SDF, the FF session reads
+197.09 / +3.73 ps, the figures of the new model session. With the hold
checks at their early value, the round trip gives the same port group
slacks as the derates in the timer in every group, where the release round
trip read the input hold slacks 0.12 to 0.45 ps high.

The parent check at FF compares 21 port group slacks. The following table
gives the input hold slacks, in ps, with the release FF model and with the
new one. Every setup slack is the same with either model.

==========  ==========  ===============  ===============
group       block       parent, release  parent, new
==========  ==========  ===============  ===============
re          11.83       14.66            14.33
desc        6.38        9.13             8.87
est         25.51       28.35            28.00
dec         21.40       24.33            23.89
apb         12.46       13.49            13.04
scan_clk    22.19       24.81            24.68
scan_pclk   43.84       44.62            44.42
==========  ==========  ===============  ===============

On the new views both corners pass::

    VIEWS PASS SS (21 slacks compared, 0 over 5.0 ps apart)
    VIEWS PASS FF (21 slacks compared, 0 over 5.0 ps apart)

The largest difference is +2.50 ps at FF (``re`` input hold) and +2.17 ps
at SS (``est`` input setup). With the release models the largest were
+2.93 ps at FF (``dec`` input hold) and +3.64 ps at SS (``est`` input hold).
The new SS check reads every input hold slack 2.15 ps (``clk``) or 1.81 ps
(``pclk``) high, the same offset as its input setup slacks, because the
model leaves out the clock pin's driving cell. The FF check reads them
2.49 ps or 0.58 ps high. Timed at FF with the SDC view of the functional
mode, whose port delays count from registers chosen at SS, the block reads
the ``clk`` input hold slacks 1.69 ps high and the ``pclk`` ones 0.19 ps
low against its own FF reports, which choose their registers at FF. The
missing driving cell adds 0.81 ps and 0.77 ps.

Both faults were caught (each line led by its corner instead of the file
name)::

    budget faults caught:
    SS  FAIL  re         inp  setup         26.05        18.21      -7.84
    SS  FAIL  re         out  setup         41.78        32.50      -9.28
    FF  FAIL  re         inp  hold          11.83        24.33     +12.50
    FF  FAIL  desc       inp  hold           6.38        18.87     +12.49
    FF  FAIL  apb        inp  hold          12.46        23.04     +10.58

The FF hold fault failed on all seven input groups. ``make views-check``
was also run once with the block's FF ``desc`` input hold slack lowered
from 6.38 to 1.38 ps in a copy of its report. The SS session passed, the FF
session failed with ``FAIL  desc inp hold 1.38 8.87 +7.49``, and make
stopped with an error.

The following table gives the time of each step. The SS and TT sessions
ran side by side.

===============================================  ========  =======
step                                             threads   time
===============================================  ========  =======
FF model session                                 2         234 s
SS model session                                 1         205 s
TT model session                                 1         198 s
parent check, SS and FF (``make views-check``)   2         20 s
``make views-check-fault``                       2         18 s
===============================================  ========  =======

5. Not done or unchecked
========================

- The parent still reads the ``clk`` inputs' hold 2.5 ps high at FF, from
  the registers that the SDC view counts from and the missing clock driver.
  Within the 5 ps tolerance this passes, but it is optimistic at the corner
  where hold margins are smallest.
- The restored non-unate arcs moved no slack of the model session and no
  port group slack. Setting an arc again was checked on a netlist of two
  ``XOR2x2_ASAP7_75t_R`` cells, whose slack came back to the derated
  figure, and not arc by arc in the full design.
- The first two FF runs with the restore listed each library cell once for
  every instance, ran for nine and six minutes and were stopped. The list
  is now made unique.
- ``make views`` did not run end to end, and the manifest, the GDS, the
  abstract, the netlists and the reports were not written again. Only the
  three models were.
- The TT model is not timed in a parent, and output hold is still not
  compared.
- The README and the integration notes still describe the parent check as
  timed at SS only.
