Area and power recovery, release 2.1
=====================================

Release 2.0 (``af29472``, run 12) signed off larger than its plan: 47,465 cells from synthesis,
54,385 placed cells besides the 3,900 taps and endcaps, 58.91% at the floorplan against 53%, and
51.5 mW at the sign-off workload against 47.9 mW in 1.2. Release 2.1 takes area and power back
without changing what the block does. The level stays ``mcrs`` under the same limits, the
testbench of 2.0 is locked beside them, and the outline, macros, pins, power grid, scan plan and
clock-tree plan stay as they were.

Before: release 2.0
-------------------

The measurement was made on a rebuild of ``af29472`` from its own commit (``make final``, then
``signoff run --only slack,power,ir``), which gave run 12's figures to the last digit: power
51.514 mW, setup +86.758 ps, hold +8.553 ps. ``make breakdown`` (``scripts/breakdown.py``) read
the netlist, the DEF of each layout stage, the stage logs and sign-off's power and activity
files. Its tables stand in the "Before and after" section below. What they showed:

- Of the 41.5 mW that the instances draw (sign-off adds a fixed 10 mW for the SRAM macros), the
  SRAMs take 22.7 mW, the registers 11.0 mW, the clock network 5.2 mW and the logic 2.6 mW.
- 7,104 of the 15,584 flops (45.6%) sat behind the 96 clock gates of the receive elastic and
  transmit crossing FIFOs. The 8,480 ungated flops drew 10.6 mW, most of it clock pins of
  registers that change only with a write: the event counters (512 and 352 flops), the grant
  queue (456), each buffer's entry queue (384), start records (320) and lap, header and end
  marks (768), all at under 10 changes per 1,000 cycles.
- The layout added 2,516 hold buffers (1,955 after the clock tree, 521 after global route, 42
  after detailed routing) and 535 port hold and delay buffers. 891 of the hold buffers drove
  scan inputs and 642 SRAM inputs.
- LVT cells held 95.6% of the standard-cell area and SLVT 4.4%; the SRAMs drew 89% of the
  leakage.

RTL recoveries
--------------

Each step follows the design's own enables with a clock gate of the kit (``mcrs_clock_gate``),
whose test enable is ``scan_en``. A gate's enable covers every event that changes its flops:
the reset opens the gates of the register unit's counters, its scratch and envelope registers,
the grant queue's slot tracking and each buffer's mark groups, which the reset sets. The marks
are gated in the skip's groups of eight entries (32 gates a buffer), so that each gated group is
one piece of a scan chain. Each step was synthesized with the whole design at depth 24.

.. list-table::
   :header-rows: 1
   :widths: 42 18 18 22

   * - Step
     - Cells / flops
     - Gated flops / gates
     - Commit
   * - release 2.0
     - 47,465 / 15,584
     - 7,104 / 96
     - ``af29472``
   * - grant queue (slots, taken and following), register unit (each event counter,
       access, scratch, envelope maximum, read data), receive merge (heads and headers),
       header checks (slots, counts, passed), deskew read registers, transmit header lanes
     - 43,300 / 15,584
     - 9,630 / 152
     - ``58c3fbd``
   * - transmit buffers (entry and header queue slots, marks in groups of eight, start
       records, read and head registers) and the allocator's envelope, position and header
       registers of each channel
     - 41,914 / 15,584
     - 13,746 / 274
     - ``4fee690``

No flop was removed: every register keeps its name, and the cells fall because a gated
register needs no enable multiplexer. The transmit gates alone, on the 2.0 RTL, synthesized to
41,519 cells. The four-state reset check (``make reset-xcheck``) was extended to read all 32
registers through the port after reset, and it passes on the gated netlist. Its new case
``xcheck_counter_gate_open`` (a counter gate opened by events only, not by the reset) fails
it, as design review row A1 asks.

