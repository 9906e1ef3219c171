=========================
MCRS integration guide
=========================

The MCRS block is hardened flat in ASAP7 as a 220.32 x 110.16 um macro with
eight SRAM macros inside. You place it in the ONU MAC from the hand-off views
that ``make handoff`` writes into ``build/handoff``: the routed database and
GDS, an abstract (LEF), timing models (Liberty) for both modes, the netlist,
parasitics, stand-alone constraints and the sign-off reports. This guide gives
what you need to place, clock, power and time it. Formats and protocols are in
*MCRS interface*, and the design itself in *MCRS block specification*.

The figures below come from the release run of 2.6 (run 30, recorded in
``runs/26_map_release.rst``) where a table or line names it, and
otherwise from the release run of 2.1 recorded in
``runs/13_area_power_recovery.rst``.

Release 2.6
===========

Release 2.6 is a new layout of the block from its RTL, in the same outline
with the same macros, pins, power grid, scan plan and clock-tree plan, at a
placement density of 0.70. It mends one fault that 2.5 showed at its ports
(*MCRS design review*, row S1). ``make handoff`` builds its views into
``build/handoff`` with the file names of every earlier release. For a parent,
the change is this:

* Take every view from ``build/handoff`` of 2.6 and do not mix them with
  2.5's. The abstract is unchanged: ``make abstract-pins`` compares every pin
  with release 1.0's table.
* Behaviour at the ports changes only where 2.5 was at fault: a burst start
  that the transmit position has reached stays passed whatever loads come
  while it waits and however many starts wait with it, as *MCRS interface*
  states. Registers, counters, SRAMs, clocks, modes and constraints are
  unchanged.
* The clock table below gives 2.6's insertion delays (run 30). The core
  clock's mean insertion is 244.5 ps (2.5: 230.3 ps) and its maximum
  270.0 ps. Balance the registers next to the block to the new means,
  since every port budget counts from them.
* The timing models lie within 2.4 ps of the flat block for every port
  group but the reset ports, whose 1 ns bound has 802.1 ps to spare on
  the flat block at SS (``make handoff-check``, run 30).
* Power at the sign-off workload is 43.1 mW (2.5: 42.8 mW), and the
  block's own static IR drop 0.162% (1.14 mV). Receive latency (15.381 ns at zero skew)
  and throughput (50.0 Gb/s each way) are unchanged.
* The block holds about 4,300 more cells (60,144 placed besides the taps),
  so the area inside the outline is fuller (66.03% at the floorplan), and
  the scan chains are longer (table below). Their ports and domains are
  unchanged.

Release 2.5 stays rebuildable by ``make signoff`` on a clean checkout of
``c1c1886``, which builds its views into ``build/handoff``.

Release 2.5
===========

Release 2.5 is a new layout of the block from its RTL, in the same outline
with the same macros, pins, power grid, scan plan and clock-tree plan, at a
placement density of 0.64. It mends one fault that 2.4 showed at its ports
(*MCRS design review*, row R1). ``make handoff`` builds its views into
``build/handoff`` with the file names of every earlier release. For a parent,
the change is this:

* Take every view from ``build/handoff`` of 2.5 and do not mix them with
  2.4's. The abstract is unchanged: ``make abstract-pins`` compares every pin
  with release 1.0's table.
* Behaviour at the ports changes only where 2.4 was at fault: a burst start
  that the transmit position has reached stays passed however many loads
  back come while it waits, as *MCRS interface* now states without a limit.
  The interface also states how the MPCP's start order is taken across a
  load back. Registers, counters, SRAMs, clocks, modes and constraints are
  unchanged.
* The clock table below gives 2.5's insertion delays (run 24). The core
  clock's mean insertion is 230.3 ps (2.4: 229.6 ps) and its maximum
  264.1 ps. Balance the registers next to the block to the new means,
  since every port budget counts from them.
* The timing models lie within 2.9 ps of the flat block for every port
  group but the reset ports, whose 1 ns bound has 831.8 ps to spare on the
  flat block at SS (``make handoff-check``, run 24).
* Power at the sign-off workload is 42.8 mW (2.4: 42.6 mW), and the block's
  own static IR drop 0.157% (1.10 mV). Receive latency (15.381 ns at zero
  skew) and throughput (50.0 Gb/s each way) are unchanged.
* The scan chains keep their ports and domains; their lengths change with
  the new placement (table below).

