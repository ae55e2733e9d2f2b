# Laonis-DCR: dcr_bank

`dcr_bank` is the differential timestamp clock recovery bank of a packet-fabric
OTN switch. It rebuilds the service clocks of 256 ODU flows from the common
reference timestamps on fabric cells. Two filter pipelines on clk_core
(850 MHz) turn descriptors into 40-bit frequency words with a per-flow PI loop,
and an NCO bank on clk_ts (622.08 MHz) gives the egress mapper each flow's byte
count per 256-tick round. An APB3 unit on pclk holds gains, playout delays and
lock and holdover status. It is one flat ASAP7 block with ten 128x64 two-port
RAMs, closed in functional, scan shift and at-speed capture modes.

<img src="runs/signoff_12.png" width="640" alt="dcr_bank final layout of release 1.2, run signoff_12">

The signed-off release is **1.2** (commit `4b0e745`). `make signoff THREADS=12` from a clean
checkout of commit `7974774` (run signoff_12) gave SIGNOFF PASS: 28
checks of the sign-off command passed in the functional, scan shift and
capture modes, among them the lock, every slack, clock, electrical, DRC,
LVS, IR drop, power, gate-level, equivalence, RTL, coverage and mutant
check, and six had nothing to judge. Every own check passed on its final
layout, netlist and views, and its `--release` run passed (release_05).
Release 1.2 has 60,317 placed instances in a die of 187.92 x 127.44 um,
setup slack of +10.1 ps at SS, hold slack of +6.5 ps at FF and 96.6 mW
on the workload at TT. Over release 1.1 it mends the ts reset and
frequency-word crossing, repairs hold at its cause, and builds the clock
trees to the slew limit on global routes. The hand-off views are those
that signoff_12's build wrote, and the integration notes describe release
1.2's bring-up (a ts_sync pulse after every ts reset).

## Releases

Each release is named by its commit on `main`. The release commit records
the runs; its layout is built by `make signoff THREADS=12` from a clean
checkout of the commit named as built, which differs from the release
commit only in run records, documents and scripts that read a finished
build, none of them an input of a flow stage.

| release | commit | built from | sign-off run | `--release` run | what changed |
|---|---|---|---|---|---|
| 1.0 | `ed98bcf` | `a98e403` | signoff_05 | release_01 | first release |
| 1.0.1 | `95a220e` | `c6584c4` | views_03 | release_02 | hand-off views and checks, layout unchanged |
| 1.1 | `b840e85` | `3c99a76` | signoff_09 | release_04 | held registers behind clock gates, new outline, scan chains regrouped by clock net, corrected Liberty views |
| 1.2 | `4b0e745` | `7974774` | signoff_12 | release_05 | ts reset and frequency-word crossing mended, hold repaired at its cause, clock trees mended on global routes |

## Release 1.1

The plan is the *Release 1.1* section of the architecture: the held
registers (intake ring entries and heads, frequency-word entries, epoch
words, APB request, access and reply registers) load through clock gates
instead of hold muxes, with the function, ports, pipeline depth and
latency of release 1.0, and the outline is derived again at 56%.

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
- Slew repair with a 20% margin at the tree and global-route stages, and
  a slew round in each ECO (`255da76`).
- Port buffers at their pins (`0f4a478`), and scan chains regrouped by
  clock net at the tree stage (`7b1a8e3`), which took the hold buffers
  from 13,097 (signoff_07) to 6,590.
- Liberty views: the corrected loads on each clock-to-output table's axis
  (`c9695c6`), and each clock-to-output table (`fb91250`) and each input
  setup check (`3c99a76`) counted from the clock port's driver (runs
  views_04 and views_05, and the integration notes, *Timing models*).

