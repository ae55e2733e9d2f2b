`timescale 1ns/1ps

module nco_tb;

  // CLOCK AND RESET
  localparam realtime TS_PERIOD = 1.608;

  logic ts_clk = 1'b0;
  logic ts_rst_n = 1'b0;
  logic ts_rst;

  initial begin
    #0.5;
    forever #(TS_PERIOD / 2) ts_clk = ~ts_clk;
  end

  dcr_reset_sync u_rst_ts (
    .clk         (ts_clk),
    .rst_n       (ts_rst_n),
    .test_mode   (1'b0),
    .early_reset (),
    .reset       (ts_rst)
  );

  // LOCAL COUNT
  logic [47:0] count;

  always_ff @(posedge ts_clk) begin
    if (ts_rst)
      count <= '0;
    else
      count <= count + 48'd1;
  end

  // FREQUENCY-WORD RAMS
  // Read on the edge that ends the slot, data one cycle later, as the write
  // queue's RAM gives it.
  logic [40:0]      words [256];
  logic [1:0]       fw_rd_en;
  logic [6:0]       fw_rd_row;
  logic [1:0][40:0] fw_rd_data;

  always @(posedge ts_clk) begin
    for (int p = 0; p < 2; p++)
      if (fw_rd_en[p])
        fw_rd_data[p] <= words[{fw_rd_row, p[0]}];
  end

  // DEVICE
  logic        core_ready = 1'b0;
  logic        map_valid;
  logic [7:0]  map_flow;
  logic [15:0] map_count;

  dcr_nco u_nco (
    .clk        (ts_clk),
    .rst        (ts_rst),
    .count      (count[7:0]),
    .core_ready (core_ready),
    .fw_rd_en   (fw_rd_en),
    .fw_rd_row  (fw_rd_row),
    .fw_rd_data (fw_rd_data),
    .map_valid  (map_valid),
    .map_flow   (map_flow),
    .map_count  (map_count)
  );

  // REFERENCE
  // The synchronized ready is taken from inside the NCO, so that the bench
  // need not model the synchronizer's sampling.
  int          errors = 0;
  int          sent = 0;
  logic [55:0] phase [256];
  logic [24:0] expected [4];  // {valid, flow, count} by output cycle mod 4

  always @(posedge ts_clk) begin
    logic [7:0]  flow;
    logic [55:0] next;
    logic [24:0] slot_result;

    if (ts_rst) begin
      for (int i = 0; i < 4; i++)
        expected[i] = '0;
    end else begin
      flow = count[7:0];
      slot_result = '0;
      if (count < 256) begin
        phase[flow] = '0;
      end else if (u_nco.ready && words[flow][40]) begin
        next = phase[flow] + {16'd0, words[flow][39:0]};
        slot_result = {1'b1, flow, 16'(next[55:24] - phase[flow][55:24])};
        phase[flow] = next;
      end

      if (count >= 3 && {map_valid, map_flow, map_count} !== expected[count[1:0]]) begin
        errors++;
        if (errors < 10)
          $display("BENCH FAIL count %0d: map %b %0d %0d, expected %h", count, map_valid, map_flow, map_count,
                   expected[count[1:0]]);
      end
      if (map_valid === 1'b1)
        sent++;
      expected[2'(count[1:0] + 2'd3)] = slot_result;
    end
  end

  // WORDS
  // Each word changes only at the edge that ends its own slot, after the read.
  always @(posedge ts_clk) begin
    if (!ts_rst && $urandom_range(15) == 0) begin
      words[count[7:0]] <= {1'($urandom_range(3) != 0), 8'($urandom), $urandom};
    end
  end

  // SEQUENCE
  initial begin
    for (int f = 0; f < 256; f++)
      words[f] = {1'($urandom_range(3) != 0), 8'($urandom), $urandom};
    words[1] = {1'b1, 16'hffff, 24'hffffff};
    words[2] = {1'b1, 40'd0};
    repeat (10) @(posedge ts_clk);
    ts_rst_n = 1'b1;

    repeat (600) @(posedge ts_clk);
    core_ready = 1'b1;
    repeat (2000) @(posedge ts_clk);
    core_ready = 1'b0;
    repeat (700) @(posedge ts_clk);
    core_ready = 1'b1;
    repeat (1500) @(posedge ts_clk);

    // ts reset in mid-traffic clears every phase again
    ts_rst_n = 1'b0;
    repeat (8) @(posedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (3000) @(posedge ts_clk);

    if (sent < 3000) begin
      errors++;
      $display("BENCH FAIL only %0d counts sent", sent);
    end
    if (errors == 0)
      $display("BENCH PASS %0d counts", sent);
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #100us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
