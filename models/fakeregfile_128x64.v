// Simulation model of the fakeregfile_128x64 two-port register file macro.
module fakeregfile_128x64 (
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in,
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out
);

  reg [63:0] mem [0:127];
  reg [63:0] read_data;
  reg [6:0]  read_row;
  integer    read_count;
  reg [63:0] poison;
  integer    poison_tag;

  real last_write [0:127];
  real last_read [0:127];
  real wclk_edge;
  real rclk_edge;
  real wclk_period;
  real rclk_period;

  integer row;

  initial begin
    for (row = 0; row < 128; row = row + 1) begin
      last_write[row] = -1.0e30;
      last_read[row] = -1.0e30;
    end
    wclk_edge = -1.0e30;
    rclk_edge = -1.0e30;
    wclk_period = 0.0;
    rclk_period = 0.0;
    read_count = 0;
    poison_tag = -1;
    poison = 64'd0;
  end

  // A read and a write of one row collide when they fall on the same edge, or
  // closer than the longer of the two measured clock periods. The window is cut
  // by one part in 10,000 so that the next edge of one clock, a rounded period
  // later, does not count.
  function collides(input real now, input real other);
    real window;
    begin
      window = (wclk_period > rclk_period) ? wclk_period : rclk_period;
      collides = (now == other) || (now - other < 0.9999 * window);
    end
  endfunction

  // WRITE PORT
  always @(posedge wclk) begin : write_port
    real now;
    integer i;
    now = $realtime;
    if (wclk_edge > -1.0e29) begin
      wclk_period = now - wclk_edge;
    end
    wclk_edge = now;

    if (wen_in !== 1'b0 && (wen_in !== 1'b1 || ^waddr_in === 1'bx)) begin
      for (i = 0; i < 128; i = i + 1) begin
        mem[i] = {64{1'bx}};
      end
    end else if (wen_in) begin
      if (collides(now, last_read[waddr_in])) begin
        $error("fakeregfile_128x64 collision in %m: row %0d written at %0t, read at %0t", waddr_in, now, last_read[waddr_in]);
        // The read already on rdata_out came from this row, so its data is lost too.
        if (read_row == waddr_in) begin
          poison = {$urandom, $urandom};
          poison_tag = read_count;
        end
      end
      last_write[waddr_in] = now;
      mem[waddr_in] = (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin : read_port
    real now;
    now = $realtime;
    if (rclk_edge > -1.0e29) begin
      rclk_period = now - rclk_edge;
    end
    rclk_edge = now;

    if (ren_in !== 1'b0 && (ren_in !== 1'b1 || ^raddr_in === 1'bx)) begin
      read_count = read_count + 1;
      read_data <= {64{1'bx}};
    end else if (ren_in) begin
      read_count = read_count + 1;
      read_row = raddr_in;
      if (collides(now, last_write[raddr_in])) begin
        $error("fakeregfile_128x64 collision in %m: row %0d read at %0t, written at %0t", raddr_in, now, last_write[raddr_in]);
        read_data <= {$urandom, $urandom};
      end else begin
        read_data <= mem[raddr_in];
      end
      last_read[raddr_in] = now;
    end
  end

  assign rdata_out = (poison_tag == read_count) ? (read_data ^ poison) : read_data;

endmodule
