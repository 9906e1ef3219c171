Trial synthesis and the FIFO depth
==================================

The whole RTL was synthesized at the slow corner (SS, LVT first with SLVT allowed) at the three
FIFO depths the architects accept, to set the depth D of the elastic and transmit-crossing FIFOs
so that the design comes nearest the planned 50,000 placed instances. The excerpts are in
``tools/logs/synth_depth12.txt``, ``synth_depth16.txt`` and ``synth_depth24.txt``.

======  ========  ==========  ==========  =====  ==================
depth   cells     registers   area um2    SLVT   synthesis estimate
======  ========  ==========  ==========  =====  ==================
12      31,967    10,081      9,363       2.7%   met, 5 ps spare
16      34,107    11,265      9,837       2.2%   met, 4 ps spare
24      37,490    13,669      10,692      2.4%   met, 0 ps spare
======  ========  ==========  ==========  =====  ==================

Each step of eight entries adds about 1,200 registers and 1,700 cells across the four FIFOs.

.. note::

   The sentence above is wrong by half. By the table, each entry of depth adds about 296
   registers (four FIFOs of 74 bits) and 423 to 535 cells: 12 to 16 adds 1,184 registers and
   2,140 cells, and 16 to 24 adds 2,404 registers and 3,383 cells. Release 2.1 sets the depth
   from these per-entry figures (``runs/13_area_power_recovery.rst``).
Even at 24 the netlist stays short of 50,000, so D is set to 24, the top of the range, and the
planned size is corrected to what the design needs rather than padded. After scan, taps, the
clock trees and repair, the placed count at depth 24 is given by the placement record.

The worst synthesis paths at depth 16 were the 32-bit event counters of the register unit
(about -53 ps by ideal clocks and fan-out wires, before any repair). At depth 24 the worst path
moved into the allocator's grant lookup. Both are inside one core cycle and were left to
placement-driven repair.
