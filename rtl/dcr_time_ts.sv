// Local tick count with its Gray copy, time-valid, and the sending side of the epoch handshake.
module dcr_time_ts (
  input  logic        clk,
  input  logic        rst,
  input  logic        early_rst,

  input  logic        ts_sync,
  input  logic        epoch_ack,

  output logic [47:0] count,
  output logic [47:0] gray,
  output logic        time_valid,
  output logic        epoch_req,
  output logic [47:0] epoch_data
);

  // LOCAL COUNT
  // The count runs on when a reset starts and is cleared only while the
  // functional reset is still on and the early reset has already been
  // released, which is the last two cycles of the reset. Time-valid is then
  // low for the whole reset before the count jumps.
  logic        count_clear;
  logic [47:0] count_next;

  assign count_clear = rst & ~early_rst;
  assign count_next  = count_clear ? 48'd0 : count + 48'd1;

  // The Gray copy is taken from the next count, so that it changes on the
  // same edge as the count.
  always_ff @(posedge clk) begin
    count <= count_next;
    gray  <= count_next ^ (count_next >> 1);
  end

  // TIME VALID
  logic early_seen;  // early reset, registered

  always_ff @(posedge clk) begin
    early_seen <= early_rst;
  end

  always_ff @(posedge clk) begin
    if (rst || early_seen)
      time_valid <= 1'b0;
    else if (count[1:0] == 2'd3)
      time_valid <= 1'b1;
  end

  // EPOCH CAPTURE
  logic        sync_seen;   // ts_sync port register
  logic        epoch_held;
  logic [47:0] epoch_ts;

  always_ff @(posedge clk) begin
    sync_seen <= ts_sync;
  end

  always_ff @(posedge clk) begin
    if (rst)
      epoch_held <= 1'b0;
    else if (sync_seen)
      epoch_held <= 1'b1;
  end

  logic epoch_ts_clk;

  dcr_clock_gate u_epoch_ts_gate (
    .clk         (clk),
    .enable      (sync_seen),
    .test_enable (1'b0),
    .gated_clk   (epoch_ts_clk)
  );

  always_ff @(posedge epoch_ts_clk) begin
    epoch_ts <= count;
  end

  // EPOCH HANDSHAKE
  // A new value is sent only while the acknowledge is seen low. After a ts
  // reset this waits out an acknowledge that the core still holds.
  logic ack_seen;
  logic epoch_sent;  // a value was sent since the ts reset
  logic send;

  dcr_sync2 #(
    .WIDTH (1)
  ) u_sync_ack (
    .clk (clk),
    .d   (epoch_ack),
    .q   (ack_seen)
  );

  assign send = ~epoch_req & ~ack_seen & epoch_held & (~epoch_sent | (epoch_ts != epoch_data));

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_req  <= 1'b0;
      epoch_sent <= 1'b0;
    end else if (epoch_req) begin
      if (ack_seen)
        epoch_req <= 1'b0;
    end else if (send) begin
      epoch_req  <= 1'b1;
      epoch_sent <= 1'b1;
    end
  end

  // HELD EPOCH WORD
  logic epoch_data_clk;

  dcr_clock_gate u_epoch_data_gate (
    .clk         (clk),
    .enable      (send & ~rst),
    .test_enable (1'b0),
    .gated_clk   (epoch_data_clk)
  );

  always_ff @(posedge epoch_data_clk) begin
    epoch_data <= epoch_ts;
  end

endmodule
