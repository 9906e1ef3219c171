# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout of release 2.6](doc/images/mcrs_2_6_routed.png)

**Status: SIGNOFF PASS for release 2.6 (level `mcrs`).** Run 30, `make
signoff` on a clean checkout of commit `a2f87f9` beside the locked limits,
from an empty build folder: `SIGNOFF PASS mcrs: 28 passed`, `make signoff: 0
of 15 steps failed`, in 83 minutes. The commits after `a2f87f9` add the bench run
`discard_end_before_skip` with its bad design, and the documents.
CI (`.ci/run`, with an empty HOME) passed on a clean checkout of
`907e2aa` (run 31): 8 of 8 steps in 2,089 s, 70 of 70 bench runs, 31 of 31
bad designs, and function checks with 29 of 30 mutants and 20 of 20
control mutants caught.
Records: `runs/26_map_release.rst`.

## Release 2.6: a map of the waiting starts not yet reached, new layout

Release 2.5 kept each transmit buffer's history of reached burst starts in
two arcs of the positions seen and a count of folded starts. A start that a
load back of nearly 2^19 read as behind the position while an earlier start
of its channel still waited could lose that history: once a later grant lay
behind the current arc's start while the other arc held the waiting start,
the buffer started the current arc again without a fold, and the reached
start was released at its slot. Release 2.6 mends this at its cause in
`rtl/` (`doc/design_review.rst`, row S1; the commit message of `e86c457`
gives the cause and trace):

- the arcs and the folded count are gone; each transmit buffer keeps a map
  of its waiting starts not yet reached, one slot for each pair of
  positions modulo 256, owned by the entry that holds the start's header;
- each cycle closes the run of slots whose start the position reaches,
  found from the position's and the newest start's low bytes and the lead
  between them, since every start not yet reached lies within 223 positions
  below the newest one and no two of them share a slot;
- a start reads as reached unless it still owns an open slot, so no pattern
  of loads, however many starts wait, makes a reached start wait again;
- outside synthesis each buffer keeps its own record of every start taken
  and asserts that the map reads each start read the same way.

Nine port-level runs in `tests/bench` come with it.
`later_start_reached_first` (the traced input), `two_waits_two_passes`,
`three_starts_one_position` and `passes_between_waits` fail on 2.5 at
`FIFO_DEPTH` 24 and 12 and pass on 2.6 at both; `neighbour_start_after_pass`
passes on both. `passed_below_newest_back`, `passed_below_newest_every_slot`
(a passed start at every slot of both maps) and `discard_every_entry`
(a skip over every entry of both rings) were added for mutants that runs 28
and 29 left alive, and `discard_end_before_skip` for run 30's control
survivor. Eight new bad designs undo parts of the map or of the buffer's
marks and fail them; `bench_tx_reached_elsewhere` now edits the map's lookup, and the bad
designs of the arcs are gone with them. The locked testbench's runs pass on
the patched copy with no new hunk in `tests/bench/tb.patch`. No document
narrows the interface's rule any more.

The block was laid out again from synthesis to GDS in the locked outline
with the same macros, pins, power grid, scan plan and clock-tree plan. The
map adds about 4,300 synthesized cells, so the placement density is 0.70
(0.64 before). The floorplan check now traces the Gray pointer bits through
timing repair's buffers and inverters. The scripts of the 2.2 ECO
(`eco/forward_load/`, `tools/forward_load*.mk`,
`signoff/mcrs_forward_load.toml`) stay in the tree outside the build and CI,
and run at commit `7228a40`.

Ports, registers, counters, SRAMs, clocks, modes, constraints, latency and
the abstract's pins are unchanged. The transmit buffer's control word is 20
bits again. `doc/integration.rst` says what changes for a parent.

