.. ----------------------------------------------------------------------------
.. spec.rst
.. Design specification of mud
.. ----------------------------------------------------------------------------

=====================================
eridanus-mud design specification
=====================================

1. Design
=========

eridanus-mud is the co-scheduled user detector of an LTE TM9/10 receiver. It
is hardened as one flat ASAP7 macro, ``mud``, clocked at 1.0625 GHz (941 ps).
For each subframe it reads the REs of the allocation from the symbol buffer
in a pilot pass, despreads the DM-RS of ports 7 and 8 under four hypotheses
(port 7 or 8, nSCID 0 or 1), and stores one pilot sum per PRB and slot for
each hypothesis. An energy test selects at most two candidates among the
three hypotheses other than the own one. A windowed least-squares fit turns
each candidate's pilots into an amplitude and a slope per PRB, which are
stored and streamed out. Each data pass then re-reads the REs, projects every
data RE onto one candidate's estimate and accumulates max-log metrics for
QPSK, 16QAM and 64QAM per PRB. The last data pass emits one decision per PRB
with the outcome for every candidate.

A subframe always has at least one data pass. With no candidate the pass runs
with the lanes gated off, and each decision reports that no co-scheduled user
was found, so decisions always leave in step with the REs.

The ports, fields, registers and protocols are specified in the interface
specification, and every computation in the algorithm specification.

2. Clocks, resets and modes
===========================

The design has two clocks and two modes, as the following table shows.

==============  ======  ====================  ====================
clock           port    functional (func)     scan shift (shift)
==============  ======  ====================  ====================
core clock      clk     941 ps                10 ns
APB clock       pclk    10 ns, asynchronous   10 ns
==============  ======  ====================  ====================

Timing is signed off at SS (0.63 V, 100 C) with 5% on-chip variation, and
hold also at FF, with 28 ps of setup and 8 ps of hold uncertainty.

Each reset enters a two-flop synchronizer (``mud_sync``) in every domain that
it clears. Registers use a synchronous reset or none, because no ASAP7 scan
flop has an asynchronous reset. The last stage of each domain's reset
synchronizer holds that domain's ready outputs low, so no port accepts a
transfer while the logic behind it is in reset. In test mode the reset pin
bypasses its synchronizer, so that scan patterns control the reset.

Configuration crosses from ``pclk`` to ``clk`` by a toggle handshake, and
status back by a handshake whose request and acknowledge return to zero, both
through two-flop synchronizers, with the data held in the source domain until
acknowledged. A core reset clears the status request within two ``clk`` edges,
before the APB half can see the reset, so a toggle would deliver the last
report again. Each handshake is reset as a whole by its source
domain's reset, which reaches the other half through a synchronizer of its
own. A core reset therefore keeps the core's copy of the configuration, and
an APB reset returns both copies to the same defaults. The minimum reset
length of five ``pclk`` periods and three ``clk`` periods lets each domain
see every reset for at least two edges of its clock, so both halves of a
handshake are always reset together.

Clock gates are ICG cells behind ``mud_clock_gate``, and ``scan_en`` opens
every gate for shifting. A gate replaces the hold multiplexer of a register
group, or clocks a pipeline stage only when it holds an item, and its enable
is formed from registers through a few cells, never from a pin. Where a load
also waits for a pin (``re_valid`` or ``dec_ready``), the gate opens on the
register part of the condition and the multiplexer on the pin stays behind
it. Each SRAM's clock is gated by its access enable inside
``mud_sram_256x128``, since the macro's Liberty charges every clock edge.

A gate in front of registers with a synchronous reset is open while its
domain is in reset, because such registers behind a closed gate would keep
their power-up state. In front of registers without a reset either state is
safe, because none of them is read before its first load, and a gate that
takes no reset stays closed in it, as the hold multiplexer that it replaces
did. The exception is ``lane_penalty``, which the lanes add on every item and
which must read 0 except for the last item of a PRB. Its gate is open in
reset, and the reset loads 0 into it.

The gates of the core domain other than the SRAMs' are listed in the
following table, with their enables and their state in reset.

