include = "signoff/mcrs.limits.toml"
design = "build/tb/design.json"

[files]
synth = "build/synth/mcrs.v"
def = "build/layout/6_final.def"
gds = "build/layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mcrs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcrs_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; functional mode holds scan_en low"

# the runs of the 2.0 rules and the edge cases of the time-load rules, beside release 1.0's twelve
[[extra_bench]]
top = "mcrs_tb"
files = ["build/tb/tb/mcrs_model.sv", "build/tb/tb/mcrs_tb.sv"]
plusargs = ["+test=reg_drop", "+test=forward_skip_begun", "+test=time_load_forward", "+test=forward_low_release",
  "+test=forward_skip_tail", "+test=forward_tail_bound", "+test=line_lead_single", "+test=time_load_forward_begun",
  "+test=time_load_32", "+test=load_fix_leads", "+test=forward_skip_stacked", "+test=load_fix_sequence"]

# forward loads that land the walk from two slots
# before a grant's last slot to two past it
[[extra_bench]]
top = "mcrs_tb"
files = ["build/tb/tb/mcrs_model.sv", "build/tb/tb/mcrs_tb.sv"]
plusargs = [
  "+test=load_sweep +sweep_kind=begun_forward +sweep_from=565 +sweep_to=565",
  "+test=load_sweep +sweep_kind=begun_forward +sweep_from=566 +sweep_to=566",
  "+test=load_sweep +sweep_kind=begun_forward +sweep_from=567 +sweep_to=567",
  "+test=load_sweep +sweep_kind=begun_forward +sweep_from=568 +sweep_to=568",
  "+test=load_sweep +sweep_kind=begun_forward +sweep_from=569 +sweep_to=569",
  "+test=load_sweep +sweep_kind=waiting_forward +sweep_from=565 +sweep_to=565",
  "+test=load_sweep +sweep_kind=waiting_forward +sweep_from=566 +sweep_to=566",
  "+test=load_sweep +sweep_kind=waiting_forward +sweep_from=567 +sweep_to=567",
  "+test=load_sweep +sweep_kind=waiting_forward +sweep_from=568 +sweep_to=568",
  "+test=load_sweep +sweep_kind=waiting_forward +sweep_from=569 +sweep_to=569",
  "+test=load_sweep +sweep_kind=stacked_forward +sweep_from=595 +sweep_to=595",
  "+test=load_sweep +sweep_kind=stacked_forward +sweep_from=596 +sweep_to=596",
  "+test=load_sweep +sweep_kind=stacked_forward +sweep_from=597 +sweep_to=597",
  "+test=load_sweep +sweep_kind=stacked_forward +sweep_from=598 +sweep_to=598",
  "+test=load_sweep +sweep_kind=stacked_forward +sweep_from=599 +sweep_to=599",
  "+test=load_sweep +sweep_kind=many_forward +sweep_from=595 +sweep_to=595",
  "+test=load_sweep +sweep_kind=many_forward +sweep_from=596 +sweep_to=596",
  "+test=load_sweep +sweep_kind=many_forward +sweep_from=597 +sweep_to=597",
  "+test=load_sweep +sweep_kind=many_forward +sweep_from=598 +sweep_to=598",
  "+test=load_sweep +sweep_kind=many_forward +sweep_from=599 +sweep_to=599",
  "+test=load_sweep +sweep_kind=low_forward +sweep_from=1159 +sweep_to=1159",
  "+test=load_sweep +sweep_kind=low_forward +sweep_from=1160 +sweep_to=1160",
  "+test=load_sweep +sweep_kind=low_forward +sweep_from=1161 +sweep_to=1161",
  "+test=load_sweep +sweep_kind=low_forward +sweep_from=1162 +sweep_to=1162",
  "+test=load_sweep +sweep_kind=low_forward +sweep_from=1163 +sweep_to=1163"
]

# the port-level runs of tests/bench, each for a fault mended in release 2.3 or 2.4 or
# for a survivor of an earlier mutant draw; tests/bench/runs.txt also holds
# +test=reset_core with the checks inside the design, which a sign-off bench
# may not reach, so make bench-all alone runs that one
[[extra_bench]]
top = "mcrs_tx_cases"
files = ["tests/bench/mcrs_tx_cases.sv"]
plusargs = ["+case=discard_lone_header", "+case=discard_group_ends", "+case=passed_beside_released",
  "+case=tx_reset_short_at_start", "+case=discard_every_entry", "+case=discard_end_before_skip"]

