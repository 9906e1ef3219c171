Forward-load ECO, release 2.2
=============================

Release 2.1 (``d62b2b1``, run 13) signed off with four listed misses that it kept from 2.0: forward
loads of 567 and 597 positions failed the sweep kinds begun_forward, waiting_forward,
stacked_forward and many_forward. The specification allows forward loads of 1 to 2\ :sup:`19` - 1.
Release 2.2 traces the fault, fixes it in the RTL and brings the fix into the routed 2.1 database as
a functional ECO at level ``mcrs_forward_load``. ``rtl/``, ``tb/``, ``flow/`` and ``constraints/``
stay as at ``d62b2b1``, so ``make`` still rebuilds 2.1, and the ECO lives in ``eco/forward_load/``.

Trace and cause
---------------

The allocator was traced with a bind monitor on ``u_tx_alloc`` (outside the repository) in the
failing run begun_forward 567 on release 2.1. The grant of both channels starts at 15242 and has 500
slots, so its last slot is 15741. The load takes the position from 15142 to 15709:

.. code-block:: text

   pos=15142 ph=0 walk=15365 lead=223  out=0   building 15365
   pos=15709 ph=0 walk=15366 lead=-343 out=1   channel 0 ends its burst, walk jumps to 15709 + 32
   pos=15710 ph=1 walk=15741 lead=31   out=1   channel 1 ends its burst
   pos=15710 ph=0 walk=15741 lead=31   out=1   15741 covered and last, but the walk jumps again
   pos=15711 ph=0 walk=15742 lead=31   out=1   15742 passed: the grant is popped, nothing sent

The jump lands on the new position plus ``MIN_AHEAD``, 15741, exactly where the specification puts
the landing. But the position steps at the edge that takes the jump, so the walk's lead reads 31.
The allocator reads a lead below 32 as a new forward load and jumps again by one, so it never builds
the landing slot. In the other three runs the landing is also the grant's last slot (waiting_forward
567: a 1,200-slot grant ending at 15741; stacked_forward and many_forward 597: a 500-slot grant
ending at the load position plus 629). In waiting_forward the header that the allocator should have
built there is one the buffer discards, because the released burst still holds the line, so the
missing header shows as a ``TX_DISCARDSn`` that did not rise.

A load lands with its step already added, and the transmit timer steps the position again exactly
two core edges later. The jump is taken one or two edges after the load, as the allocator's phase
falls. Taken one edge after, it is taken before that step and lands with a lead of 31 (the trace
above). Taken two edges after, it adds ``MIN_AHEAD`` to the stepped position and lands one position
later, with a lead of 32. The bench's fixed start gives begun_forward, waiting_forward,
stacked_forward and many_forward the first timing and low_forward the second. The added landing
runs found the second case as its own failure: low_forward 1161, a 1,200-slot burst whose last slot
is the landing, fails on 2.1 as the others do.

The class of the fault is a landing on the grant's last slot. A landing earlier in the grant loses
its landing slot to the second jump and opens one position later, which the specification allows.
A landing past the grant's end has nothing of the grant left to send. Only the last slot has no
later slot to open at. A probe of every size from 1 to 2,400 on 2.1 (slices of 100 sizes) found one
failing size in each kind that it finished: begun_forward 567, waiting_forward 567, low_forward
1161 and stacked_forward 597. begun_back, low_back and waiting_back passed at every size,
stacked_forward was run from 1 to 1,400 and many_forward not at all before the probe was stopped.

Side of the fix
---------------

The specification bounds a begun grant after a jump to open at the landing or one position later,
and says that each ended grant goes on with a header at the first slot the walk reaches. In the
first case the walk reached the landing and did not build it, so the RTL broke the rule, and the
model, which expects the grant to open at 15741, is right. In the second case the walk never
reached the landing. There the jump rule (the transmit position plus ``MIN_AHEAD``) and the bound
(the landing or one later, for a grant that has no slot one later) disagree, and the specification
was silent on which decides. The rule was written first (*Time loads* in the specification, review
row E6): the jump adds ``MIN_AHEAD`` to the transmit position before its last step, so both timings
land on the new position plus ``MIN_AHEAD``. The model already expected the header there. The
testbench is unchanged and ``tb/`` stays locked: no run's stimulus or check was touched.

