Map release 2.6
===============

Release 2.5 (``c1c1886``, runs 22 to 25) kept each transmit buffer's history of reached burst
starts in two arcs of the positions seen and a count of folded starts at its front. That mend of R1
left a case of its own fault, seen at the ports of 2.5 with input that the interface allows, at
``FIFO_DEPTH`` 24 and 12. Release 2.6 mends it at its cause in ``rtl/`` (*MCRS design review*, row
S1; the commit message of ``e86c457`` gives the cause and trace) and lays the block out again from
synthesis to GDS in the locked outline, with the same macros, pins, power grid, scan plan and
clock-tree plan. The level is ``mcrs``.

Fault and mend
--------------

In the traced input, channel 0's start U (dc772) waits while a load back of 524,108 to 5c786
leaves the later start H (dc7aa) 524,252 behind the position, so H is reached. After a forward load
to dc2c2 the grant S (dc801) lies behind the start of the current arc, which holds H, and the other
arc holds the waiting U. The arc choice's last branch started the current arc again without a fold,
and H reached the head with no history and was released at its slot. TX_DISCARDS0 did not rise.
Two arcs cannot hold this history in general: each load back of nearly 2\ :sup:`19` can leave a
reached start between waiting ones, and the buffer then needs a separate record for each.

Each buffer now keeps a map of its waiting starts not yet reached, with one slot for each pair of
positions modulo 256: an open flag, bit 0 of the start and the owning header entry. A start is
taken in the cycle after its header and opens its slot when it lies ahead of the position. Each
cycle closes the run of slots whose start the position reaches, found from the two low bytes and
the newest start's lead alone, because every start not yet reached lies within 223 positions below
the newest one. A start reads as reached unless it still owns an open slot. The arcs, the folded
count, the records' tags and the arc bit of the control word are gone. Outside synthesis each buffer
also keeps a record per entry of whether the position has reached the start taken there, and
asserts that the map reads every start the same way, so every bench run and sweep case checks the
map at each start.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Run of ``tests/bench``
     - On release 2.5 (depth 24 and 12)
     - On release 2.6 (depth 24 and 12)
   * - ``mcrs_line_cases +case=later_start_reached_first``, the traced input
     - H sent at dc7aa, ``TX_DISCARDS0`` +0 of 1
     - pass
   * - ``+case=two_waits_two_passes``
     - R1 sent, X discarded in its place
     - pass
   * - ``+case=three_starts_one_position``
     - U1 sent, U2 discarded
     - pass
   * - ``+case=passes_between_waits``, six levels
     - R2 to R6 sent, ``TX_DISCARDS0`` +1 of 6
     - pass
   * - ``+case=neighbour_start_after_pass``
     - pass
     - pass
   * - ``+case=passed_below_newest_back``, ``+case=passed_below_newest_every_slot``,
       ``mcrs_tx_cases +case=discard_every_entry`` and ``+case=discard_end_before_skip``
     - not run
     - pass (depth 24)

The runs at depth 12 used a copy of ``rtl/`` with the parameter's default set to 12. Bad designs:
``bench_tx_map_owner_ignored`` (the owner is not compared) fails ``three_starts_one_position``;
``bench_tx_map_far_run_lost`` and ``bench_tx_map_check`` (no slot closed at a lead of 2\ :sup:`19`
or more) fail ``later_start_reached_first``, the second by the map assertion;
``bench_tx_map_near_run_lost``, ``bench_tx_map_run_above_lost`` and ``bench_tx_map_slot_stuck``
fail the runs that pass starts within 255 below the newest start; ``bench_tx_mark_rewritten``
fails ``discard_every_entry``, and ``bench_tx_end_mark_rewritten`` fails ``discard_end_before_skip``.

Runs
----

- Run 26: a trial layout of ``e86c457`` in the development build (``make final`` and
  ``floorplan-check``). The first synthesis placed the map's compare behind a 20-bit subtract and
  an 8-bit one, with +28 ps estimated; since both runs of reached slots end at the position's low
  byte, the mask needs the lead only for its choice, and the slots' compare comes from the two low
  bytes. The header's slot is written a cycle after the header, off its fanout. The layout then
  read setup +69.0 ps and hold +10.0 ps in the flow, 0 router violations, 104 overflowed gcell
  edges after global routing, and a placed utilization of 67.53% by the floorplan check, so
  ``d7b4d9f`` sets the placement density to 0.70.
