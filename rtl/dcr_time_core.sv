// Core view of the local count, time-valid and the epoch offset.
module dcr_time_core (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] gray,
  input  logic        time_valid,
  input  logic        epoch_req,
  input  logic [47:0] epoch_data,
  output logic        epoch_ack,
  input  logic        fw_held,     // a frequency-word queue is held after a ts reset

  output logic [47:0] now,
  output logic        tvc,
  output logic [47:0] epoch,
  output logic        epoch_ok,
  output logic        acq_clear
);

  // SYNCHRONIZERS
  logic [47:0] gray_seen;
  logic        valid_seen;
  logic        req_seen;

  dcr_sync2 #(
    .WIDTH (48)
  ) u_sync_gray (
    .clk (clk),
    .d   (gray),
    .q   (gray_seen)
  );

  dcr_sync2 #(
    .WIDTH (1)
  ) u_sync_valid (
    .clk (clk),
    .d   (time_valid),
    .q   (valid_seen)
  );

  dcr_sync2 #(
    .WIDTH (1)
  ) u_sync_req (
    .clk (clk),
    .d   (epoch_req),
    .q   (req_seen)
  );

  // GRAY DECODE
  // Count bit i is the XOR of Gray bits 47 down to i, formed by a prefix
  // tree that starts at bit 47 (index j counts down from it). The levels are
  // kept, because synthesis otherwise folds the tree into a chain of 47 XOR
  // gates that is about 1.8 ns long.
  (* keep *) logic [47:0] prefix [7];
  logic [47:0] binary;

  always_comb begin
    prefix[0] = gray_seen;
    for (int level = 0; level < 6; level++) begin
      prefix[level+1] = prefix[level];
      for (int j = 0; j < 48; j++) begin
        if (((j >> level) & 1) == 1)
          prefix[level+1][47-j] = prefix[level][47-j] ^ prefix[level][47-(((j >> level) << level) - 1)];
      end
    end
  end

  assign binary = prefix[6];

  // TIME
  // The synchronizer and this register make three stages, so NOW in cycle
  // j is the count at edge j - 2. These registers take no reset, so that
  // the relation also holds through a core reset.
  logic req_level;

  always_ff @(posedge clk) begin
    now       <= binary;
    tvc       <= valid_seen;
    req_level <= req_seen;
  end

  // EPOCH HANDSHAKE
  // A request still high after a core reset is taken again. The ts side
  // holds it until it sees the acknowledge, so waiting for it to fall would
  // never end. Time-valid falls only for a ts reset, which restarts the
  // count, so the epoch is dropped then. A new one is taken once TVC is
  // back and the frequency-word queues are written out, so that no stamp
  // adds words to a held queue.
  logic take;
  logic changed;

  assign take    = req_level & ~epoch_ack & tvc & ~fw_held;
  assign changed = ~epoch_ok | (epoch_data != epoch);

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_ack <= 1'b0;
      epoch_ok  <= 1'b0;
      acq_clear <= 1'b0;
    end else begin
      if (take)
        epoch_ack <= 1'b1;
      else if (!req_level)
        epoch_ack <= 1'b0;

      if (!tvc)
        epoch_ok <= 1'b0;
      else if (take)
        epoch_ok <= 1'b1;

      acq_clear <= (take & changed) | (tvc & ~valid_seen);
    end
  end

  // HELD EPOCH WORD
  // The gate also opens during reset, which clears the word.
  logic epoch_clk;

  dcr_clock_gate u_epoch_gate (
    .clk         (clk),
    .enable      (take | rst),
    .test_enable (1'b0),
    .gated_clk   (epoch_clk)
  );

  always_ff @(posedge epoch_clk) begin
    if (rst)
      epoch <= '0;
    else
      epoch <= epoch_data;
  end

endmodule
