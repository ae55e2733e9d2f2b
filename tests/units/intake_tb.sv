`timescale 1ns/1ps

module intake_tb;

  // CLOCK AND RESET
  localparam realtime PERIOD = 1.176;

  logic clk = 1'b0;
  logic rst = 1'b1;

  initial forever #(PERIOD / 2) clk = ~clk;

  // DEVICE
  logic        core_ready = 1'b0;
  logic        fab_valid [2];
  logic [7:0]  fab_flow [2];
  logic [47:0] fab_stamp [2];
  logic [11:0] fab_bytepos [2];
  logic        cand_valid [2];
  logic [6:0]  cand_row [2];
  logic [47:0] cand_stamp [2];
  logic [11:0] cand_bytepos [2];
  logic        slot_busy [2];
  logic [1:0]  queue_drop [2];

  dcr_intake u_intake (
    .clk           (clk),
    .rst           (rst),
    .core_ready    (core_ready),
    .fab0_valid    (fab_valid[0]),
    .fab0_flow     (fab_flow[0]),
    .fab0_stamp    (fab_stamp[0]),
    .fab0_bytepos  (fab_bytepos[0]),
    .fab1_valid    (fab_valid[1]),
    .fab1_flow     (fab_flow[1]),
    .fab1_stamp    (fab_stamp[1]),
    .fab1_bytepos  (fab_bytepos[1]),
    .cand_valid0   (cand_valid[0]),
    .cand_row0     (cand_row[0]),
    .cand_stamp0   (cand_stamp[0]),
    .cand_bytepos0 (cand_bytepos[0]),
    .slot_busy0    (slot_busy[0]),
    .queue_drop0   (queue_drop[0]),
    .cand_valid1   (cand_valid[1]),
    .cand_row1     (cand_row[1]),
    .cand_stamp1   (cand_stamp[1]),
    .cand_bytepos1 (cand_bytepos[1]),
    .slot_busy1    (slot_busy[1]),
    .queue_drop1   (queue_drop[1])
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // GATED RING AND HEAD
  // Behind a clock gate, ring entries and head registers may change only on a rising clock edge.
  always @(u_intake.u_queue0.ring or u_intake.u_queue0.head or u_intake.u_queue1.ring or u_intake.u_queue1.head)
    if ($time > 0 && !clk)
      fail("a ring entry or head changed while clk is low");

  // MODEL
  // A descriptor is {row, stamp, bytepos}. Each pipeline's list is its
  // queue followed by this cycle's arrivals, lane 0 first.
  typedef logic [66:0] entry_t;

  entry_t queue [2][$];
  entry_t arrivals [2][$];
  entry_t list [2][$];
  int     issued [2];
  int     dropped [2];
  int     deepest [2];

  function automatic void build_lists();
    for (int p = 0; p < 2; p++) begin
      list[p] = queue[p];
      foreach (arrivals[p][i])
        list[p].push_back(arrivals[p][i]);
    end
  endfunction

  // STIMULUS
  int  mode = 0;  // 0 random parity, 1 even flows only, 2 idle
  int  busy_percent = 10;
  int  valid_percent = 90;
  int  cycle = 0;
  bit  reset_model = 1'b0;

  task automatic drive();
    for (int lane = 0; lane < 2; lane++) begin
      fab_valid[lane]   = (mode != 2) && ($urandom_range(99) < valid_percent);
      fab_flow[lane]    = 8'($urandom);
      if (mode == 1)
        fab_flow[lane][0] = 1'b0;
      fab_stamp[lane]   = {16'($urandom), 32'($urandom)};
      fab_bytepos[lane] = 12'($urandom);
    end
    for (int p = 0; p < 2; p++)
      slot_busy[p] = ($urandom_range(99) < busy_percent);
  endtask

  // The model steps at each edge: the cycle that ends issues and drops,
  // then the port registers take the new arrivals.
  always @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (rst || reset_model) begin
        queue[p].delete();
      end else begin
        if (list[p].size() > 0 && !slot_busy[p]) begin
          void'(list[p].pop_front());
          issued[p]++;
        end
        queue[p].delete();
        foreach (list[p][i])
          if (i < 32)
            queue[p].push_back(list[p][i]);
        if (queue[p].size() > deepest[p])
          deepest[p] = queue[p].size();
      end
      arrivals[p].delete();
    end

    for (int lane = 0; lane < 2; lane++)
      if (!rst && fab_valid[lane] && core_ready)
        arrivals[fab_flow[lane][0]].push_back({fab_flow[lane][7:1], fab_stamp[lane], fab_bytepos[lane]});

    build_lists();
    cycle++;
    #0.1;
    drive();
  end

  // CHECKS
  // Outputs are compared in the middle of each cycle.
  always @(negedge clk) begin
    if (!rst) begin
      for (int p = 0; p < 2; p++) begin
        int expected_drop;

        expected_drop = list[p].size() - (slot_busy[p] ? 0 : 1) - 32;
        if (expected_drop < 0)
          expected_drop = 0;
        if (list[p].size() == 0)
          expected_drop = 0;
        dropped[p] += expected_drop;

        if (cand_valid[p] !== (list[p].size() > 0))
          fail($sformatf("pipeline %0d cand_valid %0b, list of %0d", p, cand_valid[p], list[p].size()));
        else if (list[p].size() > 0 && {cand_row[p], cand_stamp[p], cand_bytepos[p]} !== list[p][0])
          fail($sformatf("pipeline %0d candidate %h, expected %h", p, {cand_row[p], cand_stamp[p], cand_bytepos[p]},
                         list[p][0]));
        if (queue_drop[p] !== 2'(expected_drop))
          fail($sformatf("pipeline %0d queue_drop %0d, expected %0d", p, queue_drop[p], expected_drop));
      end
    end
  end

  // SEQUENCE
  initial begin
    #100000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($urandom(7));
    drive();
    repeat (6) @(posedge clk);
    #0.2;
    rst = 1'b0;

    // descriptors before the core is ready are ignored
    repeat (20) @(posedge clk);
    if (issued[0] + issued[1] != 0)
      fail("descriptor taken before the core was ready");
    @(negedge clk);
    core_ready = 1'b1;

    // random parity at full rate, issue slots sometimes busy
    repeat (3000) @(posedge clk);

    // even flows only: queue 0 fills and drops
    mode = 1;
    repeat (400) @(posedge clk);
    if (deepest[0] != 32 || dropped[0] == 0)
      fail($sformatf("queue 0 reached %0d entries with %0d drops under overload", deepest[0], dropped[0]));

    // even flows at about the issue rate: queue 0 moves around full
    valid_percent = 55;
    busy_percent = 5;
    repeat (2000) @(posedge clk);
    valid_percent = 90;

    // every slot busy: both queues stay full and drop the newest
    busy_percent = 100;
    repeat (100) @(posedge clk);

    // core not ready in mid-traffic
    busy_percent = 10;
    mode = 0;
    @(negedge clk);
    core_ready = 1'b0;
    repeat (60) @(posedge clk);
    @(negedge clk);
    core_ready = 1'b1;
    repeat (500) @(posedge clk);

    // reset in mid-traffic, then a descriptor in the first cycle after it
    @(negedge clk);
    rst = 1'b1;
    reset_model = 1'b1;
    repeat (3) @(posedge clk);
    #0.2;
    rst = 1'b0;
    reset_model = 1'b0;
    repeat (500) @(posedge clk);

    // idle: the queues drain to empty
    mode = 2;
    busy_percent = 0;
    repeat (80) @(posedge clk);
    if (cand_valid[0] || cand_valid[1])
      fail("queues did not drain");

    $display("issued %0d and %0d, dropped %0d and %0d, deepest %0d and %0d",
             issued[0], issued[1], dropped[0], dropped[1], deepest[0], deepest[1]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
