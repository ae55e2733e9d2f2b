`timescale 1ns/1ps

module ram_tb;

  // CLOCKS
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime TS_PERIOD = 1.608;

  logic clk_core = 1'b0;
  logic clk_ts = 1'b0;

  initial begin
    #(CORE_PERIOD / 2);
    forever begin
      clk_core = ~clk_core;
      #(CORE_PERIOD / 2);
    end
  end

  initial begin
    #(TS_PERIOD / 2 + 0.001);
    forever begin
      clk_ts = ~clk_ts;
      #(TS_PERIOD / 2);
    end
  end

  // MACRO ON ONE CLOCK
  logic        one_wen = 1'b0;
  logic [6:0]  one_waddr = '0;
  logic [63:0] one_wdata = '0;
  logic [63:0] one_wmask = '0;
  logic        one_ren = 1'b0;
  logic [6:0]  one_raddr = '0;
  logic [63:0] one_rdata;

  fakeregfile_128x64 u_one_clock (
    .wclk      (clk_core),
    .wen_in    (one_wen),
    .waddr_in  (one_waddr),
    .wdata_in  (one_wdata),
    .wmask_in  (one_wmask),
    .rclk      (clk_core),
    .ren_in    (one_ren),
    .raddr_in  (one_raddr),
    .rdata_out (one_rdata)
  );

  // WRAPPER ON ONE CLOCK
  logic        same_wen = 1'b0;
  logic [6:0]  same_waddr = '0;
  logic [63:0] same_wdata = '0;
  logic        same_ren = 1'b0;
  logic [6:0]  same_raddr = '0;
  logic [63:0] same_rdata;
  logic        same_dropped;

  dcr_ram_2p #(
    .SAME_CLOCK (1)
  ) u_same_clock (
    .wclk         (clk_core),
    .wen          (same_wen),
    .waddr        (same_waddr),
    .wdata        (same_wdata),
    .wmask        ('1),
    .rclk         (clk_core),
    .ren          (same_ren),
    .raddr        (same_raddr),
    .rdata        (same_rdata),
    .read_dropped (same_dropped)
  );

  // WRAPPER ACROSS CLOCKS
  logic        cross_wen = 1'b0;
  logic [6:0]  cross_waddr = '0;
  logic [63:0] cross_wdata = '0;
  logic        cross_ren = 1'b0;
  logic [6:0]  cross_raddr = '0;
  logic [63:0] cross_rdata;
  logic        cross_dropped;

  dcr_ram_2p #(
    .SAME_CLOCK (0)
  ) u_two_clocks (
    .wclk         (clk_core),
    .wen          (cross_wen),
    .waddr        (cross_waddr),
    .wdata        (cross_wdata),
    .wmask        ('1),
    .rclk         (clk_ts),
    .ren          (cross_ren),
    .raddr        (cross_raddr),
    .rdata        (cross_rdata),
    .read_dropped (cross_dropped)
  );

  // CHECKS
  int errors = 0;

  task automatic expect_data(input string what, input logic [63:0] seen, input logic [63:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("ERROR at %0.3f ns: %s read %h, expected %h", $realtime, what, seen, expected);
    end
  endtask

  task automatic expect_lost(input string what, input logic [63:0] seen, input logic [63:0] old_data, input logic [63:0] new_data);
    if (seen === old_data || seen === new_data) begin
      errors++;
      $display("ERROR at %0.3f ns: %s read %h, a clean value after a collision", $realtime, what, seen);
    end else begin
      $display("%s read %h after the collision", what, seen);
    end
  endtask

  // ONE CLOCK ACCESSES
  // Inputs change on the falling edge, and each task returns on the falling
  // edge after the rising edge that used them.
  task automatic one_clock_cycle(input logic wen, input logic [6:0] waddr, input logic [63:0] wdata,
                                 input logic [63:0] wmask, input logic ren, input logic [6:0] raddr);
    one_wen = wen;
    one_waddr = waddr;
    one_wdata = wdata;
    one_wmask = wmask;
    one_ren = ren;
    one_raddr = raddr;
    @(negedge clk_core);
    one_wen = 1'b0;
    one_ren = 1'b0;
  endtask

  task automatic same_clock_cycle(input logic wen, input logic [6:0] waddr, input logic [63:0] wdata,
                                  input logic ren, input logic [6:0] raddr);
    same_wen = wen;
    same_waddr = waddr;
    same_wdata = wdata;
    same_ren = ren;
    same_raddr = raddr;
    @(negedge clk_core);
    same_wen = 1'b0;
    same_ren = 1'b0;
  endtask

  // CROSS CLOCK ACCESSES
  task automatic cross_write(input logic [6:0] row, input logic [63:0] data, output realtime at);
    cross_wen = 1'b1;
    cross_waddr = row;
    cross_wdata = data;
    @(posedge clk_core);
    at = $realtime;
    @(negedge clk_core);
    cross_wen = 1'b0;
  endtask

  task automatic cross_read(input logic [6:0] row, output realtime at);
    cross_ren = 1'b1;
    cross_raddr = row;
    @(posedge clk_ts);
    at = $realtime;
    @(negedge clk_ts);
    cross_ren = 1'b0;
  endtask

  // A read on the first ts edge after a write, less than one ts period later
  task automatic write_then_read(input logic [6:0] write_row, input logic [63:0] data, input logic [6:0] read_row);
    realtime write_at;
    realtime read_at;
    cross_wen = 1'b1;
    cross_waddr = write_row;
    cross_wdata = data;
    @(posedge clk_core);
    write_at = $realtime;
    cross_ren = 1'b1;
    cross_raddr = read_row;
    fork
      begin
        @(negedge clk_core);
        cross_wen = 1'b0;
      end
      begin
        @(posedge clk_ts);
        read_at = $realtime;
        @(negedge clk_ts);
        cross_ren = 1'b0;
      end
    join
    $display("row %0d read %0.3f ns after row %0d was written", read_row, read_at - write_at, write_row);
  endtask

  // A write on the first core edge after a read, less than one core period later
  task automatic read_then_write(input logic [6:0] read_row, input logic [6:0] write_row, input logic [63:0] data);
    realtime write_at;
    realtime read_at;
    cross_ren = 1'b1;
    cross_raddr = read_row;
    @(posedge clk_ts);
    read_at = $realtime;
    cross_wen = 1'b1;
    cross_waddr = write_row;
    cross_wdata = data;
    fork
      begin
        @(negedge clk_ts);
        cross_ren = 1'b0;
      end
      begin
        @(posedge clk_core);
        write_at = $realtime;
        @(negedge clk_core);
        cross_wen = 1'b0;
      end
    join
    $display("row %0d written %0.3f ns after row %0d was read", write_row, write_at - read_at, read_row);
  endtask

  // Waits for the falling edge of one clock after which its next rising edge
  // lies beyond one period of either clock from the given time.
  task automatic core_after_window(input realtime from);
    @(negedge clk_core);
    while ($realtime + CORE_PERIOD / 2 < from + TS_PERIOD) begin
      @(negedge clk_core);
    end
  endtask

  task automatic ts_after_window(input realtime from);
    @(negedge clk_ts);
    while ($realtime + TS_PERIOD / 2 < from + TS_PERIOD) begin
      @(negedge clk_ts);
    end
  endtask

  // CASES
  task automatic clean_one_clock;
    @(negedge clk_core);
    for (int row = 0; row < 4; row++) begin
      one_clock_cycle(1'b1, 7'(row), {32'hc0de0000 + row, 32'h0000aaaa}, '1, 1'b0, '0);
    end

    // masked write
    one_clock_cycle(1'b1, 7'd2, 64'hffff_ffff_ffff_ffff, 64'h0000_ffff_0000_00ff, 1'b0, '0);

    // read and write of other rows on one edge
    one_clock_cycle(1'b1, 7'd5, 64'h5555_0000_5555_0000, '1, 1'b1, 7'd1);
    expect_data("row 1 beside a write", one_rdata, {32'hc0de0001, 32'h0000aaaa});

    // write, then read on the next edge
    one_clock_cycle(1'b1, 7'd6, 64'h6666_0000_0000_6666, '1, 1'b0, '0);
    one_clock_cycle(1'b0, '0, '0, '0, 1'b1, 7'd6);
    expect_data("row 6 one edge after its write", one_rdata, 64'h6666_0000_0000_6666);

    one_clock_cycle(1'b0, '0, '0, '0, 1'b1, 7'd2);
    expect_data("masked row 2", one_rdata, 64'hc0de_ffff_0000_aaff);

    // read data holds without a read
    one_clock_cycle(1'b1, 7'd2, '0, '1, 1'b0, '0);
    expect_data("held read data", one_rdata, 64'hc0de_ffff_0000_aaff);
  endtask

  task automatic clean_same_clock;
    @(negedge clk_core);
    same_clock_cycle(1'b1, 7'd9, 64'haaaa_0000_0000_0009, 1'b0, '0);
    same_clock_cycle(1'b0, '0, '0, 1'b1, 7'd9);
    expect_data("wrapper row 9", same_rdata, 64'haaaa_0000_0000_0009);
    if (same_dropped !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f ns: a clean read is flagged as dropped", $realtime);
    end

    // same row on one edge: the read is dropped and flagged
    same_clock_cycle(1'b1, 7'd9, 64'hbbbb_0000_0000_0009, 1'b1, 7'd9);
    if (same_dropped !== 1'b1) begin
      errors++;
      $display("ERROR at %0.3f ns: a read of the row being written is not flagged", $realtime);
    end
    expect_data("dropped read", same_rdata, 64'haaaa_0000_0000_0009);

    same_clock_cycle(1'b0, '0, '0, 1'b1, 7'd9);
    expect_data("wrapper row 9 after the drop", same_rdata, 64'hbbbb_0000_0000_0009);
    if (same_dropped !== 1'b0) begin
      errors++;
      $display("ERROR at %0.3f ns: the drop flag stays high", $realtime);
    end
  endtask

  task automatic clean_two_clocks;
    realtime write_at;
    realtime read_at;

    // read beyond the window after a write
    @(negedge clk_core);
    cross_write(7'd20, 64'h2020_2020_2020_2020, write_at);
    ts_after_window(write_at);
    cross_read(7'd20, read_at);
    #0.1;
    expect_data("row 20 beyond the window", cross_rdata, 64'h2020_2020_2020_2020);
    $display("row 20 read %0.3f ns after its write", read_at - write_at);

    // write just beyond the window after a read
    @(negedge clk_ts);
    cross_read(7'd20, read_at);
    core_after_window(read_at);
    cross_write(7'd20, 64'h2121_2121_2121_2121, write_at);
    $display("row 20 written %0.3f ns after its read", write_at - read_at);

    // other rows inside the window
    @(negedge clk_core);
    write_then_read(7'd23, 64'h2323_2323_2323_2323, 7'd24);
    core_after_window($realtime);
    read_then_write(7'd25, 7'd26, 64'h2626_2626_2626_2626);
  endtask

  task automatic same_edge_collision;
    @(negedge clk_core);
    one_clock_cycle(1'b1, 7'd3, 64'h3333_0000_0000_0000, '1, 1'b0, '0);
    one_clock_cycle(1'b1, 7'd3, 64'h3333_ffff_ffff_ffff, '1, 1'b1, 7'd3);
    expect_lost("row 3 on its write edge", one_rdata, 64'h3333_0000_0000_0000, 64'h3333_ffff_ffff_ffff);
  endtask

  task automatic read_after_write_collision;
    realtime write_at;
    realtime read_at;
    @(negedge clk_core);
    cross_write(7'd30, 64'h3030_0000_0000_0000, write_at);
    ts_after_window(write_at);
    cross_read(7'd30, read_at);
    core_after_window(read_at);
    write_then_read(7'd30, 64'h3030_ffff_ffff_ffff, 7'd30);
    expect_lost("row 30 read inside the window", cross_rdata, 64'h3030_0000_0000_0000, 64'h3030_ffff_ffff_ffff);
  endtask

  task automatic write_after_read_collision;
    realtime write_at;
    @(negedge clk_core);
    cross_write(7'd31, 64'h3131_0000_0000_0000, write_at);
    ts_after_window(write_at);
    read_then_write(7'd31, 7'd31, 64'h3131_ffff_ffff_ffff);
    expect_lost("row 31 written inside the window", cross_rdata, 64'h3131_0000_0000_0000, 64'h3131_ffff_ffff_ffff);
  endtask

  // SEQUENCE
  string case_name = "clean";

  initial begin
    void'($value$plusargs("case=%s", case_name));
    #10.0;
    if (case_name == "clean") begin
      clean_one_clock();
      clean_same_clock();
      clean_two_clocks();
    end else if (case_name == "same_edge") begin
      same_edge_collision();
    end else if (case_name == "read_after_write") begin
      read_after_write_collision();
    end else if (case_name == "write_after_read") begin
      write_after_read_collision();
    end else begin
      errors++;
      $display("ERROR at %0.3f ns: no case %s", $realtime, case_name);
    end
    #10.0;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #10000.0;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
