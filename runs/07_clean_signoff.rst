Clean sign-off run, release 1.0
===============================

This run rebuilt the block from a clean checkout of commit ``fb27234`` into an empty build
folder, with one call of ``make signoff``. That call synthesized the RTL, ran the flow from the
floorplan to GDS on 8 threads, ran the whole sign-off command on 12 cores with ``--record``, and
then the project's own checks and the hand-off views. It took 49 minutes 32 seconds in all.

Since run 06 the design changed in three ways, so the database differs from the one signed off
there. The outline is held as numbers in ``flow/floorplan.tcl`` (the same die as before). The
register port's pins are spread over the register port strip once the fences exist, and the port
strips end on whole rows at 40% fill (``e88c301`` to ``ce17b5b``). The test-mode reset select is
built from kit cells, with its bypass on the reset ports (``3f9ce20``, run 08). The flow repeats
exactly: the routed DEF of this run is identical, but for its header comment, to that of an
earlier clean run of ``42b97f8`` and to the working build folder's, and every figure of the two
sign-off runs agrees but the bench's own run time.

An earlier clean run of ``42b97f8`` gave SIGNOFF PASS as well, but two steps of ``make
signoff`` failed there: the hand-off looked for an LVS folder that the sign-off command does not
write (its DRC and LVS results are in its report), and the utilization check found 52.27%
against the 53% plan. The hand-off now summarizes DRC and LVS from the sign-off report, and the
utilization miss is listed in ``signoff/pending`` with its cause (see below). Both changes are in
``fb27234``, and this run repeated everything from an empty folder. The sign-off command's
``--record`` rewrote ``runs/signoff.csv`` in the checkout, so the manifest notes the commit as
having changes.

