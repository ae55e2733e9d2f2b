// Filter pipeline of one flow parity: per-flow records, PI loop and frequency-word requests.
module dcr_filter #(
  parameter int PIPE = 0,
  parameter int PHASE_ERR_W = 24
) (
  input  logic         clk,
  input  logic         rst,

  // intake
  input  logic         cand_valid,
  input  logic [6:0]   cand_row,
  input  logic [47:0]  cand_stamp,
  input  logic [11:0]  cand_bytepos,
  output logic         slot_busy,

  // commands
  input  logic         cmd_valid,
  input  logic [2:0]   cmd_kind,
  input  logic [6:0]   cmd_row,
  input  logic [39:0]  cmd_data,
  output logic         cmd_issue,
  output logic         cmd_done,
  output logic [31:0]  cmd_rdata,

  // time
  input  logic [47:0]  now,
  input  logic         tvc,
  input  logic [47:0]  epoch,
  input  logic         epoch_ok,
  input  logic         acq_clear,

  // global registers
  input  logic [1:0]   lock_n,
  input  logic [11:0]  lock_tol,
  input  logic [2:0]   hold_shift,
  input  logic         init_busy,
  input  logic [6:0]   init_row,

  // counters and flags
  output logic         count_stamp,
  output logic         count_window,
  output logic         count_idle,
  output logic [127:0] locked,
  output logic [127:0] holdover,
  output logic [127:0] active,

  // frequency-word request
  output logic         word_valid,
  output logic [6:0]   word_row,
  output logic [40:0]  word_data,
  output logic [17:0]  word_slot
);

  localparam int W = PHASE_ERR_W;

  localparam logic [2:0] GAINS_WRITE = 3'd0;
  localparam logic [2:0] DELAY_WRITE = 3'd1;
  localparam logic [2:0] DELAY_READ = 3'd3;
  localparam logic [2:0] FREQ_READ = 3'd4;
  localparam logic [2:0] ACTIVATE = 3'd5;
  localparam logic [2:0] DEACTIVATE = 3'd6;

  // Field order puts F and the low integrator bits in u_state_lo, the rest in u_state_hi.
  typedef struct packed {
    logic [1:0]  lock_count;
    logic [9:0]  base;
    logic [35:0] position;
    logic [39:0] integrator;
    logic [39:0] frequency;
  } record_t;

  // PIPELINE CONTROL
  // Arrays are indexed by pipeline cycle; every flag below is already qualified by valid.
  logic        valid [3:10];
  logic        command [3:10];
  logic        activate [5:10];
  logic        deactivate [5:10];
  logic        state_write [5:11];   // writes a record and a frequency word in cycle 10
  logic        stamp_live [5:10];    // update, reseed or skip
  logic        skip [5:10];
  logic        reseed [5:10];
  logic        update [5:10];
  logic        idle_drop [5:10];
  logic        window_drop [5:10];
  logic        mark [4:10];          // an ACQ clear met this entry, so its write leaves ACQ at 0
  logic [6:0]  row [3:11];
  logic [2:0]  kind_c3;
  logic [8:6]  row_match_c3;       // the entry j cycles older has the row of this one
  logic [2:0]  kind_c4;

  // DATAPATH REGISTERS
  logic [47:0] stamp_c3;
  logic [11:0] bytepos_c3;
  logic [11:0] bytepos_c4;
  logic [17:0] target_low_c4;
  logic        target_carry_c4;     // carry out of the low bits into the high pair
  logic [47:18] target_sum_c4;      // T[47:18] in carry-save form
  logic [47:18] target_carry_row_c4;
  logic [9:0]  base_c4;             // R of the prediction record
  logic [9:0]  elapsed_update_c4;
  logic        take_c4;
  logic [31:0] gains_c4;
  logic [31:0] gains_c5;
  logic [31:0] gains_c6;
  record_t     record_c4;
  record_t     chain [5:9];          // current record, brought up to date as older entries retire
  record_t     record [10:11];       // written back in cycle 10, copy in cycle 11
  logic        act_chain [5:9];
  logic [6:1]  near_c4;              // near_cN[j]: the entry j cycles older is of the same flow
  logic [5:1]  near_c5;
  logic [4:1]  near_c6;
  logic [3:1]  near_c7;
  logic [2:1]  near_c8;
  logic        near_c9;
  logic        acq_c4;
  logic        act_c4;
  logic [9:0]  round_c5;
  logic [W-1:0] error_word_c6;
  logic        small_c7;
  logic        small_c8;
  logic        small_c9;
  logic [35:0] proportional_c8;
  logic [35:0] proportional_c9;
  logic [27:0] integral_c8;
  logic [39:0] integrator_c9;
  logic        lock_c10;
  logic        word_act_c10;
  logic [17:0] slot_c10;

  // FLOW FLAGS
  logic [127:0] acq;
  logic [127:0] act;
  logic [127:0] lock;
  logic [1:0]   age [128];
  logic [127:0] acq_next;
  logic [127:0] act_next;
  logic [127:0] lock_next;
  logic [1:0]   age_next [128];
  logic [7:0]   round_bits_previous;
  logic         hold_tick;
  logic         acq_set_c10;

  // ISSUE (CYCLE 2)
  logic        issue_stamp;
  logic        issue;
  logic [6:0]  issue_row;
  logic        config_write;

  assign slot_busy = cmd_valid;
  assign cmd_issue = cmd_valid;
  assign issue_stamp = cand_valid & ~cmd_valid & ~init_busy;
  assign issue = issue_stamp | cmd_valid;
  assign issue_row = cmd_valid ? cmd_row : cand_row;
  assign config_write = cmd_valid & (cmd_kind == GAINS_WRITE || cmd_kind == DELAY_WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[3] <= 1'b0;
      command[3] <= 1'b0;
    end else begin
      valid[3] <= issue;
      command[3] <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    row[3] <= issue_row;
    row_match_c3[6] <= row[8] == issue_row;
    row_match_c3[7] <= row[9] == issue_row;
    row_match_c3[8] <= row[10] == issue_row;
    kind_c3 <= cmd_kind;
    stamp_c3 <= cmd_valid ? {8'd0, cmd_data} : cand_stamp;
    bytepos_c3 <= cand_bytepos;
  end

  // STATE AND CONFIG RAMS
  // Config rows are written in the command's issue cycle, which carries no read, so every
  // later stamp reads the new row from the RAM and config needs no forwarding.
  logic        state_write_enable;
  logic [6:0]  state_write_row;
  record_t     state_write_data;
  record_t     state_read_data;
  logic [1:0]  state_dropped;
  logic        config_write_enable;
  logic [6:0]  config_write_row;
  logic [63:0] config_write_data;
  logic [63:0] config_write_mask;
  logic        config_read;
  logic [63:0] config_read_data;
  logic        config_dropped;

  assign state_write_enable = init_busy | state_write[10];
  assign state_write_row = init_busy ? init_row : row[10];
  assign state_write_data = init_busy ? '0 : record[10];

  assign config_write_enable = init_busy | config_write;
  assign config_write_row = init_busy ? init_row : cmd_row;
  assign config_write_data = init_busy ? '0 : {cmd_data[31:0], cmd_data[31:0]};
  assign config_write_mask = {{32{init_busy | cmd_kind == DELAY_WRITE}}, {32{init_busy | cmd_kind == GAINS_WRITE}}};
  assign config_read = issue & ~config_write;

  dcr_ram_2p #(.SAME_CLOCK(1)) u_state_lo (
    .wclk         (clk),
    .wen          (state_write_enable),
    .waddr        (state_write_row),
    .wdata        (state_write_data[63:0]),
    .wmask        ({64{1'b1}}),
    .rclk         (clk),
    .ren          (issue),
    .raddr        (issue_row),
    .rdata        (state_read_data[63:0]),
    .read_dropped (state_dropped[0])
  );

  dcr_ram_2p #(.SAME_CLOCK(1)) u_state_hi (
    .wclk         (clk),
    .wen          (state_write_enable),
    .waddr        (state_write_row),
    .wdata        (state_write_data[127:64]),
    .wmask        ({64{1'b1}}),
    .rclk         (clk),
    .ren          (issue),
    .raddr        (issue_row),
    .rdata        (state_read_data[127:64]),
    .read_dropped (state_dropped[1])
  );

  dcr_ram_2p #(.SAME_CLOCK(1)) u_config (
    .wclk         (clk),
    .wen          (config_write_enable),
    .waddr        (config_write_row),
    .wdata        (config_write_data),
    .wmask        (config_write_mask),
    .rclk         (clk),
    .ren          (config_read),
    .raddr        (issue_row),
    .rdata        (config_read_data),
    .read_dropped (config_dropped)
  );

  // CYCLE 3: RECORD FORWARDING AND TARGET TIME
  // The RAM holds every write-back up to the entry 9 cycles older. The entry 8 cycles older
  // writes on the edge of this read, so the RAM drops the read and the cycle 11 copy serves.
  logic [8:1]  near_c3;
  logic        take_c3_10;
  logic        take_c3_11;
  record_t     record_c3;
  logic [47:0] addend_delay;
  logic [47:0] addend_epoch;
  logic [47:0] target_sum;
  logic [47:0] target_carry;
  logic [18:0] target_low;
  logic [9:0]  effect_round;
  logic        take_c3;
  logic [9:0]  base_c3;
  logic [8:0]  target_round_carry;
  logic [9:0]  elapsed_sum;
  logic [9:0]  elapsed_carry;
  logic [8:0]  target_tick_sum;
  logic [9:0]  elapsed_without_carry;
  logic [9:0]  elapsed_with_carry;

  for (genvar j = 1; j <= 5; j++) begin : g_near_c3
    assign near_c3[j] = valid[3+j] & (row[3+j] == row[3]);
  end
  assign near_c3[6] = valid[9] & row_match_c3[6];
  assign near_c3[7] = state_write[10] & row_match_c3[7];
  assign near_c3[8] = state_write[11] & row_match_c3[8];

  assign take_c3_10 = near_c3[7];
  assign take_c3_11 = near_c3[8];
  assign record_c3 = take_c3_10 ? record[10] : take_c3_11 ? record[11] : state_read_data;

  // T = stamp + D + E. Only the low 18 bits are added here; the rest stays a sum and carry
  // pair, which the window test compares without a carry chain. A command passes its data.
  assign addend_delay = command[3] ? 48'd0 : {16'd0, config_read_data[63:32]};
  assign addend_epoch = command[3] ? 48'd0 : epoch;
  assign target_sum = stamp_c3 ^ addend_delay ^ addend_epoch;
  assign target_carry = ((stamp_c3 & addend_delay) | (stamp_c3 & addend_epoch) | (addend_delay & addend_epoch)) << 1;
  assign target_low = {1'b0, target_sum[17:0]} + {1'b0, target_carry[17:0]};

  // PREDICTION RECORD BASE AND ACQ
  // The entry 6 cycles older writes back in cycle 4, so its base and ACQ are taken here from
  // its cycle 9 to keep them out of the cycle 4 product.
  assign take_c3 = near_c3[6] & state_write[9];
  assign base_c3 = take_c3 ? effect_round : record_c3.base;

  // T[17:8] - R is added from the T pair. Both results are formed while the carry out of
  // T[7:0] settles, and that carry chooses.
  assign target_tick_sum = {1'b0, target_sum[7:0]} + {1'b0, target_carry[7:0]};
  assign elapsed_sum = target_sum[17:8] ^ target_carry[17:8] ^ ~base_c3;
  assign target_round_carry = (target_sum[16:8] & target_carry[16:8]) | (target_sum[16:8] & ~base_c3[8:0]) | (target_carry[16:8] & ~base_c3[8:0]);
  assign elapsed_carry = {target_round_carry, 1'b1};
  assign elapsed_without_carry = elapsed_sum + elapsed_carry;
  assign elapsed_with_carry = elapsed_sum + elapsed_carry + 10'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[4] <= 1'b0;
      command[4] <= 1'b0;
    end else begin
      valid[4] <= valid[3];
      command[4] <= command[3];
    end
  end

  always_ff @(posedge clk) begin
    row[4] <= row[3];
    kind_c4 <= kind_c3;
    mark[4] <= acq_clear;
    near_c4 <= near_c3[6:1];
    record_c4 <= record_c3;
    target_low_c4 <= target_low[17:0];
    target_carry_c4 <= target_low[18];
    target_sum_c4 <= target_sum[47:18];
    target_carry_row_c4 <= target_carry[47:18];
    take_c4 <= take_c3;
    base_c4 <= base_c3;
    elapsed_update_c4 <= target_tick_sum[8] ? elapsed_with_carry : elapsed_without_carry;
    bytepos_c4 <= bytepos_c3;
    gains_c4 <= (command[3] && kind_c3 == DELAY_READ) ? config_read_data[63:32] : config_read_data[31:0];
    acq_c4 <= (take_c3 & ~skip[9]) ? ((update[9] | reseed[9]) & ~mark[9] & ~acq_clear) : acq_next[row[3]];
    act_c4 <= act_next[row[3]];
  end

  // CYCLE 4: PREDICTION RECORD
  record_t     predicted;
  logic        act_predicted;
  logic        acq_predicted;

  assign predicted = take_c4 ? record[10] : record_c4;
  assign act_predicted = (near_c4[6] & activate[10]) | (act_c4 & ~(near_c4[6] & deactivate[10]));
  assign acq_predicted = ~acq_clear & acq_c4;

  // CYCLE 4: CLASSIFICATION
  logic        flight_activate;
  logic        flight_block;
  logic [18:0] lateness_low;
  logic [47:18] lateness_sum;
  logic [47:18] lateness_carry;
  logic [47:18] lateness_zero_bits;
  logic        lateness_high_zero;
  logic        lateness_high_zero_borrow;
  logic        window_miss;
  logic        idle;
  logic        stamp_c4;
  logic        live_c4;
  logic        activate_c4;
  logic        deactivate_c4;

  always_comb begin
    flight_activate = 1'b0;
    flight_block = 1'b0;
    for (int j = 1; j <= 5; j++) begin
      flight_activate = flight_activate | (near_c4[j] & activate[4+j]);
      flight_block = flight_block | (near_c4[j] & (command[4+j] | reseed[4+j]));
    end
  end

  // DT = T - NOW must lie in 0 to 2^17 - 1, so DT[47:17] must be zero. DT[47:18] is
  // S + C + k + ~NOW[47:18] + 1 - borrow, whose zero test needs no carry chain: with the
  // three words reduced to X + Y, bit i of a zero sum is x ^ y ^ (x | y one bit lower).
  assign lateness_low = {1'b0, target_low_c4} - {1'b0, now[17:0]};
  assign lateness_sum = target_sum_c4 ^ target_carry_row_c4 ^ ~now[47:18];
  assign lateness_carry = {(target_sum_c4[46:18] & target_carry_row_c4[46:18])
                           | (target_sum_c4[46:18] & ~now[46:18])
                           | (target_carry_row_c4[46:18] & ~now[46:18]), target_carry_c4};

  for (genvar i = 19; i <= 47; i++) begin : g_lateness_zero
    assign lateness_zero_bits[i] = lateness_sum[i] ^ lateness_carry[i] ^ (lateness_sum[i-1] | lateness_carry[i-1]);
  end

  // Bit 18 takes the carry in: 1 without a borrow from the low bits, 0 with one.
  assign lateness_zero_bits[18] = lateness_sum[18] ^ lateness_carry[18];
  assign lateness_high_zero = ~(|lateness_zero_bits[47:19]) & lateness_zero_bits[18];
  assign lateness_high_zero_borrow = ~(|lateness_zero_bits[47:19]) & ~lateness_zero_bits[18];
  assign window_miss = lateness_low[17] | (lateness_low[18] ? ~lateness_high_zero_borrow : ~lateness_high_zero);
  assign idle = ~tvc | ~epoch_ok | (~act_predicted & ~flight_activate);
  assign stamp_c4 = valid[4] & ~command[4];
  assign live_c4 = stamp_c4 & ~idle & ~window_miss;
  assign activate_c4 = valid[4] & command[4] & (kind_c4 == ACTIVATE);
  assign deactivate_c4 = valid[4] & command[4] & (kind_c4 == DEACTIVATE);

  // CYCLE 4: POSITION PRODUCTS, FIRST STAGE
  logic [9:0]  round_now;
  logic [9:0]  elapsed_reseed;
  logic [9:0]  elapsed_rounds;
  logic [18:0] elapsed;
  logic [9:0]  rounds_behind;
  logic [10:0] rounds_since;
  logic [43:0] position_sum;
  logic [43:0] position_carry;
  logic [35:0] rebase_sum;
  logic [35:0] rebase_carry;
  logic [43:0] position_row;
  logic [43:0] byte_row;

  assign round_now = now[17:8];
  assign elapsed_reseed = target_low_c4[17:8] - round_now;
  assign elapsed_rounds = acq_predicted ? elapsed_update_c4 : elapsed_reseed;
  assign elapsed = {&elapsed_rounds[9:2], elapsed_rounds, target_low_c4[7:0]};
  assign rounds_behind = round_now - base_c4;

  // A base up to 4 rounds ahead of the core time counts as negative, as for the elapsed
  // ticks. A stamp issued 6 cycles after one whose word was parked sees R4 = R - 1 or R - 2,
  // and G must then be -F or -2F for G + F * (RE - R4) to equal F * (RE - R).
  assign rounds_since = {&rounds_behind[9:2], rounds_behind};

  // The rows add up to Z = F * e + P * 2^8 - B * 2^32 - 2^8, so ~Z is
  // B * 2^32 - P * 2^8 - F * e + 255, whose bits 43:8 are B * 2^24 - P - Q exactly.
  // A reseed leaves P out and gets its seed B * 2^24 - Q.
  assign position_row = acq_predicted ? {predicted.position, 8'd0} : 44'd0;
  assign byte_row = {~bytepos_c4, 24'hFF_FFFF, 8'd0};

  dcr_mult_cs #(.A_W(40), .B_W(19), .P_W(44), .ADDENDS(2), .B_SIGNED(1'b1)) u_position_mult (
    .clk    (clk),
    .a      (predicted.frequency),
    .b      (elapsed),
    .addend ({byte_row, position_row}),
    .sum    (position_sum),
    .carry  (position_carry)
  );

  dcr_mult_cs #(.A_W(36), .B_W(11), .P_W(36), .B_SIGNED(1'b1)) u_rebase_mult (
    .clk    (clk),
    .a      (predicted.frequency[35:0]),
    .b      (rounds_since),
    .addend (predicted.position),
    .sum    (rebase_sum),
    .carry  (rebase_carry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[5] <= 1'b0;
      command[5] <= 1'b0;
      activate[5] <= 1'b0;
      deactivate[5] <= 1'b0;
      state_write[5] <= 1'b0;
      stamp_live[5] <= 1'b0;
      skip[5] <= 1'b0;
      reseed[5] <= 1'b0;
      update[5] <= 1'b0;
      idle_drop[5] <= 1'b0;
      window_drop[5] <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      valid[5] <= valid[4];
      command[5] <= command[4];
      activate[5] <= activate_c4;
      deactivate[5] <= deactivate_c4;
      state_write[5] <= live_c4 | activate_c4 | deactivate_c4;
      stamp_live[5] <= live_c4;
      skip[5] <= live_c4 & flight_block;
      reseed[5] <= live_c4 & ~flight_block & ~acq_predicted;
      update[5] <= live_c4 & ~flight_block & acq_predicted;
      idle_drop[5] <= stamp_c4 & idle;
      window_drop[5] <= stamp_c4 & ~idle & window_miss;
      cmd_done <= valid[4] & command[4];
    end
  end

  always_ff @(posedge clk) begin
    row[5] <= row[4];
    mark[5] <= mark[4] | acq_clear;
    near_c5 <= near_c4[5:1];
    gains_c5 <= gains_c4;
    round_c5 <= round_now;
    act_chain[5] <= act_predicted;
    chain[5].frequency <= activate_c4 ? {target_sum_c4[39:18], target_low_c4} : predicted.frequency;
    chain[5].integrator <= activate_c4 ? {target_sum_c4[39:18], target_low_c4} : predicted.integrator;
    chain[5].lock_count <= predicted.lock_count;
  end

  always_ff @(posedge clk) begin
    if (valid[4] & command[4]) begin
      cmd_rdata <= (kind_c4 == FREQ_READ) ? predicted.frequency[39:8] : gains_c4;
    end
  end

  // CYCLE 5: PHASE ERROR
  logic [43:0] position_total;
  logic [35:0] error;
  logic [35:0] rebase_position;
  logic [35:0] base_position;

  assign position_total = position_sum + position_carry;
  assign error = ~position_total[43:8];

  // CYCLE 5: POSITION CARRIED TO THE ROUND OF THIS CYCLE
  assign rebase_position = rebase_sum + rebase_carry;
  assign base_position = activate[5] ? 36'd0 : reseed[5] ? error : rebase_position;

  // CHAIN UPDATE, CYCLES 5 TO 9
  // In cycle c the entry 10 - c cycles older is in cycle 10 and its record is final. A reseed
  // keeps the line of its prediction record, and an activation keeps its own record.
  logic [9:5]  take_line;
  logic [9:5]  take_loop;
  logic [9:5]  take_activate;
  logic [9:5]  take_deactivate;
  logic [9:5]  near_retiring;

  assign near_retiring[5] = near_c5[5];
  assign near_retiring[6] = near_c6[4];
  assign near_retiring[7] = near_c7[3];
  assign near_retiring[8] = near_c8[2];
  assign near_retiring[9] = near_c9;

  for (genvar c = 5; c <= 9; c++) begin : g_take
    if (c < 9) begin : g_decode
      assign take_loop[c] = near_retiring[c] & state_write[10] & ~activate[c];
      assign take_line[c] = take_loop[c] & ~reseed[c];
    end
    assign take_activate[c] = near_retiring[c] & activate[10];
    assign take_deactivate[c] = near_retiring[c] & deactivate[10];
  end

  always_ff @(posedge clk) begin
    chain[6].frequency <= take_line[5] ? record[10].frequency : chain[5].frequency;
    chain[6].position <= take_line[5] ? record[10].position : base_position;
    chain[6].base <= take_line[5] ? record[10].base : round_c5;
    chain[6].integrator <= take_loop[5] ? record[10].integrator : chain[5].integrator;
    chain[6].lock_count <= take_loop[5] ? record[10].lock_count : chain[5].lock_count;
    for (int c = 6; c <= 8; c++) begin
      chain[c+1].frequency <= take_line[c] ? record[10].frequency : chain[c].frequency;
      chain[c+1].position <= take_line[c] ? record[10].position : chain[c].position;
      chain[c+1].base <= take_line[c] ? record[10].base : chain[c].base;
      chain[c+1].integrator <= take_loop[c] ? record[10].integrator : chain[c].integrator;
      chain[c+1].lock_count <= take_loop[c] ? record[10].lock_count : chain[c].lock_count;
    end
    for (int c = 5; c <= 8; c++) begin
      act_chain[c+1] <= take_activate[c] | (act_chain[c] & ~take_deactivate[c]);
    end
  end

  // STAGE FLAGS, CYCLES 5 TO 10
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int c = 6; c <= 10; c++) begin
        valid[c] <= 1'b0;
        command[c] <= 1'b0;
        activate[c] <= 1'b0;
        deactivate[c] <= 1'b0;
        state_write[c] <= 1'b0;
        stamp_live[c] <= 1'b0;
        skip[c] <= 1'b0;
        reseed[c] <= 1'b0;
        update[c] <= 1'b0;
        idle_drop[c] <= 1'b0;
        window_drop[c] <= 1'b0;
      end
      state_write[11] <= 1'b0;
    end else begin
      for (int c = 6; c <= 10; c++) begin
        valid[c] <= valid[c-1];
        command[c] <= command[c-1];
        activate[c] <= activate[c-1];
        deactivate[c] <= deactivate[c-1];
        state_write[c] <= state_write[c-1];
        stamp_live[c] <= stamp_live[c-1];
        skip[c] <= skip[c-1];
        reseed[c] <= reseed[c-1];
        update[c] <= update[c-1];
        idle_drop[c] <= idle_drop[c-1];
        window_drop[c] <= window_drop[c-1];
      end
      state_write[11] <= state_write[10];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 6; c <= 11; c++) begin
      row[c] <= row[c-1];
    end
    for (int c = 6; c <= 10; c++) begin
      mark[c] <= mark[c-1] | acq_clear;
    end
    near_c6 <= near_c5[4:1];
    near_c7 <= near_c6[3:1];
    near_c8 <= near_c7[2:1];
    near_c9 <= near_c8[1];
    error_word_c6 <= update[5] ? error[35 -: W] : '0;
    gains_c6 <= gains_c5;
  end

  // CYCLE 6: GAIN PRODUCTS, FIRST STAGE, AND LOCK TEST
  logic [W+15:0]      proportional_sum;
  logic [W+15:0]      proportional_carry;
  logic [W+15:0]      integral_sum;
  logic [W+15:0]      integral_carry;
  logic signed [15:0] error_high;
  logic signed [15:0] tolerance;

  dcr_mult_cs #(.A_W(W), .B_W(16), .P_W(W + 16), .A_SIGNED(1'b1)) u_proportional_mult (
    .clk    (clk),
    .a      (error_word_c6),
    .b      (gains_c6[15:0]),
    .addend ('0),
    .sum    (proportional_sum),
    .carry  (proportional_carry)
  );

  dcr_mult_cs #(.A_W(W), .B_W(16), .P_W(W + 16), .A_SIGNED(1'b1)) u_integral_mult (
    .clk    (clk),
    .a      (error_word_c6),
    .b      (gains_c6[31:16]),
    .addend ('0),
    .sum    (integral_sum),
    .carry  (integral_carry)
  );

  // Bits 35:20 of the error, which are all that a tolerance in 1/16 byte can compare.
  assign error_high = error_word_c6[W-1 -: 16];
  assign tolerance = {4'd0, lock_tol};

  always_ff @(posedge clk) begin
    small_c7 <= (error_high < tolerance) & (error_high >= -tolerance);
  end

  // CYCLE 7: GAIN PRODUCTS, FINAL ADD
  logic [W+15:0] proportional_full;
  logic [W+15:0] integral_full;
  logic [35:0]   proportional_term;
  logic [27:0]   integral_term;

  assign proportional_full = proportional_sum + proportional_carry;
  assign integral_full = integral_sum + integral_carry;

  if (W >= 20) begin : g_proportional_shift
    assign proportional_term = proportional_full[W+15 : W-20];
  end else begin : g_proportional_scale
    assign proportional_term = {proportional_full, {(20 - W){1'b0}}};
  end
  assign integral_term = integral_full[W+15 : W-12];

  always_ff @(posedge clk) begin
    proportional_c8 <= proportional_term;
    integral_c8 <= integral_term;
    small_c8 <= small_c7;
  end

  // CYCLE 8: INTEGRATOR
  // A stamp of the same flow one cycle ahead has its integrator in the cycle 9 register, so
  // this add and its bypass form a loop of one cycle.
  logic        bypass_c9;
  logic        bypass_c10;
  logic [39:0] integrator_now;
  logic [39:0] integrator_next;

  assign bypass_c9 = near_c8[1] & state_write[9] & ~activate[8];
  assign bypass_c10 = take_loop[8];
  assign integrator_now = bypass_c9 ? integrator_c9 : bypass_c10 ? record[10].integrator : chain[8].integrator;

  dcr_filter_clamp_add #(.TERM_W(28)) u_integrator_add (
    .value (integrator_now),
    .term  (integral_c8),
    .sum   (integrator_next)
  );

  // The cycle 9 selects are registered here to keep them off the position rebase.
  always_ff @(posedge clk) begin
    integrator_c9 <= integrator_next;
    take_loop[9] <= bypass_c9;
    take_line[9] <= bypass_c9 & ~reseed[8];
    proportional_c9 <= proportional_c8;
    small_c9 <= small_c8;
  end

  // CYCLE 9: FREQUENCY WORD
  logic [39:0] frequency_current;
  logic [35:0] position_current;
  logic [9:0]  base_current;
  logic [1:0]  lock_count_current;
  logic        act_current;
  logic [39:0] frequency_loop;
  logic [39:0] frequency_next;

  assign frequency_current = take_line[9] ? record[10].frequency : chain[9].frequency;
  assign position_current = take_line[9] ? record[10].position : chain[9].position;
  assign base_current = take_line[9] ? record[10].base : chain[9].base;
  assign lock_count_current = take_loop[9] ? record[10].lock_count : chain[9].lock_count;
  assign act_current = take_activate[9] | (act_chain[9] & ~take_deactivate[9]);

  dcr_filter_clamp_add #(.TERM_W(36)) u_frequency_add (
    .value (integrator_c9),
    .term  (proportional_c9),
    .sum   (frequency_loop)
  );

  assign frequency_next = (skip[9] | deactivate[9]) ? frequency_current : frequency_loop;

  // CYCLE 9: EFFECT ROUND AND POSITION REBASE
  // The rebase multiplier is at most 2 because this entry and every record it can take from
  // saw the core time within 5 cycles, and a park adds one round.
  logic [7:0]  flow;
  logic [7:0]  slot_distance;
  logic        slot_wrapped;
  logic        slot_parked;
  logic [9:0]  rebase_rounds;
  logic [35:0] position_plus_one;
  logic [35:0] position_plus_two;
  logic [35:0] position_next;
  logic [1:0]  lock_count_next;

  assign flow = {row[9], PIPE[0]};
  assign slot_distance = flow - now[7:0];
  assign slot_wrapped = flow < now[7:0];
  assign slot_parked = slot_distance < 8'd12;
  assign effect_round = now[17:8] + {9'd0, slot_wrapped} + {9'd0, slot_parked};
  assign rebase_rounds = effect_round - base_current;

  // Both sums are formed while the effect round is found, and its two low bits choose.
  assign position_plus_one = position_current + frequency_current[35:0];
  assign position_plus_two = position_current + {frequency_current[34:0], 1'b0};

  always_comb begin
    case (rebase_rounds[1:0])
      2'd1: position_next = position_plus_one;
      2'd2: position_next = position_plus_two;
      default: position_next = position_current;
    endcase
    if (activate[9]) begin
      position_next = 36'd0;
    end
  end

  always_comb begin
    lock_count_next = 2'd0;
    if (update[9] && small_c9) begin
      lock_count_next = (lock_count_current == 2'd3) ? 2'd3 : lock_count_current + 2'd1;
    end
    if (skip[9]) begin
      lock_count_next = lock_count_current;
    end
  end

  // The count restarts only while TVC is low, so an item that meets TVC low
  // in cycles 4 to 9 can carry a rebase across the restart. Only a command
  // can, and its record's position is not used before an activation clears it.
  logic [4:0] tvc_history;  // TVC of the five previous cycles

  always_ff @(posedge clk) begin
    tvc_history <= {tvc_history[3:0], tvc};
  end

  always_ff @(posedge clk) begin
    if (state_write[9] && !activate[9] && !mark[9] && !acq_clear && tvc && &tvc_history) begin
      assert (rebase_rounds <= 10'd2)
        else $error("dcr_filter: rebase of %0d rounds for row %0d", rebase_rounds, row[9]);
    end
  end

  always_ff @(posedge clk) begin
    record[10].frequency <= frequency_next;
    record[10].integrator <= integrator_c9;
    record[10].position <= position_next;
    record[10].base <= effect_round;
    record[10].lock_count <= lock_count_next;
    lock_c10 <= (lock_n != 2'd0) && (lock_count_next >= lock_n);
    word_act_c10 <= activate[9] | (act_current & ~deactivate[9]);
    slot_c10 <= {effect_round, flow};
    record[11] <= record[10];
  end

  // CYCLE 10: WRITE-BACK AND REQUESTS
  assign word_valid = state_write[10];
  assign word_row = row[10];
  assign word_data = {word_act_c10, record[10].frequency};
  assign word_slot = slot_c10;

  assign count_stamp = stamp_live[10];
  assign count_window = window_drop[10];
  assign count_idle = idle_drop[10];

  // On the first reset edge the entry in cycle 10 still writes and can meet a read of its row.
  // The reset discards the reading entry and the cycle 11 copy, so only live reads are checked.
  always_ff @(posedge clk) begin
    if ((state_dropped[0] | state_dropped[1]) & valid[3]) begin
      assert (take_c3_11)
        else $error("dcr_filter: dropped state read of row %0d not covered", row[3]);
    end
    assert (!config_dropped)
      else $error("dcr_filter: config read dropped for row %0d", row[3]);
  end

  // FLOW FLAGS
  // A write-back takes priority over a holdover tick in the same cycle, and an ACQ clear
  // over both.
  assign acq_set_c10 = (update[10] | reseed[10]) & ~mark[10];
  assign hold_tick = now[8 + hold_shift] != round_bits_previous[hold_shift];

  always_comb begin
    for (int r = 0; r < 128; r++) begin
      logic written;
      logic aging;
      written = state_write[10] && row[10] == 7'(r);
      aging = hold_tick & act[r];
      act_next[r] = written ? word_act_c10 : act[r];
      lock_next[r] = written ? lock_c10 : lock[r];
      if (written) begin
        age_next[r] = 2'd0;
      end else if (aging && age[r] != 2'd3) begin
        age_next[r] = age[r] + 2'd1;
      end else begin
        age_next[r] = age[r];
      end
      if (acq_clear) begin
        acq_next[r] = 1'b0;
      end else if (written) begin
        acq_next[r] = skip[10] ? acq[r] : acq_set_c10;
      end else if (aging && age[r] == 2'd2) begin
        acq_next[r] = 1'b0;
      end else begin
        acq_next[r] = acq[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acq <= '0;
      act <= '0;
      lock <= '0;
      for (int r = 0; r < 128; r++) begin
        age[r] <= 2'd0;
      end
      round_bits_previous <= 8'd0;
    end else begin
      acq <= acq_next;
      act <= act_next;
      lock <= lock_next;
      for (int r = 0; r < 128; r++) begin
        age[r] <= age_next[r];
      end
      round_bits_previous <= now[15:8];
    end
  end

  assign locked = lock;
  assign active = act;

  for (genvar r = 0; r < 128; r++) begin : g_holdover
    assign holdover[r] = &age[r];
  end

endmodule
