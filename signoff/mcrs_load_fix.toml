include = "signoff/mcrs.limits.toml"
design = "build/eco/load_fix/design.json"

# The repair round times round 1 of the ECO with -D layout=build/eco/load_fix/round1
[vars]
layout = "build/eco/load_fix/layout"

# The 1.1 netlist with the load-fix patch spliced in, against which
# equivalence proves the ECO; the rtl check proves the ECO against the
# patched RTL
[files]
synth = "build/eco/load_fix/spliced/mcrs.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The runs of both changes, beside the twelve of release 1.0, which are as
# many as design.json takes. eco/load_fix/runs.txt lists the same.
[[extra_bench]]
top = "mcrs_tb"
files = ["build/eco/load_fix/tb/mcrs_model.sv", "build/eco/load_fix/tb/mcrs_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=time_load_wide", "+test=time_load_keep", "+test=time_load_back", "+test=time_load_burst", "+test=time_load_pairs", "+test=time_load_far", "+test=time_load_resume", "+test=time_load_forward", "+test=time_load_32", "+test=load_fix_leads", "+test=load_fix_back_low", "+test=load_fix_back_waiting", "+test=load_fix_sequence"]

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

# The ECO starts from the routed database of release 1.1
[frozen]
start = "build/eco/time_load/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_tx_alloc.burst_start*", "u_tx_alloc.released*", "u_tx_alloc.line_position*"]
reason = "the u_tx_alloc flip-flops of burst_start, released and line_position are the registers that the load fix adds, each a scan flop hung on a core-clock leaf beside its chain neighbour, so the clock tree gains these sinks and nothing else"

# Goals of the ECO, set from its trial round (round 1, make load-fix-trial:
# 492 cells added, 1,636 nets rerouted, none removed, resized or moved) with
# 25% more for the cells and nets of the repair round. No cell of 1.0 or of
# the 1.1 patch is removed, resized or moved: the fix moves 20 input pins of
# 1.1 patch cells behind its own buffers and reworks no 1.1 cell.
[[goal]]
figure = "cells_added"
max = 615

[[goal]]
figure = "nets_rerouted"
max = 2045

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
