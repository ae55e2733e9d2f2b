`timescale 1ns/1ps

module apb_tb;

  // CLOCKS
  // Bus inputs change 1 ns after the pclk edge and are sampled on the
  // falling edge, so that no input moves on an edge that samples it.
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime PCLK_PERIOD = 10.0;

  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  initial begin
    #0.301;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    #2.0;
    forever #(PCLK_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // RESETS
  logic core_rst_n = 1'b0;
  logic presetn = 1'b0;
  logic core_rst;
  logic apb_rst;

  dcr_reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .early_reset (),
    .reset       (core_rst)
  );

  dcr_reset_sync u_rst_p (
    .clk         (apb_clk),
    .rst_n       (presetn),
    .test_mode   (1'b0),
    .early_reset (),
    .reset       (apb_rst)
  );

  // DEVICES
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic              apb_req;
  logic              apb_write;
  logic [11:2]       apb_addr;
  logic [31:0]       apb_wdata;
  logic              apb_ack;
  logic [31:0]       apb_rdata;
  logic              apb_err;
  logic              core_busy;
  logic              core_ready;
  logic              init_busy;
  logic [6:0]        init_row;
  logic [1:0]        lock_n;
  logic [11:0]       lock_tol;
  logic [2:0]        hold_shift;
  logic [1:0]        cmd_valid;
  logic [2:0]        cmd_kind;
  logic [6:0]        cmd_row;
  logic [39:0]       cmd_data;
  logic [1:0]        cmd_done = '0;
  logic [1:0][31:0]  cmd_rdata = '0;
  logic [1:0]        count_stamp = '0;
  logic [1:0]        count_window = '0;
  logic [1:0]        count_idle = '0;
  logic [1:0][1:0]   queue_drop = '0;
  logic [1:0][127:0] locked;
  logic [1:0][127:0] holdover;
  logic [1:0][127:0] active;

  assign locked[0]   = {4{32'h1357_9bdf}};
  assign locked[1]   = {4{32'h2468_ace0}};
  assign holdover[0] = {32'hffff_0000, 32'h0000_ffff, 32'h0f0f_0f0f, 32'h00ff_00ff};
  assign holdover[1] = '0;
  assign active[0]   = '1;
  assign active[1]   = {64'd0, 64'hdead_beef_0123_4567};

  dcr_apb u_apb (
    .clk       (apb_clk),
    .rst       (apb_rst),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .apb_req   (apb_req),
    .apb_write (apb_write),
    .apb_addr  (apb_addr),
    .apb_wdata (apb_wdata),
    .apb_ack   (apb_ack),
    .apb_rdata (apb_rdata),
    .apb_err   (apb_err),
    .core_busy (core_busy)
  );

  dcr_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .apb_req      (apb_req),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_ack      (apb_ack),
    .apb_rdata    (apb_rdata),
    .apb_err      (apb_err),
    .core_ready   (core_ready),
    .core_busy    (core_busy),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .tvc          (1'b1),
    .epoch_ok     (1'b0),
    .lock_n       (lock_n),
    .lock_tol     (lock_tol),
    .hold_shift   (hold_shift),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_row      (cmd_row),
    .cmd_data     (cmd_data),
    .cmd_issue    (cmd_valid),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .count_stamp  (count_stamp),
    .count_window (count_window),
    .count_idle   (count_idle),
    .queue_drop   (queue_drop),
    .locked       (locked),
    .holdover     (holdover),
    .active       (active)
  );

  // PIPELINE STAND-IN
  // Issues every command at once and answers it three cycles later, as the
  // filter does. Read data carries the kind and row for the checks.
  int          errors = 0;
  int          issued = 0;
  int          silent = 0;
  logic        chained = 1'b0;  // next setup phase right after pready
  logic [2:0]  issued_kind;
  logic [6:0]  issued_row;
  logic [39:0] issued_data;
  logic        issued_pipe;
  logic [3:0]  done_delay [2];

  initial begin
    done_delay[0] = '0;
    done_delay[1] = '0;
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      cmd_done[p] <= done_delay[p][2];
      done_delay[p] <= {done_delay[p][2:0], cmd_valid[p] & (silent == 0)};
      if (cmd_valid[p]) begin
        issued <= issued + 1;
        issued_kind <= cmd_kind;
        issued_row <= cmd_row;
        issued_data <= cmd_data;
        issued_pipe <= p[0];
        cmd_rdata[p] <= {16'hc0de, 5'd0, cmd_kind, 1'b0, cmd_row};
      end
    end
    if (init_busy !== ~core_ready)
      fail("init_busy is not the complement of core_ready");
  end

  // APB REQUESTER
  task automatic fail(input string text);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, text);
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output logic error);
    int waits;
    if (!chained)
      @(posedge apb_clk);
    #1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge apb_clk);
    #1;
    penable = 1'b1;
    waits = 0;
    do begin
      @(negedge apb_clk);
      waits++;
      if (waits > 200) begin
        fail($sformatf("no pready for address %h", address));
        break;
      end
    end while (!pready);
    read_data = prdata;
    error = pslverr;
    @(posedge apb_clk);
    if (!chained) begin
      #1;
      psel = 1'b0;
      penable = 1'b0;
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input logic error);
    logic [31:0] read_data;
    logic        read_error;
    access(1'b0, address, 32'd0, read_data, read_error);
    if (read_error !== error || read_data !== value)
      fail($sformatf("read %h gave %h err %b, expected %h err %b", address, read_data, read_error, value, error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input logic error);
    logic [31:0] read_data;
    logic        read_error;
    access(1'b1, address, value, read_data, read_error);
    if (read_error !== error || read_data !== 32'd0)
      fail($sformatf("write %h gave data %h err %b, expected err %b", address, read_data, read_error, error));
  endtask

  task automatic expect_command(input logic [2:0] kind, input logic [6:0] row, input logic pipe, input logic [39:0] data);
    if (issued_kind !== kind || issued_row !== row || issued_pipe !== pipe || issued_data !== data)
      fail($sformatf("command kind %0d row %0d pipe %0d data %h, expected %0d %0d %0d %h",
                     issued_kind, issued_row, issued_pipe, issued_data, kind, row, pipe, data));
  endtask

  function automatic logic [31:0] bitmap_word(input logic [1:0][127:0] bits, input int k);
    for (int i = 0; i < 32; i++)
      bitmap_word[i] = bits[i % 2][16 * k + i / 2];
  endfunction

  task automatic pulse_events(input int count);
    for (int n = 0; n < count; n++) begin
      @(posedge core_clk);
      count_stamp <= 2'b10;
      count_window <= 2'b01;
      queue_drop[0] <= 2'd2;
      queue_drop[1] <= 2'd1;
      count_idle <= 2'b11;
    end
    @(posedge core_clk);
    count_stamp <= '0;
    count_window <= '0;
    queue_drop <= '0;
    count_idle <= '0;
  endtask

  // SEQUENCE
  localparam logic [31:0] ID_VALUE = 32'h4443_5201;

  logic [31:0] read_data;
  logic        read_error;

  initial begin
    #(20 * PCLK_PERIOD);
    presetn = 1'b1;

    // core in reset
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h004, 32'd0, 1'b1);
    expect_write(12'h008, 32'h1, 1'b1);
    expect_write(12'h000, 32'h1, 1'b0);

    // core ready
    core_rst_n = 1'b1;
    #(10 * CORE_PERIOD);
    expect_read(12'h004, 32'd0, 1'b1);
    wait (core_ready);
    #(3 * PCLK_PERIOD);
    expect_read(12'h004, 32'h3, 1'b0);
    expect_read(12'h007, 32'h3, 1'b0);

    // global registers
    expect_read(12'h008, 32'd0, 1'b0);
    expect_write(12'h008, 32'hffff_ffff, 1'b0);
    expect_read(12'h008, 32'h0fff_0003, 1'b0);
    if (lock_n !== 2'd3 || lock_tol !== 12'hfff)
      fail("LOCK_CFG outputs");
    expect_write(12'h00c, 32'hffff_fffd, 1'b0);
    expect_read(12'h00c, 32'h5, 1'b0);
    if (hold_shift !== 3'd5)
      fail("HOLD_CFG output");
    expect_write(12'h0a0, 32'h8765_4321, 1'b0);
    expect_write(12'h0a4, 32'hffff_ff5a, 1'b0);
    expect_read(12'h0a0, 32'h8765_4321, 1'b0);
    expect_read(12'h0a4, 32'h0000_005a, 1'b0);

    // errors
    expect_write(12'h004, 32'h1, 1'b1);
    expect_read(12'h030, 32'd0, 1'b1);
    expect_read(12'h3fc, 32'd0, 1'b1);
    expect_write(12'h040, 32'h1, 1'b1);
    expect_write(12'hc00, 32'h1, 1'b1);
    expect_read(12'h0a8, 32'd0, 1'b0);
    expect_read(12'h000, ID_VALUE, 1'b0);

    // back-to-back transfers
    chained = 1'b1;
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_read(12'h00c, 32'h5, 1'b0);
    expect_read(12'h000, ID_VALUE, 1'b0);
    expect_write(12'h030, 32'h1, 1'b1);
    expect_read(12'h0a0, 32'h8765_4321, 1'b0);
    expect_read(12'h000, ID_VALUE, 1'b0);
    chained = 1'b0;
    #1;
    psel = 1'b0;
    penable = 1'b0;

    // counters
    pulse_events(37);
    expect_read(12'h010, 32'd0, 1'b0);
    expect_read(12'h014, 32'd37, 1'b0);
    expect_read(12'h018, 32'd74, 1'b0);
    expect_read(12'h01c, 32'd37, 1'b0);
    expect_read(12'h020, 32'd37, 1'b0);
    expect_read(12'h024, 32'd0, 1'b0);
    expect_read(12'h028, 32'd37, 1'b0);
    expect_read(12'h02c, 32'd37, 1'b0);
    expect_write(12'h018, 32'hffff_ffff, 1'b0);
    expect_read(12'h018, 32'd0, 1'b0);
    expect_read(12'h01c, 32'd37, 1'b0);

    // bitmaps
    for (int k = 0; k < 8; k++) begin
      expect_read(12'h040 + 12'(4 * k), bitmap_word(locked, k), 1'b0);
      expect_read(12'h060 + 12'(4 * k), bitmap_word(holdover, k), 1'b0);
      expect_read(12'h080 + 12'(4 * k), bitmap_word(active, k), 1'b0);
    end

    // commands
    expect_write(12'h400 + 12'(8 * 5), 32'h1234_5678, 1'b0);
    expect_command(3'd0, 7'd2, 1'b1, 40'h00_1234_5678);
    expect_write(12'h404 + 12'(8 * 200), 32'h0000_ffff, 1'b0);
    expect_command(3'd1, 7'd100, 1'b0, 40'h00_0000_ffff);
    expect_read(12'h400 + 12'(8 * 254), {16'hc0de, 5'd0, 3'd2, 1'b0, 7'd127}, 1'b0);
    expect_read(12'h404 + 12'(8 * 1), {16'hc0de, 5'd0, 3'd3, 1'b0, 7'd0}, 1'b0);
    expect_read(12'hc00 + 12'(4 * 255), {16'hc0de, 5'd0, 3'd4, 1'b0, 7'd127}, 1'b0);
    expect_read(12'hc00 + 12'(4 * 128), {16'hc0de, 5'd0, 3'd4, 1'b0, 7'd64}, 1'b0);
    expect_write(12'h0a8, 32'h0000_0107, 1'b0);
    expect_command(3'd5, 7'd3, 1'b1, 40'h5a_8765_4321);
    expect_write(12'h0a8, 32'hffff_fe08, 1'b0);
    expect_command(3'd6, 7'd4, 1'b0, 40'h5a_8765_4321);
    if (issued != 8)
      fail($sformatf("%0d commands issued, expected 8", issued));

    // APB reset in mid-transfer, then an access in the first cycle after it
    for (int start = 1; start < 8; start++) begin
      fork
        begin
          access(1'b0, 12'h008, 32'd0, read_data, read_error);
          if (read_error !== 1'b0 || read_data !== 32'h0fff_0003)
            fail("access held across the APB reset");
        end
        begin
          repeat (start) @(posedge apb_clk);
          presetn <= 1'b0;
          repeat (4) @(posedge apb_clk);
          presetn <= 1'b1;
        end
      join
      expect_read(12'h008, 32'h0fff_0003, 1'b0);
    end
    expect_read(12'h000, ID_VALUE, 1'b0);

    // APB reset with an idle bus, then an access in the first cycle after it
    @(posedge apb_clk);
    presetn <= 1'b0;
    repeat (4) @(posedge apb_clk);
    presetn <= 1'b1;
    expect_read(12'h00c, 32'h5, 1'b0);
    presetn <= 1'b0;
    repeat (4) @(posedge apb_clk);
    presetn <= 1'b1;
    expect_read(12'h000, ID_VALUE, 1'b0);

    // core reset under a command that is never answered
    silent = 1;
    fork
      begin
        access(1'b0, 12'hc04, 32'd0, read_data, read_error);
        if (read_error !== 1'b1 || read_data !== 32'd0)
          fail("pending access not ended with pslverr by the core reset");
      end
      begin
        repeat (2) @(posedge apb_clk);
        core_rst_n = 1'b0;
        #(20 * CORE_PERIOD);
        core_rst_n = 1'b1;
      end
    join
    silent = 0;
    expect_read(12'h008, 32'd0, 1'b1);
    wait (core_ready);
    #(3 * PCLK_PERIOD);
    expect_read(12'h008, 32'd0, 1'b0);
    expect_read(12'h014, 32'd0, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
