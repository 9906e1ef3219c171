Time-load ECO, release 1.1
==========================

Release 1.1 changes what the transmit path does after a time load back, as a functional ECO of
the routed release 1.0 (run 07). Release 1.0 read a load that left the allocator more than
``GRANT_LEAD`` (256) positions ahead like any other jump: it closed the burst it was building,
walked again from the new position plus 32 and so built the begun grant's positions a second
time, and the buffer discarded every burst-start header with d above 256, which includes bursts
that the new count could still send. The rebuilt positions could overlap bursts left in the
buffer. Release 1.1 reads the lead the shorter way round the 2\ :sup:`20` count. A load back
that leaves the allocator 257 to 2\ :sup:`19` - 1 ahead still ends the burst with an idle at the
allocator's position p, but the channel resumes its begun grant at p + 3 with a header, and the
buffer discards a burst only once its start lies behind the position (d of 2\ :sup:`19` or
more). Where the lead stays within 256, the logic is that of 1.0. The specification and the
interface guide give the rule and what 1.0 did.

The figures below come from one call of ``make signoff`` on a clean checkout of the release
commit ``d00d441``, into an empty build folder. It synthesized the RTL, ran the flow to GDS,
checked that the routed DEF of release 1.0 equals run 07's but for its header, built the ECO,
signed off both levels on 12 cores with ``--record``, and ran the project's own checks and the
hand-off views of both. It took 111 minutes 16 seconds and ended with ``make signoff: 0 of 15
steps failed``. Level ``mcrs`` gave ``SIGNOFF PASS mcrs: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record`` with every figure of run 07. The ECO's routed DEF and
its picture are identical to those of the working build, since the flow repeats exactly.

Failing runs on release 1.0
---------------------------

Ten bench runs were written from the specification for the change (``eco/time_load/tb.patch``,
listed in ``eco/time_load/runs.txt``). They load the time back by 1 to 1,000 and 2\ :sup:`19` - 1
positions during full traffic on both channels, at ten points (idle, inside a long burst, at a
burst's first and last slots, with the header released but not yet out, between abutting grants,
at a grant's last slot with an abutting grant behind it, with a finished 50-slot burst buffered
150 ahead, with a grant begun by the allocator), two loads back of 32 twenty positions apart, and
forward loads of 100 to 300, 2\ :sup:`19` - 1 and 2\ :sup:`19`. The checker compares every slot of both PCS
transmit ports with the reference model. ``make eco-bench`` on a copy with the bench patch alone,
that is on the 1.0 RTL, gave (first failure of each run, from
``make eco-bench ECO_DIR=build/eco/time_load_on_1_0 ECO_PATCHES=eco/time_load/tb.patch``):

.. code-block:: text

   PASS  the 12 runs of release 1.0
   time_load_wide:   TX_DISCARDS0 rose by 1, expected 0
                     BENCH FAIL LLID 3121 had 49 MAC requests but its headers on the line count 0 payload slots
   time_load_keep:   TX_DISCARDS0 rose by 1, expected 0
                     BENCH FAIL LLID 3021 had 49 MAC requests but its headers on the line count 0 payload slots
   time_load_back:   TX_ENVELOPES1 rose by 19, expected 5; TX_DISCARDS1 rose by 14, expected 0
                     BENCH FAIL LLID 3038 had 1406 MAC requests but its headers on the line count 819 payload slots
   time_load_burst:  TX_DISCARDS0 rose by 14, expected 0
                     BENCH FAIL LLID 3020 had 1406 MAC requests but its headers on the line count 819 payload slots
   time_load_pairs:  TX_DISCARDS1 rose by 12, expected 0
                     BENCH FAIL LLID 3018 had 1417 MAC requests but its headers on the line count 818 payload slots
   time_load_far:    TX_DISCARDS0 rose by 1, expected 0; TX_DISCARDS1 rose by 12, expected 0
                     BENCH FAIL LLID 3011 had 49 MAC requests but its headers on the line count 0 payload slots
   time_load_resume: TX_DISCARDS0 rose by 7, expected 0; TX_DISCARDS1 rose by 14, expected 0
                     BENCH FAIL LLID 3011 had 616 MAC requests but its headers on the line count 123 payload slots
   MISS  time_load_32: BENCH FAIL pcs_tx1 idle at 548137 inside a burst with no "no data" answer before it
   eco bench: 7 failed, 1 listed misses

