RTL release 2.0
===============

Release 1.2 closed the underrun after loads back, but four faults on the PON stayed in it
because a gate-level change could not reach them: a forward load over buffered bursts lost the
rest of a begun grant, a forward load from a low lead sent the rest of the grant about 13 slots
late, a line-lead end of one channel cost the other channel three granted slots, and a host that
dropped ``reg_req`` early got a late ``reg_ack`` that the next request took as its own. Release
2.0 folds the 1.1 and 1.2 patches into ``rtl/`` and ``tb/``, fixes those faults at their cause
in the RTL (design review rows M1 to M7), and lays the block out again from synthesis to GDS in
the locked outline, with the same macros, pins, power grid, scan and clock-tree plan. The level
stays ``mcrs``.

Failing runs on 1.2
-------------------

Each new run was written against the 2.0 rules and run once on the 1.2 RTL as folded (commit
``84e5d9f``, before any 2.0 RTL), with the bench and reference model of that commit. A run stops
at its first failure.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Run
     - Fault and stimulus
     - Result on 1.2
   * - ``forward_skip_begun``
     - begun grant alone, forward loads 96, 97, 123, 124, 150, 192, 193, 196, 197, 300 and
       2\ :sup:`19` - 1
     - fails at 96: slot 661014 left at transmit position 661017.82, off by more than 2 slots
   * - ``forward_skip_stacked``
     - a finished 100-slot burst, or ten finished 10-slot bursts, buffered ahead of the begun
       grant, same loads
     - fails at 96: burst opened at position 694262 inside a grant that starts at 694018
   * - ``forward_low_release``
     - forward loads of 14, 15, 50 and 300 inside a burst released at a low lead
     - 14 passes; fails at 15: the grant went on at 630816 behind the released burst that left
       until 630828
   * - ``forward_skip_tail``
     - a grant begun at 60 behind a burst released 40 slots from its end, loads 200, 193, 150
     - 200 and 193 pass; fails at 150 on ``TX_ENVELOPES`` and ``TX_DISCARDS``
   * - ``line_lead_single``
     - seven loads back of 32, 40 positions apart, channel 1 released after the fourth
     - fails: ``pcs_tx1`` idle at 381111 inside a burst (channel 1 ended with channel 0)
   * - ``forward_tail_bound``
     - the overrun bound of a burst released before a forward load of f
     - passes: the tails left 49.22, 13.21, 49.33 and 299.32 slots past their grants
   * - ``time_load_forward_begun``
     - unchanged 1.2 run
     - fails as in 1.2: the begun grant went on at 566131, expected 565163 or 565164
   * - ``reg_drop``
     - a dropped write or read, and the next request first sampled on each of edges 1 to 8
       after the drop (34 cases)
     - all 34 cases fail (table below)

On the 1.2 register port the dropped request's late ``reg_ack`` is high just after edges 3 to 6
counted from the first edge that sees the drop. A next request first sampled on edges 1 to 5
takes that pulse as its own: its read returns stale data and its write is lost. On edges 6 to 8
it gets its own access, but ``reg_ack`` rises twice. The dropped write itself always lands.

The load sweep on 1.2, with the judged kinds of 2.0, fails ``begun_forward`` at 96 to 300 (410 of
600 cases), ``stacked_forward`` at 20 and 52 to 300, ``many_forward`` at 2 to 9 and 11 to 300,
``low_forward`` at 15 to 300, and ``sequence`` 8 (the line-lead end of one channel). The
forward-load overrun bound is a rule that 1.2 already keeps.

Fixes and their sizes
---------------------

