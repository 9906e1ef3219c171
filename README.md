# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout](doc/images/mcrs_routed.png)

**Status: SIGNOFF PASS at both levels.** Release 1.1 is commit `d00d441`,
the time-load ECO of the routed release 1.0, signed off as level
`mcrs_time_load` (run 10, `runs/10_time_load_eco.rst`). Release 1.0 is
commit `fb27234`, signed off as level `mcrs` (run 07,
`runs/07_clean_signoff.rst`). One call of `make signoff` on a clean checkout
of `d00d441`, into an empty build folder, rebuilt release 1.0 from the RTL to
GDS (its routed DEF equal to run 07's but for the header), applied the ECO to
it, ran the whole sign-off command on both levels and the project's own checks
on both databases, and built and checked the hand-off views of both. The
figures of release 1.0 below come from run 07 and those of release 1.1 from
run 10, unless a line names another run. That call took 111 minutes and ended
with `make signoff: 0 of 15 steps failed`, and CI (`make check`) passed on a
clean checkout of `b6120e0` (7 passed, 0 failed, 18 minutes). The checks that
remain open are listed in `signoff/pending` and below.

## Release 1.1: the time-load ECO

A time load that moves the transmit position back by more than about 32
positions made release 1.0 walk its allocator back, build the positions of a
begun grant a second time, and discard buffered bursts that the new count could
still send, so rebuilt bursts could overlap older ones on the PON. Release 1.1
reads every load the shorter way round the 20-bit count. After a load back it
ends the burst being built with an idle at the allocator's position p, resumes
the begun grant at p + 3 with a header, and keeps buffered bursts until their
start in the new count; only a start behind the position is discarded. Where
the allocator stays within 256 positions ahead, it behaves as 1.0. The MPCP
must keep every load within 2^19 positions either way.

The change was made as a gate-level ECO of the routed 1.0 database, as the
requirements ask for a frozen design: `rtl/`, `flow/`, `constraints/` and
`scripts/` are those of 1.0, and `eco/time_load/` holds the RTL and bench
patches, the gate-level patch and the ECO's scripts, which `make eco` applies
to copies under `build/eco/time_load/`. The patch adds 406 cells with four
scan flip-flops, placed with every existing cell locked and routed
incrementally, and a repair round adds 14 buffers. Ten new bench runs load
the time at every point of a burst on both channels. Seven fail on 1.0 and pass
on 1.1, one checks forward loads and passes on both, and two show weaknesses of
both releases (below). The
picture `doc/images/mcrs_time_load_routed.png` marks the new cells.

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

## Targets and results, release 1.0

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

Figures that rest on the SRAM models (clk_core timing through the macros,
power and IR drop) are estimates, because the fakeram views of the kit are
typical only.

## What is closed and what is open

Closed for both levels, each by a passing check of the sign-off command (run
07 for `mcrs`, run 10 for `mcrs_time_load`): lock, design, bench (12 runs),
coverage, mutants, gate simulation of the synthesized and final netlists from
random starts, size, structure, crossings (every one listed with its scheme,
none of scheme other), equivalence, RTL comparison, placement, macros, grid,
routing, power, IR drop, LVS, DRC, parasitics, corners, slack in both modes at
three corners, clocks, electrical, SDC, constraints, exceptions and goals. For
release 1.1 also frozen, and the second bench of eight time-load runs, which
counts for coverage and mutants. The project's own checks pass on both
databases: clock insertion, skew and Gray buses, scan shift through all 16
chains, the four-state reset check, the SLVT share, the floorplan check and the
model check, and the utilization check reports its listed miss. For release
1.1 the abstract's 670 pins equal those of 1.0, and the routed DEF of 1.0 is
checked against run 07's. CI (`make check`) also runs every bench run of the
patched copy.

The sign-off command reports these groups as not applicable:

| group | why it does not apply |
|---|---|
| frozen (1.0 only) | release 1.0 is laid out whole from its netlist, so no earlier layout is frozen under it; release 1.1 freezes 1.0's |
| antenna | the ASAP7 kit has no antenna rules |
| rebuilt | no generated view is committed, so none is rebuilt and compared |
| levels | the block is flat, with no hardened block inside it (the SRAMs are plain macros) |
| faults | no fault-injection build is listed |
| record | the whole run is made with `--record`, which writes `runs/signoff.csv` rather than comparing with it |

Open:

- `signoff/pending` holds four rows of the project's own checks. The
  sign-off command has no open item at either level.
  - `handoff_model_func_*_reset_input_setup`: the 1 ns bound on the reset
    ports ignores clock latency, and the Liberty models cannot carry that, so
    the bound reads 121 ps (SS) and 67 ps (FF) looser on a model than on the
    flat block in 1.0, and 123 ps and 67 ps in 1.1. The parent must time that
    bound on the flat block, where it has 885.2 ps (1.0) and 883.5 ps (1.1)
    to spare (`doc/integration.rst`).
  - `utilization_plan`: the floorplan starts at 52.27% against the 53% plan.
    The kit-cell reset select (run 08) took 1,095 cells out of the netlist
    after the outline was fixed at RTL freeze, and the outline stays, since
    the locked die area holds it. Release 1.1 keeps that floorplan.
  - `bench_time_load_32`: a load back of 24 to 32 positions during a released
    burst underruns the burst on both releases, because the allocator waits
    within `GRANT_LEAD` as in 1.0 while the burst keeps leaving, and a header
    is written after the line needs it. The run stays in the bench of 1.1 as a
    listed miss, and the specification lists the weakness.
  - `bench_time_load_forward_begun`: a forward load over a begun grant
    whose first part still waits in the buffer loses the rest of that grant
    on both releases. Forward loads follow the rule of 1.0, and the cause is
    not confirmed.
- The register port answers a host that drops `reg_req` before `reg_ack` with
  a late `reg_ack` pulse, and `reg_ack` reads 0 while that pulse is still to
  come, so a request raised at once is taken as the old access
  (`doc/interface.rst`, broken handshakes). This was read from the RTL and is
  not simulated.
- Three cases of the bench are not checked to the edge: a request raised during
  that late pulse, the receive-reset entry, and the resets that cross into the
  core (specification, Testbench).
- Known design weakness of both releases, listed in the specification: an
  underrun inside a burst shifts the rest of the burst. The overlap of rebuilt
  and buffered bursts after a small load back, a weakness of 1.0, is fixed in
  1.1.
- A fresh synthesis of the patched RTL cannot be paired with the ECO's
  netlist, so the ECO's `files.synth` is the 1.0 synthesis with the patch
  spliced in, and the `rtl` check proves the layout against the patched RTL.
  The project's own equivalence check of the ECO (`make eco-eq`) ends
  undecided.
- ASAP7 has one set of extraction rules, so the SPEF of the slow and fast
  corners is the same extraction, and there is no separate maximum and minimum
  RC.
- No chip has yet read the abstract or the timing models of either release.

## Releases

Release 1.0 is commit `fb27234`. Its run is `runs/07_clean_signoff.rst`, which
gives the sign-off summary, the worst paths, the clock and Gray bus tables and
the hand-off manifest. Release 1.1 is commit `d00d441`. Its run is
`runs/10_time_load_eco.rst`, which gives the failing runs on 1.0, the patch,
the trial and repair rounds, the sign-off summary, the worst paths, the clock
table and the hand-off check. The hand-off views are built, not committed: run
`make signoff` and take those of 1.0 from `build/handoff` and those of 1.1
from `build/eco/time_load/handoff`, as `doc/integration.rst` describes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `mcrs`) |
| `tb/` | self-checking testbench, reference model, own models of the SRAMs and the kit cells it instantiates |
| `model/` | Murphi models of the ordering rules (`make model`, outside CI) |
| `constraints/` | SDC for the `func` and `shift` modes and the crossings they share |
| `flow/` | floorplan, macro, pin, power grid, fence, scan, clock tree, repair and hand-off scripts, and the flow settings |
| `scripts/` | the project's own checks: floorplan, clocks and Gray buses, scan shift, four-state reset, SLVT share, the timing model check and the pin table |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) |
| `doc/` | specification, interface, integration guide, design review |
| `eco/time_load/` | the time-load ECO of release 1.1: RTL and bench patches, the gate-level patch, and its splice, ECO, repair and picture scripts |
| `runs/` | table and records of the runs that decided something |
| `tests/cases/` | bad inputs that each project check must fail on |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Use

