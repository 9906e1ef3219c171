Arc release 2.5
===============

Release 2.4 (``10f1ce3``, runs 18 to 21) kept the history of reached burst starts in four eras of
the transmit timer, shared by both transmit buffers, and began a new era at every load back. That
mend of Q2 left a case of its own fault, seen at the ports of 2.4 with input that the interface
allows, at ``FIFO_DEPTH`` 24 and 12. Release 2.5 mends it at its cause in ``rtl/`` (*MCRS design
review*, row R1; the commit message of ``96e1bde`` gives the cause and trace) and lays the block
out again from synthesis to GDS in the locked outline, with the same macros, pins, power grid, scan
plan and clock-tree plan. The level is ``mcrs``.

Fault and mend
--------------

With three small loads back while each channel's short bursts waited behind its released long
burst, each load back followed by one more short start built, all four eras held starts. A forward
load past every built short start, and then a load back of 2\ :sup:`19` - 1, found no free era, so
the timer started the current era again. Its starts (8ffe5 on channel 0, 8ffdc on channel 1) had
been passed by the forward load, but against the restarted arc they read as not reached, and the
head judged them by the position alone, as starts 524,185 positions ahead. Both channels stopped
for about 1.3 ms, and the fresh grants after the load back were taken but never sent. With two
small loads back the run passed.

The eras are gone. Each buffer keeps two arcs of the positions seen, a count of the starts under
each, the newest start under each and a count of folded starts at its front. A load back begins no
arc. A new start that its arc would read as reached while it still lies ahead of the position goes
to a fresh arc: where it lies inside the arc, start order means that every start the buffer holds
has been reached, so all are folded; where the arc has grown to nearly 2\ :sup:`19`, the other arc
takes it, after its own starts are folded when its newest lies inside it. The other arc is also
taken once the current one reaches 2\ :sup:`18`. The head reads a start as reached when the folded
count is not zero.

.. list-table::
   :header-rows: 1
   :widths: 42 29 29

   * - Run of ``mcrs_line_cases``
     - On release 2.4 (depth 24 and 12)
     - On release 2.5 (depth 24 and 12)
   * - ``+case=reached_after_three_backs``, the traced input
     - neither fresh grant sent by its slot; ``TX_DISCARDS`` 4 of 5 on each channel
     - pass
   * - ``+case=reached_after_many_backs``, six loads back
     - neither fresh grant sent; ``TX_DISCARDS`` 2 of 4 and 1 of 3
     - pass
   * - ``+case=passed_then_back_repeated``, five rounds of forward load, load back of about 600
       and new grants on passed positions
     - the start 314fb (round 3) was sent at its slot in the new count
     - pass
   * - ``+case=two_loads_back_524287``
     - pass
     - pass

The runs at depth 12 used a copy of ``rtl/`` with the parameter's default set to 12; the release is
built at 24. A probe of the arc choices (``$display`` in a scratch copy of the buffer, not kept)
showed what each run reaches: ``reached_after_three_backs`` and ``reached_after_many_backs`` take
the free other arc once, when the load back of 2\ :sup:`19` - 1 widens the current arc past
2\ :sup:`18`; ``passed_then_back_repeated`` folds every held start at each of its five rounds; ``two_loads_back_524287`` takes the other arc twice, the second time after
folding its two starts. Bad designs: ``bench_tx_arc_restart_at_back`` restarts the current arc at
every load back, as an era did, and fails ``reached_after_three_backs`` with 0 of 5 discarded;
``bench_tx_fold_skipped`` restarts the arc without the fold and fails
``passed_then_back_repeated`` at the start 315da.

Runs
----

- Run 22: the development build of the mend, with the sign-off command's slack and electrical
  checks between layouts. With each arc widened from its start and length alone, setup at SS read
  +64.1 ps on the arc's widening path (position, distance from the arc's start, back distance,
  compare). Keeping each arc's end as well forms both distances side by side, and the next layout
  read +68.6 ps, its worst path now ``record_second`` to ``second_passed`` of ``u_tx_buffer0``.
  ``make function-checks`` on the same RTL passed lock, design, bench, coverage and mutants.
- Run 23: ``make signoff`` on a clean checkout of ``96e1bde`` beside the lock, with an empty
  build folder, in 41 minutes: ``SIGNOFF PASS mcrs: 28 passed``, setup +68.6 ps at SS, hold
  +8.2 ps at FF, but ``make signoff: 1 of 15 steps failed``. ``floorplan-check`` found the placed
  utilization, 62.75%, over the placement density of 0.62. The mend adds about 1,200 synthesized
  cells (48,223), so the global placer could not reach its target. Commit ``8dd2f20`` sets the
  density to 0.64; the development build then placed at 62.72%, with 8 overflowed gcell edges
  against 12, and read setup +74.5 ps.
- Run 24: the same on a clean checkout of ``8dd2f20``, in 40 minutes: ``SIGNOFF PASS mcrs: 28
  passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``make signoff: 0
  of 15 steps failed``. The figures below are run 24's, read from its sign-off report, its layout
  logs and its make steps.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.5 (run 24)
     - Release 2.4 (run 19)
   * - cells from synthesis
     - 48,223
     - 46,742
   * - placed standard cells, besides the taps
     - 55,973
     - 53,968
   * - utilization at the floorplan (with taps, as the floorplan check counts it)
     - 61.12% (listed miss ``utilization_plan``)
     - 60.37%
   * - placed utilization, placement density
     - 62.72%, 0.64
     - not recorded (under the density), 0.62
   * - global route overflow at the end, gcell edges
     - 8
     - 32
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - wire length
     - 442,625 um
     - 460,682 um
   * - SLVT share of the placed cells
     - 13.15%
     - 10.10%
   * - port register distance, worst
     - 21.7 um
     - 27.3 um

