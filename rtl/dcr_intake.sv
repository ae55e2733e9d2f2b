// Fabric lane port registers and steering of descriptors to the two pipeline queues.
module dcr_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_ready,

  input  logic        fab0_valid,
  input  logic [7:0]  fab0_flow,
  input  logic [47:0] fab0_stamp,
  input  logic [11:0] fab0_bytepos,
  input  logic        fab1_valid,
  input  logic [7:0]  fab1_flow,
  input  logic [47:0] fab1_stamp,
  input  logic [11:0] fab1_bytepos,

  output logic        cand_valid0,
  output logic [6:0]  cand_row0,
  output logic [47:0] cand_stamp0,
  output logic [11:0] cand_bytepos0,
  input  logic        slot_busy0,
  output logic [1:0]  queue_drop0,

  output logic        cand_valid1,
  output logic [6:0]  cand_row1,
  output logic [47:0] cand_stamp1,
  output logic [11:0] cand_bytepos1,
  input  logic        slot_busy1,
  output logic [1:0]  queue_drop1
);

  // PORT REGISTERS
  logic        lane0_valid;
  logic [7:0]  lane0_flow;
  logic [47:0] lane0_stamp;
  logic [11:0] lane0_bytepos;
  logic        lane1_valid;
  logic [7:0]  lane1_flow;
  logic [47:0] lane1_stamp;
  logic [11:0] lane1_bytepos;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane0_valid <= 1'b0;
      lane1_valid <= 1'b0;
    end else begin
      lane0_valid <= fab0_valid & core_ready;
      lane1_valid <= fab1_valid & core_ready;
    end
  end

  always_ff @(posedge clk) begin
    lane0_flow    <= fab0_flow;
    lane0_stamp   <= fab0_stamp;
    lane0_bytepos <= fab0_bytepos;
    lane1_flow    <= fab1_flow;
    lane1_stamp   <= fab1_stamp;
    lane1_bytepos <= fab1_bytepos;
  end

  // STEERING
  // A queue entry keeps the row (flow[7:1]), the stamp and bytepos[11:0].
  logic [66:0] lane0_entry;
  logic [66:0] lane1_entry;

  assign lane0_entry = {lane0_flow[7:1], lane0_stamp, lane0_bytepos};
  assign lane1_entry = {lane1_flow[7:1], lane1_stamp, lane1_bytepos};

  // EVEN FLOWS
  logic [66:0] head0;

  dcr_queue #(
    .DEPTH (32),
    .WIDTH (67)
  ) u_queue0 (
    .clk        (clk),
    .rst        (rst),
    .in0_valid  (lane0_valid & ~lane0_flow[0]),
    .in0_data   (lane0_entry),
    .in1_valid  (lane1_valid & ~lane1_flow[0]),
    .in1_data   (lane1_entry),
    .busy       (slot_busy0),
    .head_valid (cand_valid0),
    .head_data  (head0),
    .drop       (queue_drop0)
  );

  assign cand_row0     = head0[66:60];
  assign cand_stamp0   = head0[59:12];
  assign cand_bytepos0 = head0[11:0];

  // ODD FLOWS
  logic [66:0] head1;

  dcr_queue #(
    .DEPTH (32),
    .WIDTH (67)
  ) u_queue1 (
    .clk        (clk),
    .rst        (rst),
    .in0_valid  (lane0_valid & lane0_flow[0]),
    .in0_data   (lane0_entry),
    .in1_valid  (lane1_valid & lane1_flow[0]),
    .in1_data   (lane1_entry),
    .busy       (slot_busy1),
    .head_valid (cand_valid1),
    .head_data  (head1),
    .drop       (queue_drop1)
  );

  assign cand_row1     = head1[66:60];
  assign cand_stamp1   = head1[59:12];
  assign cand_bytepos1 = head1[11:0];

endmodule
