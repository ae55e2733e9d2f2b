`timescale 1ns/1ps

module occ_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime SHIFT_PERIOD = 10.0;
  localparam realtime PCLK_PERIOD = 10.0;
  localparam realtime CORE_FIRST = 0.588;
  localparam realtime SHIFT_FIRST = 5.0;
  localparam realtime PCLK_FIRST = 8.3;
  localparam realtime TOLERANCE = 0.0005;

  localparam int CORE_ROOT = 0;
  localparam int TS_ROOT = 1;
  localparam int PCLK_ROOT = 2;
  localparam int CORE_MUX = 3;
  localparam int TS_MUX = 4;
  localparam int TREES = 5;
  localparam int KEPT_RISES = 128;

  localparam int SOURCE_NONE = 0;
  localparam int SOURCE_OWN = 1;             // the PLL clock, or pclk for the pclk tree
  localparam int SOURCE_SHIFT = 2;

  localparam int MODE_FUNC = 0;
  localparam int MODE_SHIFT = 1;
  localparam int MODE_CAPTURE = 2;

  logic clk_core = 1'b0;
  logic clk_ts = 1'b0;
  logic clk_shift = 1'b0;
  logic pclk = 1'b0;

  initial begin
    #(CORE_FIRST);
    forever begin
      clk_core = ~clk_core;
      #(CORE_PERIOD / 2);
    end
  end

  // The ts period can be raised towards the longest PLL period that the
  // capture sequence allows. Its edges start 1 ps late, so that none meets a
  // core or clk_shift edge.
  realtime ts_period = 1.608;
  realtime ts_first;

  initial begin
    int period_ps;
    if ($value$plusargs("ts_period_ps=%d", period_ps)) begin
      ts_period = period_ps / 1000.0;
    end
    ts_first = ts_period / 2 + 0.001;
    #(ts_first);
    forever begin
      clk_ts = ~clk_ts;
      #(ts_period / 2);
    end
  end

  initial begin
    #(SHIFT_FIRST);
    forever begin
      clk_shift = ~clk_shift;
      #(SHIFT_PERIOD / 2);
    end
  end

  initial begin
    #(PCLK_FIRST);
    forever begin
      pclk = ~pclk;
      #(PCLK_PERIOD / 2);
    end
  end

  // DESIGN
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_select;
  logic ts_select;
  logic pclk_pulse;
  logic shift_enable;
  logic core_root;
  logic ts_root;
  logic pclk_root;
  logic core_early_reset;
  logic core_reset;

  dcr_test_seq u_test_seq (
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_select  (core_select),
    .ts_select    (ts_select),
    .pclk_pulse   (pclk_pulse),
    .shift_enable (shift_enable)
  );

  dcr_occ u_occ_core (
    .clk_pll      (clk_core),
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .select_pll   (core_select),
    .shift_enable (shift_enable),
    .clk_root     (core_root)
  );

  dcr_occ u_occ_ts (
    .clk_pll      (clk_ts),
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .select_pll   (ts_select),
    .shift_enable (shift_enable),
    .clk_root     (ts_root)
  );

  dcr_pclk_mux u_pclk_mux (
    .pclk          (pclk),
    .clk_shift     (clk_shift),
    .test_mode     (test_mode),
    .capture_pulse (pclk_pulse),
    .shift_enable  (shift_enable),
    .clk_root      (pclk_root)
  );

  dcr_reset_sync u_core_reset (
    .clk         (core_root),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .early_reset (core_early_reset),
    .reset       (core_reset)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  function automatic string tree_name(input int tree);
    case (tree)
      CORE_ROOT: return "core root";
      TS_ROOT:   return "ts root";
      PCLK_ROOT: return "pclk root";
      CORE_MUX:  return "core mux";
      default:   return "ts mux";
    endcase
  endfunction

  // EDGE SOURCES
  // Every clock runs on a fixed grid and the cells have no delay, so each
  // edge of a tree is matched to its source by its time alone.
  function automatic bit on_grid(input realtime t, input realtime first, input realtime period);
    real cycles;
    real offset;
    cycles = (t - first) / period;
    offset = cycles - $floor(cycles + 0.5);
    return (cycles > -0.5) && (offset < 1.0e-4) && (offset > -1.0e-4);
  endfunction

  function automatic int source_of(input int tree, input realtime t);
    if (on_grid(t, SHIFT_FIRST, SHIFT_PERIOD)) begin
      return SOURCE_SHIFT;
    end
    if ((tree == CORE_ROOT || tree == CORE_MUX) && on_grid(t, CORE_FIRST, CORE_PERIOD)) begin
      return SOURCE_OWN;
    end
    if ((tree == TS_ROOT || tree == TS_MUX) && on_grid(t, ts_first, ts_period)) begin
      return SOURCE_OWN;
    end
    if (tree == PCLK_ROOT && on_grid(t, PCLK_FIRST, PCLK_PERIOD)) begin
      return SOURCE_OWN;
    end
    return SOURCE_NONE;
  endfunction

  function automatic realtime own_half(input int tree);
    case (tree)
      CORE_ROOT, CORE_MUX: return CORE_PERIOD / 2;
      TS_ROOT, TS_MUX:     return ts_period / 2;
      default:             return PCLK_PERIOD / 2;
    endcase
  endfunction

  function automatic realtime high_time(input int tree, input int source);
    if (source == SOURCE_SHIFT) begin
      return SHIFT_PERIOD / 2;
    end
    return own_half(tree);
  endfunction

  // TREE MONITORS
  int mode = MODE_FUNC;
  bit checking = 1'b1;
  realtime last_rise [TREES];
  realtime last_fall [TREES];
  int last_source [TREES];
  int rise_count [TREES];
  realtime rise_time [TREES][KEPT_RISES];
  int rise_source [TREES][KEPT_RISES];

  initial begin
    for (int tree = 0; tree < TREES; tree++) begin
      last_rise[tree] = -100.0;
      last_fall[tree] = -100.0;
      last_source[tree] = SOURCE_NONE;
      rise_count[tree] = 0;
    end
  end

  function automatic int expected_source(input int tree);
    if (tree == CORE_MUX || tree == TS_MUX) begin
      return -1;
    end
    if (mode == MODE_FUNC) begin
      return SOURCE_OWN;
    end
    if (tree == PCLK_ROOT || mode == MODE_SHIFT) begin
      return SOURCE_SHIFT;
    end
    return SOURCE_OWN;
  endfunction

  task automatic note_rise(input int tree);
    realtime now;
    int source;
    int expected;
    now = $realtime;
    source = source_of(tree, now);
    expected = expected_source(tree);
    if (checking) begin
      if (source == SOURCE_NONE) begin
        fail($sformatf("%s rose on no source edge", tree_name(tree)));
      end else if (expected >= 0 && source != expected) begin
        fail($sformatf("%s rose on an edge of the wrong source", tree_name(tree)));
      end
      if (now - last_fall[tree] < own_half(tree) - TOLERANCE) begin
        fail($sformatf("%s low for only %0.3f ns", tree_name(tree), now - last_fall[tree]));
      end
    end
    last_rise[tree] = now;
    last_source[tree] = source;
    if (rise_count[tree] < KEPT_RISES) begin
      rise_time[tree][rise_count[tree]] = now;
      rise_source[tree][rise_count[tree]] = source;
    end
    rise_count[tree]++;
  endtask

  task automatic note_fall(input int tree);
    realtime high;
    high = $realtime - last_rise[tree];
    if (checking && last_source[tree] != SOURCE_NONE) begin
      if (high < high_time(tree, last_source[tree]) - TOLERANCE || high > high_time(tree, last_source[tree]) + TOLERANCE) begin
        fail($sformatf("%s high for %0.3f ns", tree_name(tree), high));
      end
    end
    last_fall[tree] = $realtime;
  endtask

  always @(posedge core_root) note_rise(CORE_ROOT);
  always @(negedge core_root) note_fall(CORE_ROOT);
  always @(posedge ts_root) note_rise(TS_ROOT);
  always @(negedge ts_root) note_fall(TS_ROOT);
  always @(posedge pclk_root) note_rise(PCLK_ROOT);
  always @(negedge pclk_root) note_fall(PCLK_ROOT);
  always @(posedge u_occ_core.mux_clk) note_rise(CORE_MUX);
  always @(negedge u_occ_core.mux_clk) note_fall(CORE_MUX);
  always @(posedge u_occ_ts.mux_clk) note_rise(TS_MUX);
  always @(negedge u_occ_ts.mux_clk) note_fall(TS_MUX);

  task automatic start_window(input int next_mode);
    mode = next_mode;
    for (int tree = 0; tree < TREES; tree++) begin
      rise_count[tree] = 0;
    end
  endtask

  // WINDOW CHECKS
  task automatic check_func_window(input realtime length);
    int least;
    for (int tree = CORE_ROOT; tree <= PCLK_ROOT; tree++) begin
      least = $rtoi(length / (2.0 * own_half(tree))) - 1;
      if (rise_count[tree] < least || rise_count[tree] > KEPT_RISES) begin
        fail($sformatf("%s gave %0d edges in %0.1f ns of func", tree_name(tree), rise_count[tree], length));
      end
      for (int i = 1; i < rise_count[tree] && i < KEPT_RISES; i++) begin
        if (rise_time[tree][i] - rise_time[tree][i - 1] > 2.0 * own_half(tree) + TOLERANCE) begin
          fail($sformatf("%s missed an edge before %0.3f ns", tree_name(tree), rise_time[tree][i]));
        end
      end
    end
  endtask

  task automatic check_shift_window(input realtime first_edge, input int edges);
    realtime expected;
    for (int tree = CORE_ROOT; tree <= PCLK_ROOT; tree++) begin
      if (rise_count[tree] != edges - 5) begin
        fail($sformatf("%s gave %0d shift edges, expected %0d", tree_name(tree), rise_count[tree], edges - 5));
      end
      for (int i = 0; i < rise_count[tree] && i < KEPT_RISES; i++) begin
        expected = first_edge + (i + 5) * SHIFT_PERIOD;
        if (rise_time[tree][i] < expected - TOLERANCE || rise_time[tree][i] > expected + TOLERANCE) begin
          fail($sformatf("%s shift edge %0d at %0.3f ns, expected %0.3f ns", tree_name(tree), i, rise_time[tree][i], expected));
        end
      end
    end
  endtask

  task automatic check_capture_window(input realtime first_edge);
    realtime period;
    realtime expected;
    for (int tree = CORE_ROOT; tree <= TS_ROOT; tree++) begin
      period = 2.0 * own_half(tree);
      if (rise_count[tree] != 2) begin
        fail($sformatf("%s gave %0d capture pulses", tree_name(tree), rise_count[tree]));
      end else if (rise_time[tree][1] - rise_time[tree][0] > period + TOLERANCE) begin
        fail($sformatf("%s capture pulses %0.3f ns apart", tree_name(tree), rise_time[tree][1] - rise_time[tree][0]));
      end
    end
    if (rise_count[PCLK_ROOT] != 2) begin
      fail($sformatf("pclk root gave %0d capture pulses", rise_count[PCLK_ROOT]));
    end else begin
      for (int i = 0; i < 2; i++) begin
        expected = first_edge + (i + 3) * SHIFT_PERIOD;
        if (rise_time[PCLK_ROOT][i] < expected - TOLERANCE || rise_time[PCLK_ROOT][i] > expected + TOLERANCE) begin
          fail($sformatf("pclk capture pulse %0d at %0.3f ns, expected %0.3f ns", i, rise_time[PCLK_ROOT][i], expected));
        end
      end
    end
    if (rise_count[CORE_ROOT] == 2 && rise_count[TS_ROOT] == 2) begin
      if (rise_time[CORE_ROOT][1] + CORE_PERIOD / 2 > rise_time[TS_ROOT][0]) begin
        fail("core capture pulses overlap the ts pulses");
      end
      if (rise_time[TS_ROOT][1] + ts_period / 2 > first_edge + 3 * SHIFT_PERIOD) begin
        fail("ts capture pulses overlap the pclk pulses");
      end
    end
  endtask

  // PHASES SEEN
  // The core grant rises half a clk_shift period after C1; its phase against
  // each PLL clock decides where both switches land.
  int captures = 0;
  bit [146:0] core_phases_seen = '0;
  bit [511:0] ts_phases_seen = '0;

  task automatic note_phase(input realtime first_edge);
    realtime grant;
    int core_slot;
    int ts_slot;
    grant = first_edge + SHIFT_PERIOD / 2;
    core_slot = $rtoi((grant - CORE_FIRST - CORE_PERIOD * $floor((grant - CORE_FIRST) / CORE_PERIOD)) / 0.008);
    ts_slot = $rtoi((grant - ts_first - ts_period * $floor((grant - ts_first) / ts_period)) / 0.008);
    core_phases_seen[core_slot] = 1'b1;
    ts_phases_seen[ts_slot] = 1'b1;
    captures++;
  endtask

  // SEQUENCE
  // scan_en and test_mode change 2 ns after a rising clk_shift edge, as from a
  // tester port timed on clk_shift.
  task automatic after_shift_edges(input int count);
    repeat (count) @(posedge clk_shift);
    #2.0;
  endtask

  task automatic shift_phase(input int edges);
    realtime first_edge;
    first_edge = $realtime + SHIFT_PERIOD - 2.0;
    start_window(MODE_SHIFT);
    after_shift_edges(edges);
    check_shift_window(first_edge, edges);
  endtask

  task automatic capture_phase(input int edges);
    realtime first_edge;
    scan_en = 1'b0;
    first_edge = $realtime + SHIFT_PERIOD - 2.0;
    start_window(MODE_CAPTURE);
    note_phase(first_edge);
    after_shift_edges(edges);
    check_capture_window(first_edge);
    $display("capture at %0.3f ns: core %0.3f %0.3f, ts %0.3f %0.3f, pclk %0.3f %0.3f", first_edge,
             rise_time[CORE_ROOT][0], rise_time[CORE_ROOT][1], rise_time[TS_ROOT][0], rise_time[TS_ROOT][1],
             rise_time[PCLK_ROOT][0], rise_time[PCLK_ROOT][1]);
    scan_en = 1'b1;
  endtask

  task automatic check_reset(input int edge_number, input bit early, input bit late);
    if (core_early_reset !== early || core_reset !== late) begin
      fail($sformatf("core reset %b%b after edge %0d, expected %b%b", core_early_reset, core_reset, edge_number, early, late));
    end
  endtask

  task automatic reset_pulse;
    @(posedge core_root);
    #0.2;
    core_rst_n = 1'b0;
    #0.01;
    check_reset(0, 1'b1, 1'b0);
    @(posedge core_root);
    #0.1;
    check_reset(1, 1'b1, 1'b0);
    @(posedge core_root);
    #0.1;
    check_reset(2, 1'b1, 1'b1);
    repeat (6) @(posedge core_root);
    #0.2;
    core_rst_n = 1'b1;
    for (int edge_number = 1; edge_number <= 5; edge_number++) begin
      @(posedge core_root);
      #0.1;
      check_reset(edge_number, edge_number < 2, edge_number < 4);
    end
  endtask

  int patterns = 12;
  realtime entry_edge;

  initial begin
    void'($value$plusargs("patterns=%d", patterns));

    // functional mode and resets
    #20.0;
    core_rst_n = 1'b1;
    start_window(MODE_FUNC);
    #100.0;
    check_func_window(100.0);
    reset_pulse();

    // test entry straight into shift, while clk_shift and pclk are low
    @(negedge clk_shift);
    #4.0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    entry_edge = $realtime + 1.0;
    start_window(MODE_SHIFT);
    after_shift_edges(9);
    check_shift_window(entry_edge, 9);

    // patterns, with core_rst_n low over one of them
    for (int pattern = 0; pattern < patterns; pattern++) begin
      capture_phase(5 + pattern % 3);
      core_rst_n = (pattern != 1);
      shift_phase(6 + (pattern * 5) % 11);
      if (core_early_reset !== 1'b0 || core_reset !== 1'b0) begin
        fail("core reset follows core_rst_n in test mode");
      end
      core_rst_n = 1'b1;
    end

    // test exit, then a reset as the return to func requires
    checking = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    start_window(MODE_FUNC);
    #20.0;
    checking = 1'b1;
    reset_pulse();
    start_window(MODE_FUNC);
    #100.0;
    check_func_window(100.0);

    $display("captures %0d, ts period %0.3f ns, core grant phases %0d of 147, ts grant phases %0d of %0d", captures, ts_period,
             $countones(core_phases_seen), $countones(ts_phases_seen), $rtoi(ts_period / 0.008 + 0.5));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
