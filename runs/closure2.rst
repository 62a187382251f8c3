.. ----------------------------------------------------------------------------
.. closure2.rst
.. Second clean rebuild: port skew, rtl and scan input hold
.. ----------------------------------------------------------------------------

=====================================
Closure: second clean rebuild
=====================================

1. Setup
========

The frozen RTL (commit c3217ed, unchanged) was built again from a fresh
clone at commit 6b7673c with an empty ``build/`` folder, by
``make signoff SIGNOFF_FLAGS=--record`` on 8 threads (detailed route on 12).
Against the first clean rebuild (``closure``) the flow differs only in the
restitch, whose chain ends now lie at the mean clock arrival (section 2).

Once the ECO had printed its figures, the run was stopped and the ECO
script was changed to leave clock buffers out of its hold swaps (commit
3e27da2). Make restarted at the ECO by content, and that ECO left 24
endpoints under its margin instead of 6, so the change was reverted
(commit 5ebb471) and the clone reset to it. Make then ran the original ECO
script again, which gave the same 103 swaps and figures as the first time,
and went on through the final stage, the own checks and the sign-off run.
The final database is thus that of the flow of commit 6b7673c. The clone was
at commit 10e0b49 for the sign-off run, which only adds pending rows.

2. Port register skew
=====================

2.1 Before
----------

The first clean rebuild (run ``closure``, flow of commit 72a3d84 with the
restitch by arrival) failed one clocks item::

    port_skew/func/SS/clk  fail  0.054015 ns (at most 0.04705), u_lane_0.product[302]_reg/CLK at 0.4316,
                                 mean 0.4857; 6 of 678 port registers over

2.2 Cause
---------

``u_lane_0.product[302]_reg`` is a port register only because its ``QN``
drives ``scan_out[2]``. Ordered from the latest clock arrival to the
earliest, every chain began at its latest leaf and ended at its earliest,
so both ends of each chain, which the clocks check counts as port
registers of ``scan_in`` and ``scan_out``, lay at the edges of the arrival
spread. Timed again on that run's final database at SS, the last flops of
chains 2 to 7 read 461 to 464 ps against a mean of 509 ps over all scan
flops, and the first flops of chains 9 to 13 up to 557 ps. The tree itself
had not changed.

2.3 Fix
-------

Commit 6b7673c keeps the order by arrival and gives each chain's two ends
to the two flops nearest the mean arrival of their clock's scan flops.
The two links next to them may then launch up to about 50 ps early, which
the hold repair after the tree mends. On the first clean rebuild's tree
the new ends lie within 4.6 ps of the mean::

    restitched 16 chains by leaf clock net: links between leaves 5504 before, 1375 after;
        links launched over 15 ps before they capture 224 before, 22 after; 49 repeaters removed;
        chain ends at most 4.6 ps from their clock's mean arrival

2.4 After
---------

Sign-off of this run::

    port_skew/func/SS/clk  fail  0.048946 ns (at most 0.04705), u_despread.odd_bank[380]_reg/CLK at 0.5204,
                                 mean 0.4714; 1 of 677 port registers over

The six early ends are gone, and at TT (0.039 ns) and FF (0.036 ns) every
port register passes. One register stays 1.9 ps over at SS, and it is
again a chain end. Chains 10 to 13 hold only ``u_despread`` bank flops,
which sit behind the despreader's clock gates. On the tree stage's estimate
they lay near the mean (``odd_bank[380]_reg`` at 526.8 ps against 516.3),
and the routed tree clocks them about 35 ps later against the mean (555.1
against 494.4 ps at SS without derates, timed on the final database). The
ends of chains 10, 11 and 12 all read 549 to 555 ps there. A chain whose
flops all lie on such a branch has no end near the mean, so its ends must
come from other flops. Commit 39edffa draws the ends only from flops with
no clock gate above them, and a chain with fewer than two such flops trades
flops with the others, keeping every chain's length. On this run's tree no
trade was needed, and the new ends of all 16 chains read 487 to 498 ps on
this run's routed layout at SS, against a mean of 494 ps. With chains 10
to 13 marked as gated in a trial on the same tree, 8 flops were traded,
and the lengths and the set of flops stayed the same. The change has not
been routed, and ``clocks`` stands in ``signoff/pending``.

