# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout of release 2.1](doc/images/mcrs_2_1_routed.png)

**Status: SIGNOFF PASS for release 2.1.**
Release 2.1 is commit `d62b2b1`, laid out again from its RTL and signed off as
level `mcrs` (run 13, `runs/13_area_power_recovery.rst`). One call of `make
signoff` on a clean checkout of `d62b2b1`, into an empty build folder, took
75 minutes and ended with `make signoff: 0 of 15 steps failed`: the whole sign-off command
(SIGNOFF PASS, 28 passed), every bench run and the added runs, the bad bench designs,
the area and power breakdown, the load sweep, the project's own checks and the
hand-off views with their checks. CI (`make check`, run by `.ci/run` with an empty HOME) passed on a clean
checkout of `d62b2b1` with 8 passed and 0 failed in 18 minutes, its bench and
layout chains side by side and each step's time printed. The figures
below come from run 13 unless a line names another run. Commits after
`d62b2b1` change only records, documents and the pending rows, one of which
(the shift-mode `scan_in` model row) left the list because nothing fails under
it in run 13.
Releases 2.0, 1.2, 1.1 and 1.0 stay in their own commits (table under
"Releases"), and what is still open is listed below.

## Release 2.1: area and power recovery

Release 2.0 signed off larger than its plan (47,465 cells from synthesis,
58.91% at the floorplan, 51.5 mW). Release 2.1 takes area and power back
without changing what the block does:

