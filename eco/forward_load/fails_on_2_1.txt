# Runs of runs.txt that must fail on release 2.1, where a landing on the grant's last slot is passed:
# the walk jumps a second time after a jump taken before the position's step, or lands one position
# late after a jump taken after it (low_forward). Each line names a run as its log is named (its words without the
# plus signs, joined by commas), then the text that the failing log must contain.
test=load_sweep,sweep_kind=begun_forward,sweep_from=567,sweep_to=567  grant at 15242 for 500 slots sent nothing after the forward load of 567
test=load_sweep,sweep_kind=waiting_forward,sweep_from=567,sweep_to=567  forward 567, the grant going on after a jump: TX_DISCARDS0 rose by 0, expected 1
test=load_sweep,sweep_kind=stacked_forward,sweep_from=597,sweep_to=597  grant at 15272 for 500 slots sent nothing after the forward load of 597
test=load_sweep,sweep_kind=many_forward,sweep_from=597,sweep_to=597  grant at 15272 for 500 slots sent nothing after the forward load of 597
test=load_sweep,sweep_kind=low_forward,sweep_from=1161,sweep_to=1161  forward 1161: TX_DISCARDS0 rose by 0, expected 1
