Clock trees, repair and routing
===============================

Fourteen runs took the placed depth-24 design from the clock tree to GDS. Every stage from the
tree to GDS took under three minutes at eight threads. Setup is at the slow corner, hold at the
fast one; figures marked extracted come from the flow's final parasitics.

======  ================  ==============  ===========  ========  ===  ============================================
run     stage reached     WNS slow ps     hold fast    overflow  DRC  change
======  ================  ==============  ===========  ========  ===  ============================================
1       placement         +19.7 ideal     n/a          9         n/a  fences take the unnamed read-mux gates
2       GDS               +54 extracted   -0.6         48        0    first tree; 8,807 + 825 hold buffers
4       global route      +28             +3.7         0         n/a  tree buffers and half-input gates in fences
5       GDS               +96.8 extr.     +4.95 extr.  0         0    chains kept behind one clock gate
8       detailed route    +42.0           +5.0         7         --   0.09 um M2 rails (stopped): 531 FAx1 pins unreachable
10      global route      +36.9           +5.1         3         n/a  M5 0.9 um, M6 1.8 um, padding at XOR gates
14      GDS               +95.3 extr.     +3.44 extr.  3         0    kept
======  ================  ==============  ===========  ========  ===  ============================================

Fence congestion. Synthesis is flat, so the FIFO read muxes had no unit name and were placed
outside the exclusive fences, and every one of the 24 x 74 mux inputs crossed a fence edge
(101 gcell edges over at placement). ``flow/regions.tcl`` now adds to each fence the unnamed gates
that take at least half their inputs from the unit. Placement overflow fell to 0 to 9 edges.

Hold. After the first tree, repair added 8,807 hold buffers. Two causes stood out: scan chains
cut in location strips hopped between FIFO entries whose gated clocks arrive up to 35 ps apart
(for example ``u_tx_cdc0.g_entry[8].stored[73]`` to ``g_entry[23].stored[72]`` SI, -18 ps), and
each of the 24 entries buffered the same PCS receive bit on its own (``pcs_rx0_data[62]``, -17 ps).
The stitch script keeps the flops behind one clock gate together, and each input net with eight
or more registers under the margin gets one shared buffer before repair. Hold endpoints after
the tree fell from 7,473 to 782, hold buffers to 1,872 + 489.

IR drop. The CRC XOR trees of the two header checkers and the transmit header run at about 60
times the mean power density, and the drop sits in the M1 and M2 rails between the M5 via stacks
(3.7 mV across single rail segments against about 1 mV on M5 to M8). Wider M2 rails broke pin
access on the full adders (run 8), and a 0.675 um M5 pitch left M5 1.2% of the signal demand.
M5 straps every 0.9 um, M6 every 1.8 um and six free sites beside every XOR and XNOR gate took the
routed estimate from 2.68% / 2.37% (VDD / VSS) to 1.42% / 1.47% at 92 mW (typical corner, 0.1
input activity, the limits' SRAM powers). The flow's own report, at the slow corner without the
SRAM powers, reads 2.31% / 2.37%. The sign-off figure, at the workload's activity, decides.

Result of run 14 (slow corner unless stated):

========================  ====================================================
setup WNS, TNS            +95.3 ps, 0 (fast corner +286.7 ps)
hold WNS                  +13.0 ps slow, +3.44 ps fast (clk_reg)
global route overflow     3 edges over by one track, inside the tx_cdc0 fence
detailed route            0 violations, 0 antenna violations
instances                 43,695 standard cells, 3,895 taps, 8 macros
utilization               57%
========================  ====================================================

==========  ===========================  ======
clock       insertion min/mean/max ps     skew
==========  ===========================  ======
clk_core    208.0 / 221.7 / 242.3         34.4
clk_tx      133.8 / 135.5 / 137.8         4.0
clk_rx0     146.4 / 154.1 / 161.2         14.8
clk_rx1     157.6 / 167.6 / 174.2         16.7
clk_reg     71.0 / 71.5 / 71.9            0.9
==========  ===========================  ======

The eight Gray buses: worst delay 154.8 ps, worst spread 24.5 ps. Not run in these runs: the
sign-off command, KLayout DRC and LVS, and timing of the shift mode in the flow. Run 14 was made
on the netlist of the RTL before freeze; the signed-off database is rebuilt from the frozen RTL
(see the sign-off record).
