# Laonis-DCR: dcr_bank

`dcr_bank` is the differential timestamp clock recovery bank of a packet-fabric
OTN switch. It rebuilds the service clocks of 256 ODU flows from the common
reference timestamps on fabric cells. Two filter pipelines on clk_core
(850 MHz) turn descriptors into 40-bit frequency words with a per-flow PI loop,
and an NCO bank on clk_ts (622.08 MHz) gives the egress mapper each flow's byte
count per 256-tick round. An APB3 unit on pclk holds gains, playout delays and
lock and holdover status. It is one flat ASAP7 block with ten 128x64 two-port
RAMs, closed in functional, scan shift and at-speed capture modes.

<img src="runs/signoff_08.png" width="640" alt="dcr_bank final layout of the third build of release 1.1, placed cells coloured by unit, run signoff_08">

The signed-off release is **1.0.1** (commit `95a220e`). `make signoff`
from a clean checkout of commit `c6584c4` (run views_03) gave SIGNOFF
PASS: 29 checks of the sign-off command passed, among them the lock, the
recorded figures, every slack, clock, electrical, DRC, LVS, IR drop,
power, gate-level, equivalence, RTL, coverage and mutant check, and five
had nothing to judge. Every own check passed on its final layout, netlist
and views, and its `--release` run passed (release_02). The hand-off
views and the integration notes are release 1.0.1's.

Release 1.1, which replaces the hold muxes of the held registers by clock
gates, is **not signed off**, and its three attempts are spent. Its third
build (run signoff_08, a clean checkout of `4edc4f2`) gave SIGNOFF PASS
with 28 checks passed, 63,898 placed instances and every slack met, but
the own `check-liberty` failed at SS: the min Liberty file is 1.0 to
1.1 ps optimistic at the mapper outputs' hold, against the 1 ps that the
check allows. Release 1.1 asks for every own check in the same clean
build, so release 1.0.1 stays the signed-off release. The first two builds
failed `electrical` (signoff_06, 55 clock-gate enable pins over the slew
limit) and the stale pending row of those items (signoff_07). `main`
carries the RTL and flow of release 1.1 with an empty pending list. The
picture above is signoff_08's layout.

## Releases

Each release is named by its commit on `main`. The release commit records
the runs; its layout is built by `make signoff THREADS=12` from a clean
checkout of the commit named as built, which differs from the release
commit only in run records and documents.

| release | commit | built from | sign-off run | `--release` run | what changed |
|---|---|---|---|---|---|
| 1.0 | `ed98bcf` | `a98e403` | signoff_05 | release_01 | first release |
| 1.0.1 | `95a220e` | `c6584c4` | views_03 | release_02 | hand-off views and checks, layout unchanged |

## Release 1.1, not signed off

The plan is the *Release 1.1* section of the architecture: the held
registers (intake ring entries and heads, frequency-word entries, epoch
words, APB request, access and reply registers) load through clock gates
instead of hold muxes, with the function, ports, pipeline depth and
latency of release 1.0, and the outline is derived again at 56%. What is
done:

- RTL (commits `6bb329d` and `1dbfe93`): 120 load gates beside the
  configuration gate. A register with a reset in release 1.0 opens its
  gate on reset as well. A load gate ties its test enable low in the RTL,
  and the scan stage connects it to `scan_en`, so the locked bench passes
  on the RTL, whose shift runs check the function while `scan_en` is high.
- `make equiv-release` proves every register of the new RTL against
  release 1.0's, 61,911 of 61,911 matches, with the frequency-word entry's
  extra word load as the one listed difference. `make equiv-release-fails`
  drops the epoch gate's reset and fails (run recovery_01).
- The tree stage finds every register gate by cell type, sizes it to
  `ICGx5` SLVT, clones it per cluster of its flops and hangs it at a leaf
  buffer's depth (the back-end document, *Clock trees*). The own clock
  check reports gated and ungated sinks apart, at the tree stage as well
  as on the routed layout, and `make report-gates` reads the enable paths.