==================================  ==  ========================================  ================================  ======
gate                                n   registers                                 enable                            reset
==================================  ==  ========================================  ================================  ======
u_ingress.u_beat_gate               1   RE input register, data and position      ``ready_q``                       closed
u_despread.u_clock_gate             1   pilot datapath                            ``active``                        open
u_despread.u_gold_gate              1   Gold generators                           a load or a jump                  open
u_despread.u_gold.u_product0_gate   1   seed product of ``nid0``                  ``turn`` low                      closed
u_despread.u_gold.u_product1_gate   1   seed product of ``nid1``                  ``turn`` high                     closed
u_despread.u_even_gate              1   even bank                                 a step or a load of the bank      open
u_despread.u_odd_gate               1   odd bank                                  a step or a load of the bank      open
u_despread.u_energy_gate            1   energy sums                               ``start_d`` or ``valid_e``        open
u_lsfit.u_pilot_gate                1   pilot word                                ``tag_valid[0]``                  closed
u_lsfit.u_sums_gate                 1   window sums                               ``tag_valid[1]``                  open
u_lsfit.u_moment_gate               1   moments                                   a first or point read             open
u_lsfit.u_issue_gate                1   lane operands                             state ``POST``                    closed
u_lsfit.u_numerator_gate            1   numerator                                 ``valid_post[0]``                 closed
u_lsfit.u_product_gate              1   multiple and low term                     ``valid_post[1]``                 closed
u_lsfit.u_scaled_gate               1   scaled result                             ``valid_post[2]``                 closed
u_lsfit.u_word_a_gate               1   amplitude word                            a lane of word A                  open
u_lsfit.u_word_b_gate               1   slope word                                a lane of word B                  open
u_lsfit.u_stream_gate               1   stream register, first write stage        ``hand_a`` or ``hand_b``          open
u_lsfit.u_write_gate                1   ``est_mem_wdata``, second write stage     ``write_valid_1``                 closed
u_corner_turn.u_collect_gate        3   antenna collection                        a data beat of the antenna        open
u_corner_turn.u_bank_gate           1   bank                                      a group start                     open
u_corner_turn.u_issue_gate          1   issue register                            ``issue_load``                    open
u_corner_turn.u_word_gate           8   estimate words                            the capture of the word           open
u_corner_turn.u_ready_gate          1   tag of the block being fetched            ``request_final``                 closed
u_corner_turn.u_block_gate          2   block tag of each half                    ``ready_pending`` for the half    closed
u_lane_0.u_lane_gate                1   lane                                      ``lane_run`` or ``busy``          open
u_lane_0.u_slope_gate               1   slope terms                               ``ahead_load1``                   open
u_lane_0.u_estimate_gate            1   estimates                                 ``ahead_load2``                   open
u_lane_0.u_issue_gate               1   issue stage                               ``issue_load``                    open
u_lane_0.u_sum_gate                 2   metric sums of each PRB                   an accumulate of the PRB          open
u_decide.u_sum_gate                 2   energy and presence sums of each PRB      ``valid_1`` for the PRB           closed
u_decide.u_scale_gate               1   ``noise_scale`` (K)                       ``subframe_start`` or a step      closed
u_decide.u_final_gate               1   ``energy_final``, digits of K             ``item_end[1]``                   closed
u_decide.u_pair_gate                1   ``penalty_pair``                          ``item_end[2]``                   closed
u_decide.u_penalty_gate             1   ``penalty``                               ``item_end[3]``                   closed
u_decide.u_lane_penalty_gate        1   ``lane_penalty``                          ``item_end[4]`` or ``[5]``        open
u_decide.u_close_gate               2   block, frame error and pass of each PRB   ``prb_close`` for the PRB         closed
u_decide.u_result_gate              2   first-pass results                        ``read_pending[2]`` for the PRB   closed
u_decide.u_decision_gate            1   decision register                         ``decide_now``                    closed
u_decide.u_queue_gate               1   decision queue and ``dec_data``           a decision valid or queued        closed
==================================  ==  ========================================  ================================  ======

The descriptor's working copy keeps its hold multiplexer, because a gate
there puts the copy late against its readers across the core.

Scan uses 16 chains, 15 on ``clk`` and one on ``pclk``, so that no chain
crosses a domain. The flow swaps the flops for scan flops and stitches the
chains by location after global placement.

3. Units and pipeline
=====================

3.1 Units
---------

Each unit is one module in one file under ``rtl/``. The units are listed in
the following table with their planned size, the module-by-module count of
synthesis of release 1.1 with one lane (run ``area_r2``).