The RTL change (``eco/forward_load/rtl.patch``, 29 lines added and 2 changed in ``mcrs_tx_alloc``):

- ``landed`` is set by a jump and kept while the walk's lead is exactly ``MIN_AHEAD`` - 1. While it
  is set, that lead does not set ``behind``, so the walk builds the landing. The window of the
  channels' own burst ends (``end_due``) is unchanged.
- ``stepped`` holds the transmit timer's ``advance`` of the last edge, and a jump lands on
  ``position + MIN_AHEAD - stepped``.

New runs
--------

``eco/forward_load/runs.txt`` holds 25 runs of the bench's load sweep, one size a run, that put
the landing at the grant's last slot, at the two slots before it and at the two positions past
it, for begun_forward, waiting_forward, stacked_forward, many_forward and low_forward. Each case
covers both channels. The back kinds are left out: a load back makes the walk jump only when its
lead reads 2\ :sup:`19` - 224 or more, and every queued grant then reads as passed, far from the
landing. The four runs of 567 and 597 moved there from ``tests/bench/runs.txt`` with their
stimulus and checks unchanged, and their four rows left ``signoff/pending``.

``make forward-load-bench-cases`` runs the 25 on release 2.1. The five at the last slot fail
there with the expected messages (``eco/forward_load/fails_on_2_1.txt``), and the other twenty
pass: a landing one or two slots before the end opens one slot late, which the bounds allow, and
a landing past the end has nothing of the grant to send. All 25 pass on the patched copy, and
they run in the bench of ``signoff/mcrs_forward_load.toml``, so that its coverage and mutant
steps see them. They check at the ports. Every case of the first four kinds takes its jump
before the position's step and every case of low_forward after it, as the bench's fixed start
sets. No kind is run with both timings.

Gate-level patch
----------------

The patch (``eco/forward_load/eco_forward_load.sv``) reads the 2.1 netlist's own pins: the QN
pins of the walk, the transmit position, the fraction and the phase, the D pins of ``behind``,
``ending`` and the walk, and the core reset. It drives the D pins of ``behind`` and of the 20 walk
flops. Synthesis of the patch gives 175 gates and the two flops. Each of the 40 position and walk
inputs reaches it through a BUFx4f at its register (below), so the ECO adds 217 cells and moves 21
register pins. No clock-gate enable changes: ``behind``, ``walk`` and both new flops are on the
free-running core clock. The two flops are SDFHx1 scan flops, hung on the core leaf of the
allocator's header request registers and stitched into chain 5 ahead of
``u_tx_alloc.header_request_position[5]``, with their reset in the D logic.

``eco/forward_load/splice_netlist.py`` splices the patch into 2.1's synthesized netlist, as files.synth of
the ECO's configuration, and sign-off's equivalence check proves it against the patched RTL.
``eco/forward_load/eco_patch.tcl`` places the new cells beside the pins they reach with every
other cell locked, takes fill out only around them, and reroutes the touched nets incrementally.

ECO rounds
----------

Whole-design timing after each round comes from sign-off's own frozen and slack groups on its
extracted parasitics (``make forward-load-trial``), in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 16 18

   * - Round
     - Setup, func SS
     - Hold, worst (FF)
     - Cells added
     - Nets rerouted
   * - release 2.1 (run 13)
     - +86.6 ps
     - +5.97 ps (shift)
     - 0
     - 0
   * - trial 1: patch read straight from the registers' nets
     - +76.5 ps
     - +7.1 ps
     - 179
     - not kept
   * - trial 2: position and walk inputs through a buffer at each register
     - +86.6 ps
     - +5.96 ps (shift)
     - 217
     - 342
   * - repair round (margins 80 ps setup, 6 ps hold)
     - nothing below the margins, no cell added
     -
     -
     -

