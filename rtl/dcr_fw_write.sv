// Frequency-word write queue of one pipeline and its RAM, read by the NCO on clk_ts.
module dcr_fw_write #(
  parameter logic PARITY = 1'b0  // flow[0] of the pipeline
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rd_clk,

  input  logic [17:0] now,
  input  logic        tvc,
  input  logic        init_busy,
  input  logic [6:0]  init_row,

  input  logic        word_valid,
  input  logic [6:0]  word_row,
  input  logic [40:0] word_data,
  input  logic [17:0] word_slot,

  input  logic        rd_en,
  input  logic [6:0]  rd_row,
  output logic [40:0] rd_data,

  output logic        held
);

  localparam int ENTRIES = 12;

  // ENTRIES
  // S[7:0] of a word is its flow, so an entry keeps the row and S[8] only.
  // Its lead (S - now) is kept as a 9-bit count, which is exact because a
  // queued entry stays between 6 and 267 ticks ahead of the core time.
  // Row, round and word are packed arrays, because each entry has its own
  // clock gate and Yosys cannot map such an unpacked one as a memory.
  logic [ENTRIES-1:0]       entry_valid;
  logic [0:ENTRIES-1][6:0]  entry_row;
  logic [0:ENTRIES-1]       entry_round;           // S[8]
  logic [0:ENTRIES-1][40:0] entry_word;            // {ACT, F}
  logic [8:0]               entry_lead [ENTRIES];  // S - now of the previous cycle
  logic [ENTRIES-1:0]       earlier    [ENTRIES];  // bit m of row k: entry k is due before entry m

  // TIME STEP
  // Skew between the Gray bits can hold a tick back for one core cycle, so
  // the core time advances by 0, 1 or 2 ticks per cycle and each lead steps
  // down by the same amount.
  logic [1:0] now_before;  // now[1:0] of the previous cycle
  logic [1:0] step;

  always_ff @(posedge clk) begin
    now_before <= now[1:0];
  end

  assign step = now[1:0] - now_before;

  // HELD QUEUE
  // TVC falls only for a ts reset, after which the NCO reads nothing until
  // the count reaches 256. The slots of queued words are then unknown, so
  // the queue is held from the first cycle with TVC low until it is empty
  // with TVC high. A held queue is written in order without slots, except
  // in the first cycle with TVC low, while the NCO may still read. A new
  // word replaces every held entry of its row or joins the end. The core
  // takes no epoch while a queue is held, so only command words can arrive
  // once TVC is back.
  logic tvc_before;  // TVC of the previous cycle
  logic drain;

  always_ff @(posedge clk) begin
    tvc_before <= tvc;
    if (rst)
      held <= 1'b1;
    else if (!tvc)
      held <= 1'b1;
    else if (entry_valid == '0 && !word_valid)
      held <= 1'b0;
  end

  assign drain = held & (tvc | ~tvc_before);

  // LEAD TIMES
  // An entry that a new word replaces is not written in the same cycle.
  logic [8:0]         lead [ENTRIES];
  logic [2:0]         window [ENTRIES];  // entry_lead in the window after a step of 0 to 2
  logic [ENTRIES-1:0] open;
  logic [ENTRIES-1:0] match;
  logic [8:0]         word_lead;
  logic               word_open;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      lead[k] = entry_lead[k] - 9'(step);
      for (int s = 0; s < 3; s++)
        window[k][s] = (entry_lead[k] >= 9'(6 + s)) & (entry_lead[k] <= 9'(251 + s));
      if (held)
        open[k] = drain & entry_valid[k] & ~(word_valid & match[k]);
      else
        open[k] = entry_valid[k] & window[k][step[1] ? 2 : step[0]];
    end
  end

  assign word_lead = word_slot[8:0] - now[8:0];
  assign word_open = (word_lead >= 9'd6) & (word_lead <= 9'd251);

  // WRITE PORT
  // The initialization sweep owns the port after the reset has ended. No
  // row is written during the reset, while the NCO may still be reading
  // until it sees the core-ready level fall.
  logic port_free;

  assign port_free = ~init_busy;

  // NEW WORD AGAINST THE QUEUE
  // A queued entry with the same row and S has the same lead as the new
  // word, so the word takes its place in the order. The word is placed
  // against each entry on the circle of slots that starts at now, which
  // keeps the subtraction of now off this path.
  logic [ENTRIES-1:0] entry_after_now;
  logic               word_after_now;
  logic [ENTRIES-1:0] word_ahead;
  logic               word_wins;

  assign word_after_now = word_slot[8:0] >= now[8:0];

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      match[k]           = entry_valid[k] & (entry_row[k] == word_row) & (held | (entry_round[k] == word_slot[8]));
      entry_after_now[k] = {entry_round[k], entry_row[k], PARITY} >= now[8:0];
      if (held)
        word_ahead[k] = 1'b0;
      else if (word_after_now == entry_after_now[k])
        word_ahead[k] = word_slot[8:0] < {entry_round[k], entry_row[k], PARITY};
      else
        word_ahead[k] = word_after_now;
    end
  end

  assign word_wins = port_free & ~held & word_valid & word_open & (&(word_ahead | match | ~open));

  // EARLIEST DEADLINE
  logic [ENTRIES-1:0] pick;
  logic               queue_write;

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      pick[k] = open[k];
      for (int m = 0; m < ENTRIES; m++) begin
        if (m != k)
          pick[k] = pick[k] & (earlier[k][m] | ~open[m]);
      end
    end
  end

  assign queue_write = port_free & (|pick) & ~word_wins;

  // RAM WRITE
  logic        write;
  logic [6:0]  write_row;
  logic [40:0] write_word;
  logic [6:0]  picked_row;
  logic        picked_round;
  logic [40:0] picked_word;

  always_comb begin
    picked_row   = '0;
    picked_round = 1'b0;
    picked_word  = '0;
    for (int k = 0; k < ENTRIES; k++) begin
      picked_row   = picked_row | ({7{pick[k]}} & entry_row[k]);
      picked_round = picked_round | (pick[k] & entry_round[k]);
      picked_word  = picked_word | ({41{pick[k]}} & entry_word[k]);
    end
  end

  always_comb begin
    if (init_busy) begin
      write      = ~rst;
      write_row  = init_row;
      write_word = '0;
    end else if (word_wins) begin
      write      = 1'b1;
      write_row  = word_row;
      write_word = word_data;
    end else begin
      write      = queue_write;
      write_row  = picked_row;
      write_word = picked_word;
    end
  end

  logic [63:0] read_word;

  dcr_ram_2p #(
    .SAME_CLOCK (0)
  ) u_ram (
    .wclk         (clk),
    .wen          (write),
    .waddr        (write_row),
    .wdata        ({23'd0, write_word}),
    .wmask        ({64{1'b1}}),
    .rclk         (rd_clk),
    .ren          (rd_en),
    .raddr        (rd_row),
    .rdata        (read_word),
    .read_dropped ()
  );

  assign rd_data = read_word[40:0];

  // QUEUE UPDATE
  // A new word is loaded into the lowest empty entry whether or not it is
  // written at once, and only its valid bit waits for the write decision.
  logic               word_store;
  logic               word_replaces;
  logic [ENTRIES-1:0] freed;
  logic [ENTRIES-1:0] lowest_empty;
  logic [ENTRIES-1:0] load;

  assign word_store    = word_valid & ~word_wins;
  assign word_replaces = |match;
  assign freed         = word_wins ? match : (queue_write ? pick : '0);

  always_comb begin
    lowest_empty = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      if (!entry_valid[k])
        lowest_empty = ENTRIES'(1) << k;
    end
  end

  assign load = (word_valid & ~word_replaces) ? lowest_empty : '0;

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= '0;
    else
      entry_valid <= (entry_valid & ~freed) | (word_wins ? '0 : load);
  end

  // ENTRY CLOCK GATES
  // The word gate opens for every matching word, not only one that is
  // stored, to keep word_wins off the enable path. A winning word frees the
  // entry that it matches on the same edge, so the extra load is never read.
  logic [ENTRIES-1:0] word_load;
  logic [ENTRIES-1:0] slot_clk;
  logic [ENTRIES-1:0] word_clk;

  assign word_load = load | (match & {ENTRIES{word_valid}});

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    dcr_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load[k]),
      .test_enable (1'b0),
      .gated_clk   (slot_clk[k])
    );

    dcr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[k]),
      .test_enable (1'b0),
      .gated_clk   (word_clk[k])
    );

    always_ff @(posedge slot_clk[k]) begin
      entry_row[k]   <= word_row;
      entry_round[k] <= word_slot[8];
    end

    always_ff @(posedge word_clk[k]) begin
      entry_word[k] <= word_data;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (load[k])
        entry_lead[k] <= word_lead;
      else
        entry_lead[k] <= lead[k];

      // Leads of distinct entries never tie, because S[7:0] is the flow.
      for (int m = 0; m < ENTRIES; m++) begin
        if (m != k && load[k])
          earlier[k][m] <= word_ahead[m];
        else if (m != k && load[m])
          earlier[k][m] <= ~word_ahead[k];
      end
    end
  end

  // CHECKS
  logic [8:0] write_lead;

  assign write_lead = word_wins ? word_lead : ({picked_round, picked_row, PARITY} - now[8:0]);

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(word_store && !word_replaces && (&entry_valid)))
        else $error("frequency-word queue overflow");

      assert (!(held && tvc && entry_valid != '0 && now >= 18'd200))
        else $error("frequency-word queue still held at core time %0d", now);
    end

    if (!rst && !held) begin
      assert (step != 2'd3)
        else $error("core time advanced by three ticks in one cycle");

      for (int k = 0; k < ENTRIES; k++) begin
        assert (!entry_valid[k] || (lead[k] >= 9'd6 && lead[k] <= 9'd267))
          else $error("frequency word of row %0d missed its slot", entry_row[k]);
      end

      assert (!word_valid || (word_slot[7:0] == {word_row, PARITY} && word_lead >= 9'd6 && word_lead <= 9'd267))
        else $error("frequency word of row %0d has slot %0d outside its window", word_row, word_slot);

      assert (!write || init_busy || (write_lead >= 9'd6 && write_lead <= 9'd251))
        else $error("frequency word of row %0d written outside its window", write_row);
    end
  end

  // Extra word load left unread
  for (genvar k = 0; k < ENTRIES; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) word_load[k] && !load[k] && !word_store |=> !entry_valid[k])
      else $error("extra word load into entry %0d that stays queued", k);
  end

endmodule
