.. ----------------------------------------------------------------------------
.. grt_calibration.rst
.. Global route parasitics calibrated against extraction
.. ----------------------------------------------------------------------------

=====================================
Global route parasitics calibration
=====================================

1. Cause
========

The global route stage repairs slew, capacitance and timing on
``estimate_parasitics -global_routing``. That estimate takes each segment of
the global route at the platform's resistance and capacitance per micron of
its layer, with no coupling. The routed layout is timed on the flow's own
extraction. Repair acts on a pin above 256 ps, which is the 320 ps limit
less the 20% slew margin.

In run ``closure3`` the net of ``_099700_`` (``pilot_wdata[402]``, an
``AO221x1`` into ``wd_in[18]`` of ``u_pilot_mem_3``) read 244.8 ps on the
final estimate of the global route stage, so it was not repaired, and 331.7
ps once extracted. Its global route has the same layers and nearly the same
length as its detailed route (10.8, 39.9 and 58.1 um on M5, M6 and M7
against 10.0, 37.7 and 57.7 um). The extra load is therefore capacitance per
micron, not a longer wire. Its wire reads 17.2 fF on the estimate and 24.8 fF
extracted, and its resistance reads 1,549 ohm and 1,484 ohm.

2. Measurement
==============

2.1 Data
--------

Every figure comes from the ``closure3`` build. The estimate was made on
``5_1_grt.odb`` as that stage leaves it. The extraction is that of
``5_2_drt.odb``, the file ``5_3_eco_before.spef``, which the ECO and resize
stages timed on. Wire lengths per layer come from ``report_wire_length`` on
the global and the detailed routes. ``scripts/grt_parasitics.py``, given
the build folder and a work folder, runs the sessions on one thread each and
prints every table below. It read 81,631 routed signal nets, of which
9,491 are longer than 20 um on the global route. The 200 nets with the
worst slew at SS after detailed route range from 331.7 to 220.0 ps.

2.2 By layer
------------

The extraction's resistance and capacitance per micron of each layer were
fitted by least squares on the routed length per layer of every net longer
than 10 um, with a constant term for the pins. The following table compares
them with the platform's values, which the estimate uses, and gives the
length on the long nets by layer.

=====  ========  ========  =====  ========  ========  =====  =======  =======  =====
layer  global    routed    ratio  R est     R ext     ratio  C est    C ext    ratio
       (mm)      (mm)             (ohm/um)  (ohm/um)         (fF/um)  (fF/um)
=====  ========  ========  =====  ========  ========  =====  =======  =======  =====
M2     115.54    82.38     0.71   46.2      46.1      1.00   0.185    0.161    0.87
M3     132.62    117.06    0.88   36.3      37.7      1.04   0.154    0.150    0.98
M4     105.45    114.13    1.08   20.3      21.0      1.04   0.189    0.176    0.93
M5     35.34     33.39     0.94   19.3      19.6      1.01   0.172    0.162    0.94
M6     44.85     44.01     0.98   11.9      10.4      0.88   0.176    0.171    0.97
M7     5.05      4.87      0.96   12.5      14.0      1.12   0.147    0.194    1.32
=====  ========  ========  =====  ========  ========  =====  =======  =======  =====

M7 is the only layer whose extracted capacitance exceeds the platform's
value. The 117 long nets with at least a fifth of their global route on M7
give the same answer in another way. With every other layer taken at its
estimate, the capacitance left to their M7 wire is 1.29 times the
platform's value at the median (0.78 and 1.94 at the 10th and 90th
percentiles). Of the M7 length of the global route, 88% lies at the height
of the SRAMs and 23% in the channels between facing macros. On the long
nets, M2 comes out of global route 1.4 times its routed length, which makes
their estimate heavy on that layer.

2.3 By kind of net
------------------

The following table gives the extracted wire capacitance and resistance
over the estimate's, at the 10th, 50th and 90th percentiles of each group.
A channel net has at least 30% of its global route in the channels between
facing macros.

=================================  =====  =================  =================
nets                               count  C, ext/est         R, ext/est
=================================  =====  =================  =================
long (over 20 um)                  9,491  0.72  0.94  1.14   0.80  0.92  1.02
long, channel                      777    0.73  1.04  1.30   0.81  0.90  0.98
long, a fifth or more on M7        117    0.93  1.10  1.40   0.92  0.96  1.01
SRAM inputs                        744    0.43  0.66  1.01   0.67  0.79  0.96
SRAM inputs, long                  233    0.57  0.85  1.13   0.77  0.92  0.99
worst 200 slews                    200    0.60  1.05  1.28   0.80  0.94  1.04
worst 200 slews, SRAM inputs       64     0.89  1.07  1.30   0.86  0.96  1.00
=================================  =====  =================  =================

The estimate reads the long nets 6% heavy at the median, and the channel
nets and the M7 nets 4% and 10% light. Most SRAM inputs are short and read
heavy. The resistance of the estimate is at or above the extraction's in
every group. Within each group the capacitance scatters by about ±20%
around its median, net by net, according to its neighbours, and no value
per layer can follow that. ``pilot_wdata[402]`` reads 1.44 times its
estimate, a ratio that 0.13% of the long nets reach.

