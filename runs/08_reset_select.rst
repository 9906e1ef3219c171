Kit-cell reset select
=====================

A crossing review finds that the raw reset ports reach functional registers through the consensus
term of the inferred test-mode select. On the synthesized netlist of ``ce17b5b``, with
``test_mode`` held at 0, OpenSTA (run by hand) traced ``rst_core_n`` to 2,161 register inputs,
``rst_tx_n`` to 226 and each receive port to 27. This run takes up the kit-cell select of
``b4b5910`` again (an INVx1 and an OAI22x1 inside ``mcrs_reset_sync``), which had missed clk_core
by more than 800 ps and was reverted.

Cause
-----

The select of ``b4b5910`` was synthesized again unchanged, with the same result. Synthesis
missed clk_core by 809 ps by its estimate of the layout, found the clock out of reach and then
built the rest of the design for area. The latest paths of its estimate run through the select of
a crossing synchronizer. One of them, from ``u_core_reset_sync.stage[1]`` to
``u_tx_egress1.pcs_data[58]``, is needed at 66.5 ps and arrives at 343.0 ps (slack -276.5 ps):

==================================  =====================  ============  =========
instance                            cell                   arrival (ps)  load (fF)
==================================  =====================  ============  =========
``u_core_reset_sync.stage[1]``      DFFHQNx1_ASAP7_75t_SL  55.3          1.34
``u_core_reset_sync.u_select``      OAI22x1_ASAP7_75t_L    87.8          2.50
inverter                            INVx4_ASAP7_75t_SL     104.8         6.23
``u_core_reset_tx_sync.u_select``   OAI22x1_ASAP7_75t_L    135.7         2.88
four gates of the tx reset logic                           343.0
==================================  =====================  ============  =========

The others run from ``rst_rx0_n`` and ``rst_rx1_n`` through ``u_rx0_reset_core_sync.u_select`` and
``u_rx1_reset_core_sync.u_select`` into clk_core registers, at about -285 ps. The excerpts are in
``tools/logs/synth_reset_select.txt``.

The far synchronizers took ``!core_reset`` (and likewise the tx, rx0 and rx1 resets) on the
select's port pin B2. Synthesis does not carry the case value of ``test_mode`` through the kept
inverter, so B1 is not known to be 1 and the B2 arc stays live in its timing. A register of
clk_core then drives clk_tx registers through that arc, and clk_rx0 and clk_rx1 registers drive
clk_core ones, as ordinary paths between unrelated periods. The closest edges leave about 66 ps,
so no netlist meets them. Synthesis then built for area, and the worst path of the
finished netlist became a chain of FAx1 cells in ``u_rx_header_check0`` at -1,289 ps.

A weak kept cell driving the domain reset is not the cause. Each OAI22x1 drives one inverter in
the netlist (2.5 fF on ``u_core_reset_sync.u_select``), and synthesis builds the reset tree behind
it. OpenSTA, run by hand on the same netlist, propagates ``test_mode`` through the inverter and
times none of these paths.

Fix
---

Each select now takes a port on its bypass. ``mcrs_reset_sync`` has a second input,
``reset_n_test``, for B2. The five port synchronizers give it their own port, and the six far
synchronizers give it the near domain's port (``rst_core_n`` for ``u_core_reset_tx_sync``). Their
chains keep the synchronized reset. In test mode the near domain's reset equals its inverted port,
so the function is unchanged, and the synchronizer depth and the reset exit cycle are as before.
The only path through B2 that synthesis still sees starts at a reset port, under the existing
1 ns bound. The select stays two kit cells behind the wrapper, and no cell is sized or kept beyond
what the RTL instantiates.

A constraint was tried first and failed. ``set_disable_timing -from B2 -to Y`` on every
``u_select``, added in a scratch copy of the synthesis script, left the estimate unchanged (missed
by 869 ps, the same paths). It was not committed.

