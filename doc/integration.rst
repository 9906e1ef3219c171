=========================
MCRS integration notes
=========================

The MCRS block is hardened flat in ASAP7 and delivered as a routed macro with
its abstract, timing models and constraints. These notes give what you need to
place it in the ONU MAC: clocks, resets, port budgets, the views and the power
figures. Formats and protocols are in *MCRS interface*.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 28 32

   * - Port
     - Frequency
     - Source
     - Note
   * - ``clk_core``
     - 1.0 GHz
     - ONU core PLL
     - must share its reference with the transmit PLL
   * - ``clk_tx``
     - 390.625 MHz
     - transmit PLL
     - both channels
   * - ``clk_rx0``, ``clk_rx1``
     - 390.625 MHz +/-100 ppm
     - each channel's SerDes
     - one frequency over time, skew within 600 ns
   * - ``clk_reg``
     - 100 MHz
     - board
     -

All clocks are asynchronous to each other. The transmit position is counted in
the core domain at 25/64 of a slot per cycle, so the core and transmit PLLs
must lock to the same reference, or bursts drift off their grants. The two
receive clocks must track the OLT's one slot rate, and their phase difference
(the channel skew) must stay within 600 ns. In the scan shift mode every clock
port runs at 100 MHz.

Resets
======

Each domain has its own active-low reset, and they can be asserted and
released in any order. The block synchronizes resets through flops without
an asynchronous path, so each clock must run while its reset is held, and the
least reset widths in *MCRS interface* (section Resets) apply. A domain leaves
reset on the second or third rising edge of its clock after the port rises.

A typical start is:

#. Start all clocks and hold all resets.
#. Release the resets in any order.
#. Load the MPCP time with ``grant_time_load`` once the core is out of reset,
   and check ``STATUS`` bit 2.
#. Configure ``ENVELOPE_MAX`` if the default of 192 does not suit, and start
   sending grants.

After a core reset alone the transmit position is 0 and must be loaded again,
and configuration registers are back at their defaults. In ``test_mode`` the
resets bypass the synchronizers, and in the shift mode they are held
inactive.

Port budgets and pin sides
==========================

External delays are counted from the mean clock arrival at the neighbor's
flops, which is balanced to the block's own insertion delay (at most 350 ps).
The internal share is what is left of the period after the external delay and
the setup uncertainty (3% of the period).

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 14 14 26

   * - Interface
     - Edge
     - Clock
     - External
     - Internal share
     - Ports
   * - PCS receive
     - south
     - ``clk_rxN``
     - 1.1 ns in
     - 1383 ps
     - ``pcs_rx0_*``, ``pcs_rx1_*``
   * - PCS transmit
     - south
     - ``clk_tx``
     - 1.2 ns out
     - 1283 ps
     - ``pcs_tx0_*``, ``pcs_tx1_*``
   * - MAC transmit and receive
     - north
     - ``clk_core``
     - 450 ps in and out
     - 520 ps
     - ``mac_tx_*``, ``mac_rx_*``
   * - grant
     - north
     - ``clk_core``
     - 500 ps in and out
     - 470 ps
     - ``grant_*``
   * - register
     - west
     - ``clk_reg``
     - 5 ns in and out
     - 4700 ps
     - ``reg_*``
   * - scan (shift mode)
     - east
     - shift clocks
     - 3 ns in and out
     - 6700 ps
     - ``scan_in``, ``scan_out``

The functional budgets above hold in the ``func`` mode only, and the scan
budget in the ``shift`` mode only. Each mode constrains the other mode's
ports as follows (``constraints/mcrs_func.sdc`` and ``mcrs_shift.sdc``), so
you must not time a port against its budget in the other mode.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Mode
     - Inputs of the other mode
     - Outputs of the other mode
   * - ``func``
     - ``scan_in`` held at 0 by case analysis, with ``scan_en`` and
       ``test_mode`` at 0
     - ``scan_out`` bounded by a maximum delay of 1 ns
   * - ``shift``
     - every functional input held at 0 by case analysis (MAC transmit,
       grant and time load, PCS receive, register port), with ``scan_en``,
       ``test_mode`` and every reset port at 1
     - every functional output bounded by a maximum delay of 1 ns

Every clocked port has a flop next to its pin. On the south edge each
channel's PCS receive pins lie near its corner (channel 0 west, channel 1
east) with the receive clock and reset in their middle, and the two PCS
transmit groups lie between the transmit macros, with ``clk_tx`` and
``rst_tx_n`` at the centre. ``clk_core`` and ``rst_core_n`` enter in the
middle of the north edge, and ``clk_reg`` and ``rst_reg_n`` with the register
port on the west edge. Signal pins are on M5 on the north and south edges and
on M4 on the west and east edges. The spans of every group are listed in
*MCRS block specification*, under floorplan.

Abstract and timing model
=========================

The abstract (LEF) gives the outline (220.32 x 110.16 um), the signal pins
and the supply pins on M9. Signals inside the block use M1 to M7 and the grid uses M8 and M9, so the
abstract obstructs every layer from M1 to M9 and nothing of the parent can
route over the block.

The timing model (Liberty) is written from the routed database for the slow
corner (SS, 0.63 V, 100 C) and the fast corner (FF), in the functional mode.
The SRAM macros have typical-only models and carry a 10% derate, so every arc
through a macro is an estimate. Arcs from the ports to the first flops and
from the last flops to the ports stay within the internal shares above.

Power
=====

The eight macros are taken at 10 mW together (1.5 mW for each
``fakeram_256x64`` and 1.0 mW for each ``fakeram7_256x34``). These are
estimates from typical-only models. Standard-cell power is taken from the
activity of the sustained workload run. Static IR drop inside the block is
held to 2% of the supply on each rail, and the drop of the parent's grid up to
the block's M9 pins adds to it, so the parent must budget its own share.

Hand-off
========

``make`` builds the hand-off views from a clean checkout:

* the routed database (DEF) and the merged GDS,
* the abstract (LEF) and the timing models (Liberty, slow and fast),
* the routed netlist and its extracted parasitics (SPEF),
* the constraints for the functional and the shift mode (SDC),
* the sign-off reports, the clock and Gray bus reports, and the scan chain
  lengths,
* these documents.

Figures that rest on the SRAM models are marked as estimates in the reports.