The 2.1 RTL passes the locked bench, coverage (99.62% of lines, 99.06% of branches) and the
mutants (29 of 30, and 18 of 20 control mutants). Three mutants survived every locked run and
the six load-sweep kinds at sizes 1 to 25, so ``tests/bench`` adds runs of its own, listed in
``tests/bench/runs.txt`` and run by ``make bench-all``:

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Survivor
     - What shows it
     - Added run and its bad design
   * - 4: ``u_rx_merge.idle_cycles`` resets to 512
     - nothing at the ports: the count only clears ``last_valid``, which is 0 after reset, and
       the first delivery clears the count in both designs. A check inside the design wants
       the count at 0 in the first cycle after reset.
     - ``+test=reset_core`` with the checks compiled in; ``bench_merge_idle_reset``
   * - 93: ``drop_header`` never set
     - a header consumed while the buffer drops a discarded burst is not counted in
       ``TX_DISCARDS``. It needs a one-slot grant abutting the next, which no locked run makes.
     - ``mcrs_tx_cases +case=discard_lone_header``; ``bench_tx_lone_header_uncounted``
   * - 99: entry 232's end mark taken by every write to its group
     - a skip that enters group 29 at entry 232 misses the burst's end and discards the kept
       burst behind it; a mark check compares all 512 marks with the last write every cycle
     - ``mcrs_tx_cases +case=discard_group_ends``; ``bench_tx_end_mark_shared`` and
       ``bench_tx_group_end_lost``

On the mutant design of the sign-off run, ``reset_core`` with the checks fails on mutant 4,
``discard_lone_header`` on 4, 93 and 99, and ``discard_group_ends`` on 4 and 99, and all three
pass with no mutant chosen and on the RTL. The sign-off command's own mutant step still runs
the locked bench alone, so run 13 reports the same three survivors.

FIFO depth
----------

The depth was synthesized again on the 2.1 RTL (``make synth FIFO_DEPTH=D
SYNTH_DIR=build/synth/depthD``). The 2.0 layout placed 1.146 cells for each synthesized cell,
besides the taps and endcaps, which the outline fixes (3,900) and which the placed count of
sign-off leaves out. The estimate below uses 2.1's own ratio of 1.162 (48,683 placed for 41,914).

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 22 30

   * - Depth
     - Cells
     - Flops
     - Estimated placed
     - 2.0 RTL, cells / flops
   * - 14
     - 35,000
     - 12,588
     - 40,652
     - 42,388 / 12,588
   * - 16
     - 35,840
     - 13,180
     - 41,628
     - 43,276 / 13,180
   * - 20
     - 40,126
     - 14,400
     - 46,606
     -
   * - 24
     - 41,914
     - 15,584
     - 48,683 placed
     - 47,465 / 15,584

Each entry of depth moves 296 flops, as in 1.0. At every depth the specification accepts, the
2.1 netlist stays below 50,000 placed instances, so the depth nearest 50,000 is the top of the
range, and ``FIFO_DEPTH`` stays 24 in ``rtl/mcrs.sv``. The plan's estimate of 14 or 15 rested on
the 2.0 netlist and on adding the taps to a placed count that already leaves them out
(design review row A3); run 01's per-eight-entries sentence now carries a note. Since the
depth does not move, the locked runs, the sweep, throughput and latency keep their 2.0
figures, and the Gray codes stay at 6 bits. The clock report reads the depth from the RTL and
takes clog2(2 D) bits, and its case ``clock_report_wrong_width`` (depth 14 handed over on a
depth-24 layout) fails it (row A2).

Utilization at the floorplan is 57.08% (57.59% with the taps), against 58.91% in 2.0 and
the plan's 52.70 to 53.10%. About 0.62 points go with each entry of depth, so the band would
need a depth near 17 and about 8,000 fewer placed cells than 50,000. ``utilization_plan`` stays
listed with the new figure.

Layout rounds
-------------

