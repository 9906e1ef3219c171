# Forward loads whose jump lands next to the end of the grant that the walk is building, on both
# channels. The landing is the new position plus MIN_AHEAD, and each group gives it against the grant's
# last slot, one size a run in the order listed. The files of tests/bench are compiled in, as for
# tests/bench/runs.txt. The runs that must fail on release 2.1 are named in fails_on_2_1.txt.
#
# The back kinds are left out. A load back makes the walk jump only from 2^19 - 224 on, and every
# queued grant then reads as passed, far from the landing.

# begun_forward, 500-slot grant begun 100 ahead of the load: landing -2, -1, 0, +1, +2
+test=load_sweep +sweep_kind=begun_forward +sweep_from=565 +sweep_to=565
+test=load_sweep +sweep_kind=begun_forward +sweep_from=566 +sweep_to=566
+test=load_sweep +sweep_kind=begun_forward +sweep_from=567 +sweep_to=567
+test=load_sweep +sweep_kind=begun_forward +sweep_from=568 +sweep_to=568
+test=load_sweep +sweep_kind=begun_forward +sweep_from=569 +sweep_to=569

# waiting_forward, long burst on the line up to 599 ahead: landing -2, -1, 0, +1, +2
+test=load_sweep +sweep_kind=waiting_forward +sweep_from=565 +sweep_to=565
+test=load_sweep +sweep_kind=waiting_forward +sweep_from=566 +sweep_to=566
+test=load_sweep +sweep_kind=waiting_forward +sweep_from=567 +sweep_to=567
+test=load_sweep +sweep_kind=waiting_forward +sweep_from=568 +sweep_to=568
+test=load_sweep +sweep_kind=waiting_forward +sweep_from=569 +sweep_to=569

# stacked_forward, 500-slot grant begun 130 ahead: landing -2, -1, 0, +1, +2
+test=load_sweep +sweep_kind=stacked_forward +sweep_from=595 +sweep_to=595
+test=load_sweep +sweep_kind=stacked_forward +sweep_from=596 +sweep_to=596
+test=load_sweep +sweep_kind=stacked_forward +sweep_from=597 +sweep_to=597
+test=load_sweep +sweep_kind=stacked_forward +sweep_from=598 +sweep_to=598
+test=load_sweep +sweep_kind=stacked_forward +sweep_from=599 +sweep_to=599

# many_forward, 500-slot grant begun 130 ahead: landing -2, -1, 0, +1, +2
+test=load_sweep +sweep_kind=many_forward +sweep_from=595 +sweep_to=595
+test=load_sweep +sweep_kind=many_forward +sweep_from=596 +sweep_to=596
+test=load_sweep +sweep_kind=many_forward +sweep_from=597 +sweep_to=597
+test=load_sweep +sweep_kind=many_forward +sweep_from=598 +sweep_to=598
+test=load_sweep +sweep_kind=many_forward +sweep_from=599 +sweep_to=599

# low_forward, 1,200-slot burst released at a low lead, loaded at its seventh slot: landing -2, -1, 0,
# +1, +2. Here the jump is taken after the position's step, so on release 2.1 the walk lands one
# position later and at 0 passes the grant's last slot. In the other kinds it is taken before the step.
+test=load_sweep +sweep_kind=low_forward +sweep_from=1159 +sweep_to=1159
+test=load_sweep +sweep_kind=low_forward +sweep_from=1160 +sweep_to=1160
+test=load_sweep +sweep_kind=low_forward +sweep_from=1161 +sweep_to=1161
+test=load_sweep +sweep_kind=low_forward +sweep_from=1162 +sweep_to=1162
+test=load_sweep +sweep_kind=low_forward +sweep_from=1163 +sweep_to=1163
