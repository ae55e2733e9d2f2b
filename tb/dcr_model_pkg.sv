// Reference model of dcr_bank at its ports and registers, stepped on every clock edge.
package dcr_model_pkg;

  localparam int PHASE_ERR_W = 18;
  localparam int FLOWS = 256;
  localparam int QUEUE_DEPTH = 32;
  localparam int WRITE_QUEUE_DEPTH = 12;
  localparam longint MASK36 = (64'sd1 <<< 36) - 1;
  localparam longint MASK40 = (64'sd1 <<< 40) - 1;
  localparam longint MASK48 = (64'sd1 <<< 48) - 1;
  localparam longint MASK56 = (64'sd1 <<< 56) - 1;

  // APB register offsets
  localparam int A_ID = 'h000;
  localparam int A_STATUS = 'h004;
  localparam int A_LOCK_CFG = 'h008;
  localparam int A_HOLD_CFG = 'h00C;
  localparam int A_STAMPS0 = 'h010;
  localparam int A_QUEUE_DROP0 = 'h018;
  localparam int A_WINDOW_DROP0 = 'h020;
  localparam int A_IDLE_DROP0 = 'h028;
  localparam int A_LOCKED = 'h040;
  localparam int A_HOLDOVER = 'h060;
  localparam int A_ACTIVE = 'h080;
  localparam int A_NOMINAL_LO = 'h0A0;
  localparam int A_NOMINAL_HI = 'h0A4;
  localparam int A_FLOW_CMD = 'h0A8;
  localparam int A_GAINS = 'h400;
  localparam int A_FREQ = 'hC00;
  localparam int ID_VALUE = 32'h4443_5201;

  typedef enum int {
    K_STAMP,
    K_GAINS_WRITE,
    K_DELAY_WRITE,
    K_GAINS_READ,
    K_DELAY_READ,
    K_FREQ_READ,
    K_ACTIVATE,
    K_DEACTIVATE
  } kind_t;

  typedef enum int {C_NONE, C_IDLE, C_WINDOW, C_SKIP, C_RESEED, C_UPDATE} class_t;

  typedef struct {
    int          flow;
    logic [47:0] stamp;
    int          bytepos;
    longint      arrival;
  } desc_t;

  typedef struct {
    kind_t       kind;
    int          flow;
    longint      issue;
    logic [47:0] stamp;
    int          bytepos;
    longint      arrival;
    longint      data;
    int          kp;
    int          ki;
    longint      delay;
    longint      target;
    class_t      cls;
    bit          marked;
    bit          queue_wait;
    longint      q;
    longint      err;
    longint      f_pred;
    int          r4;
    longint      f_new;
    longint      i_new;
    longint      p_new;
    int          r_new;
    int          lc_new;
    bit          lock_new;
    bit          act_word;
    longint      slot;
    bit          parked;
  } item_t;

  typedef struct {
    int     flow;
    longint word;
    longint slot;
    longint arrival;
    bit     timed;
  } entry_t;

  typedef struct {
    int     flow;
    longint word;
    longint slot;
  } pending_t;

  typedef struct {
    bit valid;
    int flow;
    int count;
    bit checked;
  } map_t;

  // One APB access as the core sees it
  typedef struct {
    bit     write;
    int     addr;
    longint wdata;
  } access_t;

  typedef enum int {T_IDLE, T_OFFERED, T_TAKEN, T_BLOCKED, T_WAITING} take_t;

  function automatic longint clamp40(longint value);
    if (value < 0)
      return 0;
    if (value > MASK40)
      return MASK40;
    return value;
  endfunction

  function automatic longint sext(longint value, int bits);
    longint v;
    v = value & ((64'sd1 <<< bits) - 1);
    if (v[bits-1])
      v = v - (64'sd1 <<< bits);
    return v;
  endfunction

  // Domain reset as seen inside: held from the second edge after the input
  // falls to the fourth edge after it rises.
  class reset_tracker;
    bit input_level;
    int edges_since_fall;
    int edges_since_rise;
    bit held;
    bit known;

    function new();
      input_level = 0;
      edges_since_fall = 0;
      edges_since_rise = 0;
      held = 0;
      known = 0;
    endfunction

    function void set_input(bit level);
      if (level == input_level)
        return;
      input_level = level;
      edges_since_fall = 0;
      edges_since_rise = 0;
    endfunction

    // Returns 1 when this edge is the release edge.
    function bit edge_step(output bit entered);
      bit released;
      entered = 0;
      released = 0;
      if (!input_level) begin
        edges_since_fall++;
        if (edges_since_fall == 2 && !held) begin
          held = 1;
          entered = 1;
          known = 1;
        end
      end else if (held) begin
        edges_since_rise++;
        if (edges_since_rise == 4) begin
          held = 0;
          released = 1;
        end
      end
      return released;
    endfunction
  endclass

  class dcr_model;

    // RESETS
    reset_tracker core_reset;
    reset_tracker ts_reset;
    reset_tracker apb_reset;

    // CORE RECORDS
    longint rec_f[FLOWS];
    longint rec_i[FLOWS];
    longint rec_p[FLOWS];
    int     rec_r[FLOWS];
    int     rec_lc[FLOWS];
    bit     acq[FLOWS];
    bit     act[FLOWS];
    bit     lock[FLOWS];
    int     age[FLOWS];
    bit     hold[FLOWS];
    longint cur_f[FLOWS];
    longint cur_i[FLOWS];
    longint cur_p[FLOWS];
    int     cur_r[FLOWS];
    int     cur_lc[FLOWS];
    bit     cur_act[FLOWS];
    int     kp[FLOWS];
    int     ki[FLOWS];
    longint delay[FLOWS];

    // CORE REGISTERS
    int     lock_n;
    int     lock_tol;
    int     hold_shift;
    longint nominal;
    longint stamps[2];
    longint queue_drop[2];
    longint window_drop[2];
    longint idle_drop[2];
    bit     ready;
    bit     ready_prev;
    longint ready_since;
    int     init_left;
    longint epoch;
    bit     epoch_ok;

    // CORE TIME
    longint core_cycle;
    longint cnt_at_edge[3];
    bit     tv_at_edge[3];
    longint now;
    longint now_prev;
    bit     now_known;
    bit     tvc;
    bit     tvc_prev;
    bit     clear_next;

    // CORE PIPELINE
    desc_t  queue[2][$];
    desc_t  lane_reg[2];
    bit     lane_reg_valid[2];
    item_t  inflight[2][$];
    bit     cmd_next[2];
    bit     cmd_armed[2];
    item_t  cmd_item[2];
    entry_t write_queue[2][$];
    bit     fw_held[2];        // write queue held after a ts reset
    int     word_arrived[2];   // flow of the word that reached the queue in this cycle, or -1
    bit     queue_was_empty[2];

    // APB SIDE OF THE CORE
    take_t   apb_take;
    access_t apb_access;
    longint  apb_take_cycle;
    bit      apb_reply_ready;
    longint  apb_reply_data;
    bit      apb_reply_err;
    bit      apb_reply_either;
    bit      apb_reset_seen;
    bit      apb_busy_seen;
    bit      abandoned;
    longint  access_mask;
    longint  access_mask_offered;
    longint  register_mask;
    longint  register_mask_offered;
    bit      access_command;
    longint  epoch_mask;

    // EPOCH HANDSHAKE
    take_t  epoch_take;
    longint epoch_offer_data;
    bit     epoch_load_next;
    longint epoch_load_value;
    bit     epoch_ts_valid;
    longint epoch_ts;
    bit     epoch_sent_valid;
    longint epoch_sent;
    bit     epoch_offer_new;
    longint epoch_offer_start;

    // TS DOMAIN
    longint cnt;
    bit     tv;
    int     count_hold;
    bit     ts_running;
    int     ts_held_cycles;
    bit     ts_entered_now;
    bit     ready_ts[3];
    bit     ready_ts_known[3];
    bit     word_act[FLOWS];
    longint word_f[FLOWS];
    pending_t nco_pending[$];
    longint phase[FLOWS];
    map_t   map_line[3];
    map_t   map_out;
    longint ts_cycle;

    // STATISTICS
    int     latency_hist[int];
    int     latency_errors;
    int     model_errors;
    string  model_error_text;
    longint stamps_issued;

    function new();
      core_reset = new();
      ts_reset = new();
      apb_reset = new();
      core_cycle = 0;
      ts_cycle = 0;
      cnt = 0;
      tv = 0;
      ts_running = 0;
      now_known = 0;
      tvc = 0;
      tvc_prev = 0;
      epoch_ts_valid = 0;
      epoch_sent_valid = 0;
      epoch_take = T_IDLE;
      apb_take = T_IDLE;
      access_mask = -1;
      register_mask = -1;
      epoch_mask = -1;
      latency_errors = 0;
      model_errors = 0;
      for (int k = 0; k < 3; k++) begin
        ready_ts[k] = 0;
        ready_ts_known[k] = 0;
        cnt_at_edge[k] = 0;
        tv_at_edge[k] = 0;
        map_line[k] = '{default: 0};
      end
      map_out = '{default: 0};
      reset_core_state();
    endfunction

    function dcr_model copy();
      dcr_model other;
      other = new this;
      other.core_reset = new core_reset;
      other.ts_reset = new ts_reset;
      other.apb_reset = new apb_reset;
      return other;
    endfunction

    function void model_error(string text);
      model_errors++;
      if (model_errors == 1)
        model_error_text = text;
    endfunction

    // CORE RESET AND INITIALIZATION
    function void reset_core_state();
      for (int f = 0; f < FLOWS; f++) begin
        rec_f[f] = 0;
        rec_i[f] = 0;
        rec_p[f] = 0;
        rec_r[f] = 0;
        rec_lc[f] = 0;
        acq[f] = 0;
        act[f] = 0;
        lock[f] = 0;
        age[f] = 0;
        hold[f] = 0;
        cur_f[f] = 0;
        cur_i[f] = 0;
        cur_p[f] = 0;
        cur_r[f] = 0;
        cur_lc[f] = 0;
        cur_act[f] = 0;
        kp[f] = 0;
        ki[f] = 0;
        delay[f] = 0;
      end
      lock_n = 0;
      lock_tol = 0;
      hold_shift = 0;
      nominal = 0;
      for (int p = 0; p < 2; p++) begin
        stamps[p] = 0;
        queue_drop[p] = 0;
        window_drop[p] = 0;
        idle_drop[p] = 0;
        queue[p].delete();
        inflight[p].delete();
        write_queue[p].delete();
        fw_held[p] = 1;
        lane_reg_valid[p] = 0;
        cmd_next[p] = 0;
        cmd_armed[p] = 0;
      end
      ready = 0;
      ready_prev = 0;
      init_left = -1;
      epoch = 0;
      epoch_ok = 0;
      epoch_load_next = 0;
      clear_next = 0;
    endfunction

    // Frequency words are zeroed by the sweep while the NCO cannot read them.
    function void clear_words();
      for (int f = 0; f < FLOWS; f++) begin
        word_act[f] = 0;
        word_f[f] = 0;
      end
      nco_pending.delete();
    endfunction

    // INPUT EDGES
    function void set_core_reset(bit level);
      core_reset.set_input(level);
    endfunction

    function void set_ts_reset(bit level);
      ts_reset.set_input(level);
    endfunction

    function void set_apb_reset(bit level);
      apb_reset.set_input(level);
    endfunction

    function void apb_edge();
      bit entered;
      void'(apb_reset.edge_step(entered));
    endfunction

    // APB OFFER
    function void offer_access(bit write, int addr, longint wdata);
      apb_access.write = write;
      apb_access.addr = addr & 'hFFC;
      apb_access.wdata = wdata;
      apb_take = T_OFFERED;
      access_mask_offered = access_mask;
      register_mask_offered = register_mask;
      access_command = addr >= A_GAINS || (addr & 'hFFC) == A_FLOW_CMD;
      apb_reply_ready = 0;
      apb_reply_either = 0;
      apb_reset_seen = 0;
      abandoned = 0;
      // The APB side learns of readiness through a synchronizer whose delay the
      // specification leaves open, so an access that starts within a few pclk
      // cycles of the ready edge may still end with an error.
      apb_busy_seen = !ready || core_reset.held || core_cycle - ready_since < 40;
    endfunction

    // Commands and register reads may cross with different depths, so each keeps its own set
    function longint depth_mask();
      return access_command ? access_mask : register_mask;
    endfunction

    function void set_depth_mask(longint mask);
      if (access_command)
        access_mask = mask;
      else
        register_mask = mask;
    endfunction

    function void restore_depth_mask();
      access_mask = access_mask_offered;
      register_mask = register_mask_offered;
    endfunction

    function void close_access();
      apb_take = T_IDLE;
      apb_reply_ready = 0;
      apb_reply_data = 0;
      apb_reply_err = 0;
      apb_reset_seen = 0;
      apb_busy_seen = 0;
      abandoned = 0;
    endfunction

    function bit can_take_access();
      return apb_take == T_OFFERED && !core_reset.held;
    endfunction

    function bit can_take_epoch();
      return epoch_take == T_OFFERED && !core_reset.held;
    endfunction

    // CORE EDGE
    function void core_edge(bit take_access, bit take_epoch, bit lane_valid[2], int lane_flow[2],
                            logic [47:0] lane_stamp[2], int lane_bytepos[2]);
      bit entered;
      bit released;

      core_cycle++;
      cnt_at_edge[2] = cnt_at_edge[1];
      cnt_at_edge[1] = cnt_at_edge[0];
      cnt_at_edge[0] = cnt;
      tv_at_edge[2] = tv_at_edge[1];
      tv_at_edge[1] = tv_at_edge[0];
      tv_at_edge[0] = tv;
      ready_prev = ready;

      released = core_reset.edge_step(entered);
      if (apb_take == T_OFFERED && (core_reset.held || !ready))
        apb_busy_seen = 1;
      if (entered || core_reset.held) begin
        reset_core_state();
        if (apb_take == T_OFFERED || apb_take == T_TAKEN) begin
          apb_reset_seen = 1;
          if (apb_take == T_OFFERED)
            apb_take = T_BLOCKED;
        end
        if (epoch_take == T_TAKEN)
          epoch_take = T_IDLE;
        now_known = 0;
        return;
      end
      if (!core_reset.known)
        return;
      if (released) begin
        init_left = 128;
        clear_words();
      end

      if (init_left == 0) begin
        ready = 1;
        ready_since = core_cycle;
        init_left = -1;
      end

      // Time
      now_prev = now;
      now = cnt_at_edge[2];
      tvc_prev = tvc;
      tvc = tv_at_edge[2];

      // APB take, seen by the registers in this cycle
      if (take_access)
        take_apb();

      // Epoch load and flow clear
      if (epoch_load_next) begin
        epoch_load_next = 0;
        if (!epoch_ok || epoch != epoch_load_value) begin
          epoch = epoch_load_value;
          clear_all_acquired();
        end
        epoch_ok = 1;
      end
      if (!tvc_prev)
        epoch_ok = 0;
      if (clear_next) begin
        clear_next = 0;
        clear_all_acquired();
      end
      if (tvc_prev && !tvc)
        clear_next = 1;

      // A request seen while TVC is low or a write queue is held waits,
      // unless a ts reset has already dropped it.
      if (take_epoch && epoch_take == T_OFFERED)
        epoch_take = ts_reset.held && !(tvc && !fw_held[0] && !fw_held[1]) ? T_IDLE : T_WAITING;
      if (epoch_take == T_WAITING && tvc && !fw_held[0] && !fw_held[1]) begin
        epoch_take = T_TAKEN;
        epoch_load_next = 1;
        epoch_load_value = epoch_offer_data;
      end

      // Holdover tick
      if (now_known && now[8 + hold_shift] != now_prev[8 + hold_shift])
        holdover_tick();
      now_known = 1;

      for (int p = 0; p < 2; p++)
        pipeline_step(p);

      // The port register loads at this edge, the end of the descriptor's
      // cycle 1, so this cycle is its cycle 2.
      for (int lane = 0; lane < 2; lane++) begin
        lane_reg_valid[lane] = lane_valid[lane] && ready_prev;
        lane_reg[lane].flow = lane_flow[lane];
        lane_reg[lane].stamp = lane_stamp[lane];
        lane_reg[lane].bytepos = lane_bytepos[lane] & 'hFFF;
        lane_reg[lane].arrival = core_cycle - 1;
      end

      for (int p = 0; p < 2; p++)
        intake_step(p);


      // Command issues in the cycle after the take
      for (int p = 0; p < 2; p++) begin
        cmd_next[p] = cmd_armed[p];
        cmd_armed[p] = 0;
      end

      // Initialization sweep
      if (init_left > 0)
        init_left--;
    endfunction

    function void clear_all_acquired();
      for (int f = 0; f < FLOWS; f++)
        acq[f] = 0;
      for (int p = 0; p < 2; p++)
        foreach (inflight[p][k]) begin
          int stage;
          stage = int'(core_cycle - inflight[p][k].issue) + 2;
          if (stage >= 3 && stage <= 10)
            inflight[p][k].marked = 1;
        end
    endfunction

    function void holdover_tick();
      for (int f = 0; f < FLOWS; f++)
        if (act[f]) begin
          if (age[f] < 3)
            age[f]++;
          if (age[f] == 3) begin
            hold[f] = 1;
            acq[f] = 0;
          end
        end
    endfunction

    // APB ACCESS TAKEN BY THE CORE
    function void take_apb();
      int addr;
      int f;
      longint value;
      bit err;
      item_t cmd;

      apb_take = T_TAKEN;
      apb_take_cycle = core_cycle;
      addr = apb_access.addr;
      value = 0;
      err = 0;
      apb_reply_ready = 1;

      if (!ready) begin
        apb_reply_data = 0;
        apb_reply_err = 1;
        return;
      end

      // Commands
      if (addr >= A_GAINS && addr < A_GAINS + 'h800 || addr >= A_FREQ || addr == A_FLOW_CMD) begin
        cmd = '{kind: K_STAMP, cls: C_NONE, default: 0};
        if (addr == A_FLOW_CMD) begin
          if (!apb_access.write) begin
            reply(0, 1);
            return;
          end
          f = int'(apb_access.wdata & 'hFF);
          cmd.kind = apb_access.wdata[8] ? K_ACTIVATE : K_DEACTIVATE;
          cmd.data = nominal;
        end else if (addr >= A_FREQ) begin
          f = (addr - A_FREQ) >> 2;
          if (apb_access.write) begin
            reply(0, 1);
            return;
          end
          cmd.kind = K_FREQ_READ;
        end else begin
          f = (addr - A_GAINS) >> 3;
          if (addr[2])
            cmd.kind = apb_access.write ? K_DELAY_WRITE : K_DELAY_READ;
          else
            cmd.kind = apb_access.write ? K_GAINS_WRITE : K_GAINS_READ;
          cmd.data = apb_access.wdata & 'hFFFF_FFFF;
        end
        cmd.flow = f;
        cmd_item[f & 1] = cmd;
        cmd_armed[f & 1] = 1;
        apb_reply_ready = 0;
        apb_reply_data = 0;
        apb_reply_err = 0;
        if (apb_access.write)
          reply(0, 0);
        return;
      end

      // Core registers
      case (addr)
        A_STATUS: begin
          if (apb_access.write) err = 1;
          value = {29'd0, epoch_ok, tvc, ready};
        end
        A_LOCK_CFG: begin
          if (apb_access.write) begin
            lock_n = int'(apb_access.wdata & 3);
            lock_tol = int'((apb_access.wdata >> 16) & 'hFFF);
          end
          value = (longint'(lock_tol) << 16) | lock_n;
        end
        A_HOLD_CFG: begin
          if (apb_access.write)
            hold_shift = int'(apb_access.wdata & 7);
          value = hold_shift;
        end
        A_NOMINAL_LO: begin
          if (apb_access.write)
            nominal = (nominal & ~longint'('hFFFF_FFFF)) | (apb_access.wdata & 'hFFFF_FFFF);
          value = nominal & 'hFFFF_FFFF;
        end
        A_NOMINAL_HI: begin
          if (apb_access.write)
            nominal = (nominal & 'hFFFF_FFFF) | ((apb_access.wdata & 'hFF) << 32);
          value = (nominal >> 32) & 'hFF;
        end
        default: begin
          if (addr >= A_STAMPS0 && addr <= A_IDLE_DROP0 + 4) begin
            int p;
            p = (addr >> 2) & 1;
            case ((addr - A_STAMPS0) >> 3)
              0: begin value = stamps[p]; if (apb_access.write) stamps[p] = 0; end
              1: begin value = queue_drop[p]; if (apb_access.write) queue_drop[p] = 0; end
              2: begin value = window_drop[p]; if (apb_access.write) window_drop[p] = 0; end
              default: begin value = idle_drop[p]; if (apb_access.write) idle_drop[p] = 0; end
            endcase
          end else if (addr >= A_LOCKED && addr < A_ACTIVE + 'h20) begin
            int group;
            int base;
            if (apb_access.write) err = 1;
            group = (addr - A_LOCKED) >> 5;
            base = ((addr >> 2) & 7) * 32;
            for (int b = 0; b < 32; b++) begin
              bit bitval;
              bitval = group == 0 ? lock[base + b] : group == 1 ? hold[base + b] : act[base + b];
              value[b] = bitval;
            end
          end else begin
            err = 1;
          end
        end
      endcase
      if (err)
        reply(0, 1);
      else
        reply(apb_access.write ? 0 : value & 'hFFFF_FFFF, 0);
    endfunction

    function void reply(longint data, bit err);
      apb_reply_ready = 1;
      apb_reply_data = err ? 0 : data;
      apb_reply_err = err;
    endfunction

    // INTAKE AND ISSUE
    function void intake_step(int p);
      desc_t arrivals[$];
      item_t issued;

      for (int lane = 0; lane < 2; lane++)
        if (lane_reg_valid[lane] && (lane_reg[lane].flow & 1) == p)
          arrivals.push_back(lane_reg[lane]);

      if (cmd_next[p]) begin
        cmd_next[p] = 0;
        issued = cmd_item[p];
        issued.issue = core_cycle;
        issued.cls = C_NONE;
        case (issued.kind)
          K_GAINS_WRITE: begin
            kp[issued.flow] = int'(issued.data & 'hFFFF);
            ki[issued.flow] = int'((issued.data >> 16) & 'hFFFF);
            reply(0, 0);
          end
          K_DELAY_WRITE: begin
            delay[issued.flow] = issued.data & 'hFFFF_FFFF;
            reply(0, 0);
          end
          K_GAINS_READ: reply((longint'(ki[issued.flow]) << 16) | kp[issued.flow], 0);
          K_DELAY_READ: reply(delay[issued.flow], 0);
          default: ;
        endcase
        if (issued.kind == K_GAINS_WRITE || issued.kind == K_DELAY_WRITE)
          apb_reply_ready = 1;
        inflight[p].push_back(issued);
      end else if (queue[p].size() > 0 || arrivals.size() > 0) begin
        desc_t head;
        bit waited;
        waited = queue[p].size() > 0;
        if (waited)
          head = queue[p].pop_front();
        else
          head = arrivals.pop_front();
        issued = '{kind: K_STAMP, cls: C_NONE, default: 0};
        issued.kind = K_STAMP;
        issued.flow = head.flow;
        issued.issue = core_cycle;
        issued.stamp = head.stamp;
        issued.bytepos = head.bytepos;
        issued.arrival = head.arrival;
        issued.kp = kp[head.flow];
        issued.ki = ki[head.flow];
        issued.delay = delay[head.flow];
        issued.queue_wait = int'(core_cycle - head.arrival) > 1;
        issued.cls = C_NONE;
        inflight[p].push_back(issued);
        stamps_issued++;
      end

      foreach (arrivals[k]) begin
        if (queue[p].size() < QUEUE_DEPTH)
          queue[p].push_back(arrivals[k]);
        else
          queue_drop[p] = (queue_drop[p] + 1) & 'hFFFF_FFFF;
      end
    endfunction

    // PIPELINE STAGES
    function void pipeline_step(int p);
      queue_was_empty[p] = write_queue[p].size() == 0;
      word_arrived[p] = -1;

      // Cycle 10 first, so a prediction record in cycle 4 includes it
      for (int k = 0; k < inflight[p].size(); k++)
        if (int'(core_cycle - inflight[p][k].issue) + 2 == 10)
          write_back(p, inflight[p][k]);

      write_queue_step(p);

      foreach (inflight[p][k]) begin
        int stage;
        stage = int'(core_cycle - inflight[p][k].issue) + 2;
        if (stage == 9)
          stage_nine(p, k);
        else if (stage == 4)
          stage_four(p, k);
        else if (stage == 3 && inflight[p][k].kind == K_STAMP)
          inflight[p][k].target = (longint'(inflight[p][k].stamp) + inflight[p][k].delay + epoch) & MASK48;
      end

      while (inflight[p].size() > 0 && int'(core_cycle - inflight[p][0].issue) + 2 >= 10)
        void'(inflight[p].pop_front());
    endfunction

    function bit is_record_writer(item_t it);
      if (it.kind == K_STAMP)
        return it.cls == C_SKIP || it.cls == C_RESEED || it.cls == C_UPDATE;
      return it.kind == K_ACTIVATE || it.kind == K_DEACTIVATE;
    endfunction

    function void stage_four(int p, int index);
      item_t it;
      bit activate_in_flight;
      bit skip_cause;
      longint dt;
      longint u;
      longint e;
      longint fp;
      int f;

      it = inflight[p][index];
      f = it.flow;

      if (it.kind == K_FREQ_READ) begin
        reply((rec_f[f] >> 8) & 'hFFFF_FFFF, 0);
        return;
      end
      if (it.kind != K_STAMP)
        return;

      // In-flight set
      activate_in_flight = 0;
      skip_cause = 0;
      foreach (inflight[p][k]) begin
        longint distance;
        distance = it.issue - inflight[p][k].issue;
        if (inflight[p][k].flow == f && distance >= 1 && distance <= 5) begin
          if (inflight[p][k].kind != K_STAMP) begin
            skip_cause = 1;
            if (inflight[p][k].kind == K_ACTIVATE)
              activate_in_flight = 1;
          end else if (inflight[p][k].cls == C_RESEED) begin
            skip_cause = 1;
          end
        end
      end

      // Classification
      dt = sext(it.target - now, 48);
      if (!tvc || !epoch_ok || (!act[f] && !activate_in_flight)) begin
        it.cls = C_IDLE;
        idle_drop[p] = (idle_drop[p] + 1) & 'hFFFF_FFFF;
      end else if (dt < 0 || dt >= (64'sd1 <<< 17)) begin
        it.cls = C_WINDOW;
        window_drop[p] = (window_drop[p] + 1) & 'hFFFF_FFFF;
      end else if (skip_cause) begin
        it.cls = C_SKIP;
      end else if (!acq[f]) begin
        it.cls = C_RESEED;
      end else begin
        it.cls = C_UPDATE;
      end
      if (it.cls == C_SKIP || it.cls == C_RESEED || it.cls == C_UPDATE)
        stamps[p] = (stamps[p] + 1) & 'hFFFF_FFFF;

      // Elapsed time, products and phase error
      it.r4 = int'((now >> 8) & 1023);
      fp = rec_f[f];
      it.f_pred = fp;
      if (it.cls == C_UPDATE)
        u = ((it.target & 'h3FFFF) - 256 * longint'(rec_r[f])) & 'h3FFFF;
      else
        u = ((it.target & 'h3FFFF) - 256 * longint'(it.r4)) & 'h3FFFF;
      e = u >= (1 << 18) - 1024 ? u - (1 << 18) : u;
      it.q = ((fp * e) >>> 8) & MASK36;
      if (it.cls == C_UPDATE)
        it.err = sext((longint'(it.bytepos) << 24) - ((rec_p[f] + it.q) & MASK36), 36);
      else
        it.err = 0;
      inflight[p][index] = it;
    endfunction

    function void stage_nine(int p, int index);
      item_t it;
      int f;
      longint n9;
      longint d;
      longint ew;
      longint kpt;
      longint kit;
      int step;
      bit within_tolerance;

      it = inflight[p][index];
      f = it.flow;
      if (!is_record_writer(it))
        return;

      // Effect round
      n9 = now;
      d = (longint'(f) - (n9 & 255)) & 255;
      it.slot = n9 + d + (d < 12 ? 256 : 0);
      it.parked = d < 12;
      it.r_new = int'((it.slot >> 8) & 1023);
      step = (it.r_new - cur_r[f]) & 1023;

      case (it.kind)
        K_ACTIVATE: begin
          it.f_new = it.data;
          it.i_new = it.data;
          it.p_new = 0;
          it.lc_new = 0;
          it.lock_new = 0;
          cur_act[f] = 1;
        end
        K_DEACTIVATE: begin
          it.f_new = cur_f[f];
          it.i_new = cur_i[f];
          it.p_new = cur_p[f];
          it.r_new = cur_r[f];
          it.lc_new = cur_lc[f];
          it.lock_new = 0;
          cur_act[f] = 0;
        end
        default: begin
          if (it.cls == C_UPDATE) begin
            ew = it.err >>> (36 - PHASE_ERR_W);
            if (PHASE_ERR_W >= 20)
              kpt = (ew * it.kp) >>> (PHASE_ERR_W - 20);
            else
              kpt = (ew * it.kp) <<< (20 - PHASE_ERR_W);
            kit = (ew * it.ki) >>> (PHASE_ERR_W - 12);
            it.i_new = clamp40(cur_i[f] + kit);
            it.f_new = clamp40(it.i_new + kpt);
            it.p_new = (cur_p[f] + cur_f[f] * step) & MASK36;
            within_tolerance = it.err >= -longint'(lock_tol) * (1 << 20) && it.err < longint'(lock_tol) * (1 << 20);
            it.lc_new = within_tolerance ? (cur_lc[f] < 3 ? cur_lc[f] + 1 : 3) : 0;
          end else if (it.cls == C_RESEED) begin
            it.i_new = cur_i[f];
            it.f_new = cur_i[f];
            it.p_new = ((longint'(it.bytepos) << 24) - it.q
                        + it.f_pred * ((it.r_new - it.r4) & 1023)) & MASK36;
            it.lc_new = 0;
          end else begin
            it.i_new = cur_i[f];
            it.f_new = cur_f[f];
            it.p_new = (cur_p[f] + cur_f[f] * step) & MASK36;
            it.lc_new = cur_lc[f];
          end
          it.lock_new = lock_n != 0 && it.lc_new >= lock_n;
        end
      endcase
      it.act_word = cur_act[f];
      cur_f[f] = it.f_new;
      cur_i[f] = it.i_new;
      cur_p[f] = it.p_new;
      cur_r[f] = it.r_new;
      cur_lc[f] = it.lc_new;
      inflight[p][index] = it;
    endfunction

    function void write_back(int p, item_t it);
      int f;
      entry_t entry;
      bit replaced;

      f = it.flow;
      if (!is_record_writer(it))
        return;
      rec_f[f] = it.f_new;
      rec_i[f] = it.i_new;
      rec_p[f] = it.p_new;
      rec_r[f] = it.r_new;
      rec_lc[f] = it.lc_new;
      lock[f] = it.lock_new;
      age[f] = 0;
      hold[f] = 0;
      if (it.kind == K_ACTIVATE) begin
        act[f] = 1;
        acq[f] = 0;
      end else if (it.kind == K_DEACTIVATE) begin
        act[f] = 0;
        acq[f] = 0;
      end else if ((it.cls == C_UPDATE || it.cls == C_RESEED) && !it.marked) begin
        acq[f] = 1;
      end

      // Frequency word into the write queue
      entry.flow = f;
      entry.word = (longint'(it.act_word) << 40) | it.f_new;
      entry.slot = it.slot;
      entry.arrival = it.arrival;
      entry.timed = it.kind == K_STAMP && !it.queue_wait && !it.parked && ((it.slot - now) & 255) <= 251;
      word_arrived[p] = f;
      if (fw_held[p]) begin
        entry.timed = 0;
        entry.slot = 0;
        replaced = 0;
        foreach (write_queue[p][k])
          if (write_queue[p][k].flow == f) begin
            write_queue[p][k].word = entry.word;
            replaced = 1;
          end
        if (!replaced)
          write_queue[p].push_back(entry);
        if (write_queue[p].size() > WRITE_QUEUE_DEPTH)
          model_error($sformatf("write queue %0d over %0d entries", p, WRITE_QUEUE_DEPTH));
        return;
      end
      replaced = 0;
      foreach (write_queue[p][k])
        if (write_queue[p][k].slot == entry.slot) begin
          write_queue[p][k].word = entry.word;
          write_queue[p][k].arrival = entry.arrival;
          write_queue[p][k].timed = 0;
          replaced = 1;
        end
      if (!replaced) begin
        if (entry.timed && write_queue[p].size() > 0)
          entry.timed = 0;
        write_queue[p].push_back(entry);
        if (write_queue[p].size() > WRITE_QUEUE_DEPTH)
          model_error($sformatf("write queue %0d over %0d entries", p, WRITE_QUEUE_DEPTH));
      end
    endfunction

    function void write_queue_step(int p);
      int best;
      longint best_distance;

      // A held queue is written in order without slots, not in the first
      // cycle with TVC low, and never past the word that just replaced an
      // entry. It stays held until it is empty with TVC high.
      if (fw_held[p]) begin
        best = -1;
        if (init_left < 0 && (tvc || !tvc_prev))
          foreach (write_queue[p][k])
            if (best < 0 && write_queue[p][k].flow != word_arrived[p])
              best = k;
        if (best >= 0) begin
          pending_t written;
          written.flow = write_queue[p][best].flow;
          written.word = write_queue[p][best].word;
          written.slot = 0;
          nco_pending.push_back(written);
          write_queue[p].delete(best);
        end
        if (tvc && queue_was_empty[p] && word_arrived[p] < 0)
          fw_held[p] = 0;
        return;
      end
      if (!tvc) begin
        // deadline order as the queue stands when it is held
        write_queue_step_timed(p);
        write_queue[p].sort() with ((item.slot - now) & 'h3FFFF);
        fw_held[p] = 1;
        return;
      end
      write_queue_step_timed(p);
    endfunction

    function void write_queue_step_timed(int p);
      int best;
      longint best_distance;

      best = -1;
      best_distance = 0;
      foreach (write_queue[p][k]) begin
        longint distance;
        distance = (write_queue[p][k].slot - now) & 'h3FFFF;
        if (distance >= 6 && distance <= 251 && (best < 0 || distance < best_distance)) begin
          best = k;
          best_distance = distance;
        end
        if (sext(write_queue[p][k].slot - now, 48) < 6 && sext(write_queue[p][k].slot - now, 48) > -64)
          model_error($sformatf("write of flow %0d missed its slot", write_queue[p][k].flow));
      end
      if (best < 0)
        return;
      begin
        pending_t written;
        int latency;
        written.flow = write_queue[p][best].flow;
        written.word = write_queue[p][best].word;
        written.slot = write_queue[p][best].slot;
        nco_pending.push_back(written);
        latency = int'(core_cycle - write_queue[p][best].arrival) + 1;
        if (write_queue[p][best].arrival > 0) begin
          if (latency_hist.exists(latency))
            latency_hist[latency]++;
          else
            latency_hist[latency] = 1;
          if (write_queue[p][best].timed && latency != 10)
            latency_errors++;
        end
        write_queue[p].delete(best);
      end
    endfunction

    // TS EDGE, FIRST HALF: count, time-valid, epoch capture.
    // Returns the ready values that the NCO may see for this slot.
    function void ts_edge_time(bit ts_sync, longint core_edges, output bit ready_low, output bit ready_high);
      bit entered;
      bit released;

      ts_cycle++;
      ready_ts[2] = ready_ts[1];
      ready_ts[1] = ready_ts[0];
      ready_ts[0] = ready;
      ready_ts_known[2] = ready_ts_known[1];
      ready_ts_known[1] = ready_ts_known[0];
      ready_ts_known[0] = core_reset.known;
      released = ts_reset.edge_step(entered);
      ready_low = 0;
      ready_high = 0;

      ts_entered_now = entered;
      if (entered)
        ts_held_cycles = 0;
      else if (ts_reset.held)
        ts_held_cycles++;
      if (entered) begin
        tv = 0;
        count_hold = 3;
        ts_running = 0;
        epoch_ts_valid = 0;
        epoch_sent_valid = 0;
        if (epoch_take == T_WAITING)
          epoch_take = T_IDLE;
        foreach (nco_pending[k]) begin
          word_act[nco_pending[k].flow] = nco_pending[k].word[40];
          word_f[nco_pending[k].flow] = nco_pending[k].word & MASK40;
        end
        nco_pending.delete();
      end

      if (ts_reset.held) begin
        if (count_hold > 0) begin
          count_hold--;
          cnt = (cnt + 1) & MASK48;
          if (count_hold == 0)
            cnt = 0;
        end else begin
          cnt = 0;
        end
      end else if (released) begin
        cnt = 0;
        ts_running = 1;
        // words written during the reset count for the new count's first read
        foreach (nco_pending[k])
          nco_pending[k].slot = 0;
      end else if (ts_reset.known) begin
        cnt = (cnt + 1) & MASK48;
      end
      if (!ts_reset.held && ts_reset.known)
        tv = cnt >= 4;

      // Epoch capture
      if (ts_running && ts_sync) begin
        epoch_ts = cnt;
        epoch_ts_valid = 1;
      end
      if (ts_running && epoch_ts_valid && (!epoch_sent_valid || epoch_sent != epoch_ts) && epoch_take == T_IDLE) begin
        epoch_sent = epoch_ts;
        epoch_sent_valid = 1;
        epoch_offer_data = epoch_ts;
        epoch_take = T_OFFERED;
        epoch_offer_new = 1;
        epoch_offer_start = core_edges;
      end

      // Ready as the NCO may sample it
      for (int k = 1; k <= 2; k++) begin
        if (ready_ts[k])
          ready_high = 1;
        else
          ready_low = 1;
      end
    endfunction

    // TS EDGE, SECOND HALF: NCO slot and mapper output.
    function void ts_edge_nco(bit ready_seen);
      map_t result;
      int f;

      result = '{default: 0};
      result.checked = 1;
      map_out = map_line[2];
      map_line[2] = map_line[1];
      map_line[1] = map_line[0];

      if (!ts_reset.known || ts_reset.held || !ts_running) begin
        map_out = '{default: 0};
        map_out.checked = ts_reset.known && ts_reset.held && ts_held_cycles >= 2;
        map_line[0] = '{default: 0};
        return;
      end
      if (!(ready_ts_known[1] && ready_ts_known[2]) && cnt >= 256)
        result.checked = 0;

      f = int'(cnt & 255);
      foreach (nco_pending[k]) begin
        if (nco_pending[k].flow == f && nco_pending[k].slot <= cnt) begin
          word_act[f] = nco_pending[k].word[40];
          word_f[f] = nco_pending[k].word & MASK40;
        end
      end
      for (int k = nco_pending.size() - 1; k >= 0; k--)
        if (nco_pending[k].flow == f && nco_pending[k].slot <= cnt)
          nco_pending.delete(k);

      if (cnt < 256) begin
        phase[f] = 0;
      end else if (ready_seen && word_act[f]) begin
        longint next;
        next = (phase[f] + word_f[f]) & MASK56;
        result.valid = 1;
        result.flow = f;
        result.count = int'(((next >> 24) - (phase[f] >> 24)) & 'hFFFF);
        phase[f] = next;
      end
      map_line[0] = result;
    endfunction

    // Whether the word in this slot matters for the ready question
    function bit slot_active();
      int f;
      f = int'(cnt & 255);
      if (cnt < 256 || !ts_running || ts_reset.held)
        return 0;
      foreach (nco_pending[k])
        if (nco_pending[k].flow == f && nco_pending[k].slot <= cnt)
          return 1;
      return word_act[f];
    endfunction

    // STATE SIGNATURE FOR MERGING HYPOTHESES
    function longint signature();
      longint h;
      h = 64'h0123_4567_89AB_CDEF;
      for (int f = 0; f < FLOWS; f++) begin
        h = mix(h, rec_f[f]);
        h = mix(h, rec_i[f]);
        h = mix(h, rec_p[f] ^ (longint'(rec_r[f]) << 40) ^ (longint'(rec_lc[f]) << 52));
        h = mix(h, {acq[f], act[f], lock[f], hold[f], age[f][1:0], cur_act[f]});
        h = mix(h, cur_f[f] ^ (cur_i[f] << 3) ^ cur_p[f] ^ (longint'(cur_r[f]) << 50));
        h = mix(h, {kp[f][15:0], ki[f][15:0]} ^ (delay[f] << 32));
        h = mix(h, phase[f]);
        h = mix(h, (longint'(word_act[f]) << 40) | word_f[f]);
      end
      for (int p = 0; p < 2; p++) begin
        h = mix(h, stamps[p] ^ (queue_drop[p] << 32));
        h = mix(h, window_drop[p] ^ (idle_drop[p] << 32));
        h = mix(h, queue[p].size());
        foreach (queue[p][k]) h = mix(h, queue[p][k].stamp ^ (longint'(queue[p][k].flow) << 48));
        foreach (inflight[p][k]) begin
          h = mix(h, inflight[p][k].issue ^ (longint'(inflight[p][k].kind) << 56));
          h = mix(h, inflight[p][k].target ^ (longint'(inflight[p][k].cls) << 50) ^ (longint'(inflight[p][k].marked) << 60));
          h = mix(h, inflight[p][k].f_new ^ inflight[p][k].err);
        end
        foreach (write_queue[p][k]) h = mix(h, write_queue[p][k].word ^ write_queue[p][k].slot);
        h = mix(h, cmd_next[p] ^ (fw_held[p] << 1));
        h = mix(h, lane_reg_valid[p]);
      end
      foreach (nco_pending[k]) h = mix(h, nco_pending[k].word ^ (nco_pending[k].slot << 7));
      for (int k = 0; k < 3; k++) h = mix(h, {map_line[k].valid, map_line[k].flow[7:0], map_line[k].count[15:0]});
      h = mix(h, {lock_n[1:0], lock_tol[11:0], hold_shift[2:0], ready, epoch_ok, tvc, clear_next, epoch_load_next});
      h = mix(h, nominal ^ (epoch << 8));
      h = mix(h, apb_take ^ (epoch_take << 4));
      h = mix(h, apb_reply_data ^ (longint'(apb_reply_err) << 40) ^ (longint'(apb_reply_ready) << 41));
      return h;
    endfunction

    function longint mix(longint h, longint value);
      return (h ^ value) * 64'h0000_0100_0000_01B3 + (h >>> 29);
    endfunction

  endclass

endpackage