Rounds 1 to 5 were judged at placement or after the clock tree and read in the flow's reports
and the clock report before routing. Rounds 3, 5, 8 and 9 were also read by ``signoff run
--only`` with the checks named, in a folder of their own, and rounds 6 and 7 by the release
runs that they stopped.

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Round
     - Change
     - Result
   * - 1
     - 2.0 RTL at depth 16, scan input buffers kept out of the fence join
       (``flow/plan.tcl``)
     - 53.93% at the floorplan; ``scan_in[10]``'s four buffers stand at x = 206.8 to 214.0 um
       beside the east pins, where 2.0's fence join had pulled them to x = 41.5 um
   * - 2
     - 2.1 RTL (first trial of the transmit gates), SRAMs on the register leaves
     - clock report failed: ``clk_core`` skew 89.5 ps and insertion 315.5 ps at SS, since each
       SRAM clock pin takes 25 fF; 3,141 hold buffers
   * - 3
     - each SRAM clocked by a BUFx12 of its own beside its clock pin (``flow/post_cts.tcl``)
     - skew 37.4 ps, insertion 256.0 ps, 2,282 hold buffers, no router violation; sign-off
       setup +86.0 ps, hold +6.4 ps (shift, FF), 42.3 mW
   * - 4
     - hold margin of 17 ps for the repair after global route, to test whether the scan hops
       need it
     - 7,074 hold buffers at that step alone, three times the whole repair of round 3:
       dropped, and the margin stays 10 ps
   * - 5
     - round 3 again in the release build, at the flow's eight threads
     - the same clock and sign-off figures as round 3, but the placed floorplan check, not run
       in round 3, failed: ``mac_rx_llid[1]`` and ``[10]`` had their registers 32.8 and
       31.1 um from their pins, in one port strip across all 89 receive pins
   * - 6
     - a port strip of their own for ``mac_rx_valid`` and ``mac_rx_llid`` (``flow/regions.tcl``)
     - worst port register 26.6 um. ``make signoff`` on a clean checkout of ``a7193fd`` passed
       every step but sign-off's rtl check, which ended in an error: the per-element gates
       wrote 30 unpacked arrays from processes on different gated clocks, and the RTL reader
       kept each as a memory that it cannot map
   * - 7
     - each gated register in its generate block, driving its array by a continuous
       assignment (``23d1451``), the same 41,914 cells
     - the rtl check passed, but electrical failed: 26 pins of the scan enable tree over
       320 ps at SS, the worst 334.6 ps at the input of a buffer that a BUFx2 drove over
       93 um
   * - 8
     - the resizer's slew repair on the routed, extracted design with a 5% margin
       (``1cb46dc``)
     - one cell changed elsewhere, and sign-off still read 334.6 ps: both modes hold
       ``scan_en`` constant, so no repair of the flow times that tree. With the case analysis
       lifted, the flow's extraction read the net under 280 ps, and a limit of 280 ps flagged
       only two NAND2 outputs: dropped
   * - 9
     - every buffer of the scan enable tree at least BUFx4f on the routed design
       (``d62b2b1``, 6 of 343 resized)
     - sign-off electrical passed; the release layout (run 13 below)

Global routing of the release layout starts at 9,341 tracks over capacity on 6,198 gcell
edges and ends at 7 tracks on 7 edges, with no edge short of tracks; the detailed router ends
with no violation. Placement density stays at 0.62, and the floorplan check reads 58.85% placed
with the taps.

Clock gating of the SRAMs by their chip enable (enables high 52 to 61% of the workload, about
9 mW at most) was not tried, because it changes the macros' clock-tree plan that 2.1 keeps.

Hold repair
-----------

The breakdown counts the hold buffers at each repair. Release 2.1 places 96 fewer than 2.0,
and the post-CTS port buffers stay about as they were:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Hold repair
     - 2.0 (rebuilt ``af29472``)
     - 2.1 (run 13)
     - Change
   * - after the clock tree
     - 1,955
     - 1,848
     - -107
   * - after global route
     - 521
     - 548
     - +27
   * - after detailed routing (``flow/route_hold.tcl``)
     - 42
     - 24
     - -18
   * - all hold buffers
     - 2,516
     - 2,420
     - -96
   * - port hold and delay buffers after the clock tree
     - 535
     - 530
     - -5