- The locked bench passes on the RTL and, in signoff_06 to signoff_08,
  on the synthesized and the final netlist (24 of 24), and the scan flush
  passes through all 16 chains with the gated flops.
- Slew repair with a 20% margin at the tree and global-route stages, and
  a slew round in each ECO (`255da76`): signoff_07 met every slew limit.
- Port buffers at their pins (`0f4a478`), scan chains regrouped by clock
  net at the tree stage (`7b1a8e3`) and the corrected loads on each
  Liberty clock-to-output table's axis (`c9695c6`), first built together
  in signoff_08.
- After signoff_08, and in no clean build: each clock-to-output table
  (`fb91250`) and each input setup check is counted from the clock port's
  driver, which passed `check-liberty` at every corner on signoff_08's
  layout (runs views_04 and views_05).

Release 1.0 (views_03, byte-identical to signoff_05) against the third
build of release 1.1 (signoff_08); the full table, per unit, mode and
corner, is in `runs/signoff_08.rst`:

| figure | release 1.0 (views_03) | release 1.1 build (signoff_08) | change |
|---|---|---|---|
| placed instances | 75,058 | 63,898 | -14.9% |
| synthesized cells (flops) | 78,746 (12,311) | 60,470 (12,311) | -23.2% |
| intake cells in the layout | 20,849 | 12,612 | -39.5% |
| hold buffers | 6,301 | 6,590 | +4.6% |
| register clock gates | 3 | 617 (121 in the RTL, clones and slew splits) | |
| die area, utilization | 25,614.1 um2, 60.2% | 23,948.5 um2, 60.5% | -6.5% |
| power at the workload, TT (RAMs at 3 mW each) | 103.2 mW | 96.2 mW | -6.8% |
| power without the RAMs | 29.8 mW | 22.8 mW | -23% |
| wire length | 528,394 um | 558,778 um | +5.8% |
| static IR drop | 2.64% | 1.73% | |
| setup slack, SS / TT / FF | +1.1 / +323.1 / +490.9 ps | +3.9 / +290.5 / +445.9 ps | |
| hold slack, SS / TT / FF | +20.3 / +16.7 / +9.3 ps | +30.6 / +18.2 / +8.6 ps | |
| core tree skew, SS / TT / FF (own check, extracted) | 30.8 / 26.9 / 25.4 ps | 63.6 / 51.5 / 45.8 ps | |
| core tree insertion, worst (shift, SS) | 315.4 ps | 332.6 ps | |
| ts tree skew, SS / TT / FF | 22.8 / 18.5 / 16.0 ps | 50.1 / 39.4 / 33.2 ps | |
| APB tree skew, SS / TT / FF | 3.0 / 3.0 / 3.2 ps | 9.9 / 6.7 / 5.2 ps | |
| clock-pin slew, every clock-network pin, SS / TT / FF | 51.3 / 38.8 / 37.0 ps | 54.6 / 46.2 / 44.9 ps | |
| core sinks, ungated / gated, arrivals at SS in func | 11,890 / 0 | 6,090 at 263.0 to 311.7 ps / 5,800 at 264.9 to 326.6 ps | |

The gates save 18,276 synthesized cells. In the first two builds hold
repair took most of that back (13,097 buffers in signoff_07), on scan
links between flops of different gate clones. With the chains regrouped
by clock net the hold buffers are back at release 1.0's count, and the
placed count falls by 14.9%, for 5.8% more wire.

**RTL**: release 1.0.1's RTL is that of commit `d057487`. The RTL on `main`
changed for release 1.1, for the 48,000 placed instances of the
specification's *Size* section against signoff_05's 75,058.

**Outline**: release 1.0.1 has a die of 194.40 x 131.76 um (25,614.1 um2),
which the lock holds as the ceiling (at most 25,615 um2). The floorplan
stage derives the outline from the netlist at 56%, 3:2, with the same
edges, pins and RAM arrangement. For release 1.1 it gave a die of
187.92 x 127.44 um (23,948.5 um2) and a core of 179.28 x 118.80 um, with a
4.32 um core margin, and the floorplan check passed on it (signoff_06 to
signoff_08).


