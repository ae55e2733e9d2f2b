// Four-state reset of dcr_bank: no control output may be unknown once its domain's reset has acted.
`timescale 1ps / 1ps

module reset_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int TS_PERIOD = 1608;
  localparam int APB_PERIOD = 10000;
  localparam int RESET_ACTED = 3;       // edges after a reset input falls until the port registers hold reset values
  localparam int TS_RESET_CYCLES = 16;
  localparam int APB_RESET_CYCLES = 8;
  localparam int CORE_RESET_ROUNDS = 2; // NCO rounds of 256 ts cycles with the core still in reset
  localparam int CORE_INIT_CYCLES = 200;
  localparam int AFTER_ROUNDS = 2;
  localparam int APB_WAIT_LIMIT = 100;

  // PORTS
  logic        fab0_valid = 0;
  logic        fab1_valid = 0;
  logic [7:0]  fab0_flow = 0;
  logic [7:0]  fab1_flow = 0;
  logic [47:0] fab0_stamp = 0;
  logic [47:0] fab1_stamp = 0;
  logic [31:0] fab0_bytepos = 0;
  logic [31:0] fab1_bytepos = 0;
  wire         map_valid;
  wire  [7:0]  map_flow;
  wire  [15:0] map_count;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  wire  [31:0] prdata;
  wire         pready;
  wire         pslverr;
  logic        ts_sync = 0;
  logic        clk_core = 0;
  logic        clk_ts = 0;
  logic        pclk = 0;
  logic        clk_shift = 0;   // stopped: the functional mode must not need it
  logic        core_rst_n = 0;
  logic        ts_rst_n = 0;
  logic        presetn = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_in = 0;
  wire  [15:0] scan_out;

  dcr_bank dut (
    .fab0_valid   (fab0_valid),
    .fab1_valid   (fab1_valid),
    .fab0_flow    (fab0_flow),
    .fab1_flow    (fab1_flow),
    .fab0_stamp   (fab0_stamp),
    .fab1_stamp   (fab1_stamp),
    .fab0_bytepos (fab0_bytepos),
    .fab1_bytepos (fab1_bytepos),
    .map_valid    (map_valid),
    .map_flow     (map_flow),
    .map_count    (map_count),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .ts_sync      (ts_sync),
    .clk_core     (clk_core),
    .clk_ts       (clk_ts),
    .pclk         (pclk),
    .clk_shift    (clk_shift),
    .core_rst_n   (core_rst_n),
    .ts_rst_n     (ts_rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CLOCKS
  initial begin
    #1;
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #2;
    forever #(TS_PERIOD / 2) clk_ts = ~clk_ts;
  end

  initial begin
    #3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  // OUTPUT WATCH
  // Outputs are sampled on the falling edge of their clock, from the edge at which the domain's reset has acted.
  // An unknown bit makes the XOR of all bits unknown. Icarus 13's $isunknown misreads concatenations, so it is not used.
  int ts_edges = 0;
  int apb_edges = 0;
  int ts_samples = 0;
  int apb_samples = 0;
  int failures = 0;

  always @(posedge clk_ts) begin
    ts_edges++;
  end

  always @(posedge pclk) begin
    apb_edges++;
  end

  always @(negedge clk_ts) begin
    if (ts_edges >= RESET_ACTED) begin
      ts_samples++;
      if ((^{map_valid, map_flow, map_count}) === 1'bx) begin
        report_unknown($sformatf("map_valid %b map_flow %b map_count %b", map_valid, map_flow, map_count));
      end
    end
  end

  always @(negedge pclk) begin
    if (apb_edges >= RESET_ACTED) begin
      apb_samples++;
      if ((^{pready, pslverr, prdata}) === 1'bx) begin
        report_unknown($sformatf("pready %b pslverr %b prdata %h", pready, pslverr, prdata));
      end
    end
  end

  task automatic report_unknown(input string values);
    failures++;
    if (failures <= 10) begin
      $display("unknown output at %0t ps (core reset %b): %s", $time, core_rst_n, values);
    end
  endtask

  // APB
  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int waited;
    @(posedge pclk);
    #1000;
    psel = 1;
    pwrite = 0;
    paddr = address;
    @(posedge pclk);
    #1000;
    penable = 1;
    waited = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && waited < APB_WAIT_LIMIT) begin
      waited++;
      @(posedge pclk);
    end
    data = prdata;
    error = pslverr;
    #1000;
    psel = 0;
    penable = 0;
    if (waited >= APB_WAIT_LIMIT) begin
      failures++;
      $display("APB read of %h: no pready within %0d cycles (pready %b)", address, APB_WAIT_LIMIT, pready);
    end
  endtask

  // SEQUENCE
  // The core reset is held for whole NCO rounds after the ts reset ends, so the NCO runs against frequency-word
  // RAMs that were never written.
  logic [31:0] data;
  logic        error;
  int          ts_release_edge;

  initial begin
    fork
      begin
        repeat (APB_RESET_CYCLES) @(posedge pclk);
        #1000;
        presetn = 1;
      end
      begin
        repeat (TS_RESET_CYCLES) @(posedge clk_ts);
        #300;
        ts_rst_n = 1;
        ts_release_edge = ts_edges;
      end
    join
    repeat (10) @(posedge clk_ts);

    apb_read(12'h004, data, error);
    $display("FIGURE status_read_in_core_reset data %h error %b", data, error);
    if (error !== 1'b1) begin
      failures++;
      $display("a read of STATUS while the core is in reset did not end with pslverr");
    end
    repeat (CORE_RESET_ROUNDS * 256) @(posedge clk_ts);
    $display("FIGURE core_reset_after_ts_release_ts_cycles %0d", ts_edges - ts_release_edge);

    @(posedge clk_core);
    #300;
    core_rst_n = 1;
    repeat (CORE_INIT_CYCLES) @(posedge clk_core);

    apb_read(12'h000, data, error);
    $display("FIGURE id_read data %h error %b", data, error);
    if (error !== 1'b0 || data !== 32'h4443_5201) begin
      failures++;
      $display("ID reads %h with error %b", data, error);
    end
    apb_read(12'h004, data, error);
    $display("FIGURE status_read data %h error %b", data, error);
    if (error !== 1'b0 || data[0] !== 1'b1) begin
      failures++;
      $display("STATUS does not show the core ready after its initialization");
    end
    repeat (AFTER_ROUNDS * 256) @(posedge clk_ts);

    $display("FIGURE ts_samples %0d", ts_samples);
    $display("FIGURE apb_samples %0d", apb_samples);
    if (failures) begin
      $display("FAIL %0d unknown outputs or wrong answers after reset", failures);
    end else begin
      $display("PASS no unknown output in %0d ts and %0d pclk samples after reset", ts_samples, apb_samples);
    end
    $finish;
  end

endmodule
