// NCO bank that advances each flow's phase once a round and drives the mapper.
module dcr_nco (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       count,     // CNT[7:0]
  input  logic             core_ready,

  output logic [1:0]       fw_rd_en,
  output logic [6:0]       fw_rd_row,
  input  logic [1:0][40:0] fw_rd_data,

  output logic             map_valid,
  output logic [7:0]       map_flow,
  output logic [15:0]      map_count
);

  // READY CROSSING
  logic ready;

  dcr_sync2 u_sync_ready (
    .clk (clk),
    .d   (core_ready),
    .q   (ready)
  );

  // FIRST ROUND
  // A flag marks the first round after the release edge, because the NCO
  // sees only the slot bits of the count.
  logic first_round;

  always_ff @(posedge clk) begin
    if (rst)
      first_round <= 1'b1;
    else if (count == 8'hff)
      first_round <= 1'b0;
  end

  // SLOT READS
  logic [7:0] slot;
  logic       read;

  assign slot = count;
  assign read = ready & ~first_round;

  assign fw_rd_en[0] = read & ~slot[0];
  assign fw_rd_en[1] = read & slot[0];
  assign fw_rd_row   = slot[7:1];

  // STAGE 1: RAM ACCESS
  logic       read1;
  logic       clear1;
  logic [7:0] flow1;

  always_ff @(posedge clk) begin
    if (rst) begin
      read1  <= 1'b0;
      clear1 <= 1'b0;
    end else begin
      read1  <= read;
      clear1 <= first_round;
    end
  end

  always_ff @(posedge clk) begin
    flow1 <= slot;
  end

  // PHASE RAMS
  localparam logic [63:0] PHASE_MASK = {8'h00, {56{1'b1}}};

  logic [1:0]       phase_write;
  logic [6:0]       phase_row;
  logic [55:0]      phase_data;
  logic [1:0][63:0] phase_read_data;

  dcr_ram_2p #(
    .SAME_CLOCK (1)
  ) u_phase0 (
    .wclk         (clk),
    .wen          (phase_write[0]),
    .waddr        (phase_row),
    .wdata        ({8'd0, phase_data}),
    .wmask        (PHASE_MASK),
    .rclk         (clk),
    .ren          (fw_rd_en[0]),
    .raddr        (slot[7:1]),
    .rdata        (phase_read_data[0]),
    .read_dropped ()
  );

  dcr_ram_2p #(
    .SAME_CLOCK (1)
  ) u_phase1 (
    .wclk         (clk),
    .wen          (phase_write[1]),
    .waddr        (phase_row),
    .wdata        ({8'd0, phase_data}),
    .wmask        (PHASE_MASK),
    .rclk         (clk),
    .ren          (fw_rd_en[1]),
    .raddr        (slot[7:1]),
    .rdata        (phase_read_data[1]),
    .read_dropped ()
  );

  // STAGE 2: FRACTION SUM
  // The fraction add runs on the RAM outputs, so that the integer add has
  // the next cycle to itself.
  logic [40:0] word1;
  logic [55:0] phase1;
  logic [24:0] fraction_sum;

  assign word1        = fw_rd_data[flow1[0]];
  assign phase1       = phase_read_data[flow1[0]][55:0];
  assign fraction_sum = {1'b0, phase1[23:0]} + {1'b0, word1[23:0]};

  logic        read2;
  logic        clear2;
  logic [7:0]  flow2;
  logic        active2;
  logic [15:0] word_integer2;
  logic [31:0] phase_integer2;
  logic [24:0] fraction_sum2;

  always_ff @(posedge clk) begin
    if (rst) begin
      read2  <= 1'b0;
      clear2 <= 1'b0;
    end else begin
      read2  <= read1;
      clear2 <= clear1;
    end
  end

  always_ff @(posedge clk) begin
    flow2          <= flow1;
    active2        <= word1[40];
    word_integer2  <= word1[39:24];
    phase_integer2 <= phase1[55:24];
    fraction_sum2  <= fraction_sum;
  end

  // PHASE ADVANCE
  logic        advance;
  logic [31:0] integer_next;
  logic [15:0] increment;

  assign advance      = read2 & active2;
  assign integer_next = phase_integer2 + {16'd0, word_integer2} + {31'd0, fraction_sum2[24]};
  assign increment    = word_integer2 + {15'd0, fraction_sum2[24]};

  assign phase_write[0] = (clear2 | advance) & ~flow2[0];
  assign phase_write[1] = (clear2 | advance) & flow2[0];
  assign phase_row      = flow2[7:1];
  assign phase_data     = clear2 ? 56'd0 : {integer_next, fraction_sum2[23:0]};

  // MAPPER PORT
  always_ff @(posedge clk) begin
    if (rst) begin
      map_valid <= 1'b0;
      map_flow  <= 8'd0;
      map_count <= 16'd0;
    end else begin
      map_valid <= advance;
      map_flow  <= advance ? flow2 : 8'd0;
      map_count <= advance ? increment : 16'd0;
    end
  end

endmodule