The mend costs about 1,500 synthesized cells against 2.4, most of them in the arc logic that moved
from the timer into both buffers, with a third arc register (the end) and the fold count. The
higher density target packs the placement a little tighter, and the global router ends with fewer
overflowed edges than in 2.4.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.5 (run 24)
     - Release 2.4 (run 19)
   * - setup, func at SS / shift at SS
     - +74.5 ps / +324.4 ps
     - +77.0 ps / +302.5 ps
   * - hold, func at SS / at FF (shift equal)
     - +26.8 ps / +7.7 ps
     - +27.8 ps / +6.9 ps
   * - power at the workload, IR drop
     - 42.767 mW, 0.157% (1.102 mV)
     - 42.560 mW, 0.146% (1.023 mV)
   * - clock insertion, max (core / tx / rx0 / rx1 / reg)
     - 264.1 / 130.7 / 191.0 / 197.5 / 68.6 ps
     - 251.3 / 135.4 / 190.5 / 195.6 / 67.9 ps
   * - clock skew (same order)
     - 63.6 / 4.2 / 41.6 / 23.3 / 4.6 ps
     - 50.9 / 6.8 / 45.2 / 48.9 / 2.5 ps
   * - Gray bus delay / spread, worst of 8
     - 225.5 ps / 105.0 ps (``rx_elastic1`` write pointer)
     - 174.9 ps / 71.6 ps
   * - throughput, receive latency at zero skew
     - 50.0 / 50.0 Gb/s, 15.381 ns
     - same
   * - coverage, lines / branches
     - 99.33% / 98.73% (96.4% / 93.7% by the locked bench alone)
     - 99.83% / 99.35%
   * - mutants, all / control
     - 96.7% / 100% (29 of 30, 20 of 20; survivor 2)
     - 93.3% / 95% (run 21: 96.7% / 100%)

The worst setup path runs from the arc register of ``u_tx_buffer0`` to bit 7 of its folded count,
2.5 ps below 2.4's +77.0 ps and 2.8 ps below release 1.0's +77.3 ps. The core clock's skew, 63.6 ps
(mean insertion 230.3 ps), is inside the 80 ps limit but above the 60 ps aim. The worst Gray bus,
the write pointer of the channel 1 receive FIFO, spreads 105.0 ps, within the 150 ps limit.

Project checks
--------------

All in run 24's ``make signoff``:

- ``bench-all``: 61 of 61 runs pass on the patched copy of the locked testbench (33 locked runs
  and the 28 runs of ``tests/bench/runs.txt``). No new hunk in ``tests/bench/tb.patch`` was needed.
- ``bench-cases``: each of the 26 bad designs fails its run with its expected message, among them
  ``bench_tx_arc_restart_at_back`` and ``bench_tx_fold_skipped``.
- ``sweep-range``: 19,505 cases of nine kinds, every case passing but the 70 rows of the same 35
  listed sizes near 2\ :sup:`18` and 2\ :sup:`19`, with the same messages as in 2.4.
- ``own-checks``: all 16 scan chains shift their pattern (the longest, chain 7, has 1,251 flops),
  the four-state reset check passes with all 32 registers, and SLVT is 13.15% of 55,973 cells.
- ``floorplan-check``: 59 floorplan and 119 placement checks, 0 failed, 1 listed
  (``utilization_plan``).
- ``abstract-pins``: all 670 pins of the abstract equal release 1.0's table.
- ``handoff-check``: 68 figures compared; every port group's model lies within 2.82 ps of the flat
  block (worst: ``pcs_rx1`` input hold at FF), but the reset ports, listed as before (the model
  reads the 1 ns bound 165.28 ps looser at SS and 96.21 ps at FF; the flat block has 831.77 ps to
  spare at SS).
- Each check's failing case (``breakdown-cases``, ``clock-report-cases``, ``sweep-cases``,
  ``abstract-pins-cases``) failed as it must.

Coverage and mutants
--------------------

The sign-off command draws its mutants over the RTL, so 2.5's draw differs from 2.4's. Run 22's
function checks and run 24 give the same figures. Survivor 2 of 2.4 is drawn again: bit 2 of the
transmit-side tail counter stuck at 0, which lengthens the tail from 4 to 5 ``clk_tx`` edges and
shows at no port. No mutant of the arc logic survives.

Eight lines are not reached (1,181 of 1,189). Two are the head's consume of a non-header entry
while it waits for a start, as in 2.4. The other six are the arc choice for a new start that the
current arc reads as behind its start, which needs an arc grown to nearly 2\ :sup:`19` while a new
start is written: no run reaches it, and so neither the switch there nor the restart without a
fold that the specification states for it.

By the twelve runs of ``design.json`` alone, which is what the sign-off command counts with
``--release``, the notes give 96.4% of lines, 93.7% of branches, 83.3% of all mutants (25 of 30)
and 75% of control mutants. The 83.3% is below the bar of 85%. ``make signoff`` runs without
``--release``, as for every release so far.

CI
--

- Run 25: ``.ci/run`` with an empty HOME on clean checkouts of ``37e4316`` (documents of 2.5) and
  ``99e165d`` (bench comments): 8 of 8 steps each, in 906 s and 964 s, with 61 of 61 bench runs,
  26 of 26 bad designs, and the function checks' coverage and mutant figures of run 24.