You need the machine's EDA tools (versions and the step each one runs are in
`tools/README.rst`), the ASAP7 platform of OpenROAD-flow-scripts at
`$FLOW_HOME`, and the `signoff` command, which is the project's sign-off.
Build output goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the CI sequence (`.ci/run`): bench, coverage and mutants; the bench of the patched copy; synthesis; the flow through placement; equivalence of the placed netlist; the early sign-off check; the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | both releases: everything to GDS and the ECO, the whole sign-off run of each level, the clock and Gray bus report, the scan, reset, Vt and floorplan checks, and the hand-off views with their model check |
| `make handoff`, `make handoff-check` | the hand-off views from the routed database into `build/handoff/`, and their timing models against the flat block |
| `make bench` | every bench run in the simulator |
| `make model` | the Murphi models (needs rumur) |
| `make eco` | release 1.1: patched copies under `build/eco/time_load/`, the patch spliced into the 1.0 synthesis, and the ECO's rounds on the routed 1.0 database |
| `make eco-bench` | every bench run of the patched copy, the listed miss reported as such |
| `make eco-handoff`, `make eco-handoff-check` | the hand-off views of 1.1, their abstract's pins against 1.0's, and their timing models against the flat block |

The RTL was frozen at `621b72d` and changed once since, for the test-mode
reset select (`runs/08_reset_select.rst`). Release 1.1 changes it only through
the patch in `eco/time_load/`, so `make` still builds release 1.0.