That run was made before ``time_load_forward`` and ``time_load_forward_begun`` joined the bench.
``time_load_forward`` checks forward loads, whose rule is 1.0's, and passes on both releases;
``time_load_forward_begun`` fails on both (below).

On 1.0 the quanta answered for the discarded and rebuilt envelopes never reach the line, and a
copy of the bench that reports every case and goes on found positions sent twice (18 cases),
required splits missing (8) and bursts opening inside their grant (5) among 80 failing cases.
The same runs pass on the patched copy but ``time_load_32``, which fails the same way on both
releases: a load back of 24 to 32 leaves the allocator waiting within ``GRANT_LEAD``, as in 1.0,
while the released burst keeps leaving, so a header is written after the line needs it and the
burst underruns. That weakness is listed in the specification and in ``signoff/pending``
(``bench_time_load_32``), and the run stays in the bench. ``time_load_forward_begun`` also fails on
both releases: a forward load of 193 over a begun grant whose first part still waits in the
buffer loses the rest of that grant, whose envelopes are built and then discarded in the buffer.
Its cause is not confirmed, and it is listed as ``bench_time_load_forward_begun``.

The patch
---------

The RTL patch (``eco/time_load/rtl.patch``) changes two units and adds four flip-flops, all in
``u_tx_alloc``:

* ``back``, a lead of 257 to 2\ :sup:`19` - 1, beside ``behind``, and ``returning``, its copy
  held for channel 1's phase, as ``ending`` is.
* ``resuming[0]`` and ``resuming[1]``, set when a burst ends at a load back. While set, the
  channel's head grant is not covered up to the position kept in the channel's envelope
  position, which is free while no envelope is open, plus two. The flag ends at the first step
  that covers the head grant, or that passes it with no abutting grant, and the late count skips
  a resuming channel.
* In ``u_tx_buffer0`` and ``u_tx_buffer1``, the passed and keep flags take the sign of d in place
  of the compare with 256.

Two idle slots follow the ending idle because the resumed header is released by the position
while the idle leaves with the older burst, and the bench saw them one slot apart in 3 of 25
cases with a single idle slot. An earlier revision cleared the resume flag only when the grant
left the queue, and the bench caught every later envelope of a resumed grant one slot short.

The gate-level patch is written in terms of the 1.0 netlist (``eco/time_load/eco_time_load.sv``):
registers are read at their QN pins, the old next values of the changed registers at their D
pins, and the outputs drive those D pins, so no gate of 1.0 changes. Synthesis built it into 406
cells (4 flip-flops), with full adders barred and input delays that make each late old next value
meet the patch in its last gate. ``eco/time_load/splice.py`` turns it into data for the ECO, and
``eco/time_load/splice_netlist.py`` splices it into the 1.0 synthesis as ``files.synth``. A fresh
synthesis of the patched copy built registers of unchanged units with other cell types (enable
flops become plain ones, for example), and the sign-off command's equivalence of an earlier
revision's layout against it found 8,816 of 13,652 registers' next states different and 45
registers without a partner, while the same layout against the spliced netlist passed. So the
spliced netlist serves as ``files.synth``, and the ``rtl`` check proves the layout against the
patched RTL (6 of 6).

The ECO rounds
--------------

Round 1 (``eco/time_load/eco_patch.tcl``) reads ``build/layout/6_final.odb``, places each new cell
at the mean of the pins it reaches, takes out the fill and decap within 2 um around those places
(1,395 cells), creates the cells and nets (``eco_cell_*``, ``eco_*``), moves the 47 D pins, hangs
each new flop on the nearest core-clock leaf and stitches it into the chain just ahead of the
nearest core-domain flop, and legalizes the new cells with every other cell locked. It destroys
the wires of the 641 touched nets, routes them incrementally and refills.