===================  ===========================================================  ======
unit                 function                                                     cells
===================  ===========================================================  ======
mud                  top level, wiring only, parameter ``LANES``                  0
mud_seq              subframe sequencer, pass control, ``re_pass``, status        100
mud_desc             descriptor and configuration working copy, legality check    500
mud_re_ingress       RE input register at the pins, beat counters, ``re_ready``   1,200
mud_gold             Gold sequence generator, jump by constant matrices (one,     1,400
                     shared by both identities)
mud_despread         pilot removal and cover for four hypotheses, pilot SRAM      16,200
                     read-modify-write, word energies, pilot SRAM port mux
mud_detect           energy test against ``T * 2N``, candidate selection          1,300
mud_lsfit            windowed fit, estimate SRAM writes and read arbitration,     7,900
                     estimate stream
mud_corner_turn      four antenna beats to eight RE vectors, double buffered,     5,600
                     estimate words for the block
mud_lane             estimate interpolation and rounding, projection, estimate    27,300
                     energy, slicers, metrics, saturating accumulation
mud_decide           lane combine, penalty, decision, first-pass results,         9,300
                     decision queue and stream
mud_apb_regs         APB3 register file                                           1,100
mud_cdc              configuration and status handshakes                          500
mud_sram_256x128     SRAM wrapper with clock gate (six)                           ..
mud_clock_gate       ICG wrapper, open in reset                                   ..
mud_sync             two-flop synchronizer                                        ..
===================  ===========================================================  ======

3.2 Internal interfaces
-----------------------

The units of the core domain share ``clk``, the synchronous active-high core
reset ``rst`` and ``scan_en``. The signals between units are listed in the
following tables, with the unit that drives each.

The working copy, driven by ``mud_desc`` from the accepted descriptor and the
configuration, is stable from the cycle after acceptance to the end of the
subframe.

==================  =====  ===========================================
signal              width  meaning
==================  =====  ===========================================
wk_sf               4      subframe number
wk_first            7      first PRB
wk_count            7      PRB count
wk_nid0, wk_nid1    9      scrambling identities
wk_own_hyp          2      own hypothesis, ``2 nscid + port``
wk_start            2      PDSCH start symbol
wk_vshift           3      CRS frequency shift
wk_crs              2      CRS port code
wk_tag              3      carrier tag
wk_nv               16     noise variance
wk_thresh           32     detection threshold ``T``
wk_pres             24     presence threshold ``PT``
wk_window           3      fit window ``W``
wk_illegal          1      descriptor is illegal
==================  =====  ===========================================

The beat signals, driven by ``mud_re_ingress``, belong to the beat held in
the RE input register, which is loaded at the pins on every transfer.

==================  =====  ==================================================
signal              width  meaning
==================  =====  ==================================================
beat_valid          1      a beat was transferred at the last edge
beat_data           192    its data, as at the pins
beat_pass           2      its pass (1 pilot, 2 first data, 3 second data)
beat_symbol         4      symbol 0 to 13
beat_group          8      pilot: group in the symbol. Data: group 0 to 2
beat_block          6      data: block of two PRBs, 0 to 49
beat_antenna        2      antenna 0 to 3
beat_half           1      the group holds four subcarriers
beat_final          1      last beat of the pass by the count
beat_frame_err      1      a framing mismatch was seen on this or an
                           earlier beat of the subframe
xfer_final          1      combinational: the final beat of the pass is
                           being transferred at this edge
==================  =====  ==================================================

The remaining signals are listed in the following table.

====================  =====  ===============  ==============================================
signal                width  driver           meaning
====================  =====  ===============  ==============================================
pass                  2      mud_seq          the pass shown on ``re_pass``
subframe_start        1      mud_seq          pulse, a legal subframe starts
pilot_symbol_ready    1      mud_despread     the first beat of the next pilot symbol can
                                              be taken (level, until it is)
data_block_ready      1      mud_decide       the first beat of the next data block can be
                                              taken (estimates of the block fetched and
                                              room for its decisions)
detect_done           1      mud_detect       pulse, candidates are valid
ncand                 2      mud_detect       number of candidates, held to the next
                                              subframe
cand_hyp0, cand_hyp1  2      mud_detect       candidates' hypotheses
free_hyp              2      mud_detect       a hypothesis that is neither own nor
                                              candidate, for first-pass results
fit_stored0,          7      mud_lsfit        PRBs of the allocation, from the first, whose
fit_stored1                                   both estimate words are in SRAM
est_done              1      mud_lsfit        every estimate word of the subframe has been
                                              transferred
