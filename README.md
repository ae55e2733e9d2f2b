# Laonis-DCR: dcr_bank

`dcr_bank` is the differential timestamp clock recovery bank of a packet-fabric
OTN switch. It rebuilds the service clocks of 256 ODU flows from the common
reference timestamps on fabric cells. Two filter pipelines on clk_core
(850 MHz) turn descriptors into 40-bit frequency words with a per-flow PI loop,
and an NCO bank on clk_ts (622.08 MHz) gives the egress mapper each flow's byte
count per 256-tick round. An APB3 unit on pclk holds gains, playout delays and
lock and holdover status. It is one flat ASAP7 block with ten 128x64 two-port
RAMs, closed in functional, scan shift and at-speed capture modes.

<img src="runs/signoff_05.png" width="420" alt="dcr_bank after routing and fill, signoff_05">

The block is **signed off**. `make signoff` from a clean checkout of
commit `a98e403` (run signoff_05) gave SIGNOFF PASS: 28 checks of the
sign-off command passed, among them the lock, every slack, clock,
electrical, DRC, LVS, IR drop, power, gate-level, equivalence, RTL,
coverage and mutant check, and six had nothing to judge. Every own check
passed on the final layout and netlist. `signoff/pending` is empty, so
nothing of the sign-off is open. What remains open is listed under Known
weaknesses.

**Release 1.0** is tag `v1.0`. Its layout is the one that signoff_05 built
from a clean checkout of commit `a98e403`; the tagged commit adds only
the run records and documents on top of it. On that build the release
bars of the sign-off command (`signoff run signoff/dcr_bank.toml
--release`) gave SIGNOFF PASS, with the goals and the recorded figures
compared (run release_01). To rebuild it from a clean checkout of `v1.0`:

    make signoff THREADS=12

**RTL freeze** is declared on the RTL of commit `d057487`, unchanged since.
From here an RTL change needs a reason from a report, a review or a failing
test.

**Outline** at 56% utilization of the frozen netlist: die 194.40 x 131.76
um, 25,614.1 um2, which the lock holds as a goal (at most 25,615 um2);
core 185.76 x 123.12 um (22,870.8 um2), 4.32 um core margin.

## Targets

Figures come from signoff_05 (commit `a98e403`, RTL of `d057487`,
PHASE_ERR_W 18) unless another run is named; every run is listed in
`runs/runs.rst`. Timing is at SS 0.63 V 100 C with scan flops, 5% OCV and
the locked uncertainties unless stated. RAM timing rests on a typical-only
model and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| setup, every mode, SS / TT / FF | no negative slack | +1.1 / +323 / +491 ps | signoff_05 |
| hold, func and capture, SS / TT / FF | no negative slack | +35.7 / +20.1 / +9.3 ps | signoff_05 |
| hold, shift, SS / TT / FF | no negative slack | +20.3 / +16.7 / +9.3 ps | signoff_05 |
| clock-pin slew at TT | 60 ps | 38.1 ps, 0 of 12,311 pins over (signoff_02: 68.7 ps) | signoff_05 |
| clock-path slew, every corner (constraints) | 60 ps | met at SS, TT and FF (sign-off `electrical`) | signoff_05 |
| port register skew | 5% of the period | 4.7 ps clk_core, 3.9 ps clk_ts | signoff_05 |
| skew, insertion per domain, mode and corner (own check, extracted) | 80 ps, 350 ps | worst core 30.8 ps, 315.4 ps; ts 22.8 ps, 242.5 ps; APB 3.2 ps, 136.0 ps (table below) | `make check-clocks`, signoff_05 |
| clock-pin slew, every clock-network pin (own check, extracted) | 60 ps | 51.3 / 38.8 / 37.0 ps at SS / TT / FF, 0 of 13,816 pins over | `make check-clocks`, signoff_05 |
| clock trees | every register behind a tree | pass | signoff_05 |
| static IR drop | 3% per rail | 2.64% VSS, 2.34% VDD | signoff_05 |
| routing M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_05 |
| placed instances | about 48,000 | **75,058** after trees and repair | signoff_05 |
| utilization, outline | 56%, 3:2 | 56% at floorplan, 60.2% routed; die 25,614.1 um2 | signoff_05 |
| power on the workload | | 103.2 mW at TT | signoff_05 |
| throughput | 2000 stamps per 1000 core cycles | 2000 | signoff_05 |
| bench runs | all pass | 12 of 12 | signoff_05 |
| gate-level bench, synthesized and final netlist | all pass | 24 of 24 | signoff_05 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | signoff_05, run mutants_01 |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | signoff_05 |
| equivalence, RTL comparison | proved | pass (scan_en held at 0) | signoff_05 |
| scan flush, 16 chains (own check) | every chain | 16 of 16, 12,283 flops, final netlist | `make check-scan`, signoff_05 |
| capture sequence (own check) | two whole pulses per controller | 16 captures, C1 on every eighth of both PLL periods, none cut (zero delay) | `make check-capture`, signoff_05 |
| four-state reset (own check) | no unknown control output | pass on the final and the synthesized netlist | `make check-reset`, signoff_05 |
| Liberty view against the block (own check) | within 5 ps per port | 3.4 ps at SS; optimistic at output hold by 15.5 ps (mapper) and 13.4 ps (APB) | `make check-liberty`, signoff_05 |

