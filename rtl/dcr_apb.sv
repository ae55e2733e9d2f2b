// APB3 completer that answers ID and carries every other access to the core.
module dcr_apb (
  input  logic        clk,
  input  logic        rst,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        apb_req,
  output logic        apb_write,
  output logic [11:2] apb_addr,
  output logic [31:0] apb_wdata,
  input  logic        apb_ack,
  input  logic [31:0] apb_rdata,
  input  logic        apb_err,
  input  logic        core_busy
);

  localparam logic [31:0] ID_VALUE = 32'h4443_5201;

  // CORE CROSSINGS
  logic ack;
  logic busy;

  dcr_sync2 u_sync_ack (
    .clk (clk),
    .d   (apb_ack),
    .q   (ack)
  );

  dcr_sync2 u_sync_busy (
    .clk (clk),
    .d   (core_busy),
    .q   (busy)
  );

  // PORT REGISTERS
  // Address, data and direction stop loading while a request is out, so that
  // they stay stable for the core. The bus holds them through the transfer.
  logic sel;
  logic enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      sel    <= 1'b0;
      enable <= 1'b0;
    end else begin
      sel    <= psel;
      enable <= penable;
    end
  end

  logic request_clk;

  dcr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (~apb_req),
    .test_enable (1'b0),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    apb_write <= pwrite;
    apb_addr  <= paddr[11:2];
    apb_wdata <= pwdata;
  end

  // TRANSFER TRACKING
  // The registered bus still shows the access phase for two cycles after
  // pready, so an answered transfer is marked until a new phase is seen.
  logic answered;
  logic pending;
  logic take;
  logic local_access;
  logic reply;

  assign pending      = sel & ~(answered & enable);
  assign take         = pending & ~apb_req & ~ack;
  assign local_access = apb_addr == 10'd0;
  assign reply        = (take & (local_access | busy)) | (apb_req & (busy | ack));

  always_ff @(posedge clk) begin
    if (rst)
      answered <= 1'b0;
    else if (reply)
      answered <= 1'b1;
    else if (!(sel & enable))
      answered <= 1'b0;
  end

  // REQUEST
  always_ff @(posedge clk) begin
    if (rst)
      apb_req <= 1'b0;
    else if (take & ~local_access & ~busy)
      apb_req <= 1'b1;
    else if (busy | ack)
      apb_req <= 1'b0;
  end

  // RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
    end else begin
      pready  <= reply;
      pslverr <= 1'b0;
      prdata  <= 32'd0;
      if (take & local_access) begin
        prdata <= apb_write ? 32'd0 : ID_VALUE;
      end else if (busy & (take | apb_req)) begin
        pslverr <= 1'b1;
      end else if (apb_req & ack) begin
        pslverr <= apb_err;
        prdata  <= apb_write | apb_err ? 32'd0 : apb_rdata;
      end
    end
  end

endmodule