Sign-off summary
----------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 58 s
   PASS  size         2 of 2 items passed, 74 s
   PASS  grid         7 of 7 items passed, 81 s
   PASS  structure    6 of 6 items passed, 81 s
   PASS  design       14 of 14 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  crossings    6 of 6 items passed, 327 s
   PASS  lvs          7 of 7 items passed, 402 s
   PASS  electrical   13 of 13 items passed, 436 s
   PASS  parasitics   3 of 3 items passed, 440 s
   PASS  corners      11 of 11 items passed, 442 s
   PASS  slack        36 of 36 items passed, 444 s
   PASS  rtl          6 of 6 items passed, 484 s
   PASS  bench        19 of 19 items passed, 506 s
   PASS  coverage     3 of 3 items passed, 747 s
   PASS  macros       11 of 11 items passed, 1018 s
   PASS  power        7 of 7 items passed, 1441 s
   PASS  clocks       34 of 34 items passed, 1585 s
   PASS  exceptions   3 of 3 items passed, 1585 s
   PASS  constrained  19 of 19 items passed, 1585 s
   PASS  sdc          26 of 26 items passed, 1586 s
   PASS  drc          3 of 3 items passed, 1846 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  gatesim      24 of 24 items passed, 1882 s
   PASS  mutants      2 of 2 items passed, 1964 s
   PASS  routing      6 of 6 items passed, 2530 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` holds the figures that this run recorded.

Project checks in the same call
-------------------------------

.. code-block:: text

   == signoff-run passed
   Clock report: PASS
   == clock-report passed
   PASS  every one of 16 chains returned its pattern
   PASS  all 6 control outputs unknown at the start, known in reset and after its release
   MISS  utilization 52.27% (plan 53%, allowed 52.70% to 53.10%), listed as utilization_plan
   PASS  SLVT share 6.10% of 43083 placed standard cells (limit 35%)
   == own-checks passed
   Floorplan check (floorplan): 59 checks, 0 failed, 0 listed in signoff/pending
   Floorplan check (place): 119 checks, 0 failed, 0 listed in signoff/pending
   == floorplan-check passed
   Hand-off manifest: 50 files, 2 missing, written to build/handoff/MANIFEST
   == handoff passed
   MISS  func SS reset input setup: flat 885.2 ps, model 1006.64 ps (+121.44), listed
   MISS  func FF reset input setup: flat 938.89 ps, model 1006.34 ps (+67.45), listed
   Model check: 68 figures compared, 52 untimed on both sides, 0 over 5 ps, 2 listed in signoff/pending
   == handoff-check passed
   make signoff: 0 of 6 steps failed

Worst paths
-----------

The worst setup path at SS in ``func`` (+77.3 ps) runs from the grant queue's read pointer,
through the selection of the head grant, into the allocator's position facts, whose covered and
passed bits are the signs of the walk position less the grant's start and end. Synthesis built
those subtractions as a ripple of majority and OA332 cells, about twenty stages. The path does not
run through an SRAM. The worst path that reads a deskew macro into the
merge has +612.9 ps at SS (the read data is registered next to the macro), timed by hand on the
same database with the flow's slow libraries and the sign-off parasitics, so the known risk of a
deskew read into the merge is not the limit here.

.. code-block:: text

   Startpoint: u_grant_queue.read_pointer[0][1]$_SDFFE_PP0P_
   Endpoint: u_tx_alloc.facts[0][40]$_DFF_P_
     0.2144 ^ u_grant_queue.read_pointer[0][1]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2901 v u_grant_queue.read_pointer[0][1]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_L)
     0.3460 v _42770_/Y (OR2x2_ASAP7_75t_SL)           fanout 20
     0.4076 v rebuffer1588/Y (BUFx5_ASAP7_75t_SL)      fanout 39
     ...   17 stages, mostly MAJx2 and OA332x1 ...
     1.0652 ^ u_tx_alloc.facts[0][40]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
     1.1801 ^ clock at the capture register
     0.0773   slack (MET)

The worst hold path at FF is a scan shift hop inside ``u_tx_buffer1``, from ``head_data[0]`` to
the SI pin of ``head_data[57]``, with +6.6 ps. Hold on SI pins is timed in both modes, so the
same path is the worst in ``shift`` at FF.

.. code-block:: text

   Startpoint: u_tx_buffer1.head_data[0]$_DFFE_PP_
   Endpoint: u_tx_buffer1.head_data[57]$_DFFE_PP_
     0.1105 ^ u_tx_buffer1.head_data[0]$_DFFE_PP_/CLK
     0.1442 v u_tx_buffer1.head_data[57]$_DFFE_PP_/SI
     0.1358 ^ clock at the capture register (leaf 131, 35 loads, 52 fF)
     0.0066   slack (MET)

The worst path of the ``shift`` mode at SS (+290.3 ps) is the 1 ns bound of the transmit crossing
from ``u_tx_cdc1.g_entry[17].stored[72]`` to ``u_tx_egress1.pcs_data[63]``. The shift paths
proper (every clock at 10 ns) have several ns of slack.

Clocks and Gray buses
---------------------

From ``make clock-report`` on the routed database, at the slow corner:

=========  =========  ==========  ===========  ==========  ========
clock      registers  min ps      mean ps      max ps      skew ps
=========  =========  ==========  ===========  ==========  ========
clk_core   9,779      205.2       216.7        236.0       30.8
clk_tx     212        163.6       166.1        167.6       4.0
clk_rx0    1,806      169.6       178.7        190.7       21.1
clk_rx1    1,806      167.6       174.0        179.3       11.7
clk_reg    82         66.9        67.8         68.5        1.6
=========  =========  ==========  ===========  ==========  ========

=================  ====  =============  =============  ==========
Gray bus           bits  max delay ps   min delay ps   spread ps
=================  ====  =============  =============  ==========
rx_elastic0_write  6     147.1          118.7          32.9
rx_elastic0_read   6     108.4          98.6           10.3
tx_cdc0_write      6     98.8           87.6           11.2
tx_cdc0_read       6     99.1           92.3           6.6
rx_elastic1_write  6     149.0          119.9          30.0
rx_elastic1_read   6     133.3          98.2           33.6
tx_cdc1_write      6     95.3           89.4           7.0
tx_cdc1_read       6     98.3           94.7           3.8
=================  ====  =============  =============  ==========

Every insertion lies under the 350 ps cap and every skew under 80 ps, every Gray bus under 1 ns
and every spread under 150 ps.

Before and after
----------------

============================  ================  ================
figure                        run 06 (51b688f)  run 07 (fb27234)
============================  ================  ================
setup, func, SS               +75.2 ps          +77.3 ps
setup, shift, SS              not recorded      +290.3 ps
hold, SS                      +20.2 ps          +19.1 ps
hold, FF                      +4.2 ps           +6.6 ps
cells from synthesis          38,051            36,956
placed cells with taps        44,080            43,083
SLVT share                    4.26%             6.10%
utilization at the floorplan  52.77%            52.27% (listed)
worst port register distance  31.7 um (listed)  28.1 um
crossings of scheme other     1                 0
clk_core insertion / skew     234 / 33 ps       236.0 / 30.8 ps
Gray bus delay / spread       211 / 86 ps       149.0 / 33.6 ps
power at the workload         47.8 mW           47.7 mW
IR drop, VDD / VSS            0.15% / 0.13%     0.147% / 0.148%
wire length                   362,730 um        350,566 um
receive latency, zero skew    15.149 ns         15.381 ns
control mutants caught        90%               100%
global route overflow, final  3 edges           7 edges, 0 DRC
============================  ================  ================

The zero-skew latency rose because the bench now releases the domains in turn at its start, so
its swept phases fall on other edges. The flow's global router left 7 gcell edges one track
over (3 in run 06), all cleared by the detailed router.

What to try next for margin
---------------------------

The setup margin is set by the allocator's position facts, a ripple of majority cells that
synthesis built for the subtractions of grant positions behind the grant queue's head mux. A
parallel-prefix subtraction for the two sign bits, or the head grant's start and end held in
registers of their own so that the mux leaves the path, would take most of the twenty stages
out. Both change the RTL, which is frozen, so they wait for a reason beyond margin. The hold margin at FF is scan hops between
neighbouring flops under different leaves of the clock tree, where the capture clock comes
20 ps late: a hold margin of 15 ps in the flow, or stitching that keeps each hop under one leaf,
would widen it. Clock skew on clk_core (30.8 ps) has room under the 60 ps aim, and the SRAM
clock pins arrive about 50 ps after their capture registers, which the deskew read path can
afford.

Hand-off
--------

``make handoff`` wrote 50 files into ``build/handoff`` and its manifest, which begins:

.. code-block:: text

   Routed database: build/layout/6_final.odb
   Parasitics: the sign-off command's extraction of each corner
   lef/mcrs.lef                      -      -       flow/handoff_views.tcl
   lib/mcrs_func_ss.lib              func   SS      flow/handoff_model.tcl from sdc/mcrs_func_ss.sdc
   lib/mcrs_func_ff.lib              func   FF      flow/handoff_model.tcl from sdc/mcrs_func_ff.sdc
   lib/mcrs_shift_ss.lib             shift  SS      flow/handoff_model.tcl from sdc/mcrs_shift_ss.sdc
   lib/mcrs_shift_ff.lib             shift  FF      flow/handoff_model.tcl from sdc/mcrs_shift_ff.sdc
   netlist/mcrs.v, mcrs_sim.v        -      -       flow/handoff_views.tcl
   sdc/mcrs_MODE_CORNER.sdc          func, shift  SS, TT, FF  flow/handoff_sdc.tcl
   spef/mcrs_CORNER.spef             -      SS, TT, FF  the sign-off command's parasitics
   reports/                          sign-off report and summaries, DRC and LVS summaries, power,
                                     IR drop, clock report, worst paths by mode and corner

The two current maps of the IR drop (over 20 MB each) are listed as not copied. ``make
handoff-check`` compared 68 port-group figures of the four timing models with the flat block.
Every group lies within 3.3 ps (the transmit outputs at SS, -3.24 ps) but the reset ports' bound,
which reads 121.4 ps (SS) and 67.5 ps (FF) looser on the models, because a model's check from a
reset pin holds the clock tree's latency. That miss stays listed in ``signoff/pending``, and the
reset bound has 885.2 ps to spare on the flat block.

What was not checked
--------------------

* The SRAM views are typical only, so timing through the macros, the power and the IR drop are
  estimates, and the macros are empty in the GDS, so DRC and LVS see only their LEF pins.
* ASAP7 has one set of extraction rules, so the slow and fast corners share one extraction.
* The deskew read path figure comes from a run by hand with the flow's libraries, not from the
  sign-off command.
* The hand-off abstract and models were read by the project's own timer only (``make
  handoff-check``). No parent has placed the block.
* Two own checks report listed misses (``signoff/pending``): the utilization of the fixed
  outline, and the reset bound that the timing models cannot carry.