## Targets

The targets of release 1.0.1. Figures come from views_03 (`make signoff` from a clean checkout of
commit `c6584c4`, RTL of `d057487`, PHASE_ERR_W 18) unless another run is
named. Its routed database is byte-identical to that of signoff_05
(release 1.0), and every sign-off figure came out the same. Every run is
listed in `runs/runs.rst`. Timing is at SS 0.63 V 100 C with scan flops, 5% OCV and
the locked uncertainties unless stated. RAM timing rests on a typical-only
model and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| setup, every mode, SS / TT / FF | no negative slack | +1.1 / +323 / +491 ps | views_03 |
| hold, func and capture, SS / TT / FF | no negative slack | +35.7 / +20.1 / +9.3 ps | views_03 |
| hold, shift, SS / TT / FF | no negative slack | +20.3 / +16.7 / +9.3 ps | views_03 |
| clock-pin slew at TT | 60 ps | 38.1 ps, 0 of 12,311 pins over (signoff_02: 68.7 ps) | views_03 |
| clock-path slew, every corner (constraints) | 60 ps | met at SS, TT and FF (sign-off `electrical`) | views_03 |
| port register skew | 5% of the period | 4.7 ps clk_core, 3.9 ps clk_ts | views_03 |
| skew, insertion per domain, mode and corner (own check, extracted) | 80 ps, 350 ps | worst core 30.8 ps, 315.4 ps; ts 22.8 ps, 242.5 ps; APB 3.2 ps, 136.0 ps (table below) | `make check-clocks`, views_03 |
| clock-pin slew, every clock-network pin (own check, extracted) | 60 ps | 51.3 / 38.8 / 37.0 ps at SS / TT / FF, 0 of 13,816 pins over | `make check-clocks`, views_03 |
| clock trees | every register behind a tree | pass | views_03 |
| static IR drop | 3% per rail | 2.64% VSS, 2.34% VDD | views_03 |
| routing M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | views_03 |
| placed instances | about 48,000 | **75,058** after trees and repair | views_03 |
| utilization, outline | 56%, 3:2 | 56% at floorplan, 60.2% routed; die 25,614.1 um2 | views_03 |
| power on the workload | | 103.2 mW at TT | views_03 |
| throughput | 2000 stamps per 1000 core cycles | 2000 | views_03 |
| bench runs | all pass | 12 of 12 | views_03 |
| gate-level bench, synthesized and final netlist | all pass | 24 of 24 | views_03 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | views_03, run mutants_01 |
| coverage | 90% lines and branches | 100% lines, 99.1% branches | views_03 |
| equivalence, RTL comparison | proved | pass (scan_en held at 0) | views_03 |
| scan flush, 16 chains (own check) | every chain | 16 of 16, 12,283 flops, final netlist | `make check-scan`, views_03 |
| capture sequence (own check) | two whole pulses per controller | 16 captures, C1 on every eighth of both PLL periods, none cut (zero delay) | `make check-capture`, views_03 |
| four-state reset (own check) | no unknown control output | pass on the final and the synthesized netlist | `make check-reset`, views_03 |
| Liberty max and min files against the block (own check) | 1 ps optimistic, 5 ps either way, every budgeted port | pass at SS, TT and FF; largest optimism 1.0 ps (mapper hold, SS), largest difference -2.8 ps (APB input setup, SS) | `make check-liberty`, views_03 |
| SDC views against the sign-off STA (own check) | 1 ps, every endpoint and path group | pass in func, shift and capture at SS, 0.0 ps apart | `make check-sdc-views`, views_03 |
| LEF abstract, GDS and pin order (own check) | same pins, layers and places | pass, 328 pins (360 shapes) within 1 nm | `make check-pins`, views_03 |

