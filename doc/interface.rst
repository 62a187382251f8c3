.. ----------------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of mud
.. ----------------------------------------------------------------------------

=====================================
eridanus-mud interface specification
=====================================

1. Ports
========

The ``mud`` macro has the ports listed in the following table. Every data
port is synchronous to ``clk`` except the APB3 port, which is synchronous to
``pclk``. The two clocks are asynchronous to each other.

==============  =====  =====  ======  ================================================
port            dir    width  clock   function
==============  =====  =====  ======  ================================================
clk             in     1      ..      core clock, 941 ps
rst_n           in     1      async   core reset, active low
pclk            in     1      ..      APB clock, 10 ns
presetn         in     1      async   APB reset, active low
desc_valid      in     1      clk     descriptor offered
desc_ready      out    1      clk     descriptor accepted
desc_data       in     64     clk     descriptor (section 3)
re_valid        in     1      clk     RE beat offered
re_ready        out    1      clk     RE beat accepted
re_last         in     1      clk     last beat of a pass
re_pass         out    2      clk     pass that the block accepts (section 4.2)
re_data         in     192    clk     eight subcarriers of one antenna
est_valid       out    1      clk     estimate word offered
est_ready       in     1      clk     estimate word accepted
est_last        out    1      clk     last word of a candidate
est_hyp         out    2      clk     hypothesis of the candidate
est_data        out    128    clk     amplitude or slope word (section 5)
dec_valid       out    1      clk     decision offered
dec_ready       in     1      clk     decision accepted
dec_last        out    1      clk     last decision of a subframe
dec_data        out    64     clk     decision (section 6)
apb_sel         in     1      pclk    APB3 select
apb_enable      in     1      pclk    APB3 enable
apb_write       in     1      pclk    APB3 write
apb_addr        in     12     pclk    byte address
apb_wdata       in     32     pclk    write data
apb_rdata       out    32     pclk    read data
apb_ready       out    1      pclk    transfer complete
apb_slverr      out    1      pclk    transfer error
scan_en         in     1      ..      scan shift enable
test_mode       in     1      ..      test mode
scan_in         in     16     ..      scan chain inputs
scan_out        out    16     ..      scan chain outputs
==============  =====  =====  ======  ================================================

Every valid/ready port transfers a beat on a rising edge of ``clk`` where
both are high. A source holds its valid high and its data stable until the
transfer. The block follows the same rule on its outputs, and its ready
outputs never depend combinationally on a valid input.

The subframe sequence is: one descriptor, one pilot pass of REs, then one
data pass, or two when two candidates were found. Estimates of each candidate
leave during the passes, and one decision per PRB leaves during the last data
pass. The numbers inside the estimate and decision words are defined in the
algorithm specification.

2. Clocks and resets
====================

2.1 Clocks
----------

``clk`` runs at up to 1.0625 GHz and ``pclk`` at up to 100 MHz. Both must
run whenever a reset is asserted or released and while any port is in use.
In scan shift mode both clocks run at up to 100 MHz.

2.2 Reset effect
----------------

``rst_n`` and ``presetn`` are asynchronous active-low inputs. Each is
synchronized by two flip-flops in each clock domain that it resets, and
every register has a synchronous reset or none. The effect of each reset is
given in the following table.

=========================  =============================================  ==============================================
state                      ``rst_n`` alone                                ``presetn`` alone
=========================  =============================================  ==============================================
subframe in progress       abandoned, no further estimate or decision     continues unchanged
desc_ready, re_ready       low while the synchronized core reset is       unchanged
                           asserted
est_valid, dec_valid,      low                                            unchanged
est_last, dec_last
re_pass                    0 (none)                                       unchanged
core configuration copy    kept                                           returns to the register defaults
working copy of a          discarded with the subframe                    kept until the subframe ends
subframe
APB registers              kept                                           return to their defaults
STATUS, counters, LAST_*   kept                                           return to 0
apb_ready                  unchanged                                      low while the synchronized APB reset is
                                                                          asserted
status report in flight    delivered once or dropped, never twice         delivered reports are discarded until
                                                                          the APB reset ends
configuration write in     completes normally                             dropped at both ends
flight
=========================  =============================================  ==============================================

With both resets asserted together, the effects add, and every register of
the block returns to its reset value.

2.3 Minimum reset length
------------------------

