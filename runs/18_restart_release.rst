Restart and reset-tail release 2.4
==================================

Release 2.3 (``12c35df``, runs 15 to 17) mended eight faults of 2.2 at the ports. Three of those
mends left cases of their own faults, seen at the ports of 2.3 with input that the interface allows,
at ``FIFO_DEPTH`` 24 and 12. Release 2.4 mends each at its cause in ``rtl/`` (*MCRS design review*,
rows Q1 to Q3; the commit messages of ``868227b``, ``b5c41e0`` and ``72b1150`` give each cause and
trace) and lays the block out again from synthesis to GDS in the locked outline, with the same
macros, pins, power grid, scan plan and clock-tree plan. The level is ``mcrs``.

Each mend has port-level runs in ``tests/bench`` that fail on 2.3 and pass on 2.4, at both depths:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Row
     - Runs
     - On release 2.3
   * - Q1
     - ``mcrs_reset_cases +case=rx_reset_both_trailing_later``, ``+case=rx_reset_both_leading_later``
     - round 1: the trailing channel's first envelope after its restart lost 9 (7) quanta, behind
       the other channel's backlog delivered while both were in reset
   * - Q2
     - ``mcrs_line_cases +case=passed_behind_released_back``, ``+case=reached_then_back_524287``,
       ``+case=passed_unrecorded_back``
     - ``TX_DISCARDS0`` rose by 2 (6 of 18 in the last), the next passed burst waited at the head,
       and the fresh grant after the load back was never sent
   * - Q3
     - ``mcrs_tx_cases +case=tx_reset_short_at_start``
     - ``pcs_tx0`` sent an idle with the enable at 1 in slot 9638, where payload belonged, and went
       on past its grant

The runs at depth 12 used a copy of ``rtl/`` with the parameter's default set to 12; the release is
built at 24.

Runs
----

- Run 18: ``make signoff`` on a clean checkout of ``7e44fd4`` beside the lock, with an empty build
  folder, the layout at its pinned 8 threads and sign-off at ``-j 10``. ``SIGNOFF PASS mcrs: 28
  passed``, but ``make signoff: 2 of 15 steps failed``:

  - ``floorplan-check`` placed the register of ``mac_rx_data[54]`` 34.6 um from its pin, at the
    west end of the one strip that held all 72 receive data and control registers. Commit
    ``7457dde`` splits that strip at data bit 32.
  - ``bench-cases``: the bad design ``bench_tx_reset_clears_pointer`` passed its run. With the
    transmit-side tail the read side stays in reset until a cleared write pointer has crossed, so
    clearing the pointer on a transmit reset is no longer seen at the ports. Either guard alone now
    keeps old entries from being read again, so commit ``8334bd0`` makes the case undo both.

- Run 19: the same on a clean checkout of ``8334bd0``, in 45 minutes: ``SIGNOFF PASS mcrs: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``make signoff: 0
  of 15 steps failed``. Its routed DEF has the SHA-256 of the development build of the same commit.
  The figures below are run 19's, read from its sign-off report, its layout logs and its make
  steps.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4 (run 19)
     - Release 2.3 (run 16)
   * - cells from synthesis
     - 46,742
     - 43,012
   * - placed standard cells, besides the taps
     - 53,968
     - 49,975
   * - utilization at the floorplan (with taps, as the floorplan check counts it)
     - 60.37% (listed miss ``utilization_plan``)
     - 58.13%
   * - global route overflow at the end, gcell edges
     - 32, 25 of them on M6
     - 2
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - wire length
     - 460,682 um
     - 425,996 um
   * - SLVT share of the placed cells
     - 10.10%
     - 4.81%
   * - port register distance, worst
     - 27.3 um
     - 26.3 um

The three mends cost about 3,700 synthesized cells, most in the transmit path: four era arcs in the
transmit timer, the per-era start counts and the wider control word in each buffer, and the
merge's running restart lines. The global router's overflow rose with the utilization, and the
detailed router still ends with no violation.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.4 (run 19)
     - Release 2.3 (run 16)
   * - setup, func at SS / shift at SS
     - +77.0 ps / +302.5 ps
     - +79.3 ps / +302.5 ps
   * - hold, func at SS / at FF (shift equal)
     - +27.8 ps / +6.9 ps
     - +27.9 ps / +7.8 ps
   * - power at the workload, IR drop
     - 42.560 mW, 0.146% (1.023 mV)
     - 42.869 mW, 0.147% (1.026 mV)
   * - clock insertion, max (core / tx / rx0 / rx1 / reg)
     - 251.3 / 135.4 / 190.5 / 195.6 / 67.9 ps
     - 269.0 / 141.4 / 180.1 / 175.4 / 68.9 ps
   * - clock skew (same order)
     - 50.9 / 6.8 / 45.2 / 48.9 / 2.5 ps
     - 36.0 / 6.2 / 16.1 / 14.2 / 1.3 ps
   * - Gray bus delay / spread, worst of 8
     - 174.9 ps / 71.6 ps (``tx_cdc0`` read pointer)
     - 152.8 ps / 29.8 ps
   * - throughput, receive latency at zero skew
     - 50.0 / 50.0 Gb/s, 15.381 ns
     - same
   * - coverage, lines / branches
     - 99.83% / 99.35% (97.0% / 94.4% by the locked bench alone)
     - 99.63% / 99.08%
   * - mutants, all / control
     - 93.3% / 95% (28 of 30, 19 of 20; survivors 1, 2 and 95)
     - 100% / 100%

