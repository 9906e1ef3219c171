# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout](doc/images/mcrs_routed.png)

**Status: SIGNOFF PASS, release 1.0 at commit `fb27234`.** One call of
`make signoff` on a clean checkout of `fb27234`, into an empty build folder,
built every stage from the RTL to GDS, ran the whole sign-off command
(`signoff run signoff/mcrs.toml`, modes func and shift at SS, TT and FF) and
the project's own checks, and built and checked the hand-off views. All six
steps of `make signoff` passed, with two misses listed in `signoff/pending`
(below). Every figure below comes from that run (run 07,
`runs/07_clean_signoff.rst`, `runs/signoff.csv`) unless its line names
another run.

## Targets and results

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

Closed, each by a passing check of the sign-off command in run 07: lock,
design, bench (12 runs), coverage, mutants, gate simulation of the synthesized
and final netlists from random starts, size, structure, crossings (every one
listed with its scheme, none of scheme other), equivalence, RTL comparison,
placement, macros, grid, routing, power, IR drop, LVS, DRC, parasitics,
corners, slack in both modes at three corners, clocks, electrical, SDC,
constraints, exceptions and goals. The project's own checks pass in the same
run: clock insertion, skew and Gray buses, scan shift through all 16 chains,
the four-state reset check, the SLVT share, the floorplan check and the
model check, and the utilization check reports its listed miss. CI
(`make check`) passed on a clean checkout of the release commit (6 passed,
0 failed).

The sign-off command reports six groups as not applicable to this block:

| group | why it does not apply |
|---|---|
| frozen | the block is laid out whole from its netlist, so no earlier layout is frozen under an ECO |
| antenna | the ASAP7 kit has no antenna rules |
| rebuilt | no generated view is committed, so none is rebuilt and compared |
| levels | the block is flat, with no hardened block inside it (the SRAMs are plain macros) |
| faults | no fault-injection build is listed |
| record | the whole run is made with `--record`, which writes `runs/signoff.csv` rather than comparing with it |

Open:

- `signoff/pending` holds two rows of the project's own checks. The
  sign-off command has no open item.
  - `handoff_model_func_*_reset_input_setup`: the 1 ns bound on the reset
    ports ignores clock latency, and the Liberty models cannot carry that, so
    the bound reads 121 ps (SS) and 67 ps (FF) looser on a model than on the
    flat block. The parent must time that bound on the flat block, where it
    has 885.2 ps to spare (`doc/integration.rst`).
  - `utilization_plan`: the floorplan starts at 52.27% against the 53% plan.
    The kit-cell reset select (run 08) took 1,095 cells out of the netlist
    after the outline was fixed at RTL freeze, and the outline stays, since
    the locked die area holds it.
- The reset row's figures in `signoff/pending` were brought to those of the
  release run after it (the release commit's row gives those of run 09).
- The register port answers a host that drops `reg_req` before `reg_ack` with
  a late `reg_ack` pulse, and `reg_ack` reads 0 while that pulse is still to
  come, so a request raised at once is taken as the old access
  (`doc/interface.rst`, broken handshakes). This was read from the RTL and is
  not simulated.
- Three cases of the bench are not checked to the edge: a request raised during
  that late pulse, the receive-reset entry, and the resets that cross into the
  core (specification, Testbench).
- Known design weaknesses, listed in the specification: a small backward time
  load can overlap rebuilt bursts with older ones in the transmit buffer, and
  an underrun inside a burst shifts the rest of the burst.
- ASAP7 has one set of extraction rules, so the SPEF of the slow and fast
  corners is the same extraction, and there is no separate maximum and minimum
  RC.
- No chip has yet read the abstract or the timing models.

## Release 1.0

Release 1.0 is commit `fb27234`. Its run is `runs/07_clean_signoff.rst`, which
gives the sign-off summary, the worst paths, the clock and Gray bus tables and
the hand-off manifest. The hand-off views are built, not committed: run
`make signoff` (or `make final handoff` after a sign-off run) and take them
from `build/handoff`, as `doc/integration.rst` describes.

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
| `make check` | the CI sequence (`.ci/run`): bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early sign-off check; the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | everything to GDS, the whole sign-off run, the clock and Gray bus report, the scan, reset, Vt and floorplan checks, and the hand-off views with their model check |
| `make handoff`, `make handoff-check` | the hand-off views from the routed database into `build/handoff/`, and their timing models against the flat block |
| `make bench` | every bench run in the simulator |
| `make model` | the Murphi models (needs rumur) |

The RTL was frozen at `621b72d` and changed once since, for the test-mode
reset select (`runs/08_reset_select.rst`).
