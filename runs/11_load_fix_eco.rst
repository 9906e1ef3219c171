Load-fix ECO, release 1.2
=========================

Release 1.2 fixes the underrun that a time load back within ``GRANT_LEAD`` caused in a burst
already on the line, as a second functional ECO stacked on the routed release 1.1 (run 10).
Releases 1.0 and 1.1 closed a released burst's envelopes against the transmit position, which
moves back with a load, while the burst keeps leaving in the count it was released in, so a
header could be written after the line needed it. Loads back also added up: each held the
allocator while the line took entries, until the buffer ran dry. Release 1.2 keeps, for each
channel, the start of the burst being built, a released flag and a line count that follows the
position's steps but not its loads. A released burst's envelopes also close against the line
count, and a released burst whose buffered lead over the line falls below ``MIN_AHEAD`` ends as
at a load back beyond ``GRANT_LEAD``: an idle at p and the grant resumed at p + 3. The
forward-load miss of releases 1.0 and 1.1 (``time_load_forward_begun``) has its cause confirmed
and stays listed, and the sweep found a second forward-load fault of every release, also
listed. The specification and the interface guide give the 1.2 rule and what 1.0 and 1.1 did.
Causes
------

Each failing run of the 1.1 bench was traced cycle by cycle on the 1.1 copy, with a monitor
of the allocator's steps, the timer's loads and the buffer's pushes and discards.

``time_load_32`` (case 1, channel 1 inside a long burst, load back of 32). The load lands at
6.111 us and takes the position from 155322 to 155290. Channel 1's open envelope has its
header at 155426 and keeps taking payload up to position 155614. Its deadline needs the
position at 155402 in the new count, so the close would come 32 positions later than in the
count the burst left in. At 6.372 us the position reads 155391 while the line, in the old
count, is at about 155423. The header is not yet written when the line reaches its slot, and
the line sends an idle at 155426 inside the burst:

.. code-block:: text

   6111000 LOAD pos=155322 -> 155290
   6002000 A1 PAY p=155502 walk=155503 pos=155279 ... open=1 envpos=155426
   6372000 A1 PAY p=155614 walk=155615 pos=155391 ... open=1 envpos=155426
   [6.374 us] time_load_32: BENCH FAIL pcs_tx1 idle at 155426 inside a burst with no "no data" answer before it

``time_load_forward_begun`` (grant begun at T + 100 = 565038, forward load of 193 at
T = 564938). The allocator ends the burst with the idle at T + 224 and opens the rest of the
grant with a header at T + 226. The buffer discards the passed header at T + 100 at
6.123 us, with its read pointer at 86, and then passes the burst one entry every second
core cycle: the pointer reaches 211 at 6.373 us, 125 entries in 250 cycles. The new header
reaches the head at position 565233 (T + 295), after its slot, and is discarded, and so is
every later envelope of the grant. This confirms the plan's reading of the cause, with the
header at T + 295 rather than near T + 291:

.. code-block:: text

   6111000 LOAD pos=564938 -> 565131
   6113000 A0 IDL p=565162 ... close=1
   6117000 A0 HDR p=565164 ... inb=0
   6123000 B0 disc=1 hdr=1 kind=011 hpos=565038 pos=565135 rp=86
   6373000 B0 disc=1 hdr=1 kind=011 hpos=565164 pos=565233 rp=211
   6393000 B0 disc=1 hdr=1 kind=001 hpos=565174 pos=565241 rp=221

Both misses lie in the design, not in the bench or the reference model.

The sweep found a third fault, of every release (``low_forward``, forward loads of 15 to 300
inside a burst released at a low lead). Traced at a load of 50 from a lead of 45 on the 1.2
copy: the allocator ends the burst with the idle at 15438 in the old count and opens the rest
of the grant at 15475 in the new count. The new header reaches the buffer's head at 6.321 us,
right behind the ending idle, with position 15473, so d = 2 and the buffer releases it. The
crossing FIFO still holds the end of the released burst, and the new burst leaves behind it,
12.7 slots after its slot. The release rule does not see entries already in the FIFO.