[[extra_bench]]
top = "mcrs_reset_cases"
files = ["tests/bench/mcrs_reset_cases.sv"]
plusargs = ["+case=tx_reset_least_width", "+case=rx_reset_trailing", "+case=tx_reset_forward_load",
  "+case=rx_reset_both_trailing_later", "+case=rx_reset_both_leading_later", "+case=rx_reset_both_late_header"]

[[extra_bench]]
top = "mcrs_line_cases"
files = ["tests/bench/mcrs_line_cases.sv"]
plusargs = ["+case=pairs_one_slot_apart", "+case=jump_then_back_524287", "+case=jump_then_back_524286",
  "+case=released_tail_gap", "+case=released_tail_skip", "+case=released_jump_then_back_524287",
  "+case=released_jump_then_back_524286", "+case=passed_behind_released_back", "+case=reached_then_back_524287",
  "+case=passed_unrecorded_back", "+case=eras_after_skips", "+case=reached_after_three_backs",
  "+case=reached_after_many_backs", "+case=passed_then_back_repeated", "+case=two_loads_back_524287",
  "+case=later_start_reached_first", "+case=two_waits_two_passes", "+case=three_starts_one_position",
  "+case=neighbour_start_after_pass", "+case=passes_between_waits", "+case=passed_below_newest_back",
  "+case=passed_below_newest_every_slot"]

[[extra_bench]]
top = "mcrs_alloc_cases"
files = ["tests/bench/mcrs_alloc_cases.sv"]
plusargs = ["+case=envelope_max_lowered", "+case=resume_after_landing"]

[power]
workload = "test=workload"

# Gray pointers, event toggles and the register handshake, each into a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_elastic0.write_code", "u_rx_elastic0.read_code", "u_rx_elastic1.write_code", "u_rx_elastic1.read_code", "u_tx_cdc0.write_gray", "u_tx_cdc0.read_gray", "u_tx_cdc1.write_gray", "u_tx_cdc1.read_gray", "u_rx_elastic0.overflow_toggle", "u_rx_elastic1.overflow_toggle", "u_tx_egress0.underrun_toggle", "u_tx_egress1.underrun_toggle", "u_reg_port.request", "u_regs.acknowledge"]
reason = "Gray-coded FIFO pointers change one bit at a time; toggles and the four-phase request and acknowledge hold each level until it is answered"

# each domain's reset port into its own synchronizer
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n", "rst_tx_n", "rst_rx0_n", "rst_rx1_n", "rst_reg_n"]
to = ["u_core_reset_sync.stage", "u_tx_reset_sync.stage", "u_rx0_reset_sync.stage", "u_rx1_reset_sync.stage", "u_reg_reset_sync.stage"]
reason = "asynchronous reset ports, each brought into its own domain through a two-flop reset synchronizer; the kit-cell test select holds the port off the domain reset while test_mode is 0"

# synchronized resets into the far side of each crossing FIFO
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["u_core_reset_sync.stage[1]", "u_tx_reset_sync.stage[1]", "u_rx0_reset_sync.stage[1]", "u_rx1_reset_sync.stage[1]"]
to = ["u_core_reset_tx_sync.stage", "u_core_reset_rx0_sync.stage", "u_core_reset_rx1_sync.stage", "u_tx_reset_core_sync.stage", "u_rx0_reset_core_sync.stage", "u_rx1_reset_core_sync.stage"]
reason = "a crossing FIFO is cleared on both sides when either domain is in reset, so each domain reset is synchronized again into the other domain"

# FIFO words and register transfers, held until a synchronized pointer or handshake qualifies them
[[crossing]]
scheme = "qualified"
from = ["u_rx_elastic0.g_entry[*].value", "u_rx_elastic1.g_entry[*].value", "u_tx_cdc0.g_entry[*].stored", "u_tx_cdc1.g_entry[*].stored", "u_reg_port.write", "u_reg_port.write_data", "u_reg_port.address", "u_regs.read_data"]
reason = "FIFO entries are read only behind the synchronized write pointer; the register address, write data and read data are held by the four-phase handshake while the far side samples them"