Results
-------

Synthesis figures are from ``make synth``. Flow figures are from the final report of
``make final`` at the slow corner. Cells are standard cells with taps, without fillers. The
baseline is the layout of ``ce17b5b`` in the main build folder, whose RTL equals that of
``e88c301``.

==========================================  ==================  ===================  ==================
figure                                      inferred mux        kit cells, b4b5910   kit cells, fix
==========================================  ==================  ===================  ==================
synthesis estimate of the layout            met, 12 ps spare    missed by 809 ps     missed by 35 ps
synthesis WNS / TNS, ideal clocks           -49.5 / -309 ps     -1,288.6 / -627,208  -65.9 / -229 ps
synthesized cells                           38,059              35,754               36,964
register inputs a raw reset port reaches    2,161 and 226 (1)   own stage only       own stage only
flow setup WNS / TNS                        +54.81 / 0 ps       not run              +69.25 / 0 ps
flow hold WNS, violations                   +7.06 ps, 0         not run              +6.81 ps, 0
cells after layout                          48,389              not run              46,983
utilization                                 56.6%               not run              56.1%
crossings with the scheme other entry       needed              not run              removed, PASS
==========================================  ==================  ===================  ==================

(1) From ``rst_core_n`` and ``rst_tx_n``, by OpenSTA on the synthesized netlist with
``test_mode`` at 0. Each receive port reached 27.

The 35 ps that the synthesis estimate still misses is on ``rst_rx1_n`` to
``u_rx1_reset_core_sync.stage[0]`` through ``u_rx1_reset_sync.u_select``, a crossing under the
1 ns bound. Neither the flow nor the sign-off slack check reports it. For comparison, the final layout of
``e88c301`` (run 06) gave +66.90 ps.

Checks run on the fix:

* Equivalence of the synthesized netlist with the RTL: EQUIVALENT (exit 0, 38 s). Glitches on
  resets are not judged there (control_rule off).
* Equivalence of the same netlist with the RTL of ``ce17b5b`` (the inferred mux), by the same job
  in a scratch folder: EQUIVALENT (exit 0, 30 s), so the select and the port bypass change no
  function with ``scan_en`` at 0.
* Sign-off ``lock,design,bench``: PASS, 19 of 19 bench items, which include the exact release
  edge of every domain (100 s).
* The project's simulator on the same twelve runs, with every model in ``tb/models`` named on
  the command line: 12 passed, 0 failed (11 s). ``make bench`` itself stops at once, because it
  hands the model files to the simulator as one argument joined by newlines. That happens with
  the three older models as well, and the rule was not changed here.
* Sign-off ``crossings`` on the routed layout, without the scheme other entry: PASS, 6 of 6. Each
  reset port reaches only ``stage[0]`` of its own synchronizer.
* Sign-off ``slack`` and ``electrical`` on the routed layout: PASS, 36 of 36 and 13 of 13, with
  setup slack 77.3 ps and hold slack 6.6 ps over both modes and all corners (842 s for the three
  groups). The last whole sign-off, on run 06, recorded 75.2 ps and 4.2 ps (``signoff.csv``).

Not run or not checked
----------------------

* The first layout of the fix, on ``e88c301``, stopped in clock tree synthesis with ``[ERROR
  DPL-0036] Detailed placement failed, 74 sites short``. Its outline was derived from the smaller
  netlist (22,176 against 22,404 um2 of core), and 1,987 hold buffers went in. The fence that ran
  short was not found. On ``ce17b5b``, which holds the outline as numbers and sizes the port
  strips for their hold buffers, the same RTL reached GDS.
* Mutants, coverage, gate-level simulation, power, IR drop, DRC, LVS and the other timing groups
  were not run on this layout. Mutant 96 (``test_mode`` stuck at 1 in a reset select) now falls
  on instantiated cells, and whether the draw still reaches it is not known.
* No whole sign-off run was made.
