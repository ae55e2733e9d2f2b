`timescale 1ns/1ps

module fw_tb;

  // CLOCKS AND RESETS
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

  // TIME
  logic [47:0] count;
  logic [47:0] gray;
  logic        time_valid;
  logic [47:0] now;
  logic        tvc;

  dcr_time_ts u_time_ts (
    .clk        (ts_clk),
    .rst        (ts_rst),
    .early_rst  (ts_early_rst),
    .ts_sync    (1'b0),
    .epoch_ack  (1'b0),
    .count      (count),
    .gray       (gray),
    .time_valid (time_valid),
    .epoch_req  (),
    .epoch_data ()
  );

  // GRAY BUS SKEW
  // With +skew_ps, bit 0 of the Gray bus reaches the core that much later
  // than the other bits, so that two ticks can arrive in one core cycle.
  int          skew_ps = 0;
  logic [47:0] gray_late;
  logic [47:0] gray_core;

  always @(gray[0])
    gray_late[0] <= #(skew_ps * 1ps) gray[0];

  always @(gray[47:1])
    gray_late[47:1] <= #100ps gray[47:1];

  assign gray_core = skew_ps > 0 ? gray_late : gray;

  dcr_time_core u_time_core (
    .clk        (core_clk),
    .rst        (core_rst),
    .gray       (gray_core),
    .time_valid (time_valid),
    .epoch_req  (1'b0),
    .epoch_data ('0),
    .epoch_ack  (),
    .fw_held    (1'b0),
    .now        (now),
    .tvc        (tvc),
    .epoch      (),
    .epoch_ok   (),
    .acq_clear  ()
  );

  // INITIALIZATION SWEEP
  logic [7:0] init_count = '0;
  logic       init_busy;

  always @(posedge core_clk) begin
    if (core_rst)
      init_count <= '0;
    else if (!init_count[7])
      init_count <= init_count + 8'd1;
  end

  assign init_busy = ~init_count[7] | core_rst;

  // DEVICES
  logic        word_valid [2];
  logic [6:0]  word_row [2];
  logic [40:0] word_data [2];
  logic [17:0] word_slot [2];
  logic        rd_en [2];
  logic [6:0]  rd_row;
  logic [40:0] rd_data [2];

  dcr_fw_write #(
    .PARITY (1'b0)
  ) u_fw0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .rd_clk     (ts_clk),
    .now        (now[17:0]),
    .tvc        (tvc),
    .init_busy  (init_busy),
    .init_row   (init_count[6:0]),
    .word_valid (word_valid[0]),
    .word_row   (word_row[0]),
    .word_data  (word_data[0]),
    .word_slot  (word_slot[0]),
    .rd_en      (rd_en[0]),
    .rd_row     (rd_row),
    .rd_data    (rd_data[0])
  );

  dcr_fw_write #(
    .PARITY (1'b1)
  ) u_fw1 (
    .clk        (core_clk),
    .rst        (core_rst),
    .rd_clk     (ts_clk),
    .now        (now[17:0]),
    .tvc        (tvc),
    .init_busy  (init_busy),
    .init_row   (init_count[6:0]),
    .word_valid (word_valid[1]),
    .word_row   (word_row[1]),
    .word_data  (word_data[1]),
    .word_slot  (word_slot[1]),
    .rd_en      (rd_en[1]),
    .rd_row     (rd_row),
    .rd_data    (rd_data[1])
  );

  // ERRORS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("ERROR at %0t: %s", $time, message);
  endtask

  // GATED ENTRY FIELDS
  // Behind a clock gate, word, row and round may change only on a rising core clock edge.
  always @(u_fw0.entry_word or u_fw0.entry_row or u_fw0.entry_round)
    if ($time > 0 && !core_clk)
      fail("pipeline 0 entry field changed while core_clk is low");

  always @(u_fw1.entry_word or u_fw1.entry_row or u_fw1.entry_round)
    if ($time > 0 && !core_clk)
      fail("pipeline 1 entry field changed while core_clk is low");

  // WRITE QUEUE MODEL
  // The model keeps each pipeline's pending words and, in every cycle,
  // names the write that the rules allow: the smallest lead among entries
  // 6 to 251 ticks ahead, with a new word replacing a queued one of the
  // same row and slot. From the cycle after TVC falls until the queue is
  // empty with TVC high, the queue is held: it is written in deadline order
  // as it stood, without slots and not in the first cycle with TVC low, and
  // a new word replaces every entry of its row or joins the end.
  typedef struct packed {
    logic [6:0]  row;
    logic [17:0] slot;
    logic [40:0] data;
  } word_t;

  word_t       pending [2][$];
  word_t       next_pending [2][$];
  logic [40:0] ram_data [2][128];
  logic [17:0] ram_slot [2][128];
  bit          ram_known [2][128];
  bit          slot_known [2][128];  // cleared when the count restarts
  bit          model_write [2];
  word_t       model_word [2];
  int          writes [2];
  int          direct [2];
  int          deepest [2];
  int          replaced [2];
  bit          model_replaced [2];
  int          replaced_direct [2];  // a queued entry freed by the word that replaces it
  int          held_writes [2];      // written while the queue was held
  int          held_late [2];        // of those, written with TVC back
  bit          held_model [2] = '{1'b1, 1'b1};
  bit          tvc_before_model = 1'b0;

  function automatic int lead_of(input logic [17:0] slot, input logic [17:0] time_now);
    return int'(18'(slot - time_now));
  endfunction

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      word_t candidates [$];
      int    best;
      int    arrival;
      bit    drain;

      candidates = pending[p];
      model_replaced[p] = 1'b0;
      arrival = -1;
      drain = held_model[p] && (tvc || !tvc_before_model);

      if (word_valid[p] && !held_model[p]) begin
        int found;
        found = -1;
        foreach (candidates[i])
          if (candidates[i].row == word_row[p] && candidates[i].slot == word_slot[p])
            found = i;
        if (found >= 0) begin
          candidates[found].data = word_data[p];
          model_replaced[p] = 1'b1;
          replaced[p]++;
        end else begin
          candidates.push_back({word_row[p], word_slot[p], word_data[p]});
        end
      end else if (word_valid[p]) begin
        bit found;
        found = 1'b0;
        foreach (candidates[i])
          if (candidates[i].row == word_row[p]) begin
            candidates[i].data = word_data[p];
            found = 1'b1;
          end
        if (!found) begin
          candidates.push_back({word_row[p], 18'd0, word_data[p]});
          arrival = candidates.size() - 1;
        end
      end

      best = -1;
      if (!init_busy && !held_model[p]) begin
        foreach (candidates[i]) begin
          int lead;
          lead = lead_of(candidates[i].slot, now[17:0]);
          if (lead >= 6 && lead <= 251 && (best < 0 || lead < lead_of(candidates[best].slot, now[17:0])))
            best = i;
        end
      end else if (!init_busy && drain) begin
        foreach (candidates[i])
          if (best < 0 && i != arrival && !(word_valid[p] && candidates[i].row == word_row[p]))
            best = i;
      end

      model_write[p] = (best >= 0);
      if (best >= 0) begin
        model_word[p] = candidates[best];
        candidates.delete(best);
      end

      if (core_rst)
        candidates.delete();
      next_pending[p] = candidates;
      if (candidates.size() > deepest[p])
        deepest[p] = candidates.size();

      // write port against the model
      if (init_busy) begin
        if (u_ram_wen(p) !== !core_rst)
          fail($sformatf("pipeline %0d init write enable %0b in reset %0b", p, u_ram_wen(p), core_rst));
        else if (!core_rst && (u_ram_waddr(p) !== init_count[6:0] || u_ram_wdata(p) !== '0))
          fail($sformatf("pipeline %0d init write wrong", p));
      end else if (u_ram_wen(p) !== model_write[p]) begin
        fail($sformatf("pipeline %0d wen %0b, expected %0b", p, u_ram_wen(p), model_write[p]));
      end else if (model_write[p] && (u_ram_waddr(p) !== model_word[p].row
                                      || u_ram_wdata(p) !== model_word[p].data)) begin
        fail($sformatf("pipeline %0d wrote row %0d, expected row %0d", p, u_ram_waddr(p), model_word[p].row));
      end
      if (held_model[p] !== (p == 0 ? u_fw0.held : u_fw1.held))
        fail($sformatf("pipeline %0d held %0b, expected %0b", p, p == 0 ? u_fw0.held : u_fw1.held, held_model[p]));
    end
  end

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      bit held_next;
      if (core_rst || !tvc)
        held_next = 1'b1;
      else if (pending[p].size() == 0 && !word_valid[p])
        held_next = 1'b0;
      else
        held_next = held_model[p];

      pending[p] = next_pending[p];
      if (!tvc)
        for (int row = 0; row < 128; row++)
          slot_known[p][row] = 1'b0;
      if (init_busy && !core_rst) begin
        ram_data[p][init_count[6:0]] = '0;
        ram_known[p][init_count[6:0]] = 1'b1;
        slot_known[p][init_count[6:0]] = 1'b0;
      end else if (model_write[p] && !core_rst) begin
        ram_data[p][model_word[p].row] = model_word[p].data;
        ram_slot[p][model_word[p].row] = model_word[p].slot;
        slot_known[p][model_word[p].row] = !held_model[p];
        writes[p]++;
        if (held_model[p]) begin
          held_writes[p]++;
          if (tvc)
            held_late[p]++;
        end
        if (word_valid[p] && model_word[p].row == word_row[p] && model_word[p].slot == word_slot[p]) begin
          direct[p]++;
          if (model_replaced[p])
            replaced_direct[p]++;
        end
      end

      // deadline order as the queue stood when it was held
      if (held_next && !held_model[p]) begin
        pending[p].sort() with (lead_of(item.slot, now[17:0]));
      end
      held_model[p] = held_next;
    end
    tvc_before_model = tvc;
  end

  // NEWEST WORD OF EACH ROW
  // Once no word of a row waits in the queue, the RAM must hold the newest
  // word that arrived for it, whatever the ts domain did meanwhile.
  logic [40:0] newest [2][128];
  bit          newest_known [2][128];
  int          newest_checks = 0;

  always @(posedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      if (core_rst) begin
        for (int row = 0; row < 128; row++)
          newest_known[p][row] = 1'b0;
      end else if (init_busy) begin
        newest[p][init_count[6:0]] = '0;
        newest_known[p][init_count[6:0]] = 1'b1;
      end
      if (word_valid[p] && !core_rst && !init_busy) begin
        newest[p][word_row[p]] = word_data[p];
        newest_known[p][word_row[p]] = 1'b1;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int p = 0; p < 2; p++) begin
      bit waiting [128];
      waiting = '{default: 1'b0};
      foreach (pending[p][i])
        waiting[pending[p][i].row] = 1'b1;
      for (int row = 0; row < 128; row++) begin
        logic [63:0] held_word;
        held_word = p == 0 ? u_fw0.u_ram.u_macro.mem[row] : u_fw1.u_ram.u_macro.mem[row];
        if (newest_known[p][row] && !waiting[row] && !core_rst && !init_busy) begin
          newest_checks++;
          if (held_word[40:0] !== newest[p][row])
            fail($sformatf("pipeline %0d row %0d holds %h, not the newest word %h", p, row, held_word[40:0],
                           newest[p][row]));
        end
      end
    end
  end

  function automatic logic u_ram_wen(input int p);
    return p == 0 ? u_fw0.u_ram.wen : u_fw1.u_ram.wen;
  endfunction

  function automatic logic [6:0] u_ram_waddr(input int p);
    return p == 0 ? u_fw0.u_ram.waddr : u_fw1.u_ram.waddr;
  endfunction

  function automatic logic [40:0] u_ram_wdata(input int p);
    return p == 0 ? u_fw0.u_ram.wdata[40:0] : u_fw1.u_ram.wdata[40:0];
  endfunction

  // NCO READS
  // Each slot reads its row on the edge that ends the slot, as the NCO does.
  // The data must be the newest word whose slot has come, and no word of
  // that row whose slot has come may still wait in the queue.
  logic [7:0] read_slot;
  int          reads = 0;

  logic ready_meta = 1'b0;
  logic ready = 1'b0;
  logic first_round = 1'b1;  // no reads in the round after a ts reset

  always @(posedge ts_clk) begin
    ready_meta <= ~init_busy;
    ready <= ready_meta;
    if (ts_rst)
      first_round <= 1'b1;
    else if (count[7:0] == 8'hff)
      first_round <= 1'b0;
  end

  assign read_slot = count[7:0];
  assign rd_row = read_slot[7:1];
  assign rd_en[0] = ~read_slot[0] & ~first_round & ready;
  assign rd_en[1] = read_slot[0] & ~first_round & ready;

  always @(posedge ts_clk) begin
    logic [7:0]  slot_read;
    logic [47:0] count_read;
    bit          was_read;

    slot_read = read_slot;
    count_read = count;
    was_read = !first_round && ready;
    #0.05;
    if (was_read && tvc && !init_busy) begin
      int p;
      int row;
      p = slot_read[0];
      row = slot_read[7:1];
      if (ram_known[p][row]) begin
        reads++;
        if (rd_data[p] !== ram_data[p][row])
          fail($sformatf("flow %0d read %h, expected %h", slot_read, rd_data[p], ram_data[p][row]));
        if (slot_known[p][row] && lead_of(ram_slot[p][row], count_read[17:0]) > 0
            && lead_of(ram_slot[p][row], count_read[17:0]) < 1000)
          fail($sformatf("flow %0d read at %0d a word for slot %0d", slot_read, count_read[17:0], ram_slot[p][row]));
      end
      foreach (pending[p][i])
        if (pending[p][i].row == row && lead_of(pending[p][i].slot, count_read[17:0]) == 0)
          fail($sformatf("flow %0d read at %0d while its word waits", slot_read, count_read[17:0]));
    end
  end

  // PIPELINE EMULATION
  // A word leaves the pipeline in cycle 10 with S taken from the core time
  // of cycle 9, as the effect-round rule gives it.
  string       test_case = "traffic";
  int          word_percent = 40;
  int          near_percent = 30;
  int          held_percent = 0;   // words while TVC is low, such as commands
  bit          during_init = 1'b0;
  logic [47:0] now_before = '0;
  logic        tvc_before = 1'b0;
  logic [6:0]  last_row [2];

  function automatic logic [17:0] slot_for(input logic [7:0] flow, input logic [17:0] n9);
    logic [7:0]  d;
    logic [17:0] s;
    d = flow - n9[7:0];
    s = n9 + 18'(d);
    if (d < 12)
      s = s + 18'd256;
    return s;
  endfunction

  always @(posedge core_clk) begin
    logic [47:0] n9;
    n9 = now_before;
    now_before <= now;
    tvc_before <= tvc;
    #0.1;
    for (int p = 0; p < 2; p++) begin
      logic [7:0] flow;
      int         pick;

      // With TVC back, a held queue sees command words only.
      if ((!tvc_before || held_model[p]) && !init_busy && !core_rst && !during_init)
        word_valid[p] = $urandom_range(99) < held_percent;
      else
        word_valid[p] = ((tvc_before && !init_busy) || during_init) && ($urandom_range(99) < word_percent);
      pick = $urandom_range(99);
      if (pick < near_percent)
        flow = n9[7:0] + 8'($urandom_range(15));
      else if (pick < near_percent + 20)
        flow = {last_row[p], 1'b0};
      else
        flow = 8'($urandom);
      flow[0] = p[0];
      word_row[p]  = flow[7:1];
      word_data[p] = {9'($urandom), 32'($urandom)};
      word_slot[p] = slot_for({word_row[p], p[0]}, n9[17:0]);
      if (test_case == "slot")
        word_slot[p][1] = ~word_slot[p][1];
      if (word_valid[p])
        last_row[p] = word_row[p];
    end
  end

  // TWO-TICK STEPS
  int          double_steps = 0;
  logic [47:0] now_last = '0;

  always @(posedge core_clk) begin
    if (tvc && !held_model[0] && now - now_last == 48'd2)
      double_steps++;
    now_last <= now;
  end

  // SEQUENCE
  int seed;

  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("skew_ps=%d", skew_ps));
    seed = 11;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    word_valid[0] = 1'b0;
    word_valid[1] = 1'b0;

    repeat (3) @(posedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (6) @(posedge ts_clk);
    core_rst_n = 1'b1;

    // Bad input: words during the sweep can only queue up, so the queue
    // overflows and its entries miss their slots. A slot whose low bits are
    // not the flow is refused as well.
    if (test_case != "traffic") begin
      if (test_case == "overflow")
        during_init = 1'b1;
      else
        wait (!init_busy);
      word_percent = 100;
      repeat (300) @(posedge core_clk);
      $display("BENCH FAIL bad input applied in case %s", test_case);
      $finish;
    end

    wait (!init_busy);
    repeat (3000) @(posedge core_clk);

    // bursts of words
    word_percent = 90;
    repeat (2000) @(posedge core_clk);

    // a word in every cycle, mostly for flows whose slot is near, so that
    // many are parked at once
    word_percent = 100;
    near_percent = 80;
    repeat (2000) @(posedge core_clk);
    word_percent = 40;
    near_percent = 30;

    // ts resets in mid-traffic, with words while TVC is low: no word is
    // lost, and a short reset leaves entries for the first cycle with TVC
    held_percent = 50;
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    repeat (8) @(posedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (1500) @(posedge core_clk);

    word_percent = 100;
    near_percent = 80;
    repeat (500) @(posedge core_clk);
    @(negedge ts_clk);
    ts_rst_n = 1'b0;
    @(posedge ts_clk);
    ts_rst_n = 1'b1;
    repeat (100) @(posedge core_clk);
    word_percent = 40;
    near_percent = 30;
    repeat (1500) @(posedge core_clk);
    held_percent = 0;

    // core reset in mid-traffic, then the sweep again
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    core_rst_n = 1'b1;
    wait (!init_busy);
    repeat (2000) @(posedge core_clk);

    $display("writes %0d and %0d (%0d and %0d in the arrival cycle), replaced %0d and %0d (%0d and %0d written at once), deepest %0d and %0d, reads %0d",
             writes[0], writes[1], direct[0], direct[1], replaced[0], replaced[1], replaced_direct[0], replaced_direct[1],
             deepest[0], deepest[1], reads);
    $display("written while held %0d and %0d (%0d and %0d with TVC back), newest-word checks %0d, two-tick steps %0d",
             held_writes[0], held_writes[1], held_late[0], held_late[1], newest_checks, double_steps);
    if (reads < 1000 || replaced[0] == 0 || replaced[1] == 0 || replaced_direct[0] == 0 || replaced_direct[1] == 0
        || held_writes[0] == 0 || held_writes[1] == 0 || held_late[0] + held_late[1] == 0 || newest_checks == 0)
      fail("traffic did not reach every case");
    if (skew_ps > 0 && double_steps == 0)
      fail("the skewed Gray bus never gave a two-tick step");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