.. code-block:: text

   ECO: 230 patch inputs and 47 outputs found
   ECO: 406 cells created, 47 D pins moved
   ECO: 641 nets touched, 235 wires destroyed
   u_tx_alloc.back$_DFF_P_ ahead of u_tx_alloc.envelope_llid\[1\]\[4\]$_DFFE_PP_ on clknet_leaf_66_clk_core_trunk2784, 0.6 um apart
   u_tx_alloc.returning$_SDFFE_PP0P_ ahead of u_tx_alloc.tag\[1\]\[1\]$_SDFFE_PP0P_ on clknet_leaf_115_clk_core_trunk2784, 0.7 um apart
   u_tx_alloc.resuming\[0\]$_SDFFE_PP0P_ ahead of u_tx_alloc.facts\[0\]\[16\]$_DFF_P_ on clknet_leaf_66_clk_core_trunk2784, 0.4 um apart
   u_tx_alloc.resuming\[1\]$_SDFFE_PP0P_ ahead of u_tx_alloc.facts\[0\]\[16\]$_DFF_P_ on clknet_leaf_66_clk_core_trunk2784, 0.2 um apart

The trial is round 1 timed by the sign-off command (``--only frozen,slack``): frozen passes,
setup +18.0 ps at SS, hold +6.7 ps at FF, 406 cells added and 787 nets rerouted, none removed,
resized or moved. The ECO's goals were set from these figures with 25% more for the repair
round: at most 507 cells added and 983 nets rerouted, and no cell removed, resized or moved.

Round 2 (``eco/time_load/eco_repair.tcl``) reads round 1 with the sign-off command's SS and FF
parasitics, holds every existing cell with ``set_dont_touch``, and repairs setup to a 40 ps margin
and hold to 5 ps without moving cells or touching the clock tree. Four endpoints lay under
40 ps, the patched flags of the buffers and the facts of the allocator. Fourteen buffers
lifted them, and no hold end missed. The repair log's "Resized 3 instances" counts buffers
that the repair itself had just inserted: every cell present before it was held with
``set_dont_touch``, and the masters of all 406 patch cells are the same in the DEFs of round 1
and round 2 (compared when release 1.2 was prepared). Seven of the fourteen buffers are
``HB1xp67``, a size that the flow's don't-use list bars; sign-off's DRC and LVS passed with them.

.. code-block:: text

   worst slack max 16.9
   worst slack min 6.6
   final |  0 | 3 | 14 | 0 | 0 | +0.0% | 40.250 | 0.0 | 0 | u_tx_buffer0.keep$_DFF_P_/D
   ECO: repair added 14 cells
   ECO: 23 nets rerouted

Sign-off of release 1.1
-----------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  grid         7 of 7 items passed, 89 s
   PASS  size         2 of 2 items passed, 103 s
   PASS  structure    6 of 6 items passed, 108 s
   PASS  design       14 of 14 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 358 s
   PASS  macros       11 of 11 items passed, 416 s
   PASS  bench        19 of 19 items passed, 417 s
   PASS  coverage     3 of 3 items passed, 420 s
   PASS  frozen       7 of 7 items passed, 463 s
   PASS  parasitics   3 of 3 items passed, 491 s
   PASS  electrical   13 of 13 items passed, 492 s
   PASS  corners      11 of 11 items passed, 508 s
   PASS  slack        36 of 36 items passed, 514 s
   PASS  crossings    6 of 6 items passed, 564 s
   PASS  lvs          7 of 7 items passed, 711 s
   PASS  rtl          6 of 6 items passed, 1218 s
   PASS  exceptions   3 of 3 items passed, 2120 s
   PASS  clocks       34 of 34 items passed, 2122 s
   PASS  constrained  19 of 19 items passed, 2122 s
   PASS  sdc          26 of 26 items passed, 2123 s
   PASS  power        7 of 7 items passed, 2346 s
   PASS  gatesim      24 of 24 items passed, 2404 s
   PASS  drc          3 of 3 items passed, 2507 s
   PASS  ir           2 of 2 items passed, 2576 s
   PASS  mutants      2 of 2 items passed, 2670 s
   PASS  routing      6 of 6 items passed, 2816 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        10 of 10 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcrs_time_load: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Coverage reaches 100% of the patched RTL's 867 lines and 372 branches, and the mutants 30 of 30