The placed instance count is 56% over the requirement. Synthesis gives about
52,000 logic cells where the plan expected 30,000 (intake queues 17,700
cells, each filter pipeline about 20,200), and the clock trees with hold
repair add about 7,000 cells. PHASE_ERR_W moves the count by about 2,400
cells over its whole range; the specification's Size section records the
counts.

### Clock trees by domain, mode and corner

From the own clock check on the final layout of signoff_05 with its
extracted parasitics. Insertion runs from the clock port through the
controller to the latest sink; skew is the spread over the tree's register
and RAM clock pins. Limits: 80 ps skew, 350 ps insertion, 60 ps slew.

| domain | mode | skew SS / TT / FF (ps) | insertion SS / TT / FF (ps) | worst clock-pin slew SS / TT / FF (ps) |
|---|---|---|---|---|
| clk_core | func | 30.8 / 26.9 / 25.4 | 311.4 / 238.3 / 199.0 | 51.3 / 38.1 / 37.0 |
| clk_core | shift | 30.8 / 26.9 / 25.4 | 315.4 / 241.0 / 200.9 | 51.3 / 38.1 / 37.0 |
| clk_core | capture | 30.8 / 26.9 / 25.4 | 311.4 / 238.3 / 199.0 | 51.3 / 38.1 / 37.0 |
| clk_ts | func | 22.8 / 18.5 / 16.0 | 238.6 / 181.1 / 149.8 | 46.9 / 38.8 / 36.8 |
| clk_ts | shift | 22.8 / 18.5 / 16.0 | 242.5 / 183.6 / 151.5 | 46.9 / 38.8 / 36.8 |
| clk_ts | capture | 22.8 / 18.5 / 16.0 | 238.6 / 181.1 / 149.8 | 46.9 / 38.8 / 36.8 |
| pclk (APB) | func | 3.0 / 3.0 / 3.2 | 126.0 / 95.4 / 78.6 | 24.0 / 19.0 / 17.1 |
| pclk (APB) | shift | 3.0 / 3.0 / 3.2 | 136.0 / 101.4 / 82.0 | 30.1 / 20.0 / 17.1 |
| pclk (APB) | capture | 3.0 / 3.0 / 3.2 | 136.0 / 101.4 / 82.0 | 30.1 / 20.0 / 17.1 |

## Known weaknesses

- Size: 75,058 placed cells against about 48,000 (see above). The locked
  `cells = 84000` is looser than the requirements' figure and binds nothing
  here.
- Setup at SS is met by 1.1 ps, on a 24-stage path in pipeline 1's
  integrator; the flow repairs setup with no margin.
- The router cannot route an ECO patch alone on this block (runs eco_01
  and eco_02). It always runs pin access on every cell and a first pass
  over the whole die, at the memory of a full route. With the kept nets'
  guides cleared, patches of 9 and 13 buffers routed down to about 32
  markers and stalled there, with the same count of markers on each layer
  in both. The ECO stage
  therefore falls back to routing the whole block again, which moves every
  net's parasitics; signoff_05 needed no patch.
- On a netlist with scan chains the bench's `reset_all` runs test mode
  with its model stopped and skips the four captures; the netlist's
  capture pulses are checked by the own capture-sequence simulation,
  which runs with zero delay, since the cell models carry no delays. The
  equivalence and RTL checks compare with `scan_en` held at 0, so the
  shift path itself is covered by the own scan flush alone.
- The shift-mode hold repair and ECO run in sessions of their own, because
  this OpenROAD's modes crashed in a trial.
- One mutant survives, the reset write of one skip bit, which no port can
  observe (run mutants_01). RAM timing rests on the typical-only
  fakeregfile view.
- The Liberty views are optimistic at output hold by up to 15.5 ps, and
  the functional SDC view of release 1.0 leaves the port paths untimed in
  OpenSTA. Every commit after `v1.0` writes it with the trees clocked
  (run views_02, integration notes, Hand-off views).

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | specification, ports and registers (`interface.rst`), units, clocking and resets, flow, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `models/` holds the RAM's simulation model |
| `tb/` | top-level bench, its reference model package and `bench.mk` |
| `model/` | Python reference model, long run and the derivation scripts |
| `sdc/`, `flow/` | constraints by mode and the Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks and `report_summary.py`, which condenses a sign-off report for a run record |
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

It runs `signoff run signoff/dcr_bank.toml --only lock,design,bench,mutants,coverage`, the flow
through global placement with its checks, `signoff run --early` on the placed
database, and the floorplan check.

Other targets: `make place` (synthesis to placement in `build/flow`),
`make signoff` (every stage to GDS and views, then the sign-off command and
the own checks; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`),
`make views` (the hand-off views from the final database), `make check-liberty`
(the SS Liberty against the block's port timing), `make clock-layers` (the layers
of the routed clock nets), `make eco-trial` (a small patch routed incrementally),
`make -f tb/bench.mk bench` (all bench runs in Verilator),
`make check-floorplan-fails` and `make flow-checks-fail` (the own checks on bad
inputs), `python3 model/long_run.py` (the 100,000-round model run).