Release 1.1 took four clean builds. signoff_06 failed `electrical` (55
clock-gate enable pins over the slew limit), signoff_07 failed on the
stale pending row of those items, and signoff_08 passed the sign-off
command but failed the own `check-liberty` at SS (the mapper outputs'
hold 1.0 to 1.1 ps optimistic, from the clock port's wire counted twice).
signoff_09 built the layout of signoff_08 again with the corrected views.

Release 1.0 (views_03, byte-identical to signoff_05) against release 1.1
(signoff_09); the full table, per unit, mode and corner, is in
`runs/signoff_09.rst`:

| figure | release 1.0 (views_03) | release 1.1 (signoff_09) | change |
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
by clock net the hold buffers are back near release 1.0's count, and the
placed count falls by 14.9%, for 5.8% more wire.

**RTL**: release 1.0.1's RTL is that of commit `d057487`; release 1.1's
is that of `3c99a76`, changed for the 48,000 placed instances of the
specification's *Size* section.

**Outline**: the floorplan stage derives the outline from the netlist at
56%, 3:2, with the same edges, pin rules and RAM arrangement. Release 1.1
has a die of 187.92 x 127.44 um (23,948.5 um2) and a core of
179.28 x 118.80 um, with a 4.32 um core margin, against 194.40 x 131.76 um
(25,614.1 um2) for release 1.0.1, which the lock holds as the ceiling (at
most 25,615 um2). Every signal pin moved with the edges; the integration
notes give the moves by port group.

## Release 1.2

Release 1.2 carries three changes on top of release 1.1, built together
as one layout: the mended ts reset and frequency-word crossing, the hold
repair at its cause, and clock trees built to the slew limit on global
routes.

**ts reset and frequency-word crossing** (RTL `7a1cb19`, bench and model
`e1a997d`, documents `4e3ef5b`):

- The frequency-word write queue is held, not emptied, while time-valid
  is low: no pending word is lost, a FLOW_CMD deactivation among them.
  When time-valid returns, the held entries drain in deadline order, and
  a new word replaces every held entry of its row. The interface's
  *Frequency-word crossing* and *Time-valid* sections state the rules.
- The core drops its epoch when time-valid falls (EPOCH_OK reads 0 and
  stamps count in IDLE_DROP) and takes a new one only with time-valid high
  and no held queue, so a ts_sync pulse follows every ts reset, as the
  integration notes' bring-up steps now say.
- Each queued entry's lead steps by NOW's actual change in the cycle (0,
  1 or 2 ticks), so a skew of the Gray time bus up to one ts period no
  longer biases the lead. The mend is in the RTL; the constraints keep
  their bound on the bus.
- Tests that fail on the old RTL and pass on the new: the unit benches
  `make -C tests/units fw` (held queue; a 1,000 ps bus skew that gives
  1,820 two-tick steps) and `make -C tests/units time` (EPOCH_OK and the
  epoch take), and the bench runs reset_ts (twelve FLOW_CMD stops around
  a ts reset) and lock (every flow re-acquires after a ts reset and a
  ts_sync). The design review's rows T1 to T4 name them.

**Hold repair at its cause** (`27ca62d`, from the *Release 1.2* section of
the architecture): one hold cell per repair call, the shift view repaired
first with `HB4xp67` to `HB1xp67`, margins from run hold_02, and scan
chains ordered by clock arrival on the tree.

**Clock trees on global routes** (`f1e197f`, and `0e6b7cc` to `7974774`
after run clock_01):

- The tree stage moves each clock inverter on a clock port to its
  registers with the controllers. In signoff_11 the OCC controllers'
  falling-edge registers were clocked through inverters 45 um away, at
  112.5 ps of clock-pin slew at TT, and the same wire on the clk_core and
  clk_ts port nets made the Liberty models up to 1.5 ps optimistic.
- A trunk clock net is sized up (`BUFx12` to `BUFx16f` to `BUFx24`)
  before it is split, its copy halfway to its cluster, and the first net
  below a root gate is never split. In signoff_11 the splits climbed the
  core tree to a root repeater, for 362.4 ps of insertion against 350 ps.
- The tree stage mends its clock nets on a global route for up to three
  rounds before its timing repair, and the functional hold stage mends
  them once more on its own global route. The same procedure serves the
  tree, hold and ECO stages.

Run signoff_11 (commit `fccc67e`, in one clone brought forward by `git
pull`) failed sign-off on the `clocks` check and two own checks; run
clock_01 found the causes on its placement. Run signoff_12, a clean build
of `7974774`, passed sign-off and every own check (see the top of this
file and the targets below). Its functional ECO split one leaf at 56.8 ps
and routed the patch to 0 markers; the shift ECO had nothing to mend.

## Targets

The targets of release 1.2. Figures come from signoff_12 (`make signoff`
from a clean checkout of commit `7974774`, PHASE_ERR_W 18) unless another
run is named. Every run is listed in `runs/runs.rst`. Timing is at SS
0.63 V 100 C with scan flops, 5% OCV and the locked uncertainties unless
stated. RAM timing rests on a typical-only model and is an estimate.

| target | required | measured | run |
|---|---|---|---|
| setup, every mode, SS / TT / FF | no negative slack | +10.1 / +296.9 / +431.9 ps | signoff_12 |
| hold, func and capture, SS / TT / FF | no negative slack | +28.4 / +14.9 / +6.5 ps | signoff_12 |
| hold, shift, SS / TT / FF | no negative slack | +28.4 / +14.9 / +6.5 ps | signoff_12 |
| clock-pin slew at TT | 60 ps | 40.4 ps, 0 of 12,315 pins over | signoff_12 |
| clock-path slew, every corner (constraints) | 60 ps | met at SS, TT and FF (sign-off `electrical`) | signoff_12 |
| signal slew, every corner | 320 ps | 300.8 ps at SS, at a clock gate's enable | signoff_12 |
| port register skew | 5% of the period | 15.9 ps clk_core, 30.8 ps clk_ts | signoff_12 |
| skew, insertion per domain, mode and corner (own check, extracted) | 80 ps, 350 ps | worst core 51.6 ps, 329.4 ps; ts 42.8 ps, 249.8 ps; APB 12.3 ps, 142.0 ps (table below) | `make check-clocks`, signoff_12 |
| clock-pin slew, every clock-network pin (own check, extracted) | 60 ps | 52.6 / 45.6 / 46.3 ps at SS / TT / FF, 0 of 14,796 pins over | `make check-clocks`, signoff_12 |
| clock trees | every register behind a tree | pass | signoff_12 |
| static IR drop | 3% per rail | 1.75% VSS, 2.02% VDD | signoff_12 |
| routing M1 to M7, DRC, LVS | clean | 0 router violations, DRC and LVS pass | signoff_12 |
| placed instances | about 48,000 | **60,317** after trees and repair | signoff_12 |
| utilization, outline | 56%, 3:2 | 56% at floorplan, 59.4% routed; die 23,948.5 um2 | signoff_12 |
| power on the workload | | 96.6 mW at TT | signoff_12 |
| throughput | 2000 stamps per 1000 core cycles | 2000 | signoff_12 |
| bench runs | all pass | 12 of 12 | signoff_12 |
| gate-level bench, synthesized and final netlist | all pass | 24 of 24 | signoff_12 |
| mutants | 26 of 30, 14 of 20 | 26 of 30, 20 of 20 | signoff_12 |
| coverage | 90% lines and branches | 100% lines, 99.0% branches | signoff_12 |
| equivalence, RTL comparison | proved | pass (scan_en held at 0) | signoff_12 |
| equivalence with release 1.0, register by register | every register | 61,911 of 61,911, one listed difference (release 1.1's RTL) | `make equiv-release`, recovery_01 |
| scan flush, 16 chains (own check) | every chain | 16 of 16, 12,287 flops, final netlist | `make check-scan`, signoff_12 |
| capture sequence (own check) | two whole pulses per controller | 16 captures, C1 on every eighth of both PLL periods, none cut (zero delay) | `make check-capture`, signoff_12 |
| four-state reset (own check) | no unknown control output | pass on the final and the synthesized netlist | `make check-reset`, signoff_12 |
| Liberty max and min files against the block (own check) | 1 ps optimistic, 5 ps either way, every budgeted port | pass at SS, TT and FF; largest optimism 0.5 ps (mapper output setup, TT and FF), largest difference +0.5 ps | `make check-liberty`, signoff_12 |
| SDC views against the sign-off STA (own check) | 1 ps, every endpoint and path group | pass in func, shift and capture at SS | `make check-sdc-views`, signoff_12 |
| LEF abstract, GDS and pin order (own check) | same pins, layers and places | pass, 328 pins (360 shapes) within 1 nm | `make check-pins`, signoff_12 |

The placed instance count is 26% over the requirement. Synthesis gives
60,323 cells (52,800 logic cells, buffers and ties aside) where the plan
expected about 30,000 logic cells, and hold repair and the trees add the
rest. PHASE_ERR_W moves the count by about 2,400 cells over its whole
range; the specification's *Size* section records the counts.

### Clock trees by domain, mode and corner

From the own clock check on the final layout of signoff_12 with its
extracted parasitics. Insertion runs from the clock port through the
controller to the latest sink; skew is the spread over the tree's register
and RAM clock pins, gated and ungated together. Limits: 80 ps skew, 350 ps
insertion, 60 ps slew.

| domain | mode | skew SS / TT / FF (ps) | insertion SS / TT / FF (ps) | worst clock-pin slew SS / TT / FF (ps) |
|---|---|---|---|---|
| clk_core | func | 51.6 / 48.9 / 48.7 | 318.1 / 248.4 / 212.6 | 52.6 / 45.6 / 46.3 |
| clk_core | shift | 51.6 / 48.9 / 48.7 | 329.4 / 255.6 / 217.6 | 52.6 / 45.6 / 46.3 |
| clk_core | capture | 51.6 / 48.9 / 48.7 | 318.1 / 248.4 / 212.6 | 52.6 / 45.6 / 46.3 |
| clk_ts | func | 42.8 / 32.0 / 27.3 | 240.4 / 182.8 / 153.1 | 46.6 / 38.4 / 36.7 |
| clk_ts | shift | 42.8 / 32.0 / 27.3 | 249.8 / 188.8 / 157.3 | 46.6 / 38.4 / 36.7 |
| clk_ts | capture | 42.8 / 32.0 / 27.3 | 240.4 / 182.8 / 153.1 | 46.6 / 38.4 / 36.7 |
| pclk (APB) | func | 12.3 / 8.9 / 7.4 | 123.8 / 92.2 / 74.8 | 40.7 / 29.9 / 24.8 |
| pclk (APB) | shift | 12.3 / 8.9 / 7.4 | 142.0 / 103.1 / 81.4 | 43.7 / 29.9 / 24.8 |
| pclk (APB) | capture | 12.3 / 8.9 / 7.4 | 142.0 / 103.1 / 81.4 | 43.7 / 29.9 / 24.8 |

In the functional mode at SS the core tree's 6,094 ungated sinks spread
over 43.2 ps and its 5,800 gated sinks over 51.6 ps.

## Known weaknesses

Of release 1.2:

- The placed count, 60,317, is 26% over the required 48,000.
- An ECO patch on the routed database may still fail to route. In
  signoff_10, signoff_11a and signoff_11 the router kept 532, 205 and 238
  markers over its last sixty optimization passes, most of them away
  from the changed cells, and the whole-block route that followed kept
  the same count, so the ECO was not applied. In signoff_12 the patch
  (one split leaf, 6 hold buffers) routed to 0 markers once the router
  switched to its guide-tile and stubborn-tile passes; why it switched
  there and not in the stalled runs is not traced.
- The core tree's first net and the root gate's wire have no mend left
  short of a deeper tree: on signoff_12's global routes they read 59.3
  and 55.0 ps at SS, a `BUFx24` under the root gate. Routed they came
  under 57 ps, but another placement could put them over 60 ps.
- The tree stage's global-route rounds and the functional hold stage's
  one round still leave nets near the limit for the ECO: the functional
  ECO of signoff_12 split one leaf at 56.8 ps.
- The mutant check's bench is no longer the locked one. With the mended
  bench it catches 26 of 30 (signoff_11 and signoff_12; release 1.1: 27
  of 30), and four survive: one frequency-word entry's word gate clocked
  by an inverted clock, the write window's lower bound held true in each
  of the two frequency-word queues, and one address bit of the skip
  RAM's write.
  Run mutants_02 reasons that none of the four can fail a bench run that
  passes on the unchanged RTL (the window bound acts only on an entry
  that has missed its slot, which the RTL's own assertion rejects; the
  skip write is mutants_01's; the inverted gate clock shows only within a
  period). No formal proof was run, and the bench stands at the bar.
- The APB answer latency that the integration notes give is not measured
  by any bench.
- In signoff_10a the hold census counted 117 hold-type cells first seen in
  the ECO's database where the ECO's log reports 111 insertions; the six
  others are not traced.

Of release 1.1:

- The placed count, 63,898, is 33% over the required 48,000. Hold
  buffers are 6,590 of them, most on scan links, repaired with `BUFx2`
  because the flow's don't-use list keeps the kit's hold cells out.
- The core tree's skew rose with the gated leaves from 30.8 ps (release
  1.0) to 63.6 ps at SS, inside the 80 ps limit. The worst signal slew,
  at a clock gate's enable, is 302.3 ps at SS against 320 ps.
- The regrouped scan chains cost 5.8% more wire than release 1.0 and 8%
  more than signoff_07, and detailed routing took 64 min against 49.
- The mutant check passes with 27 of 30 (release 1.0: 29 of 30). The two
  new survivors, a stuck ring bit and a gate on an inverted clock, are
  caught by the unit benches only, since the locked bench cannot change.
- The Liberty files keep the lumped pin's own error: up to 0.5 ps of
  optimism at output setup and 0.4 ps at input setup (signoff_09's
  `check-liberty`). The chip's driver sees a port's net as one
  capacitance, the min file carries the max pin capacitance, and each
  input setup check is moved by its port's worst path, not per endpoint.
- Setup at SS is met by 3.9 ps; the flow repairs setup with no margin.
- In `make signoff` the own pin check's sub-make keeps `final.odb` by `-o`
  but not the other outputs of its grouped rule, so it builds the final
  stage and the GDS again from `fill.odb` before reading the pins. The
  outputs come out the same (signoff_09), but the check reads a GDS
  written after the sign-off command's. `main` now keeps every output of
  that rule.

Of release 1.0.1, and still open in release 1.1:

- The router cannot route an ECO patch alone on this block (runs eco_01
  and eco_02). It always runs pin access on every cell and a first pass
  over the whole die, at the memory of a full route. With the kept nets'
  guides cleared, patches of 9 and 13 buffers routed down to about 32
  markers and stalled there, with the same count of markers on each layer
  in both. The ECO stage therefore falls back to routing the whole block
  again, which moves every net's parasitics.
- On a netlist with scan chains the bench's `reset_all` runs test mode
  with its model stopped and skips the four captures; the netlist's
  capture pulses are checked by the own capture-sequence simulation,
  which runs with zero delay, since the cell models carry no delays. The
  equivalence and RTL checks compare with `scan_en` held at 0, so the
  shift path itself is covered by the own scan flush alone.
- The shift-mode hold repair and ECO run in sessions of their own, because
  this OpenROAD's modes crashed in a trial.
- One mutant of release 1.0 survives, the reset write of one skip bit,
  which no port can observe (run mutants_01). RAM timing rests on the
  typical-only fakeregfile view.
- The min Liberty files' input hold checks are set from the block's own
  hold at the budget's `BUFx4_ASAP7_75t_R` driver, so `check-liberty`
  confirms them there and does not test them. Before that setting they
  were up to 3.3 ps optimistic at the APB inputs, and a weaker driver or
  a longer wire at the chip can bring that back. The clock-to-output
  tables are exact at no load and at 10 fF only.
- The SDC views use OpenSTA's `set_logic_dc` on the clock gates that a
  mode holds open. Another STA may read it differently. Release 1.0's
  Liberty and SDC views are optimistic or untimed, and should be taken
  from a later release.
- The locked `cells = 84000` is looser than the requirements' figure and
  binds nothing here.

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
their hand-written mutants). For a rebuild of a recorded layout: `make
stage-md5 STAGE_REFERENCE=runs/signoff_08.md5` (each stage's output summed
and compared with a recorded build's) and `make pin-moves
PIN_MOVES_BEFORE=<views folder>` (the pin moves by port group against an
earlier release's views), with `make stage-md5-fails` and `make
pin-moves-fails` on spoiled inputs. For the hold repair: `make
hold-census` (a build's hold buffers by endpoint class, stage and cell
type; `HOLD_CENSUS_LAST` stops at a stage), `make hold-shift` (each
endpoint's hold slack shift from each repair's stage to the final layout)
and `make hold-census-fails`.
