// Self-checking top-level testbench of dcr_bank against the reference model.
`timescale 1ps/1ps

module dcr_bank_tb;
  import dcr_model_pkg::*;

  localparam int TS_PERIOD = 1608;
  localparam int APB_PERIOD = 10000;
  localparam int MAX_HYPOTHESES = 1024;
  localparam int EPOCH_WINDOW = 20;
  localparam int ERROR_PRINT_LIMIT = 12;

  // CLOCKS
  int core_period = 1176;
  logic clk_core = 0;
  logic clk_ts = 0;
  logic pclk = 0;
  logic clk_shift = 0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      core_period = 2 * int'(period_ns * 500.0);
    forever #(core_period / 2) clk_core = ~clk_core;
  end

  // The ts and APB clocks sit on odd picoseconds and the core clock on even
  // ones, so no two rising edges ever coincide.
  initial begin
    #1;
    forever #(TS_PERIOD / 2) clk_ts = ~clk_ts;
  end

  initial begin
    #3;
    forever #(APB_PERIOD / 2) pclk = ~pclk;
  end

  initial begin
    #7;
    forever #(APB_PERIOD / 2) clk_shift = ~clk_shift;
  end

  // DESIGN
  logic        fab0_valid = 0;
  logic        fab1_valid = 0;
  logic [7:0]  fab0_flow = 0;
  logic [7:0]  fab1_flow = 0;
  logic [47:0] fab0_stamp = 0;
  logic [47:0] fab1_stamp = 0;
  logic [31:0] fab0_bytepos = 0;
  logic [31:0] fab1_bytepos = 0;
  logic        map_valid;
  logic [7:0]  map_flow;
  logic [15:0] map_count;
  logic        psel = 0;
  logic        penable = 0;
  logic        pwrite = 0;
  logic [11:0] paddr = 0;
  logic [31:0] pwdata = 0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        ts_sync = 0;
  logic        core_rst_n = 0;
  logic        ts_rst_n = 0;
  logic        presetn = 0;
  logic        test_mode = 0;
  logic        scan_en = 0;
  logic [15:0] scan_out;

  dcr_bank dut (
    .fab0_valid   (fab0_valid),
    .fab1_valid   (fab1_valid),
    .fab0_flow    (fab0_flow),
    .fab1_flow    (fab1_flow),
    .fab0_stamp   (fab0_stamp),
    .fab1_stamp   (fab1_stamp),
    .fab0_bytepos (fab0_bytepos),
    .fab1_bytepos (fab1_bytepos),
    .map_valid    (map_valid),
    .map_flow     (map_flow),
    .map_count    (map_count),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .ts_sync      (ts_sync),
    .clk_core     (clk_core),
    .clk_ts       (clk_ts),
    .pclk         (pclk),
    .clk_shift    (clk_shift),
    .core_rst_n   (core_rst_n),
    .ts_rst_n     (ts_rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // RUN STATE
  string  test_name;
  int     seed;
  int     errors = 0;
  bit     trace = 0;
  int     checks_map = 0;
  int     checks_apb = 0;
  longint core_edges = 0;
  longint ts_edges = 0;
  longint core_edges_at_pclk = 0;
  longint core_edge_skew = 0;    // core edges counted minus those of clk_core, set on leaving test mode
  dcr_model hyp[$];

  // HYPOTHESES
  // Where the specification leaves a take cycle or a synchronizer sample
  // open, every allowed choice is followed as its own copy of the model, and
  // copies that disagree with the ports are dropped.
  // The handshake depths are not specified, so each copy also carries the set
  // of depths that its history allows: a pair (m, s) takes a request raised m
  // source edges after it was offered in the s-th core cycle after that.
  localparam int ACCESS_EDGES = 4;
  localparam int EPOCH_EDGES = 6;
  localparam int SAMPLE_CYCLES = 8;

  bit     access_open = 0;
  longint access_takes[longint];
  bit     epoch_open = 0;
  bit     epoch_any_cycle = 0;
  longint epoch_takes[longint];
  longint epoch_end = 0;
  bit     epoch_optional = 0;

  // Number of core edges before time t
  function automatic longint core_edges_before(longint t);
    longint half;
    half = core_period / 2;
    if (t <= half)
      return core_edge_skew;
    return (t - half - 1) / core_period + 1 + core_edge_skew;
  endfunction

  function automatic void plan_takes(ref longint takes[longint], input longint start, input int period,
                                     input int edges, output longint last);
    takes.delete();
    last = 0;
    for (int m = 0; m < edges; m++)
      for (int s = 1; s <= SAMPLE_CYCLES; s++) begin
        longint j;
        j = core_edges_before(start + longint'(m) * period) + s;
        if (takes.exists(j))
          takes[j] |= longint'(1) << (m * SAMPLE_CYCLES + s - 1);
        else
          takes[j] = longint'(1) << (m * SAMPLE_CYCLES + s - 1);
        if (j > last)
          last = j;
      end
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("ERROR %0t ps core cycle %0d: %s", $time, core_edges, text);
  endfunction

  function automatic void add_hypothesis(dcr_model h);
    if (hyp.size() >= MAX_HYPOTHESES) begin
      fail("too many open outcomes to follow");
      return;
    end
    hyp.push_back(h);
  endfunction

  function automatic void merge_hypotheses();
    int seen[longint];
    dcr_model kept[$];
    if (hyp.size() < 2)
      return;
    foreach (hyp[k]) begin
      longint s;
      s = hyp[k].signature();
      if (!seen.exists(s)) begin
        seen[s] = kept.size();
        kept.push_back(hyp[k]);
      end else begin
        kept[seen[s]].access_mask |= hyp[k].access_mask;
        kept[seen[s]].register_mask |= hyp[k].register_mask;
        kept[seen[s]].epoch_mask |= hyp[k].epoch_mask;
      end
    end
    hyp = kept;
  endfunction

  // CORE EDGE

  function automatic void core_step();
    bit   valid[2];
    int   flow[2];
    logic [47:0] stamp[2];
    int   bytepos[2];
    int   count;

    core_edges++;
    valid[0] = fab0_valid;
    valid[1] = fab1_valid;
    flow[0] = fab0_flow;
    flow[1] = fab1_flow;
    stamp[0] = fab0_stamp;
    stamp[1] = fab1_stamp;
    bytepos[0] = fab0_bytepos;
    bytepos[1] = fab1_bytepos;

    // Epoch window bookkeeping
    if (epoch_open && hyp.size() > 0 && hyp[0].core_reset.held) begin
      epoch_optional = 1;
      epoch_any_cycle = 1;
      epoch_end = core_edges + EPOCH_WINDOW;
    end

    count = hyp.size();
    for (int k = 0; k < count; k++) begin
      dcr_model h;
      h = hyp[k];
      if (access_open && access_takes.exists(core_edges) && h.can_take_access()
          && (h.depth_mask() & access_takes[core_edges]) != 0) begin
        dcr_model other;
        other = h.copy();
        other.set_depth_mask(h.depth_mask() & access_takes[core_edges]);
        h.set_depth_mask(h.depth_mask() & ~access_takes[core_edges]);
        other.core_edge(1, 0, valid, flow, stamp, bytepos);
        add_hypothesis(other);
      end
      if (epoch_open && h.can_take_epoch() && core_edges <= epoch_end
          && (epoch_any_cycle || epoch_takes.exists(core_edges) && (h.epoch_mask & epoch_takes[core_edges]) != 0)) begin
        dcr_model other;
        other = h.copy();
        if (!epoch_any_cycle) begin
          other.epoch_mask = h.epoch_mask & epoch_takes[core_edges];
          h.epoch_mask &= ~epoch_takes[core_edges];
        end
        other.core_edge(0, 1, valid, flow, stamp, bytepos);
        add_hypothesis(other);
      end
      h.core_edge(0, 0, valid, flow, stamp, bytepos);
    end

    // A copy whose every allowed depth has passed without a take is dropped
    if (access_open) begin
      dcr_model kept[$];
      kept.delete();
      foreach (hyp[k])
        if (!(hyp[k].apb_take == T_OFFERED && hyp[k].depth_mask() == 0 && !hyp[k].apb_busy_seen && !hyp[k].abandoned))
          kept.push_back(hyp[k]);
      if (kept.size() == 0)
        fail("APB access never taken by the core at any allowed depth");
      else
        hyp = kept;
    end

    if (epoch_open && core_edges > epoch_end) begin
      dcr_model kept[$];
      kept.delete();
      foreach (hyp[k]) begin
        if (hyp[k].epoch_take == T_OFFERED && !epoch_optional)
          continue;
        if (hyp[k].epoch_take != T_WAITING)
          hyp[k].epoch_take = T_IDLE;
        kept.push_back(hyp[k]);
      end
      if (kept.size() == 0)
        fail("epoch value never taken by the core");
      else
        hyp = kept;
      epoch_open = 0;
      epoch_any_cycle = 0;
      merge_hypotheses();
    end

    // a take that waited for the write queues ends its handshake after the window
    if (!epoch_open)
      foreach (hyp[k])
        if (hyp[k].epoch_take == T_TAKEN)
          hyp[k].epoch_take = T_IDLE;

    if (core_edges % 128 == 0 && !access_open && !epoch_open || hyp.size() > 8 && core_edges % 4 == 0)
      merge_hypotheses();

    foreach (hyp[k])
      if (hyp[k].model_errors > 0 && hyp.size() == 1) begin
        fail($sformatf("model: %s", hyp[k].model_error_text));
        hyp[k].model_errors = 0;
      end
  endfunction

  function automatic void apb_step();
    core_edges_at_pclk = core_edges;
    foreach (hyp[k])
      hyp[k].apb_edge();
  endfunction

  always @(posedge clk_core)
    if (!test_mode)
      core_step();

  always @(posedge pclk)
    if (!test_mode)
      apb_step();

  // TS EDGE
  function automatic void ts_step();
    int count;
    ts_edges++;
    count = hyp.size();
    for (int k = 0; k < count; k++) begin
      dcr_model h;
      bit low;
      bit high;
      h = hyp[k];
      h.ts_edge_time(ts_sync, core_edges, low, high);
      if (low && high && h.slot_active()) begin
        dcr_model other;
        other = h.copy();
        other.ts_edge_nco(0);
        add_hypothesis(other);
        h.ts_edge_nco(1);
      end else begin
        h.ts_edge_nco(high && !low ? 1 : 0);
      end
    end

    // Epoch offers and ts resets
    foreach (hyp[k]) begin
      if (hyp[k].epoch_offer_new) begin
        hyp[k].epoch_offer_new = 0;
        if (!epoch_open) begin
          epoch_open = 1;
          epoch_optional = 0;
          epoch_any_cycle = 0;
          plan_takes(epoch_takes, $time, TS_PERIOD, EPOCH_EDGES, epoch_end);
        end
      end
      if (hyp[k].ts_entered_now && epoch_open) begin
        epoch_optional = 1;
        if (epoch_end > core_edges + 3)
          epoch_end = core_edges + 3;
      end

    end
  endfunction

  always @(posedge clk_ts)
    if (!test_mode)
      ts_step();

  // MAPPER CHECK
  // Paused while a netlist leaves test mode (see the shift mode below).
  bit checks_paused = 0;

  function automatic void map_check();
    dcr_model kept[$];
    bit any_checked;
    if (checks_paused)
      return;
    kept.delete();
    any_checked = 0;
    foreach (hyp[k]) begin
      map_t expected;
      expected = hyp[k].map_out;
      if (!expected.checked) begin
        kept.push_back(hyp[k]);
        continue;
      end
      any_checked = 1;
      if (map_valid === expected.valid && map_flow === 8'(expected.flow) && map_count === 16'(expected.count))
        kept.push_back(hyp[k]);
    end
    if (any_checked)
      checks_map++;
    if (kept.size() == 0 && hyp.size() > 0) begin
      map_t expected;
      expected = hyp[0].map_out;
      fail($sformatf("mapper ts count %0d: expected valid %0d flow %0d count %0d, got valid %b flow %0d count %0d",
                     hyp[0].cnt, expected.valid, expected.flow, expected.count, map_valid, map_flow, map_count));
    end else begin
      hyp = kept;
    end
  endfunction

  always @(negedge clk_ts)
    if (!test_mode)
      map_check();

  // SHIFT MODE
  // With scan_en high every tree runs on clk_shift, so one edge steps all
  // three domains. The core goes first because each domain samples the
  // others' state from before the edge.
  bit shift_stepping = 0;
  bit shift_checking = 0;

  // A scan-inserted netlist shifts its chains while scan_en is high, as the
  // shift mode specifies, so its state in test mode is not the functional one
  // that the model follows. The RTL ties scan_out low and a netlist's chains
  // drive it, so a 1 on scan_out in shift marks chains. With chains, test
  // mode is entered, shifted, captured and left with the model stopped, and
  // the checks resume once every domain is reset.
  bit scan_chains = 0;

  task automatic shift_cycles_watching_chains(input int count);
    repeat (count) begin
      @(negedge clk_shift);
      if (scan_out !== 16'd0 && !scan_chains) begin
        scan_chains = 1;
        shift_stepping = 0;
        shift_checking = 0;
        $display("INFO %0t ps: scan_out shows scan chains; test mode runs without the model", $time);
      end
    end
  endtask

  always @(posedge clk_shift)
    if (shift_stepping) begin
      core_step();
      apb_step();
      ts_step();
    end

  always @(negedge clk_shift)
    if (shift_checking)
      map_check();

  // RESET INPUTS
  // Reset inputs change 2 ps after a falling core edge, away from every rising edge.
  task automatic drive_resets(input bit core_level, input bit ts_level, input bit apb_level);
    @(negedge clk_core);
    #2;
    set_resets(core_level, ts_level, apb_level);
  endtask

  function automatic void set_resets(input bit core_level, input bit ts_level, input bit apb_level);
    core_rst_n = core_level;
    ts_rst_n = ts_level;
    presetn = apb_level;
    foreach (hyp[k]) begin
      hyp[k].set_core_reset(core_level);
      hyp[k].set_ts_reset(ts_level);
      hyp[k].set_apb_reset(apb_level);
    end
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic ts_cycles(input int count);
    repeat (count) @(negedge clk_ts);
  endtask

  // Minimum lengths in core periods: 16 core cycles, 8 ts cycles, 4 pclk cycles
  localparam int CORE_RESET_MIN = 16;
  localparam int TS_RESET_MIN = 11;
  localparam int APB_RESET_MIN = 35;

  task automatic pulse_core_reset(input int length);
    nominal_written = -1;
    drive_resets(0, ts_rst_n, presetn);
    core_cycles(length - 1);
    drive_resets(1, ts_rst_n, presetn);
  endtask

  task automatic pulse_ts_reset(input int length);
    drive_resets(core_rst_n, 0, presetn);
    core_cycles(length - 1);
    drive_resets(core_rst_n, 1, presetn);
  endtask

  task automatic pulse_apb_reset(input int length);
    drive_resets(core_rst_n, ts_rst_n, 0);
    core_cycles(length - 1);
    drive_resets(core_rst_n, ts_rst_n, 1);
  endtask

  // APB
  function automatic bit is_counter(int addr);
    return (addr & 'hFFC) >= A_STAMPS0 && (addr & 'hFFC) <= A_IDLE_DROP0 + 4;
  endfunction

  function automatic bit needs_core(int addr);
    return (addr & 'hFFC) != A_ID;
  endfunction

  // One process drives every access, so the access sequence is built once.
  typedef struct {
    bit     write;
    int     addr;
    longint wdata;
    bit     expect_error_only;
  } apb_request_t;
  apb_request_t apb_requests[$];
  longint apb_answer_data;
  bit     apb_answer_err;
  int     apb_tickets = 0;
  int     apb_served = 0;

  task automatic apb_access(input bit write, input int addr, input longint wdata, output longint rdata,
                            output bit err, input bit expect_error_only = 0);
    apb_request_t request;
    int ticket;
    request.write = write;
    request.addr = addr;
    request.wdata = wdata;
    request.expect_error_only = expect_error_only;
    ticket = apb_tickets++;
    apb_requests.push_back(request);
    wait (apb_served > ticket);
    rdata = apb_answer_data;
    err = apb_answer_err;
  endtask

  initial forever begin
    apb_request_t request;
    wait (apb_requests.size() > 0);
    request = apb_requests[0];
    apb_transfer(request.write, request.addr, request.wdata, apb_answer_data, apb_answer_err,
                 request.expect_error_only);
    void'(apb_requests.pop_front());
    apb_served++;
  end

  task automatic apb_transfer(input bit write, input int addr, input longint wdata, output longint rdata,
                              output bit err, input bit expect_error_only);
    int waited;
    bit answered;
    rdata = 0;
    err = 0;
    @(negedge pclk);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = 12'(addr);
    pwdata = 32'(wdata);
    @(posedge pclk);
    if (needs_core(addr)) begin
      longint last;
      foreach (hyp[k])
        hyp[k].offer_access(write, addr, wdata);
      access_open = 1;
      plan_takes(access_takes, $time, APB_PERIOD, ACCESS_EDGES, last);

      // A reset input already low at the setup edge may or may not have reached the unit
      if (presetn == 0)
        foreach (hyp[k])
          hyp[k].abandoned = 1;
    end
    @(negedge pclk);
    penable = 1;
    waited = 0;
    answered = 0;
    while (!answered) begin
      @(negedge pclk);
      if (presetn == 0) begin
        psel = 0;
        penable = 0;
        finish_abandoned();
        return;
      end
      if (pready === 1'b1)
        answered = 1;
      waited++;
      if (waited > 400) begin
        fail($sformatf("APB access to 0x%03h never completed", addr));
        $display("BENCH FAIL watchdog on APB");
        $finish;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(posedge pclk);
    #1;
    psel = 0;
    penable = 0;
    checks_apb++;
    if (trace)
      $display("APB %0t ps core cycle %0d: %s 0x%03h data 0x%08h answer 0x%08h err %0d", $time, core_edges,
               write ? "write" : "read", addr, wdata, rdata, err);
    resolve_access(write, addr, rdata, err, expect_error_only);
  endtask

  function automatic void resolve_access(bit write, int addr, longint data, bit err, bit expect_error_only);
    dcr_model kept[$];
    if (!needs_core(addr)) begin
      if (err !== 0 || (!write && data != ID_VALUE))
        fail($sformatf("ID read: expected 0x%08h, got 0x%08h err %0d", ID_VALUE, data, err));
      return;
    end
    foreach (hyp[k]) begin
      dcr_model h;
      bit ok;
      h = hyp[k];
      ok = 0;
      if (h.apb_take == T_TAKEN && h.apb_reply_ready && h.apb_take_cycle <= core_edges_at_pclk) begin
        if (err == h.apb_reply_err && (err ? data == 0 : write || data == h.apb_reply_data))
          ok = 1;
      end
      if ((h.apb_take == T_BLOCKED || h.apb_reset_seen || (h.apb_take == T_OFFERED && h.apb_busy_seen))
          && err == 1 && data == 0)
        ok = 1;
      if (expect_error_only && err != 1)
        ok = 0;

      // An answer that did not come from a take says nothing about the depth,
      // and neither does a counter, whose counting cycle is not specified
      if (ok && (!(h.apb_take == T_TAKEN && !h.apb_reset_seen) || is_counter(addr)))
        h.restore_depth_mask();
      if (ok)
        kept.push_back(h);
    end
    if (kept.size() == 0) begin
      string expected;
      expected = "";
      foreach (hyp[k])
        if (hyp[k].apb_take == T_TAKEN && hyp[k].apb_reply_ready && k < 4)
          expected = {expected, $sformatf(" 0x%08h/err %0d", hyp[k].apb_reply_data, hyp[k].apb_reply_err)};
      fail($sformatf("APB %s 0x%03h: expected one of%s, got 0x%08h err %0d", write ? "write" : "read", addr,
                     expected, data, err));
    end else begin
      hyp = kept;
    end
    foreach (hyp[k])
      hyp[k].close_access();
    access_open = 0;
    merge_hypotheses();
  endfunction

  // An APB reset ended the access. The core may still take the request until
  // the request level, cleared two pclk edges into the reset, reaches it.
  task automatic finish_abandoned();
    if (!access_open)
      return;
    foreach (hyp[k])
      hyp[k].abandoned = 1;
    core_cycles(30);
    foreach (hyp[k]) begin
      hyp[k].restore_depth_mask();
      hyp[k].close_access();
    end
    access_open = 0;
    merge_hypotheses();
  endtask

  task automatic apb_write(input int addr, input longint data);
    longint rdata;
    bit err;
    apb_access(1, addr, data, rdata, err);
  endtask

  task automatic apb_read(input int addr, output longint data);
    bit err;
    apb_access(0, addr, 0, data, err);
  endtask

  // FLOWS
  real    flow_rate[FLOWS];      // bytes per tick of the ingress clock
  real    flow_origin[FLOWS];
  longint flow_delay[FLOWS];
  bit     flow_enabled[FLOWS];
  longint nominal_written = -1;

  function automatic longint nominal_word(real bytes_per_round);
    return longint'(bytes_per_round * 16777216.0);
  endfunction

  task automatic set_flow(input int f, input real bytes_per_round, input real ppm, input int kp, input int ki,
                          input longint delay_ticks);
    longint word;
    word = nominal_word(bytes_per_round);
    flow_rate[f] = bytes_per_round * (1.0 + ppm * 1.0e-6) / 256.0;
    flow_origin[f] = $urandom_range(0, 4095);
    flow_delay[f] = delay_ticks;
    apb_write(A_GAINS + 8 * f, (longint'(ki) << 16) | kp);
    if (delay_ticks != 0)
      apb_write(A_GAINS + 8 * f + 4, delay_ticks);
    if (word != nominal_written) begin
      apb_write(A_NOMINAL_LO, word & 'hFFFF_FFFF);
      apb_write(A_NOMINAL_HI, word >> 32);
      nominal_written = word;
    end
    apb_write(A_FLOW_CMD, 'h100 | f);
    flow_enabled[f] = 1;
  endtask

  // Local count and epoch as the bench knows them from the clock waveforms
  function automatic longint local_count();
    return hyp.size() > 0 ? hyp[0].cnt : 0;
  endfunction

  function automatic longint core_epoch();
    return hyp.size() > 0 ? hyp[0].epoch : 0;
  endfunction

  // A cell of flow f stamped lag ticks ago, placed lead ticks into the window.
  function automatic void make_cell(input int f, input int lag, output logic [47:0] stamp, output logic [31:0] bytepos);
    longint common;
    real bytes;
    common = local_count() - core_epoch() - lag;
    if (flow_delay[f] == 0)
      common += 160;
    stamp = 48'(common);
    bytes = flow_origin[f] + flow_rate[f] * real'(common);
    bytepos = 32'(longint'(bytes));
  endfunction

  // TRAFFIC
  typedef enum int {TR_OFF, TR_SPLIT, TR_RANDOM, TR_ONE_PARITY, TR_SCRIPT, TR_PARK, TR_HOLD, TR_ORDER} traffic_t;
  traffic_t traffic = TR_OFF;
  int   traffic_permille = 1000;
  int   late_permille = 0;
  int   stray_permille = 0;
  int   focus_flow = -1;
  int   focus_permille = 0;
  int   one_parity = 0;       // the parity that TR_ONE_PARITY sends
  bit   negative_common = 0;  // stamps just before the epoch, in common time
  bit   parity_off[2] = '{0, 0};
  int   active_list[$];
  int   even_list[$];
  int   odd_list[$];
  typedef struct {
    bit valid[2];
    int flow[2];
    int lag[2];
    int offset[2];  // bytes added to the cell's position
  } lane_pair_t;
  lane_pair_t script[$];
  bit   park_done[FLOWS];
  int   park_winner[2] = '{-1, -1};
  int   park_offset = 0;
  int   hold_flow;
  logic [47:0] hold_stamp;
  logic [31:0] hold_bytepos;

  function automatic int pick_flow(int parity);
    if (parity == 0)
      return even_list.size() > 0 ? even_list[$urandom_range(0, even_list.size() - 1)] : 0;
    return odd_list.size() > 0 ? odd_list[$urandom_range(0, odd_list.size() - 1)] : 1;
  endfunction

  // WRITE ORDER TRAFFIC
  // Lane 0 brings the even flows of the write-order test, each timed by the
  // core time that its cycle 9 will see. The parked words arrive out of slot
  // order: the second slot first, then the first, then five later slots,
  // each as soon as it is less than 12 ticks ahead.
  localparam int ORDER_PARKED = 7;
  localparam int ORDER_SLOTS[ORDER_PARKED] = '{2, 0, 6, 8, 10, 12, 14};
  localparam int ORDER_LATE_SLOT = 4;
  localparam int ORDER_WINNER_LEAD = 48;
  longint order_base;         // slot of the first parked word
  int     order_offset;       // bytes added to the positions of the queued words
  int     order_sent = 0;     // parked words sent
  bit     order_late_sent = 0;
  bit     order_done = 0;

  function automatic longint ts_rises_until(longint t);
    longint first;
    first = 1 + TS_PERIOD / 2;
    return t < first ? 0 : (t - first) / TS_PERIOD + 1;
  endfunction

  // Called at a falling core edge: the port register loads at the next edge,
  // and cycle 9 sees the count as it was six core edges from now.
  function automatic longint cycle9_count();
    longint sample;
    sample = $time + core_period / 2 + 5 * core_period;
    return local_count() + ts_rises_until(sample) - ts_rises_until($time);
  endfunction

  function automatic void order_lane(output bit valid, output int flow, output int offset);
    longint now9;
    now9 = cycle9_count();
    valid = 0;
    flow = 0;
    offset = 0;
    if (order_done)
      return;

    // Parked words
    if (order_sent < ORDER_PARKED) begin
      longint slot;
      slot = order_base + ORDER_SLOTS[order_sent];
      if (now9 >= slot - 256 - 11) begin
        valid = 1;
        flow = int'(slot & 255);
        offset = order_offset;
        order_sent++;
      end
      return;
    end

    // The late word, whose slot passed two ticks before, once the first
    // parked word may be written
    valid = 1;
    if (!order_late_sent && now9 >= order_base - 250) begin
      flow = int'((order_base + ORDER_LATE_SLOT) & 255);
      offset = order_offset;
      order_late_sent = 1;
      return;
    end

    // Winners hold the port until every queued word may be written
    if (now9 < order_base + ORDER_SLOTS[ORDER_PARKED - 1] - 251 + 3) begin
      flow = int'((now9 + ORDER_WINNER_LEAD) & 254);
      return;
    end
    valid = 0;
    order_done = 1;
  endfunction

  always @(negedge clk_core) begin
    bit   valid[2];
    int   flow[2];
    int   lag[2];
    int   offset[2];
    logic [47:0] stamp[2];
    logic [31:0] bytepos[2];

    for (int lane = 0; lane < 2; lane++) begin
      valid[lane] = 0;
      flow[lane] = 0;
      offset[lane] = 0;
      lag[lane] = $urandom_range(0, 60);
      case (traffic)
        TR_SPLIT: begin
          valid[lane] = $urandom_range(0, 999) < traffic_permille;
          flow[lane] = pick_flow(lane);
        end
        TR_RANDOM: begin
          valid[lane] = $urandom_range(0, 999) < traffic_permille;
          flow[lane] = pick_flow($urandom_range(0, 1));
        end
        TR_ONE_PARITY: begin
          valid[lane] = $urandom_range(0, 999) < traffic_permille;
          flow[lane] = pick_flow(one_parity);
        end
        TR_ORDER: begin
          if (lane == 0)
            order_lane(valid[lane], flow[lane], offset[lane]);
        end
        TR_PARK: begin
          if (park_winner[lane] >= 0) begin
            valid[lane] = 1;
            flow[lane] = park_winner[lane];
          end else begin
            for (int ahead = 12; ahead <= 15; ahead++) begin
              int f;
              f = int'((local_count() + ahead) & 255);
              if ((f & 1) == lane && !park_done[f] && !valid[lane]) begin
                valid[lane] = 1;
                flow[lane] = f;
                offset[lane] = park_offset;
                park_done[f] = 1;
              end
            end
          end
        end
        default: ;
      endcase
      if (focus_flow >= 0 && $urandom_range(0, 999) < focus_permille) begin
        valid[lane] = 1;
        flow[lane] = focus_flow;
      end
      if (valid[lane] && $urandom_range(0, 999) < stray_permille)
        flow[lane] = $urandom_range(0, 255);
      if (valid[lane] && $urandom_range(0, 999) < late_permille)
        lag[lane] = $urandom_range(0, 1) ? 400 + $urandom_range(0, 2000) : -(1 << 17) - 200;
      if (valid[lane] && negative_common)
        lag[lane] = int'(local_count() - core_epoch()) + 1 + $urandom_range(0, 40);
      if (parity_off[flow[lane] & 1])
        valid[lane] = 0;
    end
    if (traffic == TR_SCRIPT && script.size() > 0) begin
      lane_pair_t step;
      step = script.pop_front();
      for (int lane = 0; lane < 2; lane++) begin
        valid[lane] = step.valid[lane];
        flow[lane] = step.flow[lane];
        lag[lane] = step.lag[lane];
        offset[lane] = step.offset[lane];
      end
    end
    for (int lane = 0; lane < 2; lane++) begin
      stamp[lane] = $urandom;
      bytepos[lane] = $urandom;
      if (valid[lane]) begin
        make_cell(flow[lane], lag[lane], stamp[lane], bytepos[lane]);
        bytepos[lane] += offset[lane];
      end
    end
    if (traffic == TR_HOLD) begin
      valid[0] = 1;
      flow[0] = hold_flow;
      stamp[0] = hold_stamp;
      bytepos[0] = hold_bytepos;
    end
    fab0_valid = valid[0];
    fab1_valid = valid[1];
    fab0_flow = 8'(flow[0]);
    fab1_flow = 8'(flow[1]);
    fab0_stamp = stamp[0];
    fab1_stamp = stamp[1];
    fab0_bytepos = bytepos[0];
    fab1_bytepos = bytepos[1];
  end

  // SEQUENCES
  // All three resets held from a random start for their minimum lengths plus
  // up to three core periods each, released in any order.
  task automatic start_all();
    int release_core;
    int release_ts;
    int release_apb;
    release_core = CORE_RESET_MIN + $urandom_range(0, 3);
    release_ts = TS_RESET_MIN + $urandom_range(0, 3);
    release_apb = APB_RESET_MIN + $urandom_range(0, 3);
    nominal_written = -1;
    for (int k = 1; k <= APB_RESET_MIN + 3; k++) begin
      @(negedge clk_core);
      #2;
      set_resets(k >= release_core, k >= release_ts, k >= release_apb);
    end
  endtask

  task automatic wait_ready();
    longint data;
    bit err;
    int tries;
    tries = 0;
    do begin
      apb_access(0, A_STATUS, 0, data, err);
      tries++;
      if (tries > 200) begin
        $display("BENCH FAIL watchdog: core never ready");
        $finish;
      end
    end while (err || data[0] == 0);
  endtask

  task automatic sync_epoch();
    @(negedge clk_ts);
    ts_sync = 1;
    @(negedge clk_ts);
    ts_sync = 0;
    ts_cycles(40);
  endtask

  task automatic standard_setup(input int flows_per_parity, input int hold_shift, input int lock_tol);
    int f;
    wait_ready();
    sync_epoch();
    apb_write(A_LOCK_CFG, (longint'(lock_tol) << 16) | 2);
    apb_write(A_HOLD_CFG, hold_shift);
    even_list.delete();
    odd_list.delete();
    for (int k = 0; k < flows_per_parity; k++) begin
      f = (k * 37 * 2) % 256;
      set_flow(f, 300.0 + 7.0 * k, real'($urandom_range(0, 60)) - 30.0, 'h2000 + 97 * k, 'h400 + 13 * k,
               k % 3 == 0 ? 0 : 200 + 40 * k);
      even_list.push_back(f);
      f = (k * 37 * 2 + 129) % 256;
      set_flow(f, 310.0 + 5.0 * k, real'($urandom_range(0, 60)) - 30.0, 'h1800 + 53 * k, 'h300 + 29 * k,
               k % 3 == 1 ? 0 : 250 + 30 * k);
      odd_list.push_back(f);
    end
  endtask

  task automatic read_counters(output longint value[8]);
    for (int k = 0; k < 8; k++)
      apb_read(A_STAMPS0 + 4 * k, value[k]);
  endtask

  task automatic read_bitmaps();
    longint data;
    for (int k = 0; k < 24; k++)
      apb_read(A_LOCKED + 4 * k, data);
  endtask

  task automatic quiet(input int cycles);
    traffic = TR_OFF;
    core_cycles(cycles);
  endtask

  // Take cycle of the last access in the surviving copy of the model
  function automatic longint last_take();
    return hyp.size() > 0 ? hyp[0].apb_take_cycle : 0;
  endfunction

  task automatic print_latency();
    int total;
    total = 0;
    foreach (hyp[0].latency_hist[latency]) begin
      $display("latency %0d cycles: %0d words", latency, hyp[0].latency_hist[latency]);
      total += hyp[0].latency_hist[latency];
    end
    $display("latency histogram: %0d words, %0d stamps with an empty queue and no park off 10 cycles",
             total, hyp[0].latency_errors);
    if (hyp[0].latency_errors != 0)
      fail("stamp-to-word latency is not 10 cycles with an empty queue and no park");
  endtask

  // TESTS
  task automatic test_workload();
    longint first_count[2];
    longint last_count[2];
    longint first_cycle[2];
    longint last_cycle[2];
    longint value[8];
    longint rate;

    standard_setup(24, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 1000;
    core_cycles(2000);

    // Throughput from the STAMPS counters, each read's take cycle known from its value
    for (int p = 0; p < 2; p++) begin
      apb_read(A_STAMPS0 + 4 * p, first_count[p]);
      first_cycle[p] = last_take();
    end
    core_cycles(6000);
    for (int p = 0; p < 2; p++) begin
      apb_read(A_STAMPS0 + 4 * p, last_count[p]);
      last_cycle[p] = last_take();
    end
    rate = 0;
    for (int p = 0; p < 2; p++)
      rate += (last_count[p] - first_count[p]) * 1000 / (last_cycle[p] - first_cycle[p]);
    $display("FIGURE stamps_per_kcycle %0d", rate);
    if (rate < 2000)
      fail($sformatf("throughput %0d stamps per 1000 cycles, goal 2000", rate));

    // Random parity at rated load, with late and stray stamps
    traffic = TR_RANDOM;
    traffic_permille = 919;
    late_permille = 20;
    stray_permille = 20;
    core_cycles(5000);
    read_counters(value);
    read_bitmaps();
    late_permille = 0;
    stray_permille = 0;
    quiet(400);
    read_counters(value);
    print_latency();
  endtask


  task automatic expect_model(input bit condition, input string text);
    if (!condition)
      fail(text);
  endtask

  task automatic pulse_ts_sync_at(input int delay_ts);
    ts_cycles(delay_ts);
    ts_sync = 1;
    @(negedge clk_ts);
    ts_sync = 0;
  endtask

  function automatic void add_script(int flow0, int flow1, bit valid0, bit valid1);
    lane_pair_t step;
    step.valid[0] = valid0;
    step.valid[1] = valid1;
    step.flow[0] = flow0;
    step.flow[1] = flow1;
    step.lag[0] = $urandom_range(0, 60);
    step.lag[1] = $urandom_range(0, 60);
    step.offset[0] = 0;
    step.offset[1] = 0;
    script.push_back(step);
  endfunction

  task automatic run_script();
    traffic = TR_SCRIPT;
    wait (script.size() == 0);
    traffic = TR_OFF;
  endtask

  // Same-flow spacings of 1 to 9 cycles, both lanes on one flow, and APB
  // configuration accesses to a flow while its stamps are in flight.
  task automatic test_spacing();
    int even_flow;
    int odd_flow;
    longint data;

    standard_setup(6, 3, 4);
    even_flow = even_list[0];
    odd_flow = odd_list[0];
    traffic = TR_SPLIT;
    traffic_permille = 500;
    core_cycles(1500);

    for (int pass = 0; pass < 3; pass++)
      for (int spacing = 1; spacing <= 9; spacing++) begin
        for (int n = 0; n < 6; n++) begin
          add_script(even_flow, pass == 2 ? even_flow : odd_flow, 1, pass != 0);
          for (int gap = 1; gap < spacing; gap++)
            add_script(even_list[1], odd_list[1], pass == 1, pass == 1);
        end
        for (int gap = 0; gap < 12; gap++)
          add_script(0, 0, 0, 0);
      end
    run_script();
    core_cycles(200);

    for (int n = 0; n < 40; n++) begin
      add_script(odd_flow, odd_flow, 1, 1);
      add_script(even_flow, even_flow, 1, n % 3 == 0);
    end
    run_script();
    core_cycles(200);

    // Configuration under traffic to the same flow
    traffic = TR_SPLIT;
    traffic_permille = 400;
    focus_flow = even_flow;
    focus_permille = 250;
    apb_write(A_GAINS + 8 * even_flow, 'h0300_1800);
    apb_read(A_FREQ + 4 * even_flow, data);
    apb_write(A_GAINS + 8 * even_flow + 4, 900);
    apb_read(A_GAINS + 8 * even_flow, data);
    apb_read(A_FREQ + 4 * even_flow, data);
    apb_read(A_GAINS + 8 * even_flow + 4, data);
    focus_flow = odd_flow;
    apb_write(A_GAINS + 8 * odd_flow, 'h0500_2200);
    apb_read(A_FREQ + 4 * odd_flow, data);
    apb_write(A_GAINS + 8 * odd_flow + 4, 0);
    apb_read(A_FREQ + 4 * odd_flow, data);
    focus_flow = -1;
    core_cycles(600);
    for (int k = 0; k < 4; k++)
      apb_read(A_FREQ + 4 * even_list[k], data);
    traffic = TR_OFF;
    core_cycles(300);
    read_counters(data_dummy);
  endtask

  longint data_dummy[8];

  // Epoch changes in mid-traffic and frequency words written near the NCO slot
  task automatic test_epoch();
    longint data;
    int flow;

    standard_setup(8, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 600;
    core_cycles(1500);
    for (int k = 0; k < 3; k++) begin
      pulse_ts_sync_at(200 + 37 * k);
      core_cycles(400);
      apb_read(A_STATUS, data);
    end
    core_cycles(1000);

    // One flow every few cycles crosses its own slot at every phase of the round
    flow = even_list[2];
    for (int n = 0; n < 700; n++) begin
      add_script(flow, odd_list[2], 1, n % 4 == 0);
      add_script(0, 0, 0, 0);
      if (n % 2 == 0)
        add_script(flow, 0, 1, 0);
      add_script(0, 0, 0, 0);
      add_script(0, 0, 0, 0);
    end
    run_script();
    apb_read(A_FREQ + 4 * flow, data);

    // Epoch change while that flow is in flight
    for (int n = 0; n < 400; n++)
      add_script(flow, odd_list[2], 1, 1);
    fork
      run_script();
      pulse_ts_sync_at(150);
    join
    core_cycles(300);
    traffic = TR_SPLIT;
    core_cycles(1500);
    read_counters(data_dummy);
  endtask

  // Flows stop past the holdover interval and resume from their integrator
  task automatic test_holdover();
    longint data;
    int held_even;
    int held_odd;

    standard_setup(6, 0, 4);
    traffic = TR_SPLIT;
    traffic_permille = 300;
    core_cycles(1500);
    held_even = even_list.pop_back();
    held_odd = odd_list.pop_back();
    core_cycles(400);
    apb_read(A_HOLDOVER + 4 * (held_even / 32), data);
    apb_read(A_FREQ + 4 * held_even, data);
    core_cycles(1400);
    for (int k = 0; k < 8; k++)
      apb_read(A_HOLDOVER + 4 * k, data);
    expect_model(hyp[0].hold[held_even] && hyp[0].hold[held_odd], "held flows not in holdover in the model");
    apb_read(A_FREQ + 4 * held_even, data);
    apb_read(A_FREQ + 4 * held_odd, data);

    // Resume
    even_list.push_back(held_even);
    odd_list.push_back(held_odd);
    core_cycles(600);
    for (int k = 0; k < 8; k++)
      apb_read(A_HOLDOVER + 4 * k, data);
    apb_read(A_FREQ + 4 * held_even, data);
    apb_read(A_FREQ + 4 * held_odd, data);

    // Deactivate and activate again under traffic
    apb_write(A_FLOW_CMD, held_even);
    core_cycles(300);
    apb_read(A_ACTIVE + 4 * (held_even / 32), data);
    apb_write(A_FLOW_CMD, 'h100 | held_even);
    core_cycles(600);
    read_counters(data_dummy);
    read_bitmaps();

    test_flags();
    test_park();
    test_write_order();
  endtask

  // EVERY FLOW
  task automatic enable_all_flows(input real bytes_per_round);
    longint word;
    word = nominal_word(bytes_per_round);
    for (int f = 0; f < FLOWS; f++) begin
      if (flow_enabled[f])
        continue;
      flow_rate[f] = bytes_per_round / 256.0;
      flow_origin[f] = $urandom_range(0, 4095);
      flow_delay[f] = 0;
      if (word != nominal_written) begin
        apb_write(A_NOMINAL_LO, word & 'hFFFF_FFFF);
        apb_write(A_NOMINAL_HI, word >> 32);
        nominal_written = word;
      end
      apb_write(A_FLOW_CMD, 'h100 | f);
      flow_enabled[f] = 1;
      if (f % 2 == 0)
        even_list.push_back(f);
      else
        odd_list.push_back(f);
    end
  endtask

  // One stamp of each flow (two on consecutive cycles when doubled), an even
  // and an odd flow of one row side by side
  task automatic stamp_every_flow(input bit doubled);
    for (int r = 0; r < FLOWS / 2; r++)
      repeat (doubled ? 2 : 1)
        add_script(2 * r, 2 * r + 1, 1, 1);
    run_script();
    core_cycles(12);
  endtask

  task automatic wait_slot(input int slot);
    do
      @(negedge clk_ts);
    while ((local_count() & 255) != slot);
  endtask

  task automatic read_bitmap_group(input int base);
    longint data;
    for (int k = 0; k < 8; k++)
      apb_read(base + 4 * k, data);
  endtask

  function automatic int model_flags(int group);
    int count;
    count = 0;
    for (int f = 0; f < FLOWS; f++)
      count += group == 0 ? hyp[0].lock[f] : group == 1 ? hyp[0].hold[f] : hyp[0].act[f];
    return count;
  endfunction

  // LOCKED, HOLDOVER and ACTIVE of all 256 flows through the ACQ rules: a
  // holdover tick alone keeps ACQ, holdover clears it, and a skip behind a
  // reseed keeps it. With LOCK_N at 1 and the widest tolerance, LOCK shows
  // whether the last stamp was an update or a reseed.
  task automatic test_flags();
    traffic = TR_SPLIT;
    traffic_permille = 500;
    apb_write(A_LOCK_CFG, (longint'('hFFF) << 16) | 1);
    apb_write(A_HOLD_CFG, 0);
    enable_all_flows(400.0);
    core_cycles(300);
    read_bitmaps();
    expect_model(model_flags(2) == FLOWS, "not every flow active in the model");
    traffic = TR_OFF;

    // One tick between two stamps
    wait_slot(16);
    stamp_every_flow(0);
    wait_slot(16);
    stamp_every_flow(0);
    read_bitmap_group(A_LOCKED);
    expect_model(model_flags(0) == FLOWS, "not every flow locked in the model");

    // Three ticks without a stamp
    core_cycles(1400);
    read_bitmap_group(A_HOLDOVER);
    read_bitmap_group(A_LOCKED);
    expect_model(model_flags(1) == FLOWS, "not every flow in holdover in the model");

    // Reseed and skip, then update
    apb_write(A_HOLD_CFG, 7);
    stamp_every_flow(1);
    read_bitmap_group(A_LOCKED);
    read_bitmap_group(A_HOLDOVER);
    expect_model(model_flags(0) == 0 && model_flags(1) == 0, "reseeded flows locked or held in the model");
    stamp_every_flow(0);
    read_bitmaps();
    expect_model(model_flags(0) == FLOWS, "updated flows not locked in the model");
  endtask

  // Each pipeline parks a word for every flow whose slot comes up, then a
  // stream of words that win the port holds the parked ones back until they
  // drain in deadline order. Each parked word moves its flow's rate by tens
  // of bytes per round, so the mapper shows the round in which it takes effect.
  task automatic park_burst(input int slot, input int offset);
    for (int f = slot + 10; f < slot + 36; f++)
      apb_write(A_GAINS + 8 * (f & 255), 'h0080_4000);
    for (int f = 0; f < FLOWS; f++)
      park_done[f] = 0;
    park_offset = offset;
    wait_slot(slot);
    traffic = TR_PARK;
    core_cycles(24);
    park_winner[0] = int'((local_count() + 120) & 254);
    park_winner[1] = park_winner[0] + 1;
    core_cycles(36);
    traffic = TR_OFF;
    park_winner[0] = -1;
    park_winner[1] = -1;
    core_cycles(700);
  endtask

  task automatic test_park();
    park_burst(40, 800);
    park_burst(150, -700);
    park_burst(230, 1500);
  endtask

  // The model's write queue of pipeline 0 holds the parked words, or, once
  // the late word has joined, every queued word but the first slot's.
  function automatic bit model_queue_as_planned(bit late_joined);
    longint wanted[$];
    longint held[$];
    for (int k = 0; k < ORDER_PARKED; k++)
      if (!late_joined || ORDER_SLOTS[k] != 0)
        wanted.push_back(order_base + ORDER_SLOTS[k]);
    if (late_joined)
      wanted.push_back(order_base + ORDER_LATE_SLOT);
    foreach (hyp[0].write_queue[0][k])
      held.push_back(hyp[0].write_queue[0][k].slot);
    wanted.sort();
    held.sort();
    if (held.size() != wanted.size())
      return 0;
    foreach (held[k])
      if (held[k] != wanted[k])
        return 0;
    return 1;
  endfunction

  // Seven parked words of pipeline 0 and one late word wait in its write
  // queue together, having arrived out of slot order, while a stream of
  // nearer words holds the port until all of them may be written. The mapper
  // then shows whether each word reached its RAM row exactly once and before
  // its slot. The slots are those of flows 248 to 6 from an odd round on, so
  // the queued words differ in S[8] and the circle of slots that starts at
  // now wraps while they wait.
  task automatic test_write_order();
    for (int k = 0; k <= ORDER_SLOTS[ORDER_PARKED - 1]; k += 2)
      apb_write(A_GAINS + 8 * ((504 + k) & 255), 'h0080_4000);
    order_base = local_count() + 290;
    order_base += (504 - order_base % 512 + 512) % 512;
    order_offset = 600;
    order_sent = 0;
    order_late_sent = 0;
    order_done = 0;
    traffic = TR_ORDER;

    // Seven parked words, the first not yet writable
    wait (order_sent == ORDER_PARKED);
    core_cycles(10);
    expect_model(model_queue_as_planned(0),
                 "write order: the seven parked words are not all queued in the model");

    // The late word joins as the first parked word is written
    wait (order_late_sent);
    core_cycles(10);
    expect_model(model_queue_as_planned(1),
                 "write order: the late word did not take the first word's place in the model");

    wait (order_done);
    traffic = TR_OFF;
    core_cycles(20);
    expect_model(hyp[0].write_queue[0].size() == 0, "write order: words left in the model's queue");

    // Every word's slot, and the mapper output three ticks later
    while (local_count() < order_base + ORDER_SLOTS[ORDER_PARKED - 1] + 8)
      core_cycles(1);
  endtask

  // Rated load with random parity, then an overload whose drops must be counted exactly
  task automatic test_rated();
    longint value[8];
    longint dropped;

    standard_setup(16, 3, 4);
    quiet(200);
    for (int k = 0; k < 8; k++)
      apb_write(A_STAMPS0 + 4 * k, 0);
    traffic = TR_RANDOM;
    traffic_permille = 919;
    core_cycles(9000);
    quiet(200);
    read_counters(value);
    $display("rated load: %0d stamps processed, %0d dropped by full queues", value[0] + value[1], value[2] + value[3]);
    print_latency();

    // Overload: both lanes bring even flows
    for (int k = 0; k < 8; k++)
      apb_write(A_STAMPS0 + 4 * k, 0);
    traffic = TR_ONE_PARITY;
    traffic_permille = 1000;
    core_cycles(2000);
    traffic_permille = 700;
    core_cycles(1000);
    quiet(200);
    read_counters(value);
    dropped = hyp[0].queue_drop[0];
    $display("overload: %0d descriptors dropped and counted", value[2]);
    if (dropped < 500)
      fail("overload run dropped too few descriptors to test the count");
  endtask

  // Core reset alone: mid-traffic, in each APB phase, held long, and in the epoch handshake
  task automatic test_reset_core();
    longint data;
    bit err;

    standard_setup(4, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 500;
    core_cycles(1500);

    // Mid-traffic at the minimum length, an access in the first cycle after release
    pulse_core_reset(CORE_RESET_MIN);
    core_cycles(3);
    apb_access(0, A_STATUS, 0, data, err, 1);
    traffic = TR_OFF;
    standard_setup(2, 3, 4);
    traffic = TR_SPLIT;
    core_cycles(800);

    // In every phase of an APB access
    for (int offset = 0; offset < 8; offset++) begin
      fork
        apb_access(offset % 2, A_LOCK_CFG, 'h0003_0001, data, err);
        begin
          repeat (offset) @(posedge pclk);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      traffic = TR_OFF;
      standard_setup(2, 3, 4);
      apb_read(A_LOCK_CFG, data);
      traffic = TR_SPLIT;
      core_cycles(300);
    end

    // Held long while ts runs: the NCO holds its phases and sends nothing
    pulse_core_reset(3000);
    traffic = TR_OFF;
    standard_setup(3, 3, 4);
    traffic = TR_SPLIT;
    core_cycles(800);

    // In each phase of the epoch handshake
    for (int offset = 0; offset < 4; offset++) begin
      fork
        pulse_ts_sync_at(5);
        begin
          ts_cycles(5 + offset);
          pulse_core_reset(CORE_RESET_MIN);
        end
      join
      core_cycles(200);
      apb_read(A_STATUS, data);
      traffic = TR_OFF;
      standard_setup(2, 3, 4);
      apb_read(A_STATUS, data);
      traffic = TR_SPLIT;
      core_cycles(300);
    end
  endtask

  // ts reset alone: mid-traffic and in each phase of the epoch handshake
  task automatic test_reset_ts();
    longint data;

    standard_setup(6, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 600;
    core_cycles(1500);

    pulse_ts_reset(TS_RESET_MIN);
    @(posedge clk_ts);
    apb_read(A_STATUS, data);
    core_cycles(300);
    apb_read(A_STATUS, data);
    sync_epoch();
    core_cycles(1200);

    for (int offset = 0; offset < 6; offset++) begin
      fork
        pulse_ts_sync_at(3);
        begin
          ts_cycles(3 + offset);
          pulse_ts_reset(TS_RESET_MIN);
        end
      join
      core_cycles(60);
      apb_read(A_STATUS, data);
      core_cycles(400);
      sync_epoch();
      core_cycles(600);
    end
    read_counters(data_dummy);

    // flows stopped around a ts reset
    core_cycles(600);
    stop_sweep();
  endtask

  // Flows stopped around a ts reset. The reset falls from the edge that
  // samples the FLOW_CMD write's setup phase to 90 ns after it, so that the
  // stop word meets TVC low in its cycle 10 or waits parked in the write
  // queue. The flow's stamps go on, and once the silent round has passed
  // the flow must never be sent.
  bit stop_watch[FLOWS];

  always @(posedge clk_ts)
    if (!test_mode && map_valid === 1'b1 && stop_watch[map_flow])
      fail($sformatf("stopped flow %0d sent after a ts reset", map_flow));

  task automatic test_ts_stop();
    standard_setup(6, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 500;
    core_cycles(1200);
    stop_sweep();
  endtask

  task automatic stop_sweep();
    longint data;
    int flow;

    for (int step = 0; step < 12; step++) begin
      flow = step % 2 == 0 ? even_list[(step / 2) % even_list.size()] : odd_list[(step / 2) % odd_list.size()];
      fork
        apb_write(A_FLOW_CMD, flow);
        begin
          @(posedge pclk iff (psel === 1'b1 && penable === 1'b0));
          #(longint'(step) * 8200);
          pulse_ts_reset(TS_RESET_MIN);
        end
      join
      core_cycles(400);
      stop_watch[flow] = 1;
      sync_epoch();
      core_cycles(800);
      apb_read(A_ACTIVE + 4 * (flow / 32), data);
      if (data[flow % 32])
        fail($sformatf("flow %0d still active after its stop", flow));
      stop_watch[flow] = 0;
      apb_write(A_FLOW_CMD, 'h100 | flow);
      core_cycles(600);
    end
    read_counters(data_dummy);
  endtask

  // A ts reset alone. The core drops its epoch, so stamps are discarded as
  // idle until the next ts_sync, after which every flow locks again.
  task automatic expect_all_locked(input string moment);
    longint data;
    int locked;
    locked = 0;
    for (int k = 0; k < 8; k++) begin
      apb_read(A_LOCKED + 4 * k, data);
      for (int b = 0; b < 32; b++)
        if (data[b])
          locked++;
    end
    $display("locked flows %s: %0d of %0d", moment, locked, even_list.size() + odd_list.size());
    if (locked != even_list.size() + odd_list.size())
      fail($sformatf("not every active flow locked %s", moment));
  endtask

  task automatic test_ts_reacquire();
    standard_setup(10, 3, 32);
    traffic = TR_SPLIT;
    traffic_permille = 800;
    core_cycles(6000);
    reacquire_after_ts_reset();
  endtask

  task automatic reacquire_after_ts_reset();
    longint data;
    longint counts_before[8];
    longint counts_after[8];

    expect_all_locked("before the ts reset");

    pulse_ts_reset(TS_RESET_MIN);
    core_cycles(60);
    apb_read(A_STATUS, data);
    if (data[2])
      fail("EPOCH_OK set after a ts reset");
    read_counters(counts_before);
    core_cycles(40 * 350);
    read_counters(counts_after);
    apb_read(A_STATUS, data);
    if (data[2])
      fail("EPOCH_OK set 40 rounds after a ts reset without ts_sync");
    if (counts_after[0] + counts_after[1] != counts_before[0] + counts_before[1])
      fail($sformatf("%0d stamps processed after a ts reset without ts_sync",
                     counts_after[0] + counts_after[1] - counts_before[0] - counts_before[1]));
    if (counts_after[6] + counts_after[7] == counts_before[6] + counts_before[7])
      fail("no stamp counted in IDLE_DROP after a ts reset");

    sync_epoch();

    // Cells stamped just before the new epoch carry a common time below 0,
    // so every high bit of the stamp is 1. Both lanes send odd flows, so
    // that pipeline 1's queue runs through every ring slot.
    traffic = TR_ONE_PARITY;
    one_parity = 1;
    traffic_permille = 1000;
    negative_common = 1;
    core_cycles(60);
    negative_common = 0;
    one_parity = 0;
    traffic = TR_SPLIT;
    traffic_permille = 800;
    core_cycles(200);
    read_counters(counts_after);

    core_cycles(6000);
    expect_all_locked("after the ts reset and a new ts_sync");
  endtask

  // APB reset alone in each phase of an access, and an access right after it
  task automatic test_reset_apb();
    longint data;
    bit err;
    int flow;

    standard_setup(4, 3, 4);
    traffic = TR_SPLIT;
    traffic_permille = 500;
    core_cycles(980);

    // The written flow gets no stamps, so a write that may or may not have
    // happened leaves only its config row open until the next read.
    // Its pipeline gets no stamps either from 20 cycles before the write
    // until that read returns. The issue cycle of either command is not
    // seen at the ports, and it would move the stamps queued behind it and
    // leave the other flows with sub-byte differences that the mapper
    // shows only rarely.
    flow = even_list[1];
    even_list.delete(1);
    for (int offset = 0; offset < 10; offset++) begin
      parity_off[flow & 1] = 1;
      core_cycles(20);
      fork
        apb_access(1, A_GAINS + 8 * flow, 'h0100_0000 + 'h100 * offset, data, err);
        begin
          repeat (offset) @(posedge pclk);
          pulse_apb_reset(APB_RESET_MIN);
        end
      join
      repeat (4) @(posedge pclk);
      apb_read(A_GAINS + 8 * flow, data);
      parity_off[flow & 1] = 0;
      apb_read(A_ID, data);
      core_cycles(180);
    end
    core_cycles(20);
    read_counters(data_dummy);
  endtask

  // All resets together at their minimum lengths from a running state
  task automatic test_reset_all();
    for (int round = 0; round < 3; round++) begin
      standard_setup(3, 3, 4);
      traffic = TR_SPLIT;
      traffic_permille = 700;
      core_cycles(700 + $urandom_range(0, 300));
      core_cycles($urandom_range(0, 7));
      start_all();
      traffic = TR_OFF;
    end
    standard_setup(3, 3, 4);
    traffic = TR_SPLIT;
    core_cycles(800);
    test_scan();
  endtask

  // TEST MODE
  // Test mode is entered and left while all four clocks are low and no edge
  // is near, so that no tree takes a shortened pulse.
  task automatic wait_all_clocks_low();
    int half;
    longint t;
    half = core_period / 2;
    @(negedge clk_shift);
    forever begin
      t = $time;
      if (!clk_core && !clk_ts && !pclk && !clk_shift && t % half >= 3 && t % half <= half - 3
          && (t - 1) % (TS_PERIOD / 2) >= 3 && (t - 1) % (TS_PERIOD / 2) <= TS_PERIOD / 2 - 3)
        break;
      #2;
    end
  endtask

  // scan_en falls for five clk_shift cycles. The trees take no edge from C1
  // to R5, and in between each gives exactly two pulses: core, then ts, then
  // APB. A descriptor held on lane 0 with a large phase error is taken once
  // per core pulse, and the ts count moves by one per ts pulse, so both
  // counts show at the mapper.
  // The macro model takes the gap before R6 as a clock period, so the state
  // RAMs are kept free of writes from 12 cycles before C1 to R7.
  task automatic capture(input int flow, input int offset);
    traffic = TR_OFF;
    repeat (12)
      @(negedge clk_shift);
    hold_flow = flow;
    make_cell(flow, 0, hold_stamp, hold_bytepos);
    hold_bytepos += offset;
    traffic = TR_HOLD;
    scan_en = 0;
    shift_stepping = 0;
    @(negedge clk_shift);
    shift_checking = 0;
    if (!scan_chains) begin
      core_step();
      core_step();
      ts_step();
      ts_step();
      apb_step();
      apb_step();
    end
    @(negedge clk_shift);
    traffic = TR_OFF;
    repeat (3)
      @(negedge clk_shift);
    scan_en = 1;
    repeat (5)
      @(negedge clk_shift);
    shift_stepping = !scan_chains;
    shift_checking = !scan_chains;
    repeat (3)
      @(negedge clk_shift);
    traffic = TR_SPLIT;
  endtask

  // Shift mode runs the design on clk_shift alone, then captures, then every
  // domain is reset as test mode requires.
  task automatic test_scan();
    traffic = TR_OFF;
    core_cycles(40);
    wait_all_clocks_low();
    test_mode = 1;
    scan_en = 1;
    scan_chains = 0;
    shift_cycles_watching_chains(5);
    shift_stepping = !scan_chains;
    shift_cycles_watching_chains(20);
    shift_checking = !scan_chains;
    traffic = TR_SPLIT;
    traffic_permille = 500;
    shift_cycles_watching_chains(280);
    for (int n = 0; n < 4; n++) begin
      // A netlist's capture would start from shifted data and write its
      // RAMs at random rows, so only the RTL captures here; the controllers'
      // pulses in the netlist are the capture-sequence simulation's part.
      if (!scan_chains)
        capture(n % 2 == 0 ? even_list[n / 2] : odd_list[n / 2], 900 - 500 * n);
      shift_cycles_watching_chains(150);
    end
    traffic = TR_OFF;
    repeat (20)
      @(negedge clk_shift);
    wait_all_clocks_low();
    shift_stepping = 0;
    shift_checking = 0;
    test_mode = 0;
    scan_en = 0;
    core_edge_skew = 0;
    core_edge_skew = core_edges - core_edges_before($time);
    // A netlist leaves test mode holding shifted data, which the model did
    // not follow, so its mapper is not checked until every domain has been
    // reset; from then on the netlist must match the model again.
    if (scan_chains) begin
      checks_paused = 1;
      start_all();
      checks_paused = 0;
    end
    core_cycles(200);
    start_all();
    standard_setup(3, 3, 4);
    traffic = TR_SPLIT;
    core_cycles(800);
  endtask

  // Lock from reset through the nominal path with flows a few tens of ppm off
  task automatic test_lock();
    longint data;
    int locked;

    standard_setup(10, 3, 32);
    traffic = TR_SPLIT;
    traffic_permille = 800;
    core_cycles(6000);
    locked = 0;
    for (int k = 0; k < 8; k++) begin
      apb_read(A_LOCKED + 4 * k, data);
      for (int b = 0; b < 32; b++)
        if (data[b])
          locked++;
    end
    $display("locked flows: %0d of %0d", locked, even_list.size() + odd_list.size());
    if (locked != even_list.size() + odd_list.size())
      fail("not every active flow locked");

    // a ts reset alone, then lock again after ts_sync
    reacquire_after_ts_reset();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "spacing": test_spacing();
      "epoch": test_epoch();
      "holdover": test_holdover();
      "rated": test_rated();
      "reset_core": test_reset_core();
      "reset_ts": test_reset_ts();
      "ts_stop": test_ts_stop();
      "ts_reacquire": test_ts_reacquire();
      "reset_apb": test_reset_apb();
      "reset_all": test_reset_all();
      "lock": test_lock();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns;
    if (!$value$plusargs("watchdog_ns=%d", limit_ns))
      limit_ns = 200000;
    #(limit_ns * 1000);
    $display("BENCH FAIL watchdog after %0d ns", limit_ns);
    $finish;
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    begin
      dcr_model first;
      first = new();
      hyp.push_back(first);
    end
    start_all();
    run_test();
    quiet(300);
    $display("%s: %0d mapper cycles and %0d APB answers checked, %0d open outcomes at the end", test_name,
             checks_map, checks_apb, hyp.size());
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
