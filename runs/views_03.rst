===================================================================
views_03: release 1.0.1 built from a clean checkout
===================================================================

``make signoff THREADS=12`` in a clean clone of commit ``c6584c4``, with
the lock folder beside it, started once and left to finish, with no stage
kept by ``-o``, no edit while it ran and no stage run by hand. The commit
adds to release 1.0 the Liberty max and min files, the SDC views with the
held clock gates declared don't-care, the checks of the Liberty files at
every corner, of the SDC views and of the pins, and the layout picture by
unit. No RTL, constraint of the block's own sign-off or layout stage
changed. The run took 3 h 18 min: synthesis to the final database and GDS
2 h 2 min (detailed routing 51.7 min, 27.2 GB peak), the views 17 min, the
sign-off command 31 min and the own checks 28 min. The
``--release`` run release_02 ran beside the own checks, and work on the
next release's RTL in another folder at three threads beside the whole
run.

Layout
======

Every stage wrote the same file as signoff_05 did for release 1.0: the
MD5 sums of ``synth.v``, ``floorplan.odb``, ``pdn.odb``, ``scan.odb``,
``global_place.odb``, ``place.odb``, ``detail_route.odb`` and ``final.odb``
match those of signoff_05's build. The final database is

::

  a3204d2956ba15e89f3829139e0b98ca  build/flow/final.odb

which is the sum that a rebuild of release 1.0 gave, so the layout of
release 1.0.1 is release 1.0's.

.. image:: views_03.png
   :width: 640

The picture is drawn by ``flow/unit_image.py`` (``make final-units``).
Registers and RAMs take their unit from their names. The other cells,
which synthesis names by number, take the unit that most of their
already placed net neighbours hold when a breadth-first pass from the
named cells and the pins reaches them, so the borders between units are
approximate. Intake sits at the fabric pins on the west, pipeline 0 in
the north half and pipeline 1 in the south, the frequency-word logic to
the east, and the NCO at the east edge by the mapper pins.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - by name
     - by the pass
   * - intake
     - 20,849
     - 4,700
     - 16,149
   * - filter pipeline 0, 1
     - 19,361, 19,148
     - 2,564, 2,561
     - 16,797, 16,587
   * - frequency-word write 0, 1
     - 4,041, 3,935
     - 929, 928
     - 3,112, 3,007
   * - reference-time crossing
     - 2,373
     - 400
     - 1,973
   * - NCO bank
     - 1,081
     - 268
     - 813
   * - APB unit and registers
     - 3,215
     - 515
     - 2,700
   * - clock controllers, resets, test
     - 221
     - 63
     - 158
   * - clock tree buffers
     - 844
     - 844
     -
   * - total, with ties and RAMs, without fill and taps
     - 75,068
     - 13,772
     - 61,296

Verdict
=======

::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  slack        57 of 57 items passed, 630 s
  PASS  clocks       27 of 27 items passed, 1399 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS dcr_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The lock now holds the top-level bench as well (three items). The record
check compared all 16 figures of ``runs/signoff.csv`` and found them within
their bands, among them setup slack 0.00115 ns, 103.25 mW and 528,390 um
of wire. Every slack per mode and corner equals signoff_05's (setup
+1.1 / +323.1 / +490.9 ps at SS / TT / FF, hold in func +35.7 / +20.2 /
+9.3 ps, in shift +20.3 / +16.7 / +9.3 ps).

Own checks
==========

Every own check passed, and each figure equals signoff_05's::

  PASS 16 chains, 12283 scan flops, 1361 bits flushed through each
  PASS 16 captures: two whole pulses at each PLL root, two at the APB root, none cut
  PASS no unknown output after reset on final.odb and synth.v
  PASS every tree in every mode and corner within the skew, insertion and clock-pin slew limits
  PASS liberty: the max and min models of SS TT FF time every budgeted port as the block does
  PASS sdc views: func, shift, capture time the endpoints of the sign-off STA at SS, each endpoint and path group within 1 ps
  PASS pins: 328 LEF pins (360 shapes) match the GDS and the pin-order view within 1 nm

The clock check's report is line for line that of signoff_05 (worst core
skew 30.8 ps, insertion 315.4 ps in shift at SS, clock-pin slew 51.3 /
38.8 / 37.0 ps at SS / TT / FF over 13,816 pins).