Each reset must stay low for at least 5 periods of ``pclk`` and at least 3
periods of ``clk`` while both clocks run (50 ns with ``pclk`` at 100 MHz and
``clk`` at 60 MHz or faster). The synchronizers of a reset in both clock
domains then see it for at least two edges of their clock, so both halves of
each clock-domain handshake are in reset together. A reset takes effect 2 to
3 edges of each clock after the reset input falls, and ends 2 to 3 edges
after it rises. The ready outputs are low while the synchronized reset of
their domain is asserted, so a transfer offered then waits. ``est_valid``,
``dec_valid``, ``est_last``, ``dec_last`` and ``re_pass`` are registers and
change one edge after the ready outputs: they clear on the first ``clk``
edge after the synchronized core reset is asserted. ``desc_ready`` rises on
the first ``clk`` edge after the synchronized core reset ends. The first
transfer after a reset can be offered in the first cycle after the reset
input rises, and is accepted once the ready output rises.

3. Descriptor
=============

3.1 Fields
----------

A descriptor starts a subframe. Its fields are given in the following table.

==========  ======  ========================================================
bits        name    meaning
==========  ======  ========================================================
3:0         sf      subframe number, 0 to 9
10:4        first   first PRB of the allocation, 0 to 99
17:11       count   PRB count, 1 to 100, with ``first + count <= 100``
26:18       nid0    scrambling identity n_ID(0), 0 to 503 (values to 511 are
                    used as given)
35:27       nid1    scrambling identity n_ID(1)
36          port    own DM-RS port (0 port 7, 1 port 8)
37          nscid   own nSCID
39:38       start   PDSCH start symbol, 0 to 3
42:40       vshift  CRS frequency shift, 0 to 5
44:43       crs     CRS ports (0 one, 1 two, 2 four)
47:45       tag     carrier tag, returned in every decision
63:48       nv      noise and residual interference variance per RE and
                    antenna, in squared RE units (I and Q together)
==========  ======  ========================================================

3.2 Acceptance
--------------

``desc_ready`` is high while no subframe is in progress and no status report
is waiting to be sent (section 7.4). A subframe ends when its last decision
has been transferred and every estimate word of its candidates has been
transferred. When no status report waits, ``desc_ready`` rises on the third
``clk`` edge after the transfer that ends a subframe, and on the second edge
after the transfer of an illegal descriptor (section 3.3). The configuration registers (``DET_THRESH``, ``PRES_THRESH``,
``WINDOW``) are copied for the subframe in the cycle that its descriptor is
accepted, so later writes affect only later subframes.

3.3 Illegal descriptors
-----------------------

A descriptor is illegal when ``count`` is 0, ``first + count`` exceeds 100,
``sf`` exceeds 9, ``vshift`` exceeds 5 or ``crs`` is 3. An illegal
descriptor is accepted and ends its subframe at once. No pass is requested
(``re_pass`` stays 0), and no estimate or decision leaves. The status report
of the subframe sets ``STATUS.DESC_ERR`` and counts it in
``COUNTS.ILLEGAL``.

4. RE stream
============

4.1 Beat format
---------------

A beat holds eight consecutive subcarriers of one antenna. Subcarrier ``j``
(0 to 7) of the beat occupies ``re_data[24j+23:24j]``, with I in the upper
12 bits and Q in the lower 12 bits. Subcarriers are counted from the first
subcarrier of the allocation (subcarrier 0 of PRB ``first``).

4.2 Pass request
----------------

``re_pass`` names the pass whose beats the block accepts next, as follows.

=======  =====================================
value    pass
=======  =====================================
0        none
1        pilot pass
2        first data pass
3        second data pass (two candidates)
=======  =====================================

``re_pass`` is a register. It changes from 0 to 1 after the second rising
edge that follows the edge accepting a legal descriptor, because the
descriptor is checked in the cycle between. It changes to the next pass, or
to 0 after the last pass, in the cycle after the final beat of a pass is
transferred. The symbol buffer
must raise ``re_valid`` only for the pass shown, and may raise it in the
first cycle that ``re_pass`` shows that pass. ``re_ready`` can stay low for
some cycles after a pass is shown.

4.3 Beat order
--------------

The pilot pass sends symbols 5, 6, 12 and 13. Each symbol is sent as
``ceil(12 count / 8)`` beat groups of eight subcarriers, from subcarrier 0
upward, each group as four beats for antennas 0 to 3. For an odd ``count``
the last group holds four subcarriers, and subcarriers 4 to 7 of its beats
are ignored. The pilot pass therefore has ``16 ceil(3 count / 2)`` beats
(2,400 for 100 PRBs).