Each fix was synthesized with the whole design as it was made, by the same script as the
release. Synthesis moves unrelated logic by up to a few hundred cells between runs, so the
differences are good to about that.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Step
     - Cells / flops of the design
     - Change
   * - 1.2 RTL, folded
     - 37,799 / 13,723
     -
   * - allocator: per-channel end (M1), end of a passed begun burst (M2), close positions stored
       for the deadline compare
     - 38,784 / 13,769
     - u_tx_alloc 610 to 656 flops
   * - register port: no ``reg_ack`` for a dropped request (M7)
     - 37,839 / 13,724 (with the 1.2 allocator)
     - one flop, about five cells
   * - buffer: skip of every discarded burst over written entries, per-entry lap, header and
       end marks, release rule on the crossing FIFO's fill (M3, M4, M5)
     - 43,258 / 14,787
     - +529 flops and +2,754 cells a buffer alone; +3 flops a FIFO
   * - buffer: next head's flags a cycle ahead, compare in halves (timing)
     - 43,388 / 14,819
     - +16 flops a buffer
   * - allocator: start reports from the buffer end a discarded begun burst
     - 43,618 / 14,876 (trial)
     - +16 flops
   * - buffer: queue of the next sixteen burst starts, skip that runs on over passed short
       bursts, release at the header's own slot
     - 47,465 / 15,584 (release)
     - +349 flops and +1,674 cells a buffer alone

Against 1.2's estimate of about 70 flops and 1,300 to 1,600 cells for a skip of one burst a
channel, the buffers of 2.0 add 896 flops and about 4,350 cells each. The per-entry marks (768
flops a buffer) are what a skip of any number of bursts of any length needs without reading
them, and the queue of starts (320 flops a buffer) is what lets it pass short bursts at up to
eight entries a cycle. A record queue of 24 entries with each burst's end and envelope count
(417 flops a buffer) was synthesized in the first trial and dropped, because such a queue needs
a slow path for a burst longer than the ring or beyond its depth, which the marks cover.

Bench, sweep and models
-----------------------

Every one of the 33 bench runs of ``tb/runs.txt`` passes in the simulator, and the sign-off
command runs release 1.0's twelve and twelve more (``signoff/mcrs.toml``). The runs of 1.0, 1.1
and 1.2 keep their stimulus and checks, except these changes through the reference model, each
with its reason in the model:

- A begun grant whose start lies below its release bound after a forward load may be ended at
  p and resumed at p + 3 (``forward_skip_begun`` at 96 builds 937 positions, not 940).
- A resumed header that a burst released before the load keeps from its slot is discarded and
  resumed again until it can leave, so the rest of the grant is sent. This replaces 1.2's
  discard of the rest (L1) and changes ``time_load_forward`` at 193 from 1,298 built positions to
  1,286.
- The line-lead end is per channel, and the walk no longer moves.

The registers run's check of one ``reg_ack`` pulse for a dropped request becomes a check of none,
a stated change of the specification. ``time_load_forward_begun`` passes unchanged. The receive
reset's entry and the core's view of the transmit and receive resets are checked to the edge in
the project's own runs, which read them inside the design (sign-off's bench may not), and the
slot on edge 2 of a receive reset turned out to be written but never read, which the documents
now say. Four bad designs (``tests/cases/bench_*``) each fail their run.

The sweep takes 2,409 cases (4,818 rows over both channels) of nine kinds and passes every kind
with no listed miss in 28 s at -j 8 in the release run. The third Murphi model, ``mcrs_tx_loads``, checks the lead
rule, the jump, the per-channel end and resume, the release rule and the skip at burst level
(7,061,197 states) and finds each of its seven replayed faults, among them the two close loads
that the interface now keeps 16 core cycles apart.

Coverage in run 12 is 99.62% of lines and 99.56% of branches (96.9% and 95.2% by the twelve
runs of ``design.json`` alone), and every drawn mutant is caught (100% of all and of control
mutants). A first draw on the RTL before the last bench commit left three survivors: a skip
over two burst ends in one group, a skip that stops at every slot, and a begun start lost
before the buffer's report. Each got a case in ``forward_skip_stacked`` or
``forward_skip_tail`` that fails with the mutant applied and passes without it.

Layout rounds
-------------