lane_est_req          1      mud_corner_turn  estimate SRAM read, with lane_est_cand and
                                              lane_est_addr, data one cycle later
est_rdata0,           128    SRAM             estimate SRAM outputs
est_rdata1
res_req, res_we,      ..     mud_decide       first-pass result SRAM access (on
res_addr, res_wdata                           ``free_hyp``), through the pilot port mux
fit_req, fit_hyp,     ..     mud_lsfit        pilot SRAM read for the fit, through the
fit_addr                                      pilot port mux
pilot_rdata           512    SRAM             the four pilot SRAM outputs
dec_done              1      mud_decide       the last decision of the subframe was
                                              transferred
====================  =====  ===============  ==============================================

The resets, the configuration copy and the status report pass between the
control units through the signals in the following table. Signals of
``mud_apb_regs`` and the APB half of ``mud_cdc`` are synchronous to ``pclk``.

=================  =====  ============  ========================================================
signal             width  driver        meaning
=================  =====  ============  ========================================================
rst                1      mud_cdc       core reset, active high (``rst_n`` synchronized in
                                        ``clk``, or the pin in test mode)
rst_sync_n         1      mud_cdc       last stage of the core reset synchronizer, holds
                                        ``desc_ready`` and ``re_ready`` low
prst               1      mud_cdc       APB reset, active high (``presetn`` synchronized in
                                        ``pclk``, or the pin in test mode)
prst_sync_n        1      mud_cdc       last stage of the APB reset synchronizer, holds
                                        ``apb_ready``, ``apb_slverr`` and ``apb_rdata`` low
reg_det_thresh,    32,    mud_apb_regs  APB copy of the configuration, unchanged while
reg_pres_thresh,   24, 3                ``cfg_busy`` is high
reg_window
cfg_send           1      mud_apb_regs  pulse, sends the APB copy to the core
cfg_busy           1      mud_cdc       the core has not yet acknowledged the last copy sent
cfg_thresh,        32,    mud_cdc       core copy of the configuration, taken by ``mud_desc``
cfg_pres,          24, 3                while ``desc_ready`` is high
cfg_window
status_send        1      mud_seq       pulse, the subframe has ended. ``mud_cdc`` takes the
                                        report from ``wk_illegal``, ``beat_frame_err``,
                                        ``wk_sf``, ``wk_tag``, ``wk_nid0``, ``wk_nid1``,
                                        ``ncand``, ``cand_hyp0`` and ``cand_hyp1`` at this edge
status_busy        1      mud_cdc       a status report has not completed its handshake
report_valid       1      mud_cdc       pulse, a status report is delivered to the APB side
report_illegal,    ..     mud_cdc       fields of the report held in the core (``frame_err``
report_frame_err,                       0 for an illegal descriptor, a hypothesis 0 for a
report_sf, ..                           candidate that does not exist)
=================  =====  ============  ========================================================

``mud_desc`` loads the working copy on every edge while ``desc_ready`` is
high, so the copy holds the descriptor and configuration of the accepting
edge. ``wk_illegal`` is derived from the working copy in the cycle after
acceptance, and ``mud_seq`` raises ``re_pass`` one cycle later.
``pilot_symbol_ready`` and ``data_block_ready`` must stay high until the
first beat that they allow is transferred, because ``re_ready`` is decided a
cycle ahead. ``dec_done`` and ``est_done`` are taken as pulses, or as levels
that fall by the cycle after ``subframe_start``.

SRAM addresses count PRBs within the allocation (``i``): the pilot SRAM of
hypothesis ``h`` holds slot ``s`` of PRB ``i`` at ``2i + s``, the estimate
SRAM of candidate ``c`` holds ``A`` at ``2i`` and ``B`` at ``2i + 1``, and
first-pass results sit at address ``i`` of the pilot SRAM of ``free_hyp``.
Reads from one SRAM have priority for the lanes, and the fit's writes wait.

3.3 Decision path
-----------------

The requirement that a PRB pair's decision leave at most 16 cycles after its
last RE enters counts from the rising edge that transfers the PRB's last beat
(edge 0, the RE enters) to the edge after which the decision is offered at
the pins (edge 16, ``dec_valid`` high with its fields). The decision of a PRB
must therefore be offered after edge 16 at the latest, and the demodulator
can transfer it on edge 17 at the earliest.

