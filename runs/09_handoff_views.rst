Hand-off views and their timing models
======================================

The hand-off views were built with ``make handoff`` from the routed database that
``build/layout`` held at commit ``ce17b5b`` (written just before it), copied aside so that later
layouts could not change it under the run. The parasitics were those of the sign-off command's
parasitics group (``signoff run signoff/mcrs.toml --only parasitics -j 4``, 13 minutes, of which
the extraction took one and the rest timed both modes). The views come from the scripts of
commit ``f0283ec``. ``build/signoff`` held no run of this layout and the clock report had not
been made, so the run was made with ``HANDOFF_ALLOW_MISSING=1`` and the manifest lists those six
reports as missing. Times are of a run into an empty folder.

============================  ========  ================================================
step                          time      sessions
============================  ========  ================================================
``make handoff``              2 m 25 s  6 SDC, 4 model and 1 abstract session, 4 threads
``make handoff-check``        15 s      4 flat and 4 model sessions
``make handoff-check-cases``  7 s       4 model sessions on the edited models
============================  ========  ================================================

Model against the flat block
----------------------------

Each Liberty model was read with the abstract in a wrapper top and timed under the stand-alone
SDC of its mode and corner. The flat block was timed under the same SDC on the routed database
with that corner's SPEF alone. Slack is the worst over the ports of each group, in ps, and a
difference is the model's slack less the flat block's. Groups that are untimed on both sides
(inputs held by case analysis, hold under a bound) are left out.

=====  ======  ==============  ==========  =======  =======  =========  ======  =====
mode   corner  group           setup flat  model    diff     hold flat  model   diff
=====  ======  ==============  ==========  =======  =======  =========  ======  =====
func   SS      grant input     210.56      211.68   +1.12    40.59      40.57   -0.02
func   SS      mac_tx input    348.83      349.68   +0.85    50.95      49.63   -1.32
func   SS      pcs_rx0 input   1164.22     1164.46  +0.24    38.14      37.91   -0.23
func   SS      pcs_rx1 input   1164.29     1165.31  +1.02    46.79      45.42   -1.37
func   SS      reg input       4579.67     4579.95  +0.28    34.78      34.16   -0.62
func   SS      reset input     283.63      456.88   +173.25  -          -       -
func   SS      grant output    260.26      258.89   -1.37    103.13     104.24  +1.11
func   SS      mac_rx output   305.88      304.45   -1.43    60.19      61.33   +1.14
func   SS      mac_tx output   349.17      347.75   -1.42    60.82      61.96   +1.14
func   SS      pcs_tx0 output  1131.03     1130.13  -0.90    71.95      72.48   +0.53
func   SS      pcs_tx1 output  1128.56     1127.66  -0.90    71.03      71.56   +0.53
func   SS      reg output      4538.40     4537.54  -0.86    92.41      92.86   +0.45
func   SS      scan output     445.33      443.17   -2.16    -          -       -
func   FF      grant input     322.01      323.07   +1.06    14.50      14.25   -0.25
func   FF      mac_tx input    426.95      427.92   +0.97    15.60      14.25   -1.35
func   FF      pcs_rx0 input   1264.46     1264.62  +0.16    15.77      15.66   -0.11
func   FF      pcs_rx1 input   1264.77     1265.86  +1.09    20.17      18.73   -1.44
func   FF      reg input       4634.98     4635.27  +0.29    10.30      9.80    -0.50
func   FF      reset input     585.24      685.21   +99.97   -          -       -
func   FF      grant output    361.29      359.70   -1.59    45.61      46.59   +0.98
func   FF      mac_rx output   408.46      407.01   -1.45    23.41      24.41   +1.00
func   FF      mac_tx output   430.48      428.88   -1.60    24.73      25.73   +1.00
func   FF      pcs_tx0 output  1205.55     1204.88  -0.67    32.07      32.61   +0.54
func   FF      pcs_tx1 output  1203.73     1203.07  -0.66    31.95      32.49   +0.54
func   FF      reg output      4616.71     4616.06  -0.65    44.80      45.23   +0.43
func   FF      scan output     666.42      664.70   -1.72    -          -       -
shift  SS      scan input      6384.90     6385.62  +0.72    41.38      39.93   -1.45
shift  SS      grant output    599.76      598.39   -1.37    -          -       -
shift  SS      mac_rx output   595.38      593.95   -1.43    -          -       -
shift  SS      mac_tx output   638.66      637.25   -1.41    -          -       -
shift  SS      pcs_tx0 output  741.31      740.41   -0.90    -          -       -
shift  SS      pcs_tx1 output  738.83      737.93   -0.90    -          -       -
shift  SS      reg output      778.28      777.41   -0.87    -          -       -
shift  SS      scan output     6335.84     6333.67  -2.17    80.39      81.49   +1.10
shift  FF      scan input      6514.24     6515.01  +0.77    15.55      14.04   -1.51
shift  FF      grant output    775.06      773.47   -1.59    -          -       -
shift  FF      mac_rx output   772.23      770.78   -1.45    -          -       -
shift  FF      mac_tx output   794.25      792.64   -1.61    -          -       -
shift  FF      pcs_tx0 output  856.35      855.68   -0.67    -          -       -
shift  FF      pcs_tx1 output  854.53      853.87   -0.66    -          -       -
shift  FF      reg output      879.95      879.29   -0.66    -          -       -
shift  FF      scan output     6482.65     6480.93  -1.72    33.02      34.23   +1.21
=====  ======  ==============  ==========  =======  =======  =========  ======  =====