By load, the hold buffers in front of scan inputs fall from 891 to 418, and those in front of
SRAM inputs rise from 642 to 937. Each SRAM now takes its clock through a buffer of its own,
one stage later than the register leaves that launch its inputs, which likely explains the
rise; the scan hops changed with the gating and the new placement. Neither was traced hop by
hop. A hold margin of 17 ps after global route (round 4) was tried to cover the
remaining scan hops at their cause, and dropped.

Sign-off
--------

Run 13 is one call of ``make signoff`` on a clean checkout of ``d62b2b1`` into an empty build
folder, with the lock of the limits and the testbench compared. It took 75 minutes.

.. code-block:: text

   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tx_gbps=50 bench_rx_gbps=50 bench_zero_skew_latency_ns=15.381 synth_cells=41906
     cell_area_um2=9367.9 wire_length_um=4.0864e+05 power_mw=42.175 setup_slack_ns=0.086625
     hold_slack_ns=0.005966 timed_endpoints=59943 exceptions=37 excepted_endpoints=2046
   coverage: lines 99.62 % (1048 of 1052), branches 99.057 % (420 of 424)
   mutants: all 96.667 % (29 of 30), control 90 % (18 of 20)
   bench runs: 36 of 40 passed, 4 listed misses
   sweep: 4818 rows in build/synth/sweep/summary.csv, 65 s
   sweep: PASS
   PASS  670 pins of build/handoff/lef/mcrs.lef equal those of signoff/abstract_pins_1_0.txt
   Model check: 68 figures compared, 52 untimed on both sides, 0 over 5 ps, 2 listed in signoff/pending
   make signoff: 0 of 15 steps failed