Liberty files
=============

Each corner's session writes a max file with ``write_timing_model`` and
derives the min file from it. Each clock-to-output table is moved onto
the block's own arrivals at the output pin, at no load and at 10 fF, late
arrivals into the max file and early ones into the min file. A second
session (``LIBERTY_SIDE=calibrate``) then reads both files as an
integrating STA does, under the functional constraints with the budget's
``BUFx4_ASAP7_75t_R`` drivers, and moves each budgeted input's hold checks
in the min file by the gap between that hold slack and the block's own::

  liberty SS: hold checks of 184 inputs moved in dcr_bank_SS_min.lib, largest +3.3 ps at pwdata[27]
  liberty TT: hold checks of 184 inputs moved in dcr_bank_TT_min.lib, largest +3.3 ps at pwdata[5]
  liberty FF: hold checks of 184 inputs moved in dcr_bank_FF_min.lib, largest +2.8 ps at pwdata[5]

The written hold checks time each input from an ideal ramp at the port,
which crosses the port's wire faster and with more slew than a driver
does. On ``paddr[7]`` at SS that gave 1.2 ps less wire delay and 3.7 ps
more slew at the input buffer, which is then 1.1 ps slower, while the
chip's driver into the lumped pin is 0.7 ps faster than into the wire. Two
corrections that use the block alone were tried on signoff_05's database
in a scratch folder and dropped. Keeping the data drivers while the model
is written and taking their delay out of the arcs moved the error to
setup (+3.4 ps at the APB inputs). Moving the checks by the block's own
hold slack with and without the driver, counted with the driver's delay
at the port, made the APB inputs 7.3 ps optimistic at TT, because the
driver's delay on those ports does not show at the port pin.

``make check-liberty`` then reads each corner's two files the same way and
compares every budgeted port with the block. Worst slack per group (block,
model), the largest optimism and the largest difference either way::

  corner group    check ports   block ps   model ps  offset ps   optimism    largest  at
  SS     fabric   setup   138      657.2      658.0       25.5        0.9       +0.9  fab1_stamp[11]
  SS     fabric   hold    138     -143.1     -143.1       24.1        0.0       +0.0  fab1_stamp[18]
  SS     ts_sync  setup     1      772.6      773.4       25.4        0.8       +0.8  ts_sync
  SS     ts_sync  hold      1      -67.6      -67.6       23.9        0.0       -0.0  ts_sync
  SS     apb_in   setup    45     5667.6     5666.4       -2.8        0.1       -2.8  pwdata[27]
  SS     apb_in   hold     45      -54.7      -54.7       -2.8        0.0       +0.0  psel
  SS     mapper   setup    25      442.8      442.6       25.4        0.0       -0.2  map_count[2]
  SS     mapper   hold     25      268.5      269.5       23.9        1.0       +1.0  map_count[14]
  SS     apb_out  setup    34     4885.7     4885.6       -2.8        0.8       +0.8  prdata[13]
  SS     apb_out  hold     34      217.8      217.7       -2.8        0.1       -0.7  prdata[13]
  liberty SS: pass, every budgeted port of dcr_bank_SS_max.lib and dcr_bank_SS_min.lib within 1 ps of optimism and 5 ps of the block
  corner group    check ports   block ps   model ps  offset ps   optimism    largest  at
  TT     fabric   setup   138      667.9      668.4       19.0        0.6       +0.6  fab1_stamp[11]
  TT     fabric   hold    138     -122.5     -122.5       18.1        0.0       -0.0  fab1_stamp[25]
  TT     ts_sync  setup     1      784.1      784.6       18.9        0.5       +0.5  ts_sync
  TT     ts_sync  hold      1      -61.4      -61.4       18.0        0.0       +0.0  ts_sync
  TT     apb_in   setup    45     5682.7     5681.5       -1.8        0.0       -2.7  pwdata[5]
  TT     apb_in   hold     45      -49.3      -49.3       -1.8        0.0       +0.0  pwdata[3]
  TT     mapper   setup    25      527.1      526.9       18.9        0.0       -0.2  map_count[2]
  TT     mapper   hold     25      196.7      197.3       18.0        0.6       +0.6  map_count[14]
  TT     apb_out  setup    34     4976.5     4976.5       -1.8        0.8       +0.8  prdata[13]
  TT     apb_out  hold     34      156.3      156.1       -1.8        0.1       -0.8  prdata[13]
  liberty TT: pass, every budgeted port of dcr_bank_TT_max.lib and dcr_bank_TT_min.lib within 1 ps of optimism and 5 ps of the block
  corner group    check ports   block ps   model ps  offset ps   optimism    largest  at
  FF     fabric   setup   138      670.2      670.6       15.4        0.4       +0.4  fab1_stamp[11]
  FF     fabric   hold    138     -111.0     -111.0       14.7        0.0       -0.0  fab1_stamp[28]
  FF     ts_sync  setup     1      789.7      790.1       15.3        0.3       +0.3  ts_sync
  FF     ts_sync  hold      1      -62.1      -62.1       14.6        0.0       +0.0  ts_sync
  FF     apb_in   setup    45     5689.7     5688.6       -1.3        0.0       -2.2  pwdata[5]
  FF     apb_in   hold     45      -46.5      -46.5       -1.3        0.0       +0.0  pwdata[0]
  FF     mapper   setup    25      574.8      574.7       15.3        0.0       -0.1  map_count[2]
  FF     mapper   hold     25      156.5      156.9       14.6        0.4       +0.4  map_count[14]
  FF     apb_out  setup    34     5027.8     5027.8       -1.3        1.0       +1.0  prdata[13]
  FF     apb_out  hold     34      121.7      121.5       -1.3        0.1       -0.9  prdata[13]
  liberty FF: pass, every budgeted port of dcr_bank_FF_max.lib and dcr_bank_FF_min.lib within 1 ps of optimism and 5 ps of the block