3. RTL against the final netlist
================================

3.1 Before
----------

The first clean rebuild failed the rtl check with 384 of 8,555 registers
and 118 of 834 SRAM inputs read as different, 54 RTL registers
(``lane_penalty[54]`` and 53 more) and 2 final ones
(``u_corner_turn.position_group[1:0]``) without a partner, while ``equiv``
proved the final netlist equal to the synthesized one and ``gatesim``
passed.

3.2 Cause
---------

The check was run alone (``--only rtl``, each run with its own output
folder) on that rebuild's stage databases and on copies of its clock tree
database restitched in other orders, all with the same netlist apart from
the scan inputs. The following table gives the results.

===============================================  =======  ===========  ===============
database                                         result   registers    without partner
                                                          differing    (RTL / final)
===============================================  =======  ===========  ===============
``3_3_place`` (chains as stitched by place)      pass     0            0 / 0
``4_1_tree`` (clock tree, chains as stitched)    pass     0            0 / 0
``4_1_tree`` restitched in the stitched order    pass     0            0 / 0
``4_1_tree`` stitched order, ends moved          fail     261          54 / 2
``4_2_restitch`` (by arrival)                    fail     253          58 / 6
``4_1_tree`` by arrival, ends at the mean        fail     251          56 / 4
``4_2_restitch`` with ``[[retimed]]`` for        fail     253          58 / 6
``u_corner_turn.position_item[1:0]``
``4_cts`` and ``5_1_grt``                        fail     384          54 / 2
===============================================  =======  ===========  ===============

The restitch in the stitched order rewires every scan input and removes the
49 repeaters that served the old links, and the check passes. Moving only
the two ends of each chain makes it fail. The check compares with
``scan_en`` and ``test_mode`` held at 0, under which a scan input cannot
reach any register, so these netlists have the same function in that mode.
The registers that lose their partner are the ones that synthesis merged
(bits of ``lane_penalty``, which repeats ``penalty`` shifted, and
``u_corner_turn.position_item[1:0]``, which always equal the low bits of
``ahead_k``), and the differences follow from them. The check's pairing of
merged registers thus depends on the scan chain order, which it holds
inactive, which is a fault of the sign-off command. ``signoff/pending``
listed ``mud:rtl`` as a tool row for this run (commit ec81e64). The design
was not changed to suit the check: the order by arrival stays, for the
hold figures of run ``closure``.

3.3 After
---------

On this run's final database the rtl check passed, 7 of 7 items::

    PASS  rtl          7 of 7 items passed, 2830 s
            note: not a full proof: 123 of 26705 compare points rest on 20000 random cycles
            note: nothing fails under the pending row mud:rtl in signoff 1.6d: remove the row if its fault is mended

Its restitch printed the same figures as the copy of the first rebuild's
``4_1_tree`` restitched by arrival with the ends at the mean, which failed
(table above), since the tree stage is the same. The outcome thus
changes between databases whose scan wiring is the same and whose
functional logic only the later repairs touched. The check passes here,
so the ``mud:rtl`` row has left ``signoff/pending``, but its pairing of
merged registers is not to be relied on: a later run can fail it again
for no functional reason.

3.4 Stand-in
------------

``make lockstep`` (``tb/netlist/README.rst``, section 4) records the RTL's
inputs and outputs in the testbench run ``stalls`` (seed 7) and replays the
inputs into the final netlist from a random power-up state, comparing every
output but ``scan_out`` at every edge of its clock. It was written for this
case and runs in the own checks from commit 3577597; on this run's final
netlist it was run by hand from that commit::

    replayed to 10,400,032 ps: 72 of 96 estimate words and 36 of 48 decisions of the run
    LOCKSTEP PASS (11052 clk and 1040 pclk cycles, 236 output bits, 150,814 bit samples compared, 196 bits toggled)