A data pass sends the allocation in blocks of two PRBs, from the first PRB
upward. Each block is sent as symbols 0 to 13, each symbol as three beat
groups of eight subcarriers of the block (two groups for a single last PRB,
whose second group holds four subcarriers), each group as four beats for
antennas 0 to 3. Every RE of the block is sent, and the block excludes
control, DM-RS and CRS REs itself (algorithm specification, section 9). A
data pass has ``168 floor(count / 2) + 112 (count mod 2)`` beats (8,400 for
100 PRBs).

4.4 Flow control
----------------

Within a data pass, ``re_ready`` stays low before the first beat of each
block until the estimates of both PRBs of the block are stored for the
candidate of the pass. A candidate's estimates are stored in step with its
estimate stream (section 5): each estimate word is written into its estimate
SRAM two edges after it is first offered, later only while the lanes read
that SRAM, without waiting for ``est_ready``. A block can therefore start
while its last estimate word still waits on ``est_ready``. A long stall on
``est_ready`` stalls the data pass, since no later word is offered, and never
lets it use estimates of another subframe. ``re_ready`` also
stays low while the decision queue cannot take the decisions of the current
block.

4.5 Framing mismatch
--------------------

The block counts the beats of each pass from the descriptor, and its count
decides where a pass ends. A transferred beat whose ``re_last`` differs from
the count (high before the final beat, or low on the final beat) is a framing
mismatch. It sets ``frame_err`` in every later decision of the subframe whose
PRB's last beat in the final pass is transferred at or after the mismatching
beat, and sets ``STATUS.FRAME_ERR`` with the subframe's status report. The
data of every beat is used as received.

5. Estimate stream
==================

After the pilot pass, the estimate stream sends the amplitude and slope words
of each candidate, candidate 0 first. For each candidate, the words of every
PRB of the allocation leave in PRB order, the amplitude word ``A`` first and
then the slope word ``B``. ``est_hyp`` gives the candidate's hypothesis
(algorithm specification, section 2), and ``est_last`` is high on the slope
word of the last PRB. A subframe with no candidate sends no estimate word.

Each word holds four antennas. The fields are given in the following table.

=========  =============================
bits       field
=========  =============================
31:16      antenna 0, I
15:0       antenna 0, Q
63:48      antenna 1, I
47:32      antenna 1, Q
95:80      antenna 2, I
79:64      antenna 2, Q
127:112    antenna 3, I
111:96     antenna 3, Q
=========  =============================

6. Decision stream
==================

6.1 Fields
----------

The last data pass sends one decision per PRB of the allocation, in PRB
order, with ``dec_last`` high on the last. The fields are given in the
following table. A candidate that does not exist has all its fields 0.

==========  ==========  ===================================================
bits        name        meaning
==========  ==========  ===================================================
6:0         prb         absolute PRB index
7           frame_err   framing mismatch seen (section 4.5)
11:8        sf          subframe number of the descriptor
14:12       tag         carrier tag of the descriptor
15          ..          0
17:16       ncand       number of candidates, 0 to 2
19:18       hyp0        hypothesis of candidate 0
20          present0    candidate 0 present in this PRB
22:21       mod0        modulation of candidate 0 (0 QPSK, 1 16QAM, 2 64QAM)
23          ..          0
25:24       hyp1        hypothesis of candidate 1
26          present1    candidate 1 present in this PRB
28:27       mod1        modulation of candidate 1
31:29       ..          0
47:32       metric0     winning metric of candidate 0
63:48       metric1     winning metric of candidate 1
==========  ==========  ===================================================

6.2 Latency
-----------

Counting the rising edge that transfers the last beat of a PRB in the final
data pass as edge 0, the decision of that PRB is offered (``dec_valid`` high
with its fields) after edge 16 at the latest, provided that ``dec_ready`` has
been high since the decision of the previous PRB was offered. When decisions
are queued behind a stalled ``dec_ready``, a decision is offered after edge
16 or in the cycle after the previous decision was accepted, whichever is
later. A decision offered after edge 16 is transferred on edge 17 at the
earliest. The last beat of
the first PRB of a block is the antenna-3 beat of group 1 of symbol 13, and
that of the second PRB is the antenna-3 beat of group 2 of symbol 13.

7. APB3 registers
=================

7.1 Transfers
-------------

The APB3 port follows the AMBA APB protocol, version 2.0 (APB3). A transfer
takes a setup cycle (``apb_sel`` high, ``apb_enable`` low) and one or more
access cycles (both high), and completes in the access cycle where
``apb_ready`` is high. ``apb_addr[1:0]`` are ignored. ``apb_rdata`` is valid
in the completing cycle of a read and 0 otherwise. ``apb_slverr`` is high in
the completing cycle of a transfer that fails, as the register table states,
and such a transfer changes nothing.

