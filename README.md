# Laonis-DCR: dcr_bank

`dcr_bank` is the differential timestamp clock recovery bank of a packet-fabric
OTN switch. It rebuilds the service clocks of 256 ODU flows from the common
reference timestamps on fabric cells. Two filter pipelines on clk_core
(850 MHz) turn descriptors into 40-bit frequency words with a per-flow PI loop,
and an NCO bank on clk_ts (622.08 MHz) gives the egress mapper each flow's byte
count per 256-tick round. An APB3 unit on pclk holds gains, playout delays and
lock and holdover status. It is one flat ASAP7 block with ten 128x64 two-port
RAMs, closed in functional, scan shift and at-speed capture modes.

<img src="runs/route_02.png" width="420" alt="dcr_bank after routing and fill">

The block is **not signed off**. It is routed and streamed to GDS with no
router violation, DRC and LVS pass, setup is met in every mode and corner,
and static IR drop is inside its limit. Hold in scan shift, one hold path at
FF, clock-pin slew at TT and the gate-level runs on the routed netlist are
open, each in `signoff/pending`. RTL freeze is not declared yet.

## Targets

Figures come from the runs named. place_02 and route_02 use the RTL of
commit `d057487` (PHASE_ERR_W 18); route_02 uses the back-end scripts of
commit `99e09ed`. Timing is at SS 0.63 V 100 C with scan flops, 5% OCV and
the locked uncertainties unless stated. RAM timing rests on a typical-only
model and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| clk_core after placement | WNS no worse than -59 ps | -8.1 ps | `runs/place_02.rst` |
| clk_ts after placement | WNS no worse than -80 ps | met | `runs/place_02.rst` |
| trial global route | no overflow | 0 overflow | `runs/place_02.rst` |
| setup, every mode, SS / TT / FF | no negative slack | +1.2 / +321 / +469 ps | `runs/route_02.rst` (sign-off) |
| hold, func and capture, SS / TT / FF | no negative slack | +21.9 / +5.1 / **-4.8** ps | `runs/route_02.rst` (sign-off) |
| hold, shift, SS | no negative slack | **-85.7 ps** | `runs/route_02.rst` (sign-off) |
| skew, insertion per domain and mode (own check) | 80 ps, 350 ps | core 50.8 ps, 349.3 ps (shift, SS, routed database with estimated wire parasitics) | `runs/route_02.rst` |
| clock-pin slew at TT | 60 ps | **129 ps** | `runs/route_02.rst` (sign-off) |
| static IR drop | 3% per rail | 2.64% | `runs/route_02.rst` (sign-off) |
| routing M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | `runs/route_02.rst` (sign-off) |
| placed instances | about 48,000 | **73,869** after trees and repair (68,082 placed) | `runs/route_02.rst`, `runs/place_02.rst` |
| utilization, outline | 56%, 3:2 | 56% placed, 59.6% routed; die 194.40 x 131.76 um | `runs/route_02.rst` |
| SLVT share | at most 25% | 8 cells placed (0.0%), plus the SLVT clock trees | `runs/place_02.rst` |
| throughput | 2000 stamps per 1000 core cycles | 2000 | bench `+test=workload` |
| bench runs | all pass | 12 of 12, 19 s together | `make -f tb/bench.mk bench` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 20 of 20 | `signoff run --only mutants` |
| coverage | 90% lines and branches | 98.5% lines, 97.2% branches | `signoff run --only coverage` |
| scan flush, 16 chains (own check) | every chain | 16 of 16, 12,283 flops (placed netlist) | `make check-scan` |
| capture sequence (own check) | two whole pulses per controller | 16 captures at 8 phases each, pass (placed netlist) | `make check-capture` |
| four-state reset (own check) | no unknown control output | pass (synthesized netlist) | `make check-reset` |
| gate-level bench on the routed netlist | all pass | **fails** (route_01) | `signoff/pending` |

The placed instance count is 42% over the requirement. Synthesis gives about
52,000 logic cells where the plan expected 30,000 (intake queues 17,700
cells, each filter pipeline about 20,200), and the clock trees with hold
repair add about 5,800 cells. PHASE_ERR_W moves the count by about 2,400
cells over its whole range; the specification's Size section records the
counts. The four-state reset check runs on the synthesized netlist because
Icarus 13 cannot elaborate a member select of an array of packed structs in
`dcr_filter`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, ports and registers (`interface.rst`), units, clocking and resets, flow, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the RAM's simulation model |
| `tb/` | top-level bench and its reference model package; `tb/pending` lists open bench runs |
| `model/` | Python reference model, long run and the derivation scripts |
| `sdc/`, `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and open items |
| `runs/` | the table of runs and a record of each |
| `tests/` | unit benches and inputs written by the project |

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/dcr_bank.toml --only lock,design,bench,mutants`, the flow
through global placement with its checks, `signoff run --early` on the placed
database, and the floorplan check.

Other targets: `make place` (synthesis to placement in `build/flow`),
`make signoff` (every stage to GDS and views, then the sign-off command and
the own checks),
`make -f tb/bench.mk bench` (all bench runs in Verilator),
`make check-floorplan-fails` and `make flow-checks-fail` (the own checks on bad
inputs), `python3 model/long_run.py` (the 100,000-round model run).
