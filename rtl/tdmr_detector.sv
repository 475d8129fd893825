// TDMR soft detector: radix-4 max-log-MAP detector with an APB configuration port
module tdmr_detector
  import tdmr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic        smp_start,
  input  logic [13:0] smp_data,

  input  logic        nbr_valid,
  input  logic        nbr_start,
  input  logic [23:0] nbr_data,

  output logic        llr_valid,
  output logic [11:0] llr_data,
  output logic [8:0]  llr_window,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        test_mode,
  // scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic core_rst;
  logic apb_rst;

  reset_sync #(
    .HOLD_CYCLES (CORE_RESET_HOLD)
  ) u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  reset_sync #(
    .HOLD_CYCLES (0)
  ) u_apb_reset (
    .clk       (pclk),
    .rst_n_pin (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  assign scan_out = '0;

  // boundary registers
  logic        smp_valid_q;
  logic        smp_start_q;
  logic [13:0] smp_data_q;
  logic        nbr_valid_q;
  logic        nbr_start_q;
  logic [23:0] nbr_data_q;

  always_ff @(posedge clk) begin
    smp_valid_q <= smp_valid;
    smp_start_q <= smp_start;
    smp_data_q <= smp_data;
    nbr_valid_q <= nbr_valid;
    nbr_start_q <= nbr_start;
    nbr_data_q <= nbr_data;
  end

  // configuration
  logic                                       req;
  logic [11:0]                                req_addr;
  logic [31:0]                                req_wdata;
  logic                                       req_write;
  logic                                       ack;
  logic [31:0]                                ack_rdata;
  logic                                       ack_err;
  logic                                       run;
  logic [9:0]                                 sector_windows;
  logic [7:0]                                 nbr_offset;
  logic [5:0]                                 nbr_threshold;
  logic [PREDICTOR_WIDTH-1:0]                 predictor;
  logic [TARGET_TERMS*TARGET_TERM_WIDTH-1:0]  target_terms;
  logic [TABLE_ENTRIES*TABLE_ENTRY_WIDTH-1:0] table_entries;
  logic                                       busy;
  logic                                       active;
  logic                                       early_start_event;
  logic                                       stray_pair_event;
  logic                                       nbr_missing_event;
  logic                                       nbr_error_event;

  apb_if u_apb_if (
    .pclk        (pclk),
    .prst        (apb_rst),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_write   (req_write),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .ack_err     (ack_err),
    .core_rst    (core_rst)
  );

  cfg_regs u_cfg_regs (
    .clk               (clk),
    .rst               (core_rst),
    .test_en           (scan_en),
    .req               (req),
    .req_addr          (req_addr),
    .req_wdata         (req_wdata),
    .req_write         (req_write),
    .ack               (ack),
    .ack_rdata         (ack_rdata),
    .ack_err           (ack_err),
    .run               (run),
    .sector_windows    (sector_windows),
    .nbr_offset        (nbr_offset),
    .nbr_threshold     (nbr_threshold),
    .predictor         (predictor),
    .target_terms      (target_terms),
    .table_entries     (table_entries),
    .busy              (busy),
    .active            (active),
    .early_start_event (early_start_event),
    .stray_pair_event  (stray_pair_event),
    .nbr_missing_event (nbr_missing_event),
    .nbr_error_event   (nbr_error_event)
  );

  // framing and schedule
  logic       pair_valid;
  logic       pair_first;
  logic       bmu_valid;
  logic       bm_wr_valid;
  logic [1:0] bm_wr_bank;
  logic [5:0] bm_wr_addr;
  logic       fw_valid;
  logic       fw_init;
  logic       aw_valid;
  logic [1:0] aw_slot;
  logic [5:0] aw_addr;
  logic       wu_rd_valid;
  logic [1:0] wu_rd_bank;
  logic [5:0] wu_rd_addr;
  logic       wu_valid;
  logic       wu_init;
  logic       bw_rd_valid;
  logic [1:0] bw_rd_bank;
  logic [5:0] bw_rd_addr;
  logic       bw_valid;
  logic       bw_init;
  logic       bw_load;
  logic       llr_in_valid;
  logic [8:0] llr_in_window;

  window_ctrl u_window_ctrl (
    .clk               (clk),
    .rst               (core_rst),
    .smp_valid_q       (smp_valid_q),
    .smp_start_q       (smp_start_q),
    .run               (run),
    .sector_windows    (sector_windows),
    .pair_valid        (pair_valid),
    .pair_first        (pair_first),
    .bmu_valid         (bmu_valid),
    .bm_wr_valid       (bm_wr_valid),
    .bm_wr_bank        (bm_wr_bank),
    .bm_wr_addr        (bm_wr_addr),
    .fw_valid          (fw_valid),
    .fw_init           (fw_init),
    .aw_valid          (aw_valid),
    .aw_slot           (aw_slot),
    .aw_addr           (aw_addr),
    .wu_rd_valid       (wu_rd_valid),
    .wu_rd_bank        (wu_rd_bank),
    .wu_rd_addr        (wu_rd_addr),
    .wu_valid          (wu_valid),
    .wu_init           (wu_init),
    .bw_rd_valid       (bw_rd_valid),
    .bw_rd_bank        (bw_rd_bank),
    .bw_rd_addr        (bw_rd_addr),
    .bw_valid          (bw_valid),
    .bw_init           (bw_init),
    .bw_load           (bw_load),
    .llr_in_valid      (llr_in_valid),
    .llr_in_window     (llr_in_window),
    .busy              (busy),
    .active            (active),
    .early_start_event (early_start_event),
    .stray_pair_event  (stray_pair_event)
  );

  // neighbor contexts and branch metrics
  logic [4*CTX_WIDTH-1:0]   ctx;
  logic [BM_WORD_WIDTH-1:0] bm_word;

  nbr_delay u_nbr_delay (
    .clk           (clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .run           (run),
    .beat_valid    (nbr_valid_q),
    .beat_start    (nbr_start_q),
    .beat_data     (nbr_data_q),
    .pair_valid    (pair_valid),
    .pair_first    (pair_first),
    .nbr_offset    (nbr_offset),
    .nbr_threshold (nbr_threshold),
    .ctx           (ctx),
    .missing_event (nbr_missing_event),
    .error_event   (nbr_error_event)
  );

  bmu u_bmu (
    .clk           (clk),
    .rst           (core_rst),
    .test_en       (scan_en),
    .in_valid      (pair_valid),
    .in_first      (pair_first),
    .in_samples    (smp_data_q),
    .in_ctx        (ctx),
    .table_entries (table_entries),
    .target_terms  (target_terms),
    .predictor     (predictor),
    .out_valid     (bmu_valid),
    .out_word      (bm_word)
  );

  // branch-metric store
  logic [BM_WORD_WIDTH-1:0] wu_word;
  logic [BM_WORD_WIDTH-1:0] bw_word;

  bm_store u_bm_store (
    .clk      (clk),
    .rst      (core_rst),
    .test_en  (scan_en),
    .wr_valid (bm_wr_valid),
    .wr_bank  (bm_wr_bank),
    .wr_addr  (bm_wr_addr),
    .wr_word  (bm_word),
    .wu_valid (wu_rd_valid),
    .wu_bank  (wu_rd_bank),
    .wu_addr  (wu_rd_addr),
    .wu_word  (wu_word),
    .bw_valid (bw_rd_valid),
    .bw_bank  (bw_rd_bank),
    .bw_addr  (bw_rd_addr),
    .bw_word  (bw_word)
  );

  // recursions
  // Outputs that a recursion's consumers do not need are left open.
  logic [NUM_STATES*SM_WIDTH-1:0] forward_before;
  logic [NUM_STATES*SM_WIDTH-1:0] warmup_metrics;
  logic [NUM_STATES*SM_WIDTH-1:0] backward_before;
  logic [GAMMAS*GAMMA_WIDTH-1:0]  backward_gamma;

  /* verilator lint_off PINCONNECTEMPTY */
  acs_radix4 #(
    .BACKWARD (1'b0)
  ) u_fwd (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .in_valid       (fw_valid),
    .in_init        (fw_init),
    .in_load        (1'b0),
    .in_word        (bm_word),
    .load_metrics   ('0),
    .step_valid     (),
    .metrics_before (forward_before),
    .gamma          (),
    .metrics_q      ()
  );

  acs_radix4 #(
    .BACKWARD (1'b1),
    .LOAD     (1'b0)
  ) u_warmup (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .in_valid       (wu_valid),
    .in_init        (wu_init),
    .in_load        (1'b0),
    .in_word        (wu_word),
    .load_metrics   ('0),
    .step_valid     (),
    .metrics_before (),
    .gamma          (),
    .metrics_q      (warmup_metrics)
  );

  acs_radix4 #(
    .BACKWARD (1'b1)
  ) u_bwd (
    .clk            (clk),
    .rst            (core_rst),
    .test_en        (scan_en),
    .in_valid       (bw_valid),
    .in_init        (bw_init),
    .in_load        (bw_load),
    .in_word        (bw_word),
    .load_metrics   (warmup_metrics),
    .step_valid     (),
    .metrics_before (backward_before),
    .gamma          (backward_gamma),
    .metrics_q      ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // forward metrics
  logic [ALPHA_WORD_WIDTH-1:0] alpha;

  alpha_store u_alpha_store (
    .clk        (clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .wr_valid   (aw_valid),
    .wr_slot    (aw_slot),
    .wr_addr    (aw_addr),
    .wr_metrics (forward_before),
    .rd_valid   (bw_rd_valid),
    .rd_slot    (bw_rd_bank),
    .rd_addr    (bw_rd_addr),
    .rd_alpha   (alpha)
  );

  // LLRs
  llr_unit u_llr_unit (
    .clk        (clk),
    .rst        (core_rst),
    .test_en    (scan_en),
    .in_valid   (llr_in_valid),
    .in_window  (llr_in_window),
    .gamma      (backward_gamma),
    .beta       (backward_before),
    .alpha      (alpha),
    .llr_valid  (llr_valid),
    .llr_data   (llr_data),
    .llr_window (llr_window)
  );

endmodule