Failing sweep on 1.1
--------------------

The sweep (``make load-fix-sweep``, ``eco/load_fix/sweep.py``) loads every size back and forward
from 1 to 300 positions inside a released burst at a low lead (about 45) and at the waiting lead
(224 to 256), and over a begun grant whose first part is still buffered, on both channels at
once, and runs nine sequences of loads back, among them the seven loads of 32, 40 positions
apart. The checker compares every slot of both PCS transmit ports with the reference model. Run
on the 1.1 RTL with the 1.2 bench (``sweep.py`` with the 1.1 sources, 65 s at ``-j 3``):

.. code-block:: text

   kind              cases failed errors  sizes failed
   waiting_back        600     20      0  23-32
                    first: size 23 channel 0: pcs_tx0 idle at 96321 inside a burst with no "no data" answer before it
   waiting_forward     600      0      0  -
   low_back            600    390      0  16-210
                    first: size 16 channel 0: pcs_tx0 idle at 83326 inside a burst with no "no data" answer before it
   low_forward         600    572      0  15-300 (listed in pending)
   begun_back          600      0      0  -
   begun_forward       600    410      0  96-300 (listed in pending)
   sequence             18     16      0  1-9
                    first: size 1 channel 0: pcs_tx0 idle at 15248 inside a burst with no "no data" answer before it
   sweep: FAIL, 3 kinds with errors or failures not listed in signoff/pending

Loads back of 23 to 32 at the waiting lead, 16 to 210 at the low lead (where the allocator
steps on rather than waits) and every sequence underrun the released burst on 1.1. On 1.2 only
the two listed forward-load kinds fail, on every release alike. The loss of ``begun_forward``
grows with the load: none up to 96 (at 96 the new burst leaves 3.5 slots late), the buffered
part (124 to 125 slots) from 97 to 123, 201 to 222 slots from 124 to 140, and the whole
500-slot grant from 197 on. ``low_forward`` sends the rest of the grant 12.7 to 13.0 slots late.

Four edge runs join the bench (``eco/load_fix/runs.txt``): ``load_fix_leads`` (loads at leads
of 32, 223 and 224, 256 and 257), ``load_fix_back_low`` and ``load_fix_back_waiting`` (loads
back of 23, 24, 25, 32 and 33 from the low and the waiting lead, and 200 and 216 from the low
one) and ``load_fix_sequence`` (the seven loads of 32, which must end each channel's burst once
for the line lead). All four fail on 1.1 with an underrun and pass on 1.2, and so does
``time_load_32``. The reference model changed in three ways, each from the specification: a
released burst whose lead over the line runs low ends at p and goes on at p + 3, on both
channels at the same p; after a forward jump, the rest of a grant whose released burst still
leaves after the new header's slot must be discarded and counted, and otherwise goes on at the
landing slot; and the loss of a begun grant is measured and printed, not judged. Every run of
1.0 and 1.1 keeps its stimulus and checks; the 1.1 time-load runs give the same results with
the 1.2 bench on the 1.1 RTL.

The patch
---------

