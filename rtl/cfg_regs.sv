// Core-side configuration and status registers behind the APB request and
// acknowledge levels. A request is taken on a rising edge of the synchronised
// req, that is only after req has been seen low since the last access or
// reset, and the held address and data are used in that one cycle. The answer
// is registered with ack, which falls again once req is seen low. The 16
// target terms are recomputed in a short pipeline whenever TARGET or
// PREDICTOR is written, and during reset.
module cfg_regs
  import tdmr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_en,

  input  logic                                       req,
  // bits [1:0] of the address and [31:23] of the data are never used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                                req_addr,
  input  logic [31:0]                                req_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                       req_write,
  output logic                                       ack,
  output logic [31:0]                                ack_rdata,
  output logic                                       ack_err,

  output logic                                       run,
  output logic [9:0]                                 sector_windows,
  output logic [7:0]                                 nbr_offset,
  output logic [5:0]                                 nbr_threshold,
  output logic [PREDICTOR_WIDTH-1:0]                 predictor,
  output logic [TARGET_TERMS*TARGET_TERM_WIDTH-1:0]  target_terms,
  output logic [TABLE_ENTRIES*TABLE_ENTRY_WIDTH-1:0] table_entries,

  input  logic                                       busy,
  input  logic                                       active,
  input  logic                                       early_start_event,
  input  logic                                       stray_pair_event,
  input  logic                                       nbr_missing_event,
  input  logic                                       nbr_error_event
);

  // word addresses
  localparam logic [9:0] CONTROL_WORD = 10'h000;
  localparam logic [9:0] STATUS_WORD = 10'h001;
  localparam logic [9:0] SECTOR_WINDOWS_WORD = 10'h002;
  localparam logic [9:0] NBR_OFFSET_WORD = 10'h003;
  localparam logic [9:0] NBR_THRESHOLD_WORD = 10'h004;
  localparam logic [9:0] TARGET_WORD = 10'h005;
  localparam logic [9:0] PREDICTOR_WORD = 10'h006;
  localparam logic [9:0] TABLE_WORD = 10'h040;

  // reset values
  localparam logic [9:0] SECTOR_WINDOWS_RESET = 10'd32;
  localparam logic [20:0] TARGET_RESET = {7'd8, 7'd16, 7'd8};
  localparam logic [TABLE_ENTRY_WIDTH-1:0] TABLE_RESET = 23'd16;

  // request handshake
  logic req_seen;
  logic armed;
  logic ack_q;
  logic access;

  sync_2ff u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_seen)
  );

  assign access = armed && req_seen && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      armed <= !req_seen;
      ack_q <= access || (ack_q && req_seen);
    end
  end

  // address decode
  logic [9:0] word;
  logic [9:0] table_offset;
  logic       is_control;
  logic       is_status;
  logic       is_sector_windows;
  logic       is_nbr_offset;
  logic       is_nbr_threshold;
  logic       is_target;
  logic       is_predictor;
  logic       is_table;
  logic       is_config;
  logic       mapped;

  assign word = req_addr[11:2];
  assign table_offset = word - TABLE_WORD;
  assign is_control = word == CONTROL_WORD;
  assign is_status = word == STATUS_WORD;
  assign is_sector_windows = word == SECTOR_WINDOWS_WORD;
  assign is_nbr_offset = word == NBR_OFFSET_WORD;
  assign is_nbr_threshold = word == NBR_THRESHOLD_WORD;
  assign is_target = word == TARGET_WORD;
  assign is_predictor = word == PREDICTOR_WORD;
  assign is_table = word >= TABLE_WORD && table_offset < 10'(TABLE_ENTRIES);
  assign is_config = is_sector_windows || is_nbr_offset || is_nbr_threshold || is_target || is_predictor || is_table;
  assign mapped = is_control || is_status || is_config;

  // write checks
  logic windows_in_range;
  logic refused;
  logic write;

  assign windows_in_range = req_wdata[9:0] != '0 && req_wdata[9:0] <= 10'(MAX_WINDOWS);
  assign refused = !mapped || (req_write && is_config && busy) || (req_write && is_sector_windows && !windows_in_range);
  assign write = access && req_write && !refused;

  // control
  logic run_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q <= 1'b0;
    end else if (write && is_control) begin
      run_q <= req_wdata[0];
    end
  end

  // Sticky status flags. An event in the cycle of a clearing write wins.
  logic [3:0] events;
  logic [3:0] clear;
  logic [3:0] flags_q;

  assign events = {nbr_error_event, nbr_missing_event, stray_pair_event, early_start_event};
  assign clear = (write && is_status) ? req_wdata[11:8] : 4'b0000;

  always_ff @(posedge clk) begin
    if (rst) begin
      flags_q <= '0;
    end else begin
      flags_q <= events | (flags_q & ~clear);
    end
  end

  // configuration registers, one clock gate each
  logic sector_windows_clk;
  logic nbr_offset_clk;
  logic nbr_threshold_clk;
  logic target_clk;
  logic predictor_clk;

  logic [9:0]                 sector_windows_q;
  logic [7:0]                 nbr_offset_q;
  logic [5:0]                 nbr_threshold_q;
  logic [20:0]                target_q;
  logic [PREDICTOR_WIDTH-1:0] predictor_q;

  clock_gate u_sector_windows_gate (
    .clk     (clk),
    .enable  ((write && is_sector_windows) || rst),
    .test_en (test_en),
    .gclk    (sector_windows_clk)
  );

  clock_gate u_nbr_offset_gate (
    .clk     (clk),
    .enable  ((write && is_nbr_offset) || rst),
    .test_en (test_en),
    .gclk    (nbr_offset_clk)
  );

  clock_gate u_nbr_threshold_gate (
    .clk     (clk),
    .enable  ((write && is_nbr_threshold) || rst),
    .test_en (test_en),
    .gclk    (nbr_threshold_clk)
  );

  clock_gate u_target_gate (
    .clk     (clk),
    .enable  ((write && is_target) || rst),
    .test_en (test_en),
    .gclk    (target_clk)
  );

  clock_gate u_predictor_gate (
    .clk     (clk),
    .enable  ((write && is_predictor) || rst),
    .test_en (test_en),
    .gclk    (predictor_clk)
  );

  always_ff @(posedge sector_windows_clk) begin
    sector_windows_q <= rst ? SECTOR_WINDOWS_RESET : req_wdata[9:0];
  end

  always_ff @(posedge nbr_offset_clk) begin
    nbr_offset_q <= rst ? 8'd0 : req_wdata[7:0];
  end

  always_ff @(posedge nbr_threshold_clk) begin
    nbr_threshold_q <= rst ? 6'd0 : req_wdata[5:0];
  end

  always_ff @(posedge target_clk) begin
    target_q <= rst ? TARGET_RESET : {req_wdata[22:16], req_wdata[14:8], req_wdata[6:0]};
  end

  always_ff @(posedge predictor_clk) begin
    predictor_q <= rst ? '0 : req_wdata[PREDICTOR_WIDTH-1:0];
  end

  // table, one clock gate per entry
  logic [TABLE_ENTRY_WIDTH-1:0] table_q [TABLE_ENTRIES];

  for (genvar row = 0; row < TABLE_ENTRIES; row++) begin : g_table
    logic entry_clk;
    logic [TABLE_ENTRY_WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk     (clk),
      .enable  ((write && is_table && table_offset == 10'(row)) || rst),
      .test_en (test_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= rst ? TABLE_RESET : req_wdata[TABLE_ENTRY_WIDTH-1:0];
    end

    assign table_q[row] = entry_q;
    assign table_entries[row*TABLE_ENTRY_WIDTH +: TABLE_ENTRY_WIDTH] = entry_q;
  end

  // Target terms, in three stages: the products p * g, their four signed
  // sums, and the rounding and final subtraction. In fewer stages the path
  // is longer than a core cycle at the slow corner. The products
  // take the value being written rather than the register, so the new terms
  // are in place two edges after the write lands, in time for a sector whose
  // first pair arrives in the next cycle. Every reset cycle recomputes all
  // three stages.
  logic terms_write;
  logic sum_update;
  logic term_update;

  assign terms_write = write && (is_target || is_predictor);

  always_ff @(posedge clk) begin
    sum_update <= !rst && terms_write;
    term_update <= !rst && sum_update;
  end

  logic signed [6:0]                 g0;
  logic signed [6:0]                 g1;
  logic signed [6:0]                 g2;
  logic signed [6:0]                 next_g0;
  logic signed [6:0]                 next_g1;
  logic signed [6:0]                 next_g2;
  logic signed [PREDICTOR_WIDTH-1:0] next_p;

  assign g0 = target_q[6:0];
  assign g1 = target_q[13:7];
  assign g2 = target_q[20:14];
  assign next_g0 = (is_target && !rst) ? req_wdata[6:0] : g0;
  assign next_g1 = (is_target && !rst) ? req_wdata[14:8] : g1;
  assign next_g2 = (is_target && !rst) ? req_wdata[22:16] : g2;
  assign next_p = (is_predictor && !rst) ? req_wdata[PREDICTOR_WIDTH-1:0] : predictor_q;

  // products
  logic               products_clk;
  logic signed [12:0] pg0;
  logic signed [12:0] pg1;
  logic signed [12:0] pg2;

  clock_gate u_products_gate (
    .clk     (clk),
    .enable  (terms_write || rst),
    .test_en (test_en),
    .gclk    (products_clk)
  );

  always_ff @(posedge products_clk) begin
    pg0 <= next_p * next_g0;
    pg1 <= next_p * next_g1;
    pg2 <= next_p * next_g2;
  end

  // Sums p * y for the four patterns of three bits, newest first, whose
  // newest bit is set. Rounding with ties away from zero is odd, so the
  // other four patterns are their negations.
  logic               sums_clk;
  logic signed [13:0] product_sum [4];

  clock_gate u_sums_gate (
    .clk     (clk),
    .enable  (sum_update || rst),
    .test_en (test_en),
    .gclk    (sums_clk)
  );

  for (genvar bits = 0; bits < 4; bits++) begin : g_sum
    always_ff @(posedge sums_clk) begin
      product_sum[bits] <= 14'(pg0) + (bits[1] ? 14'(pg1) : -14'(pg1)) + (bits[0] ? 14'(pg2) : -14'(pg2));
    end
  end

  // Levels y of every pattern and rounded predictions r. The rounded product
  // lies within 384 in magnitude, so the clamp to [-512, 511] never acts and
  // is left out.
  logic signed [8:0] level [8];
  logic signed [9:0] prediction [8];

  for (genvar bits = 0; bits < 8; bits++) begin : g_level
    assign level[bits] = (bits[2] ? 9'(g0) : -9'(g0)) + (bits[1] ? 9'(g1) : -9'(g1)) + (bits[0] ? 9'(g2) : -9'(g2));
  end

  for (genvar bits = 0; bits < 4; bits++) begin : g_prediction
    logic signed [13:0] rounding;

    assign rounding = product_sum[bits] < 0 ? 14'sd7 : 14'sd8;
    assign prediction[4 + bits] = 10'((product_sum[bits] + rounding) >>> 4);
    assign prediction[3 - bits] = -prediction[4 + bits];
  end

  // terms
  logic terms_clk;

  clock_gate u_terms_gate (
    .clk     (clk),
    .enable  (term_update || rst),
    .test_en (test_en),
    .gclk    (terms_clk)
  );

  for (genvar term = 0; term < TARGET_TERMS; term++) begin : g_term
    localparam int NEWER = term / 2;
    localparam int OLDER = term % 8;

    logic signed [TARGET_TERM_WIDTH-1:0] term_q;

    always_ff @(posedge terms_clk) begin
      term_q <= 11'(2 * level[NEWER]) - 11'(prediction[OLDER]);
    end

    assign target_terms[term*TARGET_TERM_WIDTH +: TARGET_TERM_WIDTH] = term_q;
  end

  // read data
  logic [TABLE_ENTRY_WIDTH-1:0] table_read;
  logic [31:0]                  read_data;

  assign table_read = table_q[table_offset[6:0]];

  always_comb begin
    read_data = '0;
    if (is_control) begin
      read_data[0] = run_q;
    end
    if (is_status) begin
      read_data[0] = busy;
      read_data[1] = active;
      read_data[11:8] = flags_q;
    end
    if (is_sector_windows) begin
      read_data[9:0] = sector_windows_q;
    end
    if (is_nbr_offset) begin
      read_data[7:0] = nbr_offset_q;
    end
    if (is_nbr_threshold) begin
      read_data[5:0] = nbr_threshold_q;
    end
    if (is_target) begin
      read_data[6:0] = target_q[6:0];
      read_data[14:8] = target_q[13:7];
      read_data[22:16] = target_q[20:14];
    end
    if (is_predictor) begin
      read_data[PREDICTOR_WIDTH-1:0] = predictor_q;
    end
    if (is_table) begin
      read_data[TABLE_ENTRY_WIDTH-1:0] = table_read;
    end
  end

  // answer, held until the next access
  // A core reset leaves the answer alone. apb_if may be sampling it when the
  // reset arrives, and only hears of the reset two pclk cycles later, so
  // clearing it here could complete a read with zero data and no error.
  logic answer_clk;
  logic [31:0] ack_rdata_q;
  logic ack_err_q;

  clock_gate u_answer_gate (
    .clk     (clk),
    .enable  (access),
    .test_en (test_en),
    .gclk    (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    ack_rdata_q <= read_data;
    ack_err_q <= refused;
  end

  assign ack = ack_q;
  assign ack_rdata = ack_rdata_q;
  assign ack_err = ack_err_q;

  assign run = run_q;
  assign sector_windows = sector_windows_q;
  assign nbr_offset = nbr_offset_q;
  assign nbr_threshold = nbr_threshold_q;
  assign predictor = predictor_q;

endmodule
