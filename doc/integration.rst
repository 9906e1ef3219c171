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

The figures below come from the release run recorded in
``runs/07_clean_signoff.rst`` unless a line names another run.

Release 1.2
===========

Release 1.2 is a second functional ECO, stacked on the routed release 1.1,
that keeps a burst already on the line from underrunning after time loads
back (*MCRS block specification*, "Transmit buffer and release"). Its
hand-off views are built by ``make load-fix-handoff`` into
``build/eco/load_fix/handoff`` with the same file names as those of the
earlier releases, and ``make signoff`` builds all three. For a parent, the
change is this:

* The abstract is unchanged. ``make load-fix-handoff`` compares every pin of
  the 1.2 abstract with that of 1.0, shape by shape, and fails on any
  difference.
* The timing models, netlists, parasitics and stand-alone constraints are
  new. Use the 1.2 set together, and do not mix it with files of 1.0 or 1.1.
* The ECO adds 42 scan flops, all stitched into core-domain chains beside
  the allocator. In 1.2 chain 4 holds 978 flops and chain 5 holds 1,022
  (980 in 1.1, 977 in 1.0); the other chains are as in the scan table below.
  A tester's shift takes the longest chain.
* The reset ports' 1 ns bound, which the models cannot carry, has 878.9 ps
  to spare on the flat block of 1.2. Every other port group of the 1.2
  models lies within 3.2 ps of the flat block (``runs/11_load_fix_eco.rst``).
* Ports, pins, the register map, counters, SRAMs, clocks and constraints are
  unchanged, and so is every figure of this guide that the ECO does not
  name.

Release 1.1
===========

Release 1.1 is a functional ECO of the routed release 1.0 that changes what
the transmit path does after a time load back (*MCRS block specification*,
"Allocator" and "Transmit buffer and release"). Its hand-off views are built
by ``make eco-handoff`` into ``build/eco/time_load/handoff`` with the same
file names as those of release 1.0, and ``make signoff`` builds both. For a
parent, the change is this:

* The abstract is unchanged. ``make eco-handoff`` compares every pin of the
  1.1 abstract with that of 1.0, shape by shape, and fails on any difference.
  The outline, the supply pins and the obstructions are those of 1.0.
* The timing models, netlists, parasitics and stand-alone constraints are
  new, because the ECO adds cells. Use the 1.1 set together, and do not mix
  it with 1.0 files.
* Four scan flops are added to the core-domain chains. In 1.1 chain 4 holds
  978 flops and chain 5 holds 980 (977 each in 1.0); the other chains are as
  in the scan table below.
* The reset ports' 1 ns bound, which the models cannot carry, has 883.5 ps to
  spare on the flat block of 1.1 (885.2 ps in 1.0). Every other port group of
  the 1.1 models lies within 3.3 ps of the flat block (``runs/10_time_load_eco.rst``).
* Ports, pins, the register map, counters, SRAMs, clocks and constraints are
  unchanged, and so is every figure of this guide that the ECO does not
  name.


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
routed database), against a cap of 350 ps.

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
     - 9,779
     - 216.7 ps
     - 236.0 ps
     - 30.8 ps
     - 0 to 9
   * - ``clk_tx``
     - 390.625 MHz
     - 212
     - 166.1 ps
     - 167.6 ps
     - 4.0 ps
     - 14
   * - ``clk_rx0``
     - 390.625 MHz +/-100 ppm
     - 1,806
     - 178.7 ps
     - 190.7 ps
     - 21.1 ps
     - 10, 11
   * - ``clk_rx1``
     - 390.625 MHz +/-100 ppm
     - 1,806
     - 174.0 ps
     - 179.3 ps
     - 11.7 ps
     - 12, 13
   * - ``clk_reg``
     - 100 MHz
     - 82
     - 67.8 ps
     - 68.5 ps
     - 1.6 ps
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
without clock latency, and it met that bound with 885.2 ps to spare at SS,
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
   :widths: 12 20 16

   * - Chain
     - Clock
     - Flops
   * - 0
     - ``clk_core``
     - 977
   * - 1
     - ``clk_core``
     - 977
   * - 2
     - ``clk_core``
     - 977
   * - 3
     - ``clk_core``
     - 977
   * - 4
     - ``clk_core``
     - 977
   * - 5
     - ``clk_core``
     - 977
   * - 6
     - ``clk_core``
     - 977
   * - 7
     - ``clk_core``
     - 986
   * - 8
     - ``clk_core``
     - 993
   * - 9
     - ``clk_core``
     - 953
   * - 10
     - ``clk_rx0``
     - 962
   * - 11
     - ``clk_rx0``
     - 844
   * - 12
     - ``clk_rx1``
     - 918
   * - 13
     - ``clk_rx1``
     - 888
   * - 14
     - ``clk_tx``
     - 212
   * - 15
     - ``clk_reg``
     - 82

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
M9 strap held at the supply, and found 0.148% (1.035 mV) at 47.7 mW. Budget 0.5% of the 2% to the block, which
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