Trial 1 took three paths below 2.1's worst. Two went from the transmit position's registers into
the transmit buffers' ``held_flags`` (position[1] to ``u_tx_buffer1.held_flags[0]``: +76.5 ps,
below the +77.3 ps floor), because the patch's loads and wires sat on the registers' own nets.
The third was new, from position[6] through the patch's adder to ``walk[19]`` (+79.2 ps). Timing
the worst path through each input register on 2.1 and on trial 1 showed the position registers
losing up to 96 ps (position[6], 174.2 to 78.5 ps) and the walk's up to 45 ps. Trial 2 reads all
40 through a buffer at the register and synthesizes the patch against inputs that arrive 100 ps
later. Its whole-design setup is 2.1's +86.6 ps on the same receive merge path, and its hold is
2.1's shift-mode scan path at +5.96 ps. The ECO stands: the trial round meets both floors with
217 cells, far below the bound of about 1,000.

The router's hold repair pads every end that meets hold narrowly, not only ends that miss. The
first repair round added 356 hold buffers to a design that met both margins, so the repair round
now calls it only where an end misses its margin, and added nothing. The goals of the
configuration (at most 300 cells added and 480 nets rerouted, no 2.1 cell removed, resized or
moved) were set from trial 2 with about 40% for the repair round.

Sweep
-----

``make forward-load-sweep`` runs the range plan on the patched copy: every size from 1 to 2,400 of
the eight sized kinds (the sweep's longest grant is the 2,000-slot burst of the sequence kind; the
sized kinds' grants reach 1,200 slots), every power of two from 2\ :sup:`12` to 2\ :sup:`18` with its
neighbours by 1 and 2, 2\ :sup:`19` - 2 and 2\ :sup:`19` - 1, and the nine sequences. That is 19,505
cases and 39,010 rows, in 510 s with eight slices side by side in run 14. Every size from 1 to 2,400
passes in every kind, as do 2\ :sup:`12` to 2\ :sup:`17` and their neighbours. 35 sizes fail and are
listed by kind and size in ``signoff/pending``:

- sizes 262,142 to 262,146, 524,286 and 524,287 of waiting_back, waiting_forward, low_forward and
  begun_back, and 262,142 to 262,146 of low_back: "the transmit position never reached N". The
  testbench's wait for the position gives up after 400 us of simulated time (about 156,000
  positions), and these loads need the position to run farther. It is a limit of the locked
  testbench. waiting_back 262,144 fails the same way on release 2.1.
- low_back 524,286 and 524,287: "pcs_tx0 burst after the split at 15438 opened at position
  -508578, expected 15441". A load back this close to 2\ :sup:`19` carries the queued burst 2\ :sup:`19`
  or more behind, and by the specification acts as a forward load, while the bench expects the
  burst where a load back puts it. This was not traced, so whether the design or the testbench is
  at fault is open.

begun_forward, stacked_forward and many_forward pass at every size, 2\ :sup:`19` - 1 included. The
short plan (``make sweep``, sizes 1 to 300 on release 2.1) passes its 2,409 cases, and leaves the
35 rows to the range plan. The sweep's own bad case (``tests/cases/sweep_pending_wrong``) lists
begun_forward 566, which passes on 2.1, and leaves out 567, which fails there, and the sweep
reports both.

``make signoff`` keeps the range sweep's slice logs and its table of every case in
``build/eco/forward_load/sweep/``. The probe of 1 to 2,400 on 2.1 ran outside it, and its logs are
not kept.

Sign-off
--------

Run 14 is one call of ``make signoff`` on a clean checkout of ``7228a40`` beside the shared lock,
into an empty build folder. It took 164 minutes and ended with ``make signoff: 0 of 27
steps failed``. It rebuilt release 2.1 from ``rtl/``, whose routed DEF matched run 13's digest,
ran the ECO's rounds on it, and then ran both sign-off configurations, every bench run, both
sweeps, the project's own checks on both layouts and the hand-off views of both, with the bad
input of each project check.