3. Calibration
==============

The global route stage now sets M7 to 0.1911 fF/um, 1.30 times the
platform's 0.14703 fF/um, before its first estimate, so that every estimate
of the stage uses it. The factor lies between the fit of section 2.2 (1.32)
and the median on the M7 nets (1.29). M7 keeps the platform's resistance
(12.53 ohm/um), because the estimate's resistance on the M7 nets already
reads 4% above the extraction at the median. ``set_layer_rc`` given only a
capacitance left M7 with no resistance (the net of ``_099700_`` fell from
1,549 to 827 ohm), so the command repeats the resistance.

The other layers are kept at the platform's values. Their extraction reads
2% to 13% lighter, and taking that would lower the estimate on the worst
nets, whose median is already 5% light. The value sits in
``flow/route_global.tcl`` and not in ``flow/settings.tcl``, because the
global route stage is rebuilt when that script changes but not when a new
settings section does.

4. Results
==========

4.1 Estimate of the worst nets
------------------------------

The estimate of ``5_1_grt.odb`` was made again with the calibration. The
following table gives the worst nets after detailed route, with the slew
(ps) and the wire capacitance (fF) of the extraction and of the two
estimates.

====================  ==========  =========  ========  ==========  =====  =====  ======
net                   driver      extracted  platform  calibrated  C ext  C est  C cal
====================  ==========  =========  ========  ==========  =====  =====  ======
``pilot_wdata[402]``  _099700_    331.7      244.8     272.4       24.8   17.2   19.7
``_011250_``          _111876_    316.1      231.1     296.0       19.2   14.3   18.5
``pilot_wdata[361]``  _099469_    314.6      249.2     261.4       18.3   14.2   15.0
``_029637_``          _099165_    312.3      255.6     255.6       18.0   14.4   14.4
``pilot_wdata[362]``  _099470_    308.7      241.7     241.7       17.9   13.7   13.7
``pilot_wdata[360]``  _099468_    301.6      254.8     258.1       17.3   14.4   14.7
``_023962_``          _092177_    299.9      227.8     227.8       33.4   26.1   26.1
``_017665_``          _084345_    298.2      251.1     264.9       17.5   15.0   15.8
``pilot_addr[1]``     _100673_    292.9      254.1     254.1       20.7   17.6   17.6
``_017559_``          _084216_    290.8      207.3     207.3       18.0   12.8   12.8
====================  ==========  =========  ========  ==========  =====  =====  ======

Over the worst 200 nets, the extracted slew is 0.95 to 1.25 times the
calibrated estimate at the 10th and 90th percentiles (1.08 at the median,
1.74 at most), and the wire capacitance 0.60 to 1.25 times (1.04 at the
median). Before the calibration these were 0.95 to 1.26 and 0.60 to 1.28.
The band is the one that the 20% slew margin covers (320 over 256 ps is
1.25), so a net under 256 ps on the estimate and inside the band ends under
the limit. The band is hardly narrower than before, because M7 carries a
small part of these nets' wire, and the calibration moves only the nets
that use it. On the estimate, 10 nets now read over 256 ps where none did::

    worst 200 nets, extracted over estimated: p10 p50 p90, max, and nets over 256 ps on the estimate
    platform    slew  0.95  1.08  1.26 max 1.74  C  0.60  1.05  1.28  over threshold: 0 nets
    calibrated  slew  0.95  1.08  1.25 max 1.74  C  0.60  1.04  1.25  over threshold: 10 nets

4.2 Repair
----------

With ``--repair _099700_/Y`` the script runs ``repair_design`` with the
stage's margins inside an incremental global route on each estimate of
``5_1_grt.odb``, and saves nothing. With the platform's values it changed
nothing. With the calibration it found 10 slew violations against the
margin and buffered the net of ``_099700_``::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 16 buffers in 8 nets.

    repair_design on the platform estimate: 0 instances added, area 20086 to 20086 um2
    _099700_/Y (AO221x1_ASAP7_75t_SL) 244.8 ps
    repair_design on the calibrated estimate: 16 instances added, area 20086 to 20088 um2
    _099700_/Y (AO221x1_ASAP7_75t_SL) 106.0 ps

5. Not checked
==============

The flow was not run with the calibration, so neither the detailed route,
the ECO nor sign-off has seen it. Whether the resize stage is still needed
on a fresh build is therefore not known. The repair of section 4.2 was only
``repair_design``, without the timing repairs that follow it, and it was not
legalised. The calibration was derived and checked on the same build, and
the M7 value rests on 117 nets. The clock nets on M7 are also estimated
heavier, and whether the placement estimate, on which the stage takes its
port budgets, changes with the layer value was not looked at. Nets that read more than 1.25 times their
estimate, such as ``_017559_`` (1.40), are still caught only by the margin
they have below 256 ps. ``_029637_`` read 255.6 ps on the estimate and
312.3 ps extracted, 8 ps under the limit.