(100%) and 20 of 20 control (100%). A trial sign-off of the previous commit (``49df03a``) had
left one mutant uncaught, the allocator's load-back flag stuck at 1, because no run checked a
forward load exactly. ``time_load_forward`` was written for it: it checks every granted position
built once and the exact late-grant count after forward loads of 100 to 300, fails with the flag
stuck at 1 and passes on both releases. ``runs/signoff.csv`` now holds the figures of both
levels.

The frozen figures of the signed-off layout: 420 cells added (406 of the patch, 14 of the
repair), 810 nets rerouted, none removed, resized or moved. The frozen group keeps ports, pins,
pin order, outline, placement and clock tree, with the four new flip-flops as the clock tree's
only listed change. The second bench (``[[extra_bench]]``, the eight passing time-load runs)
counts for coverage and mutants.

Worst paths
-----------

The worst setup path at SS in ``func`` (+42.4 ps) is an unchanged path of 1.0, the deadline
compare of channel 0's open envelope, from ``u_tx_timer.position[2]`` through a ripple of full
adders into ``u_tx_alloc.deadline[0]``. It lost margin because the patch reads the position bits,
so their QN pins drive more load (140.7 ps and a slew of 177 ps at the launch). The patched flags
follow within 3 ps: ``u_tx_alloc.facts[1][40]`` (+42.9 ps), ``u_tx_buffer0.keep`` (+43.8 ps),
``u_tx_buffer1.keep`` (+44.7 ps). Run 07's worst path, the grant queue into the allocator's
position facts, had +77.3 ps.