The check ended ``0 over 5 ps, 2 listed in signoff/pending``. Every group lies within 2.2 ps
but the reset ports' bound.

Differences found and their causes
----------------------------------

The first comparison, on the layout before ``ce17b5b``, had three kinds of difference.

* Every output group read 9 to 24 ps better on the model, at setup and at hold alike. The
  model's delay arcs are written without the block's 5% derates (its arc to ``grant_ready``
  took 353.8 ps, the flat block's 371.6 ps less its late derate of 1.05), while its check arcs
  carry them. The
  models are therefore derated in the parent like any cell: the wrapper keeps the SDC's global
  derates and leaves out only the SRAM derates and the block's own exceptions, and the header
  of each model says so. After that every output group was within 1.7 ps. The 10% on the SRAMs
  cannot be applied to a model arc, so arcs through them stay estimates.
* The reset ports read 166 ps (SS) and 90 ps (FF) better on the model. The bound on them
  ignores clock latency, but the model's setup check from each reset port already holds the
  tree's latency to its synchronizer, so the wrapper cannot take it out. No option of the
  model writer changes this (it takes only the scene, corner and names), so it stands as an
  open item in ``signoff/pending`` and the manifest tells the parent to time that bound on the
  flat block.
* ``scan_in[10]`` in shift at SS read 6.3 ps worse on the model (6414.76 against 6421.04 ps).
  Its pin drives 15.8 fF through a long wire to a slew buffer, and the port's driving cell sees
  that as one lumped load on the model, against a resistive net on the flat block. On the
  layout of ``ce17b5b`` the same group is within 0.8 ps. It is the one group where the model's
  form costs more than a picosecond or two, so it is watched by the check at every layout.

The stand-alone SDC writes every port delay as the budget plus the clock arrival at the block's
reference register, so the flat block reads exactly the same input slack under it as under the
mode's own SDC. Outputs lose the reconvergence credit that the timer gives between the
reference register and the launching register inside the block, which a parent's registers do
not share:

=====  ======  ==============  =====================  =====================
mode   corner  group           setup, own / hand-off  hold, own / hand-off
=====  ======  ==============  =====================  =====================
func   SS      grant output    273.28 / 260.26        116.15 / 103.13
func   SS      pcs_tx0 output  1141.45 / 1131.03      82.37 / 71.95
func   FF      mac_tx output   438.71 / 430.48        32.96 / 24.73
shift  SS      scan output     6342.88 / 6335.84      95.20 / 80.39
=====  ======  ==============  =====================  =====================

The first stand-alone SDC also lacked ``set_propagated_clock``, which the sign-off helper sets
once the tree is built. With ideal clocks the flat block read about 190 ps less setup slack on
every input. The script now writes the line in place of the helper.

The check was seen to fail on ``tests/cases/handoff_model_late_inputs``, which adds 20 ps to
every setup check of the ``pcs_rx0`` inputs in each model:

.. code-block:: text

   FAIL  func SS pcs_rx0 input setup: flat 1164.22 ps, model 1144.46 ps (-19.76), over 5 ps
   FAIL  func FF pcs_rx0 input setup: flat 1264.46 ps, model 1244.62 ps (-19.84), over 5 ps

The abstract
------------

``write_abstract_lef -bloat_occupied_layers`` gives the outline (220.32 x 110.16 um), the 668
signal pins on M4 and M5 as placed, the supply pins on M9, and an obstruction over the whole
die on every layer from M1 to M9. The M9 obstruction covered the supply pins, which the parent
reaches on that layer, and the block has no other shape there, so the script drops it and
checks that every M9 stripe of the database stands as a pin shape (20 for VDD over 19 stripes,
21 for VSS over 20). M8 stays blocked, because the block's grid has straps there.

Not run or not checked
----------------------

* ``make handoff`` into ``build/handoff`` and with the sign-off reports present. The copies of
  the sign-off summary, power, IR drop, DRC and LVS reports and of the clock report were not
  exercised on real files, only their absence.
* The models at TT, and the SDC and SPEF at TT were written but nothing times them.
* No parent has read the abstract and placed or routed against it, and no other reader than
  the router's timer has read the models.
* The SRAMs are empty in the GDS, so nothing inside them is checked by DRC or LVS.

Release run
-----------

The clean ``make signoff`` of ``fb27234`` (run 07) built the views again on the release layout,
with the sign-off command's parasitics, and ran the model check as one of its steps: 68 figures
compared, every group within 3.3 ps but the reset ports' bound, which read 121.4 ps (SS) and
67.5 ps (FF) looser on the models. Its record gives the figures.
