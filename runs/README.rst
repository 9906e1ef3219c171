Runs
====

One line for each run that decided something. Figures at the slow corner unless a column says
otherwise; hold is the worst hold slack at the fast corner.

===  ==============================  =============  =======  ========  =======  ========  =====  ==========
run  what                            stage reached  WNS ps   TNS ps    hold ps  overflow  DRC    cell area
===  ==============================  =============  =======  ========  =======  ========  =====  ==========
01   trial synthesis, depths 12-24   synthesis      -53      -984      n/a      n/a       n/a    10,692 um2
02   first placement, depth 24       placement      +26      0         n/a      101       n/a    40,160 cells
===  ==============================  =============  =======  ========  =======  ========  =====  ==========

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``.