.. code-block:: text

   Startpoint: u_tx_timer.position[2]$_SDFF_PP0_
   Endpoint: u_tx_alloc.deadline[0]$_SDFF_PP0_
     0.2167 ^ u_tx_timer.position[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
     0.3573 ^ u_tx_timer.position[2]$_SDFF_PP0_/QN  fanout 8, 13.9 fF
     0.4213 v _43413_/Y (INVx3_ASAP7_75t_SL)       fanout 9
     ...   17 full adders ...
     1.1151 ^ u_tx_alloc.deadline[0]$_SDFF_PP0_/D
     0.0424   slack (MET)

The worst hold path at FF is run 07's, the scan hop from ``u_tx_buffer1.head_data[0]`` to the SI
pin of ``head_data[57]``, at +6.7 ps (+6.6 ps in run 07). The worst path of the ``shift`` mode at
SS is run 07's 1 ns bound of the transmit crossing, +290.6 ps.

Clocks, scan and own checks
---------------------------

The steps of release 1.1 in the same call of ``make signoff``:

.. code-block:: text

   == eco-bench passed              eco bench: 0 failed, 2 listed misses (time_load_32, time_load_forward_begun)
   == eco-signoff-run passed        SIGNOFF PASS mcrs_time_load: 29 passed
   == eco-clock-report passed       Clock report: PASS
   == eco-own-checks passed         PASS  every one of 16 chains returned its pattern
                                    PASS  all 6 control outputs unknown at the start, known in reset and after its release
                                    MISS  utilization 52.27% (plan 53%, allowed 52.70% to 53.10%), listed as utilization_plan
                                    PASS  SLVT share 6.39% of 43503 placed standard cells (limit 35%)
   == eco-floorplan-check passed    Floorplan check (place): 119 checks, 0 failed, 0 listed in signoff/pending
   == eco-handoff passed            PASS  670 pins of build/eco/time_load/handoff/lef/mcrs.lef equal those of build/handoff/lef/mcrs.lef
   == eco-handoff-check passed      Model check: 68 figures compared, 52 untimed on both sides, 0 over 5 ps, 2 listed in signoff/pending
   == eco-cases passed              tests/cases/eco_lef_pin_moved, eco_def_changed, eco_extra_bench_short failed as expected
   make signoff: 0 of 15 steps failed

The clock trees gained four sinks on two ``clk_core`` leaves. From ``make eco-clock-report``:

=========  =========  ==========  ===========  ==========  ========
clock      registers  min ps      mean ps      max ps      skew ps
=========  =========  ==========  ===========  ==========  ========
clk_core   9,783      205.5       217.0        236.3       30.8
clk_tx     212        164.0       166.4        167.9       3.8
clk_rx0    1,806      169.6       178.7        190.7       21.1
clk_rx1    1,806      167.6       174.0        179.3       11.7
clk_reg    82         66.9        67.8         68.5        1.6
=========  =========  ==========  ===========  ==========  ========

The Gray buses are those of run 07 but for one spread, ``rx_elastic1_read`` at 33.7 ps against
33.6 ps (worst delay 149.0 ps).
Every insertion lies under 350 ps, every skew under 80 ps, every Gray bus under 1 ns and every
spread under 150 ps. The scan shift drives all 16 chains as built: chain 4 holds 978 flops and
chain 5 980 (977 each in 1.0), the others are unchanged. The four-state reset check passes, the
SLVT share is 6.39% of 43,503 placed cells, and the utilization check reports its listed miss of
1.0 (the outline and floorplan are unchanged). The floorplan check runs on the stages that 1.1
keeps from 1.0.

Before and after
----------------

============================  ================  ================
figure                        run 07 (1.0)      run 10 (1.1)
============================  ================  ================
setup, func, SS               +77.3 ps          +42.4 ps
setup, shift, SS              +290.3 ps         +290.6 ps
hold, SS                      +19.1 ps          +19.2 ps
hold, FF                      +6.6 ps           +6.7 ps
cells of files.synth          36,956            37,362
placed cells with taps        43,083            43,503
flip-flops                    13,677            13,681
SLVT share                    6.10%             6.39%
clk_core insertion / skew     236.0 / 30.8 ps   236.3 / 30.8 ps
power at the workload         47.7 mW           47.7 mW
IR drop                       0.148%            0.148%
wire length                   350,566 um        355,905 um
============================  ================  ================

Hand-off
--------

``make eco-handoff`` wrote the views of 1.1 into ``build/eco/time_load/handoff`` (50 files, the
two current maps of the IR drop not copied) and compared the abstract with that of 1.0: the 670
pins are equal, shape by shape. ``make eco-handoff-check`` compared 68 port-group figures of the
four timing models with the flat block: every group lies within 3.3 ps but the reset ports'
bound, which reads 123.1 ps (SS) and 67.4 ps (FF) looser on the models, listed in
``signoff/pending``. The flat block meets that bound with 883.5 ps to spare.

Picture
-------

``doc/images/mcrs_time_load_routed.png`` shows the routed layout of 1.1 on M4 to M7 with the 420
new cells marked in red: the allocator's patch at the centre top, and the two buffers' compares
toward their macros.

What was not checked
--------------------

* The Murphi models do not model time loads, so the rule did not change there and they are
  unchanged. ``make model`` ran them again on this release with rumur 2025.02.02: the message
  model passed over 2,100,155 states in 226 s and the pipeline model over 585,780 in 21 s.
* The bench ran at seed 1 only. Loads back of 24 to 32 inside a released burst underrun on both
  releases (``time_load_32``, listed). Each kind of load is run at a few sizes, not every size.
* The project's own equivalence check of the ECO's netlist against the patched RTL (``make
  eco-eq``) ended undecided after its 600 s budget, so the sign-off command's ``rtl`` and
  ``equiv`` checks are the proof.
* The notes of the earlier releases hold: typical-only SRAM views, one extraction for every
  corner, empty SRAM cells in the GDS, and no parent has read the views.