The placed instance count is 56% over the requirement. Synthesis gives about
52,000 logic cells where the plan expected 30,000 (intake queues 17,700
cells, each filter pipeline about 20,200), and the clock trees with hold
repair add about 7,000 cells. PHASE_ERR_W moves the count by about 2,400
cells over its whole range; the specification's Size section records the
counts.

### Clock trees by domain, mode and corner

From the own clock check on the final layout of views_03 with its
extracted parasitics, whose report is line for line that of signoff_05. Insertion runs from the clock port through the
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

Of release 1.1's builds (signoff_06 to signoff_08):

- None is signed off, and the three attempts that the release allows are
  spent. signoff_08 passed the sign-off command and every own check but
  `make check-liberty`, which failed at SS on the mapper outputs' hold
  (1.0 to 1.1 ps optimistic against 1 ps). signoff_07 read 1.0 ps there
  with the same views script, so the error is systematic. The cause, the
  clock port's wire counted twice in the clock-to-output tables, was traced
  afterwards, and the views of `main` count each table from the clock
  port's driver: written again on signoff_08's layout in a folder of their
  own, they passed `check-liberty` at SS, TT and FF, with the mapper hold
  at 0.4 ps (run views_04). The input setup checks had the same double
  count on the capture clock, and are now counted from the driver too,
  which took `ts_sync` setup from 1.0 to 0.3 ps at SS (run views_05). No
  clean build has carried either fix.
- The placed count, 63,898, is still 33% over the required 48,000.
- The core tree's skew rose with the gated leaves from 30.8 ps (release
  1.0) to 51.7 ps (signoff_07) and 63.6 ps (signoff_08) at SS, inside the
  80 ps limit. The gated sinks spread over 61.7 ps, the ungated over
  48.7 ps. The worst slew, at a clock gate's enable, is 302.3 ps at SS
  against 320 ps.
- The regrouped scan chains cost 5.8% more wire than release 1.0 and 8%
  more than signoff_07, and detailed routing took 64 min against 49.
- The mutant check passes with 27 of 30 (release 1.0: 29 of 30). The two
  new survivors, a stuck ring bit and a gate on an inverted clock, are
  caught by the unit benches, since the locked bench cannot change.

Of release 1.0.1:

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
- The min Liberty files' input hold checks are set from the block's own
  hold at the budget's `BUFx4_ASAP7_75t_R` driver, so `check-liberty`
  confirms them there and does not test them. Before that setting they
  were up to 3.3 ps optimistic at the APB inputs, and a weaker driver or
  a longer wire at the chip can bring that back. The clock-to-output
  tables are exact at no load and at 10 fF only (run views_03).
- The SDC views use OpenSTA's `set_logic_dc` on the clock gates that a
  mode holds open. Another STA may read it differently. Release 1.0's
  Liberty and SDC views are optimistic or untimed as the release table
  says, and should be taken from release 1.0.1.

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
(the max and min Liberty files of every corner against the block's port
timing), `make check-sdc-views` (each mode's SDC view against the sign-off
STA), `make check-pins` (LEF abstract, GDS and pin order), `make
final-units` (the layout picture by unit), `make clock-layers` (the layers
of the routed clock nets), `make eco-trial` (a small patch routed incrementally),
`make -f tb/bench.mk bench` (all bench runs in Verilator),
`make check-floorplan-fails`, `make flow-checks-fail`, `make check-liberty-fails`,
`make check-sdc-views-fails` and `make check-pins-fails` (the own checks on bad
inputs), `python3 model/long_run.py` (the 100,000-round model run).
For the clock-gated registers of release 1.1: `make equiv-release` (the RTL
against release 1.0's, register by register, clock gates read as enables)
and `make equiv-release-fails` (the same with the epoch gate's reset
dropped, which must fail), `make synth-units` (cells and flops per unit),
`make report-gates` (enable paths to every register clock gate and paths
from and into the gated registers, at the tree stage or on the routed
layout), `make before-after BEFORE=...` (the table of figures against
another build), and `make -C tests/units all mutants` (the unit benches and
their hand-written mutants).
