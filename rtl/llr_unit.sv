// We form the LLRs of one sample pair from the stored forward differences,
// the radix-4 branch metrics and the backward metrics after the pair. The
// first stage adds the 32 path sums, the second takes the minimum of each
// quarter of them (one value of both bits), and the third forms the two exact
// differences of minima, which the fourth rounds and saturates to 6 bits.
// Stages past the fourth only delay the result to LLR_DEPTH.
module llr_unit
  import tdmr_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              test_en,
  input  logic                              in_valid,
  input  logic [WINDOW_INDEX_WIDTH-1:0]     in_window,
  input  logic [GAMMAS*GAMMA_WIDTH-1:0]     gamma,
  input  logic [NUM_STATES*SM_WIDTH-1:0]    beta,
  input  logic [ALPHA_WORD_WIDTH-1:0]       alpha,
  output logic                              llr_valid,
  output logic [2*LLR_WIDTH-1:0]            llr_data,
  output logic [WINDOW_INDEX_WIDTH-1:0]     llr_window
);

  localparam int SUM_WIDTH = SM_WIDTH + 1;
  localparam int DIFF_WIDTH = SUM_WIDTH + 1;
  localparam int QUARTERS = 4;
  localparam int SCALE_BITS = 3;
  localparam int LLR_LIMIT = 2 ** (LLR_WIDTH - 1) - 1;
  localparam int SCALE_STAGE = 3;
  localparam logic signed [DIFF_WIDTH-1:0] UPPER = DIFF_WIDTH'(LLR_LIMIT);
  localparam logic signed [DIFF_WIDTH-1:0] LOWER = DIFF_WIDTH'(-LLR_LIMIT);

  function automatic logic [SUM_WIDTH-1:0] smaller(input logic signed [SUM_WIDTH-1:0] first,
                                                   input logic signed [SUM_WIDTH-1:0] second);
    return (second < first) ? second : first;
  endfunction

  // rnd(L / 8) with ties away from zero, then saturation to the symmetric range
  function automatic logic [LLR_WIDTH-1:0] scale(input logic signed [DIFF_WIDTH-1:0] difference);
    logic signed [DIFF_WIDTH-1:0] biased;
    logic signed [DIFF_WIDTH-1:0] rounded;
    biased = difference + DIFF_WIDTH'(4) - DIFF_WIDTH'(difference[DIFF_WIDTH-1]);
    rounded = biased >>> SCALE_BITS;
    if (rounded > UPPER)
      return LLR_WIDTH'(UPPER);
    else if (rounded < LOWER)
      return LLR_WIDTH'(LOWER);
    else
      return LLR_WIDTH'(rounded);
  endfunction

  logic [LLR_DEPTH-1:0]                              valid_q;
  logic [LLR_DEPTH-1:0][WINDOW_INDEX_WIDTH-1:0]      window_q;
  logic [LLR_DEPTH-1:0]                              stage_enable;
  logic [LLR_DEPTH-1:0]                              stage_clk;
  logic [ALPHA_WORD_WIDTH-1:0]                       alpha_q;
  logic [NUM_STATES-1:0][SM_WIDTH-1:0]               beta_norm;
  logic [QUARTERS-1:0][NUM_STATES-1:0][SUM_WIDTH-1:0] path_sum;
  logic [QUARTERS-1:0][NUM_STATES-1:0][SUM_WIDTH-1:0] path_sum_q;
  logic [QUARTERS-1:0][SUM_WIDTH-1:0]                quarter_min;
  logic [QUARTERS-1:0][SUM_WIDTH-1:0]                quarter_min_q;
  logic [1:0][DIFF_WIDTH-1:0]                        difference;
  logic [1:0][DIFF_WIDTH-1:0]                        difference_q;
  logic [LLR_DEPTH-1:SCALE_STAGE][2*LLR_WIDTH-1:0]   llr_q;

  // valid and window run on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LLR_DEPTH-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    window_q <= {window_q[LLR_DEPTH-2:0], in_window};
  end

  // One gate per stage, opened by the valid entering it. The alpha register
  // stays on the free clock because its valid only comes a cycle later.
  assign stage_enable = {valid_q[LLR_DEPTH-2:0], in_valid} | {LLR_DEPTH{rst}};

  for (genvar i = 0; i < LLR_DEPTH; i++) begin : g_gate
    clock_gate u_gate (
      .clk     (clk),
      .enable  (stage_enable[i]),
      .test_en (test_en),
      .gclk    (stage_clk[i])
    );
  end

  always_ff @(posedge clk) begin
    alpha_q <= alpha;
  end

  // path sums D(s) + gamma + Bn(s'), quarter 2*b[k] + b[k+1]
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_norm
    assign beta_norm[s] = beta[SM_WIDTH*s +: SM_WIDTH] - beta[SM_WIDTH-1:0];
  end

  for (genvar s = 0; s < NUM_STATES; s++) begin : g_sum_state
    for (genvar b0 = 0; b0 < 2; b0++) begin : g_sum_b0
      for (genvar b1 = 0; b1 < 2; b1++) begin : g_sum_b1
        localparam int NEXT = 4 * b1 + 2 * b0 + (s >> 2);
        localparam int ENTRY = 4 * s + 2 * b0 + b1;
        assign path_sum[2 * b0 + b1][s] = SUM_WIDTH'(signed'(alpha_q[ALPHA_WIDTH*s +: ALPHA_WIDTH]))
                                        + SUM_WIDTH'(gamma[GAMMA_WIDTH*ENTRY +: GAMMA_WIDTH])
                                        + SUM_WIDTH'(signed'(beta_norm[NEXT]));
      end
    end
  end

  always_ff @(posedge stage_clk[0]) begin
    path_sum_q <= path_sum;
  end

  // minimum of each quarter
  for (genvar q = 0; q < QUARTERS; q++) begin : g_quarter
    assign quarter_min[q] = smaller(smaller(smaller(path_sum_q[q][0], path_sum_q[q][1]),
                                            smaller(path_sum_q[q][2], path_sum_q[q][3])),
                                    smaller(smaller(path_sum_q[q][4], path_sum_q[q][5]),
                                            smaller(path_sum_q[q][6], path_sum_q[q][7])));
  end

  always_ff @(posedge stage_clk[1]) begin
    quarter_min_q <= quarter_min;
  end

  // min with the bit at 1 less min with the bit at 0, earlier bit then later
  assign difference[0] = DIFF_WIDTH'(signed'(smaller(quarter_min_q[2], quarter_min_q[3])))
                       - DIFF_WIDTH'(signed'(smaller(quarter_min_q[0], quarter_min_q[1])));
  assign difference[1] = DIFF_WIDTH'(signed'(smaller(quarter_min_q[1], quarter_min_q[3])))
                       - DIFF_WIDTH'(signed'(smaller(quarter_min_q[0], quarter_min_q[2])));

  always_ff @(posedge stage_clk[2]) begin
    difference_q <= difference;
  end

  // scaling, then delay to the output flops
  always_ff @(posedge stage_clk[SCALE_STAGE]) begin
    llr_q[SCALE_STAGE] <= {scale(difference_q[1]), scale(difference_q[0])};
  end

  for (genvar i = SCALE_STAGE + 1; i < LLR_DEPTH; i++) begin : g_delay
    always_ff @(posedge stage_clk[i]) begin
      llr_q[i] <= llr_q[i-1];
    end
  end

  assign llr_valid = valid_q[LLR_DEPTH-1];
  assign llr_data = llr_q[LLR_DEPTH-1];
  assign llr_window = window_q[LLR_DEPTH-1];

endmodule