- Run 27: ``make signoff`` of ``d7b4d9f``, stopped after four minutes to add the map assertion.
- Run 28: ``make signoff`` of ``5e5a4c5``: ``SIGNOFF FAIL mcrs (not signed off): 27 passed;
  failed: rtl``. Read without ``SYNTHESIS``, the map's owner array (written slot by slot on gated
  clocks) and the assertion's queue became memory cells that the RTL comparison cannot map.
  ``a9e41e0`` keeps each owner in a register of its own and the record per entry, with no change
  to the netlist. Among its mutants, slot 31 of channel 1's map read as above the position
  survived, for which ``7b1c8e2`` adds ``passed_below_newest_back``.
- Run 29: ``make signoff`` of ``7b1c8e2``: ``SIGNOFF PASS mcrs: 28 passed``, but ``make signoff: 1
  of 15 steps failed``. ``floorplan-check`` traced bit 5 of ``u_rx_elastic1``'s write pointer
  through timing repair's inverter pair and found no register within three gates. Its mutants left
  the same slot 31 of channel 1 alive and, among the control mutants, the marks of channel 1's
  entry 129 rewritten by its group. ``9b68402`` adds ``passed_below_newest_every_slot`` and
  ``discard_every_entry``, which kill both at the ports, and ``a2f87f9`` lets the trace pass
  buffers and inverters.
- Run 30: ``make signoff`` on a clean checkout of ``a2f87f9`` beside the lock, with an empty build
  folder, in 83 minutes beside other simulation runs: ``SIGNOFF PASS mcrs: 28 passed; not
  applicable: frozen, antenna, rebuilt, levels, faults, record`` and ``make signoff: 0 of 15 steps
  failed``. The figures below are run 30's, read from its sign-off report, its layout logs and its
  make steps.

Layout
------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.6 (run 30)
     - Release 2.5 (run 24)
   * - cells from synthesis
     - 52,478
     - 48,223
   * - placed standard cells, besides the taps
     - 60,144
     - 55,973
   * - utilization at the floorplan (with taps, as the floorplan check counts it)
     - 66.03% (listed miss ``utilization_plan``)
     - 61.12%
   * - placed utilization, placement density
     - 67.50%, 0.70
     - 62.72%, 0.64
   * - global route overflow at the end, gcell edges
     - 27
     - 8
   * - router violations, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass
   * - wire length
     - 487,793 um
     - 442,625 um
   * - SLVT share of the placed cells
     - 6.87%
     - 13.15%