The RTL patch (``eco/load_fix/rtl.patch``) changes ``u_tx_alloc`` and gives ``u_tx_timer`` an
output for the fraction's carry (``advance``). For each channel the allocator gains
``burst_start`` (10 bits, the low bits of the burst's first position), ``released`` and
``line_position`` (10 bits), 42 flip-flops in all. Ten bits hold every difference that matters,
because a released burst's line count stays within 256 positions of the walk and the
position, and a wider load takes the 1.1 path. ``behind`` and ``back`` take the line lead, and
``deadline`` the line count. The gate-level patch (``eco/load_fix/eco_load_fix.sv``) reads
registers at QN and the old next values of ``behind``, ``back`` and ``deadline[0..1]`` at their
D pins, each of which meets the patch in one SLVT gate (an ``OR2x2`` for ``behind`` and the
deadlines, an ``OAI21x1`` for ``back``). Synthesized with the 1.1 patch's script, it is 488
cells with the 42 flip-flops, estimated 2 ps short of 1 ns by synthesis.

Four QN inputs lay on paths under 100 ps of slack in the routed 1.1 block with sign-off
parasitics (``position[1]`` 69.8 ps, ``position[2]`` 53.4 ps, ``position[4]`` 74.3 ps and
``walk[2]`` 94.4 ps). Each reaches the patch through a ``BUFx4f`` of its own, placed at the
register, and the 20 input pins of 1.1 patch cells on those nets move behind the same buffers,
so that each register's own net carries the loads of release 1.0 and the buffer.

A first version of the gate-level patch read the passed fact's QN pin as its value, so the
burst start never loaded. The bench runs on the RTL, so it passed; sign-off's ``rtl`` check on
the first layout reported 22 registers (``burst_start`` and ``released``) whose next state
differs from the RTL. The fix is in the same commit as the new goals (``afa9360``).

Rounds
------

Round 1 (``eco/load_fix/eco_patch.tcl``) reads ``build/eco/time_load/layout/6_final.odb`` once
``make time-load-def-check`` has found the rebuilt 1.1 DEF equal to run 10's
(``runs/10_routed_def.sha256``, header left out). Every existing cell is locked, fill and decap
come out only around the new cells, the new gates are padded by a site on each side, and the
touched nets are routed incrementally. Each new flop hangs on the nearest core-clock leaf that
has taken fewer than six of them and is stitched ahead of its nearest core-domain neighbour.
Three rounds before the released one were read and dropped. The first hung 32 flops on the
leaf of the transmit position, whose launch came 25 ps later, and missed by 87 ps on ``back``,
whose ``behind`` input went through an inverter and a far ``AO21``. The second, with six flops
a leaf at most, a single gate on ``behind`` and the 1.1 loads behind the input buffers, packed
the gates edge to edge and left 881 router violations in a 15 um square beside the allocator.
The third, with padding, routed clean and met timing after its repair, but carried the
polarity fault above.

The trial round, timed by the sign-off command (``--only frozen,slack``): frozen passes with the
42 flip-flops as the only clock-tree change, 492 cells added, 1,636 nets rerouted, none
removed, resized or moved, setup -37.8 ps at SS on a path inside the patch
(``line_position[1][6]`` to ``line_position[1][9]``), hold +6.7 ps at FF. The goals are these
figures with 25% more: at most 615 cells added and 2,045 nets rerouted.

Round 2 (``eco/load_fix/eco_repair.tcl``) reads round 1 with the sign-off command's SS and FF
parasitics, holds every cell of 1.0 and 1.1 with ``set_dont_touch``, and lets the repair resize
only the 1.2 patch's own gates, without cell moves or clock-tree changes, to a 40 ps setup
and 5 ps hold margin, with the flow's don't-use list. It added 88 buffers and resized 52 patch
cells (``build/eco/load_fix/work/repair_changes.txt`` names each, among them the input buffers
of ``position[1]`` and ``position[2]``, now ``BUFx3``). Its own timing went from -37.4 ps to
+16.4 ps against the 40 ps aim; nothing of 1.1 was resized.

Sign-off
--------

The figures of release 1.2 come from one call of ``make signoff`` on a clean checkout of the
release commit ``afa9360``, into an empty build folder. It synthesized the RTL, ran the flow to
GDS, checked the routed DEF of 1.0 against run 07's, built the 1.1 ECO and checked its routed
DEF against run 10's, built the 1.2 ECO on it, and ran the whole sign-off command on all three
levels with ``--record``, the project's own checks on each database, the bench and the sweep of
both patched copies, and the hand-off views of all three. It took 169 minutes 55 seconds and
ended with ``make signoff: 0 of 24 steps failed``. Its routed 1.2 DEF and picture are identical
to those of the working build that the trial and repair rounds above were read on.

.. code-block:: text

   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcrs_time_load: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mcrs_load_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  build/eco/time_load/layout/6_final.def equals the routed DEF of release 1.1 but for its header
   load-fix bench: 0 failed, 1 listed misses
   sweep: PASS  (low_forward 15-300 and begun_forward 96-300 listed in pending)

For ``mcrs_load_fix``: frozen 7 of 7 (the 42 flip-flops are the only clock-tree change), goals
580 cells added and 1,955 nets rerouted against 615 and 2,045, none removed, resized or moved;
rtl 6 of 6 and equiv 6 of 6; bench 12 runs of 1.0 and the 13 passing runs of
``eco/load_fix/runs.txt``; coverage 100% of 893 lines and 380 branches (98.7% and 98.4% by the
bench of 1.0 alone); mutants 30 of 30 and 20 of 20; DRC and LVS pass; power 47.9 mW and IR drop
0.147%. The Murphi models do not model time loads, so the rule change does not reach them;
``make model`` ran on this release and passed both (2,100,155 and 585,780 states).

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Path
     - Run 07 (1.0)
     - Run 10 (1.1)
     - Run 11 (1.2)
   * - worst setup, func at SS
     - +77.3 ps, grant queue into the position facts
     - +42.4 ps, ``position[2]`` into ``deadline[0]``
     - +18.3 ps, ``u_grant_queue.read_pointer[0][1]`` into ``facts[0][40]``
   * - ``deadline[0]`` / ``deadline[1]``
     - above +77.3 ps
     - +42.4 ps / above
     - +30.6 ps / +31.9 ps
   * - ``u_tx_buffer1.keep``
     - above +77.3 ps
     - +44.7 ps
     - +42.5 ps
   * - worst setup, shift at SS
     - +290.3 ps
     - +290.6 ps
     - +290.6 ps
   * - worst hold at FF
     - +6.6 ps, scan hop in ``u_tx_buffer1.head_data``
     - +6.7 ps, the same hop
     - +5.8 ps, scan hop ``envelope_llid[0][4]`` to ``facts[0][5]``

The worst setup path of 1.2 is the head grant's covered fact of channel 0, through the 1.1
resume mask (``eco_cell_190``) into ``u_tx_alloc.facts[0][40]``. The 1.2 patch does not change
that logic, but it reads the walk and the facts, and its flops and buffers load the leaves and
nets around them. The deadlines, whose D pins the patch drives through one ``OR2x2`` each, close
at +30.6 and +31.9 ps, and the repair could lift none of these three to its 40 ps aim without
resizing cells of 1.0 or 1.1, which the ECO rule forbids. The worst hold path is a scan hop
of 1.0 whose capture leaf took new flops.

.. code-block:: text

   Startpoint: u_grant_queue.read_pointer[0][1]$_SDFFE_PP0P_
   Endpoint: u_tx_alloc.facts[0][40]$_DFF_P_
     0.3082 v u_grant_queue.read_pointer[0][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     ...   compare of the walk with the head grant's start and end ...
     1.1259 ^ eco_cell_190/Y (OA331x1_ASAP7_75t_SL)
     1.1268 ^ u_tx_alloc.facts[0][40]$_DFF_P_/D
     0.0183   slack (MET)

   Startpoint: u_tx_alloc.envelope_position[0][1]$_DFFE_PP_
   Endpoint: u_tx_alloc.deadline[0]$_SDFF_PP0_
     0.3510 ^ u_tx_alloc.envelope_position[0][1]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     ...   17 full adders of the 1.0 compare ...
     1.1527 v eco2_cell_1/Y (OR2x2_ASAP7_75t_SL)
     1.1535 v u_tx_alloc.deadline[0]$_SDFF_PP0_/D
     0.0306   slack (MET)

Clocks, scan and own checks
---------------------------

.. code-block:: text

   == load-fix-clock-report passed   Clock report: PASS
   == load-fix-own-checks passed     PASS  every one of 16 chains returned its pattern
                                     PASS  all 6 control outputs unknown at the start, known in reset and after its release
                                     MISS  utilization 52.27% (plan 53%, allowed 52.70% to 53.10%), listed as utilization_plan
                                     PASS  SLVT share 6.92% of 44083 placed standard cells (limit 35%)
   == load-fix-floorplan-check       Floorplan check (place): 119 checks, 0 failed, 0 listed in signoff/pending
   == load-fix-handoff passed        PASS  670 pins of build/eco/load_fix/handoff/lef/mcrs.lef equal those of build/handoff/lef/mcrs.lef
   == load-fix-handoff-check passed  Model check: 68 figures compared, 52 untimed on both sides, 0 over 5 ps, 2 listed in signoff/pending
   == load-fix-cases passed          load_fix_def_changed, eco_extra_bench_short and load_fix_sweep_missing each failed as expected

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14

   * - Clock
     - core
     - tx
     - rx0
     - rx1
     - reg
   * - insertion, run 11
     - 245.0 ps
     - 169.7 ps
     - 190.7 ps
     - 179.3 ps
     - 68.5 ps
   * - skew, run 11
     - 33.7 ps
     - 4.7 ps
     - 21.1 ps
     - 11.7 ps
     - 1.6 ps
   * - insertion / skew, run 10
     - 236.3 / 30.8 ps
     - 167.9 / 3.8 ps
     - 190.7 / 21.1 ps
     - 179.3 / 11.7 ps
     - 68.5 / 1.6 ps

The Gray buses keep their delays and spreads within 0.6 ps of run 10's: the worst delay is
149.0 ps (``rx_elastic1`` write) and the worst spread 33.1 ps (``rx_elastic1`` read). Chain 5
holds 1,022 flops with the 42 new ones and chain 4 978; the other chains are as in 1.1. The
timing models of 1.2 lie within 3.24 ps of the flat block for every port group but the reset
bound (listed: +127.8 ps at SS and +68.4 ps at FF on the models, 878.9 ps to spare on the flat
block).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 10)
     - Release 1.2 (run 11)
   * - ``time_load_32``, edge runs, sweep back kinds and sequences
     - fail (underrun)
     - pass
   * - sweep forward kinds
     - low_forward and begun_forward fail
     - the same, listed
   * - cells against release 1.0 / of the ECO
     - 420 added
     - 580 more added (492 patch, 88 repair)
   * - setup func SS / hold FF
     - +42.4 / +6.7 ps
     - +18.3 / +5.8 ps
   * - power / IR drop
     - 47.7 mW / 0.148%
     - 47.9 mW / 0.147%
   * - SLVT share
     - 6.39% of 43,503
     - 6.92% of 44,083
   * - longest scan chain
     - 980 flops
     - 1,022 flops

Picture
-------

``doc/images/mcrs_load_fix_routed.png`` shows the routed block with the 580 cells of the 1.2
ECO in red: 450 patch gates with the four input buffers, 42 flops and 88 repair buffers. It is
drawn by ``eco/load_fix/picture.py`` from the routed DEFs of 1.1 and 1.2 and the GDS of 1.2.
The new cells sit in the allocator's region above the middle of the die, since the patch reads
the allocator's and the timer's registers.

Not done or unchecked
---------------------

- The forward-load skip in the transmit buffer is not made: its size is an estimate from the
  design's structure, not a synthesized trial. ``time_load_forward_begun`` and the sweep's
  ``begun_forward`` and ``low_forward`` kinds stay listed misses of all three releases.
- The three slowest endpoints of 1.2 stay under the repair's 40 ps aim, because only the 1.2
  patch's own cells may be resized.
- The model's checks that the other channel's burst ends at the same p, and its discard check
  after a forward jump, were not seen to fail on a stored bad input; the discard check fails
  on the design in ``low_forward``.
- The sweep puts both channels at the same point of their bursts, except in two sequences.
- The project's own equivalence check of the ECO was not run for 1.2; sign-off's ``rtl`` and
  ``equiv`` checks prove it.