.. code-block:: text

   # release 2.1, signoff/mcrs.toml
   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   # release 2.2, signoff/mcrs_forward_load.toml
   PASS  frozen       7 of 7 items passed, 548 s
   PASS  equiv        6 of 6 items passed, 549 s
   PASS  slack        36 of 36 items passed, 681 s
   PASS  rtl          6 of 6 items passed, 854 s
   PASS  mutants      2 of 2 items passed, 3711 s
   PASS  goals        10 of 10 items passed, 0 s
   figures: synth_cells=42123 power_mw=42.202 setup_slack_ns=0.086625 hold_slack_ns=0.005964 ...
   SIGNOFF PASS mcrs_forward_load: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off of 2.1 repeats run 13's figures to the last digit (setup +86.625 ps, hold +5.966 ps,
42.175 mW). Its mutant step proved mutant 5 (the merge's idle count reset) equivalent, where run
13's draw held mutant 4 of the same line as a survivor, so it reports 30 of 30 and 18 of 20; the
survivors are 93 and 100 of the transmit buffers, which the locked bench does not reach.

The configuration of the release run (``7228a40``) ran the locked bench and the 25 landing runs.
Its mutant step left mutants 29, 93 and 100 (29 of 30, 18 of 20). 93 and 100 are caught by
``tests/bench``'s directed cases discard_lone_header and discard_group_ends. No run caught 29: it
writes channel 1's lost start into channel 0's flag, which only shows when channel 0 is sending a
released burst while channel 1's start is passed, a case that no run had. A new directed case,
passed_beside_released (six rounds, forward loads of 70, 120 and 180 with either channel passing),
fails on mutant 29 ("pcs_tx0 sent 595 of the 800 slots of its released burst") and passes on the
patched copy and on 2.1, and ``tests/cases/bench_tx_lost_start_crossed`` carries the mutant's
change as a bad design. The three directed cases check at the ports, so ``74526dc`` added them to
the 2.2 configuration's bench. A sign-off of that configuration on the same layout then failed its
coverage step: in the sign-off command's Verilator build, discard_lone_header fails in round 0
("TX_DISCARDS1 rose by 0, expected 2; pcs_tx1 sent 0 of the 247 slots"), where the simulator
passes it. The cause was not found in this release, so ``9457e3a`` takes the cases back out, the
configuration is again that of the release run, and the sign-off step records 29, 93 and 100 as
survivors (29 of 30 and 18 of 20, against 85% and 70%). The cases stay in ``tests/bench`` and run
in ``make bench-all`` and CI.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Path
     - Run 07 (1.0)
     - Run 13 (2.1)
     - Run 14 (2.2)
   * - worst setup, func at SS
     - +77.3 ps, grant queue into the position facts
     - +86.6 ps, ``u_rx_merge.g_channel[0].held_position[3]`` into
       ``u_rx_merge.mac_rx_data[16]``
     - +86.6 ps, the same path
   * - worst setup, shift at SS
     - +290.3 ps
     - +388.2 ps
     - +388.2 ps
   * - worst hold, func at FF
     - +6.6 ps
     - +7.3 ps, scan hop ``u_tx_cdc1.g_entry[16].stored[29]`` to ``stored[35]``
     - +7.3 ps, the same hop
   * - worst hold, shift at FF
     - not given
     - +5.966 ps, ``scan_in[9]`` into ``u_rx_elastic1.read_index[4]``
     - +5.964 ps, the same path

The ECO leaves every worst path of the table as it was, to 0.002 ps. It does make paths worse that
start at the registers the patch reads, because each now drives one more buffer and some end in the
patch. Timed through each of those registers on 2.1 and on 2.2 with sign-off's SS parasitics
(OpenSTA in the router, the worst path through each register's QN pin):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - Through
     - 2.1
     - 2.2
     - Worst path in 2.2, and why it moved
   * - ``u_tx_timer.position[0]``
     - +102.0 ps
     - +94.3 ps
     - into ``u_tx_alloc.end_due[1]``; the buffer's load on the register
   * - ``u_tx_alloc.behind`` (D)
     - +145.3 ps
     - +98.1 ps
     - the lead compare and the AND of the patch now stand in front of ``behind``
   * - ``u_tx_timer.position[1]``
     - +111.0 ps
     - +100.3 ps
     - into ``u_tx_buffer1.held_flags[0]``; the buffer's load
   * - ``u_tx_timer.position[6]``
     - +174.2 ps
     - +106.8 ps
     - into ``u_tx_alloc.walk[19]`` through the patch's adder and the jump's multiplexer
   * - ``u_tx_alloc.walk[3]``
     - +133.1 ps
     - +112.9 ps
     - into ``u_tx_alloc.end_due[1]``; the buffer's load

Every other register that the patch reads keeps more than +117 ps. All stay above the design's
worst +86.6 ps, so the ECO sets no new worst path. Hold at FF moves by 2 fs on the shift-mode
scan input path, which the ECO does not touch, and hold at SS rises from +24.3 to +27.1 ps in
shift.

Clocks and Gray buses
---------------------

``make forward-load-clock-report`` on the routed 2.2 database, slow corner, sign-off's parasitics:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Insertion, 2.1
     - Insertion, 2.2
     - Skew, 2.1
     - Skew, 2.2
   * - ``clk_core``
     - 269.2 ps
     - 269.2 ps
     - 41.5 ps
     - 41.4 ps
   * - ``clk_tx``
     - 132.3 ps
     - 132.3 ps
     - 4.2 ps
     - 4.2 ps
   * - ``clk_rx0``
     - 182.7 ps
     - 182.7 ps
     - 15.9 ps
     - 15.9 ps
   * - ``clk_rx1``
     - 177.6 ps
     - 177.6 ps
     - 17.6 ps
     - 17.6 ps
   * - ``clk_reg``
     - 67.6 ps
     - 67.6 ps
     - 2.4 ps
     - 2.4 ps

The eight Gray buses keep their delays and spreads to the tenth of a picosecond: worst delay
153.5 ps (``rx_elastic0_write``) and worst spread 44.1 ps (``rx_elastic0_read``), against 1 ns and
150 ps. The two new flops sit on the leaf ``clknet_leaf_179_clk_core_trunk2900``, whose other
sinks are the allocator's header request registers. No port register moved, so the worst port
distance stays 24.9 um. The 16 chains shift, 15,586 flops with chain 5 two flops longer (1,133),
and the four-state reset check reads all 32 registers known after reset. SLVT cells are 3.75% of
48,900 placed cells (the patch's gates were synthesized with SLVT where they set its speed).

Power
-----

Power at the sign-off workload is 42.202 mW against 2.1's 42.175 mW, and the static IR drop is
0.147% (1.026 mV), the same as 2.1's to the microvolt. The patch adds 0.027 mW.

Receive merge growth in 2.1
---------------------------

Run 13's breakdown gives ``u_rx_merge`` 1,526 synthesized cells in 2.0 and 3,709 in 2.1, while the
cells shared between units fall from 2,309 to 1,764. Run 13 put this down to the generate blocks and
to cells moving out of "shared". Neither holds. The breakdown places a flop, clock gate or macro by
its instance name and every other cell by a backward walk from the data and enable pins. Both
releases have 481 merge flops, 2.1 adds four clock gates, and the renames of 23d1451 keep the
``u_rx_merge.`` prefix (that commit synthesizes to the same 41,914 cells before and after). The
shared cells that the merge's walk reaches fall only from 797 to 711, so at most 86 cells could
have moved in.

The growth is real logic in front of two output registers whose RTL did not change. In 2.0 every
bit of ``mac_rx_data`` and ``mac_rx_llid`` is a flop with an enable and 4 cells of its own, and the
delivery select is built once. In 2.1 both lose the enable in synthesis, and each of their 80 bits
has 30 to 38 cells of its own, a copy of part of the delivery decision and the hold path. Logic that
only ``mac_rx_data`` reaches grows by 2,084 cells and logic that only ``mac_rx_llid`` reaches by
538, while the rest of the merge falls by 452 cells, mostly the hold multiplexers of the head and
header registers, which now load on their own gated clocks. The copies survive layout (3,900
placed merge cells against 1,647 in 2.0).

Trial syntheses separate the causes. The synthesis script builds choices whose arms agree as gates,
so that a four-state run of the netlist knows after reset what the RTL knows. That step builds the
design a second time. Without it the 2.1 merge has 1,173 cells, 347 fewer than 2.0's, because the
gated registers need no hold multiplexers. The 2.1 design with the 2.0 merge RTL gives 1,467. So
the second build costs the 2.1 design 3,065 cells, 2,536 of them in the merge, and only when the
2.1 merge RTL meets it. Which choices the second build turns into gates there was not traced, and a
netlist synthesized without it was not put through the four-state reset check, gate simulation or
equivalence (its synthesis warns of unknown values on ``pcs_tx0_ctrl`` and nine more outputs from
power-up). The design was not changed for it.

Multiple drivers on the transmit header lanes
---------------------------------------------

Verilator's lint (5.046, ``--lint-only -Wall`` on the design's files with the bench's cell and SRAM
models) gives seven MULTIDRIVEN warnings on the 2.1 RTL and none on 2.0's. Four are the transmit
header's lane outputs, for example::

   %Warning-MULTIDRIVEN: rtl/mcrs.sv:107:21: Signal has multiple driving blocks with different
   clocking: 'mcrs.header_index'

with ``header_word``, ``header_burst_start`` and ``header_burst_end`` alike. The other three are the
transmit buffer's ``written_lap``, ``header_mark`` and ``end_mark``, one gate per group of eight
entries. Each lane of the ``g_lane`` loop writes its own slice of one packed output from its own
``always_ff`` on its own gated clock. Verilator checks drivers per variable, not per bit, so two
processes on different clocks that write one variable are reported even when their bits differ.
``header_valid``, written the same way but from the free-running clock in both lanes, is not
reported. A two-lane module reproduces the warning with a clock per lane and not with one clock.

No bit has two drivers. Both 2.1 netlists hold exactly one flop for each of the 150 output bits,
lane 0's bits clocked through ``g_lane[0].u_gate`` and lane 1's through ``g_lane[1].u_gate``.
Sign-off's Verilator build of the bench prints the same warnings and its runs pass, gate simulation
passes, and the rtl and equivalence checks prove the clocks, edges and next states of all 15,584
registers. Declaring each lane's registers inside the generate block, as 23d1451 did for the
unpacked arrays, removes the four header warnings in the two-lane module. The design was not changed
for it.

Open and not done
-----------------

- 35 sweep sizes stay listed (above). 33 are beyond the locked testbench's wait for the
  position, and two loads back near 2\ :sup:`19` over a low-lead burst are untraced.
- Each landing kind runs with one timing of the jump against the position's step, as the bench's
  fixed start sets: the first four kinds before it, low_forward after it. No run covers the
  other timing of each kind.
- The directed cases of ``tests/bench`` fail in the sign-off command's Verilator build
  (discard_lone_header, round 0) and pass in the simulator; the cause was not found, and
  mutants 29, 93 and 100 stay survivors of the sign-off step.
- The probe of 1 to 2,400 on 2.1 did not finish stacked_forward (1 to 1,400 run) or
  many_forward (not run).
- CI ran on a later commit than the release run (``9457e3a``: 10 passed, 0 failed in 15 minutes, with the ECO's bench, 62 runs, and its runs on 2.1 in the layout chain), with the directed case
  passed_beside_released and its bad design, which the release run did not have.

Picture
-------

``doc/images/mcrs_2_2_routed.png`` is the routed layout of run 14, drawn by
``eco/forward_load/picture.py`` from its GDS with the ECO's new cells marked in red, and reduced by
``make doc-picture``. The new cells stand in one cluster beside the allocator's registers in the
upper middle of the block, with a few input buffers at the position and walk registers below it.