The sign-off command's bench, coverage and mutants run the locked testbench alone, so its
mutant step lists mutants 4, 93 and 99 as survivors; ``make bench-all`` runs the three added
runs that catch them. The four listed misses are the forward loads of 567 and 597 (below).
The earlier release runs of 2.1 ended as rounds 6 to 8 describe: the one on ``a7193fd`` with
one of 15 steps failed (the rtl check's error), the one on ``23d1451`` stopped after its
electrical check failed, and the one on ``1cb46dc`` stopped when a check in another build
still read the scan enable tree at 334.6 ps. Its first start had been restarted, because a
stopped run had written into its build folder.

CI (``make check`` by ``.ci/run``, with an empty HOME) passed on a clean checkout of ``d62b2b1``
with its two chains side by side, in 18 minutes against 28 in 2.0 (design review row A4). Its
first 12 minutes shared the machine with the release run's last steps.

.. code-block:: text

   == make check: both chains ended in 1083 s
   chain    step                 result  seconds
   layout   synth                passed  118
   layout   place                passed  86
   layout   eq-placed            passed  43
   layout   early                passed  455
   layout   floorplan-check      passed  39
   bench    function-checks      passed  1054
   bench    bench-all            passed  18
   bench    bench-cases          passed  11
   8 passed, 0 failed

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Path
     - Run 07 (1.0)
     - Run 12 (2.0)
     - Run 13 (2.1)
   * - worst setup, func at SS
     - +77.3 ps, grant queue into the position facts
     - +86.8 ps, ``u_tx_cdc0.u_read_sync.q[3]`` into ``u_tx_cdc0.write_full``
     - +86.6 ps, ``u_rx_merge.g_channel[0].held_position[3]`` into
       ``u_rx_merge.mac_rx_data[16]``
   * - worst setup, shift at SS
     - +290.3 ps
     - +352.8 ps
     - +388.2 ps
   * - worst hold, func at FF
     - +6.6 ps
     - +8.6 ps, scan hop in ``u_rx_elastic1.g_entry[8]``
     - +7.3 ps, scan hop ``u_tx_cdc1.g_entry[16].stored[29]`` to ``stored[35]``
   * - worst hold, shift at FF
     - not given
     - at least +8.6 ps
     - +6.0 ps, ``scan_in[9]`` into ``u_rx_elastic1.read_index[4]``

Setup stays 0.2 ps below 2.0 and 9.3 ps above 1.0. The worst path is now the receive merge's
delivery: the position compare of the two heads, a carry chain of about 20 gates, then the
selection of the delivered word. Its launching register now sits behind the merge's head gate
(``u_head_gate``) and a leaf buffer of its own, and takes its clock at 242 ps at SS.

Hold at the fast corner falls from +8.6 ps to +6.0 ps, above 1.2's +5.8 ps. The worst hold is
a scan input in shift: the tester's zero minimum delay on ``scan_in[9]`` against the chain's
first flop, behind its four kept scan input buffers. The buffers now stand beside the pin, so
the wire that gave 2.0's input path its extra delay (and its model error) is gone. A fifth
buffer on the scan inputs would buy that margin back; it was not tried in this release.

.. code-block:: text

   Startpoint: u_rx_merge.g_channel[0].held_position[3]$_DFF_P_
   Endpoint: u_rx_merge.mac_rx_data[16]$_SDFF_PP0_
     0.1965 ^ u_rx_merge.g_channel[0].u_head_gate.u_cell/GCLK (ICGx8DC_ASAP7_75t_L)
     0.2416 ^ u_rx_merge.g_channel[0].held_position[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.3064 v u_rx_merge.g_channel[0].held_position[3]$_DFF_P_/QN
     ...   position compare of the two heads and the delivery select ...
     1.0884 ^ u_rx_merge.mac_rx_data[16]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
     0.0866   slack (MET)

Clocks, scan and own checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Clock
     - core
     - tx
     - rx0
     - rx1
     - reg
   * - registers and SRAMs
     - 11,685
     - 212
     - 1,806
     - 1,806
     - 83
   * - insertion, run 13
     - 269.2 ps
     - 132.3 ps
     - 182.7 ps
     - 177.6 ps
     - 67.6 ps
   * - skew, run 13
     - 41.5 ps
     - 4.2 ps
     - 15.9 ps
     - 17.6 ps
     - 2.4 ps
   * - insertion / skew, run 12
     - 242.1 / 34.6 ps
     - 134.6 / 4.6 ps
     - 157.4 / 15.9 ps
     - 176.0 / 11.9 ps
     - 67.3 / 1.1 ps

The core clock's insertion grows by 27 ps and its skew by 7 ps: 274 clock gates now stand
between the tree and its leaves, against 96, and each SRAM takes its clock from a buffer of its
own. Both stay within the limits (350 ps and 80 ps, 60 ps aimed).

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Gray bus (6 bits)
     - max delay
     - min delay
     - spread
   * - ``rx_elastic0`` write / read
     - 153.5 / 138.3 ps
     - 127.5 / 92.8 ps
     - 27.6 / 44.1 ps
   * - ``rx_elastic1`` write / read
     - 146.9 / 98.5 ps
     - 126.2 / 93.1 ps
     - 22.5 / 6.6 ps
   * - ``tx_cdc0`` write / read
     - 89.6 / 120.5 ps
     - 86.0 / 100.0 ps
     - 3.0 / 22.4 ps
   * - ``tx_cdc1`` write / read
     - 97.1 / 106.5 ps
     - 88.0 / 96.3 ps
     - 9.0 / 10.8 ps

The worst Gray bus delay is 153.5 ps and the worst spread 44.1 ps, against 1 ns and 150 ps
(182.2 and 61.3 ps in run 12); each bus lies within 20 um of its first stage (worst 6.6 um).
Every port register stands within 30 um of its pin (worst 24.9 um). The 16 chains hold the
15,584 scan flops, the longest 1,207 (chains 1 and 7, 1,237 in 2.0), and each returns its
pattern.

.. code-block:: text

   Clock report: PASS
   PASS  every one of 16 chains returned its pattern
   PASS  all 6 control outputs unknown at the start, known in reset and after its release
   PASS  all 32 registers read through the port, known and at their values after reset
   MISS  utilization 57.08% (plan 53%, allowed 52.70% to 53.10%), listed as utilization_plan
   PASS  SLVT share 3.59% of 48683 placed standard cells (limit 35%)
   Floorplan check (floorplan): 59 checks, 0 failed, 1 listed in signoff/pending
   Floorplan check (place): 119 checks, 0 failed, 0 listed in signoff/pending

The static IR drop is 0.147% (1.03 mV) on VDD and 0.135% on VSS at 42.2 mW, against 0.157% at
51.5 mW in 2.0. The timing models lie within 1.9 ps of the flat block for every port group but
the reset bound (listed), which reads 157.1 ps at SS and 88.5 ps at FF looser on the model and
has 845.6 ps to spare on the flat block at SS. The shift-mode model now agrees on ``scan_in``
within 1.4 ps (19.8 ps in 2.0), so ``handoff_model_shift_*_scan_input_setup`` leaves
``signoff/pending``.

Before and after
----------------

.. list-table:: Power at the sign-off workload, mW (TT, ``test=workload``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Group
     - 2.0 internal / switching / leakage
     - 2.0 total
     - 2.1 internal / switching / leakage
     - 2.1 total
   * - clock network (tree buffers and gates)
     - 1.803 / 3.386 / 0.013
     - 5.202
     - 1.542 / 1.945 / 0.021
     - 3.508
   * - registers
     - 10.711 / 0.200 / 0.043
     - 10.954
     - 3.275 / 0.233 / 0.046
     - 3.554
   * - logic
     - 0.876 / 1.679 / 0.069
     - 2.625
     - 0.892 / 1.418 / 0.048
     - 2.358
   * - SRAM macros
     - 21.618 / 0.083 / 1.031
     - 22.733
     - 21.618 / 0.106 / 1.031
     - 22.756
   * - fixed SRAM power of the limits
     -
     - 10.000
     -
     - 10.000
   * - total
     - 35.009 / 5.348 / 1.157
     - 51.514
     - 27.327 / 3.702 / 1.146
     - 42.175

.. list-table:: Power by unit, mW (the units that moved most)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - 2.0
     - 2.1
     - Change
   * - ``u_tx_buffer0`` and ``u_tx_buffer1`` (with their SRAMs)
     - 17.177
     - 12.660
     - -4.517
   * - clock network outside the units
     - 5.077
     - 3.159
     - -1.918
   * - ``u_regs``
     - 1.268
     - 0.093
     - -1.175
   * - ``u_grant_queue``
     - 0.798
     - 0.156
     - -0.642
   * - ``u_rx_header_check0`` and ``1``
     - 0.636
     - 0.284
     - -0.352
   * - ``u_tx_alloc``
     - 1.144
     - 0.972
     - -0.172
   * - ``u_tx_header``
     - 0.215
     - 0.042
     - -0.173
   * - ``u_rx_merge``
     - 0.753
     - 0.613
     - -0.140

.. list-table:: Area, cells and gating
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 2.0 (rebuilt ``af29472``)
     - 2.1 (run 13)
     - Change
   * - cells from synthesis
     - 47,457
     - 41,906
     - -5,551
   * - flops
     - 15,584
     - 15,584
     - 0
   * - placed standard cells, taps and endcaps aside
     - 54,385
     - 48,683
     - -5,702
   * - standard-cell area, placed
     - 9,725.6 um2
     - 9,367.9 um2
     - -3.7%
   * - flops behind a clock gate / gates
     - 7,104 / 96
     - 13,746 / 274
     -
   * - power of the ungated flops
     - 10.624 mW
     - 2.371 mW
     - -8.253
   * - clock network cells (tree and root buffers, with the 8 SRAM clock buffers in 2.1)
     - 712
     - 948
     - +236
   * - placement buffering / setup repair buffers and rebuilt logic
     - 1,986 / 528 + 1,154
     - 1,515 / 590 + 394
     -
   * - SLVT share of the placed cells (count / area)
     - 6.51% / 4.4%
     - 3.59% / 3.2%
     -

By domain, ``clk_core`` goes from 45,982 to 40,247 placed cells and holds 10,194 gated flops
behind 226 gates (3,552 behind 48 in 2.0); the receive and transmit domains keep their figures.
By unit in synthesis, each transmit buffer falls from about 9,000 cells to 6,489, the grant
queue from 1,830 to 832 and the allocator from 3,363 to 2,730, while ``u_rx_merge`` grows from
1,526 to 3,709: its heads and headers now stand in generate blocks, and the breakdown gives it
cells that it counted as shared in 2.0 (shared falls from 2,309 to 1,764). This shift was not
traced further. Of the clock gates, the receive merge's heads (enable high 26% of the
workload), the header checks' slots (39%) and the buffers' read and head registers (27 to 30%)
open most often; the start records and the grant queue's slots almost never.

.. list-table:: Before and after, against releases 1.0 and 2.0
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (run 07)
     - Release 2.0 (run 12)
     - Release 2.1 (run 13)
   * - bench runs / listed misses
     - 12 / 0
     - 33 / 0
     - 33 locked and 7 added / 4 (forward loads of 567 and 597)
   * - cells from synthesis / placed (taps aside)
     - 36,956 / 43,083
     - 47,465 / 54,385
     - 41,914 / 48,683
   * - utilization at the floorplan
     - 52.27%
     - 58.91%
     - 57.08%
   * - setup func SS / hold FF
     - +77.3 / +6.6 ps
     - +86.8 / +8.6 ps
     - +86.6 / +6.0 ps
   * - power / IR drop
     - 47.7 mW / 0.148%
     - 51.5 mW / 0.157%
     - 42.2 mW / 0.147%
   * - clock insertion / skew, core
     - 236.0 / 30.8 ps
     - 242.1 / 34.6 ps
     - 269.2 / 41.5 ps
   * - SLVT share
     - 6.10%
     - 6.51%
     - 3.59%
   * - longest scan chain
     - 977 flops
     - 1,237 flops
     - 1,207 flops

Power at the workload falls by 9.3 mW (18%) to 42.2 mW, below 1.2's 47.9 mW. Nearly all of it
is clock power of registers that no longer take every edge: the registers fall by 7.4 mW and
the clock network by 1.7 mW. What remains is mostly the SRAMs (22.8 mW of the instances' 32.2
mW, plus the fixed 10 mW).

Picture
-------

``doc/images/mcrs_2_1_routed.png`` is the routed layout of run 13, drawn by the flow's picture
step (``make final``) and reduced by ``make doc-picture``. The macros, pins and power straps
stand where they stood in 1.0.

Not done or unchecked
---------------------

- Forward time loads of 567 and 597 positions fail on four load kinds, on 2.1 as on 2.0: a
  begun grant sends nothing of its rest, or a discard inside a long burst goes uncounted. A
  sweep of sizes 1 to 600 of the eight load kinds on the 2.1 RTL found these two sizes alone,
  past the sweep's 300 and inside the specification's 2^19. The four runs stand in
  ``tests/bench/runs.txt`` as listed misses. Their cause was not looked for.
- Mutant 4 has no effect at the ports. Its added check looks inside the design, and the
  sign-off command's mutant step, which runs the locked bench alone, still lists mutants 4,
  93 and 99 as survivors.
- The utilization at the floorplan stays above the plan (listed): the band needs a depth near
  17 and about 8,000 fewer placed cells than the planned 50,000.
- The SRAMs draw most of the power and were left on their clock every cycle. Gating them by
  their chip enable was not tried.
- Verilator warns of multiple drivers with different clocks on the transmit header's four lane
  outputs, each written on its own gated clock. The bench, gate simulation and both
  equivalence checks pass on them.
- The flow's extraction reads the scan enable tree's slews well below sign-off's, since no
  repair times that tree with ``scan_en`` held constant. The routed stage sizes the tree's
  buffers by rule, not by its slews.
- The sweep of sizes 301 to 600, and the mutant probes that found no locked run to kill
  mutants 93 and 99, were run outside ``make signoff``; their logs are not kept.