The antenna-3 beat that completes a group goes straight from the RE input
register into the lane issue, and each lane computes the estimate of an RE
two items ahead of its issue, so the estimate stays off this path. The registers on the path are given in the following table,
counted from the transferring edge.

===========================================  ==========  ==========
register                                     LANES = 2   LANES = 1
===========================================  ==========  ==========
RE input register                            0           0
lane issue, from the corner-turn buffer      1 to 4      1 to 8
complex products                             5           9
projection and level units                   6           10
slicer                                       7           11
rounded distance                             8           12
metric                                       9           13
per-PRB accumulate, penalty on the last RE   10          14
lane combine                                 11          ..
decision                                     12          15
decision output register at the pins         13          16
===========================================  ==========  ==========

The testbench measures 13 cycles with two lanes and 16 with one, so one
lane has no margin left.

3.4 Throughput
--------------

A 20 MHz subframe with two candidates takes 2,400 pilot beats, two data passes
of 8,400 beats and about 100 cycles of turnaround, or about 19,300 cycles with
two lanes. The specification's ceiling is 36,500 cycles with one lane (20,000
with two) from one descriptor's acceptance to the next, measured by the
testbench as ``subframe_cycles``.
The fit for candidate 0 runs ahead of its data pass, and the fit for
candidate 1 runs during the first data pass.

One lane takes one beat every two cycles in a data pass, so the subframe
takes about 36,100 cycles, within the one-lane ceiling of 36,500 that the
requirements' doubled data pass allows. The testbench measures 19,318 cycles
with two lanes (``make lanes2``) and 36,119 with one. The design is built with one lane
(``LANES = 1``), because trial synthesis gave 92,000 cells with one lane and
129,700 with two, against a first plan of 48,000. Release 1.0 took 81,733
cells in the flat netlist. The planned size of release 1.1 is about 66,000
cells with one lane (66,329 in the flat netlist of run ``area_r2``), after
the area recovery of ``runs/area.rst``.

4. Memories
===========

The design has six ``fakeram_256x128`` macros (single port, 218 ps clock to
output, typical view only), each behind ``mud_sram_256x128``. Four pilot
SRAMs hold the pilot sums of one hypothesis each. They are written in
symbols 5 and 12 and read, added to and written back in symbols 6 and 13,
with one read and one write per PRB every six beats. Two estimate SRAMs hold
one candidate each. The lanes read the two words of each PRB of a block once,
before the block starts. Every SRAM read lands in a register at its consumer
in the same cycle, through at most a bank mux (4:1 for the fit and the
first-pass results, 2:1 for the lanes).

5. Floorplan
============

5.1 Outline
-----------

The outline is a rectangle whose width, along the south edge, is 1.6 times
its height, sized so that the final layout reads 46% utilization.
Utilization counts every placed cell except fill and decap, taps and buffers
included, together with the macros, over the core area. Release 1.2 sized
it again at its RTL freeze from the placed area of the gated RTL, as the
following table shows, and aims a little under 46% because the project's
layout check allows no more.

=======================================================  ============
item                                                     value
=======================================================  ============
cells and macros after placement (run ``power_place``)   17,886 um2
growth from placement to sign-off (release 1.1)          642 um2
less the smaller clock tree (run ``tree_grt``)           66 um2
routed area, cells and macros                            18,462 um2
core at 45.6%                                            40,487 um2
core, rounded to whole 1.08 um steps                     254.88 um by 158.76 um
core area                                                40,465 um2
die (1.08 um margin on each side)                        257.04 um by 160.92 um
die area                                                 41,363 um2
=======================================================  ============

The 1.08 um step is a whole number of sites, rows and M1 tracks. The core
is 1.605 times as wide as it is high, and the die 1.597 times. Release 1.1
used a core of 257.04 um by 160.92 um (die 42,270 um2), on which its final
layout read 44.83%, and release 1.0 a core of 273.24 um by 170.64 um (die
47,589 um2), on which it read 43.08%.

5.2 Regions
-----------

The floorplan follows the data flow, as the following table shows, with x
from the west edge of the core. The six SRAMs stand in one row along the
north edge, the pilot pairs first and the estimate pair next to them, so
that the fit unit writes the estimates from below their channel and the
lane reads them from the east.

=================  ===================  ==================================================
region             place                contents
=================  ===================  ==================================================
pilot SRAMs        north-west, x 0-95   two facing pairs (MY, then R0) flush with the north
                                        edge, a 14 um pin channel in each pair
