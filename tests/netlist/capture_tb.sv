// Runs capture sequences on the dcr_bank netlist and checks the pulses at the roots of the three clock trees.
`timescale 1ps / 1ps

module capture_tb;

  localparam int SHIFT_PERIOD = 10000;
  localparam int CORE_PERIOD = 1176;
  localparam int TS_PERIOD = 1608;
  localparam int CAPTURES = 16;
  localparam int BLOCK_CYCLES = 36;  // scan_en fall to scan_en fall; walks C1 over every eighth of both PLL periods
  localparam int PHASE_BINS = 8;
  localparam int MAX_EDGES = 1024;
  localparam int MAX_PULSES = 4096;

  // PORTS
  logic        fab0_valid = 0;
  logic        fab1_valid = 0;
  logic [7:0]  fab0_flow = 0;
  logic [7:0]  fab1_flow = 0;
  logic [47:0] fab0_stamp = 0;
  logic [47:0] fab1_stamp = 0;
  logic [31:0] fab0_bytepos = 0;
  logic [31:0] fab1_bytepos = 0;
  logic        map_valid;
  logic [7:0]  map_flow;
  logic [15:0] map_count;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        ts_sync = 0;
  logic        clk_core = 0;
  logic        clk_ts = 0;
  logic        pclk = 0;
  logic        clk_shift = 0;
  logic        core_rst_n = 1;
  logic        ts_rst_n = 1;
  logic        presetn = 1;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  dcr_bank dut (.*);

  // CLOCKS
  // The periods share a factor of 4 ps with the shift clock, so offsets of 1 to 3 ps keep every edge apart.
  localparam int CORE_OFFSET = 1;
  localparam int TS_OFFSET = 2;

  always #(SHIFT_PERIOD / 2) clk_shift = ~clk_shift;

  initial begin
    #(CORE_OFFSET);
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(TS_OFFSET);
    forever #(TS_PERIOD / 2) clk_ts = ~clk_ts;
  end

  initial begin
    #3;
    forever #(SHIFT_PERIOD / 2) pclk = ~pclk;
  end

  // OBSERVED NODES
  // Tree roots are the output pins of the controllers' pulse gates and of the APB gate, and the clock switches'
  // outputs are watched for pulses cut at a switch.
  localparam int CORE_ROOT = 0;
  localparam int TS_ROOT = 1;
  localparam int APB_ROOT = 2;
  localparam int CORE_SWITCH = 3;
  localparam int TS_SWITCH = 4;
  localparam int NODES = 5;

  wire [NODES-1:0] node;
  assign node[CORE_ROOT] = dut.\u_occ_core.u_pulse_gate.u_icg .GCLK;
  assign node[TS_ROOT] = dut.\u_occ_ts.u_pulse_gate.u_icg .GCLK;
  assign node[APB_ROOT] = dut.\u_pclk_mux.u_gate.u_icg .GCLK;
  assign node[CORE_SWITCH] = dut.\u_occ_core.u_mux.u_merge .Y;
  assign node[TS_SWITCH] = dut.\u_occ_ts.u_mux.u_merge .Y;

  string node_name [NODES] = '{"core root", "ts root", "APB root", "core switch", "ts switch"};

  longint rise_time [NODES][MAX_PULSES];
  longint fall_time [NODES][MAX_PULSES];
  int     pulses [NODES];
  bit     in_test;

  for (genvar index = 0; index < NODES; index++) begin : g_watch
    always @(posedge node[index]) begin
      if (in_test && pulses[index] < MAX_PULSES) begin
        rise_time[index][pulses[index]] = $time;
        fall_time[index][pulses[index]] = -1;
      end
    end

    always @(negedge node[index]) begin
      if (in_test && pulses[index] < MAX_PULSES && rise_time[index][pulses[index]] > 0) begin
        fall_time[index][pulses[index]] = $time;
        pulses[index]++;
      end
    end
  end

  // SHIFT EDGES
  longint edge_time [MAX_EDGES];
  bit     edge_shift [MAX_EDGES];  // test_mode and scan_en as sampled at the edge
  int     edges;

  always @(posedge clk_shift) begin
    if (in_test && edges < MAX_EDGES) begin
      edge_time[edges] = $time;
      edge_shift[edges] = test_mode & scan_en;
      edges++;
    end
  end

  // STIMULUS
  int capture_cycles [3] = '{5, 6, 8};

  initial begin
    in_test = 0;
    edges = 0;
    foreach (pulses[index]) begin
      pulses[index] = 0;
    end

    // Functional mode presets the switches and the sequencer.
    repeat (20) @(posedge clk_shift);

    // Test entry, with test_mode and scan_en rising together while clk_shift and pclk are low.
    @(negedge clk_shift);
    #1000;
    in_test = 1;
    test_mode = 1;
    scan_en = 1;
    repeat (12) shift_cycle();

    // Each capture holds scan_en low for five or more edges, then shifts until the block ends.
    for (int capture = 0; capture < CAPTURES; capture++) begin
      @(posedge clk_shift);
      #4000;
      scan_en = 0;
      repeat (capture_cycles[capture % 3]) @(posedge clk_shift);
      #4000;
      scan_en = 1;
      repeat (BLOCK_CYCLES - capture_cycles[capture % 3] - 1) shift_cycle();
    end
    repeat (3) @(posedge clk_shift);
    check();
    $finish;
  end

  task automatic shift_cycle();
    @(posedge clk_shift);
    #4000;
    scan_in = 16'($urandom);
  endtask

  // CHECKS
  int failures;

  task automatic fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("%s", message);
    end
  endtask

  function automatic int pulses_between(int index, longint from, longint to);
    int count;
    count = 0;
    for (int pulse = 0; pulse < pulses[index]; pulse++) begin
      count += (rise_time[index][pulse] >= from && rise_time[index][pulse] < to) ? 1 : 0;
    end
    return count;
  endfunction

  function automatic int first_pulse(int index, longint from);
    for (int pulse = 0; pulse < pulses[index]; pulse++) begin
      if (rise_time[index][pulse] >= from) begin
        return pulse;
      end
    end
    return -1;
  endfunction

  longint core_first_min = longint'(1) << 40;
  longint core_first_max = 0;
  longint ts_first_min = longint'(1) << 40;
  longint ts_first_max = 0;

  // Two full PLL pulses one period apart inside the bounds that the clocking document gives from C1.
  task automatic check_pll_pulses(int capture, int index, longint start, longint window_end, int period, int first_min,
                                  int first_max, int pair_end);
    int first;
    longint first_rise;
    longint second_rise;
    int count;
    count = pulses_between(index, start, window_end);
    first = first_pulse(index, start);
    if (count != 2) begin
      fail($sformatf("capture %0d: %s gave %0d pulses", capture, node_name[index], count));
      return;
    end
    first_rise = rise_time[index][first] - start;
    second_rise = rise_time[index][first + 1] - start;
    for (int pulse = first; pulse < first + 2; pulse++) begin
      if (fall_time[index][pulse] - rise_time[index][pulse] != period / 2) begin
        fail($sformatf("capture %0d: %s pulse at C1 + %0d ps is %0d ps high", capture, node_name[index],
                       rise_time[index][pulse] - start, fall_time[index][pulse] - rise_time[index][pulse]));
      end
    end
    if (second_rise - first_rise != period) begin
      fail($sformatf("capture %0d: %s pulses %0d ps apart", capture, node_name[index], second_rise - first_rise));
    end
    if (first_rise < first_min || first_rise > first_max || fall_time[index][first + 1] - start > pair_end) begin
      fail($sformatf("capture %0d: %s pulses at C1 + %0d and %0d ps, outside the window", capture,
                     node_name[index], first_rise, second_rise));
    end
    if (index == CORE_ROOT) begin
      core_first_min = first_rise < core_first_min ? first_rise : core_first_min;
      core_first_max = first_rise > core_first_max ? first_rise : core_first_max;
    end else begin
      ts_first_min = first_rise < ts_first_min ? first_rise : ts_first_min;
      ts_first_max = first_rise > ts_first_max ? first_rise : ts_first_max;
    end
  endtask

  task automatic check();
    int     captures;
    int     shift_edges;
    int     since_rise;
    bit     core_bins [PHASE_BINS];
    bit     ts_bins [PHASE_BINS];
    int     core_covered;
    int     ts_covered;
    longint window_start [CAPTURES];
    longint window_end [CAPTURES];
    bit     accounted;
    bit     shifts [MAX_EDGES];  // edges from R6 on, which must shift every tree
    failures = 0;
    captures = 0;
    shift_edges = 0;
    since_rise = 0;

    foreach (pulses[index]) begin
      if (pulses[index] >= MAX_PULSES) begin
        fail($sformatf("the %s gave more than %0d pulses", node_name[index], MAX_PULSES));
      end
    end
    if (edges >= MAX_EDGES) begin
      fail($sformatf("more than %0d clk_shift edges", MAX_EDGES));
    end

    // CAPTURE WINDOWS
    // A window runs from C1 to R6, the first edge that shifts again.
    for (int index = 0; index < edges; index++) begin
      if (index > 0 && !edge_shift[index] && edge_shift[index - 1] && captures < CAPTURES) begin
        window_start[captures] = edge_time[index];
        window_end[captures] = -1;
        captures++;
      end
      if (index > 0 && edge_shift[index] && !edge_shift[index - 1] && captures > 0 && index + 5 < edges) begin
        window_end[captures - 1] = edge_time[index + 5];
      end
    end
    if (captures != CAPTURES) begin
      fail($sformatf("%0d captures seen, %0d run", captures, CAPTURES));
      captures = captures < CAPTURES ? captures : CAPTURES;
    end

    // EVERY CAPTURE
    foreach (core_bins[bin]) begin
      core_bins[bin] = 0;
      ts_bins[bin] = 0;
    end
    for (int capture = 0; capture < captures; capture++) begin
      longint start;
      start = window_start[capture];
      core_bins[((start - CORE_OFFSET) % CORE_PERIOD) * PHASE_BINS / CORE_PERIOD] = 1;
      ts_bins[((start - TS_OFFSET) % TS_PERIOD) * PHASE_BINS / TS_PERIOD] = 1;
      if (window_end[capture] < 0) begin
        fail($sformatf("capture %0d: shift does not resume", capture));
        continue;
      end
      check_pll_pulses(capture, CORE_ROOT, start, window_end[capture], CORE_PERIOD, 8500, 10900, 12600);
      check_pll_pulses(capture, TS_ROOT, start, window_end[capture], TS_PERIOD, 19800, 23000, 25500);
      if (pulses_between(APB_ROOT, start, window_end[capture]) != 2 ||
          pulses_between(APB_ROOT, start + 3 * SHIFT_PERIOD, start + 3 * SHIFT_PERIOD + 1) != 1 ||
          pulses_between(APB_ROOT, start + 4 * SHIFT_PERIOD, start + 4 * SHIFT_PERIOD + 1) != 1) begin
        fail($sformatf("capture %0d: the APB root does not pulse exactly at C4 and C5", capture));
      end
    end

    // SHIFT PULSES
    // From R6 on, every clk_shift edge reaches all three roots as a whole pulse. No other pulse may appear.
    for (int index = 0; index < edges; index++) begin
      since_rise = edge_shift[index] ? since_rise + 1 : 0;
      shifts[index] = since_rise >= 6;
      if (shifts[index]) begin
        shift_edges++;
        for (int root = CORE_ROOT; root <= APB_ROOT; root++) begin
          int pulse;
          pulse = first_pulse(root, edge_time[index]);
          if (pulse < 0 || rise_time[root][pulse] != edge_time[index] ||
              fall_time[root][pulse] - rise_time[root][pulse] != SHIFT_PERIOD / 2) begin
            fail($sformatf("shift edge at %0d ps: no whole pulse at the %s", edge_time[index], node_name[root]));
          end
        end
      end
    end
    for (int root = CORE_ROOT; root <= APB_ROOT; root++) begin
      for (int pulse = 0; pulse < pulses[root]; pulse++) begin
        accounted = 0;
        for (int capture = 0; capture < captures; capture++) begin
          accounted |= rise_time[root][pulse] >= window_start[capture] && rise_time[root][pulse] < window_end[capture];
        end
        for (int index = 0; index < edges; index++) begin
          accounted |= shifts[index] && rise_time[root][pulse] == edge_time[index];
        end
        if (!accounted) begin
          fail($sformatf("stray pulse at the %s at %0d ps", node_name[root], rise_time[root][pulse]));
        end
      end
    end

    // SWITCH OUTPUTS
    // A pulse cut at a switch shows as a short high or low time at the switch output.
    check_switch(CORE_SWITCH, CORE_PERIOD);
    check_switch(TS_SWITCH, TS_PERIOD);

    // PHASES
    core_covered = 0;
    ts_covered = 0;
    foreach (core_bins[bin]) begin
      core_covered += core_bins[bin];
      ts_covered += ts_bins[bin];
    end
    if (core_covered < PHASE_BINS || ts_covered < PHASE_BINS) begin
      fail($sformatf("C1 fell in %0d eighths of the clk_core period and %0d of the clk_ts period", core_covered,
                     ts_covered));
    end

    $display("FIGURE captures %0d", captures);
    $display("FIGURE shift_edges_checked %0d", shift_edges);
    if (core_first_min <= core_first_max) begin
      $display("FIGURE core_first_pulse_after_C1_ps %0d to %0d", core_first_min, core_first_max);
    end
    if (ts_first_min <= ts_first_max) begin
      $display("FIGURE ts_first_pulse_after_C1_ps %0d to %0d", ts_first_min, ts_first_max);
    end
    $display("FIGURE core_phase_eighths_covered %0d", core_covered);
    $display("FIGURE ts_phase_eighths_covered %0d", ts_covered);
    if (failures) begin
      $display("FAIL %0d capture sequence errors", failures);
    end else begin
      $display("PASS %0d captures: two whole pulses at each PLL root, two at the APB root, none cut", captures);
    end
  endtask

  task automatic check_switch(int index, int period);
    for (int pulse = 0; pulse < pulses[index]; pulse++) begin
      longint high;
      high = fall_time[index][pulse] - rise_time[index][pulse];
      if (high != period / 2 && high != SHIFT_PERIOD / 2) begin
        fail($sformatf("%s high for %0d ps at %0d ps", node_name[index], high, rise_time[index][pulse]));
      end
      if (pulse > 0 && rise_time[index][pulse] - fall_time[index][pulse - 1] < period / 2) begin
        fail($sformatf("%s low for %0d ps at %0d ps", node_name[index], rise_time[index][pulse] -
                       fall_time[index][pulse - 1], fall_time[index][pulse - 1]));
      end
    end
  endtask

endmodule