Each round was judged at the flow's report, and rounds 2, 3, 7, 8 and 10 also by ``signoff run
--only slack,electrical`` in a folder of its own. Sign-off read setup 5 to 16 ps better than the
flow's final report at the slow corner, and hold about 3 ps worse at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 8 34 58

   * - Round
     - Change
     - Result
   * - 1
     - first 2.0 buffer with the 1.2 allocator, trial only
     - 56.34% at the floorplan, flow setup +57.3 ps, global route overflow 4, no router
       violation; taken as the sign that the block still routes
   * - 2
     - integrated RTL without the start queue
     - 56.77%; sign-off setup +55.2 ps (``u_rx_elastic0.read_data[53]`` into
       ``u_regs.rx_counts[4][31]``), hold +2.4 ps on ``scan_in[9]`` in shift at FF
   * - 3
     - four scan input buffers in place of three
     - setup +85.1 ps (``u_tx_alloc.phase`` into ``open[1]``), hold +1.8 ps on
       ``grant_llid[6]`` into ``u_grant_queue.taken_llid[6]`` at FF
   * - 4
     - hold margin of 20 ps for the repair after global route
     - 10,908 hold buffers, and the flow's hold still 7.7 ps: dropped
   * - 5
     - port hold margin of 70 ps after the clock tree
     - the same 207 input nets delayed as at 45 ps, since the flow saw ``grant_llid[6]`` far
       over 70 ps there: dropped
   * - 6
     - hold repair after detailed routing on the extracted wires (``flow/route_hold.tcl``)
     - 29 buffers and 58 rerouted nets; the flow's hold +9.3 ps at the finish
   * - 7
     - release RTL with the start queue
     - 58.91%; sign-off setup +39.6 ps (``u_rx_elastic0.read_data[44]`` into
       ``u_regs.rx_counts[2][24]``), hold +6.6 ps; one scan hop at 323.6 ps of slew
   * - 8
     - setup margin 40 ps and slew margin 10% in the flow
     - setup +89.7 ps, hold +7.4 ps; the wire from ``scan_in[11]``'s fourth buffer to
       ``u_rx0_reset_sync.stage[0]`` at 323.7 ps of slew
   * - 9
     - a BUFx4f as the last scan input buffer
     - sign-off's timing and electrical checks passed in a first release run, but the
       project's abstract check found 77 of the 670 pins moved from release 1.0's, by up to
       0.96 um: the register port's pins on the west edge
   * - 10
     - the register port's pins on release 1.0's span
     - every pin equal to 1.0's; sign-off setup +86.8 ps, hold +8.6 ps; the release layout
       (run 12 below)

Round 2's hold miss was a scan input whose three kept buffers no longer covered the tester's
zero minimum delay, and round 3's an input port register whose leaf took 45 fF and clocked it
27 ps late, which the repair after global route saw 10 ps over but detailed routing and
sign-off's extraction took back. Round 7's setup loss came with 4,077 more cells: the receive
counters of ``u_regs`` were placed further from the receive elastic FIFOs, and the flow had
repaired setup to 0 ps only. The slew misses were scan hops from the kept scan input buffers,
which the flow's repair may not touch. Round 9's pins had followed the register port's strip,
whose lower end sits on the receive elastic FIFO's fence, and that fence grows and shrinks with
the synthesized area; the pins now keep the span of 1.0 (48.94 to 62.266 um) whatever the
strip.

Sign-off
--------

Run 12 is one call of ``make signoff`` on a clean checkout of ``af29472`` into an empty build
folder. It took 65 minutes.

.. code-block:: text

   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_tx_gbps=50 bench_rx_gbps=50 bench_zero_skew_latency_ns=15.381 synth_cells=47457
     cell_area_um2=9725.6 wire_length_um=4.1017e+05 power_mw=51.514 setup_slack_ns=0.086758
     hold_slack_ns=0.008553 timed_endpoints=60335 exceptions=37 excepted_endpoints=2046
   bench runs: 33 of 33 passed, 0 listed misses
   sweep: 4818 rows in build/synth/sweep/summary.csv, 28 s
   sweep: PASS
   PASS  670 pins of build/handoff/lef/mcrs.lef equal those of signoff/abstract_pins_1_0.txt
   Model check: 68 figures compared, 52 untimed on both sides, 0 over 5 ps, 4 listed in signoff/pending
   make signoff: 0 of 12 steps failed