estimate SRAMs     north, x 95-142      one facing pair, flush with the north edge, east of
                                        the pilot SRAMs
lane               centre and east      below the estimate SRAMs' east side and the free
                                        north-east band
corner-turn        centre, south        above the RE pins
pilot path         south-west           despreader and generators next to the RE register,
                                        energy test, fit below the estimate SRAMs,
                                        estimate egress above its pins
decision path      south-east           lane combine, queue and egress above the decision
                                        pins
control            west                 APB, synchronizers and sequencer by the west pins
=================  ===================  ==================================================

The SRAM pins sit on one long edge (M4), so each macro faces the logic that
uses it. Every SRAM input needs about 50 ps of hold at each corner, and the
pin channels leave room for those buffers.

5.3 Pins and layers
-------------------

The data buses sit on the south edge and APB, clocks, resets and scan on the
west edge, in the order of the interface specification, section 9. Signals
route on M2 to M7. The power grid uses M1 and M2 rails, M5 and M6 straps, M7
straps that join M6 to M8 (both horizontal in the kit), and M8 and M9 straps
that carry only power, with the block's power pins on M9. The SRAMs join the
grid through M5 straps over them.

6. Timing and power plan
========================

The RE input register sits at its pins, since the 376 ps input delay leaves
about 510 ps inside the block after uncertainty and setup. The estimate and
decision output registers sit at their pins for the same reason. The lanes
set the clock, so long paths are cut in the RTL until placed slack at SS,
with scan flops, clock gates, on-chip variation and uncertainty, is within 5%
of the period. Flops and clock buffers are LVT. SLVT is used on critical
paths, up to 32% of the cells, and RVT where slack allows.

The static IR drop is held to 3% of the supply on each rail. Sign-off counts
each SRAM at its Liberty power plus the 2 mW that the specification assumes.
The power and IR figures are estimates, since the SRAM models are abstract.

Release 1.2 holds the power at TT on the workload to at most 30.0 mW. The
registers that hold in most cycles sit behind clock gates (section 2), and
the clock tree drives clusters of up to 32 sinks within 80 um. The
following table gives the plan by group, as run ``power_closure`` read it,
against release 1.1.

=======================  ===========  ===========
group                    release 1.1  release 1.2
=======================  ===========  ===========
clock tree               4.72 mW      2.66 mW
registers                6.13 mW      4.70 mW
combinational logic      9.31 mW      8.73 mW
SRAMs, with 2 mW each    13.15 mW     13.15 mW
total                    33.31 mW     29.24 mW
=======================  ===========  ===========

The groups of release 1.2 follow the classes of the power record, section
1.

7. Verification
===============

The algorithm specification and the Python model (``model/``) come first.
The model is bit-exact and generates the testbench cases into
``tests/cases/`` with their expected estimates, decisions and status. The
self-checking testbench (``tb/``) is written from the interface
specification, independently of the RTL, and runs under Verilator. One run is
the sustained workload, which prints ``FIGURE subframe_cycles N`` and gives
the activity for power. Every run asserts the 16-cycle decision latency
whenever ``dec_ready`` is high. The model's own tests check its decisions
against the transmitted modulation and presence, not only against itself.

8. Known limitations
====================

The model's accuracy test measures the decisions against what was sent, on
generated subframes with the own user at the same power. The following
limits of the algorithm were found there and are not corrected in this
version.

- 64QAM needs about 17 dB of SINR after projection to be decided reliably.
  At 15 dB it is decided correctly in 54 to 75% of the PRBs, mostly as
  16QAM, because the max-log penalty favours the smaller constellation at
  moderate SINR.
- A co-scheduled user on the other nSCID than the own user is separated only
  by its scrambling, not by the cover. The own user's pilots then leak into
  its pilot sums along the own channel, which caps its SINR at about 15 dB at
  equal power and pushes 16QAM decisions towards 64QAM. The energy test also
  needs such a user at more than about a sixth of the own power. Own-user
  cancellation ahead of the fit would remove this.
- One noise variance per subframe serves both candidates, so it is wrong
  for at least one of them when their interference differs.
- A window of three or five PRBs blends PRBs across the edge of a
  co-scheduled user's allocation, so the PRB at such an edge is often
  decided wrongly.
- The 10-bit estimate keeps about 6 bits of precision at an RE level of 400
  RMS per component. At 100 RMS the 64QAM accuracy falls to about 77%, and
  at 50 RMS the decisions fail.
