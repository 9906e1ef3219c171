# MCRS block

The two-channel multi-channel reconciliation sublayer (MCRS) of a 50G EPON ONU
MAC, implemented flat in ASAP7 on a 1.0 GHz core clock with eight SRAM macros.
On transmit it cuts the MAC's quanta into envelopes that fit each channel's
grant and sends them to the two 25 Gb/s PCS lanes. On receive it checks every
envelope header, absorbs up to 600 ns of skew between the channels and rebuilds
one MAC stream in position order.

![Routed layout](doc/images/mcrs_routed.png)

**Status: SIGNOFF PASS** from the whole sign-off run (`signoff run
signoff/mcrs.toml`, modes func and shift at the slow, typical and fast corners)
on the routed database built from commit `51b688f`: 28 checks passed, none
failed (`runs/06_final_signoff.rst`, `runs/signoff.csv`). The project's own
scripts pass, with one listed miss of the floorplan check
(`signoff/pending`). The hand-off views are not built yet, so the block is not
ready for integration.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS with 5% OCV | 1.0 GHz, slack >= 0 | +75.2 ps (worst of both modes) | sign-off, `51b688f` |
| hold at SS / FF | >= 0 | +20.2 ps / +4.2 ps (func and shift) | sign-off, `51b688f` |
| transmit and receive throughput | >= 49.9 Gb/s | 50.0 / 50.0 Gb/s | bench run workload |
| receive latency at zero skew | <= 20 ns | 15.149 ns (worst over swept phases) | bench run zero_skew |
| clock insertion (core / tx / rx0 / rx1) | <= 350 ps | 234 / 118 / 161 / 177 ps | `scripts/report_clocks_gray.tcl`, `51b688f` |
| clock skew (core / tx / rx0 / rx1) | <= 80 ps | 33 / 3 / 18 / 15 ps | same |
| Gray bus delay, worst of 8 | <= 1.0 ns | 211 ps | same |
| Gray bus bit spread, worst of 8 | <= 150 ps | 86 ps | same |
| static IR drop, VDD / VSS | <= 2% | 0.15% / 0.13% at 47.8 mW (estimate: typical SRAM views) | sign-off ir |
| SLVT share | <= 35% | 4.26% of 44,080 cells | `make own-checks` |
| starting utilization | 53% | 52.77% at the floorplan | `make own-checks` |
| outline | 2:1, long edges north and south | die 220.32 x 110.16 um, core 211.68 x 105.84 um | sign-off placement |
| placed instances | about 50,000 planned | 44,080 standard cells (no taps or fill) + 8 macros | sign-off placement |
| routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | sign-off |
| coverage | 90% lines and branches | 99.2% / 98.6% | sign-off coverage |
| mutants | 85% and 70% | 100% and 90% (survivors 96 and 99) | sign-off mutants |
| scan chains | 16 chains by domain | 16 chains shift their patterns | `make own-checks` |

Figures that rest on the SRAM models (clk_core timing through the macros,
power, IR drop) are estimates, because the fakeram views are typical only.

## What is closed and what is open

Closed, each by a passing check of the sign-off command on the final routed
database: lock, design, bench (12 runs), coverage, mutants, gate simulation of
the synthesized and final netlists from random starts, size, structure,
crossings (every one listed with its scheme), equivalence, RTL comparison,
placement, macros, grid, routing, power, IR drop, LVS, DRC, parasitics,
corners, slack in both modes at three corners, clocks, electrical, SDC,
constraints, exceptions and goals. The project's own checks pass: clock insertion, skew and Gray
buses, scan shift through all 16 chains, the four-state reset check, SLVT share
and utilization, and the floorplan check. CI (`make check`) passes on a clean
checkout.

Open:

- `floorplan_port_register_distance` in `signoff/pending`: reg_ack's register
  stands 31.7 um from its pin against the 30 um aim.
- Two control mutants survive: 96 (a reset select's `test_mode` stuck at 1,
  which shortens one domain's reset by two cycles) and 99 (the register port's
  drop condition, visible only to a host that breaks the handshake).
- The 3 gcell edges that global routing leaves one track over inside the
  transmit crossing FIFO fence, which detailed routing clears.
- Known design weaknesses, listed in the specification: a small backward time
  load can overlap rebuilt bursts with older ones in the transmit buffer, and
  an underrun inside a burst shifts the rest of the burst.
- Not built: the hand-off views (LEF, Liberty abstract) and `make signoff`'s
  rebuild from a clean checkout, which was not run end to end in one go.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file (top `mcrs`) |
| `tb/` | self-checking testbench, reference model, own models of the SRAMs and the clock-gate cell |
| `model/` | Murphi models of the ordering rules (`make model`, outside CI) |
| `constraints/` | SDC for the `func` and `shift` modes and the crossings they share |
| `flow/` | floorplan, macro, pin, power grid, fence, scan, clock tree and repair scripts, and the flow settings |
| `scripts/` | the project's own checks: floorplan, clocks and Gray buses, scan shift, four-state reset, SLVT share |
| `signoff/` | sign-off configuration, the specification's locked limits, open items (`pending`) |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table and records of the runs that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools: see `tools/README.rst` |

## Use

You need the machine's EDA tools (versions in `tools/README.rst`), the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME`, and the `signoff` command,
which is the project's sign-off. Build output goes to `build/`.

| command | what it does |
|---|---|
| `make check` | the CI sequence (`.ci/run`): bench, coverage and mutants; synthesis; the flow through placement; equivalence of the placed netlist; the early sign-off check; the floorplan check |
| `make synth` | synthesis into `build/synth/` |
| `make place`, `make final` | the layout through placement, or through routing and GDS, in `build/layout/` |
| `make signoff` | everything to GDS, then `signoff run signoff/mcrs.toml`, the clock and Gray bus report, and the scan, reset and Vt checks |
| `make model` | the Murphi models (needs rumur) |

The RTL is frozen at `621b72d` (see the specification's last section).
