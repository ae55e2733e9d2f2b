// Two-port 128x64 RAM wrapper around one fakeregfile_128x64 macro.
module dcr_ram_2p #(
  parameter int SAME_CLOCK = 1
) (
  input  logic        wclk,
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        rclk,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  output logic        read_dropped  // with rdata: this read was not performed
);

  logic macro_ren;

  // READ DROP
  // With one clock on both ports, a read of the row written on the same edge
  // is not performed, because the macro would return unknown data. The user
  // supplies the written record by forwarding.
  generate
    if (SAME_CLOCK != 0) begin : g_same_clock
      logic collision;
      logic read_dropped_q;

      assign collision = wen & ren & (waddr == raddr);
      assign macro_ren = ren & ~collision;

      always_ff @(posedge rclk) begin
        read_dropped_q <= collision;
      end

      assign read_dropped = read_dropped_q;
    end else begin : g_two_clocks
      assign macro_ren = ren;
      assign read_dropped = 1'b0;
    end
  endgenerate

  // MACRO
  fakeregfile_128x64 u_macro (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask),
    .rclk      (rclk),
    .ren_in    (macro_ren),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