Every transfer other than a successful write to a configuration register
completes in its first access cycle. A write to a configuration register
(``DET_THRESH``, ``PRES_THRESH``, ``WINDOW``) updates the APB copy, sends
the complete configuration to the core by a handshake, and completes only
when the core has taken it (typically 5 ``pclk`` cycles). A completed
configuration write therefore applies to every descriptor accepted after
the transfer completes.

7.2 Register map
----------------

The registers are given in the following table.

=======  ===========  ======  ============  =====================================================
offset   name         access  reset         fields
=======  ===========  ======  ============  =====================================================
0x000    ID           RO      0x4D554431    block identification ("MUD1")
0x004    VERSION      RO      0x00010000    major 31:16, minor 15:0
0x010    DET_THRESH   RW      0xFFFFFFFF    31:0 detection threshold ``T`` per word
0x014    PRES_THRESH  RW      0x00000000    23:0 presence threshold ``PT`` per RE, 31:24 read 0
0x018    WINDOW       RW      0x00000003    2:0 fit window ``W``, 1, 3 or 5
0x020    STATUS       RW1C    0x00000000    0 DESC_ERR, 1 FRAME_ERR (sticky, write 1 to clear)
0x024    COUNTS       RO      0x00000000    15:0 SUBFRAMES completed, 31:16 ILLEGAL descriptors
0x028    LAST         RO      0x00000000    last completed subframe: 3:0 sf, 6:4 tag,
                                            9:8 ncand, 11:10 hyp0, 13:12 hyp1, 14 frame_err
0x02C    LAST_IDS     RO      0x00000000    last completed subframe: 8:0 nid0, 24:16 nid1
=======  ===========  ======  ============  =====================================================

Writing a value other than 1, 3 or 5 to ``WINDOW`` fails with
``apb_slverr`` and keeps the old value. A write to a read-only register, and
any access to an offset not in the table, fails with ``apb_slverr``. The
counters wrap. Bits not listed read 0.

7.3 Concurrent accesses
-----------------------

The outcome where requests meet on one register or resource is as follows.

- A configuration write during a subframe applies from the next accepted
  descriptor. The subframe in progress keeps its working copy.
- A status report that arrives in the same ``pclk`` cycle as a write of 1 to
  a ``STATUS`` bit that the report sets leaves the bit set.
- A read of ``COUNTS``, ``LAST`` or ``LAST_IDS`` in the cycle that a report
  updates them returns the old values. All three are updated in one cycle.
- Internal SRAM accesses are arbitrated inside the block and are not
  visible at the ports, except through ``re_ready`` (section 4.4).

7.4 Status reports
------------------

At the end of each subframe the core sends one status report to the APB side
by a handshake. ``desc_ready`` stays low while a report waits for the
previous one to be acknowledged, so no report is lost. A report of a legal
descriptor increments ``COUNTS.SUBFRAMES`` and updates ``LAST`` and
``LAST_IDS``. A report of an illegal descriptor sets ``STATUS.DESC_ERR`` and
increments ``COUNTS.ILLEGAL``. ``STATUS.FRAME_ERR`` is set by a report with
a framing mismatch.

8. Scan
=======

In scan shift mode (``scan_en`` and ``test_mode`` high) 16 chains shift from
``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 are clocked by ``clk`` and
chain 15 by ``pclk``. The chains are stitched by the layout flow, and the
RTL ties ``scan_out`` low. ``test_mode`` selects the reset pins directly in
place of the reset synchronizers, and ``scan_en`` opens every clock gate.
Both must be low in functional mode.

9. Pin order
============

The data buses sit on the south edge, west to east in the equalizer
cluster's order: descriptor, estimates, REs and decisions. The control,
APB, clock, reset and scan pins sit on the west edge. Bus bits are placed in
ascending order. The order is given in the following table.

=============  =====  ==========================================================================
edge           pins   order
=============  =====  ==========================================================================
south (W..E)   463    desc_valid, desc_ready, desc_data[0..63], est_valid, est_ready, est_last,
                      est_hyp[0..1], est_data[0..127], re_valid, re_ready, re_last,
                      re_pass[0..1], re_data[0..191], dec_valid, dec_ready, dec_last,
                      dec_data[0..63]
west (S..N)    119    rst_n, clk, scan_en, test_mode, scan_in[0..15], scan_out[0..15], presetn,
                      pclk, apb_sel, apb_enable, apb_write, apb_addr[0..11], apb_wdata[0..31],
                      apb_rdata[0..31], apb_ready, apb_slverr
=============  =====  ==========================================================================