Because the input hold checks are set from the same table of the block,
the check confirms them at that driver and does not test them. The rest
(setup at every port, hold at the outputs) it tests.

SDC views
=========

Each view is read alone on the final database and the view SPEF at SS, on
the flow's SS libraries, and every endpoint and every path group's worst
path is compared with the sign-off command's STA of that mode. The view
SPEF and the sign-off command's own extraction differ only in their date
line, and the derates come from the SDC, so the views carry them::

  mode     group       check     view ps  sign-off ps   difference
  func     clk_core    setup         1.1          1.1         +0.0
  func     clk_shift   setup      9578.1       9578.1         -0.0
  func     clk_ts      setup       250.8        250.8         -0.0
  func     path delay  setup       399.0        399.0         -0.0
  func     pclk        setup      4994.6       4994.6         -0.0
  func     clk_core    hold         35.7         35.7         -0.0
  func     clk_shift   hold         47.2         47.2         +0.0
  func     clk_ts      hold         41.4         41.4         +0.0
  func     pclk        hold         40.5         40.5         +0.0
  shift    clk_core    setup       451.4        451.4         +0.0
  shift    clk_shift   setup      4478.0       4478.0         +0.0
  shift    clk_ts      setup       656.5        656.5         -0.0
  shift    path delay  setup      1051.2       1051.2         -0.0
  shift    clk_core    hold         42.9         42.9         -0.0
  shift    clk_shift   hold         20.3         20.3         +0.0
  shift    clk_ts      hold         42.9         42.9         +0.0
  capture  clk_core    setup         1.1          1.1         +0.0
  capture  clk_shift   setup      4478.0       4478.0         +0.0
  capture  clk_ts      setup       250.8        250.8         -0.0
  capture  path delay  setup       399.0        399.0         -0.0
  capture  clk_core    hold         35.7         35.7         -0.0
  capture  clk_shift   hold         36.8         36.8         -0.0
  capture  clk_ts      hold         41.4         41.4         +0.0

Every endpoint of each mode is timed on both sides (func 25,452 setup and
25,377 hold, shift 25,376 and 25,308, capture 25,465 and 25,387), none more
than 0.05 ps apart.

The views of the commits after release 1.0 (views_02) did not pass this.
Written by ``flow/views.tcl`` of ``5293c2e`` on signoff_05's database in a
scratch folder and compared the same way:

.. list-table::
   :header-rows: 1

   * - mode
     - view of ``5293c2e``
     - cause
   * - func
     - clk_shift setup 4,478.0 ps against 9,578.1 ps, from
       ``u_test_seq.occ_phase_reg`` to ``u_occ_ts.u_mux.occ_grant_reg``,
       and 10 setup and 10 hold endpoints that sign-off does not time
       (``occ_grant_reg/D``, ``occ_shift_on_reg/D``,
       ``u_occ_core.u_pulse_gate.u_icg/ENA`` and others)
     - ``test_mode`` freed, which revives the test sequencer and the grant
       logic
   * - shift
     - 144 endpoints untimed (the configuration registers of ``u_regs``
       on D and SI, and the scan inputs they launch into); 736 setup
       endpoints more than 1 ps optimistic, up to 103.6 ps at
       ``u_pipe0.small_c7_reg/D``, and 5 hold endpoints up to 53.5 ps at
       ``u_pipe0.lock_c10_reg/D``; the scan port budgets counted from
       ``u_pipe1.age[0][..]_reg/CLK`` in place of
       ``u_pipe1.lock[118]_reg/CLK``
     - the test enable of ``u_regs.u_config_gate`` held at 1 by
       ``scan_en``, so OpenSTA passes no clock through it
   * - capture
     - equal
     -

Every path group's worst slack agreed in shift even so, so only the
comparison of endpoints found it. Release 1.0's func view times 14 of
25,452 setup endpoints and has no pclk group. The views now declare the
held enables don't-care (``set_logic_dc``) before the mode's constraints
are read: the pulse gates' and the APB gate's ENA in func, the
configuration gates' SE in shift, none in capture. The writing session
stops if any clock gate is held at 1 and not declared.

Pins
====

``make check-pins`` reads the LEF abstract, the GDS and the pin-order
view. In the GDS each pin is a shape on the metal's pin layer of the
platform's layer map, named by a property, with a text label at its
centre::

  edge   layer    LEF   GDS   CSV  shapes
  west   M4       109   109   109     109
  west   M6        69    69    69      69
  east   M6        25    25    25      25
  south  M5       123   123   123     123
  core   M7         2     2     0      34
  PASS pins: 328 LEF pins (360 shapes) match the GDS and the pin-order view within 1 nm

The supply pins are the 17 M7 straps of each net, compared between LEF and
GDS, since the pin-order view lists signal pins only. The LEF and the GDS
agree exactly; the pin-order view rounds to 1 nm, and the centres of the
69 nm wide M6 pins fall on half a nanometre, so the tolerance is 1 nm.
The 42 pins of the unread inputs (bits 31:12 of both ``bytepos`` buses
and ``paddr[1:0]``) have pin shapes and no metal, and on the other pins
the router's wire stops a few nm short of the die edge, so the check
compares pin shapes and not the metal under them.

Checks on bad inputs
====================

Run by hand in the build after the own checks, each ``-fails`` target
succeeded, so each check failed on its bad input:

* ``make check-liberty-fails``: the SS max file read for hold as well,
  as release 1.0 delivered it, gives ``liberty SS: fail, 77 port checks``
  with ``map_count[15] hold: model optimistic by 15.7 ps`` and
  ``prdata[31] hold: model optimistic by 12.9 ps``; the FF files against
  the block at SS give ``liberty SS: fail, 439 port checks``.
* ``make check-sdc-views-fails``: the func view without
  ``set_clock_uncertainty -setup 35.0000 clk_core`` gives
  ``func clk_core setup: view 36.1 ps ..., sign-off 1.1 ps`` and
  ``FAIL sdc views: 2 checks missing, on other endpoints or more than 1 ps
  from the sign-off STA at SS``.
* ``make check-pins-fails``: ``clk_core`` moved by 2 nm in the LEF and in
  the GDS, dropped from the pin-order view, and a GDS without pin shapes
  each give ``FAIL pins``.

Not run
=======

- The SDC views are compared at SS only, and with the sign-off STA, which
  reads its own copy of the sequential libraries. The Liberty files are
  compared at their own corners with the driver of the budgets only.
- ``check-faults`` was not run again. Its inputs (the final netlist, the
  chain report and the clock trees) are byte-identical to those of
  signoff_03, on which run faults_01 saw every other own check fail on
  its bad input.
