// Core register block that answers APB requests and issues pipeline commands.
module dcr_regs (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  apb_req,
  input  logic                  apb_write,
  input  logic [11:2]           apb_addr,
  input  logic [31:0]           apb_wdata,
  output logic                  apb_ack,
  output logic [31:0]           apb_rdata,
  output logic                  apb_err,

  output logic                  core_ready,
  output logic                  core_busy,
  output logic                  init_busy,
  output logic [6:0]            init_row,

  input  logic                  tvc,
  input  logic                  epoch_ok,
  output logic [1:0]            lock_n,
  output logic [11:0]           lock_tol,
  output logic [2:0]            hold_shift,

  output logic [1:0]            cmd_valid,
  output logic [2:0]            cmd_kind,
  output logic [6:0]            cmd_row,
  output logic [39:0]           cmd_data,
  input  logic [1:0]            cmd_issue,
  input  logic [1:0]            cmd_done,
  input  logic [1:0][31:0]      cmd_rdata,

  input  logic [1:0]            count_stamp,
  input  logic [1:0]            count_window,
  input  logic [1:0]            count_idle,
  input  logic [1:0][1:0]       queue_drop,
  input  logic [1:0][127:0]     locked,
  input  logic [1:0][127:0]     holdover,
  input  logic [1:0][127:0]     active
);

  localparam logic [2:0] KIND_GAINS_WRITE = 3'd0;
  localparam logic [2:0] KIND_DELAY_WRITE = 3'd1;
  localparam logic [2:0] KIND_GAINS_READ  = 3'd2;
  localparam logic [2:0] KIND_DELAY_READ  = 3'd3;
  localparam logic [2:0] KIND_FREQ_READ   = 3'd4;
  localparam logic [2:0] KIND_ACTIVATE    = 3'd5;
  localparam logic [2:0] KIND_DEACTIVATE  = 3'd6;

  // INITIALIZATION SWEEP
  logic [7:0] init_count;

  always_ff @(posedge clk) begin
    if (rst)
      init_count <= 8'd0;
    else if (!init_count[7])
      init_count <= init_count + 8'd1;
  end

  // core_busy is a flop of its own, because it crosses to pclk.
  always_ff @(posedge clk) begin
    if (rst)
      core_busy <= 1'b1;
    else if (init_count == 8'd127)
      core_busy <= 1'b0;
  end

  assign core_ready = init_count[7];
  assign init_busy  = ~init_count[7];
  assign init_row   = init_count[6:0];

  // REQUEST CROSSING
  logic request;
  logic seen_low;

  dcr_sync2 u_sync_req (
    .clk (clk),
    .d   (apb_req),
    .q   (request)
  );

  // A request still high from before the reset belongs to an access that
  // the APB unit has already ended, so it is not taken.
  always_ff @(posedge clk) begin
    if (rst)
      seen_low <= 1'b0;
    else if (!request)
      seen_low <= 1'b1;
  end

  // ADDRESS DECODE
  // Decoded from the held address and registered with it, so that the read
  // mux and the counter clears start from one-hot core flops.
  logic       hit_status;
  logic       hit_lock_cfg;
  logic       hit_hold_cfg;
  logic       hit_counter;
  logic       hit_locked;
  logic       hit_holdover;
  logic       hit_active;
  logic       hit_nominal_lo;
  logic       hit_nominal_hi;
  logic       hit_flow_cmd;
  logic       hit_config;
  logic       hit_freq;
  logic       hit_writable;
  logic       hit_readable;
  logic       hit_error;

  assign hit_status     = apb_addr == 10'h001;
  assign hit_lock_cfg   = apb_addr == 10'h002;
  assign hit_hold_cfg   = apb_addr == 10'h003;
  assign hit_counter    = (apb_addr >= 10'h004) & (apb_addr <= 10'h00b);
  assign hit_locked     = apb_addr[11:5] == 7'h02;
  assign hit_holdover   = apb_addr[11:5] == 7'h03;
  assign hit_active     = apb_addr[11:5] == 7'h04;
  assign hit_nominal_lo = apb_addr == 10'h028;
  assign hit_nominal_hi = apb_addr == 10'h029;
  assign hit_flow_cmd   = apb_addr == 10'h02a;
  assign hit_config     = apb_addr[11:10] == 2'b01 || apb_addr[11:10] == 2'b10;
  assign hit_freq       = apb_addr[11:10] == 2'b11;

  assign hit_writable = hit_lock_cfg | hit_hold_cfg | hit_counter | hit_nominal_lo | hit_nominal_hi
                      | hit_flow_cmd | hit_config;
  assign hit_readable = hit_status | hit_lock_cfg | hit_hold_cfg | hit_counter | hit_locked
                      | hit_holdover | hit_active | hit_nominal_lo | hit_nominal_hi | hit_flow_cmd
                      | hit_config | hit_freq;
  assign hit_error    = apb_write ? ~hit_writable : ~hit_readable;

  logic [7:0] hit_flow;
  logic [2:0] hit_kind;

  always_comb begin
    hit_flow = apb_wdata[7:0];
    hit_kind = apb_wdata[8] ? KIND_ACTIVATE : KIND_DEACTIVATE;
    if (hit_config) begin
      hit_flow = {apb_addr[11], apb_addr[9:3]};
      if (apb_write)
        hit_kind = apb_addr[2] ? KIND_DELAY_WRITE : KIND_GAINS_WRITE;
      else
        hit_kind = apb_addr[2] ? KIND_DELAY_READ : KIND_GAINS_READ;
    end
    if (hit_freq) begin
      hit_flow = apb_addr[9:2];
      hit_kind = KIND_FREQ_READ;
    end
  end

  // ACCESS CAPTURE
  logic        captured;
  logic        command_busy;
  logic        capture;
  logic        access_write;
  logic [7:0]  access_flow;
  logic [2:0]  access_kind;
  logic [31:0] access_wdata;
  logic        error;
  logic        command;
  logic        is_status;
  logic        is_lock_cfg;
  logic        is_hold_cfg;
  logic        is_counter;
  logic        is_locked;
  logic        is_holdover;
  logic        is_active;
  logic        is_nominal_lo;
  logic        is_nominal_hi;
  logic        is_flow_cmd;
  logic [7:0]  index;         // one-hot paddr[4:2]

  assign capture = request & seen_low & core_ready & ~apb_ack & ~command_busy & ~captured;

  always_ff @(posedge clk) begin
    if (rst)
      captured <= 1'b0;
    else
      captured <= capture;
  end

  logic access_clk;

  dcr_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (1'b0),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write  <= apb_write;
    access_flow   <= hit_flow;
    access_kind   <= hit_kind;
    access_wdata  <= apb_wdata;
    error         <= hit_error;
    command       <= ~hit_error & (hit_config | hit_freq | (hit_flow_cmd & apb_write));
    is_status     <= hit_status;
    is_lock_cfg   <= hit_lock_cfg;
    is_hold_cfg   <= hit_hold_cfg;
    is_counter    <= hit_counter;
    is_locked     <= hit_locked;
    is_holdover   <= hit_holdover;
    is_active     <= hit_active;
    is_nominal_lo <= hit_nominal_lo;
    is_nominal_hi <= hit_nominal_hi;
    is_flow_cmd   <= hit_flow_cmd;
    index         <= 8'd1 << apb_addr[4:2];
  end

  // ACCESS TAKE
  logic take_local;
  logic take_command;

  assign take_local   = captured & ~command;
  assign take_command = captured & command;

  // GLOBAL REGISTERS
  // Rarely written, so they sit behind a clock gate that opens for a write
  // and during reset.
  logic        config_write;
  logic        config_clk;
  logic [39:0] nominal;

  assign config_write = take_local & access_write & (is_lock_cfg | is_hold_cfg | is_nominal_lo | is_nominal_hi);

  dcr_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_write | rst),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      lock_n     <= 2'd0;
      lock_tol   <= 12'd0;
      hold_shift <= 3'd0;
      nominal    <= 40'd0;
    end else begin
      if (is_lock_cfg) begin
        lock_n   <= access_wdata[1:0];
        lock_tol <= access_wdata[27:16];
      end
      if (is_hold_cfg)
        hold_shift <= access_wdata[2:0];
      if (is_nominal_lo)
        nominal[31:0] <= access_wdata;
      if (is_nominal_hi)
        nominal[39:32] <= access_wdata[7:0];
    end
  end

  // EVENT COUNTERS
  // Order: STAMPS0, STAMPS1, QUEUE_DROP0, QUEUE_DROP1, WINDOW_DROP0,
  // WINDOW_DROP1, IDLE_DROP0, IDLE_DROP1. A write in the cycle of an event
  // leaves the counter at 0.
  logic [7:0][31:0] counter;
  logic [7:0][1:0]  counter_step;

  assign counter_step[0] = {1'b0, count_stamp[0]};
  assign counter_step[1] = {1'b0, count_stamp[1]};
  assign counter_step[2] = queue_drop[0];
  assign counter_step[3] = queue_drop[1];
  assign counter_step[4] = {1'b0, count_window[0]};
  assign counter_step[5] = {1'b0, count_window[1]};
  assign counter_step[6] = {1'b0, count_idle[0]};
  assign counter_step[7] = {1'b0, count_idle[1]};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    always_ff @(posedge clk) begin
      if (rst)
        counter[i] <= 32'd0;
      else if (take_local & access_write & is_counter & index[(i + 4) % 8])
        counter[i] <= 32'd0;
      else
        counter[i] <= counter[i] + {30'd0, counter_step[i]};
    end
  end

  // FLOW BITMAPS
  logic [255:0] locked_flows;
  logic [255:0] holdover_flows;
  logic [255:0] active_flows;

  for (genvar r = 0; r < 128; r++) begin : g_bitmap
    assign locked_flows[2*r]     = locked[0][r];
    assign locked_flows[2*r+1]   = locked[1][r];
    assign holdover_flows[2*r]   = holdover[0][r];
    assign holdover_flows[2*r+1] = holdover[1][r];
    assign active_flows[2*r]     = active[0][r];
    assign active_flows[2*r+1]   = active[1][r];
  end

  // READ DATA
  logic [31:0] counter_value;
  logic [31:0] locked_value;
  logic [31:0] holdover_value;
  logic [31:0] active_value;
  logic [31:0] read_value;

  always_comb begin
    counter_value  = 32'd0;
    locked_value   = 32'd0;
    holdover_value = 32'd0;
    active_value   = 32'd0;
    for (int k = 0; k < 8; k++) begin
      counter_value  = counter_value | ({32{index[(k + 4) % 8]}} & counter[k]);
      locked_value   = locked_value | ({32{index[k]}} & locked_flows[32*k +: 32]);
      holdover_value = holdover_value | ({32{index[k]}} & holdover_flows[32*k +: 32]);
      active_value   = active_value | ({32{index[k]}} & active_flows[32*k +: 32]);
    end
  end

  assign read_value = ({32{is_status}} & {29'd0, epoch_ok, tvc, core_ready})
                    | ({32{is_lock_cfg}} & {4'd0, lock_tol, 14'd0, lock_n})
                    | ({32{is_hold_cfg}} & {29'd0, hold_shift})
                    | ({32{is_counter}} & counter_value)
                    | ({32{is_locked}} & locked_value)
                    | ({32{is_holdover}} & holdover_value)
                    | ({32{is_active}} & active_value)
                    | ({32{is_nominal_lo}} & nominal[31:0])
                    | ({32{is_nominal_hi}} & {24'd0, nominal[39:32]});

  // COMMANDS
  // Kind, row and data come from the access registers, which hold still
  // until the command has ended.
  assign cmd_kind = access_kind;
  assign cmd_row  = access_flow[7:1];
  assign cmd_data = is_flow_cmd ? nominal : {8'd0, access_wdata};

  logic command_end;

  assign command_end = command_busy & (~access_write ? cmd_done[access_flow[0]] : |(cmd_valid & cmd_issue));

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_valid    <= 2'b00;
      command_busy <= 1'b0;
    end else begin
      if (take_command)
        cmd_valid[access_flow[0]] <= 1'b1;
      else
        cmd_valid <= cmd_valid & ~cmd_issue;
      if (take_command)
        command_busy <= 1'b1;
      else if (command_end)
        command_busy <= 1'b0;
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk) begin
    if (rst)
      apb_ack <= 1'b0;
    else if (take_local | command_end)
      apb_ack <= 1'b1;
    else if (!request)
      apb_ack <= 1'b0;
  end

  logic reply_clk;

  dcr_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (take_local | command_end),
    .test_enable (1'b0),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (take_local) begin
      apb_err   <= error;
      apb_rdata <= error | access_write ? 32'd0 : read_value;
    end else begin
      apb_err   <= 1'b0;
      apb_rdata <= access_write ? 32'd0 : cmd_rdata[access_flow[0]];
    end
  end

endmodule
