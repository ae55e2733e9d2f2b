// Descriptor queue of one pipeline with two writes and one read per cycle.
module dcr_queue #(
  parameter int DEPTH = 32,
  parameter int WIDTH = 67
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in0_valid,
  input  logic [WIDTH-1:0] in0_data,
  input  logic             in1_valid,
  input  logic [WIDTH-1:0] in1_data,

  input  logic             busy,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic [1:0]       drop
);

  localparam int RING    = DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  // STORAGE
  // The oldest descriptor is kept in the head register, so the candidate
  // comes from a flop through one 2:1 mux. The others wait in a ring, which
  // holds at most DEPTH - 1 of them. Its size is even so that consecutive
  // entries alternate between even and odd slots, and each slot then needs
  // only one write source.
  logic [WIDTH-1:0]           head;
  logic [0:RING-1][WIDTH-1:0] ring;
  logic [RING-1:0]            read_slot;   // one-hot, oldest ring entry
  logic [RING-1:0]            write_slot;  // one-hot, first free ring entry
  logic [COUNT_W-1:0]         count;       // descriptors held, head included

  // ARRIVALS IN ORDER
  logic             first_valid;
  logic [WIDTH-1:0] first_data;
  logic             second_valid;

  assign first_valid  = in0_valid | in1_valid;
  assign first_data   = in0_valid ? in0_data : in1_data;
  assign second_valid = in0_valid & in1_valid;

  // CANDIDATE
  logic empty;
  logic pop;

  assign empty      = (count == '0);
  assign head_valid = ~empty | first_valid;
  assign head_data  = empty ? first_data : head;
  assign pop        = head_valid & ~busy;

  // PLACEMENT
  // The list is the head, the ring in order, then the arrivals. After an
  // issue every position moves down by one. Position 0 goes to the head,
  // positions 1 to DEPTH - 1 to the ring, and any further is dropped.
  logic count_one;
  logic count_almost;
  logic count_full;
  logic refill;
  logic first_to_head;
  logic first_to_ring;
  logic first_dropped;
  logic second_to_head;
  logic second_to_ring;
  logic second_dropped;

  assign count_one    = (count == COUNT_W'(1));
  assign count_almost = (count == COUNT_W'(DEPTH - 1));
  assign count_full   = (count == COUNT_W'(DEPTH));

  assign refill         = pop & ~empty & ~count_one;
  assign first_to_head  = first_valid & (pop ? count_one : empty);
  assign first_dropped  = first_valid & ~pop & count_full;
  assign first_to_ring  = first_valid & ~(pop & empty) & ~first_to_head & ~first_dropped;
  assign second_to_head = second_valid & pop & empty;
  assign second_dropped = second_valid & (pop ? count_full : (count_almost | count_full));
  assign second_to_ring = second_valid & ~second_to_head & ~second_dropped;

  // RING WRITES
  logic             write_even;
  logic [WIDTH-1:0] even_data;
  logic [WIDTH-1:0] odd_data;
  logic [RING-1:0]  write_after;
  logic [RING-1:0]  write_enable;

  always_comb begin
    write_even = 1'b0;
    for (int i = 0; i < RING; i += 2) begin
      write_even = write_even | write_slot[i];
    end
  end

  assign even_data    = (first_to_ring & write_even) ? first_data : in1_data;
  assign odd_data     = (first_to_ring & ~write_even) ? first_data : in1_data;
  assign write_after  = {write_slot[RING-2:0], write_slot[RING-1]};
  assign write_enable = ((first_to_ring | second_to_ring) ? write_slot : '0)
                      | ((first_to_ring & second_to_ring) ? write_after : '0);

  // ENTRY CLOCK GATES
  // The ring is a packed array, because Yosys infers a memory from an
  // unpacked one and cannot map a memory whose entries have their own clocks.
  logic [RING-1:0] entry_clk;

  for (genvar i = 0; i < RING; i++) begin : g_entry
    dcr_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[i]),
      .test_enable (1'b0),
      .gated_clk   (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      ring[i] <= (i % 2 == 0) ? even_data : odd_data;
    end
  end

  // RING READ
  logic [WIDTH-1:0] ring_out;

  always_comb begin
    ring_out = '0;
    for (int i = 0; i < RING; i++) begin
      ring_out = ring_out | ({WIDTH{read_slot[i]}} & ring[i]);
    end
  end

  // HEAD
  logic head_load;
  logic head_clk;

  assign head_load = refill | first_to_head | second_to_head;

  dcr_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (1'b0),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (refill)
      head <= ring_out;
    else if (first_to_head)
      head <= first_data;
    else
      head <= in1_data;
  end

  // POINTERS AND COUNT
  logic [1:0] stored;

  assign stored = {1'b0, first_valid & ~first_dropped} + {1'b0, second_valid & ~second_dropped};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot  <= RING'(1);
      write_slot <= RING'(1);
      count      <= '0;
    end else begin
      if (refill)
        read_slot <= {read_slot[RING-2:0], read_slot[RING-1]};

      if (first_to_ring && second_to_ring)
        write_slot <= {write_after[RING-2:0], write_after[RING-1]};
      else if (first_to_ring || second_to_ring)
        write_slot <= write_after;

      count <= count + COUNT_W'(stored) - COUNT_W'(pop);
    end
  end

  // DROPS
  assign drop = {1'b0, first_dropped} + {1'b0, second_dropped};

endmodule
