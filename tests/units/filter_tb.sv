// Unit testbench of dcr_filter against a record-level model of the stamp processing rules.
`timescale 1ps / 1ps

module filter_tb;

  parameter int W = 24;
  localparam int CYCLES = 10000;
  localparam int RESET_AT = 9000;
  localparam int PERIOD = 1176;
  localparam longint MASK36 = (64'd1 << 36) - 1;
  localparam longint MASK40 = (64'd1 << 40) - 1;
  localparam longint EPOCH = 64'd1234;
  localparam int DELAY = 2000;

  typedef struct {
    longint f;
    longint i;
    longint p;
    int     r;
    int     lc;
    bit     act;
  } record_t;

  typedef struct {
    bit      valid;
    bit      marked;
    bit      command;
    int      kind;
    int      row;
    longint  stamp;
    longint  target;
    int      bytepos;
    longint  data;
    int      kp;
    int      ki;
    // filled in cycle 4
    int      cls;        // 0 idle, 1 window, 2 skip, 3 reseed, 4 update, 5 command without write, 6 activate, 7 deactivate
    bit      writes;
    bit      acq_set;
    bit      lock;
    int      slot;
    record_t result;
    longint  read_data;
  } entry_t;

  localparam int IDLE = 0;
  localparam int WINDOW = 1;
  localparam int SKIP = 2;
  localparam int RESEED = 3;
  localparam int UPDATE = 4;
  localparam int PLAIN = 5;
  localparam int ACTIVATE = 6;
  localparam int DEACTIVATE = 7;

  // DUT SIGNALS
  logic         clk;
  logic         rst;
  logic         cand_valid;
  logic [6:0]   cand_row;
  logic [47:0]  cand_stamp;
  logic [11:0]  cand_bytepos;
  logic         slot_busy;
  logic         cmd_valid;
  logic [2:0]   cmd_kind;
  logic [6:0]   cmd_row;
  logic [39:0]  cmd_data;
  logic         cmd_issue;
  logic         cmd_done;
  logic [31:0]  cmd_rdata;
  logic [47:0]  now;
  logic         tvc;
  logic [47:0]  epoch;
  logic         epoch_ok;
  logic         acq_clear;
  logic [1:0]   lock_n;
  logic [11:0]  lock_tol;
  logic [2:0]   hold_shift;
  logic         init_busy;
  logic [6:0]   init_row;
  logic         count_stamp;
  logic         count_window;
  logic         count_idle;
  logic [127:0] locked;
  logic [127:0] holdover;
  logic [127:0] active;
  logic         word_valid;
  logic [6:0]   word_row;
  logic [40:0]  word_data;
  logic [17:0]  word_slot;

  dcr_filter #(.PIPE(0), .PHASE_ERR_W(W)) dut (.*);

  // MODEL STATE
  entry_t  entries [CYCLES];
  longint  now_at [CYCLES + 16];
  bit      tvc_at [CYCLES + 16];
  bit      clear_at [CYCLES + 16];
  int      config_kp [128];
  int      config_ki [128];
  longint  config_delay [128];
  bit      flag_acq [128];
  bit      flag_act [128];
  bit      flag_lock [128];
  int      flag_age [128];
  int      errors;
  int      checked_writes;
  int      class_count [8];
  int      spacing_seen [10];
  int      last_stamp_cycle [128];
  int      cycle;
  int      record_floor;
  int      pending_done;
  int      clamp_integrator;
  int      clamp_frequency;
  longint  pending_rdata;
  bit      bad_time;

  // MODEL ARITHMETIC
  function automatic longint clamp40(input longint value);
    if (value < 0) return 0;
    if (value > MASK40) return MASK40;
    return value;
  endfunction

  function automatic longint signed36(input longint value);
    longint v;
    v = value & MASK36;
    if (v >= (64'd1 << 35)) v = v - (64'd1 << 36);
    return v;
  endfunction

  function automatic record_t record_after(input int row, input int limit);
    record_t r;
    r = '{default: 0};
    for (int k = limit; k >= record_floor; k--) begin
      if (entries[k].valid && entries[k].row == row && entries[k].writes) begin
        return entries[k].result;
      end
    end
    return r;
  endfunction

  function automatic void classify(input int k);
    entry_t  e;
    record_t predicted;
    record_t current;
    bit      act_predicted;
    bit      acq_predicted;
    bit      flight_activate;
    bit      flight_block;
    longint  now4;
    longint  n9;
    longint  dt;
    int      r4;
    int      u;
    longint  elapsed;
    longint  q;
    longint  g;
    longint  err;
    longint  ew;
    longint  kpt;
    longint  kit;
    int      flow;
    int      d;
    longint  s;
    int      re;
    bit      error_small;

    e = entries[k];
    predicted = record_after(e.row, k - 6);
    current = record_after(e.row, k - 1);
    act_predicted = predicted.act;
    if (k >= 6 && entries[k-6].valid && entries[k-6].row == e.row && entries[k-6].writes && entries[k-6].cls != SKIP) begin
      acq_predicted = entries[k-6].acq_set;
    end else begin
      acq_predicted = flag_acq[e.row];
    end
    if (clear_at[k+2]) acq_predicted = 0;

    flight_activate = 0;
    flight_block = 0;
    for (int j = 1; j <= 5; j++) begin
      if (k - j >= 0 && entries[k-j].valid && entries[k-j].row == e.row) begin
        if (entries[k-j].command) flight_block = 1;
        if (entries[k-j].cls == RESEED) flight_block = 1;
        if (entries[k-j].command && entries[k-j].kind == 5) flight_activate = 1;
      end
    end

    now4 = now_at[k+2];
    n9 = now_at[k+7];
    r4 = int'((now4 >> 8) & 1023);
    flow = e.row * 2;
    d = (flow - int'(n9 & 255)) & 255;
    s = n9 + d + ((d < 12) ? 256 : 0);
    re = int'((s >> 8) & 1023);
    e.slot = int'(s & 18'h3FFFF);
    e.lock = 0;
    e.acq_set = 0;
    e.result = current;

    if (e.command) begin
      e.read_data = (e.kind == 4) ? ((predicted.f >> 8) & 32'hFFFF_FFFF) : e.read_data;
      if (e.kind == 5) begin
        e.cls = ACTIVATE;
        e.result = '{f: e.data, i: e.data, p: 0, r: re, lc: 0, act: 1};
      end else if (e.kind == 6) begin
        e.cls = DEACTIVATE;
        e.result.r = re;
        e.result.p = (current.p + current.f * ((re - current.r) & 1023)) & MASK36;
        e.result.lc = 0;
        e.result.act = 0;
      end else begin
        e.cls = PLAIN;
      end
      e.writes = (e.cls == ACTIVATE || e.cls == DEACTIVATE);
      entries[k] = e;
      return;
    end

    dt = (e.target - now4) & ((64'd1 << 48) - 1);
    if (!tvc_at[k+2] || (!act_predicted && !flight_activate)) begin
      e.cls = IDLE;
    end else if (dt >= (64'd1 << 17)) begin
      e.cls = WINDOW;
    end else if (flight_block) begin
      e.cls = SKIP;
    end else if (!acq_predicted) begin
      e.cls = RESEED;
    end else begin
      e.cls = UPDATE;
    end
    e.writes = (e.cls >= SKIP);
    if (!e.writes) begin
      entries[k] = e;
      return;
    end

    u = int'((e.target - 256 * ((e.cls == UPDATE) ? predicted.r : r4)) & 18'h3FFFF);
    elapsed = (u >= (1 << 18) - 1024) ? u - (1 << 18) : u;
    q = ((predicted.f * elapsed) >>> 8) & MASK36;
    g = (r4 - predicted.r) & 1023;
    if (g >= 1020) g = g - 1024;
    g = (predicted.f * g) & MASK36;
    if (e.cls == UPDATE) begin
      err = signed36((longint'(e.bytepos) << 24) - ((predicted.p + q) & MASK36));
    end else begin
      err = 0;
    end
    ew = err >>> (36 - W);
    kpt = (W >= 20) ? ((ew * e.kp) >>> (W - 20)) : ((ew * e.kp) <<< (20 - W));
    kit = (ew * e.ki) >>> (W - 12);
    error_small = (err >= -longint'(lock_tol) * (1 << 20)) && (err < longint'(lock_tol) * (1 << 20));

    if (e.cls == SKIP) begin
      e.result.i = current.i;
      e.result.f = current.f;
      e.result.lc = current.lc;
      e.result.p = (current.p + current.f * ((re - current.r) & 1023)) & MASK36;
    end else begin
      e.result.i = clamp40(current.i + kit);
      e.result.f = clamp40(e.result.i + kpt);
      if (e.cls == UPDATE) begin
        e.result.p = (current.p + current.f * ((re - current.r) & 1023)) & MASK36;
        e.result.lc = error_small ? ((current.lc == 3) ? 3 : current.lc + 1) : 0;
        if (((current.p + g + predicted.f * ((re - r4) & 1023)) & MASK36) != e.result.p && k > 6
            && !(entries[k-1].row == e.row || entries[k-2].row == e.row || entries[k-3].row == e.row
                 || entries[k-4].row == e.row || entries[k-5].row == e.row)) begin
          $display("BENCH FAIL model rebase forms disagree at issue %0d", k);
          errors++;
        end
      end else begin
        e.result.p = ((longint'(e.bytepos) << 24) - q + predicted.f * ((re - r4) & 1023)) & MASK36;
        e.result.lc = 0;
      end
    end
    e.result.r = re;
    if (e.cls == UPDATE && (e.result.i == 0 || e.result.i == MASK40)) clamp_integrator++;
    if (e.cls == UPDATE && (e.result.f == 0 || e.result.f == MASK40)) clamp_frequency++;
    e.lock = (lock_n != 0) && (e.result.lc >= lock_n);
    e.acq_set = (e.cls == UPDATE || e.cls == RESEED) && !e.marked;
    entries[k] = e;
  endfunction

  // End of cycle c: ACQ clear, then write-back of the entry issued in c - 8, then holdover tick.
  function automatic void retire(input int c);
    bit     tick;
    int     shift;
    int     k;
    shift = int'(hold_shift);
    tick = (c > 0) && (((now_at[c] >> (8 + shift)) & 1) != ((now_at[c-1] >> (8 + shift)) & 1));
    k = c - 8;
    for (int r = 0; r < 128; r++) begin
      bit written;
      written = (k >= 0) && entries[k].valid && entries[k].writes && entries[k].row == r;
      if (written) begin
        flag_act[r] = entries[k].result.act;
        flag_lock[r] = entries[k].lock;
        if (entries[k].cls == SKIP) begin
          flag_acq[r] = flag_acq[r];
        end else if (entries[k].cls == ACTIVATE || entries[k].cls == DEACTIVATE) begin
          flag_acq[r] = 0;
        end else begin
          flag_acq[r] = entries[k].acq_set;
        end
        flag_age[r] = 0;
      end else if (tick && flag_act[r]) begin
        if (flag_age[r] == 2) flag_acq[r] = 0;
        if (flag_age[r] != 3) flag_age[r]++;
      end
      if (clear_at[c]) flag_acq[r] = 0;
    end
  endfunction

  // A stamp's write leaves ACQ at 0 when an ACQ clear met it in cycles 3 to 10.
  function automatic void apply_marks(input int c);
    if (!clear_at[c]) return;
    for (int k = c - 8; k <= c - 1; k++) begin
      if (k >= 0) begin
        entries[k].marked = 1;
        entries[k].acq_set = 0;
      end
    end
  endfunction

  // Core reset sampled at the end of cycle c. Entries in cycles 2 to 9 are lost, and the
  // initialization sweep that follows zeroes every record and config row.
  function automatic void reset_model(input int c);
    for (int k = c - 7; k <= c; k++) begin
      entries[k].valid = 0;
    end
    for (int r = 0; r < 128; r++) begin
      flag_acq[r] = 0;
      flag_act[r] = 0;
      flag_lock[r] = 0;
      flag_age[r] = 0;
      config_kp[r] = 0;
      config_ki[r] = 0;
      config_delay[r] = 0;
    end
    record_floor = c + 1;
  endfunction

  // CHECKS
  task automatic check_cycle(input int c);
    int k;
    k = c - 8;
    if (k >= 0 && entries[k].valid && entries[k].writes) begin
      logic [127:0] written;
      written = dut.state_write_data;
      checked_writes++;
      if (!word_valid || word_row != 7'(entries[k].row)) begin
        $display("BENCH FAIL cycle %0d: no write for issue %0d row %0d", c, k, entries[k].row);
        errors++;
      end else if (written[39:0] != entries[k].result.f[39:0]
                   || written[79:40] != entries[k].result.i[39:0]
                   || written[115:80] != entries[k].result.p[35:0]
                   || written[125:116] != 10'(entries[k].result.r)
                   || written[127:126] != 2'(entries[k].result.lc)
                   || word_data != {entries[k].result.act, entries[k].result.f[39:0]}
                   || word_slot != 18'(entries[k].slot)) begin
        $display("BENCH FAIL cycle %0d issue %0d row %0d class %0d", c, k, entries[k].row, entries[k].cls);
        $display("  F %h/%h I %h/%h P %h/%h R %0d/%0d LC %0d/%0d slot %h/%h act %0d/%0d",
                 written[39:0], entries[k].result.f[39:0], written[79:40], entries[k].result.i[39:0],
                 written[115:80], entries[k].result.p[35:0], written[125:116], entries[k].result.r,
                 written[127:126], entries[k].result.lc, word_slot, entries[k].slot,
                 word_data[40], entries[k].result.act);
        errors++;
      end
    end else if (word_valid) begin
      $display("BENCH FAIL cycle %0d: unexpected write of row %0d", c, word_row);
      errors++;
    end

    if (count_stamp != (k >= 0 && entries[k].valid && !entries[k].command && entries[k].cls >= SKIP)
        || count_window != (k >= 0 && entries[k].valid && !entries[k].command && entries[k].cls == WINDOW)
        || count_idle != (k >= 0 && entries[k].valid && !entries[k].command && entries[k].cls == IDLE)) begin
      $display("BENCH FAIL cycle %0d: counter pulses %b%b%b", c, count_stamp, count_window, count_idle);
      errors++;
    end

    if (k >= 0 && entries[k].valid) class_count[entries[k].cls]++;

    if (cmd_done != (c >= 3 && entries[c-3].valid && entries[c-3].command)) begin
      $display("BENCH FAIL cycle %0d: cmd_done %b", c, cmd_done);
      errors++;
    end else if (cmd_done && entries[c-3].kind >= 2 && entries[c-3].kind <= 4
                 && cmd_rdata != 32'(entries[c-3].read_data)) begin
      $display("BENCH FAIL cycle %0d: cmd_rdata %h expected %h", c, cmd_rdata, 32'(entries[c-3].read_data));
      errors++;
    end

    for (int r = 0; r < 128; r++) begin
      if (active[r] != flag_act[r] || locked[r] != flag_lock[r] || holdover[r] != (flag_age[r] == 3)) begin
        $display("BENCH FAIL cycle %0d: flags of row %0d act %b/%b lock %b/%b hold %b/%0d", c, r,
                 active[r], flag_act[r], locked[r], flag_lock[r], holdover[r], flag_age[r]);
        errors++;
        break;
      end
    end
  endtask

  // STIMULUS
  int rate [128];
  int phase_end [6];

  function automatic int bytes_at(input int row, input longint stamp);
    longint total;
    total = longint'(rate[row]) * (stamp + 64'd100000);
    return int'((total >> 22) & 4095);
  endfunction

  function automatic void issue_stamp(input int c, input int row, input int lag);
    entries[c].valid = 1;
    entries[c].command = 0;
    entries[c].row = row;
    entries[c].stamp = (now_at[c] - EPOCH - lag) & ((64'd1 << 48) - 1);
    entries[c].target = (entries[c].stamp + config_delay[row] + EPOCH) & ((64'd1 << 48) - 1);
    entries[c].bytepos = bytes_at(row, entries[c].stamp) ^ ($urandom_range(0, 3));
    entries[c].kp = config_kp[row];
    entries[c].ki = config_ki[row];
    if (last_stamp_cycle[row] >= 0 && c - last_stamp_cycle[row] <= 9) spacing_seen[c - last_stamp_cycle[row]]++;
    last_stamp_cycle[row] = c;
  endfunction

  function automatic void issue_command(input int c, input int kind, input int row, input longint data);
    entries[c].valid = 1;
    entries[c].command = 1;
    entries[c].kind = kind;
    entries[c].row = row;
    entries[c].data = data;
    if (kind == 2) entries[c].read_data = {config_ki[row][15:0], config_kp[row][15:0]};
    if (kind == 3) entries[c].read_data = config_delay[row];
    if (kind == 0) begin
      config_kp[row] = int'(data & 16'hFFFF);
      config_ki[row] = int'((data >> 16) & 16'hFFFF);
    end
    if (kind == 1) config_delay[row] = data & 32'hFFFF_FFFF;
  endfunction

  // Configuration after the initialization sweep, one command every third cycle.
  function automatic void configure(input int c, input int step);
    case (step)
      0:  issue_command(c, 0, 5, 32'h0040_2000);
      3:  issue_command(c, 1, 5, DELAY);
      6:  issue_command(c, 5, 5, 40'd514 << 24);
      9:  issue_command(c, 0, 9, 32'h0080_1000);
      12: issue_command(c, 1, 9, DELAY + 100);
      15: issue_command(c, 5, 9, 40'd1030 << 24);
      18: issue_command(c, 0, 77, 32'h0020_4000);
      21: issue_command(c, 1, 77, DELAY + 7);
      24: issue_command(c, 5, 77, 40'd257 << 24);
      27: issue_command(c, 1, 126, DELAY);
      30: issue_command(c, 5, 126, (40'd3000 << 24) + 40'h12345);
      33: issue_command(c, 0, 40, 32'hFFFF_FFFF);
      36: issue_command(c, 1, 40, DELAY);
      39: issue_command(c, 5, 40, 40'h100);
      42: issue_command(c, 0, 41, 32'hFFFF_FFFF);
      45: issue_command(c, 1, 41, DELAY);
      48: issue_command(c, 5, 41, 40'hFF_FFFF_FF00);
      default: ;
    endcase
  endfunction

  // Chooses what issues in cycle c.
  function automatic void choose_issue(input int c);
    int rows [4];
    int lag;
    rows = '{5, 9, 77, 126};
    entries[c] = '{default: 0};
    if (c < phase_end[0]) begin
      configure(c, c - 150);
    end else if (c < phase_end[1]) begin
      // bursts of one flow at each spacing from 1 to 9, other flows in between
      int step;
      int spacing;
      step = c - phase_end[0];
      spacing = 1 + (step / 160) % 9;
      if (step % spacing == 0 && step % 160 < 150) begin
        issue_stamp(c, 5, $urandom_range(0, 1500));
      end else if ($urandom_range(0, 3) == 0) begin
        issue_stamp(c, rows[1 + $urandom_range(0, 2)], $urandom_range(0, 1500));
      end
      if (step % 160 == 70) issue_command(c, 4, 5, 0);
      if (step % 160 == 100) issue_command(c, 0, 5, 32'h0041_2100 + step);
      if (step % 160 == 101 && spacing > 2) issue_command(c, 2, 5, 0);
    end else if (c < phase_end[2]) begin
      // random traffic, late and far stamps, commands of every kind
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 70) begin
        lag = $urandom_range(0, 1800);
        if ($urandom_range(0, 30) == 0) lag = DELAY + 50;
        if ($urandom_range(0, 30) == 0) lag = -200000;
        issue_stamp(c, rows[$urandom_range(0, 3)], lag);
      end else if (pick < 74) begin
        issue_command(c, 2 + $urandom_range(0, 2), rows[$urandom_range(0, 3)], 0);
      end else if (pick == 74) begin
        issue_command(c, 6, 126, 0);
      end else if (pick == 75) begin
        issue_command(c, 5, 126, (40'd3000 << 24) + 40'($urandom_range(0, 65535)));
      end else if (pick == 76) begin
        issue_command(c, 0, rows[$urandom_range(0, 3)], {16'($urandom_range(0, 4095)), 16'($urandom_range(0, 65535))});
      end
    end else if (c < phase_end[3]) begin
      // traffic on flow 9 only, through an ACQ clear and a time-valid gap
      if ($urandom_range(0, 1) == 0) issue_stamp(c, 9, $urandom_range(0, 1500));
    end else if (c < phase_end[4]) begin
      // flow 77 stops and goes into holdover while the others keep running
      if ($urandom_range(0, 2) == 0) issue_stamp(c, rows[$urandom_range(0, 1)], $urandom_range(0, 1500));
    end else if (c < phase_end[5]) begin
      // flows 40 and 41 run far from their nominal words, so the integrator and F clamp
      int clamp_rows [5];
      clamp_rows = '{5, 9, 77, 40, 41};
      if ($urandom_range(0, 1) == 0) issue_stamp(c, clamp_rows[$urandom_range(0, 4)], $urandom_range(0, 1500));
    end else if (c <= RESET_AT) begin
      // The reset is sampled on the edge where flow 5 writes back and a new stamp of flow 5
      // reads its row, so the RAM drops that read.
      if (c == RESET_AT - 8 || c == RESET_AT) begin
        issue_stamp(c, 5, $urandom_range(0, 1500));
      end else if (c > RESET_AT - 8 && $urandom_range(0, 1) == 0) begin
        issue_stamp(c, rows[1 + $urandom_range(0, 1)], $urandom_range(0, 1500));
      end
    end else if (c < RESET_AT + 150) begin
      // reset and initialization sweep
    end else if (c < RESET_AT + 200) begin
      configure(c, c - RESET_AT - 150);
    end else begin
      // traffic again after the reset
      if ($urandom_range(0, 3) != 0) issue_stamp(c, rows[$urandom_range(0, 3)], $urandom_range(0, 1500));
    end
  endfunction

  initial begin
    clk = 0;
    forever #(PERIOD / 2) clk = ~clk;
  end

  initial begin
    longint t;
    int     start;
    bad_time = $test$plusargs("bad_time");
    errors = 0;
    checked_writes = 0;
    record_floor = 0;
    for (int r = 0; r < 128; r++) begin
      config_kp[r] = 0;
      config_ki[r] = 0;
      config_delay[r] = 0;
      flag_acq[r] = 0;
      flag_act[r] = 0;
      flag_lock[r] = 0;
      flag_age[r] = 0;
      rate[r] = 0;
      last_stamp_cycle[r] = -100;
    end
    rate[5] = (514 << 14) + 37;
    rate[9] = (1030 << 14) - 211;
    rate[77] = (257 << 14) + 3;
    rate[126] = 3000 << 14;
    rate[40] = 700 << 14;
    rate[41] = 100 << 14;
    phase_end = '{200, 1700, 5200, 6200, 7800, RESET_AT - 20};

    // Core time runs at 1176/1608 ticks per core cycle and starts near a 2^18 wrap.
    t = 262144 - 9000;
    for (int c = 0; c < CYCLES + 16; c++) begin
      now_at[c] = t + (longint'(c) * 1176) / 1608;
      tvc_at[c] = 1;
      clear_at[c] = 0;
    end
    for (int c = phase_end[2] + 300; c < phase_end[2] + 306; c++) tvc_at[c] = 0;
    clear_at[phase_end[2] + 301] = 1;
    clear_at[phase_end[2] + 600] = 1;
    if (bad_time) begin
      for (int c = 2000; c < CYCLES + 16; c++) now_at[c] = now_at[c] + 700;
    end

    rst = 1;
    cand_valid = 0;
    cand_row = 0;
    cand_stamp = 0;
    cand_bytepos = 0;
    cmd_valid = 0;
    cmd_kind = 0;
    cmd_row = 0;
    cmd_data = 0;
    now = 48'(now_at[0]);
    tvc = 1;
    epoch = 48'(EPOCH);
    epoch_ok = 1;
    acq_clear = 0;
    lock_n = 2'd2;
    lock_tol = 12'd64;
    hold_shift = 3'd0;
    init_busy = 0;
    init_row = 0;

    for (int c = 0; c < CYCLES; c++) entries[c] = '{default: 0};

    cycle = 0;
    repeat (2) @(negedge clk);
    for (int c = 0; c < CYCLES - 12; c++) begin
      @(negedge clk);
      cycle = c;
      if (c >= 20) begin
        check_cycle(c);
        apply_marks(c);
        if (c >= 2 && entries[c-2].valid) classify(c - 2);
        retire(c);
        if (c >= RESET_AT && c < RESET_AT + 4) reset_model(c);
      end

      // Inputs of cycle c are driven at its falling edge and sampled at the edge that ends it.
      start = (c >= RESET_AT) ? RESET_AT : 0;
      rst = (c - start < 4);
      init_busy = (c - start >= 10) && (c - start < 138);
      init_row = 7'(c - start - 10);
      now = 48'(now_at[c]);
      tvc = tvc_at[c];
      acq_clear = clear_at[c];
      cand_valid = 0;
      cmd_valid = 0;
      if (c >= 150) begin
        choose_issue(c);
        if (entries[c].valid && entries[c].command) begin
          cmd_valid = 1;
          cmd_kind = 3'(entries[c].kind);
          cmd_row = 7'(entries[c].row);
          cmd_data = 40'(entries[c].data);
        end else if (entries[c].valid) begin
          cand_valid = 1;
          cand_row = 7'(entries[c].row);
          cand_stamp = 48'(entries[c].stamp);
          cand_bytepos = 12'(entries[c].bytepos);
        end
      end
    end

    $display("writes checked %0d, classes idle %0d window %0d skip %0d reseed %0d update %0d command %0d activate %0d deactivate %0d",
             checked_writes, class_count[IDLE], class_count[WINDOW], class_count[SKIP], class_count[RESEED],
             class_count[UPDATE], class_count[PLAIN], class_count[ACTIVATE], class_count[DEACTIVATE]);
    $display("same-flow spacings 1 to 9: %0d %0d %0d %0d %0d %0d %0d %0d %0d", spacing_seen[1], spacing_seen[2],
             spacing_seen[3], spacing_seen[4], spacing_seen[5], spacing_seen[6], spacing_seen[7], spacing_seen[8],
             spacing_seen[9]);
    for (int s = 1; s <= 9; s++) begin
      if (spacing_seen[s] < 20) begin
        $display("BENCH FAIL spacing %0d seen only %0d times", s, spacing_seen[s]);
        errors++;
      end
    end
    $display("clamped updates: integrator %0d, frequency %0d", clamp_integrator, clamp_frequency);
    if (clamp_integrator < 5 || clamp_frequency < 5) begin
      $display("BENCH FAIL clamps not exercised");
      errors++;
    end
    if (class_count[UPDATE] < 1000 || class_count[RESEED] < 5 || class_count[SKIP] < 20 || class_count[WINDOW] < 20
        || class_count[IDLE] < 3 || class_count[DEACTIVATE] < 3) begin
      $display("BENCH FAIL a class was not exercised");
      errors++;
    end
    if (!entries[RESET_AT - 8].writes) begin
      $display("BENCH FAIL no write-back on the reset edge");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(64'(PERIOD) * (CYCLES + 100));
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