Three earlier release runs were stopped before their end. The one on ``c4df725`` was stopped
when CI on the same commit failed the floorplan check on the starting utilization, which
``81bd5e9`` makes a listed item of ``utilization_plan``. The one on ``81bd5e9`` was stopped when
the abstract check on the same layout in another build found the register port's pins moved
(round 9). The one on ``aec396e`` was stopped when the model check in another build found
``scan_in[10]``'s setup 20 ps apart, which ``af29472`` lists. CI (``make check``) passed on a
clean checkout of ``af29472`` with 8 passed and 0 failed in 32 minutes, with the release run on
the same machine.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Path
     - Run 07 (1.0)
     - Run 11 (1.2)
     - Run 12 (2.0)
   * - worst setup, func at SS
     - +77.3 ps, grant queue into the position facts
     - +18.3 ps, ``u_grant_queue.read_pointer[0][1]`` into ``facts[0][40]``
     - +86.8 ps, ``u_tx_cdc0.u_read_sync.q[3]`` into ``u_tx_cdc0.write_full``
   * - next worst setup, func at SS
     -
     -
     - +94.0 ps, ``u_rx_elastic1.read_data[54]`` into ``u_rx_header_check1.expected[19]``
   * - worst setup, shift at SS
     - +290.3 ps
     - +290.6 ps
     - +352.8 ps
   * - worst hold at SS / FF
     - +19.1 / +6.6 ps
     - +19.2 / +5.8 ps
     - +24.3 / +8.6 ps, scan hop ``u_rx_elastic1.g_entry[8].value[30]`` to ``value[72]`` at FF

The worst setup path of 2.0 is the full flag of the channel 0 crossing FIFO: the synchronized
Gray read pointer, converted to binary through a chain of XOR gates, against the write
pointer. The 2.0 FIFO forms its next full flag and fill for both outcomes of a write, so the
compare sits ahead of the write enable's select. The allocator's facts and deadlines, the
worst paths of 1.0 to 1.2, now stand above +94 ps. The worst hold path is a scan hop inside an
elastic FIFO entry of channel 1, at +8.6 ps after the hold repair that follows detailed
routing (42 buffers, 83 rerouted nets in the release layout).

.. code-block:: text

   Startpoint: u_tx_cdc0.u_read_sync.q[3]$_DFF_P_
   Endpoint: u_tx_cdc0.write_full$_SDFF_PP1_
     0.3427 ^ u_tx_cdc0.u_read_sync.q[3]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     ...   Gray to binary and the compare with the write pointer ...
     0.9578 v _076805_/Y (OA211x2_ASAP7_75t_L)
     0.0868   slack (MET)

Clocks, scan and own checks
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Clock
     - core
     - tx
     - rx0
     - rx1
     - reg
   * - registers, run 12
     - 11,685
     - 212
     - 1,806
     - 1,806
     - 83
   * - insertion, run 12
     - 242.1 ps
     - 134.6 ps
     - 157.4 ps
     - 176.0 ps
     - 67.3 ps
   * - skew, run 12
     - 34.6 ps
     - 4.6 ps
     - 15.9 ps
     - 11.9 ps
     - 1.1 ps
   * - insertion / skew, run 11
     - 245.0 / 33.7 ps
     - 169.7 / 4.7 ps
     - 190.7 / 21.1 ps
     - 179.3 / 11.7 ps
     - 68.5 / 1.6 ps

