Final sign-off run
==================

The layout of commit ``51b688f`` (three kept buffers behind each scan input, one behind each scan
output, two delay buffers on every input net whose port register had under 45 ps of hold slack
after the tree) was routed with 0 violations; the flow's final report gave setup +66.9 ps at the
slow corner. The whole sign-off run on it reported, in order:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     3 of 3 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       34 of 34 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          26 of 26 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS mcrs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Power at the workload was 47.8 mW. The run was made with ``--record``, which wrote
``runs/signoff.csv``.

========================  ===========  ==========
figure                    before (04)  this run
========================  ===========  ==========
setup, func, SS           +96.8 ps     +75.2 ps
hold, func, FF            -1.0 ps      +4.2 ps
hold, shift, SS           -97.2 ps     +20.2 ps
unbuffered ports          14           0
unlisted crossings        13,233       0
gate-level runs passing   2 of 24      24 of 24
IR drop VDD / VSS         not run      0.15% / 0.13%
========================  ===========  ==========

The project's own scripts on the same database: clock insertion at most 234 ps (clk_core) and
skew at most 33 ps, Gray bus delay at most 211 ps and spread at most 86 ps, all 16 chains shift
their patterns, no control output unknown after reset, SLVT 4.26% of 44,080 cells, 52.77%
utilization at the floorplan. The floorplan check lists one miss, reg_ack's register 31.7 um
from its pin against the 30 um aim (``signoff/pending``).
