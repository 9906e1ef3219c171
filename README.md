# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout of release 1.2, the cells of its ECO in red](doc/images/mcrs_load_fix_routed.png)

**Status: SIGNOFF PASS at all three levels.**
Release 1.2 is commit `afa9360`, the load-fix ECO of the routed release 1.1,
signed off as level `mcrs_load_fix` (run 11, `runs/11_load_fix_eco.rst`).
Release 1.1 is commit `d00d441` (level `mcrs_time_load`, run 10) and release
1.0 is commit `fb27234` (level `mcrs`, run 07). One call of `make signoff`
on a clean checkout of `afa9360`, into an empty build folder, rebuilt release
1.0 from the RTL to GDS (its routed DEF equal to run 07's but for the header),
applied the 1.1 ECO (its routed DEF equal to run 10's) and the 1.2 ECO on it,
ran the whole sign-off command on all three levels, the bench and the load
sweep of the patched copies and the project's own checks on all three
databases, and built and checked the hand-off views of all three. It took 170
minutes and ended with `make signoff: 0 of 24 steps failed`: SIGNOFF PASS for
`mcrs` (28 passed), `mcrs_time_load` (29) and `mcrs_load_fix` (29). CI
(`make check`) passed on clean checkouts of `afa9360` and of `d836fe2`, which
adds only records and documents (7 passed, 0 failed, 15 minutes each). The figures of each release below come from its own run (07, 10
or 11) unless a line names another. The checks that remain open are listed in
`signoff/pending` and below.

## Release 1.2: the load-fix ECO

A time load back of about 24 to 32 positions while a burst was on the line
made releases 1.0 and 1.1 underrun that burst, because its envelopes closed
against the transmit position, which moves back with the load, while the burst
keeps leaving in the count it was released in. Several such loads in a row
also emptied the buffer. Release 1.2 keeps a line count for each channel's
released burst, which follows the position's steps but not its loads. The
burst's envelopes also close against that count, and a released burst whose
buffered lead over the line falls below 32 ends as at a large load back, with
an idle at the allocator's position p and the grant resumed at p + 3. Loads
that 1.1 handles as specified behave as in 1.1.

The change is a second gate-level ECO, stacked on the routed 1.1 database:
`rtl/`, `flow/`, `constraints/`, `scripts/` and `eco/time_load/` are those of
the earlier releases, and `eco/load_fix/` holds the RTL and bench patches,
applied after those of 1.1, the gate-level patch and the ECO's scripts, which
`make load-fix` applies under `build/eco/load_fix/` once the rebuilt 1.1 DEF
matches run 10's digest. The patch adds 492 cells with 42 scan flip-flops and
moves 20 input pins of 1.1 patch cells behind its own buffers; a repair round
adds 88 buffers and resizes 52 of the patch's own cells. Four new bench runs
and a sweep of 1,809 load cases on both channels, written from the
specification, fail on 1.1 and pass on 1.2, but for two forward-load faults of
every release that stay listed. The picture above marks the new cells.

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

Closed for all three levels, each by a passing check of the sign-off command
(run 07 for `mcrs`, run 10 for `mcrs_time_load`, run 11 for `mcrs_load_fix`): lock, design, bench (12 runs),
coverage, mutants, gate simulation of the synthesized and final netlists from
random starts, size, structure, crossings (every one listed with its scheme,
none of scheme other), equivalence, RTL comparison, placement, macros, grid,
routing, power, IR drop, LVS, DRC, parasitics, corners, slack in both modes at
three corners, clocks, electrical, SDC, constraints, exceptions and goals. For
releases 1.1 and 1.2 also frozen, and the second bench (eight time-load runs
for 1.1, thirteen for 1.2), which counts for coverage and mutants. The
project's own checks pass on all three databases: clock insertion, skew and Gray buses, scan shift through all 16
chains, the four-state reset check, the SLVT share, the floorplan check and the
model check, and the utilization check reports its listed miss. For releases
1.1 and 1.2 the abstract's 670 pins equal those of 1.0, and the routed DEFs of
1.0 and 1.1 are checked against runs 07 and 10 before the ECOs start from
them. The load sweep passes but for its two listed kinds. CI (`make check`)
also runs every bench run of the twice-patched copy of 1.2.

The sign-off command reports these groups as not applicable:

| group | why it does not apply |
|---|---|
| frozen (1.0 only) | release 1.0 is laid out whole from its netlist, so no earlier layout is frozen under it; release 1.1 freezes 1.0's and release 1.2 freezes 1.1's |
| antenna | the ASAP7 kit has no antenna rules |
| rebuilt | no generated view is committed, so none is rebuilt and compared |
| levels | the block is flat, with no hardened block inside it (the SRAMs are plain macros) |
| faults | no fault-injection build is listed |
| record | the whole run is made with `--record`, which writes `runs/signoff.csv` rather than comparing with it |

Open:

- `signoff/pending` holds six rows of the project's own checks. The
  sign-off command has no open item at any level.
  - `handoff_model_func_*_reset_input_setup`: the 1 ns bound on the reset
    ports ignores clock latency, and the Liberty models cannot carry that, so
    the bound reads 121 ps (SS) and 67 ps (FF) looser on a model than on the
    flat block in 1.0, 123 ps and 67 ps in 1.1, and 128 ps and 68 ps in 1.2.
    The parent must time that bound on the flat block, where it has 885.2 ps
    (1.0), 883.5 ps (1.1) and 878.9 ps (1.2) to spare (`doc/integration.rst`).
  - `utilization_plan`: the floorplan starts at 52.27% against the 53% plan.
    The kit-cell reset select (run 08) took 1,095 cells out of the netlist
    after the outline was fixed at RTL freeze, and the outline stays, since
    the locked die area holds it. Releases 1.1 and 1.2 keep that floorplan.
  - `bench_time_load_32`: a miss of releases 1.0 and 1.1, whose benches keep
    the run as a listed miss. A load back of 24 to 32 positions during a
    released burst underruns it. Release 1.2 fixes it and passes the run.
  - `bench_time_load_forward_begun` and `sweep_begun_forward`: a forward load
    over a begun grant whose first part still waits in the buffer loses the
    rest of that grant on every release (up to the whole 500-slot grant in the
    sweep), because the buffer discards the passed part one entry every second
    core cycle and the grant's new header reaches the head after its slot. The
    fix, a skip in the buffer, is estimated at about 70 flip-flops and 1,300
    to 1,600 cells and is left for an RTL release.
  - `sweep_low_forward`: a forward load of 15 or more inside a burst released
    at a low lead makes the rest of the begun grant leave about 13 slots late
    on every release, instead of being discarded and counted, because the
    buffer releases its new header while the crossing FIFO still holds the
    end of the old burst. Not fixed in 1.2.
- The register port answers a host that drops `reg_req` before `reg_ack` with
  a late `reg_ack` pulse, and `reg_ack` reads 0 while that pulse is still to
  come, so a request raised at once is taken as the old access
  (`doc/interface.rst`, broken handshakes). This was read from the RTL and is
  not simulated.
- Three cases of the bench are not checked to the edge: a request raised during
  that late pulse, the receive-reset entry, and the resets that cross into the
  core (specification, Testbench).
- Known design weakness of every release, listed in the specification: an
  underrun inside a burst shifts the rest of the burst. The overlap of rebuilt
  and buffered bursts after a small load back, a weakness of 1.0, is fixed in
  1.1, and the underrun after loads back within 256 positions in 1.2.
- A line-lead end of one channel's released burst also ends the other
  channel's burst at the same position, which loses three of its slots,
  because both channels share the allocator's walk (specification).
- Release 1.2 closes its worst setup path, the 1.1 resume mask into
  `u_tx_alloc.facts[0][40]`, at +18.3 ps, under the 40 ps that the repair
  aims at and under 1.1's +42.4 ps.
- A fresh synthesis of the patched RTL cannot be paired with the ECO's
  netlist, so the ECO's `files.synth` is the 1.0 synthesis with the patch
  spliced in (1.1), or the 1.1 netlist with the second patch spliced in (1.2),
  and the `rtl` check proves each layout against its patched RTL.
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
table and the hand-off check. Release 1.2 is commit `afa9360`. Its run is `runs/11_load_fix_eco.rst`,
which gives the causes traced on 1.1, the failing sweep on 1.1, the patch,
the trial and repair rounds, the sign-off summaries of all three levels, the
worst paths against runs 07 and 10 and the clock tables. The hand-off views
are built, not committed: run `make signoff` and take those of 1.0 from
`build/handoff`, those of 1.1 from `build/eco/time_load/handoff` and those of
1.2 from `build/eco/load_fix/handoff`, as `doc/integration.rst` describes.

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
| `eco/load_fix/` | the load-fix ECO of release 1.2: RTL and bench patches over 1.1's, the load sweep, the gate-level patch, and its splice, ECO, repair and picture scripts |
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
| `make check` | the CI sequence (`.ci/run`): bench, coverage and mutants; the bench of the twice-patched copy (1.2); synthesis; the flow through placement; equivalence of the placed netlist; the early sign-off check; the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | all three releases: everything to GDS and both ECOs, the whole sign-off run of each level, the load sweep, the clock and Gray bus report, the scan, reset, Vt and floorplan checks, and the hand-off views with their model check |
| `make handoff`, `make handoff-check` | the hand-off views from the routed database into `build/handoff/`, and their timing models against the flat block |
| `make bench` | every bench run in the simulator |
| `make model` | the Murphi models (needs rumur) |
| `make eco` | release 1.1: patched copies under `build/eco/time_load/`, the patch spliced into the 1.0 synthesis, and the ECO's rounds on the routed 1.0 database |
| `make eco-bench` | every bench run of the patched copy, the listed miss reported as such |
| `make eco-handoff`, `make eco-handoff-check` | the hand-off views of 1.1, their abstract's pins against 1.0's, and their timing models against the flat block |
| `make load-fix` | release 1.2: the twice-patched copies under `build/eco/load_fix/`, the digest check of the rebuilt 1.1 DEF, the patch spliced into the 1.1 netlist, and the ECO's rounds on the routed 1.1 database |
| `make load-fix-bench`, `make load-fix-sweep` | every bench run of the twice-patched copy, and the sweep of 1,809 load cases (listed kinds reported as such) |
| `make load-fix-handoff`, `make load-fix-handoff-check` | the hand-off views of 1.2, their abstract's pins against 1.0's, and their timing models against the flat block |

The RTL was frozen at `621b72d` and changed once since, for the test-mode
reset select (`runs/08_reset_select.rst`). Releases 1.1 and 1.2 change it only
through the patches in `eco/time_load/` and `eco/load_fix/`, so `make` still
builds release 1.0.