Release 2.4 stays rebuildable by ``make signoff`` on a clean checkout of
``8334bd0``, which builds its views into ``build/handoff``.

Release 2.4
===========

Release 2.4 is a new layout of the block from its RTL, in the same outline
with the same macros, pins, power grid, scan plan and clock-tree plan. It
mends three faults that 2.3 showed at its ports (*MCRS design review*, rows
Q1 to Q3). ``make handoff`` builds its views into ``build/handoff`` with the
file names of every earlier release. For a parent, the change is this:

* Take every view from ``build/handoff`` of 2.4 and do not mix them with
  2.3's. The abstract is unchanged: ``make abstract-pins`` compares every pin
  with release 1.0's table.
* Behaviour at the ports changes only where 2.3 was at fault, as *MCRS
  interface* now states: with receive resets of both channels at once, the
  channel that restarts trailing keeps its first envelope; a burst start
  that the transmit position has reached stays passed wherever it waits in
  the buffer; after a transmit reset the egresses read the crossing FIFOs
  from ``clk_tx`` edge 7 instead of 3, and no entry written before the reset
  reaches the line after it. Registers, counters, SRAMs, clocks, modes and
  constraints are unchanged.
* In 2.4 (run 19) the core clock's mean insertion was 229.6 ps (2.3:
  247.2 ps) and its maximum 251.3 ps.
* The timing models lie within 2.6 ps of the flat block for every port
  group but the reset ports, whose 1 ns bound has 879.6 ps to spare on the
  flat block at SS (``make handoff-check``, run 19).
* Power at the sign-off workload is 42.6 mW (2.3: 42.9 mW), and the block's
  own static IR drop 0.146% (1.02 mV). Receive latency (15.381 ns at zero
  skew) and throughput (50.0 Gb/s each way) are unchanged.
* The scan chains keep their ports and domains; their lengths change with
  the new placement (table below).

Release 2.3 stays rebuildable by ``make signoff`` on a clean checkout of
``12c35df``, which builds its views into ``build/handoff``.

Release 2.3
===========

Release 2.3 is a new layout of the block from its RTL, in the same outline
with the same macros, pins, power grid, scan plan and clock-tree plan. It
folds the forward-load fix of 2.2 into the RTL and mends eight faults that
2.2 showed at its ports (*MCRS design review*, rows P1 to P8). ``make
handoff`` builds its views into ``build/handoff`` with the file names of
every earlier release; ``build/eco/forward_load/handoff`` is no longer
built. For a parent, the change is this:

* Take every view from ``build/handoff`` of 2.3 and do not mix them with
  2.2's. The abstract is unchanged: ``make abstract-pins`` compares every pin
  with release 1.0's table.
* Behaviour at the ports changes only where 2.2 was at fault, as *MCRS
  interface* now states: a transmit reset of the least width replays
  nothing; the merge waits for a channel in receive reset, so the trailing
  channel's first envelope after its restart is delivered; a start that the
  transmit position had reached stays passed across a load back; two bursts
  of one channel always have an idle cycle between them; a lowered
  ``ENVELOPE_MAX`` closes the open envelope at once; after a transmit reset
  or a jump that lands on p + 1 or p + 2, the rest of a begun grant opens
  within the bounds of the specification. Registers, counters, SRAMs,
  clocks, modes and constraints are unchanged.
* The core clock's mean insertion was 247.2 ps (2.0: 219.8 ps) and its
  maximum 269.0 ps (2.1: 269.2 ps), run 16.
* The timing models lie within 2.7 ps of the flat block for every port
  group but the reset ports, whose 1 ns bound has 867.3 ps to spare on the
  flat block at SS (``make handoff-check``, run 16).
* Power at the sign-off workload is 42.9 mW (2.2: 42.2 mW), and the block's
  own static IR drop 0.147% (1.03 mV). Receive latency (15.381 ns at zero
  skew) and throughput (50.0 Gb/s each way) are unchanged.
* The scan chains keep their ports and domains; their lengths change with
  the new placement (table below).

Release 2.2 stays rebuildable by ``make signoff`` on a clean checkout of
``7228a40``, which builds its views into ``build/eco/forward_load/handoff``.

Release 2.2
===========

Release 2.2 is a functional ECO on the routed 2.1 database (level
``mcrs_forward_load``, run 14, ``runs/14_forward_load_eco.rst``). It fixes the
allocator's walk after a forward load, so that a grant whose last slot is the
landing of the jump is sent there. ``make signoff`` builds its views into
``build/eco/forward_load/handoff`` with the file names of every earlier
release. For a parent, the change is this:

* Take the 2.2 views from ``build/eco/forward_load/handoff``, not from
  ``build/handoff``, which holds release 2.1's. Do not mix the two sets.
* Ports, pins and the abstract are unchanged. ``make forward-load-abstract-pins``
  compares every pin of the 2.2 abstract with release 1.0's table.
* The MPCP sees one change. After a forward load whose jump lands on a
  grant's last slot, the block now sends that slot, or counts in
  ``TX_DISCARDSn`` the header that the buffer discards there. Release 2.1 sent
  nothing and counted nothing in that case. No other behaviour, register or
  counter changes.
* The placement, the clock tree and the routing of 2.1 stay, with 217 cells
  added beside the transmit allocator. Two of them are flops on a core clock
  leaf, so one core scan chain is two flops longer (table below). Chains,
  ports and domains are otherwise as in 2.1.
* Timing, power, IR drop, clock insertion and skew and the Gray buses are
  within a tenth of a unit of 2.1's (run 14 gives each), so a parent that
  closed on 2.1's views closes on 2.2's.

Release 2.1 stays rebuildable by ``make signoff`` on a clean checkout, which
builds 2.1 in ``build/layout`` and checks its routed DEF against the digest of
run 13 before the ECO starts.

Release 2.1
===========

Release 2.1 is a new layout of the block from the 2.0 RTL with clock gates on
the registers that change only with a write, in the same outline with the
same macros, pins, power grid, scan plan and clock-tree plan. What the block
does is unchanged, and so is every port, register, counter, SRAM, clock, mode
and constraint. ``make handoff`` builds its views into ``build/handoff`` with
the file names of every earlier release. For a parent, the change is this:

* Power at the sign-off workload falls from 51.5 mW to 42.2 mW, with the
  same 10 mW that sign-off adds for the SRAM macros. The static IR drop of the
  block's own grid is 0.147% (1.03 mV). Size the supply for the new figure, and keep the
  0.5% budget below.
* The abstract is unchanged. ``make abstract-pins`` compares every pin of the
  2.1 abstract, shape by shape, with release 1.0's table and fails on any
  difference.
* Every other view is new: timing models, netlists, parasitics, stand-alone
  constraints and the GDS. Use the 2.1 set together, and do not mix it with
  files of an earlier release.
* The timing models lie within 1.9 ps of the flat block for every
  port group but the reset ports. The ``scan_in`` pins now reach their first
  scan buffers directly, so the shift-mode model agrees with the flat block
  there as well. The reset ports' 1 ns bound, which the models cannot carry,
  has 845.6 ps to spare on the flat block at SS.
* Receive latency (15.381 ns at zero skew) and throughput (50.0 Gb/s each way)
  are unchanged, since the FIFO depth stays 24.
* The scan chains keep their ports and domains, and their lengths change with
  the new placement (table below). The clock gates pass every clock pulse
  while ``scan_en`` is high, so shift needs no other setting.
* Register names inside the block change where a register now stands behind
  its own gate (for example ``u_regs.g_rx_counter[4].count`` for
  ``u_regs.rx_counts[4]``). Nothing of the parent's refers to them.

Release 2.0 stays rebuildable by ``make signoff`` on a clean checkout of
``af29472``.

Release 2.0
===========

