// Differential timestamp clock recovery bank for 256 flows.
module dcr_bank #(
  parameter int PHASE_ERR_W = 18
) (
  input  logic        fab0_valid,
  input  logic        fab1_valid,
  input  logic [7:0]  fab0_flow,
  input  logic [7:0]  fab1_flow,
  input  logic [47:0] fab0_stamp,
  input  logic [47:0] fab1_stamp,
  input  logic [31:0] fab0_bytepos,
  input  logic [31:0] fab1_bytepos,

  output logic        map_valid,
  output logic [7:0]  map_flow,
  output logic [15:0] map_count,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        ts_sync,

  input  logic        clk_core,
  input  logic        clk_ts,
  input  logic        pclk,
  input  logic        clk_shift,
  input  logic        core_rst_n,
  input  logic        ts_rst_n,
  input  logic        presetn,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // SCAN PORTS
  // Chains are stitched after synthesis, so scan_in is unread here.
  assign scan_out = 16'd0;

  // CLOCKS
  logic core_select;
  logic ts_select;
  logic pclk_pulse;
  logic shift_enable;
  logic core_clk;
  logic ts_clk;
  logic apb_clk;

  dcr_test_seq u_test_seq (
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .core_select  (core_select),
    .ts_select    (ts_select),
    .pclk_pulse   (pclk_pulse),
    .shift_enable (shift_enable)
  );

  dcr_occ u_occ_core (
    .clk_pll      (clk_core),
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .select_pll   (core_select),
    .shift_enable (shift_enable),
    .clk_root     (core_clk)
  );

  dcr_occ u_occ_ts (
    .clk_pll      (clk_ts),
    .clk_shift    (clk_shift),
    .test_mode    (test_mode),
    .select_pll   (ts_select),
    .shift_enable (shift_enable),
    .clk_root     (ts_clk)
  );

  dcr_pclk_mux u_pclk_mux (
    .pclk          (pclk),
    .clk_shift     (clk_shift),
    .test_mode     (test_mode),
    .capture_pulse (pclk_pulse),
    .shift_enable  (shift_enable),
    .clk_root      (apb_clk)
  );

  // RESETS
  logic core_rst;
  logic ts_rst;
  logic ts_early_rst;
  logic apb_rst;

  dcr_reset_sync u_rst_core (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .early_reset (),
    .reset       (core_rst)
  );

  dcr_reset_sync u_rst_ts (
    .clk         (ts_clk),
    .rst_n       (ts_rst_n),
    .test_mode   (test_mode),
    .early_reset (ts_early_rst),
    .reset       (ts_rst)
  );

  dcr_reset_sync u_rst_p (
    .clk         (apb_clk),
    .rst_n       (presetn),
    .test_mode   (test_mode),
    .early_reset (),
    .reset       (apb_rst)
  );

  // REFERENCE TIME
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
  logic [1:0]  fw_held;

  dcr_time_ts u_time_ts (
    .clk         (ts_clk),
    .rst         (ts_rst),
    .early_rst   (ts_early_rst),
    .ts_sync     (ts_sync),
    .count       (count),
    .gray        (gray),
    .time_valid  (time_valid),
    .epoch_req   (epoch_req),
    .epoch_data  (epoch_data),
    .epoch_ack   (epoch_ack)
  );

  dcr_time_core u_time_core (
    .clk        (core_clk),
    .rst        (core_rst),
    .gray       (gray),
    .time_valid (time_valid),
    .epoch_req  (epoch_req),
    .epoch_data (epoch_data),
    .epoch_ack  (epoch_ack),
    .fw_held    (|fw_held),
    .now        (now),
    .tvc        (tvc),
    .epoch      (epoch),
    .epoch_ok   (epoch_ok),
    .acq_clear  (acq_clear)
  );

  // INTAKE
  logic             core_ready;
  logic [1:0]       cand_valid;
  logic [1:0][6:0]  cand_row;
  logic [1:0][47:0] cand_stamp;
  logic [1:0][11:0] cand_bytepos;
  logic [1:0]       slot_busy;
  logic [1:0][1:0]  queue_drop;

  dcr_intake u_intake (
    .clk           (core_clk),
    .rst           (core_rst),
    .core_ready    (core_ready),
    .fab0_valid    (fab0_valid),
    .fab0_flow     (fab0_flow),
    .fab0_stamp    (fab0_stamp),
    .fab0_bytepos  (fab0_bytepos[11:0]),
    .fab1_valid    (fab1_valid),
    .fab1_flow     (fab1_flow),
    .fab1_stamp    (fab1_stamp),
    .fab1_bytepos  (fab1_bytepos[11:0]),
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

  // REGISTERS
  logic              apb_req;
  logic              apb_write;
  logic [11:2]       apb_addr;
  logic [31:0]       apb_wdata;
  logic              apb_ack;
  logic [31:0]       apb_rdata;
  logic              apb_err;
  logic              core_busy;
  logic              init_busy;
  logic [6:0]        init_row;
  logic [1:0]        lock_n;
  logic [11:0]       lock_tol;
  logic [2:0]        hold_shift;
  logic [1:0]        cmd_valid;
  logic [2:0]        cmd_kind;
  logic [6:0]        cmd_row;
  logic [39:0]       cmd_data;
  logic [1:0]        cmd_issue;
  logic [1:0]        cmd_done;
  logic [1:0][31:0]  cmd_rdata;
  logic [1:0]        count_stamp;
  logic [1:0]        count_window;
  logic [1:0]        count_idle;
  logic [1:0][127:0] locked;
  logic [1:0][127:0] holdover;
  logic [1:0][127:0] active;

  dcr_regs u_regs (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .apb_req      (apb_req),
    .apb_write    (apb_write),
    .apb_addr     (apb_addr),
    .apb_wdata    (apb_wdata),
    .apb_ack      (apb_ack),
    .apb_rdata    (apb_rdata),
    .apb_err      (apb_err),
    .core_ready   (core_ready),
    .core_busy    (core_busy),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .tvc          (tvc),
    .epoch_ok     (epoch_ok),
    .lock_n       (lock_n),
    .lock_tol     (lock_tol),
    .hold_shift   (hold_shift),
    .cmd_valid    (cmd_valid),
    .cmd_kind     (cmd_kind),
    .cmd_row      (cmd_row),
    .cmd_data     (cmd_data),
    .cmd_issue    (cmd_issue),
    .cmd_done     (cmd_done),
    .cmd_rdata    (cmd_rdata),
    .count_stamp  (count_stamp),
    .count_window (count_window),
    .count_idle   (count_idle),
    .queue_drop   (queue_drop),
    .locked       (locked),
    .holdover     (holdover),
    .active       (active)
  );

  // FILTER PIPELINES
  logic [1:0]       word_valid;
  logic [1:0][6:0]  word_row;
  logic [1:0][40:0] word_data;
  logic [1:0][17:0] word_slot;

  dcr_filter #(
    .PIPE        (0),
    .PHASE_ERR_W (PHASE_ERR_W)
  ) u_pipe0 (
    .clk          (core_clk),
    .rst          (core_rst),
    .cand_valid   (cand_valid[0]),
    .cand_row     (cand_row[0]),
    .cand_stamp   (cand_stamp[0]),
    .cand_bytepos (cand_bytepos[0]),
    .slot_busy    (slot_busy[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_kind     (cmd_kind),
    .cmd_row      (cmd_row),
    .cmd_data     (cmd_data),
    .cmd_issue    (cmd_issue[0]),
    .cmd_done     (cmd_done[0]),
    .cmd_rdata    (cmd_rdata[0]),
    .now          (now),
    .tvc          (tvc),
    .epoch        (epoch),
    .epoch_ok     (epoch_ok),
    .acq_clear    (acq_clear),
    .lock_n       (lock_n),
    .lock_tol     (lock_tol),
    .hold_shift   (hold_shift),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .count_stamp  (count_stamp[0]),
    .count_window (count_window[0]),
    .count_idle   (count_idle[0]),
    .locked       (locked[0]),
    .holdover     (holdover[0]),
    .active       (active[0]),
    .word_valid   (word_valid[0]),
    .word_row     (word_row[0]),
    .word_data    (word_data[0]),
    .word_slot    (word_slot[0])
  );

  dcr_filter #(
    .PIPE        (1),
    .PHASE_ERR_W (PHASE_ERR_W)
  ) u_pipe1 (
    .clk          (core_clk),
    .rst          (core_rst),
    .cand_valid   (cand_valid[1]),
    .cand_row     (cand_row[1]),
    .cand_stamp   (cand_stamp[1]),
    .cand_bytepos (cand_bytepos[1]),
    .slot_busy    (slot_busy[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_kind     (cmd_kind),
    .cmd_row      (cmd_row),
    .cmd_data     (cmd_data),
    .cmd_issue    (cmd_issue[1]),
    .cmd_done     (cmd_done[1]),
    .cmd_rdata    (cmd_rdata[1]),
    .now          (now),
    .tvc          (tvc),
    .epoch        (epoch),
    .epoch_ok     (epoch_ok),
    .acq_clear    (acq_clear),
    .lock_n       (lock_n),
    .lock_tol     (lock_tol),
    .hold_shift   (hold_shift),
    .init_busy    (init_busy),
    .init_row     (init_row),
    .count_stamp  (count_stamp[1]),
    .count_window (count_window[1]),
    .count_idle   (count_idle[1]),
    .locked       (locked[1]),
    .holdover     (holdover[1]),
    .active       (active[1]),
    .word_valid   (word_valid[1]),
    .word_row     (word_row[1]),
    .word_data    (word_data[1]),
    .word_slot    (word_slot[1])
  );

  // FREQUENCY-WORD CROSSING
  logic [1:0]       fw_rd_en;
  logic [6:0]       fw_rd_row;
  logic [1:0][40:0] fw_rd_data;

  dcr_fw_write #(
    .PARITY (1'b0)
  ) u_fw0 (
    .clk        (core_clk),
    .rst        (core_rst),
    .rd_clk     (ts_clk),
    .now        (now[17:0]),
    .tvc        (tvc),
    .init_busy  (init_busy),
    .init_row   (init_row),
    .word_valid (word_valid[0]),
    .word_row   (word_row[0]),
    .word_data  (word_data[0]),
    .word_slot  (word_slot[0]),
    .rd_en      (fw_rd_en[0]),
    .rd_row     (fw_rd_row),
    .rd_data    (fw_rd_data[0]),
    .held       (fw_held[0])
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
    .init_row   (init_row),
    .word_valid (word_valid[1]),
    .word_row   (word_row[1]),
    .word_data  (word_data[1]),
    .word_slot  (word_slot[1]),
    .rd_en      (fw_rd_en[1]),
    .rd_row     (fw_rd_row),
    .rd_data    (fw_rd_data[1]),
    .held       (fw_held[1])
  );

  // NCO BANK
  dcr_nco u_nco (
    .clk        (ts_clk),
    .rst        (ts_rst),
    .count      (count[7:0]),
    .core_ready (core_ready),
    .fw_rd_en   (fw_rd_en),
    .fw_rd_row  (fw_rd_row),
    .fw_rd_data (fw_rd_data),
    .map_valid  (map_valid),
    .map_flow   (map_flow),
    .map_count  (map_count)
  );

  // APB
  dcr_apb u_apb (
    .clk       (apb_clk),
    .rst       (apb_rst),
    .psel      (psel),
    .penable   (penable),
    .pwrite    (pwrite),
    .paddr     (paddr),
    .pwdata    (pwdata),
    .prdata    (prdata),
    .pready    (pready),
    .pslverr   (pslverr),
    .apb_req   (apb_req),
    .apb_write (apb_write),
    .apb_addr  (apb_addr),
    .apb_wdata (apb_wdata),
    .apb_ack   (apb_ack),
    .apb_rdata (apb_rdata),
    .apb_err   (apb_err),
    .core_busy (core_busy)
  );

endmodule