The worst setup path runs from the merge's held position of channel 0 to the
``mac_rx_data[53]`` register, 2.3 ps below 2.3's +79.3 ps and above release 1.0's +77.3 ps. Skew
on the receive clocks rose to 45 to 49 ps, inside the 60 ps aim. The worst Gray bus spread, 71.6 ps
on the read pointer of the channel 0 transmit crossing, is within the 150 ps limit.

Project checks
--------------

All in run 19's ``make signoff``:

- ``bench-all``: 55 of 55 runs pass on the patched copy of the locked testbench (33 locked runs
  and the 22 runs of ``tests/bench/runs.txt``). The locked runs needed no new hunk in
  ``tests/bench/tb.patch``: ``reset_rx_reg``, whose overlapping resets now hold channel 0's backlog
  behind channel 1's running restart line, passes with no timeout.
- ``bench-cases``: each of the 21 bad designs fails its run with its expected message, among them
  ``bench_rx_reset_dead_passes``, ``bench_tx_reached_elsewhere`` and ``bench_tx_reset_no_tail``,
  which undo one mend of 2.4 each.
- ``sweep-range``: 19,505 cases of nine kinds, every case passing but the 70 rows of the same 35
  listed sizes near 2\ :sup:`18` and 2\ :sup:`19`, with the same messages as in 2.3.
- ``own-checks``: all 16 scan chains shift their pattern (the longest, chain 3, has 1,305 flops),
  the four-state reset check passes with all 32 registers, and SLVT is 10.10% of 53,968 cells.
- ``floorplan-check``: 59 floorplan and 119 placement checks, 0 failed, 1 listed
  (``utilization_plan``).
- ``abstract-pins``: all 670 pins of the abstract equal release 1.0's table.
- ``handoff-check``: 68 figures compared; every port group's model lies within 2.57 ps of the flat
  block (worst: ``pcs_rx1`` input hold at SS), but the reset ports, listed as before (the model
  reads the 1 ns bound 119.27 ps looser at SS and 81.06 ps at FF; the flat block has 879.63 ps to
  spare at SS).
- Each check's failing case (``breakdown-cases``, ``clock-report-cases``, ``sweep-cases``,
  ``abstract-pins-cases``) failed as it must.

Mutants
-------

The sign-off command draws its mutants over the RTL, so 2.4's draw differs from 2.3's. Three
survived run 19 (28 of 30 of all, 19 of 20 of control):

- 1: ``skip_step`` stuck at 0 in ``leave_skip`` of ``u_tx_buffer1``, so a start that a skip step
  crosses stays counted in its era. No run came round to that era at a load back.
- 2: bit 2 of the transmit-side tail counter stuck at 0 in its decrement, which lengthens the
  tail from 4 to 5 ``clk_tx`` edges.
- 95: ``state[c] == RX_ALIGNED`` stuck at 1 in ``since_reset``, which clears the flag as soon as
  the reset leaves the merge. The runs sent the first header of the channel that restarts first
  within three slots of its restart, so the other channel's backlog was never held long.

Commit ``e96b771`` adds ``mcrs_line_cases +case=eras_after_skips`` for survivor 1 and
``mcrs_reset_cases +case=rx_reset_both_late_header`` for survivor 95, each with a bad design.

- Run 20: ``make function-checks`` (the sign-off command's lock, design, bench, coverage and
  mutant checks) on a clean checkout of ``e96b771``: 29 of 30 and 19 of 20. Survivor 1 was caught.
  Survivor 95 clears only channel 1's flag early, and the case restarted channel 0 first in every
  round; the mutant's own replay of the case passed.
- Run 21: the same on ``373b42b``, which adds three mirrored rounds to the case with channel 1
  restarting first, in 10 minutes: lock, design, bench, coverage and mutants pass (``SIGNOFF
  PARTIAL``, as ``--only`` leaves the other groups out). Lines and branches are 99.83% and 99.35%
  (1,149 of 1,151 and 460 of 463), and the draw is caught 29 of 30 (96.7%) and 20 of 20.

Survivor 2 remains. The core side's first entry after a transmit reset reaches the read side at
least 6.4 ``clk_tx`` edges after the reset ends, so the read side holds nothing in the fifth edge
of a longer tail, and no port shows the difference. It is listed in the README as a survivor that
no port-level test can reach.

By the twelve runs of ``design.json`` alone, which is what the sign-off command counts with
``--release``, the notes give 97.0% of lines, 94.4% of branches, 80% of all mutants (24 of 30) and
75% of control mutants. The 80% is below the bar of 26 of 30: the mutants of the 2.4 logic are
caught by the runs of ``tests/bench`` and the further locked runs, which count as extra benches.
``make signoff`` runs without ``--release``, as for every release so far.

CI (``.ci/run`` with an empty HOME, on a clean checkout of ``e6cff28``) passed 8 of 8 steps in
944 s, its function checks with the same coverage and mutant figures as run 21.
