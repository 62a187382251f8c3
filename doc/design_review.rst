.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings and their coverage
.. ----------------------------------------------------------------------------

=====================================
eridanus-mud design review
=====================================

1. Findings
===========

The plan was reviewed in two rounds against the requirements, by working
concrete cases through it. The first round covered ordinary operation, limits
and mode changes, and budgets (O, L and B findings). The second round worked
cases through the numerics, the memories and the clock-domain handshakes (R
findings). Every finding below held for the plan as first written, and its
fix is part of the specification. The table gives the failing case, the
severity, the fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With two candidates, PRB 10 leaves the first pass with only candidate
       0's metrics and the second with only candidate 1's, so no decision
       says who shares the PRB.
     - high
     - The first data pass stores each PRB's result in the pilot SRAM of a
       hypothesis that is neither own nor candidate. The last pass emits one
       decision with both candidates.
     - bench runs workload, cands (two candidates differing per PRB)
   * - O2
     - With no candidate nothing is streamed, so "no co-scheduled user"
       cannot be told from "not yet".
     - high
     - As L4.
     - bench run cands (zero candidates, latency assertion on)
   * - O3
     - One lane gives about 36,100 cycles per subframe against the 20,000
       ceiling, with no latency margin.
     - medium
     - The ceiling is stated per lane count, and the decision path has a
       register table for each. Trial synthesis sets LANES.
     - bench run workload (``subframe_cycles``, latency assertion)
   * - O4
     - A fixed threshold against a raw energy sum needs a 12 dB user on 6
       PRBs when set just above the noise of 100 PRBs.
     - medium
     - The test compares with the threshold times 2N.
     - bench run sizes (6 and 100 PRBs at one threshold)
   * - L1
     - Gated registers keep their random start state in reset, because the
       gate is closed, and give spurious decisions when it opens.
     - high
     - The clock gate wrapper opens while its domain is in reset.
     - bench run reset_both (random start state)
   * - L2
     - The halves of each toggle handshake were on different resets, so a
       core reset lost the configuration and an APB reset alone made the
       core take a reset value as a new write.
     - high
     - Each handshake is reset as a whole by its source's reset, and a core
       reset keeps the configuration.
     - bench runs reset_core, reset_apb, reset_both
   * - L3
     - ``re_pass`` showed the old pass for one cycle after ``re_last``, so the
       symbol buffer could repeat a pass.
     - high
     - ``re_pass`` is a register loaded from the pin handshake.
     - re_pass checker in every bench run, earliest ``re_valid``
   * - L4
     - With no candidate the decisions cannot meet the 16-cycle bound.
     - high
     - Every subframe has at least one data pass, run with the lanes gated
       off when there is no candidate.
     - bench run cands (latency assertion)
   * - L5
     - A transfer offered in the first cycle of a reset was accepted and lost.
     - medium
     - Every ready output is forced low by its domain's reset synchronizer.
     - bench runs reset_core, reset_apb, reset_both
   * - B1
     - As O3 for throughput.
     - high
     - As O3.
     - bench run workload
   * - B2
     - M6 and M8 are both horizontal, so M8 and M9 straps never cross the
       lower grid and the supply pins float.
     - medium
     - Vertical M7 straps join M6 to M8 with the kit's cut pitches.
     - check_power_grid in the CI placement flow
   * - B3
     - A free-running SRAM draws about 2.9 mW by its Liberty, above the 2 mW
       assumed.
     - medium
     - Each SRAM clock is gated by its access enable.
     - power and IR checks of the full sign-off run (record ``signoff_pass``)
   * - B4
     - The first outline read above 46% once taps and repair growth were
       counted.
     - medium
     - The planning outline is 250 um by 155 um, and the frozen outline is
       sized from the first routed area.
     - layout checker on the placed database (utilization printed)
   * - R1
     - A QPSK user at 10 dB SNR is decided as 64QAM, because raw slicer
       distances always favour the densest constellation.
     - high
     - The descriptor carries the noise variance, and each total adds the
       max-log term of ln(M) per RE, scaled by the estimate energy.
     - model accuracy test against the transmitted modulation, bench
       decisions bit-exact
   * - R2
     - A 2,000-cycle stall on ``est_ready`` stops the fit while the data pass
       runs on and reads estimates of an earlier subframe.
     - high
     - ``re_ready`` stays low before each block until the block's estimates
       are stored, and stores follow the estimate stream.
     - bench run longstall
   * - R3
     - CRS REs (12 per PRB with two ports from symbol 2) are counted as data
       and bias every metric, since their positions are not known.
     - high
     - The descriptor carries the CRS shift and port count, and CRS and DM-RS
       REs are excluded.
     - bench run corners (one, two and four CRS ports), model test of the
       counted REs
   * - R4
     - A core reset of four ``clk`` cycles can fall between two ``pclk``
       edges, so the APB half of the status handshake keeps its old toggle
       and a status report is lost.
     - medium
     - Both resets must last at least five ``pclk`` periods and three
       ``clk`` periods.
     - bench runs reset_core and reset_both at the minimum length, across
       ``pclk`` phases
   * - R5
     - Two configuration writes 20 ns apart complete before the core has
       the second, so a descriptor accepted just after takes a mixed
       configuration.
     - medium
     - A configuration write completes only when the core has acknowledged
       it, and then applies to every later descriptor.
     - bench run apb
   * - R6
     - With a toggle for the status handshake, a core reset clears the
       request within two ``clk`` edges, before the APB half sees the reset,
       so the APB half takes the change as a new report and counts the last
       subframe twice.
     - medium
     - The status handshake returns to zero, so a cleared request means no
       report. The configuration handshake keeps its toggle, because its
       core half is reset long before the APB side can send again.
     - bench run reset_both (core reset at every cycle of a report)

2. Release 1.1 area changes
===========================

