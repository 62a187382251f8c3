.. ----------------------------------------------------------------------------
.. scan_checks.rst
.. Sign-off of release 1.2's layout after the scan shift mend of the checks
.. ----------------------------------------------------------------------------

===============================================================
Sign-off of release 1.2's layout with the scan shift mend
===============================================================

1. The change
=============

The locked bench's ``reset_both`` run ends with 300 ``clk`` cycles of scan
shift (``test_mode`` and ``scan_en`` high) with noise on every input, then
both resets in test mode and in functional mode, then a subframe. Scan
shift is legal operation (interface specification, sections 2.1 and 8),
but the simulation checks of ``mud_gold``, ``mud_despread``, ``mud_lsfit``,
``mud_corner_turn``, ``mud_lane`` and ``mud_decide`` were armed by a flag
that the first reset set and nothing cleared, and none of them read
``scan_en``. With every clock gate open in shift, the checks on gated
clocks fired at the first shift edge.

Commit aa4ccda changes the simulation branch of each unit's checks only:
``scan_en`` clears the arming flag, and every check is held off while
``scan_en`` is high, so the checks wait for the next reset as they do after
power-up. The branch that synthesis reads is unchanged.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - commit dea5c36
     - commit aa4ccda
   * - ``signoff --only lock,design,bench``
     - 15 of 16: ``reset_both`` seed 11 fails on the check in
       ``u_decide.g_result_check[0]``
     - 16 of 16
   * - ``make random-start``, ``reset_both`` from starts 2 and 5
     - both fail on the same check at 191,546 ns
     - both pass
   * - ``make lanes2``, ``reset_both`` with two lanes
     - not run
     - passes
   * - ``make synth``
     - ``1_synth.v``, sha256 114814c7...de960
     - byte for byte equal

A probe in a scratch copy of the RTL (not committed) added a failing
assertion on every armed load of ``mud_gold`` after the first ``scan_en``
seen. It fired at 192,070 ns in ``reset_both``, after the shift that
started at 191,546 ns and the resets that follow it, so the checks are
armed again by those resets and the subframe after them is checked.
``.ci/run`` on aa4ccda passed with an empty HOME in 1,536 s.

2. The layout
=============

The synthesized netlist is unchanged, so the layout of release 1.2's flow
stands. The machine had no build folder, so the layout was rebuilt from a
fresh clone of dea5c36 (the commit before the mend, with the same netlist)
by ``make final`` at the default of six threads, detailed route on 12.

==================  ========  ==================  ========
stage               time (s)  stage               time (s)
==================  ========  ==================  ========
``1_synth``         182       ``5_1_grt``         1,338
``2_5_pdn``         110       ``5_2_drt``         2,996
``3_1_global``      146       ``5_3_eco``         499
``3_3_place``       376       ``5_4_resize``      135
``4_cts``           725       ``6_final``         193
==================  ========  ==================  ========

Each stage's figures repeat run ``power_closure3`` (``runs/power_closure3.rst``):
global route -20.08 ps setup and +10.01 ps hold (TNS -128.12 ps); detailed
route 0 violations at a peak of 28.1 GB; the ECO -32.79 / -2.94 ps before
its swaps and -32.90 / +3.03 ps after them (TNS -179.83 ps); the final
stage the same. The layout is drawn in ``scan_checks.png``.

3. Checks
=========

The views, their parent check and the own checks ran in the clone of
dea5c36 on its database (``make views views-check views-check-fault`` and
``THREADS=3 make own-checks census`` side by side). The sign-off run ran
from a second clone, of commit aafcc03, whose ``build/`` is the same
folder: ``signoff run signoff/mud.toml -j 8 --record``. Its bench,
gatesim, coverage and mutant checks therefore ran the mended RTL and the
locked bench. It ended with

``SIGNOFF FAIL mud (not signed off): 26 passed; failed: slack, rebuilt; not applicable: lock, frozen, antenna, levels, faults, record``

The lock check was not applicable only because the clone stood outside
the project's home; in the project, ``signoff run --only lock,design,bench``
on aa4ccda passed the lock (3 of 3). The two failures:

::

    FAIL  slack    setup/func/SS: -0.032902 ns (at least 0), ahead_k[2]_reg/QN to
                   u_lane_0.slope_term[61]_reg/D; 13 of 17215 endpoints miss, by 0.1798 ns in all
    FAIL  rebuilt  views/mud.lef differs from build/mud/views/mud.lef; the three
                   committed Liberty models differ in 2,358 to 2,438 entries

The committed views are release 1.1's, and this layout is not released.
The other figures of the run:

==================================  =====================================
figure                              run ``scan_checks``
==================================  =====================================
power at TT on the workload         29.46 mW (estimate): clock 2.83,
                                    registers 4.68, combinational 8.80,
                                    SRAMs 13.15, leakage 0.96
hold at FF                          +3.03 ps
setup at TT / FF                    +136.3 / +199.3 ps
clock slew at TT                    57.10 ps (limit 60)
port register skew, clk             0.0334 ns at SS (limit 0.0471)
worst data slew                     0.2941 ns at SS (limit 0.32)
utilization, core                   45.59%
cells at synthesis                  65,924
IR drop                             0.53%
DRC, routing                        0 violations, 0 router violations
mutants                             90.0% of all, 90.0% in control logic
==================================  =====================================

Own checks on the same database:

- ``check-final``: LAYOUT PASS, 45.59% utilization, 17.37% SLVT (13,494
  of 77,665 cells); each fault caught.
- ``census``: 9,871.9 um2 of standard cells without taps.
- ``scan-flush``: FLUSH PASS (16 chains, 598 shifts); ``xcheck``: XCHECK
  PASS (0 of 9 control outputs unknown); ``lockstep`` and
  ``lockstep-unknown``: LOCKSTEP PASS (11,052 ``clk`` and 1,040 ``pclk``
  cycles); each fault caught. ``make own-checks`` exited with 0.
- ``views-check``: the parent check passed in functional mode at SS and in
  shift mode at SS and FF, and failed in functional mode at FF, where four
  input setup groups read 5.02 to 5.03 ps below the block's slack against
  a tolerance of 5.0 ps:

  ::

      FAIL  re         inp  setup        254.43       249.41      -5.02
      FAIL  desc       inp  setup        209.73       204.70      -5.03
      FAIL  est        inp  setup        350.41       345.38      -5.03
      FAIL  scan_clk   inp  setup        382.44       377.41      -5.03

  Every input group at FF is 4.9 to 5.0 ps lower for setup and 4.1 to 4.4
  ps higher for hold at the parent, an offset common to the groups. Make
  stopped there, so ``views-check-fault`` did not run.

This layout misses setup, as in run ``power_closure3``, and does not sign
off. Release 1.1 stays the released design.