| target | limit | release 2.6 (run 30) | release 2.5 (run 24) | release 1.0 (run 07) |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0, at least +77.3 ps (1.0) in func | +82.1 ps / +319.9 ps | +74.5 ps / +324.4 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0, at least +5.8 ps (1.2) at FF | +21.6 ps / +8.2 ps (func; shift +17.7 / +8.2 ps) | +26.8 ps / +7.7 ps | +19.1 ps / +6.6 ps |
| power at the sign-off workload | 47.9 mW (1.2) or less | 43.1 mW (43.135) | 42.8 mW (42.767) | 47.7 mW |
| bench | every run passes | 69 of 69 on the patched copy (33 locked, 36 of `tests/bench`); 70 with `discard_end_before_skip` after run 30 | 61 of 61 | 12 pass |
| bad designs of the bench | each fails its run | 30 of 30, 7 of them new in 2.6 (31 with `bench_tx_end_mark_rewritten` after run 30) | 26 of 26 | n/a |
| load sweep | every case passes or is listed by kind and size | 19,505 cases from 1 to 2^19 - 1; the same 35 sizes near 2^18 and 2^19 listed | same | n/a |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s |
| receive latency at zero skew | <= 20 ns | 15.381 ns | 15.381 ns | 15.381 ns |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 270.0 / 136.2 / 189.4 / 191.0 / 68.9 ps | 264.1 / 130.7 / 191.0 / 197.5 / 68.6 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 54.0 / 6.9 / 33.5 / 37.7 / 2.8 ps | 63.6 / 4.2 / 41.6 / 23.3 / 4.6 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst of 8 | <= 1.0 ns / <= 150 ps | 191.6 ps / 65.9 ps | 225.5 ps / 105.0 ps | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.162% (1.136 mV) at 43.1 mW | 0.157% (1.102 mV) at 42.8 mW | 0.148% at 47.7 mW |
| port register distance | <= 30 um (project's aim) | 21.7 um worst | 21.7 um | 28.1 um |
| SLVT share | <= 35% | 6.87% of 60,144 | 13.15% of 55,973 | 6.10% of 43,083 |
| utilization at the floorplan | 53% planned | 66.03% with taps (listed) | 61.12% with taps (listed) | 52.27% (listed) |
| placed instances | about 50,000 planned | 60,144 cells besides the taps, + 8 macros (52,478 from synthesis) | 55,973 (48,223) | 43,083 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass; global route overflow 27 | overflow 8 | same |
| coverage, lines / branches | 90% | 99.84% / 99.37% (97.3% / 94.8% by the twelve runs of `design.json` alone) | 99.33% / 98.73% | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 96.7% / 95% (29 of 30, 19 of 20); 80.0% / 75% by the twelve runs of `design.json` alone | 96.7% / 100% | 100% / 100% |
| scan | 16 chains by domain | 16 chains shift (longest 1,512 flops) | 16 chains shift (longest 1,251) | 16 chains shift |
| four-state reset check | every control output and register known after reset | passes, 32 registers | passes | n/a |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 2.37 ps but the reset ports (listed, +194.2 ps SS and +98.8 ps FF; 802.1 ps to spare on the flat block) | within 2.82 ps but the reset ports (listed) | within 3.3 ps but the reset ports (listed) |

Setup in func is +82.1 ps, 4.8 ps above release 1.0's +77.3 ps; its worst
path now runs in the receive merge (`u_rx_merge`, held position of channel 1
to the MAC receive data), and the map's paths keep more slack. The core
clock's skew, 54.0 ps, is back under the 60 ps aim. The map adds about 4,300
synthesized cells (128 slots of ten registers and a gated clock each, in
each buffer, against the arcs it replaces), which takes the floorplan's
utilization from 61.12% to 66.03% in the locked outline; the global router
ends with 27 overflowed gcell edges, and the detailed router with no
violation. Figures that rest on the SRAM models (clk_core timing through the
macros, power and IR drop) are estimates, because the fakeram views of the
kit are typical only.

## What is closed and what is open

Closed for release 2.6 by a passing check of the sign-off command at level
`mcrs` (run 30): lock (the limits and the testbench), design, bench,
coverage, mutants, gate simulation of the synthesized and final netlists,
size, structure, crossings, equivalence, RTL comparison of the layout,
placement, macros, grid, routing, power, IR drop, LVS, DRC, parasitics,
corners, slack in both modes at three corners, clocks, electrical, SDC,
constraints, exceptions and goals. The project's own checks pass in the same
`make signoff`: every bench run (69), the bad bench designs (30), the range
load sweep and its bad case, the area and power breakdown and its bad case,
clock insertion, skew and Gray buses and their bad cases, scan shift through
all 16 chains, the four-state reset check with all 32 registers, the SLVT
share, the floorplan and placement checks, the abstract's 670 pins against
release 1.0's table and its bad case, and the model check.

The sign-off command reports these groups as not applicable:

| group | why it does not apply |
|---|---|
| frozen | release 2.6 is laid out whole from its netlist, so no earlier layout is frozen under it |
| antenna | the ASAP7 kit has no antenna rules |
| rebuilt | no generated view is committed, so none is rebuilt and compared |
| levels | the block is flat, with no hardened block inside it (the SRAMs are plain macros) |
| faults | no fault-injection build is listed |
| record | the run is made with `--record`, which writes `runs/signoff.csv` rather than comparing with it |

Open:

- `signoff/pending` holds 37 rows of the project's own checks. The sign-off
  command has no open item, and no limit of the lock was found to misstate
  the requirements.
  - 35 sizes of the range load sweep, one row a kind and size. 33 of them
    (sizes 262,142 to 262,146, 524,286 and 524,287 of five kinds) need the
    transmit position to run farther than the locked testbench's 400 us wait
    for it, so the bench cannot judge them. The other two, loads back of
    524,286 and 524,287 over a burst released at a low lead, are traced: by
    the specification's *Time loads* such a load acts as a forward load,
    which the design does, and the locked testbench expects a load back's
    placement. The runs `released_jump_then_back_524287` and `_524286` of
    `tests/bench` check these loads.
  - `utilization_plan`: the floorplan starts at 66.03% with the taps
    against the 53% plan (51 to 54% with taps). The outline is the locked
    die area; the block routes with no violation.
  - `handoff_model_func_*_reset_input_setup`: the 1 ns bound on the reset
    ports ignores clock latency, which a Liberty model cannot carry, so the
    bound reads looser on the models than on the flat block. The parent must
    time that bound on the flat block (`doc/integration.rst`).
- One mutant of the draw survives (run 30): bit 2 of the transmit-side tail
  counter stuck at 0 in its decrement, which makes the tail 5 `clk_tx`
  edges instead of 4. No port shows it, because the core side's first entry
  after a transmit reset reaches the read side at least 6.4 edges after the
  reset ends.
- One control mutant survives (run 30): the burst-end mark of channel 1's
  entry 129 rewritten by every write into its group of eight. A skip then
  stops at or runs past a wrong end only when the next burst's first
  entries are written into that group before the skip reaches it.
  `discard_end_before_skip` (added in `907e2aa`, after run 30) puts a
  discarded burst's end on every entry of both rings with the next burst
  written first, and kills it at the ports in a reproduction with the
  simulator (also at entries 0 and 77), and CI's function checks on
  `907e2aa` (run 31) catch all 20 control mutants. It does not reach entry 255, whose later writes in its
  group belong to the next lap and need a ring of about 250 entries.
- By the twelve runs of `design.json` alone, which a `--release` run of the
  sign-off command counts, 24 of 30 of all mutants are caught (80.0%),
  below the bar of 85%; the mutants of the logic of 2.4 to 2.6 are caught by
  the runs of `tests/bench` and the further locked runs, which count as
  extra benches. `make signoff` runs without `--release`, as for every
  release so far.
- The map rests on three rules of *MCRS interface*, as the specification
  derives: each channel's grants come in start order taken against the
  grants that the position has not yet reached, abutting grants go out as
  one burst, and grants come on time, so that every start not yet reached
  lies within 223 positions below the newest start and no two share a slot.
  A grant sent against these rules can make the map close a waiting start's
  slot and the burst be discarded. No run sends grants against them.
- A fault of the map at slot 127 alone (a start at low byte fe read as
  reached when the position's low byte is ff) cannot show at the ports as a
  passed burst sent: loads 16 core cycles apart leave the position in the
  next block of 256 before a load back, where the map reads such a start as
  reached anyway. The map's own assertion checks every start read in every
  bench run and sweep case.
- The merge's restart line runs on at the nominal slot rate while the
  channel it follows is not aligned; its 4-position margin covers the
  100 ppm of the receive clocks for about 100 us. The double-reset runs use
  both receive clocks at the same offset, +100 or -100 ppm, never one of
  each.
- The merge's wait for a channel in receive reset leaves the leading
  channel's deskew buffer near full at a skew near 600 ns, so overlapping
  receive resets of both channels can drop one good header of the leading
  channel. The specification states it (*Reset of one domain alone*), and
  the bench's patched copy expects it where a locked run makes such resets.
- A burst that a transmit reset finds already released is cut at the reset
  and its envelopes are not counted in `TX_DISCARDS`; the interface does not
  say either way, and `tx_reset_short_at_start` does not check the counts of
  such bursts.
- A burst start right after a burst's end waits one `clk_tx` cycle, so its
  header can leave up to one slot late, inside its window
  (`doc/specification.rst`).
- `+test=reset_core` with the checks bound inside the design runs in `make
  bench-all` only, since a sign-off bench may not reach inside the design.
- The landing runs take the jump before the position's step in four kinds
  and after it in low_forward, as the bench's fixed start sets. No kind is
  run with both timings.
- Verilator warns of multiple drivers with different clocks on the header
  lanes of the transmit header (`header_index`, `header_word`,
  `header_burst_start`, `header_burst_end`) and on three mark arrays of the
  transmit buffer. Each bit has one driver, on its own lane's or group's
  gated clock. The bench, gate simulation and equivalence pass.
- The register port decides from the previous edge's sample, so a host that
  drops `reg_req` first on the edge at which `reg_ack` rises has its access
  completed and acknowledged normally; the host must not raise a new request
  while `reg_ack` is high (`doc/interface.rst`). An access dropped while the
  core is in reset is not simulated.
- A released burst-start header lands within about one position of its slot,
  set by the transmit clock's phase, which the core cannot see.
- Time loads must come at least 16 core cycles apart (`doc/interface.rst`):
  the Murphi model found that two closer loads can build a position twice,
  and the RTL was not run with closer loads. The Murphi models do not model
  the restart line or the transmit buffers' maps of waiting starts.
- A skip over more than sixteen waiting bursts of one channel takes the slow
  path for the rest, and so does a start that a load back carried ahead
  again; no run measures it.
- Known design weakness of every release, listed in the specification: an
  underrun inside a burst shifts the rest of the burst.
- ASAP7 has one set of extraction rules, so the SPEF of the slow and fast
  corners is the same extraction, and there is no separate maximum and minimum
  RC.
- No chip has yet read the abstract or the timing models of any release.

## Releases

| release | commit | level | run | what it is | misses it had |
|---|---|---|---|---|---|
| 2.6 | main (RTL, flow, constraints and checks as at `a2f87f9`) | `mcrs` | 26 to 31, `runs/26_map_release.rst` | a map of the waiting starts not yet reached, new layout | utilization above the plan; 35 sweep sizes near 2^18 and 2^19 that the bench cannot judge or that the testbench expects wrongly (listed) |
| 2.5 | `c1c1886` (RTL, flow and constraints as at `8dd2f20`) | `mcrs` | 22 to 25, `runs/22_arc_release.rst` | the reached-start history kept without a limit on loads back, new layout | utilization above the plan; 35 sweep sizes near 2^18 and 2^19 (listed); the fault that 2.6 mends (design review row S1) |
| 2.4 | `10f1ce3` (RTL, flow and constraints as at `8334bd0`, benches as at `373b42b`) | `mcrs` | 18 to 21, `runs/18_restart_release.rst` | three port faults of 2.3 mended at their cause, new layout | utilization above the plan; 35 sweep sizes near 2^18 and 2^19 (listed); the fault that 2.5 mends (design review row R1) |
| 2.3 | `12c35df` (RTL, flow and constraints as at `6c6dc0c`) | `mcrs` | 15 to 17, `runs/15_port_fault_release.rst` | eight port faults of 2.2 mended in the RTL, the forward-load fix folded in, new layout | utilization above the plan; 35 sweep sizes near 2^18 and 2^19 (listed); the three faults that 2.4 mends (design review rows Q1 to Q3) |
| 2.2 | `7228a40` | `mcrs_forward_load` | 14, `runs/14_forward_load_eco.rst` | gate-level ECO on the routed 2.1: a forward load's landing on a grant's last slot is sent | utilization above the plan; 35 sweep sizes near 2^18 and 2^19 that the bench cannot judge or that are untraced (listed) |
| 2.1 | `d62b2b1` | `mcrs` | 13, `runs/13_area_power_recovery.rst` (rebuilt in run 14) | clock gates on the registers that change only with a write, new layout | utilization above the plan; forward loads whose jump lands on a grant's last slot (567 and 597 listed; 1161 of low_forward found in run 14) |
| 2.0 | `af29472` | `mcrs` | 12, `runs/12_rtl_release.rst` | new layout from the RTL with the 2.0 transmit and register-port rules | none listed; utilization above the plan; forward loads of 567 and 597 fail (found in run 13) |
| 1.2 | `afa9360` | `mcrs_load_fix` | 11, `runs/11_load_fix_eco.rst` | gate-level ECO on the routed 1.1 | `time_load_forward_begun`, sweep kinds begun_forward (96 to 300) and low_forward (15 to 300) |
| 1.1 | `d00d441` | `mcrs_time_load` | 10, `runs/10_time_load_eco.rst` | gate-level ECO on the routed 1.0 | `time_load_32`, `time_load_forward_begun` |
| 1.0 | `fb27234` | `mcrs` | 07, `runs/07_clean_signoff.rst` | first layout | the weaknesses under time loads that 1.1 and 1.2 address |

Release 2.6 is rebuilt by `make signoff` on a clean checkout of main, as in
run 30: it lays the block out from `rtl/` into `build/layout` and builds its
hand-off views into `build/handoff`. Each earlier release is rebuilt by `make
signoff` on a clean checkout of its own commit, as runs 07, 10, 11, 12, 13,
14, 17, 19 and 24 were (release 2.4 from `8334bd0`, release 2.5 from
`c1c1886`); in a checkout of `7228a40` the views of 2.2 are in
`build/eco/forward_load/handoff` and those of 2.1 in `build/handoff`. Release
2.0 was rebuilt from `af29472` for run 13's measurements and gave run 12's
figures again. In a checkout of `afa9360` the views of 1.0, 1.1 and 1.2 are in
`build/handoff`, `build/eco/time_load/handoff` and
`build/eco/load_fix/handoff`. `doc/integration.rst` says what changes for a
parent.

### Earlier releases

Their figures come from their own runs and stay as they were signed off.

#### Release 2.5 (run 24)

Release 2.5 is commit `c1c1886` (RTL, flow and constraints as at `8dd2f20`);
what follows describes the tree at that commit. Run 24 signed it off with
`make signoff` on a clean checkout of `8dd2f20`: `SIGNOFF PASS mcrs: 28
passed`, 0 of 15 steps failed (`runs/22_arc_release.rst`). Its arcs left a
case of its own fault, which 2.6 mends (row S1 of the design review).

Release 2.4 kept the history of reached burst starts in four eras of the
transmit timer and began a new era at every load back. With three small
loads back while short starts waited behind released bursts, then a forward
load past them and a load back of 2^19 - 1, all four eras held starts, the
current one started again, and its starts, reached before, held both
channels for about 1.3 ms; the fresh grants after them were never sent.
Release 2.5 mends this at its cause in `rtl/` (`doc/design_review.rst`, row
R1; the commit message of `96e1bde` gives the cause and trace):

- the eras are gone; each transmit buffer keeps two arcs of the positions
  seen, a count of starts under each and a count of folded starts, and each
  burst-start header carries its arc;
- a load back begins no arc; a new start that its arc would read as reached
  takes a fresh arc, and the starts held under the arc given up are folded,
  which the MPCP's start order makes sure;
- the head reads a start as reached when it is folded, or by its arc, or by
  the position, so no count of loads back makes a reached start wait again.

Four port-level runs in `tests/bench` come with it: `reached_after_three_backs`
(the traced input) and `reached_after_many_backs` (six loads back) fail on
2.4 at `FIFO_DEPTH` 24 and 12 and pass on 2.5 at both, as does
`passed_then_back_repeated` (five rounds of a forward load, a load back of
about 600 and new grants on passed positions); `two_loads_back_524287`
passes on both. The bad designs `bench_tx_arc_restart_at_back` and
`bench_tx_fold_skipped` undo the mend and fail them. The runs also count as
extra benches of the sign-off command for coverage and mutants. The locked
testbench's runs pass on the patched copy with no new hunk in
`tests/bench/tb.patch`. The interface no longer limits the rule to three
earlier loads back, and states how start order is taken across a load back.

The block was laid out again from synthesis to GDS in the locked outline
with the same macros, pins, power grid, scan plan and clock-tree plan. The
placement density is 0.64 (0.62 before), above the placed utilization of
62.72%, after run 23 (a clean `make signoff` of `96e1bde`, `SIGNOFF PASS`)
failed the floorplan check at 62.75% over 0.62. The scripts of the 2.2 ECO
(`eco/forward_load/`, `tools/forward_load*.mk`,
`signoff/mcrs_forward_load.toml`) stay in the tree outside the build and CI,
and run at commit `7228a40`.

Ports, registers, counters, SRAMs, clocks, modes, constraints, latency and
the abstract's pins are unchanged. `doc/integration.rst` says what changes
for a parent.

Its figures are in the table of release 2.6 above.

#### Release 2.4 (run 19)

Release 2.4 is commit `10f1ce3` (RTL, flow and constraints as at `8334bd0`);
what follows describes the tree at that commit. Run 19 signed it off with
`make signoff` on a clean checkout of `8334bd0`: `SIGNOFF PASS mcrs: 28
passed`, 0 of 15 steps failed (`runs/18_restart_release.rst`). Its mend of
the reached-start history left a case of its own fault, which 2.5 mends
(row R1 of the design review).

Three mends of release 2.3 left cases of their own faults at the ports of
2.3, with input that the interface allows. Release 2.4 mends each at its
cause in `rtl/` (`doc/design_review.rst`, rows Q1 to Q3; the commit
messages give each cause and trace):

- with receive resets of both channels at once, the channel that restarts
  trailing lost its first envelope (`mcrs_rx_merge`: a channel in reset
  itself is held behind the other's restart line, which runs on at the
  nominal slot rate while the channel it follows is not aligned);
- a burst start that a time load had put behind the position, waiting
  behind a released burst or behind the first two start records, could read
  as about 2^19 ahead after a load back and stop its channel
  (`mcrs_tx_timer` keeps four era arcs of the positions seen, and each
  buffered start is judged against its era's arc);
- a transmit reset of two or three `clk_tx` edges entering as a burst start
  was released left the enable at 1 past the grant (both sides of the
  transmit crossings now hold a transmit reset a little longer: 4 `clk_tx`
  edges on the transmit side, 12 core cycles on the core side).

Each fault has port-level runs in `tests/bench` that fail on 2.3 and pass on
2.4, at `FIFO_DEPTH` 24 and 12, and a bad design in `tests/cases/bench_*`
that undoes only its mend and must fail them. They also run in the sign-off
command's Verilator build and count there for coverage and mutants. The
locked testbench's runs pass on the patched copy with no new hunk in
`tests/bench/tb.patch`. The block was laid out again from synthesis to GDS
in the locked outline with the same macros, pins, power grid, scan plan and
clock-tree plan; the MAC receive port strip is split in two so that every
receive port register stays within 30 um of its pin. The scripts of the 2.2
ECO (`eco/forward_load/`, `tools/forward_load*.mk`,
`signoff/mcrs_forward_load.toml`) stay in the tree outside the build and CI,
and run at commit `7228a40`.

Ports, registers, counters, SRAMs, clocks, modes, constraints, latency and
the abstract's pins are unchanged. After a transmit reset the egresses read
the crossing FIFOs from `clk_tx` edge 7 instead of 3. `doc/integration.rst`
says what changes for a parent.

Its figures are in `runs/18_restart_release.rst`.

#### Release 2.3 (run 17)

Release 2.3 is commit `12c35df`; what follows describes the tree at that commit.
Run 17 signed it off with `make signoff` on a clean checkout: `SIGNOFF PASS
mcrs: 28 passed`, 0 of 15 steps failed (`runs/15_port_fault_release.rst`).
Three of its mends left cases of their own faults, which 2.4 mends (rows Q1
to Q3 of the design review).

Release 2.3 folds the forward-load fix of 2.2 into `rtl/` and mends eight
faults seen at the ports of 2.2 (`doc/design_review.rst`, rows P1 to P8; the
commit messages give each cause and trace):

- a transmit reset of the least width replayed crossing-FIFO entries
  (`mcrs_tx_cdc`: only a core reset clears the write pointer);
- a receive reset of the trailing channel lost its first envelope after the
  restart (`mcrs_rx_merge` waits for a channel in reset);
- a forward jump and then a load back of 2^19 - 1 or 2^19 - 2 stopped a
  channel for 1.3 ms (`mcrs_tx_buffer`: a reached start stays passed);
- two bursts of one channel could leave with no idle cycle between them
  (`mcrs_tx_egress` holds a start after a burst end one cycle);
- the skip assertion fired on a legal next-lap write;
- a lowered `ENVELOPE_MAX` did not close the open envelope (`mcrs_tx_alloc`
  closes at or past the limit);
- the resync after a transmit reset ran past the buffer's contents, and a
  forward load then opened the rest of a begun grant 75 positions late;
- a jump landing on p + 1 or p + 2 did not resume at p + 3.

Each fault has a port-level run in `tests/bench` that fails on 2.2 and
passes on 2.3, and a bad design in `tests/cases/bench_*` that undoes only
its mend and must fail that run. The runs also run in the sign-off
command's Verilator build and count there for coverage and mutants. The
bench runs from a patched copy of the locked testbench
(`tests/bench/tb.patch`, each hunk citing the specification), which `make`
builds into `build/tb`. The block was laid out again from synthesis to GDS
in the locked outline with the same macros, pins, power grid, scan plan and
clock-tree plan. The scripts of the 2.2 ECO (`eco/forward_load/`,
`tools/forward_load*.mk`, `signoff/mcrs_forward_load.toml`) stay in the tree
outside the build and CI, and run at commit `7228a40`.

Ports, registers, counters, SRAMs, clocks, modes, constraints, latency and
the abstract's pins are unchanged. `doc/integration.rst` says what changes
for a parent.

| target | limit | release 2.3 (run 17) | release 2.2 (run 14) | release 1.0 (run 07) |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0, at least +77.3 ps (1.0) in func | +79.3 ps / +302.5 ps | +86.6 ps / +388.2 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0, at least +5.8 ps (1.2) at FF | +27.9 ps / +7.8 ps (func and shift) | +27.1 ps / +6.0 ps (shift) | +19.1 ps / +6.6 ps |
| power at the sign-off workload | 47.9 mW (1.2) or less | 42.9 mW (42.869) | 42.2 mW (42.202) | 47.7 mW |
| bench | every run passes | 49 of 49 on the patched copy (33 locked, 16 of `tests/bench`) | 61 of 61 | 12 pass |
| bad designs of the bench | each fails its run | 18 of 18, 8 of them one mend of 2.3 each | 10 of 10 | n/a |
| load sweep | every case passes or is listed by kind and size | 19,505 cases from 1 to 2^19 - 1; 35 sizes near 2^18 and 2^19 listed | same | n/a |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s |
| receive latency at zero skew | <= 20 ns | 15.381 ns | 15.381 ns | 15.381 ns |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 269.0 / 141.4 / 180.1 / 175.4 / 68.9 ps | 269.2 / 132.3 / 182.7 / 177.6 / 67.6 ps | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 36.0 / 6.2 / 16.1 / 14.2 / 1.3 ps | 41.4 / 4.2 / 15.9 / 17.6 / 2.4 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst of 8 | <= 1.0 ns / <= 150 ps | 152.8 ps / 29.8 ps | 153.5 ps / 44.1 ps | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.147% (1.026 mV) at 42.9 mW | 0.147% (1.026 mV) at 42.2 mW | 0.148% at 47.7 mW |
| port register distance | <= 30 um (project's aim) | 26.3 um worst | 24.9 um | 28.1 um |
| SLVT share | <= 35% | 4.81% of 49,975 | 3.75% of 48,900 | 6.10% of 43,083 |
| utilization at the floorplan | 53% planned | 58.13% with taps (listed) | as 2.1, 57.59% with taps (listed) | 52.27% (listed) |
| placed instances | about 50,000 planned | 49,975 cells besides 3,900 taps, + 8 macros (43,012 from synthesis) | 48,900 | 43,083 |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass; global route overflow 2 | same | same |
| coverage, lines / branches | 90% | 99.63% / 99.08% (97.0% / 94.2% by the locked bench alone) | 99.62% / 99.06% | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 100% / 100% (30 of 30, 20 of 20; 90% / 75% by the locked bench alone) | 96.7% / 90% | 100% / 100% |
| scan | 16 chains by domain | 16 chains shift (longest 1,237 flops) | 16 chains shift | 16 chains shift |
| four-state reset check | every control output and register known after reset | passes, 32 registers | passes | n/a |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 2.65 ps but the reset ports (listed, +134.0 ps SS and +82.6 ps FF; 867.3 ps to spare on the flat block) | within 1.9 ps but the reset ports (listed) | within 3.3 ps but the reset ports (listed) |

Setup in func is 7.3 ps below 2.1's and 2.2's +86.6 ps and 2.0 ps above the
+77.3 ps of release 1.0. The sign-off configuration now holds the 15
port-level runs of `tests/bench` as benches of their own, and with them the
mutant draw is caught whole; in runs 15 and 16, without them, mutant 93
(`drop_header` never set) survived (19 of 20 control mutants). Figures that rest on the
SRAM models (clk_core timing through the macros, power and IR drop) are
estimates, because the fakeram views of the kit are typical only.

#### Release 2.2 (run 14)

Release 2.2 is commit `7228a40`; what follows describes the tree at that commit.
Release 2.1 kept four misses from 2.0: after forward time loads of 567 and 597
positions, a begun grant sent nothing of its rest, or a header that the buffer
discards went uncounted in `TX_DISCARDSn`. The cause is where the allocator's
walk lands after the jump that a forward load forces. When the landing is a
grant's last slot, the walk passed it: either the position's step at the jump
left a lead of 31, which the walk read as another forward load and jumped
again, or the jump was taken after that step and landed one position late.
Release 2.2 fixes the allocator (`eco/forward_load/rtl.patch`) and brings the
fix into the routed 2.1 database as a gate-level ECO, level
`mcrs_forward_load`:

- A jump lands on the transmit position before its last step plus
  `MIN_AHEAD`, and a lead of `MIN_AHEAD` - 1 right after a jump is walked, not
  read as a new load. A grant whose last slot is the landing is now sent
  there. The specification's *Time loads* section gives the rule.
- The patch adds 217 cells beside the allocator: 175 gates, 40 input buffers
  at the position and walk registers, and two scan flops (`landed`,
  `stepped`) on a core leaf in chain 5. Every cell of 2.1 keeps its place,
  size and connections but 21 D pins, and the clock tree gains the two sinks.
- 25 runs land the walk from two slots before a grant's last slot to two past
  it, in five kinds on both channels; the five at the last slot fail on 2.1.
  The load sweep now covers every size from 1 to 2,400 and the powers of two
  up to 2^19 - 1 in every kind, and lists a miss by kind and size.
- `rtl/`, `tb/`, `flow/` and `constraints/` stay as at `d62b2b1`. `make`
  still builds release 2.1 and checks its routed DEF against run 13's digest
  before the ECO starts.

Interfaces, registers, counters, SRAMs, clocks, modes, constraints, latency
and the abstract's pins are unchanged. `doc/integration.rst` says what
changes for a parent.

| target | limit | release 2.2 (run 14) | release 2.1 (run 13) | release 1.0 (run 07) |
|---|---|---|---|---|
| setup at SS, func / shift | slack >= 0, at least +77.3 ps (1.0) in func, aim +86.6 ps (2.1) | +86.6 ps / +388.2 ps | +86.6 ps / +388.2 ps | +77.3 ps / +290.3 ps |
| hold at SS / FF | >= 0, at least +5.8 ps (1.2) at FF, aim +6.0 ps (2.1) | +27.1 ps (shift) / +6.0 ps (shift, +5.964), +7.3 ps in func | +24.3 ps / +6.0 ps (+5.966), +7.3 ps in func | +19.1 ps / +6.6 ps |
| power at the sign-off workload | 47.9 mW (1.2) or less | 42.2 mW (42.202) | 42.2 mW (42.175) | 47.7 mW |
| forward loads whose jump lands on a grant's last slot | the grant opens there | 25 landing runs pass on both channels; the 5 at the last slot fail on 2.1 | 5 fail (4 were listed) | n/a |
| bench | every run passes | 61 of 61 runs on the patched copy (33 locked, 3 added, 25 landing) | 36 of 36 (33 locked, 3 added) | 12 pass |
| load sweep | every case passes or is listed by kind and size | 19,505 cases from 1 to 2^19 - 1; every size up to 2,400 passes; 35 sizes near 2^18 and 2^19 listed (testbench limit, one untraced) | 2,409 cases of 1 to 300 pass | n/a |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s | 50.0 / 50.0 Gb/s |
| receive latency at zero skew | <= 20 ns | 15.381 ns | 15.381 ns | 15.381 ns |
| clock insertion (core / tx / rx0 / rx1 / reg) | <= 350 ps | 269.2 / 132.3 / 182.7 / 177.6 / 67.6 ps | same | 236.0 / 167.6 / 190.7 / 179.3 / 68.5 ps |
| clock skew (core / tx / rx0 / rx1 / reg) | <= 80 ps, 60 ps aim | 41.4 / 4.2 / 15.9 / 17.6 / 2.4 ps | 41.5 / 4.2 / 15.9 / 17.6 / 2.4 ps | 30.8 / 4.0 / 21.1 / 11.7 / 1.6 ps |
| Gray bus delay / spread, worst of 8 | <= 1.0 ns / <= 150 ps | 153.5 ps / 44.1 ps | same | 149.0 ps / 33.6 ps |
| static IR drop | <= 2% | 0.147% (1.026 mV) at 42.2 mW | 0.147% (1.03 mV) | 0.148% at 47.7 mW |
| port register distance | <= 30 um (project's aim) | 24.9 um worst (no port register moved) | 24.9 um | 28.1 um |
| SLVT share | <= 35% | 3.75% of 48,900 | 3.59% of 48,683 | 6.10% of 43,083 |
| placed instances | about 50,000 planned | 48,900 cells besides 3,900 taps, + 8 macros (217 added by the ECO) | 48,683 | 43,083 |
| ECO size | about 1,000 cells at most | 217 cells added, 342 nets rerouted, no 2.1 cell removed, resized or moved | n/a | n/a |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | same | same |
| coverage, lines / branches | 90% | 99.62% / 99.06% | 99.62% / 99.06% | 99.18% / 98.90% |
| mutants, all / control | 85% / 70% | 96.7% / 90% (29 of 30, 18 of 20); survivors 29, 93 and 100 caught by the directed cases of `tests/bench` | 96.7% / 90% | 100% / 100% |
| scan | 16 chains by domain | 16 chains shift, 15,586 flops (chain 5: 1,133) | 16 chains shift, 15,584 | 16 chains shift |
| four-state reset check | every control output and register known after reset | passes, 32 registers | passes | n/a |
| abstract pins | equal to 1.0 | 670 of 670 equal | 670 of 670 equal | n/a |
| hand-off timing models | within 5 ps per port group | within 1.9 ps but the reset ports (listed, +157.1 ps SS and +88.5 ps FF, 845.6 ps to spare on the flat block) | within 1.9 ps but the reset ports (listed) | within 3.3 ps but the reset ports (listed) |

#### Release 2.1 (run 13)

Release 2.1 is commit `d62b2b1`, signed off as level `mcrs` by one call of `make signoff` on a clean
checkout (75 minutes, 0 of 15 steps failed), with CI passing on the same commit (8 passed, 18
minutes).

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
| `signoff/` | the sign-off configuration (`mcrs.toml`), release 2.2's (`mcrs_forward_load.toml`, used at `7228a40`), the specification's locked limits, open items (`pending`) and the pin table of release 1.0's abstract |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | table and records of the runs that decided something |
| `eco/forward_load/` | release 2.2's ECO on the routed 2.1, kept outside the build and run at `7228a40`: the RTL patch, the gate-level patch and its constraints, the splice, place, route and repair scripts, the landing runs and the runs that must fail on 2.1 |
| `tests/bench/` | runs beside the locked testbench: checks bound inside the design, port-level benches for the transmit buffer, resets, the PCS lines and the allocator, their list of runs, and the patch of the bench's copy of `tb/` (`tb.patch`) |
| `tests/cases/` | bad inputs that each project check must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Use

You need the machine's EDA tools (versions and the step each one runs are in
`tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Build output goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the CI sequence (`.ci/run`), as two chains side by side with each step's time printed: the bench chain (the sign-off command's design, bench, coverage and mutant checks, every bench run and the added runs, the bad bench designs) and the layout chain (synthesis, the flow through placement, equivalence of the placed netlist, the early sign-off check and the floorplan check) |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | the block to GDS, the whole sign-off run, the area and power breakdown, every bench run and the added runs, the bad bench designs, the clock and Gray bus report, the scan, reset, Vt and floorplan checks, the range load sweep, and the hand-off views with their abstract and model checks, each with its failing case; every step runs and the target fails if any did |
| `make bench-all`, `make bench-cases` | every bench run of `tb/runs.txt` and of `tests/bench/runs.txt`, and the bad bench designs |
| `make breakdown` | the area and power breakdown of the build and its sign-off run into `build/breakdown.rst` (units, clock domains, placed cells by kind, power by group and unit, clock gating, Vt mix) |
| `make sweep` | the short sweep of time-load sizes 1 to 300 on the RTL, both channels; `make sweep-range` the range plan of 19,505 cases that `make signoff` runs |
| `make handoff`, `make abstract-pins`, `make handoff-check` | the hand-off views into `build/handoff/`, their abstract's pins against release 1.0's table, and their timing models against the flat block |
| `make model` | the Murphi models (needs rumur) |
| `make doc-picture` | the README's picture from the routed layout's picture |

The RTL was frozen for 1.0 at `621b72d` and changed once for the test-mode
reset select (`runs/08_reset_select.rst`). Release 2.0 folds in the patches of
1.1 and 1.2 and adds its own fixes, each in its own commit after `6720b3e`.
Release 2.1 adds the clock gates in `58c3fbd` and `4fee690` and moves the gated
registers into their generate blocks in `23d1451`. Release 2.2 left `rtl/` as it was and
kept its fix in `eco/forward_load/rtl.patch`. Release 2.3 folds that fix into
`rtl/` in `04008f5` and mends the eight port faults in `2889e38`, `145e908` and
`f8fc8a5`. Release 2.4 mends three port faults of 2.3 in `868227b`,
`b5c41e0` and `72b1150`. Release 2.5 replaces the eras of 2.4 by the
buffers' arcs in `96e1bde`. Release 2.6 replaces the arcs by each buffer's
map of waiting starts in `e86c457` and `a9e41e0`.
