Port-fault release 2.3
======================

Release 2.2 (``7228a40``, run 14) was a gate-level ECO on the routed 2.1 database. Eight faults were
then seen at its ports with input that the interface allows. Release 2.3 folds the forward-load fix
of 2.2 into ``rtl/``, mends the eight faults at their causes in the RTL (*MCRS design review*, rows
P1 to P8; the commit messages of ``2889e38``, ``145e908`` and ``f8fc8a5`` give each cause), and lays
the block out again from synthesis to GDS in the locked outline, with the same macros, pins, power
grid, scan plan and clock-tree plan. The level is ``mcrs`` again. The scripts of the 2.2 ECO
(``eco/forward_load/``, ``tools/forward_load*.mk``, ``signoff/mcrs_forward_load.toml``) stay in the
tree outside the build and CI, and run at ``7228a40``.

Runs
----

- Run 15: ``make signoff`` in the development build of ``6c6dc0c``, sign-off at ``-j 10``.
- Run 16: ``make signoff`` on a clean checkout of ``bdb38ec`` beside the lock, with an empty build
  folder, the layout at its pinned 8 threads and sign-off at ``-j 10``. Between ``6c6dc0c`` and
  ``bdb38ec`` only the README, ``runs/signoff.csv`` and the README's picture changed.
- Run 17: the same on a clean checkout of ``12c35df``, which adds the Verilator-ready benches of
  ``tests/bench`` to the sign-off configuration and the documents of 2.3 (40 minutes).

All three ended ``SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
faults, record`` and ``make signoff: 0 of 15 steps failed``. Runs 16 and 17 gave run 15's figures to
the last digit (their ``--record`` left ``runs/signoff.csv`` unchanged), and run 17's routed DEF has
the SHA-256 of run 16's, so the layout rebuilds from the committed files. The only figure that
differs is run 17's control mutants (below). The figures below are run 16's, read from its sign-off report, its layout logs and
its make steps.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3 (run 16)
     - Release 2.1 (run 13)
   * - cells from synthesis
     - 43,012
     - 41,914
   * - placed standard cells, besides the taps
     - 49,975
     - 48,683
   * - utilization at the floorplan (with taps, as the floorplan check counts it)
     - 58.13% (listed miss ``utilization_plan``)
     - 57.59%
   * - hold buffers after the tree / global route / detailed route
     - 1,768 / 541 / 36
     - see run 13
   * - global route overflow at the end, gcell edges
     - 2 (11 in the first pass)
     - 7
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - wire length, vias
     - 425,996 um, 584,352
     - see run 13
   * - SLVT share of the placed cells
     - 4.81%
     - 3.59%

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.3 (run 16)
     - Release 2.2 (run 14)
   * - setup, func at SS / shift at SS
     - +79.3 ps / +302.5 ps
     - +86.6 ps / +388.2 ps
   * - hold, func at SS / at FF (shift equal)
     - +27.9 ps / +7.8 ps
     - +7.3 ps in func, +6.0 ps in shift at FF
   * - power at the workload, IR drop
     - 42.869 mW, 0.147% (1.026 mV)
     - 42.202 mW, 0.147% (1.026 mV)
   * - clock insertion, max (core / tx / rx0 / rx1 / reg)
     - 269.0 / 141.4 / 180.1 / 175.4 / 68.9 ps
     - 269.2 / 132.3 / 182.7 / 177.6 / 67.6 ps
   * - clock skew (same order)
     - 36.0 / 6.2 / 16.1 / 14.2 / 1.3 ps
     - 41.4 / 4.2 / 15.9 / 17.6 / 2.4 ps
   * - Gray bus delay / spread, worst of 8
     - 152.8 ps / 29.8 ps
     - 153.5 ps / 44.1 ps
   * - port register distance, worst
     - 26.3 um
     - 24.9 um
   * - throughput, receive latency at zero skew
     - 50.0 / 50.0 Gb/s, 15.381 ns
     - same
   * - coverage, lines / branches
     - 99.63% / 99.08% (97.0% / 94.2% by the locked bench alone)
     - 99.62% / 99.06%
   * - mutants, all / control
     - 100% / 95% (30 of 30, 19 of 20; survivor 93)
     - 96.7% / 90%