The worst Gray bus delay is 182.2 ps (``rx_elastic1`` write) and the worst bit spread 61.3 ps
(``tx_cdc1`` read), against 1 ns and 150 ps; each bus lies within 20 um of its first stage
(worst 10.3 um). Every port register stands within 30 um of its pin (worst 24.5 um). The SLVT
share is 6.51% of 54,385 placed standard cells. The static IR drop is 0.157% (1.098 mV) at
51.5 mW, against 0.147% at 47.9 mW in 1.2. The 16 chains hold 15,584 scan flops, the longest
1,237 (chain 1), and each returns its pattern. The timing models lie within 2.4 ps of the flat
block for every port group but two, both listed: the reset bound (172.9 ps at SS and 107.5 ps
at FF looser on the model, 799.5 ps to spare on the flat block at SS) and ``scan_in[10]`` in
shift (19.8 ps at SS and 10.8 ps at FF tighter on the model).

.. code-block:: text

   Clock report: PASS
   PASS  every one of 16 chains returned its pattern
   PASS  all 6 control outputs unknown at the start, known in reset and after its release
   MISS  utilization 58.91% (plan 53%, allowed 52.70% to 53.10%), listed as utilization_plan
   PASS  SLVT share 6.51% of 54385 placed standard cells (limit 35%)
   Floorplan check (floorplan): 59 checks, 0 failed, 1 listed in signoff/pending
   Floorplan check (place): 119 checks, 0 failed, 0 listed in signoff/pending

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.0 (run 07)
     - Release 1.2 (run 11)
     - Release 2.0 (run 12)
   * - bench runs / listed misses
     - 12 / 0
     - 25 / 1
     - 33 / 0
   * - sweep kinds that fail
     - not run
     - begun_forward, low_forward (listed)
     - none of nine
   * - cells from synthesis / placed with taps
     - 36,956 / 43,083
     - 37,799 (RTL, folded) / 44,083
     - 47,465 / 54,385
   * - utilization at the floorplan
     - 52.27%
     - 52.27%
     - 58.91%
   * - setup func SS / hold FF
     - +77.3 / +6.6 ps
     - +18.3 / +5.8 ps
     - +86.8 / +8.6 ps
   * - power / IR drop
     - 47.7 mW / 0.148%
     - 47.9 mW / 0.147%
     - 51.5 mW / 0.157%
   * - SLVT share
     - 6.10%
     - 6.92%
     - 6.51%
   * - longest scan chain
     - 977 flops
     - 1,022 flops
     - 1,237 flops

Picture
-------

``doc/images/mcrs_2_0_routed.png`` is the routed layout of run 12, drawn by the flow's picture
step (``make final``) and reduced by ``make doc-picture``. The macros, pins and power straps
stand where they stood in 1.0.

Not done or unchecked
---------------------

- The register port decides from the previous edge's sample, so a host that drops ``reg_req``
  first on the edge at which ``reg_ack`` rises has its access completed and acknowledged as a
  normal one. The interface guide bars a new request while ``reg_ack`` is high. An access
  dropped while the core is in reset was not simulated.
- The release rule cannot see the transmit clock's phase, so a released header lands within
  about one position of its slot (traced from -1.2 to +1.1 slots).
- A channel's queue holds sixteen burst starts. Bursts beyond the sixteenth waiting take the
  slow path, which reads each start header at the head. The grant queue's four grants a
  channel keep the number of waiting bursts near that, but no run measures a skip over more.
- The Murphi model leaves out the buffer's start reports and the repeated end and resume
  behind a released burst, which only the bench checks. The model's close-loads replay is
  answered by the interface rule of 16 core cycles between loads; the RTL was not run with
  closer loads.
- ``forward_tail_bound`` allows the bench's slot tolerance of two positions and one for the
  position's fraction on top of the bound of f slots.
- The forward-load bounds in the specification's table assume a skip of five entries a cycle,
  below what the buffer now does; they were not derived again for the final release rule.
- The shift-mode timing model reads ``scan_in[10]`` 20.3 ps tighter than the flat block
  (listed). The pin reaches its first buffer through a 38 fF wire, since the scan input
  buffers follow the chain's first flop in placement; keeping them at the pin was not tried.
- The utilization at the floorplan is 58.91%, above the plan and above the 53.5 to 54.5%
  estimated for 2.0 (listed). The outline is the locked die area.
