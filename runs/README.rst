Runs
====

One line for each run that decided something. Setup figures are at the slow corner and hold
at the fast corner unless a column says otherwise. Overflow is the global router's count of
gcell edges over capacity, DRC the detailed router's violations.

===  ====================================  ==============  ===========  =====  ===========  ========  ===  ==============
run  what                                  stage reached   WNS ps       TNS    hold ps      overflow  DRC  size
===  ====================================  ==============  ===========  =====  ===========  ========  ===  ==============
01   trial synthesis, depths 12 to 24      synthesis       -53 (d. 16)  -984   n/a          n/a       n/a  10,692 um2
02   first placement, depth 24             placement       +26 ideal    0      n/a          101       n/a  40,160 cells
03   clock trees and routing, 14 runs      GDS             +95.3        0      +3.44        3         0    43,695 cells
04   first whole sign-off (621b72d)        sign-off        +96.8        0      -97 shift    3         0    43,796 cells
05   scan port buffers, port hold delay    sign-off        see record   0      -1.6 shift   n/a       0    n/a
06   final layout (51b688f)                sign-off        +66.9 flow   0      see record   n/a       0    44,080 cells
07   clean make signoff, release 1.0       sign-off        +77.3        0      +6.6         7         0    43,083 cells
08   kit-cell reset select (ce17b5b)       GDS             +69.25 flow  0      +6.81 flow   n/a       0    see record
09   hand-off views and model check        hand-off        n/a          n/a    n/a          n/a       n/a  within 2.2 ps
10   time-load ECO, release 1.1            sign-off        +42.4        0      +6.7         n/a       0    43,503 cells
11   load-fix ECO, release 1.2             sign-off        +18.3        0      +5.8         n/a       0    44,046 cells
12   RTL release 2.0, new layout           sign-off        +86.8        0      +8.6         9         0    54,385 cells
13   area and power recovery, release 2.1  sign-off        +86.6        0      +6.0 shift   7         0    48,683 cells
14   forward-load ECO, release 2.2         sign-off        +86.6        0      +6.0 shift   n/a       0    48,900 cells
15   port faults, release 2.3 (6c6dc0c)    sign-off        +79.3        0      +7.8         2         0    49,975 cells
16   clean make signoff of 2.3 (bdb38ec)   sign-off        +79.3        0      +7.8         2         0    49,975 cells
17   clean make signoff of 2.3 (12c35df)   sign-off        +79.3        0      +7.8         2         0    49,975 cells
18   2.4, clean make signoff (7e44fd4)     sign-off        not kept     0      not kept     n/a       0    not kept  
19   2.4, clean make signoff (8334bd0)     sign-off        +77.0        0      +6.9         32        0    53,968 cells
20   2.4, function checks (e96b771)        function        n/a          n/a    n/a          n/a       n/a  n/a
21   2.4, function checks (373b42b)        function        n/a          n/a    n/a          n/a       n/a  n/a
22   2.5, development build (arc mend)     sign-off slack  +68.6        0      +8.2         12        0    n/a
23   2.5, clean make signoff (96e1bde)     sign-off        +68.6        0      +8.2         12        0    54,823 cells
24   2.5, clean make signoff (8dd2f20)     sign-off        +74.5        0      +7.7         8         0    55,973 cells
25   2.5, CI (37e4316, 99e165d)            CI              n/a          n/a    n/a          n/a       n/a  n/a
26   2.6, trial layout (e86c457)           GDS             +69.0 flow   0      +10.0 flow   104       0    n/a
27   2.6, make signoff (d7b4d9f), stopped  synthesis       n/a          n/a    n/a          n/a       n/a  n/a
28   2.6, clean make signoff (5e5a4c5)     sign-off, FAIL  not kept     0      not kept     n/a       0    not kept
29   2.6, clean make signoff (7b1c8e2)     sign-off        +82.1        0      +8.2         27        0    60,144 cells
30   2.6, clean make signoff (a2f87f9)     sign-off        +82.1        0      +8.2         27        0    60,144 cells
31   2.6, CI (907e2aa)                     CI              n/a          n/a    n/a          n/a       n/a  n/a
===  ====================================  ==============  ===========  =====  ===========  ========  ===  ==============

Records: ``01_trial_synthesis.rst``, ``02_first_placement.rst``, ``03_clock_tree_and_routing.rst``,
``04_first_signoff.rst`` (runs 04 and 05), ``06_final_signoff.rst``, ``07_clean_signoff.rst``,
``08_reset_select.rst``, ``09_handoff_views.rst``, ``10_time_load_eco.rst``,
``11_load_fix_eco.rst``, ``12_rtl_release.rst``, ``13_area_power_recovery.rst``,
``14_forward_load_eco.rst``, ``15_port_fault_release.rst`` (runs 15 to 17), ``18_restart_release.rst`` (runs 18 to 21), ``22_arc_release.rst`` (runs 22 to 25), ``26_map_release.rst`` (runs 26 to 31).
``signoff.csv`` holds the figures of the last whole sign-off run of
each level, written by the sign-off command: run 30 for ``mcrs``, run 14 for ``mcrs_forward_load``, and
runs 10 and 11 for the ECO levels of releases 1.1 and 1.2, which main no longer builds. The digests of the routed DEFs
of runs 07 and 10 stay in the commits of releases 1.2 and earlier; ``13_routed_def.sha256``, written
by ``make release21-def-digest``, holds run 13's, which the ECO of release 2.2 starts from.