The RTL changes of release 1.1 (``runs/area.rst``) were reviewed against the
detection algorithm, the interface and this specification, with no part in
making them. Concrete cases were worked through the changed logic, and a
short simulation settled each case that one could decide. No functional
fault was found. The table lists the timing hazards, a check recorded
without a result, an assertion that could never fire, and the checks that
settled the other questions (severity none).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A1
     - The metric stage of ``mud_lane`` lost 21 to 25 ps at synthesis
       (slack 237.1 ps down to 211.9 ps), and its worst path gained three to
       four cells, running from the low bits of ``distance`` through the
       carries below bit 8. Release 1.0 met placed setup by only 2.5 ps, and
       the lanes set the clock. No placed run has been made on the changed
       RTL.
     - medium
     - Time the placed database before landing. If the metric stage
       becomes critical, return to ``square16`` for the low columns, or
       keep the split squarer and move the final sum into the accumulate
       stage's slack.
     - placement run ``area_place`` (the lane met setup after repair, worst
       +4.5 ps at ``product``); run ``closure4`` ended global route at
       -31.0 ps on nine ``metric`` endpoints, and its ECO closed the
       extracted layout to +3.01 ps. Still open as a margin and area cost
   * - A2
     - ``res_wdata`` is no longer a register of its own. It is now taken
       from ``decision[18:0]``, and ``decision`` also feeds the queue and the
       decision output register at the south-east pins. The path now runs
       from that flop across the core to the pilot port mux and the pilot
       SRAM inputs, which are north-west (x 0 to 100), and each of those
       inputs also needs about 50 ps of hold buffering. In release 1.0 the
       placer could put the result register anywhere along that route.
       Function is unchanged, because ``res_we`` and ``decision`` are loaded at
       the same edge and a result is written only with ``ncand`` 2. Only
       19 flops were saved, because the constant upper bits were already
       removed.
     - medium
     - Check the path on the placed database. If slack is short, restore
       a 19-bit result register near the pilot port mux.
     - placement run ``area_place`` (pilot SRAM inputs +219.7 ps at worst);
       run ``closure4``: the four pilot SRAMs meet setup and hold on the
       flow's final report, at +13.7 ps setup (the clock gate of
       ``u_pilot_mem_0``) and +52.0 ps hold at worst
   * - A3
     - In the penalty product stage of ``mud_decide``, the arrival at
       synthesis without wires rose from 658.7 ps to 664.7 ps, because the
       mapping put RVT XOR cells on the carry-save levels. No placed
       timing has been run on it.
     - low
     - Confirm on the placed database. If the stage is short, move a
       carry-save level past the ``penalty_pair`` register, which has
       254.8 ps of slack at the sum.
     - placement run ``area_place`` (``u_decide`` +2.1 ps after repair);
       run ``closure4``: ``u_decide`` +3.8 ps on the final layout
   * - A4
     - The complement storage in ``mud_corner_turn`` inverts each RE twice
       between the RE input register and the lane issue, so the function
       is unchanged. The unit's worst path estimated by ABC before
       buffering rose from 1,413 ps to 1,582 ps. The corner-turn is the
       wire-bound all-to-all exchange, and the area gain depends on the
       flop's QN output being used directly. Only a placed run can show
       whether the change costs anything.
     - low
     - Keep the change only if the placed corner-turn paths and the flat
       cell count both confirm it. Otherwise return to plain storage.
     - placement run ``area_place`` (``u_corner_turn`` +2.8 ps after
       repair); run ``closure4``: ``u_corner_turn`` +16.2 ps on the final
       layout, and the equivalence check of its sign-off run
   * - A5
     - The checks table of the decide area rationale (section 6, Checks)
       lists ``make verify`` with the result ``VERIFY_RESULT``, a
       placeholder. Coverage and mutants of the
       changed ``mud_decide`` therefore have no recorded result, and they
       count as not run, not as passed.
     - medium
     - Run ``make verify`` on the final RTL and record its verdict
       lines. A failure stands as a miss.
     - ``make verify`` on commit 858469b: coverage 100% of lines and
       99.83% of branches, mutants 26 of 30 and 18 of 20
   * - A6
     - In ``mud_lane``, the assertion ``!distance[15] ||
       distance[14:0] == 0`` repeats the clip multiplexer just above it,
       which stores either the limit (32767 or 32768) or a value no larger
       than the limit. It can never fire, and it does not check the squarer
       that depends on it.
     - low
     - The assertion now compares ``square_distance(d)`` with ``d * d`` on
       every valid item, so it holds the bound and the squarer together.
     - every bench run; with one term of the squarer moved by a bit in a
       copy of the RTL, the corners run stopped on the assertion. The
       review compared the two for every ``d`` from 0 to 32768
   * - A7
     - Does the radix-4 Booth ``multiply`` of ``mud_lane`` equal the
       signed 10 by 12 product at the corners (-512 times -2048, digit
       111, the constant ``22'h2AB000``)?
     - none
     - None needed.
     - review: exhaustive over all 2^22 operand pairs against
       ``a * b`` (Verilator, 0 mismatches)
   * - A8
     - Does the Booth carry-save penalty tree of ``mud_decide`` hold at
       ``Gsum = 156 * 2^21`` and ``nv = 65535``, where ``Gsum K + 2^27`` is
       7.611e15 and close to 2^53? The row offset constant was also
       derived by hand (it must equal ``-(2^32 + sum of 2^(30 + 2i)
       for i = 1 to 12)``, and bits 30 to 32 are free for row 0's sign
       bits). It is correct.
     - none
     - None needed.
     - review: the tree and ``penalty`` were compared with the exact
       product at 2,000,000 points, corners included (Verilator, 0
       mismatches). Run ``corners:presence`` at ``nv = 65535``
   * - A9
     - The 31-bit ``limit`` with ``limit_over`` and the partner-pair
       ranking of ``mud_detect`` were tested with every own hypothesis and
       every energy pattern over {0, 2, 3, 7} at ``T = 1, N = 1``
       (ties included), and with thresholds around ``2 T N = 2^32`` for
       energies near 2^32 - 1.
     - none
     - None needed.
     - review: a unit harness on ``mud_detect``, 4,024 cases (1,994
       with no candidate, 739 with one, 1,291 with two, 279 ties) against
       the 40-bit test and the sort by energy, 0 mismatches. Run
       ``corners:limits``
   * - A10
     - The shared Gold multiplier alternates identities each cycle, so
       each product can be up to two cycles old. A descriptor accepted at
       edge E0 freezes the working copy. ``subframe_start`` is high after
       E2 and ``start_d`` after E3, so the generators load at E4. The
       products are updated at E1 and E2 from the frozen copy, which leaves
       one edge of margin. The descriptor stays frozen, because
       ``desc_ready`` is low until the REPORT state ends. A core reset
       restarts ``turn``, but no load can come within four edges of it.
     - none
     - None needed. Note that ``turn`` and the product registers run on
       the ungated ``clk``, and while ``desc_ready`` is high they follow
       ``desc_data``, which is a small power cost.
     - existing: the product assertion in ``mud_gold`` on every subframe
       of ``make bench`` (16 of 16 items pass)
   * - A11
     - Do the narrowed fit widths hold at full-scale pilots? With
       ``|P| <= 24576``: the window sum is at most 245,760 (19 bits), the
       moment at most 10 x 49,152 = 491,520 (20 bits), 5N is used only
       for three points (at most 1,966,080), 3N for four points (at most
       2,949,120, 1.42 times below 2^22), and the product is below 2^33.
       Every coefficient in the case table appears in ``split``. In the
       path from ``est_data`` to ``est_mem_wdata``, ``est_data`` cannot
       change while ``write_valid_2`` is set.
     - none
     - None needed. The 3N margin depends entirely on the pilot-sum
       bound, which the new assertion checks.
     - ``make range-cases``: ``corners:extremes`` and
       ``stalls:extremes`` pass
   * - A12
     - The presence sum keeps 29 bits and a sticky bit 29. A PT nre at
       2^29 plus 88 would pass without the sticky bit. Gsum is at most
       327,155,712, which is below 2^29, so the test is exact. The new
       ``energy_final`` register without an enable lines up with
       ``item_end[2]``. The energy sums of the despreader, now behind their
       own gate, take unused values in reset and are cleared by
       ``start_d`` before every pilot pass.
     - none
     - None needed.
     - ``make range-cases``: ``corners:presence`` passes, and ``make
       bench`` reset runs pass

The review itself left the following out. Placement, ``make verify`` and
the routed run named in the table were made after it.

- Placed or routed timing, and hold at FF, for any change.
- ``make verify`` (coverage and mutants), the netlist simulations, the
  equivalence check and the proofs under ``formal/``.
- Power and IR with the added clock gate and the ungated Gold product
  registers.
- The unchanged units (``mud_seq``, ``mud_desc``, ``mud_re_ingress``,
  ``mud_cdc``, ``mud_apb_regs``), the testbench, and the contents of the new
  cases beyond running them.
- The area figures in the rationale fragments, and the claim that the
  flat mapping removes the corner-turn inverters.
- The surviving lane mutant (bit 28 of a carry of the third accumulate),
  which is in logic that was not changed.

3. Release 1.1 second area round
================================

The second round of RTL changes (area record, sections 9.1 and 9.2) was
reviewed against the algorithm, interface and design specifications, with no
part in making them. It covers the Gold generator gate, the 14-bit pair sums,
the unregistered bit 1 of the slot energies, the pair counter and end flags of
the despreader, the four clock gates of the fit unit and the serial constant
product of the decision unit. Concrete cases were worked through the changed
logic, and a short simulation settled each case that one could decide. No
functional fault was found. The table lists a mutant that the sign-off bench
cannot kill although a case for it exists, a weak assertion, the timing
hazards that remain open, stale formal results and numbers in the records, and
the checks that settled the other questions (severity none).

The review simulations used a copy of the bench with probes bound into
``mud_despread``, ``mud_lsfit`` and ``mud_decide``, built outside the tree.
The probes rebuilt the former pair counter, end flags, moment, word and stream
registers beside the new ones and compared them on every write-back, fit
issue cycle and offered estimate. They also measured the cycles from
``subframe_start`` to the first lane item. All 17 runs (the twelve bench runs
and the five range runs) passed, with 280 subframe starts, 8,883 write-backs
and 26,181 fit issue cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A13
     - Is the serial ``K = nv 355`` ready before its first use in every
       subframe? The edge that samples ``subframe_start`` clears
       ``noise_scale`` and loads 9 into ``scale_step``, the next nine edges
       form K (every partial value is ``nv`` times a prefix of 355, at most
       ``65535 x 355 < 2^25``), and the digits follow one edge later. An item
       therefore needs ``valid_1`` at least 10 cycles after that edge. The
       shortest subframe (one PRB) has a pilot pass of 32 beats before any
       data beat, so the margin holds for every legal descriptor. The working
       copy is frozen from the accepting edge, two edges before
       ``subframe_start`` rises, until the REPORT state ends, so a late
       acceptance shifts both together. A core reset during the nine steps clears ``scale_step``, and
       the next start forms K again. Back-to-back subframes cannot overlap,
       because RUN leaves only after ``dec_done``. It is correct.
     - none
     - None needed.
     - existing: the K assertion in ``mud_decide`` on every item of every
       bench run; review probe: at least 140 cycles from
       ``subframe_start`` to the first item (``reset_both``, one-PRB
       subframes), 0 mismatches of K in 17 runs, ``corners:presence`` at
       ``nv = 65535``
   * - A14
     - The surviving mutant 26 of the current draw (``mud_decide``, bit 2 of
       the magnitude of digit row 7 inverted, an error of 2^16 in
       ``Gsum K``) is exactly the fault that the ``penalty`` case was built
       to catch. That case runs only in ``make range-cases``, and the
       sign-off bench and its mutant check run only the twelve runs listed
       in ``design.json``. A copy of the RTL with the mutant passed the
       ``corners`` run and failed ``corners:penalty:1`` (``BENCH FAIL
       decision 6 of subframe 0``). The mutant bar is therefore met with no
       margin (26 of 30) while a case that kills one more survivor is in
       the tree. The record's "no bench run showed a difference" holds only
       for the sign-off runs.
     - medium
     - The bench's twelve runs are locked for this release, so the case
       cannot join them. It runs in ``make range-cases`` (and CI), and the
       mutant stays a survivor of the sign-off mutant check, listed as a
       weakness. The survivor note of the area record, section 9.2.3, is
       corrected.
     - ``make range-cases`` (``corners:penalty:1``); review: the mutant
       copy fails ``corners:penalty:1`` and passes ``corners``
   * - A15
     - Do the 14-bit pair sums hold for every input, not only within the
       range of the algorithm? The presums are formed from any 12-bit I and
       Q, so ``P`` lies in [-4096, 4094] and ``D`` in [-4095, 4095] for
       every beat. A sum of two lies in [-8192, 8190] and a difference in
       [-8191, 8191], which is the 14-bit range with nothing to spare. The
       bank negates a term of -8192 to +8192 in its 16-bit accumulate, as
       before. The proof holds for arbitrary beats, including framing
       errors and random data.
     - none
     - None needed. The pair-stage assertion fails on a broken presum, as
       the record shows.
     - existing: the pair-stage assertion in every bench run; review probe:
       the registered pair values reached -8192 and +8191 in ``corners``,
       ``corners:extremes``, ``stalls:extremes`` and ``corners:limits``
   * - A16
     - The assertion ``!full[1]`` on the slot squares cannot fire on the
       current RTL, since ``x^2`` is 0 or 1 modulo 4 and the square function
       is exact. It guards the constant bit against a later edit of the
       square, but checks nothing of its other 21 bits or of the truncation
       to 22 bits, where ``x = -2048`` would give 2^22 and be stored as 0.
       That value is out of reach only through the pilot-sum bound of 24,576
       (``|x| <= 1536``). The Gold gate assertion is of the same kind. It
       follows from the gate enable, and the bench catches the converse case
       of a missed jump.
     - low
     - Compare ``full`` with the square of the signed slot value and assert
       ``|x| < 2048`` on every square, as A6 did for the lane squarer.
     - to be written: the exact square assertion, checked in every bench run
       and once on a copy with one cross-product row moved
   * - A17
     - Are the new gate enables exactly the former load conditions? The Gold
       gate opens on ``active && (start_d || step32 || step4 || step2)``,
       which is the old unit gate times the old select, and ``start_d``
       implies ``active``. The word and stream gates repeat their former
       conditions, which are formed from registers only (``hand_a`` and
       ``hand_b`` do not depend on ``est_ready``). The moment gate drops the
       ``tag_valid[1]`` term of the former sums gate. It is equal because
       ``tag_first[1]`` and ``tag_point[1]`` shift from ``fit_req`` as
       ``tag_valid`` does, and ``fit_req`` is reset, so they imply
       ``tag_valid[1]`` two edges after any reset. Every new gate takes
       ``scan_en`` and is open in reset. After reset every enable is a
       known value, so no gated clock is unknown in a four-state run.
     - none
     - None needed.
     - existing: estimates are checked word by word in every bench run;
       review probe: 0 mismatches of moment, word and stream registers
       against their former load conditions in 17 runs, with
       ``reset_core``, ``reset_both``, ``stalls`` and ``longstall``
   * - A18
     - Because the new gates are open in reset, ``est_data``, ``est_hyp``
       and ``out_final`` now load at every reset edge, whereas before they
       held. ``est_valid`` falls at the same edge (Interface specification,
       section 2.2), so no offered word changes, and ``est_done`` stays low
       because ``est_valid`` is low. The same holds with ``test_mode``, where
       the reset pin reaches the gates directly. The generators take
       two-bit jumps in reset and are loaded by ``start_d`` before any
       pilot beat. It is correct.
     - none
     - None needed.
     - existing: bench runs ``reset_core`` and ``reset_both`` (valid and
       data held check, test-mode resets)
   * - A19
     - Is the pair counter at stage b equal to the former count delayed by
       two at every write-back, and the new ``done_c`` equal to the former
       one? ``end_b`` and the increment are the stage-0 conditions delayed
       by two, with the same priority. Only ``start_d`` clears it early, by
       two edges, not one as the record says (area record, section
       9.1.3.4). The first group end of a pass is transferred no earlier
       than the seventh edge after ``start_d`` rises and reaches stage b two
       edges later, after both versions have cleared, so no write-back sees
       the difference. ``slot_b && second_b`` is symbol 13
       for every 4-bit symbol value, which is the former
       ``last_symbol``.
     - none
     - None needed.
     - review probe: 0 mismatches of ``pair_b`` and ``done_c`` against the
       former chain in 8,883 write-backs of 17 runs, with the reset runs
   * - A20
     - The new gated branches have not been placed. ``u_stream_gate`` puts
       the estimate output registers (``est_data``, ``est_hyp``) behind an
       ICG for the first time, so the port budget of ``est_*`` and the skew
       at those port registers now include the ICG and a gated subtree that
       spans the estimate pins. ``est_data`` feeds the ungated
       ``est_mem_wdata`` with no logic between, which is a hold path across
       branches, the kind that needed hold repair in release 1.0. The
       ``moment`` endpoint lost 39 ps at synthesis (110.2 ps). The
       ``u_gold_gate`` enable is the deepest of the new enables (the
       ``last_group`` compare and the ``align`` compares) and meets a clock
       gating check taken at the ICG, earlier than at its 93 flops. No
       figure for it was reported.
     - low
     - Read the port budget and port-register skew of ``est_*``, the hold of
       ``est_mem_wdata``, the ``moment`` setup and the clock gating checks
       of the five new gates on the next placed run. If the stream gate
       costs port slack, return ``est_data`` to the ungated clock with its
       hold multiplexer (131 bits).
     - to be run: the next placement and sign-off timing run (port budgets
       and clock gating checks, SS and FF)
   * - A21
     - The formal record gives the results of ``despread-valid`` and
       ``despread-align`` from the RTL of commit ab04e57. A miter result
       depends on the whole despreader, and the despreader has since changed
       (Gold gate, pair counter, end flags, pair widths), not only outside
       the patched lines. The draw numbers also disagree between documents.
       The formal record gives ``despread-valid`` as draw 25 and
       ``cdc-reset`` as 109, while the area record gives 26 (section 9.1.4)
       or 23, and 106 (section 9.2.3), and calls the ``mud_cdc`` survivor
       one of the units of this round. Section 2 of the design
       specification still lists the lanes, the corner-turn and the pilot
       datapath as the gated units, without the fit unit's four gates.
     - low
     - Run the despreader proofs again on the current RTL, or mark their
       rows as results of ab04e57. Take the draw numbers from one report and
       name survivors by what they change. Add the fit unit's gates to
       section 2 of the specification.
     - to be run: ``make -k formal`` on the current RTL; review: the three
       controls fail on the current RTL, as they must, and ``despread
       valid`` showed no failure through step 19 in 200 s (stopped)

The review made the following runs, with two threads.

====================================  ==================================================
run                                   verdict
====================================  ==================================================
``make bench THREADS=2``              ``PASS lock 3 of 3``, ``PASS design 14 of 14``,
                                      ``PASS bench 16 of 16``,
                                      ``bench_subframe_cycles=36119``,
                                      ``SIGNOFF PARTIAL``
``make range-cases THREADS=2``        BENCH PASS on all five runs, ``penalty`` included
``python3 -m pytest -q model/tests``  89 passed
bench with review probes              BENCH PASS on all 17 runs, probe figures as above
mutant 26 copy of ``mud_decide``      ``corners``: BENCH PASS. ``corners:penalty:1``:
                                      BENCH FAIL, decision 6 of subframe 0
``make formal-controls``              the three controls fail, as they must
``despread.sby valid``, 200 s cap     no failure through step 19, stopped
====================================  ==================================================

The review left the following out.

- Section 9.3 of the area record (the lane), which is not in the RTL.
- Synthesis, placed or routed timing, hold at FF and the clock gating checks
  of the new gates. The timing figures of the record were taken as given.
- ``make verify`` (coverage and the mutant draw), the netlist simulations
  (gate-level bench, scan flush, four-state reset check), the equivalence
  check and the full proofs under ``formal/``.
- Power and IR drop with the five new gates.
- The area figures of the record, and the units that this round did not
  change.
- The contents of the ``penalty`` case beyond its edge selection and the
  one mutant above.

4. Release 1.1 third area round
===============================

The five clock gates that release 1.1 adds to ``u_decide`` and ``u_desc``
were reviewed against the design specification, the interface
specification and the area record, section 11.1. The
review had no part in making them. Each enable was compared with the load
condition that it replaces, cycle by cycle, through reset, stalls,
back-to-back subframes and a descriptor offered early, late or while the
unit is busy. Every enable equals its former select in every cycle, so no
functional fault was found. The rows below give the physical hazards that
only a placed run can settle, a statement of the specification that no
longer holds, two gaps in what the bench can see, and the questions that
the review settled (severity none).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A22
     - Without the hold multiplexer, the 64 ``desc_data`` bits go from the
       pins to the D inputs of the working copy with no logic cell between
       them, and the 59 bits of ``cfg_thresh``, ``cfg_pres`` and
       ``cfg_window`` go flop to flop with none. The capturing flops now sit
       on the branch of ``u_copy_gate``. The minimum input delay is 0 from
       the mean clock arrival, so every one of these 123 endpoints is a hold
       candidate at FF. Each repair buffer takes back part of the 21.2 um2
       that ``u_desc`` saved at synthesis, and the hold buffers already grew
       by 39.5 um2 from release 1.0 to run ``closure4``. The saving was
       measured before placement, on one pair of synthesis runs.
     - medium
     - Read hold at FF on the ``wk_*`` endpoints from the next placed run
       and count the hold buffers that repair inserts there against the
       saving. If the repair costs more than the multiplexer did, remove
       ``u_copy_gate`` and restore the enable.
     - next placement run of the changed RTL (hold report at FF on
       ``u_desc``, ``make census`` hold buffers), to be run
   * - A23
     - The 123 flops of the working copy are placed next to their readers,
       which are spread over the core (``u_despread`` in the south-west,
       ``u_detect`` and ``u_lsfit`` under the pilot SRAMs, ``u_corner_turn``
       in the centre, ``u_decide`` in the south-east, ``u_cdc`` and
       ``u_seq`` in the west). One gate now clocks them all, so its branch
       must reach across the core. The skew between that branch and the
       ungated readers adds to every path from the copy. This includes the
       one-cycle path from the copy through ``wk_illegal`` into the state
       of ``u_seq`` at the edge after acceptance, and the short paths from
       ``wk_sf`` and ``wk_tag`` into ``dec_data`` and from ``wk_nid0``,
       ``wk_nid1``, ``wk_sf`` and ``wk_tag`` into the status report.
     - low
     - After clock tree synthesis, read the buffers, latency and skew of the
       ``u_copy_gate`` branch, and setup and hold on the paths above. If
       the branch spans the core, give each reader region a gate of its own
       or keep the multiplexer.
     - next clock tree run of the changed RTL (skew report of the branch,
       setup at SS and hold at FF), to be run
   * - A24
     - In ``u_decide`` each sum feeds its own adder and the other PRB's. The
       shortest path runs from ``g_sum[0]`` through the PRB select and the
       XOR of bit 0 into ``g_sum[1]``, which is two or three cells between
       two gated branches. ``first_1``, ``item_prb[1]`` and ``count_1`` run
       from the ungated clock into both sums through as few cells. In the
       same way ``free_hyp`` reaches the first-pass results on their gated
       branches through the 4:1 select alone. These are hold paths between
       clock branches that no longer share a leaf.
     - low
     - Read hold at FF on ``g_sum`` and ``g_first_result`` endpoints from
       the next placed run. Repair by the flow's usual hold buffering.
     - next placement run of the changed RTL (hold report at FF on
       ``u_decide``), to be run
   * - A25
     - The design specification (section 2) states that every gate is open
       while its domain is in reset, and the wrapper and the unit table
       both describe ``mud_clock_gate`` as open in reset. The five new
       gates tie ``rst`` low and stay closed in reset. Function does not
       depend on it, because none of the 279 gated flops has a reset
       (row A27). The statement is nevertheless wrong for the design as
       changed, and it is the fix of finding L1.
     - low
     - State in section 2 that gates in front of registers without a reset
       take no reset and stay closed in it, and name the five gates.
     - review of the specification text when the change lands
   * - A26
     - The bench cannot tell whether the enable of ``u_result_gate`` selects
       the PRB. With one lane the beats that close PRB 0 and PRB 1 of a
       block are at least eight cycles apart, and the decision of PRB 0
       reads ``first_result[0]`` before a load meant for PRB 1 could
       overwrite it. An enable of ``read_pending[2]`` alone (both results
       loaded for every PRB) passed run ``cands``. The PRB term is correct
       and needed with two lanes, which the bench never builds.
     - low
     - Keep the enable as written. Add a check that the result read by a
       second-pass decision was loaded for the same PRB, so that a later
       edit of this enable cannot pass unseen.
     - assertion in ``u_decide`` on the block and PRB of the loaded result,
       to be written; review run ``mutant_result`` (passed ``cands`` seed
       1, a miss of the bench)
   * - A27
     - Can a value from before reset, or an X in a four-state simulation,
       reach an output or a decision? The sources of all five enables are
       cleared by reset (``valid_1`` and ``read_pending``) or held low by
       the reset synchronizer (``desc_ready``). From the second reset edge
       on every enable is a known 0, and an X in ``item_prb`` or
       ``read_prb`` is masked by the AND. Before that edge the enables and
       the gated clocks can be X, which writes X only into registers that
       hold X already. Afterwards the gated flops keep their power-up state
       until the first load, exactly as with the hold multiplexer. No read
       comes before a load. ``first_1`` discards the previous sum on the
       first item of each PRB, ``present`` and the penalty use the sums only
       at ``item_end``, a second-pass decision reads its result at least
       four edges after the load, and the working copy is read for a
       subframe only after its accepting edge. While ``dec_valid`` is low,
       ``dec_data`` can carry power-up bits of ``first_result``, as it did
       before the change.
     - none
     - None needed.
     - review runs ``na_reset_both``, ``na_cands``, ``na_stalls`` and
       ``na_workload`` with a random power-up state (all pass). A
       four-state run is to be written (row A29)
   * - A28
     - Does scan shift pass through the new gates? Each gate takes ``SE``
       from the macro's ``scan_en`` pin, as every other gate does, and the
       stitch stage stops on a gate whose ``SE`` is on another net. The 279
       flops stay scan flops, and the restitch already traces clock gates,
       so it keeps the chain ends on ungated branches. With ``scan_en`` low
       in test mode the gates follow their functional enables, whose
       sources are themselves on the chains.
     - none
     - None needed.
     - stitch stage of the next placement run; ``make scan-flush`` and
       ``make scan-flush-fault`` on the next final netlist, to be run
   * - A29
     - The sign-off bench builds with ``--x-initial unique`` but runs
       without ``+verilator+rand+reset+2``, so every register starts at 0.
       Run ``reset_both``, which covers the random start of finding L1,
       therefore never starts from a random state. With a random start the
       assertions of ``u_decide`` (queue, energy and noise scale), ``u_lane``
       and ``u_lsfit`` fail at time 0, before the synchronized reset has
       been seen, because their ``!rst`` term is itself random then. The RTL
       before the change fails in the same way, and the changed RTL passes
       the same runs with the assertions off.
     - low
     - Qualify the design assertions with a flag that is set by the first
       synchronized reset, and run ``reset_both`` with a random start.
       Add a four-state check that samples ``dec_data`` whenever
       ``dec_valid`` is high after a power-up without preset state.
     - review runs ``rand_reset_both``, ``rand_cands`` and
       ``rand_stalls`` and their ``base_rand_`` twins on the RTL before the
       change (assertion at time 0, failed), and the ``na_`` runs of row
       A27; four-state check to be written
   * - A30
     - Do the bench runs see an enable that opens too often? An enable of
       ``valid_1`` alone for both sums failed run ``cands`` on the first
       decision of subframe 1. A copy gate that never closes passed run
       ``cands``, which holds ``desc_data`` after acceptance, and failed run
       ``stalls``, which changes ``desc_data`` after acceptance. The gate
       enables that open too often are therefore seen, except in row A26.
     - none
     - None needed.
     - review runs ``mutant_sum`` (failed ``cands``) and ``mutant_copy``
       (passed ``cands``, failed ``stalls``)
   * - A31
     - Do the enables arrive late in the cycle? Each enable is formed from
       registers through at most one AND and a one-bit compare. None comes
       from a pin, and ``desc_ready`` is ``desc_ready_q`` ANDed with the
       last synchronizer stage. The enable setup of a gate is checked
       against the clock at the gate, ahead of its leaves, which still
       leaves most of the period.
     - none
     - None needed.
     - setup report on the ``ENA`` pins of the five gates in the next
       placed run, to be run


The runs made for this review gave the verdict lines in the following
table. Runs ``make bench`` and ``make range-cases`` were made on the change
as given. The other runs, except those named ``base_rand_``, used a copy of
the changed RTL in which a plusarg selects a wrong enable for one group of
gates and which is otherwise unchanged, built with ``--x-initial unique`` and
two threads.

=================================  ====================================================  ===========================
run                                verdict lines                                         meaning
=================================  ====================================================  ===========================
``make bench THREADS=2``           ``PASS lock 3 of 3``, ``PASS design 14 of 14``,       pass
                                   ``PASS bench 16 of 16``,
                                   ``bench_subframe_cycles=36119``,
                                   ``SIGNOFF PARTIAL`` (other checks not run)
``make range-cases THREADS=2``     ``BENCH PASS`` for corners extremes, stalls           pass
                                   extremes, corners limits, corners presence and
                                   corners penalty
no mutant, cands seed 1            ``BENCH PASS``                                        pass, copy as given
``mutant_sum``, cands seed 1       ``BENCH FAIL decision 0 of subframe 1``               mutant caught
``mutant_result``, cands seed 1    ``BENCH PASS``                                        mutant missed (A26)
``mutant_copy``, cands seed 1      ``BENCH PASS``                                        mutant missed by this run
``mutant_copy``, stalls seed 7     ``BENCH FAIL re_pass shows 1 where 2 is due``         mutant caught
``rand_reset_both``, seed 2        ``Assertion failed`` in ``mud_decide`` at time 0      fail (A29)
``rand_cands``, seed 3             ``Assertion failed`` in ``mud_lane`` at time 0        fail (A29)
``rand_stalls``, seed 3            ``Assertion failed`` in ``mud_decide`` at time 0      fail (A29)
``rand_reset_core``, seed 3        ``BENCH PASS``                                        pass
``base_rand_reset_both``, seed 2   ``Assertion failed`` in ``mud_decide`` at time 0      fail, before the change
``base_rand_stalls``, seed 3       ``Assertion failed`` in ``mud_decide`` at time 0      fail, before the change
``base_rand_cands``, seed 3        ``Assertion failed`` in ``mud_lane`` at time 0        fail, before the change
``base_rand_cands``, seed 4        ``Assertion failed`` in ``mud_lsfit`` at time 0       fail, before the change
``na_reset_both``, seed 2          ``BENCH PASS`` (design assertions off)                pass, weakened
``na_cands``, seed 3               ``BENCH PASS`` (design assertions off)                pass, weakened
``na_stalls``, seed 3              ``BENCH PASS`` (design assertions off)                pass, weakened
``na_workload``, seed 1            ``BENCH PASS`` (design assertions off)                pass, weakened
=================================  ====================================================  ===========================

The ``rand_``, ``base_rand_`` and ``na_`` runs start from a random state
(``+verilator+rand+reset+2``). The ``base_rand_`` runs use the RTL before
the change, built in the same way. The ``na_`` runs also turn off every
assertion in the design (``+verilator+noassert``), while the bench's own
checks of decisions, estimates, reports and latency stay on.

The review left the following out.

- Placement, clock tree synthesis, routing and every timing figure. Rows
  A22, A23, A24 and A31 stand open until a placed run of the changed RTL is
  read.
- ``make verify`` (coverage and the mutant draw), the equivalence check, the
  ``rtl`` sign-off check that proves the gates as enables, and ``make
  synth``. No area figure of the record was reproduced.
- The netlist simulations (scan flush, reset X check and lockstep), and any
  four-state simulation of the RTL, because Icarus Verilog does not read the
  parameter array of ``u_decide``.
- A build with two lanes, which the bench does not make.
- Power and IR with the five gates.
- The registers of ``u_decide`` that keep their multiplexers, and every
  unit other than ``u_decide``, ``u_desc`` and the wiring of ``scan_en`` in
  ``mud``.

5. Release 1.2 clock gates
==========================

The 21 clock gates that release 1.2 adds for power (power record, section
11) were reviewed against the design specification, section 2, the interface
specification and the earlier rows of this review, with no part in making
them. Each enable was compared with the former load condition in every cycle
in which its registers are read. No functional fault was found. Every gated
register takes the same value as before in each cycle in which it is read,
and the registers differ only while they are not read. The table lists a
reset property that the bench cannot see, a back-pressure path that one run
alone covers, the timing hazards that wait for a placed run, and the checks
that settled the other questions (severity none).

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - A32
     - ``u_lane_penalty_gate`` is the only new gate whose function depends
       on its reset term, and no locked run sees that term. With ``.rst``
       tied low, all twelve bench runs pass, because the bench starts every
       register at 0 (row A29). From a random power-up state with Verilator
       seed 3, ``lane_penalty`` still reads ``2b4cefef67fbca44be24b`` after
       reset. The lanes add it to every item until the first PRB end, so
       decision 0 of subframe 0 is wrong in runs ``workload``, ``apb``,
       ``sizes`` and ``corners``. Runs ``cands``, ``stalls`` and
       ``reset_both`` pass from the same state, and seeds 1 and 2 happen to
       leave 0 after reset. A random-start ``reset_both`` run, the fix of
       row A29, would therefore not catch it.
     - medium
     - Keep the gate as written. Add an assertion in ``u_decide`` that
       ``lane_penalty`` is 0 outside reset unless ``item_end[4]`` was high at
       the last edge, and run it from a random start once row A29 is fixed,
       with at least ``workload`` among the random-start runs.
     - assertion in ``u_decide`` to be written; review runs
       ``na_lprst_workload`` seed 3 (caught) and ``lprst12`` (twelve runs,
       missed)
   * - A33
     - Two port register groups now sit behind new gates. The RE input
       register (217 flops, 193 of them capturing ``re_data`` and
       ``re_last``) is on ``u_beat_gate``, and ``dec_data`` (64 flops) with
       the queue is on ``u_queue_gate``, while ``re_ready``, ``dec_valid``
       and ``dec_last`` stay on the ungated clock. In release 1.1 the worst
       port register skew at SS was 0.0376 ns against the limit of
       0.0471 ns, at ``dec_data[33]_reg``, a margin of 9.5 ps. The ICG and
       its subtree now sit between the root and these flops. The minimum
       input delay is 0 from the mean clock arrival, so a later arrival at
       the ``re_data`` flops also adds hold repair at FF on up to 193
       inputs.
     - medium
     - Read the port register skew, the ``re_*`` and ``dec_*`` budgets and
       the hold at FF of both groups on the next placed run. If the skew
       limit is missed or the hold buffers cost more than the gate saves,
       return ``dec_data`` (64 bits) or the RE input register to the
       ungated clock with its multiplexer and keep the rest gated.
     - next placement and sign-off timing run (clocks check at SS, port
       budgets, hold at FF on ``u_ingress`` and ``dec_data``), to be run
   * - A34
     - Several new gates split a register from its source onto another
       branch with no logic or one multiplexer between them: ``est_data``
       into ``est_mem_wdata`` (128 bits, ``u_stream_gate`` to
       ``u_write_gate``), ``write_*_1`` into ``write_*_2``, ``ready_block``
       into ``words_block`` (14 bits), ``beat_block``, ``beat_pass`` and
       ``beat_frame_err`` into the PRB close registers, ``beat_block`` into
       the ungated ``res_addr``, ``decision`` into the queue, ``dec_data``
       and ``res_wdata``, and ``penalty`` into ``lane_penalty[0]``. These
       are hold paths between branches that no longer share a leaf, as in
       rows A20 and A24.
     - low
     - Read hold at FF on these endpoints on the next placed run and count
       the hold buffers that repair inserts against the saving of each
       gate.
     - next placement run (hold report at FF on ``u_lsfit``,
       ``u_corner_turn``, ``u_decide`` and ``u_ingress``, ``make census``
       hold buffers), to be run
   * - A35
     - The part of the ``u_queue_gate`` enable that stands for the pin term
       (``from_queue``, the cycles in which a queued decision moves after
       ``dec_ready`` was low) is exercised by one locked run. An enable of
       ``decision_valid`` alone passed eleven of the twelve runs and the
       range cases ``stalls:extremes:7`` and ``corners:extremes:1``, and
       failed only ``longstall``. The power record's early-close variant of this
       gate never opens, so its failure on the first decision does not
       show that the back-pressure path depends on the gate.
     - low
     - Keep the enable. Name ``longstall`` as the covering run in the
       record, and give ``stalls`` a case in which ``dec_ready`` is low
       while two or more decisions wait, so that a second run covers it.
     - bench run ``longstall``; review run ``queue12`` (caught by
       ``longstall`` alone)
   * - A36
     - The power record finds that a load one edge late passes every run for
       ``g_close[0]`` and ``g_close[1]`` and calls this a property of the
       sources rather than a miss of the bench. It holds only with one
       lane, where ``throttle`` keeps ``re_ready`` low for at least one
       cycle after each data beat, so ``beat_block`` and ``beat_pass`` are
       still valid one edge later. With two lanes a beat can follow the
       closing beat of PRB 1 on the next edge with the next block, and a
       late load would take the wrong ``prb_block``. The enable as written
       is correct for both lane counts.
     - low
     - State the one-lane condition in the record. A two-lane build is
       needed before a later edit of these enables can be tested.
     - ``make lanes2``, every run, and framing on case ``closing``
   * - A37
     - Do the enables arrive late (row A31)? None is formed from a pin.
       ``u_close_gate`` decodes ``prb_close`` from five beat fields, which
       are now launched from the gated branch of ``u_beat_gate`` with its
       later arrival, and the enable is captured at the ICG ahead of its
       leaves. ``u_queue_gate``, ``u_scale_gate`` and ``u_issue_gate`` of
       the fit unit compare two to four bits. The other enables are a
       register or an OR of two.
     - low
     - Read the clock gating setup of the 21 gates at SS on the next placed
       run, ``u_close_gate`` first.
     - setup report on the ``ENA`` pins of the new gates in the next placed
       run, to be run
   * - A38
     - Does any enable differ from the former load condition in a cycle in
       which the register is read? Every group was worked through for
       reset, stalls, back-to-back subframes, framing errors, a descriptor
       accepted late and configuration writes mid-run. ``xfer`` implies
       ``ready_q``, so the RE input register loads as before. The digits of
       K and ``energy_final`` are read only in the cycle of
       ``item_end[2]``, which follows their load at ``item_end[1]``.
       ``est_data`` changes only at a handoff, which waits for both write
       stages, so ``est_mem_wdata`` still equals it at the write. The
       ``lane_penalty`` gate clears the register on the edge after each
       load, and a core reset lasts at least two edges, so a reset in the
       cycle of ``item_end[4]`` also ends at 0. The registers differ from
       release 1.1 only while unread. ``dec_data`` now holds the last
       decision while ``dec_valid`` is low, also across a core reset, which
       the interface specification allows. Removing the ``keep_result``
       cycles from the ``u_decision_gate`` enable is caught by ``cands``
       and ``workload``, so the first-pass result path through
       ``res_wdata`` depends on that gate in the bench.
     - none
     - None needed.
     - sign-off bench on the change as given (16 of 16); review runs
       ``dec_cands``, ``dec_workload``, ``scale_workload`` and
       ``scale_cands`` (all caught)
   * - A39
     - Can a power-up value reach an output, a decision or an assertion?
       The registers behind the 20 gates that are closed in reset keep
       their power-up state until their first load, as with the former
       multiplexers or free-running loads. Each is read only after that
       load, ``beat_*`` only when ``beat_valid`` (reset) is high.
       ``dec_data`` can show power-up bits while ``dec_valid`` is low, as
       row A27 notes, and the X check samples only the control outputs.
       The record's statement that every enable is a known 0 after reset
       does not hold for the Gold product gates. ``turn`` is reset, so one
       of the two is open in every reset cycle, as the multiplexer loaded
       one product in each cycle before.
     - none
     - Correct the sentence in the power record (section 11.1).
     - review runs ``na_none_*`` from a random start, seeds 1 and 3 (all
       pass)
   * - A40
     - Does scan shift pass through the new gates? Each takes ``SE`` from
       the ``scan_en`` pin. ``mud_re_ingress`` and ``mud_gold`` gain a
       ``scan_en`` port, wired from ``mud`` and ``mud_despread``. No flop
       is removed (8,167 in both syntheses of the record), so every gated
       flop stays on a chain, and the ungated sources of each enable are on
       the chains as well.
     - none
     - None needed.
     - stitch stage of the next placement run, ``make scan-flush`` and
       ``make scan-flush-fault`` on its final netlist, to be run

Runs
----

The runs made for this review gave the verdict lines in the following
table. The sign-off bench and ``make range-cases`` ran on the change as
given. The other runs used a copy of the changed RTL in which a plusarg
selects a faulty enable or reset term of one gate, built as the sign-off
bench is (``--x-initial unique``), with two threads. The ``na_`` runs start
from a random state (``+verilator+rand+reset+2``) with the design
assertions off (``+verilator+noassert``), because of row A29.

=====================================  ====================================================  ============================
run                                    verdict lines                                         meaning
=====================================  ====================================================  ============================
sign-off bench, ``-j 2``               ``PASS lock 3 of 3``, ``PASS design 14 of 14``,       pass
                                       ``PASS bench 16 of 16``,
                                       ``bench_subframe_cycles=36119``,
                                       ``SIGNOFF PARTIAL`` (other checks not run)
``make range-cases THREADS=2``         ``BENCH PASS`` for corners extremes, stalls           pass
                                       extremes, corners limits, corners presence and
                                       corners penalty
no fault, five runs                    ``BENCH PASS`` (workload, stalls 7, cands,            pass, copy as given
                                       reset_core 3, reset_both 11)
``lprst12``, twelve runs               ``BENCH PASS`` on all twelve                          fault missed (A32)
``na_lprst_workload``, seed 3          ``BENCH FAIL decision 0 of subframe 0: got last 0     fault caught (A32)
                                       02a5ffff130a1400, expected last 0 02a50018130a1400``
``na_lprst_apb``, seed 3               ``BENCH FAIL decision 0 of subframe 0`` (metric       fault caught
                                       ``ffff`` for ``09ff``)
``na_lprst_sizes``, seed 3             ``BENCH FAIL decision 0 of subframe 0``               fault caught
``na_lprst_corners``, seed 3           ``BENCH FAIL decision 0 of subframe 0``               fault caught
``na_lprst_cands``, seeds 1, 2, 3      ``BENCH PASS``                                        fault missed
``na_lprst_stalls``, seed 3            ``BENCH PASS``                                        fault missed
``na_lprst_reset_both``, seed 3        ``BENCH PASS``                                        fault missed
``na_none_workload``, seeds 1, 3       ``BENCH PASS``                                        pass, copy as given
``na_none_apb``, ``sizes``,            ``BENCH PASS``                                        pass, copy as given
``corners``, seed 3
``na_none_cands``, ``reset_both``,     ``BENCH PASS``                                        pass, copy as given
seed 1
``queue12``, twelve runs               ``BENCH FAIL decision 1 of subframe 0: got last 0     caught by ``longstall``
                                       0000000000000128, expected last 0                     alone (A35)
                                       0000000000000129`` in ``longstall``, ``BENCH PASS``
                                       in the other eleven
``queue`` on range cases               ``BENCH PASS`` (``stalls:extremes:7``,                fault missed
                                       ``corners:extremes:1``)
``dec_cands``, ``dec_workload``        ``BENCH FAIL decision 0 of subframe 2`` (cands),      fault caught (A38)
                                       ``BENCH FAIL decision 0 of subframe 0`` (workload)
``scale_workload``, ``scale_cands``    ``Assertion failed in mud_tb.dut.u_decide`` (the K    fault caught
                                       assertion)
=====================================  ====================================================  ============================

The faults were the following. ``lprst`` ties the reset of
``u_lane_penalty_gate`` low. ``queue`` drops ``from_queue`` from the enable
of ``u_queue_gate``. ``dec`` removes the cycles of ``keep_result`` from the
enable of ``u_decision_gate``. ``scale`` drops ``subframe_start`` from the
enable of ``u_scale_gate``. The copy also printed ``lane_penalty`` at the
end of each reset, which is how the value in row A32 was read.

Not reviewed
------------

The review left the following out.

- Placement, clock tree synthesis, routing and every timing, skew and hold
  figure. Rows A33, A34 and A37 stay open until a placed run of the changed
  RTL is read.
- ``make synth`` and the area and cell figures of the record, which were not
  reproduced.
- The ``coverage``, ``mutants``, ``rtl``, ``equiv`` and ``gatesim`` checks of
  sign-off. The proof of the 21 gates as enables by the ``rtl`` check was
  not run.
- The netlist simulations (scan flush, reset X check and lockstep), and any
  four-state simulation of the RTL.
- A build with two lanes, which the bench did not make then (rows A26 and
  A36). ``make lanes2`` makes it now.
- Power, both the saving of the record and the cost of the 21 gates and
  their hold buffers.
- The early-close runs of the record, which were read and judged but not
  repeated. Only the four faults above were run.
- A core reset that lands in the cycle of ``item_end[4]``, which was worked
  through by hand (row A38) but not simulated.
- The groups that the record leaves ungated, and every register of the
  changed units that keeps its former clocking.

6. Status
=========

Every finding's covering test or run was made on the frozen RTL, whose
routed layout had a full sign-off run (record ``signoff_pass``), as the
following table shows. The clean rebuilds of records ``closure``,
``closure2`` and ``closure3`` repeated them with the same results (37.28,
37.27 and 37.28 mW, 0.60% drop, 43.07 to 43.08%), and ``closure3`` signed
off.

==========================  =====================================================
findings                    result
==========================  =====================================================
O1, O2, O3, O4, L1 to L5,   the bench runs named above pass on the frozen RTL
R1 to R6, B1                (sign-off bench check), and on the frozen RTL's
                            synthesized and final netlists (gatesim check,
                            24 of 24 items); the model tests pass
O3, B1                      the subframe takes 36,119 cycles with one lane,
                            within the one-lane ceiling of 36,500 now locked
B2                          the grid check of the CI placement and sign-off's
                            grid check of the frozen RTL's layout pass
B3                          the frozen RTL's layout read 37.3 mW at TT on the
                            workload and 0.60% of static drop on each rail,
                            with the SRAMs at their Liberty power, 13.2 mW in
                            all (estimates)
B4                          the frozen RTL's final layout reads 43.12%
                            utilization on the sized outline, against 46%
==========================  =====================================================

Release 1.1
-----------

The rows of sections 2 to 4 were covered as their last column says. The
rows whose covering run was still to be made were settled by runs
``closure5``, ``closure6`` and ``release_1_1`` (the release build of
commit 7c88c85, whose final layout equals that of ``closure6``), as the
following table shows. Rows A16, A26 and A29 ask for changes of the RTL,
which its freeze at commit f562db8 holds back, and stay open, as does the
bench gap of row A14.

==========  ==================================================================
finding     result
==========  ==================================================================
A1          the lane's metric stage still sets the clock: the worst setup path
            of ``release_1_1`` runs from ``u_lane_0.distance[33]_reg`` to
            ``u_lane_0.metric[46]_reg``, +1.90 ps at SS. Open as a margin
A14         open: the penalty rounding mutant (draw number 27) survives the
            twelve locked bench runs of ``release_1_1``; ``make
            range-cases`` (``corners:penalty:1``) kills it
A16         open: the exact square assertion is not written (RTL freeze)
A20         sign-off of ``release_1_1``: slack, clocks (port register skew
            0.0376 ns at SS against 0.0471 ns), sdc, constrained and
            exceptions checks pass in both modes at SS, TT and FF
A21         the proofs ran again on the frozen RTL's units
            (``formal/README.rst``): ``cdc-reset`` proven,
            ``corner-turn-gate``, ``despread-valid`` and ``despread-align``
            undecided, so their mutants count as survivors
A22         moot: the descriptor's copy gate was removed at commit f562db8
A23         confirmed at global route of ``closure5`` (``u_lsfit`` read
            -28.5 ps, with ``wk_count`` clocked 84 ps late behind the gate);
            the gate was removed at commit f562db8, and the working copy
            keeps its hold multiplexer
A24         ``closure6``, final database with the ECO's extraction: +34.43 ps
            hold on the 118 ``g_sum`` endpoints, +81.90 ps on the 38
            ``g_first_result`` endpoints
A25         the design specification, section 2, names the decision unit's
            four gates as taking no reset and staying closed in it, and no
            longer lists a descriptor gate
A26         open: the assertion on the loaded first-pass result is not
            written (RTL freeze)
A28         ``release_1_1``: scan flush of the final netlist through all 16
            chains (598 shifts), and ``make scan-flush-fault`` failed on its
            three spoiled chains
A29         open: the assertions are not held off until the first reset,
            and no four-state check is written (RTL freeze)
A31         ``make views-probes`` on the database and views of
            ``release_1_1`` (functional constraints at SS): setup slack at
            the ``ENA`` pins of the decision unit's gates +317.3 and +399.1
            ps (sums) and +618.1 and +629.4 ps (first-pass results); the
            least of all 39 gates is +7.25 ps (``u_lane_0.u_slope_gate``)
==========  ==================================================================

Release 1.2
-----------

Rows A14, A16, A26 and A29 were closed in release 1.2 by changes to the
assertions, to the extra bench of the sign-off configuration and to the
netlist simulations, with the logic of the RTL unchanged. The sign-off
design check allows twelve bench runs, which the locked runs of
``design.json`` take, so the new runs stand in the extra bench of the
sign-off configuration. The coverage and mutant checks read it, and a run
with the release bars does not. The following table gives their status.

==========  ==================================================================
finding     result
==========  ==================================================================
A14         closed: run ``corners`` with case ``penalty`` is in the extra
            bench, and the mutants check catches the penalty rounding mutant
            (draw number 27) on it. The check then catches 27 of 30 mutants
            of all modules and 18 of 20 of control logic. The design's own
            twelve runs, which bind at a release, still catch 26 of 30
A16         closed: for each slot square that enters the energy sums, the
            despreader asserts that it equals x^2 for the signed slot value
            x and that x is above -2048. With one cross-product row of the
            squarer moved by a bit, runs ``cands``, ``stalls``, ``corners``
            and ``workload`` stop on it. The same change in the RTL of
            release 1.1 passes ``cands``, ``stalls`` and ``workload``, and
            only the bench's estimate check fails ``corners``
A26         closed: the decision unit records, on the clock of each result
            gate, the block and PRB of every load. It asserts that each load
            serves a pending read of the slot's own PRB, and that a
            second-pass decision reads the result loaded for its block and
            PRB. Mutant ``mutant_result`` now stops runs ``cands``,
            ``stalls``, ``corners`` and ``workload`` on the load assertion
A29         closed: the eleven design assertions hold off until their unit
            has seen a core reset. Six runs from a random power-up state
            (``reset_both``, ``cands`` and ``stalls``, two starts each) are in
            the extra bench and in ``make random-start`` (CI), and fail at
            time 0 on the RTL of release 1.1. The netlist lockstep from an
            unknown start samples ``dec_data`` at every edge with
            ``dec_valid`` high
==========  ==================================================================

The project's synthesis reads assertions, and the mapping of the datapath
depends on them. A reset flag added to the assertions as written changed the
synthesized netlist, and so did one unused declaration alone and the removal
of the assertions. Under
``SYNTHESIS`` the six units therefore keep their checks as they were at
release 1.1, and ``make synth`` gives a netlist equal byte for byte to that
of ``release_1_1``. The checks that simulation reads stand in the other
branch, which the sign-off design check accepts because every branch holds
assertions.

The runs gave the verdict lines in the following table. A random-start run
adds ``+verilator+rand+reset+2 +verilator+seed+N`` for the start N, on a
bench built with ``--x-initial unique``, and uses seed 11 for ``reset_both``,
7 for ``stalls`` and 1 for ``cands``. RTL 1.1 marks runs on the RTL of
release 1.1 built in the same way. The runs named as copies used a copy of
the changed RTL with one change, which was not kept. The square copy moves
the cross product of bits 2 and 5 of the squarer up by one bit, and
``mutant_result`` opens both result gates on ``read_pending[2]`` alone.

======================================  ===================================================  =========================
run                                     verdict lines                                        meaning
======================================  ===================================================  =========================
``make synth``, ``cmp``                 ``1_synth 229 s``, and ``cmp`` with the netlist of   netlist unchanged
                                        ``release_1_1`` finds no difference
``reset_both``, start 2, RTL 1.1        ``Assertion failed`` in ``mud_corner_turn`` at time  fail (A29), before
                                        0
``reset_both``, start 5, RTL 1.1        ``Assertion failed`` in ``mud_decide`` at 1 ns       fail (A29), before
``cands``, starts 4 and 7, RTL 1.1      ``Assertion failed`` in ``mud_lsfit`` at time 0      fail (A29), before
``stalls``, start 5, RTL 1.1            ``Assertion failed`` in ``mud_decide`` at 1 ns       fail (A29), before
``stalls``, start 8, RTL 1.1            ``Assertion failed`` in ``mud_lsfit`` at time 0      fail (A29), before
``make random-start``                   ``BENCH PASS`` for all six runs                      pass
square copy, ``cands``                  ``Assertion failed`` in ``mud_despread`` at 335 ns   mutant caught (A16)
square copy, three more runs            the same assertion in ``stalls``, ``corners`` and    mutant caught (A16)
                                        ``workload``, at 354 ns, 277 ns and 805 ns
square copy of RTL 1.1                  ``BENCH PASS`` in ``cands``, ``stalls`` and          missed by the bit 1 check
                                        ``workload``, ``BENCH FAIL an estimate word was
                                        offered with none due`` in ``corners``
``mutant_result`` copy, ``cands``       ``Assertion failed`` in ``mud_decide``               mutant caught (A26)
                                        (``g_result_check[1]``) at 8.016 us
``mutant_result`` copy, three more      the same assertion in ``stalls``, ``corners`` and    mutant caught (A26)
                                        ``workload``, at 8.522 us, 1.059 us and 18.691 us
``signoff run``, five checks            with ``--only lock,design,bench,coverage,mutants -j  pass
                                        2``, ``PASS lock 3 of 3``, ``PASS design 14 of
                                        14``, ``PASS bench 16 of 16``, ``PASS coverage 3 of
                                        3`` (lines 100%, branches 99.83%), ``PASS mutants 2
                                        of 2`` (90.0% and 90.0%), ``SIGNOFF PARTIAL``
``make lockstep-unknown``               on the final netlist of ``release_1_1``, ``PASS      pass
                                        decision dec_data known at all 71 clk edges with
                                        dec_valid high``, ``LOCKSTEP PASS``
``make lockstep-unknown-fault``         ``FAIL  decision dec_data unknown at 34 of 34 clk    fault caught
                                        edges with dec_valid high``
``make lockstep``, ``lockstep-fault``   ``LOCKSTEP PASS``, both faults caught                unchanged
======================================  ===================================================  =========================

Placement and the later stages were not run, because the netlist is
unchanged. Of the sign-off checks only those in the table were run, so
gatesim and the equivalence check were not. ``make formal`` was not run,
although its proofs read the units without ``SYNTHESIS`` and so read the new
checks as well. The X check and the scan flush were not run again. The
netlist simulations read the final netlist of ``release_1_1`` against a
recording made on the changed RTL.

The rows of section 5 were covered as the following table shows, by run
``power_closure`` (commit 06bb6a9 from a fresh clone, to GDS, with the own
checks and a sign-off run) and by runs on copies of the RTL.

==========  ==================================================================
finding     result
==========  ==================================================================
A32         the decision unit asserts that ``lane_penalty`` is 0 except in the
            cycle after an item that ends a PRB, and ``workload`` from random
            start 3 joins the extra bench and ``make random-start``. On a copy
            with the gate's reset tied low, ``workload`` from start 3 and
            ``cands`` from start 4 stop on that assertion at 1 ns and 63 ns,
            and ``reset_both`` from start 2 passes, as the review found. The
            RTL as changed passes all three, and ``workload`` from start 1
A33         ``power_closure``: the clocks check passes port register skew in
            both modes at SS, TT and FF. ``power_closure2`` fails it (0.0716
            ns at SS), from copies of leaves on the register trunk, which
            commit 307f6ab no longer makes
A34         open: ``power_closure`` misses hold at FF by 8.20 ps on one scan
            link, from ``u_lane_0.slope_term[0]_reg`` (behind the lane's
            gates) to ``res_addr[0]_reg/SI``, the last of its chain (on an
            ungated leaf 73 ps later); the tree stage inserted 1,690 hold
            buffers against 894 in release 1.1. The restitch now climbs to
            and from the chain ends a step at a time, and in
            ``power_closure2`` no scan link misses hold; a layout of commit
            307f6ab has not been routed
A35         run ``stalls`` on case ``workload`` with seed 3, in the extra
            bench and in ``make range-cases``, queues a decision behind the
            output register four times while ``dec_ready`` is low. On a copy
            with the ``queue`` fault it fails at decision 39 of subframe 0,
            and ``longstall`` at decision 1. No stalls run can hold two
            decisions in the queue, because the next block's first decision
            comes about 340 cycles after a block's pair and the sink raises
            ``dec_ready`` in at least a quarter of the cycles
A36         ``make lanes2`` builds the bench with two lanes and passes the
            twelve runs and the range runs. With the enable of ``g_close[1]``
            one edge late every run fails on the next block's PRB field. With
            that of ``g_close[0]`` one edge late only framing on the new case
            ``closing`` fails, on the frame error bit of the PRB before the
            flipped ``re_last``, because no other case ends a frame in the beat
            after a PRB's close. With one lane both faults pass every run, as
            the row says. The ``u_result_gate`` enable without the PRB term
            fails all twelve two-lane runs on the decision check even with the
            row A26 assertions removed
A37         ``power_closure``: the lane's main gate enable, on a path from the
            core reset synchronizer, read -23.76 ps after the tree and was
            mended by global route; setup passes at sign-off in both modes
A39         the power record, section 11.1, now names the Gold product gates
            as the exception
A40         ``power_closure``: ``make scan-flush`` passes through all 16
            chains (598 shifts), and ``scan-flush-fault`` fails on its three
            spoiled chains
==========  ==================================================================