Its fault target fails, as it should, on an inverter at the port register
of ``re_pass[0]`` and in front of ``apb_ready``, and on an inverter ahead of
``u_lsfit.lane_sum[3]``, which reaches ``est_data`` several cycles later
(shown on the first clean rebuild's netlist). Together with ``equiv``,
which proves this final netlist equal to the synthesized one, and the rtl
check passing on the clock tree database, it covers the item. It compares
one testbench run over three of its four subframes, and the payload ports
only while their valid is high.

4. Hold at the scan inputs
==========================

4.1 Before
----------

The flow's own extraction after the ECO read::

    Startpoint: scan_in[0] (input port clocked by clk)
    Endpoint: beat_data[17]_reg (rising edge-triggered flip-flop clocked by clk)
       25.89  297.60 v hold2765/Y (BUFx2_ASAP7_75t_R)
        8.39  305.99 v beat_data[17]_reg/SI (SDFHx1_ASAP7_75t_L)
       23.97  301.64 ^ clkbuf_leaf_237_clk_regs/Y (BUFx8_ASAP7_75t_R)
              -8.57   slack (VIOLATED)

Three more scan inputs ended under zero (-2.94, -2.68 and -0.59 ps, chains
10, 9 and 11).

4.2 Cause
---------

These paths run from the port through one hold buffer to the first flop of
a chain. After global route the path of ``scan_in[0]`` had +10.0 ps at FF,
the repair's margin, and the routed layout read -4.85 ps: the capture leaf
moved 15 ps later against the reference register of the port budgets. The
ECO cannot mend such a path, since the hold buffer is already of the
slowest flavour and the port has no cell. One of its swaps for another
path made ``clkbuf_leaf_237_clk_regs`` slower, which took 3.7 ps more.

Leaving clock buffers out of the hold swaps (commit 3e27da2) was tried on
the same routed database. The ECO then slowed 4 cells instead of 47 and
left 24 endpoints under its 3 ps margin, the worst -8.59 ps between
``u_lsfit.moment`` and ``lane_moment`` registers, whose hold rests on their
launch clock. The change was reverted.

4.3 Fix
-------

Commit f8323aa (moved to ``flow/scan_guard.tcl`` by cc193a2) times the
clock pins of the 16 first flops with 25 ps more hold uncertainty while the
tree stage and both global route rounds repair hold, and reports without
it. Rerun from this rebuild's restitched database, it gave the following
figures (hold of the scan input paths at FF on the placement estimate of
the global route database, read without the guard).

=================================  ==============  ==============
figure                             this run        with the guard
=================================  ==============  ==============
worst scan input hold              +10.58 ps       +35.06 ps
``scan_in[0]`` into                +11.77 ps       +35.44 ps
``beat_data[17]_reg``
hold buffers at the tree stage     473             495
hold buffers at global route       124 + 18        138 + 21
setup at the end of global route   -1.81 ps        +0.04 ps
hold at the end of global route    +10.00 ps       +10.03 ps
=================================  ==============  ==============

It has not been taken through detailed route and sign-off yet.

5. The ECO's figures
====================

The ECO printed +3.10 ps setup and -8.57 ps hold after its swaps, and the
final stage, on the same swaps, -9.56 ps (``dec_ready`` into
``dec_data[24]_reg``) and -3.74 ps (``scan_in[0]``). Slowing 41 clock
buffers for hold moved the mean clock arrival of the port registers, and
the SDC picks the reference register of every port budget when it is read.
Read again in the ECO's own session after the swaps, the SDC gave the final
stage's figures exactly. Commit d89bb73 rereads the SPEF and the SDC after
each pass of swaps and runs up to three passes. On this run's routed
database its second pass swapped two more cells, and the session ended at
+3.10 ps setup and -3.74 ps hold, which the final stage then read too.

6. Flow figures
===============

Stage times on 8 threads (detailed route on 12), from
``build/mud/times.txt``: synthesis 232 s, floorplan to grid 169 s, global
placement 285 s, scan and legal placement 219 s, clock tree 451 s, global
route 1,218 s, detailed route 4,719 s (peak 34.7 GB, 0 violations after
19,829, 2,413, 1,521, 53 and 4 markers), ECO 435 s, final 347 s. Synthesis
gave the same 81,727 cells. The following table gives the timing of each
stage as the flow read it.

===========================  ==========  ==========  ==========  ============
stage                        setup (ps)  TNS (ns)    hold (ps)   hold buffers
===========================  ==========  ==========  ==========  ============
4_cts after repair           -1.01       -0.001      +9.93       473
5_1_grt end of stage         -1.81       -0.003      +10.00      124 + 18
5_3_eco before the swaps     -32.29      -0.164      -8.59
5_3_eco after 103 swaps      +3.10       0           -8.57
6_final (flow extraction)    -9.56       -0.010      -3.74
===========================  ==========  ==========  ==========  ============

The last two rows differ by the stale port budgets of section 5.

7. Sign-off
===========

The own checks passed and every fault target failed as it should
(utilization 43.07%, SLVT 23.66%, all 16 chains flush, 0 of 9 control
outputs unknown). ``make lockstep`` joined the own checks after this run
and was run on its netlist by hand (section 3.4). The sign-off run
``signoff run signoff/mud.toml -j 8 --record --out build/signoff/mud`` took
about 55 minutes::

    figures: bench_subframe_cycles=36119 synth_cells=81727 die_area_um2=47589 core_area_um2=46626
             cell_area_um2=11495 wire_length_um=5.8248e+05 power_mw=37.269 period_ns=0.941
             setup_slack_ns=-0.009985 hold_slack_ns=-0.004438 ...
    SIGNOFF FAIL mud (not signed off): 26 passed; failed: clocks; open: slack;
             not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` is the file that this run wrote. The main checks read
as follows, against run ``closure``.

==============  ====================================  ====================================
check           closure                               closure2
==============  ====================================  ====================================
slack           pass; +3.7 ps setup (SS), +11.7 and   open; -10.0 ps setup (SS,
                +3.6 ps hold (SS, FF)                 ``dec_ready``), -4.4 ps hold (FF,
                                                      ``scan_in[0]``), +5.1 ps hold at SS
clocks          fail; port skew 0.054 ns at SS,       fail; port skew 0.0489 ns at SS,
                6 registers                           1 register
rtl             fail; 384 registers differ            pass, 7 of 7 items
routing         fail; 1 ``Corner_Spacing`` on M4      pass; 0 opens, shorts or violations
electrical      pass; worst slew 0.3029 ns            pass; worst slew 0.316 ns (SS)
power, ir       37.28 mW; 0.60% on each rail          37.27 mW; 0.60% on each rail
drc             0 in 101 of 504 windows               0 in 101 of 504 windows (54,102
                                                      stock markers not judged)
lvs, equiv,     pass                                  pass
gatesim
coverage,       100% and 99.82%; 27 of 30,            the same
mutants         18 of 20
goals           36,119 cycles, 47,589 um2             the same
==============  ====================================  ====================================

The layout picture is ``closure2.png``, coloured by unit with the key of
run ``closure``.

8. Not done, noticed and left alone
===================================

- Neither fix of section 4.3 and 5 has been through detailed route and
  sign-off. A build from this run's tree database with both was started
  and had reached detailed route when this record was written.
- The end choice of section 2 works on the tree stage's arrivals, which
  the routed tree shifts by up to 35 ps on the despreader's gated branches;
  commit 39edffa takes the ends from ungated branches only, not yet
  routed.
- The rtl check's outcome depends on the scan chain order (section 3). It
  passed on this run's final database and may fail on another for no
  functional reason. ``make lockstep`` now runs in the own checks.
- Slew at SS passes at 0.316 ns against 0.32 ns, closer than in run
  ``closure`` (0.3029 ns); it still rests on the routing of the SRAM
  channel nets.
- The run was stopped once after its ECO and restarted twice at the ECO by
  content (section 1); every stage before the ECO ran once.
- The hand-off views were rebuilt by ``make signoff`` after the sign-off
  run, and their parent check passed (``runs/views.rst``). The integration
  notes (``doc/integration.rst``) still give the figures of run
  ``signoff_pass``.
