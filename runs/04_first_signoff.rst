First whole sign-off
====================

The frozen RTL (``621b72d``) was synthesized, taken through the flow to GDS and given to the
sign-off command in both modes at the slow, typical and fast corners. Synthesis met clk_core by
its estimate with 12 ps to spare; the flow's final report gave WNS +59.8 to +95 ps at the slow
corner, 0 routing violations and 0 antenna violations.

Passed at the first attempt: lock, design, bench, coverage, mutants, size, structure, placement,
macros, grid, equiv, rtl, lvs, parasitics, corners, clocks, constrained, sdc and drc. The misses,
with their lines from the report, causes and fixes:

* crossings: ``13233 crossings with no [[crossing]] entry``. The configuration listed no
  crossings. Each is now listed by scheme with its reason: Gray pointers, toggles and the
  handshake as synchronizers, reset ports and synchronized resets as resets, FIFO words and
  register transfers as qualified, and the consensus term of the test-mode reset select as
  other, with the reason it never changes a register.
* electrical: ``14 ports meet logic with no buffer or pad between: scan_in[0] ...``. Synthesis saw
  no load on the scan inputs, so the flow's port buffering passed them by. The stitch script now
  buffers each scan input next to its pin.
* slack: ``hold/func/FF: -0.001009 ns ... u_tx_buffer1.head_ctrl[2] to head_data[2]/SI``, where the
  flow had seen +3.4 ps. The hold margin of repair is raised from 5 to 10 ps.
* slack: ``hold/shift/SS: -0.097159 ns, u_reg_port.address[8] to u_regs.access_address[8]/D; 68 of
  24226 endpoints``. In shift the register transfers were timed as paths between related 10 ns
  clocks. The crossing constraints are now one file that both modes read.
* gatesim: every run failed on the synthesized netlist from random starts (``LLID 8c80 had 1 MAC
  requests but its headers on the line count 0 payload slots``), because the bench counted a
  request seen before the first reset; and on the final netlist because it held ``scan_out`` at 0,
  which follows the chains once they are stitched. Both are bench faults, mended in the bench.
* power and ir: not measured, because the workload run failed on the final netlist for the
  ``scan_out`` reason above.
* exceptions: 18 exceptions without a reason and 2 matching no path. The constraints were edited
  while this run was reading them, so the report's line numbers point into the new files. Judged
  again by the next run.

A second run, on the layout with the scan input buffers and the 10 ps margin, was stopped after
its timing checks, which showed three more causes:

* electrical: ``6 ports meet logic with no buffer ... scan_in[12], scan_in[13] ...``. Repair takes
  a port held by case analysis as a constant and removed 5 of the 16 new buffers. They are now
  two in series and kept untouched.
* slack: ``hold/func/SS: -0.030678 ns, mac_tx_ctrl[0] to u_tx_ingress.ctrl_port[0]/D; 47 of 27830
  endpoints`` (124 at the fast corner). The budgets count from the mean clock arrival, which
  after routing sat 36 ps before the port registers' own clock (0.1847 against 0.2208 ns at the
  slow corner). Every input net with a register under 45 ps of hold slack after the tree now gets
  two buffers before repair (196 nets).
* slack: ``hold/shift/SS: -0.032028 ns, scan_in[12] to u_rx_elastic1.g_entry[6].value[10]/SI``.
  The tester's scan input arrives with no minimum delay; the two kept buffers cover it.
* crossings: the consensus-term entry also named the synchronized resets, which the reset
  entry before it had already taken (``matches no crossing that an earlier entry has not
  taken``). It now names only the ports.

Mutant draw of this RTL: all-modules and control bars passed; survivors 96 (``test_mode`` stuck
at 1 in a reset select, which shortens a domain's reset by two cycles and leaves no mark at the
ports that the bench checks) and 99 (the register handshake's drop condition, visible only to a
host that breaks the handshake).