Release 2.0 is a new layout of the block from its RTL, in the same outline
with the same macros, pins, power grid, scan plan and clock-tree plan. It
carries the time-load rules of releases 1.1 and 1.2 in the RTL and fixes the
faults that those gate-level releases could not reach (*MCRS block
specification*, "Time loads", "Transmit buffer and release" and "Register
port"). ``make handoff`` builds its views into ``build/handoff`` with the file
names of every earlier release. For a parent, the change is this:

* The abstract is unchanged. ``make abstract-pins`` compares every pin of the
  2.0 abstract, shape by shape, with a table of release 1.0's abstract
  (``signoff/abstract_pins_1_0.txt``) and fails on any difference.
* Every other view is new: timing models, netlists, parasitics, stand-alone
  constraints and the GDS. Use the 2.0 set together, and do not mix it with
  files of an earlier release.
* After a forward time load the block now sends the rest of a begun grant
  from the slot at which the allocator resumes it, instead of losing it, and a
  burst released before a forward load of f positions may leave up to f slots
  past its grant. The MPCP must keep that overrun within the guard interval
  that the OLT leaves before the next ONU, and must space time loads at least
  16 core cycles apart (*MCRS interface*, "Time loads").
* The register port no longer sends a ``reg_ack`` for a request that the host
  dropped. The dropped access still completes in the core, and a dropped read
  does not load ``reg_rdata``. A host must not raise ``reg_req`` again while
  ``reg_ack`` is high (*MCRS interface*, "Register port").
* The scan chains keep their ports and domains, and their lengths change with
  the new placement (table below). A tester's shift takes the longest chain.
* The reset ports' 1 ns bound, which the models cannot carry, has 799.5 ps
  to spare on the flat block of 2.0 at SS. Every other port group of the 2.0
  models lies within 2.4 ps of the flat block, but for ``scan_in[10]`` in the
  ``shift`` mode, whose setup the model reads 19.8 ps tighter than the flat
  block (on the safe side, with 6.4 ns to spare).
* Ports, pins, the register map, counters, SRAMs, clocks, modes and
  constraints are unchanged.

Releases 1.0, 1.1 and 1.2 are rebuilt by ``make signoff`` on a clean
checkout of their own commits (fb27234, d00d441 and afa9360). Their hand-off
views then lie in ``build/handoff``, ``build/eco/time_load/handoff`` and
``build/eco/load_fix/handoff`` of that checkout.

Outline and pins
================

The die is 220.32 x 110.16 um with its long edges north and south, and the
core inside it runs from (4.32, 2.16) to (216.00, 108.00). Signals use M1 to
M7 inside the block. The abstract obstructs M1 to M8 over the whole outline
and leaves M9 to the supply pins, so nothing of the parent may route over the
block below M9. It also obstructs the threshold-voltage implant layers (LVTN,
LVTP, SLVTN and SLVTP) over the whole outline. These are kept because the
block's rows carry LVT and SLVT cells everywhere, so no cell or fill of the
parent may overlap the block on those layers.

Every signal pin sits on the outline, on M5 on the north and south edges and
on M4 on the west and east edges, each 0.024 um wide and 0.144 um deep. Each
clocked port has a register close to its pin (the worst is 28.1 um away). The
MAC and grant ports face the MAC on the north edge, the PCS ports face the
SerDes on the south edge, the register port is on the west edge and the test
port on the east edge. The table is written from the abstract, and spans are
measured along the edge from the die's lower-left corner, to the pin's centre.

.. include:: integration_pins.rst


Clocks
======

All five clocks are asynchronous to each other. Build each one to the block's
pin and balance the registers next to the block to the insertion delay below,
because every port budget counts from the mean clock arrival at the block's
own registers. The insertion delay is measured from the clock pin to the
clock pins of the registers at the slow corner (``make clock-report`` on the
routed database of 2.6, run 30), against a cap of 350 ps.

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 14 14 12 10

   * - Port
     - Frequency
     - Registers
     - Mean insertion
     - Max insertion
     - Skew
     - Chains
   * - ``clk_core``
     - 1.0 GHz
     - 14,479
     - 244.5 ps
     - 270.0 ps
     - 54.0 ps
     - 0 to 9
   * - ``clk_tx``
     - 390.625 MHz
     - 217
     - 133.0 ps
     - 136.2 ps
     - 6.9 ps
     - 14
   * - ``clk_rx0``
     - 390.625 MHz +/-100 ppm
     - 1,806
     - 181.6 ps
     - 189.4 ps
     - 33.5 ps
     - 10, 11
   * - ``clk_rx1``
     - 390.625 MHz +/-100 ppm
     - 1,806
     - 176.2 ps
     - 191.0 ps
     - 37.7 ps
     - 12, 13
   * - ``clk_reg``
     - 100 MHz
     - 83
     - 67.9 ps
     - 68.9 ps
     - 2.8 ps
     - 15

The SRAM clock pins hang on the register tree of their domain, so the table
covers them. The core and transmit PLLs must lock to the same reference,
because the transmit position is counted in the core domain at 25/64 of a
slot per cycle and bursts would drift off their grants otherwise. The two
receive clocks must track the OLT's slot rate, and their phase difference
(the channel skew) must stay within 600 ns. In the ``shift`` mode every clock
port runs at 100 MHz.


Port budgets
============

Each budget is the external delay that the parent may use, counted from the
mean clock arrival at the block's registers. The internal share is what is
left of the period after the budget and the setup uncertainty (3% of the
period). Hold is checked with 0 ps of external delay and 8 ps of uncertainty.

.. list-table:: ``func`` mode
   :header-rows: 1
   :widths: 24 10 14 20 14

   * - Ports
     - Edge
     - Clock
     - External delay
     - Internal share
   * - ``mac_tx_valid``, ``mac_tx_data``, ``mac_tx_ctrl`` in, ``mac_tx_ready``,
       ``mac_tx_llid``, ``mac_rx_*`` out
     - north
     - ``clk_core``
     - 450 ps in and out
     - 520 ps
   * - ``grant_*`` in, ``grant_ready`` out
     - north
     - ``clk_core``
     - 500 ps in and out
     - 470 ps
   * - ``pcs_rx0_*``, ``pcs_rx1_*`` in
     - south
     - ``clk_rx0``, ``clk_rx1``
     - 1100 ps in
     - 1383 ps
   * - ``pcs_tx0_*``, ``pcs_tx1_*`` out
     - south
     - ``clk_tx``
     - 1200 ps out
     - 1283 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in,
       ``reg_ack``, ``reg_rdata`` out
     - west
     - ``clk_reg``
     - 5000 ps in and out
     - 4700 ps
   * - ``scan_in`` in, ``scan_out`` out
     - east
     - none
     - ``scan_in`` held at 0, ``scan_out`` bounded at 1 ns
     -

.. list-table:: ``shift`` mode (every clock at 10 ns)
   :header-rows: 1
   :widths: 24 10 14 20 14

   * - Ports
     - Edge
     - Clock
     - External delay
     - Internal share
   * - ``scan_in[n]`` in, ``scan_out[n]`` out
     - east
     - the clock of chain n
     - 3000 ps in and out
     - 6700 ps
   * - every functional input
     - all
     - none
     - held at 0 by case analysis
     -
   * - every functional output
     - all
     - none
     - bounded at 1 ns
     -

You must not time a port against the budget of the other mode. The stand-alone
constraints in ``build/handoff/sdc`` write every port delay as a number for
one mode and corner (``mcrs_func_ss.sdc`` and so on), because the clock
arrival at the reference register differs by about 35 ps between corners.
They keep the crossing constraints of the block with their reasons, so that a
flat run of the chip times the block as its own sign-off did.


Resets and test control
=======================

Each domain has its own active-low reset port (``rst_core_n``, ``rst_tx_n``,
``rst_rx0_n``, ``rst_rx1_n``, ``rst_reg_n``). The ports are asynchronous and
can be asserted and released in any order. The block brings each one into its
domain through a two-flop synchronizer without an asynchronous path, so each
clock must run while its reset is held, and the least reset widths and the
exact release edge of every domain are given in *MCRS interface* (section
Resets).

Inside the block, the longest path from a reset pin is bounded at 1 ns
without clock latency, and it met that bound with 802.1 ps to spare at SS
in release 2.6 (run 30),
since each port reaches only the first stage of its own synchronizer. The timing models cannot carry that bound, because their check from
a reset pin already holds the tree's latency. Drive the resets from
registers or synchronizers of the parent, free of glitches, and time the 1 ns
bound on the flat block, never on the model.

A typical start is:

#. Start all clocks and hold all resets low.
#. Release the resets in any order.
#. Load the MPCP time with ``grant_time_load`` once the core is out of reset,
   and check ``STATUS`` bit 2.
#. Configure ``ENVELOPE_MAX`` if the default of 192 does not suit, and start
   sending grants.

``test_mode`` and ``scan_en`` must be held at 0 in functional operation. With
``test_mode`` at 1 every domain reset follows its port directly, and the
shift mode needs ``scan_en``, ``test_mode`` and every reset port at 1.

.. list-table:: Scan chains (``scan_in[n]`` to ``scan_out[n]``)
   :header-rows: 1
   :widths: 12 20 16 16

   * - Chain
     - Clock
     - Flops, 2.5 (run 24)
     - Flops, 2.6 (run 30)
   * - 0
     - ``clk_core``
     - 1,229
     - 1,512
   * - 1
     - ``clk_core``
     - 1,247
     - 1,410
   * - 2
     - ``clk_core``
     - 1,229
     - 1,506
   * - 3
     - ``clk_core``
     - 1,198
     - 1,418
   * - 4
     - ``clk_core``
     - 1,200
     - 1,389
   * - 5
     - ``clk_core``
     - 1,220
     - 1,451
   * - 6
     - ``clk_core``
     - 1,228
     - 1,451
   * - 7
     - ``clk_core``
     - 1,251
     - 1,469
   * - 8
     - ``clk_core``
     - 1,194
     - 1,424
   * - 9
     - ``clk_core``
     - 1,209
     - 1,441
   * - 10
     - ``clk_rx0``
     - 962
     - 964
   * - 11
     - ``clk_rx0``
     - 844
     - 842
   * - 12
     - ``clk_rx1``
     - 916
     - 916
   * - 13
     - ``clk_rx1``
     - 890
     - 890
   * - 14
     - ``clk_tx``
     - 217
     - 217
   * - 15
     - ``clk_reg``
     - 83
     - 83

Each chain holds one clock domain, and no chain ends on a synchronizer's first
stage. The scan flops of ASAP7 have only an inverted output, so each flop
inverts the bit that it passes on, and a chain of odd length delivers the
complement of what was shifted in. The chains are ordered by placement, so
their order changes with every layout, and ``build/layout/scan_chains.txt``
lists the flops of each.


Power
=====

The block has one supply, VDD at 0.7 V, with VSS. Its supply pins are the M9
straps of its own grid, 1.6 um wide, running from 2.15 to 108.01 um across
the core. The 19 VDD straps start at x = 14.32 + 10.8 k um and the 20 VSS
straps at x = 8.92 + 10.8 k um (left edge of each strap). Run the chip's
grid over them on M9 and land vias on every strap, or feed them from the
chip's bumps directly. Below M9 the block has its own M8 straps at the same
pitch, M7 straps every 5.4 um, M5 and M6 straps over cells and macros, and the
M1 and M2 rails.

Static IR drop is limited to 2% of the supply from the bump to every cell.
The block's sign-off measures its own share from its M9 pins down, with every
M9 strap held at the supply, and found 0.162% (1.14 mV) at 43.1 mW in
release 2.6 (run 30). Budget 0.5% of the 2% to the block, which
leaves 1.5% for the chip grid from the bumps to the block's M9 straps. The
power is an estimate, because the SRAM models are typical only, and it was
taken from the activity of the sustained workload bench run.


Hand-off files
==============

``make handoff`` writes these files into ``build/handoff`` from the routed
database, and ``build/handoff/MANIFEST`` lists each with its mode, corner and
the step that made it.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``layout/mcrs.odb``, ``mcrs.def``, ``mcrs.gds``
     - routed database, its DEF and the merged GDS
   * - ``lef/mcrs.lef``
     - abstract: outline, signal pins as placed, supply pins on M9,
       obstructions on M1 to M8 and on the LVT and SLVT implant layers
   * - ``lib/mcrs_func_ss.lib``, ``mcrs_func_ff.lib``,
       ``mcrs_shift_ss.lib``, ``mcrs_shift_ff.lib``
     - timing models from the routed database and its parasitics, one mode
       and one corner each
   * - ``netlist/mcrs.v``, ``mcrs_sim.v``
     - final netlist, and a copy without taps, fill and decaps for simulation
   * - ``spef/mcrs_ss.spef``, ``mcrs_tt.spef``, ``mcrs_ff.spef``
     - parasitics of each sign-off corner
   * - ``sdc/mcrs_MODE_CORNER.sdc``
     - stand-alone constraints of each mode and corner
   * - ``reports/``
     - sign-off summary, worst paths by mode and corner, power, IR drop,
       clock and Gray bus report, DRC and LVS summaries

``make handoff-check`` times each model in a wrapper under the same
constraints and compares every port group's worst setup and hold slack with
the flat block (``runs/09_handoff_views.rst``).


Estimates and what was not checked
==================================

* Every figure that rests on the SRAM models is an estimate, because the
  fakeram views of the kit are typical only: timing through the macros
  (derated by 10% instead of 5%), the power and the IR drop. The timing
  models' arcs through the SRAMs are estimates for the same reason, and the
  10% SRAM derate cannot be carried by a model arc.
* The SRAM cells of the kit are empty in GDS. DRC and LVS therefore do not see
  inside the macros, and the wiring that lands on their pins is checked only
  against their LEF.
* ASAP7 has one set of extraction rules, so the SPEF of every corner is the
  same extraction. There are no separate maximum and minimum RC corners.
* The timing models' delay arcs carry no derate, so the parent must derate
  the model like any cell (5% late and early).
* The reset bound above cannot be timed on the models.
* No chip has read the abstract or the models yet, and no tool other than the
  project's own timer has read the models.