- Clock gates follow the design's own enables on the registers that change
  only with a write: the transmit buffers' queues, start records and entry
  marks (the marks in the skip's groups of eight), the allocator's envelope
  registers, the grant queue, the event counters and the receive merge,
  header checks and deskew. Each gate's enable covers every event that changes
  its flops, the reset included, and its test enable is `scan_en`. 13,746 of
  the 15,584 flops now sit behind 274 gates (7,104 behind 96 in 2.0), and
  synthesis gives 41,914 cells, since a gated register needs no enable
  multiplexer.
- The FIFO depth stays 24. On the 2.1 netlist every depth of the
  specification's range places below 50,000 instances, so 24 is the nearest.
  The depth is set once, in `rtl/mcrs.sv`, and synthesis, equivalence and the
  clock report read it there.
- The layout keeps the outline, macros, pins, power grid, scan plan and
  clock-tree plan. Each SRAM is clocked by a buffer of its own beside its
  clock pin, the scan input buffers stay beside their pins, the receive valid
  and LLID registers have a port strip of their own, and the routed stage
  repairs slew once more on the extracted wires.
- Three mutants that no locked run catches have runs of their own in
  `tests/bench`, run by `make bench-all` beside `tb/runs.txt`.

Interfaces, registers, counters, SRAMs, clocks, modes, constraints, latency
and the abstract's pins are unchanged.

| target | limit | release 2.1 (run 13) | release 2.0 (run 12) | release 1.0 (run 07) |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0, aim +86.8 ps (2.0) and at least +77.3 ps (1.0) in func | +86.6 ps / +388.2 ps | +86.8 ps / +352.8 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0, aim +8.6 ps (2.0) and at least +5.8 ps (1.2) at FF | +24.3 ps (shift) / +6.0 ps (shift), +7.3 ps in func | +24.3 ps / +8.6 ps | +19.1 ps / +6.6 ps |
| power at the sign-off workload | 47.9 mW (1.2) or less | 42.2 mW | 51.5 mW | 47.7 mW |
| bench | every run passes | 33 locked runs pass, 3 added runs pass, 4 added runs listed misses | 33 runs pass | 12 pass |
| load sweep, every kind | every case passes | 2,409 cases (4,818 rows) pass, no listed miss | same | n/a |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s |
| receive latency at zero skew | <= 20 ns | 15.381 ns | 15.381 ns | 15.381 ns |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 269.2 / 132.3 / 182.7 / 177.6 / 67.6 ps | 242.1 / 134.6 / 157.4 / 176.0 / 67.3 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 41.5 / 4.2 / 15.9 / 17.6 / 2.4 ps | 34.6 / 4.6 / 15.9 / 11.9 / 1.1 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst of 8 | <= 1.0 ns / <= 150 ps | 153.5 ps / 44.1 ps | 182.2 ps / 61.3 ps | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.147% (1.03 mV) at 42.2 mW | 0.157% (1.098 mV) at 51.5 mW | 0.148% at 47.7 mW |
| port register distance | <= 30 um (project's aim) | 24.9 um worst | 24.5 um worst | 28.1 um |
| SLVT share | <= 35% | 3.59% of 48,683 | 6.51% of 54,385 | 6.10% of 43,083 |
| utilization at the floorplan | 53% planned | 57.08% (listed) | 58.91% (listed) | 52.27% (listed) |
| placed instances | about 50,000 planned | 48,683 cells besides 3,900 taps, + 8 macros (41,914 from synthesis) | 54,385 besides the taps (47,465) | 43,083 (36,956) |
| flops behind a clock gate | as the design's enables allow | 13,746 of 15,584, 274 gates | 7,104, 96 gates | 7,104, 96 gates |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same | same |
| coverage, lines / branches | 90% | 99.62% / 99.06% | 99.62% / 99.56% | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20); the 3 survivors caught by added runs | 100% / 100% | 100% / 100% |
| scan | 16 chains by domain | 16 chains shift (longest 1,207 flops) | 16 chains shift (longest 1,237) | 16 chains shift |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 1.9 ps but the reset ports (listed) | within 2.4 ps but the reset ports and scan_in[10] in shift (both listed) | within 3.3 ps but the reset ports (listed) |

Figures that rest on the SRAM models (clk_core timing through the macros,
power and IR drop) are estimates, because the fakeram views of the kit are
typical only.

## What is closed and what is open

Closed for release 2.1 by a passing check of the sign-off command (run 13):
lock (the limits and the testbench), design, bench, coverage, mutants, gate
simulation of the synthesized and final netlists, size, structure, crossings,
equivalence, RTL comparison, placement, macros, grid, routing, power, IR drop,
LVS, DRC, parasitics, corners, slack in both modes at three corners, clocks,
electrical, SDC, constraints, exceptions and goals. The project's own checks
pass: all 33 locked bench runs and the 3 added runs in the simulator, the bad
bench designs (the five new ones carry the changes of the three surviving
mutants and a passed start sent), the load sweep of 2,409 cases with no
listed miss, the area and power breakdown, clock insertion, skew and Gray
buses, scan shift through all 16 chains, the four-state reset check with all
32 registers, the SLVT share, the floorplan check, the abstract's 670 pins
against release 1.0's table and the model check. Each project check that
2.1 added or changed fails on its bad input in `tests/cases/`.

The sign-off command reports these groups as not applicable:

| group | why it does not apply |
|---|---|
| frozen | release 2.1 is laid out whole from its netlist, so no earlier layout is frozen under it |
| antenna | the ASAP7 kit has no antenna rules |
| rebuilt | no generated view is committed, so none is rebuilt and compared |
| levels | the block is flat, with no hardened block inside it (the SRAMs are plain macros) |
| faults | no fault-injection build is listed |
| record | the whole run is made with `--record`, which writes `runs/signoff.csv` rather than comparing with it |

Open:

- `signoff/pending` holds six rows of the project's own checks. The
  sign-off command has no open item.
  - `utilization_plan`: the floorplan starts at 57.08% (57.59% with the
    taps) against the 53% plan (52.70 to 53.10%). It was 58.91% in 2.0. The
    band would need a depth near 17 and about 8,000 fewer placed cells than
    the planned 50,000, and the outline is the locked die area. The block
    routes with no violation.
  - `handoff_model_func_*_reset_input_setup`: the 1 ns bound on the reset
    ports ignores clock latency, which a Liberty model cannot carry, so the
    bound reads 157.1 ps (SS) and 88.5 ps (FF) looser on the 2.1
    model than on the flat block. The parent must time that bound on the flat
    block, where it has 845.6 ps to spare at SS (`doc/integration.rst`).
  - Four listed misses among the added runs: forward time loads of 567 and
    597 (inside the specification's 2^19, past the load sweep's 300) fail on
    the kinds begun_forward, waiting_forward, stacked_forward and
    many_forward. A begun grant sends nothing of its rest, or a discard
    inside a long burst goes uncounted. The 2.0 RTL (`af29472`) fails the
    same four runs with the same messages, so these are faults that 2.1
    keeps from 2.0. Their cause has not been found, and no size between 301
    and 600 other than these two failed in that sweep.
- The scan input pins now reach their first buffers directly, so the
  shift-mode model agrees with the flat block on `scan_in` within 0.5 ps, and
  that row has left `signoff/pending`.
- The sign-off command's mutant step runs the locked bench alone, so it still
  reports mutants 4, 93 and 99 as survivors (29 of 30 and 18 of 20 caught,
  against 85% and 70%). The added runs catch all three. Mutant 4 (the merge's
  idle count reset to 512) cannot be seen at the ports: the count only clears
  `last_valid`, which is already 0 after reset, and the first delivery clears
  the count. A check inside the design catches it.
- The register port decides from the previous edge's sample, so a host that
  drops `reg_req` first on the edge at which `reg_ack` rises has its access
  completed and acknowledged normally; the host must not raise a new request
  while `reg_ack` is high (`doc/interface.rst`). An access dropped while the
  core is in reset is not simulated.
- A released burst-start header lands within about one position of its slot,
  set by the transmit clock's phase, which the core cannot see.
- Time loads must come at least 16 core cycles apart (`doc/interface.rst`):
  the Murphi model found that two closer loads can build a position twice,
  and the RTL was not run with closer loads.
- A skip over more than sixteen waiting bursts of one channel takes the slow
  path for the rest; no run measures it.
- Known design weakness of every release, listed in the specification: an
  underrun inside a burst shifts the rest of the burst.
- CI takes 18 minutes (the bench chain; the layout chain ends after 12), of
  which the sign-off bench with coverage and mutants is 17.6. Its first 12
  minutes shared the machine with the last steps of the release run, so an
  idle machine may read less.
- Verilator warns of multiple drivers with different clocks on the header
  lanes of the transmit header unit (`header_index`, `header_word`,
  `header_burst_start`, `header_burst_end`), each lane written on its own
  gated clock. The bench, gate simulation and equivalence pass, and the
  warning is not an error of the sign-off command.
- ASAP7 has one set of extraction rules, so the SPEF of the slow and fast
  corners is the same extraction, and there is no separate maximum and minimum
  RC.
- No chip has yet read the abstract or the timing models of any release.

## Releases

| release | commit | level | run | what it is | misses it had |
|---|---|---|---|---|---|
| 2.1 | `d62b2b1` | `mcrs` | 13, `runs/13_area_power_recovery.rst` | clock gates on the registers that change only with a write, new layout | utilization above the plan; forward loads of 567 and 597 (listed, as in 2.0) |
| 2.0 | `af29472` | `mcrs` | 12, `runs/12_rtl_release.rst` | new layout from the RTL with the 2.0 transmit and register-port rules | none listed; utilization above the plan; forward loads of 567 and 597 fail (found in run 13) |
| 1.2 | `afa9360` | `mcrs_load_fix` | 11, `runs/11_load_fix_eco.rst` | gate-level ECO on the routed 1.1 | `time_load_forward_begun`, sweep kinds begun_forward (96 to 300) and low_forward (15 to 300) |
| 1.1 | `d00d441` | `mcrs_time_load` | 10, `runs/10_time_load_eco.rst` | gate-level ECO on the routed 1.0 | `time_load_32`, `time_load_forward_begun` |
| 1.0 | `fb27234` | `mcrs` | 07, `runs/07_clean_signoff.rst` | first layout | the weaknesses under time loads that 1.1 and 1.2 address |

Each release is rebuilt by `make signoff` on a clean checkout of its own
commit, as runs 07, 10, 11, 12 and 13 were. Release 2.0 was rebuilt from
`af29472` for run 13's measurements (`make final`, then the sign-off
command's slack, power and IR checks), and gave run 12's figures again: 51.514
mW, setup +86.758 ps and hold +8.553 ps. The hand-off views are built, not
committed: those of 2.1 are in `build/handoff` after `make signoff` on main,
and those of 2.0 after the same in a checkout of `af29472`.
In a checkout of `afa9360` the views of 1.0, 1.1 and 1.2 are in
`build/handoff`, `build/eco/time_load/handoff` and
`build/eco/load_fix/handoff`. `doc/integration.rst` says what changes for a
parent.

### Earlier releases

Their figures come from their own runs and stay as they were signed off.

#### Release 2.0 (run 12)

Release 2.0 is commit `af29472`, signed off as level `mcrs` by one call of
`make signoff` on a clean checkout (65 minutes, 0 of 12 steps failed), with
CI passing on the same commit (8 passed, 32 minutes).

Releases 1.1 and 1.2 were gate-level ECOs on the 1.0 layout, which left four
faults on the PON that a gate-level change could not reach and took setup from
+77.3 ps to +18.3 ps. Release 2.0 writes the time-load rules of 1.1 and 1.2
into `rtl/` and fixes those faults at their cause:

- After a forward time load, the transmit buffer skips every passed burst
  without reading it, up to eight entries a cycle, with per-entry lap, header
  and end marks and a queue of the next sixteen burst starts. A begun burst
  whose start the buffer discards is ended at the allocator's position p and
  resumed at p + 3, so the rest of its grant is sent instead of lost.
- A burst-start header is released only if it lands at its own slot,
  counting what the crossing FIFO still holds, so the rest of a grant no
  longer leaves about 13 slots late behind a burst released at a low lead.
- A line-lead end of one channel no longer moves the shared walk, so the
  other channel keeps its granted slots.
- The register port sends no `reg_ack` for a request that the host dropped,
  so the next request can no longer take it as its own.

The block was laid out again in the locked outline with the same macros, pins,
power grid, scan and clock-tree plan. Three changes to the flow came from the
layout rounds: a hold repair after detailed routing (`flow/route_hold.tcl`),
setup and slew margins for the flow's own repair, and a stronger last scan
input buffer. Interfaces, registers, counters, SRAMs, clocks, modes and
constraints are unchanged, and so are the abstract's pins.

| target | limit | release 2.0 (run 12) | release 1.2 (run 11) | release 1.0 (run 07) |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0, aim +77.3 ps in func | +86.8 ps / +352.8 ps | +18.3 ps / +290.6 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0, at least 1.2's +5.8 ps at FF | +24.3 ps / +8.6 ps | +19.2 ps / +5.8 ps | +19.1 ps / +6.6 ps |
| bench | every run passes | 33 of 33 runs pass in the simulator; sign-off's 24 pass | 25 pass, 1 listed miss | 12 pass |
| load sweep, every kind | every case passes | 2,409 cases (4,818 rows) pass, no listed miss | fails begun_forward and low_forward (listed) | n/a |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s |
| receive latency at zero skew | <= 20 ns | 15.381 ns | 15.381 ns | 15.381 ns |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 242.1 / 134.6 / 157.4 / 176.0 / 67.3 ps | 245.0 / 169.7 / 190.7 / 179.3 / 68.5 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 34.6 / 4.6 / 15.9 / 11.9 / 1.1 ps | 33.7 / 4.7 / 21.1 / 11.7 / 1.6 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst of 8 | <= 1.0 ns / <= 150 ps | 182.2 ps / 61.3 ps | 149.0 ps / 33.1 ps | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.157% (1.098 mV) at 51.5 mW | 0.147% at 47.9 mW | 0.148% at 47.7 mW |
| port register distance | <= 30 um (project's aim) | 24.5 um worst | as 1.0 | 28.1 um |
| SLVT share | <= 35% | 6.51% of 54,385 | 6.92% of 44,083 | 6.10% of 43,083 |
| utilization at the floorplan | 53% planned, 53.5 to 54.5% estimated for 2.0 | 58.91% (listed) | 52.27% (listed) | 52.27% (listed) |
| placed instances | about 50,000 planned | 54,385 cells besides 3,900 taps, + 8 macros (47,465 from synthesis) | 44,083 | 43,083 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same | same |
| coverage, lines / branches | 90% | 99.62% / 99.56% (96.9% / 95.2% by the twelve runs of design.json alone) | 100% / 100% | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 100% / 100% | 100% / 100% | 100% / 100% |
| scan | 16 chains by domain | 16 chains shift (longest 1,237 flops) | 16 chains shift | 16 chains shift |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 2.4 ps but the reset ports and the shift-mode scan_in[10] setup (both listed) | within 3.24 ps but the reset ports (listed) | within 3.3 ps but the reset ports (listed) |

Figures that rest on the SRAM models (clk_core timing through the macros,
power and IR drop) are estimates, because the fakeram views of the kit are
typical only.

#### Release 1.2 (run 11)

| target | limit | release 1.2 (run 11) | release 1.1 (run 10) |
|---|---|---|---|
| setup at SS, func / shift | slack >= 0 | +18.3 ps / +290.6 ps | +42.4 ps / +290.6 ps |
| hold at SS / FF | >= 0 | +19.2 ps / +5.8 ps | +19.2 ps / +6.7 ps |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged, 42 flip-flops added to the tree (listed) | unchanged, 4 added |
| bench of the patched copy | every run passes | 12 runs of 1.0 and 13 time-load runs pass, 1 listed miss | 12 and 8 pass, 2 listed misses |
| load sweep, 1,809 cases a channel pair | every case passes | fails only in the two listed kinds (low_forward, begun_forward) | also fails waiting_back 23-32, low_back 16-210 and the sequences |
| cells added / nets rerouted (ECO goals) | <= 615 / <= 2,045 | 580 / 1,955 | 420 / 810 (goals 507 / 983) |
| cells removed / resized / moved (ECO goals) | 0 | 0 / 0 / 0 | 0 / 0 / 0 |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 245.0 / 169.7 / 190.7 / 179.3 / 68.5 ps | 236.3 / 167.9 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps | 33.7 / 4.7 / 21.1 / 11.7 / 1.6 ps | 30.8 / 3.8 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst | <= 1.0 ns / <= 150 ps | 149.0 ps / 33.1 ps | 149.0 ps / 33.7 ps |
| static IR drop | <= 2% | 0.147% at 47.9 mW | 0.148% at 47.7 mW |
| SLVT share | <= 35% | 6.92% of 44,083 placed cells | 6.39% of 43,503 placed cells |
| coverage, lines / branches | 90% | 100% / 100% (98.7% / 98.4% by the bench of 1.0 alone) | 100% / 100% |
| mutants, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | 100% / 100% (30 of 30, 20 of 20) |
| scan | 16 chains shift | 16 chains shift (chain 5 at 1,022 with the 42 new flops) | 16 chains shift (chains 4 and 5 at 978 and 980) |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal |
| hand-off timing models | within 5 ps per port group | within 3.24 ps but the reset ports (listed) | within 3.3 ps but the reset ports (listed) |

#### Release 1.1 (run 10)

| target | limit | release 1.1 (run 10) | release 1.0 (run 07) |
|---|---|---|---|
| setup at SS, func / shift | slack >= 0 | +42.4 ps / +290.6 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0 | +19.2 ps / +6.7 ps | +19.1 ps / +6.6 ps |
| frozen: ports, pins, pin order, outline, placement, clock tree | unchanged | unchanged, four flip-flops added to the tree (listed) | n/a |
| bench of the patched copy | every run passes | 12 runs of 1.0 and 8 time-load runs pass, 2 listed misses | 12 runs pass |
| cells added / nets rerouted (ECO goals) | <= 507 / <= 983 | 420 / 810 | n/a |
| cells removed / resized / moved (ECO goals) | 0 | 0 / 0 / 0 | n/a |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 236.3 / 167.9 / 190.7 / 179.3 / 68.5 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps | 30.8 / 3.8 / 21.1 / 11.7 / 1.6 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst | <= 1.0 ns / <= 150 ps | 149.0 ps / 33.7 ps | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.148% at 47.7 mW | 0.148% at 47.7 mW |
| SLVT share | <= 35% | 6.39% of 43,503 placed cells | 6.10% of 43,083 |
| coverage, lines / branches | 90% | 100% / 100% (with the time-load runs) | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20) | 100% / 100% |
| scan | 16 chains shift | 16 chains shift (chains 4 and 5 one and three flops longer) | 16 chains shift |
| abstract pins | equal to 1.0 | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 3.3 ps but the reset ports (listed) | same |

#### Release 1.0 (run 07)

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, slack >= 0 | +77.3 ps (func SS), +290.3 ps (shift SS) | sign-off slack, run 07 |
| hold, both modes | >= 0 | +19.1 ps at SS, +6.6 ps at FF | sign-off slack, run 07 |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | bench run workload, run 07 |
| receive latency at zero skew | <= 20 ns | 15.381 ns (worst over swept phases) | bench run zero_skew, run 07 |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps | `make clock-report`, run 07 |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps | same |
| Gray bus delay, worst of 8 | <= 1.0 ns | 149.0 ps | same |
| Gray bus bit spread, worst of 8 | <= 150 ps | 33.6 ps | same |
| static IR drop | <= 2% | 0.148% (1.035 mV) at 47.7 mW | sign-off ir and power, run 07 (estimate: typical SRAM views) |
| port register distance | <= 30 um (project's aim) | 28.1 um worst | `make floorplan-check`, run 07 |
| SLVT share | <= 35% | 6.10% of 43,083 placed cells | `make own-checks`, run 07 |
| outline | die 24,260 to 24,280 um2, 2:1 | die 220.32 x 110.16 um (24,270.45 um2), core 211.68 x 105.84 um | sign-off goals, run 07 |
| utilization | 53% at the floorplan | 52.27% at the floorplan (listed miss), 56.1% placed with taps | `make own-checks` and sign-off placement, run 07 |
| placed instances | about 50,000 planned | 43,083 cells with taps + 8 macros (36,956 from synthesis) | sign-off size, run 07 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off, run 07 |
| coverage | 90% lines and branches | 99.18% / 98.90% | sign-off coverage, run 07 |
| mutants | 85% and 70% | 100% of all and of control mutants | sign-off mutants, run 07 |
| scan | 16 chains by domain | 16 chains shift their patterns | `make own-checks`, run 07 |
| hand-off timing models | within 5 ps of the flat block per port group | within 3.3 ps but the reset ports (listed miss) | `make handoff-check`, run 07 |


## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `mcrs`) |
| `tb/` | self-checking testbench, reference model, own models of the SRAMs and the kit cells it instantiates, and the list of every run (`tb/runs.txt`) |
| `model/` | Murphi models of the ordering and time-load rules (`make model`, outside CI) |
| `constraints/` | SDC for the `func` and `shift` modes and the crossings they share |
| `flow/` | floorplan, macro, pin, power grid, fence, scan, clock tree, repair and hand-off scripts, and the flow settings |
| `scripts/` | the project's own checks: floorplan, clocks and Gray buses, scan shift, four-state reset, SLVT share, the timing model check, the abstract's pins, the pin table, the load sweep and the area and power breakdown |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) and the pin table of release 1.0's abstract |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | table and records of the runs that decided something |
| `tests/bench/` | runs beside the locked testbench: checks bound inside the design, a directed transmit bench and their list of runs |
| `tests/cases/` | bad inputs that each project check must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Use

You need the machine's EDA tools (versions and the step each one runs are in
`tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Build output goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the CI sequence (`.ci/run`), as two chains side by side with each step's time printed: the bench chain (the sign-off bench with coverage and mutants, every bench run and the added runs, the bad bench designs) and the layout chain (synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check) |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | everything to GDS, the whole sign-off run, the area and power breakdown, every bench run and the added runs, the bad bench designs, the clock and Gray bus report, the scan, reset, Vt and floorplan checks, the load sweep, and the hand-off views with their abstract and model checks |
| `make bench-all`, `make bench-cases` | every bench run of `tb/runs.txt` and of `tests/bench/runs.txt`, and the bad bench designs |
| `make breakdown` | the area and power breakdown of the build and its sign-off run into `build/breakdown.rst` (units, clock domains, placed cells by kind, power by group and unit, clock gating, Vt mix) |
| `make sweep` | the sweep of 2,409 time-load cases on both channels |
| `make handoff`, `make abstract-pins`, `make handoff-check` | the hand-off views into `build/handoff/`, their abstract's pins against release 1.0's table, and their timing models against the flat block |
| `make model` | the Murphi models (needs rumur) |
| `make doc-picture` | the README's picture from the routed layout's picture |

The RTL was frozen for 1.0 at `621b72d` and changed once for the test-mode
reset select (`runs/08_reset_select.rst`). Release 2.0 folds in the patches of
1.1 and 1.2 and adds its own fixes, each in its own commit after `6720b3e`.
Release 2.1 adds the clock gates in `58c3fbd` and `4fee690` and moves the gated
registers into their generate blocks in `23d1451`.
