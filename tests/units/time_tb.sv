`timescale 1ns/1ps

module time_tb;

  // CLOCKS AND RESETS
  // The periods share a factor of 24 ps, and the 1 ps offset keeps every
  // clk_ts edge away from every clk_core edge.
  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime TS_PERIOD = 1.608;

  logic core_clk = 1'b0;
  logic ts_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ts_rst_n = 1'b0;
  logic core_rst;
  logic ts_rst;
  logic ts_early_rst;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #0.001;
    forever #(TS_PERIOD / 2) ts_clk = ~ts_clk;
  end

  dcr_reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (1'b0),
    .early_reset (),
    .reset       (core_rst)
  );

  dcr_reset_sync u_rst_ts (
    .clk         (ts_clk),
    .rst_n       (ts_rst_n),
    .test_mode   (1'b0),
    .early_reset (ts_early_rst),
    .reset       (ts_rst)
  );

  // DEVICE
  logic        ts_sync = 1'b0;
  logic [47:0] count;
  logic [47:0] gray;
  logic        time_valid;
  logic        epoch_req;
  logic [47:0] epoch_data;
  logic        epoch_ack;
  logic [47:0] now;
  logic        tvc;
  logic [47:0] epoch;
  logic        epoch_ok;
  logic        acq_clear;

  dcr_time_ts u_time_ts (
    .clk        (ts_clk),
    .rst        (ts_rst),
    .early_rst  (ts_early_rst),
    .ts_sync    (ts_sync),
    .epoch_ack  (epoch_ack),
    .count      (count),
    .gray       (gray),
    .time_valid (time_valid),
    .epoch_req  (epoch_req),
    .epoch_data (epoch_data)
  );

  logic fw_held = 1'b0;  // a frequency-word queue still held after a ts reset

  dcr_time_core u_time_core (
    .clk        (core_clk),
    .rst        (core_rst),
    .gray       (gray),
    .time_valid (time_valid),
    .epoch_req  (epoch_req),
    .epoch_data (epoch_data),
    .epoch_ack  (epoch_ack),
    .fw_held    (fw_held),
    .now        (now),
    .tvc        (tvc),
    .epoch      (epoch),
    .epoch_ok   (epoch_ok),
    .acq_clear  (acq_clear)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // LOCAL COUNT MODEL
  // The model counts ts edges from the release edge, which is the fourth
  // edge after ts_rst_n rises, and the edge at which time-valid must fall,
  // the second after ts_rst_n falls.
  longint unsigned model_count = 0;
  bit              model_known = 1'b0;
  bit              model_valid = 1'b0;
  int              edges_since_rise = -1;
  int              edges_since_fall = -1;
  logic            ts_rst_n_before = 1'b0;

  always @(posedge ts_clk) begin
    if (ts_rst_n && !ts_rst_n_before)
      edges_since_rise = 0;
    if (!ts_rst_n && ts_rst_n_before)
      edges_since_fall = 0;
    ts_rst_n_before = ts_rst_n;

    if (edges_since_rise >= 0)
      edges_since_rise++;
    if (edges_since_fall >= 0)
      edges_since_fall++;

    if (edges_since_fall == 2) begin
      model_valid = 1'b0;
      model_known = 1'b0;
    end

    if (ts_rst_n && edges_since_rise == 4) begin
      model_count = 0;
      model_known = 1'b1;
      edges_since_fall = -1;
    end else if (model_known) begin
      model_count++;
      if (model_count == 4)
        model_valid = 1'b1;
    end

    #0.05;
    if (model_known && count !== model_count[47:0])
      fail($sformatf("count %0d, expected %0d", count, model_count));
    if (gray !== (count ^ (count >> 1)))
      fail("Gray copy differs from the count");
    if (edges_since_fall >= 0 || model_known)
      if (time_valid !== model_valid)
        fail($sformatf("time_valid %0b, expected %0b", time_valid, model_valid));
  end

  // CORE TIME MODEL
  // NOW and TVC in core cycle j are the count and time-valid as they were at
  // edge j - 2. The history is sampled at every core edge.
  logic [47:0]     count_at_edge [3];
  logic            valid_at_edge [3];
  int              core_edges = 0;
  int              checked_now = 0;

  always @(posedge core_clk) begin
    count_at_edge[2] = count_at_edge[1];
    count_at_edge[1] = count_at_edge[0];
    count_at_edge[0] = count;
    valid_at_edge[2] = valid_at_edge[1];
    valid_at_edge[1] = valid_at_edge[0];
    valid_at_edge[0] = time_valid;
    core_edges++;

    #0.05;
    if (core_edges > 3 && !$isunknown(count_at_edge[2])) begin
      checked_now++;
      if (now !== count_at_edge[2])
        fail($sformatf("now %0d, expected %0d", now, count_at_edge[2]));
      if (tvc !== valid_at_edge[2])
        fail($sformatf("tvc %0b, expected %0b", tvc, valid_at_edge[2]));
    end
  end

  // GRAY DECODE OVER THE WHOLE WORD
  // A second core side decodes a bench counter that starts near the 48-bit
  // wrap, which the device's own count never reaches in a short run.
  logic [47:0] wide_count = 48'hffff_ffff_ffff - 48'd100;
  logic [47:0] wide_gray = '0;
  logic [47:0] wide_now;
  logic [47:0] wide_at_edge [3];
  int          wide_checked = 0;

  always @(posedge ts_clk) begin
    wide_count <= wide_count + 48'd1;
    wide_gray  <= (wide_count + 48'd1) ^ ((wide_count + 48'd1) >> 1);
  end

  dcr_time_core u_wide (
    .clk        (core_clk),
    .rst        (core_rst),
    .gray       (wide_gray),
    .time_valid (1'b1),
    .epoch_req  (1'b0),
    .epoch_data ('0),
    .epoch_ack  (),
    .fw_held    (1'b0),
    .now        (wide_now),
    .tvc        (),
    .epoch      (),
    .epoch_ok   (),
    .acq_clear  ()
  );

  always @(posedge core_clk) begin
    wide_at_edge[2] = wide_at_edge[1];
    wide_at_edge[1] = wide_at_edge[0];
    wide_at_edge[0] = wide_count;
    #0.05;
    if (core_edges > 3) begin
      wide_checked++;
      if (wide_now !== wide_at_edge[2])
        fail($sformatf("wide now %0h, expected %0h", wide_now, wide_at_edge[2]));
    end
  end

  // ACQUISITION CLEAR
  // acq_clear is 1 in the first cycle with a new epoch or with tvc low.
  int   clears = 0;
  logic tvc_before = 1'b0;
  logic [47:0] epoch_before = '0;
  logic        epoch_ok_before = 1'b0;

  always @(posedge core_clk) begin
    #0.06;
    if (!core_rst) begin
      if (acq_clear !== ((tvc_before & ~tvc) | (epoch_ok & (~epoch_ok_before | (epoch != epoch_before)))))
        fail($sformatf("acq_clear %0b after tvc %0b to %0b, epoch %0h to %0h", acq_clear, tvc_before, tvc,
                       epoch_before, epoch));
      if (acq_clear)
        clears++;
    end
    tvc_before = tvc;
    epoch_before = epoch;
    epoch_ok_before = epoch_ok;
  end

  // EPOCH ACROSS A TS RESET
  // EPOCH_OK never stays up past a cycle with TVC low.
  logic tvc_seen = 1'b0;

  always @(posedge core_clk) begin
    #0.06;
    if (!core_rst && epoch_ok && !tvc_seen)
      fail("epoch ok after a cycle with tvc low");
    tvc_seen = tvc;
  end

  // STIMULUS
  task automatic ts_edges(input int n);
    repeat (n) @(posedge ts_clk);
  endtask

  task automatic core_edges_wait(input int n);
    repeat (n) @(posedge core_clk);
  endtask

  // ts_sync is driven between ts edges and sampled by the port register.
  // The epoch is the count set by that sampling edge.
  task automatic pulse_sync(output longint unsigned value);
    @(negedge ts_clk);
    ts_sync = 1'b1;
    @(posedge ts_clk);
    #0.05;
    value = 64'(count);
    @(negedge ts_clk);
    ts_sync = 1'b0;
  endtask

  task automatic expect_epoch(input longint unsigned value, input string step);
    int waited = 0;
    while ((epoch !== value[47:0] || !epoch_ok) && waited < 40) begin
      @(posedge core_clk);
      waited++;
    end
    #0.1;
    if (epoch !== value[47:0] || !epoch_ok)
      fail($sformatf("%s: epoch %0d ok %0b, expected %0d", step, epoch, epoch_ok, value));
  endtask

  longint unsigned sent;
  longint unsigned second;
  int              clears_before;

  initial begin
    #2000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    // power-up: ts released first, core held longer
    ts_edges(3);
    ts_rst_n = 1'b1;
    ts_edges(12);
    core_rst_n = 1'b1;
    core_edges_wait(8);
    if (!tvc)
      fail("tvc low after both resets");
    if (epoch_ok)
      fail("epoch held without ts_sync");

    // first epoch
    pulse_sync(sent);
    expect_epoch(sent, "first epoch");

    // a second epoch changes E
    ts_edges(20);
    pulse_sync(second);
    expect_epoch(second, "second epoch");

    // ts_sync twice during one handshake: the last value wins
    ts_edges(20);
    pulse_sync(sent);
    ts_edges(1);
    pulse_sync(sent);
    expect_epoch(sent, "back-to-back ts_sync");
    core_edges_wait(20);
    if (epoch !== sent[47:0])
      fail("epoch moved after the last ts_sync");

    // ts reset in mid-traffic: time-valid falls first, the core drops its
    // epoch, and only a ts_sync after the reset gives a new one
    ts_edges(7);
    clears_before = clears;
    @(negedge ts_clk);
    #0.2;
    ts_rst_n = 1'b0;
    ts_edges(8);
    ts_rst_n = 1'b1;
    ts_edges(12);
    core_edges_wait(6);
    if (clears != clears_before + 1)
      fail($sformatf("%0d acquisition clears for one ts reset", clears - clears_before));
    if (!tvc)
      fail("tvc low after the ts reset");
    if (epoch_ok)
      fail("core kept its epoch through a ts reset");
    core_edges_wait(200);
    if (epoch_ok)
      fail("epoch ok after a ts reset without ts_sync");
    // the new epoch waits while a frequency-word queue is held
    fw_held = 1'b1;
    pulse_sync(second);
    core_edges_wait(60);
    if (epoch_ok || epoch_ack)
      fail("epoch taken while a frequency-word queue is held");
    @(negedge core_clk);
    fw_held = 1'b0;
    expect_epoch(second, "epoch after a ts reset");
    if (clears != clears_before + 2)
      fail($sformatf("%0d acquisition clears for a ts reset and a new epoch", clears - clears_before));

    // ts reset while the request is up: the ts side sends again only after
    // the acknowledge has fallen, and the core takes the new value
    pulse_sync(sent);
    wait (epoch_req === 1'b1);
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    ts_edges(8);
    ts_rst_n = 1'b1;
    ts_edges(8);
    pulse_sync(second);
    expect_epoch(second, "epoch after a ts reset in a handshake");

    // core reset clears E; a later ts_sync restores it
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_edges_wait(16);
    core_rst_n = 1'b1;
    core_edges_wait(6);
    if (epoch_ok || epoch !== '0)
      fail("core reset left an epoch");
    pulse_sync(sent);
    expect_epoch(sent, "epoch after a core reset");

    // core reset while a request waits: it is taken after the reset
    pulse_sync(second);
    wait (epoch_req === 1'b1);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_edges_wait(16);
    core_rst_n = 1'b1;
    expect_epoch(second, "pending request after a core reset");
    core_edges_wait(10);
    if (epoch_req || epoch_ack)
      fail("handshake not idle after a core reset");

    if (wide_now > 48'd1000)
      fail("wide count did not wrap");
    if (checked_now < 100)
      fail($sformatf("only %0d core time checks", checked_now));

    $display("core time checked in %0d cycles, %0d acquisition clears", checked_now, clears);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
