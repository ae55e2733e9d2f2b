# Laonis-DCR: dcr_bank

`dcr_bank` is the differential timestamp clock recovery bank of a packet-fabric
OTN switch. It rebuilds the service clocks of 256 ODU flows from the common
reference timestamps on fabric cells. Two filter pipelines on clk_core
(850 MHz) turn descriptors into 40-bit frequency words with a per-flow PI loop,
and an NCO bank on clk_ts (622.08 MHz) gives the egress mapper each flow's byte
count per 256-tick round. An APB3 unit on pclk holds gains, playout delays and
lock and holdover status. It is one flat ASAP7 block with ten 128x64 two-port
RAMs, closed in functional, scan shift and at-speed capture modes.

<img src="runs/place_02.png" width="420" alt="dcr_bank after placement">

The block is **not signed off**. It is placed with both clocks within target,
and the back end (clock trees, routing, GDS) and the full sign-off run are the
open work.

## Targets

Figures come from the runs named, with the RTL of commit `d057487` (PHASE_ERR_W 18) unless stated. Timing is
at SS 0.63 V 100 C with scan flops, 5% OCV and the locked uncertainties, with
ideal clocks before the tree. RAM timing rests on a typical-only model and is an
estimate.

| target | required | measured | run |
|---|---|---|---|
| clk_core after placement | WNS no worse than -59 ps | -8.1 ps | `runs/place_02.rst` |
| clk_ts after placement | WNS no worse than -80 ps | met (no negative slack) | `runs/place_02.rst` |
| trial global route | no overflow | 0 overflow | `runs/place_02.rst` |
| placed instances | about 48,000 | 68,082 | `runs/place_02.rst` |
| utilization, outline | 56%, 3:2 | 56%, core 185.76 x 123.12 um | `runs/place_02.rst` |
| SLVT share | at most 25% | 8 cells (0.0%) | `runs/place_02.rst` |
| throughput | 2000 stamps per 1000 core cycles | 2000 | bench `+test=workload` |
| bench runs | all pass | 12 of 12, 19 s together | `make -f tb/bench.mk bench` |
| setup and hold, all modes and corners | no negative slack | not run | |
| skew, insertion per domain and mode | 80 ps, 350 ps | not run | |
| static IR drop | 3% per rail | not run | |
| routing M1 to M7, DRC, LVS | clean | not run | |

The placed instance count is 42% over the requirement. Synthesis gives about
53,000 logic cells where the plan expected 30,000 (intake queues 17,700 cells,
each filter pipeline about 20,200). PHASE_ERR_W moves it by about 1,500 cells
over its whole range; the specification's Size section records the counts.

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
`make -f tb/bench.mk bench` (all bench runs in Verilator),
`make check-floorplan-fails` and `make flow-checks-fail` (the own checks on bad
inputs), `python3 model/long_run.py` (the 100,000-round model run).