The map costs about 4,300 synthesized cells against 2.5 (128 slots of ten registers and a gated
clock each, the run's decode and the lookup, in each buffer), less the arcs. The die is the locked
outline, so the floorplan starts at 66.03% with the taps, and the placement density rises to 0.70.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 2.6 (run 30)
     - Release 2.5 (run 24)
   * - setup, func at SS / shift at SS
     - +82.1 ps / +319.9 ps
     - +74.5 ps / +324.4 ps
   * - hold, func at SS / at FF (shift at FF equal)
     - +21.6 ps / +8.2 ps
     - +26.8 ps / +7.7 ps
   * - power at the workload, IR drop
     - 43.135 mW, 0.162% (1.136 mV)
     - 42.767 mW, 0.157% (1.102 mV)
   * - clock insertion, max (core / tx / rx0 / rx1 / reg)
     - 270.0 / 136.2 / 189.4 / 191.0 / 68.9 ps
     - 264.1 / 130.7 / 191.0 / 197.5 / 68.6 ps
   * - clock skew (same order)
     - 54.0 / 6.9 / 33.5 / 37.7 / 2.8 ps
     - 63.6 / 4.2 / 41.6 / 23.3 / 4.6 ps
   * - Gray bus delay / spread, worst of 8
     - 191.6 ps (``rx_elastic0`` write) / 65.9 ps (``tx_cdc0`` write)
     - 225.5 ps / 105.0 ps
   * - throughput, receive latency at zero skew
     - 50.0 / 50.0 Gb/s, 15.381 ns
     - same
   * - coverage, lines / branches
     - 99.84% / 99.37% (97.3% / 94.8% by the locked bench alone)
     - 99.33% / 98.73%
   * - mutants, all / control
     - 96.7% / 95% (29 of 30, 19 of 20; survivors 1 and 102)
     - 96.7% / 100%

The worst setup path now runs in the receive merge, from channel 1's held position to the MAC
receive data, +82.1 ps at SS; the map's paths have more slack. The worst hold at FF is a scan
path in ``u_tx_cdc1``. Runs 29 and 30 laid out the same netlist with the same settings and gave
the same figures.


Project checks
--------------

All in run 30's ``make signoff``:

- ``bench-all``: 69 of 69 runs pass on the patched copy of the locked testbench (33 locked runs
  and the 36 runs of ``tests/bench/runs.txt``). No new hunk in ``tests/bench/tb.patch`` was needed.
- ``bench-cases``: each of the 30 bad designs fails its run with its expected message.
- ``sweep-range``: 19,505 cases of nine kinds, every case passing but the 70 rows of the same 35
  listed sizes near 2\ :sup:`18` and 2\ :sup:`19`, with the same messages as in 2.5. The map's
  assertion held in every case.
- ``own-checks``: all 16 scan chains shift their pattern (the longest, chain 0, has 1,512 flops),
  the four-state reset check passes with all 32 registers, and SLVT is 6.87% of 60,144 cells.
- ``floorplan-check``: 59 floorplan and 119 placement checks, 0 failed, 1 listed
  (``utilization_plan``, 66.03% with the taps; 65.53% by the Vt and utilization check). The Gray
  trace finds all 48 bits, worst 6.2 um from their first stage.
- ``abstract-pins``: all 670 pins of the abstract equal release 1.0's table.
- ``handoff-check``: 68 figures compared; every port group's model lies within 2.37 ps of the flat
  block (worst: ``pcs_rx1`` input hold at FF), but the reset ports, listed as before (the model
  reads the 1 ns bound 194.22 ps looser at SS and 98.80 ps at FF; the flat block has 802.06 ps to
  spare at SS).
- Each check's failing case (``breakdown-cases``, ``clock-report-cases``, ``sweep-cases``,
  ``abstract-pins-cases``) failed as it must.

Coverage and mutants
--------------------

The sign-off command draws its mutants over the RTL, so each RTL change redraws them. In run 30
survivor 25 of run 29 (slot 31 of channel 1's map) is caught by
``passed_below_newest_every_slot``. Survivor 1 is drawn again: bit 2 of the transmit-side tail
counter stuck at 0, which lengthens the tail from 4 to 5 ``clk_tx`` edges and shows at no port.
Control survivor 102 rewrites the burst-end mark of channel 1's entry 129 at every write into its
group. ``discard_end_before_skip`` (``907e2aa``, after run 30) kills it at the ports in a
reproduction with the simulator and is listed among the extra benches. CI's function checks on
that commit (run 31) draw the same mutants and catch all 20 control mutants; the whole sign-off
was not run again after run 30.

Two lines are not reached (1,211 of 1,213): the head's consume of a non-header entry while it
waits for a start, as in 2.4 and 2.5. Every line of the map is reached. By the twelve runs of
``design.json`` alone, which is what the sign-off command counts with ``--release``, the notes
give 97.3% of lines, 94.8% of branches, 80.0% of all mutants and 75% of control mutants. The
80.0% is below the bar of 85%. ``make signoff`` runs without ``--release``, as for every release so
far.


CI
--

- Run 31: ``.ci/run`` with an empty HOME on a clean checkout of ``907e2aa`` (run 30's tree and
  ``discard_end_before_skip``): 8 of 8 steps in 2,089 s, with 70 of 70 bench runs, 31 of 31 bad
  designs, and the function checks' coverage (99.84% / 99.37%) and mutants: 29 of 30 (survivor 1)
  and 20 of 20 control mutants, so control survivor 102 of run 30 is caught there.
