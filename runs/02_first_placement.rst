First placement on the designed floorplan
=========================================

The depth-24 netlist was placed on the floorplan derived from it (flow/floorplan.tcl): standard
cells after the scan swap (7,475 um2, 13,669 flops) plus the eight macros (4,309 um2), over
53% utilization, give a core of 211.14 x 105.57 um at exactly 2:1. Deskew pairs stand in the
north corners, transmit pairs on the south edge inboard of them, every macro gap is either 0 or
at least 14 um, and the floorplan check passes.

Findings and fixes, in the order they were met:

* The scan swap rebuilds each flop, which dropped it from every crossing exception of the SDC.
  The crossings were then timed as synchronous paths (WNS -514 ps on clk_core). The swap script
  now reads the constraints again, and the crossings are bounded as written.
* The SRAMs' own straps left the control macro of ``u_rx_deskew0`` without VDD. The core's M5
  and M6 straps now run over the macros, and the floorplan stage stops on any unconnected supply.
* The receive port buffers were placed above the elastic FIFO fences, so every receive bit
  crossed its fence twice. The fences now start eight rows above the south edge.
* The PCS transmit pins lay under the transmit macros, 44 um from their registers. They now sit
  between the two transmit pairs.
* A global route of the placed design left 101 gcell edges over capacity by one track, all at
  the top of the elastic FIFO fences. A lower fence density moved the overflow rather than
  removing it, so it was reverted; the clock-tree and routing stage takes this up.
* A static IR estimate at 70 mW (slow corner, default activity) read 5.4% (VDD) and 6.1% (VSS).
  Halving the M5 strap pitch and doubling the M8 and M9 straps brought it to 2.7% and 2.9%,
  still above the 2.0% limit; the thin M1 and M2 rails carry most of the drop.

Placed result (slow corner, ideal clocks, before any timing repair):

==========  ========  ========
clock       WNS ps    TNS ps
==========  ========  ========
clk_core    +26.0     0
clk_tx      +1075.3   0
clk_rx0     +1226.0   0
clk_rx1     +1215.7   0
clk_reg     +4546.3   0
==========  ========  ========

40,160 placed cells plus 3,895 taps, 54.7% utilization, 4.1% of cells SLVT. Each Gray bit lies
within 8.7 um of its first synchronizer stage and the bits of one bus within 4.6 um of each
other. The clk_core slack moved between -22 and +36 ps over the placement runs; the
near-critical paths are the 32-bit counters and the deskew control-word parity.