Setup is 7.3 ps below 2.1's and 2.0's +86.6 ps but above release 1.0's +77.3 ps floor; hold at FF
is 1.8 ps better than 2.1's. The clock table of *MCRS integration guide* now gives 2.3's insertion
delays, and its scan table 2.3's chain lengths (16 chains, chain 3 the longest at 1,237 flops).

Project checks
--------------

All in run 16's ``make signoff``:

- ``bench-all``: 49 of 49 runs pass on the patched copy of the locked testbench (33 locked runs and
  the 16 runs of ``tests/bench/runs.txt``).
- ``bench-cases``: each of the 18 bad designs of ``tests/cases/bench_*`` fails its run with its
  expected message, among them the eight that undo one mend of 2.3 each.
- ``sweep-range``: 19,505 cases of nine kinds in 1,065 simulations (248 s). Every case passes but
  the 70 rows of the 35 listed sizes near 2\ :sup:`18` and 2\ :sup:`19` (``signoff/pending``); the
  sweep fails on an unlisted failing size and on a listed size that passes.
- ``own-checks``: all 16 scan chains shift their pattern, the four-state reset check passes with
  all 32 registers read through the port, and SLVT is 4.81% of 49,975 placed cells.
- ``floorplan-check``: 59 floorplan and 119 placement checks, 0 failed, 1 listed
  (``utilization_plan``).
- ``abstract-pins``: all 670 pins of the abstract equal release 1.0's table.
- ``handoff-check``: 68 figures compared; every port group's model lies within 2.65 ps of the flat
  block (worst: ``pcs_tx1`` output setup at SS, -2.65 ps), but the reset ports, listed as before
  (the model reads the 1 ns bound 134.04 ps looser at SS and 82.58 ps at FF; the flat block has
  867.26 ps to spare at SS).
- Each check's failing case (``breakdown-cases``, ``clock-report-cases``, ``sweep-cases``,
  ``abstract-pins-cases``) failed as it must.

The runs of ``tests/bench`` in the sign-off command
--------------------------------------------------

In runs 15 and 16 the sign-off configuration did not hold the port-level runs of ``tests/bench``:
under the sign-off command's Verilator build, ``mcrs_reset_cases`` did not build (a ``FIFO_DEPTH``
parameter on the DUT) and ``envelope_max_lowered`` saw no MAC request. The cause was that Verilator
lets a nonblocking assignment made at a rising edge reach flops on that same edge, so inputs driven
there were taken a cycle early. Commit ``4b0656b`` drives the benches' inputs at falling edges and
drops the parameter (every run used the default depth of 24). In a trial of the coverage and mutant
checks with the 15 port-level runs added as benches of their own, all 15 passed, lines and branches
reached 99.63% and 99.08%, and the draw was caught 30 of 30 and 20 of 20, survivor 93 by
``discard_lone_header``. Commit ``1d35d27`` adds them to ``signoff/mcrs.toml``. ``+test=reset_core``
with the checks inside the design stays in ``make bench-all`` alone, since a sign-off bench may not
reach inside the design. The sign-off command counts these benches for coverage and mutants only;
what binds at a release is the locked bench alone.

Run 17 ran the sign-off configuration with these benches: every one of their runs passed, coverage
stayed at 99.63% of lines and 99.08% of branches, and the draw was caught 30 of 30 and 20 of 20
(mutant 93 caught). By the locked bench alone, which binds at a release, the sign-off command
notes 97.0% / 94.2% coverage and 90% / 75% of the mutants, above the limits of 90% and 85% / 70%.
CI (``.ci/run`` with an empty HOME, on a clean checkout of ``7112768``) passed 8 of 8 steps in
590 s, with the same coverage and mutant figures in its function checks.
