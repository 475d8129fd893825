// Branch-metric unit. We form the live prediction error of both bits of a
// pair as soon as the pair arrives and hold it until the pair's neighbor
// contexts come in, which pick the table row of every lane. Each of the 32
// lanes then subtracts its target term and mean shift, clamps, squares and
// weights the result, and the word leaves five cycles after the pair entered.
module bmu
  import tdmr_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       test_en,
  input  logic                                       in_valid,
  input  logic                                       in_first,
  input  logic [2*SAMPLE_WIDTH-1:0]                  in_samples,
  input  logic [4*CTX_WIDTH-1:0]                     in_ctx,
  input  logic [TABLE_ENTRIES*TABLE_ENTRY_WIDTH-1:0] table_entries,
  input  logic [TARGET_TERMS*TARGET_TERM_WIDTH-1:0]  target_terms,
  input  logic [PREDICTOR_WIDTH-1:0]                 predictor,
  output logic                                       out_valid,
  output logic [BM_WORD_WIDTH-1:0]                   out_word
);

  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + PREDICTOR_WIDTH;
  localparam int PREDICTION_WIDTH = 8;
  localparam int ERROR_WIDTH = 9;
  localparam int DIFFERENCE_WIDTH = 12;
  localparam int CLAMPED_WIDTH = 7;
  localparam int SQUARE_WIDTH = 13;
  localparam int WEIGHT_WIDTH = 8;
  localparam int BIAS_WIDTH = 8;
  localparam int MEAN_WIDTH = 7;
  localparam int WEIGHTED_WIDTH = 21;
  localparam int SCALED_WIDTH = 11;
  localparam int WEIGHT_LSB = 0;
  localparam int BIAS_LSB = 8;
  localparam int MEAN_LSB = 16;
  localparam int BITS_PER_PAIR = 2;
  localparam int LANES_PER_BIT = 16;
  localparam int ROWS_PER_GROUP = 8;
  localparam int CONTEXT_GROUPS = 9;

  localparam logic signed [PREDICTION_WIDTH-1:0] PREDICTION_HIGH = 127;
  localparam logic signed [PREDICTION_WIDTH-1:0] PREDICTION_LOW = -128;
  localparam logic signed [CLAMPED_WIDTH-1:0] CLAMP_HIGH = 63;
  localparam logic signed [CLAMPED_WIDTH-1:0] CLAMP_LOW = -64;
  localparam logic [WEIGHTED_WIDTH-1:0] WEIGHTED_HALF = 512;

  // q = sat(rnd(product / 16), -128, 127), ties away from zero
  function automatic logic signed [PREDICTION_WIDTH-1:0] predict(
    input logic signed [PRODUCT_WIDTH-1:0] product
  );
    logic signed [PRODUCT_WIDTH-1:0] rounded;
    rounded = (product + (product[PRODUCT_WIDTH-1] ? PRODUCT_WIDTH'(7) : PRODUCT_WIDTH'(8))) >>> 4;
    if (rounded > PRODUCT_WIDTH'(PREDICTION_HIGH)) begin
      return PREDICTION_HIGH;
    end
    if (rounded < PRODUCT_WIDTH'(PREDICTION_LOW)) begin
      return PREDICTION_LOW;
    end
    return rounded[PREDICTION_WIDTH-1:0];
  endfunction

  // One-hot row group 3 * upper + lower. nbr_delay never sends a context
  // of 3, which decodes as negative here.
  function automatic logic [CONTEXT_GROUPS-1:0] context_group(
    input logic [CTX_WIDTH-1:0] upper,
    input logic [CTX_WIDTH-1:0] lower
  );
    logic [2:0] upper_onehot;
    logic [2:0] lower_onehot;
    upper_onehot = {upper[1], !upper[1] && upper[0], !upper[1] && !upper[0]};
    lower_onehot = {lower[1], !lower[1] && lower[0], !lower[1] && !lower[0]};
    for (int u = 0; u < 3; u++) begin
      for (int l = 0; l < 3; l++) begin
        context_group[3*u+l] = upper_onehot[u] && lower_onehot[l];
      end
    end
  endfunction

  // valid pipeline
  logic valid_p2;
  logic valid_p3;
  logic valid_p4;
  logic valid_p5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_p2 <= 1'b0;
      valid_p3 <= 1'b0;
      valid_p4 <= 1'b0;
      valid_p5 <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      valid_p2 <= in_valid;
      valid_p3 <= valid_p2;
      valid_p4 <= valid_p3;
      valid_p5 <= valid_p4;
      out_valid <= valid_p5;
    end
  end

  // stage clocks
  logic clock_p2;
  logic clock_p3;
  logic clock_p4;
  logic clock_p5;
  logic clock_p6;

  clock_gate u_gate_p2 (
    .clk     (clk),
    .enable  (in_valid || rst),
    .test_en (test_en),
    .gclk    (clock_p2)
  );

  clock_gate u_gate_p3 (
    .clk     (clk),
    .enable  (valid_p2 || rst),
    .test_en (test_en),
    .gclk    (clock_p3)
  );

  clock_gate u_gate_p4 (
    .clk     (clk),
    .enable  (valid_p3 || rst),
    .test_en (test_en),
    .gclk    (clock_p4)
  );

  clock_gate u_gate_p5 (
    .clk     (clk),
    .enable  (valid_p4 || rst),
    .test_en (test_en),
    .gclk    (clock_p5)
  );

  clock_gate u_gate_p6 (
    .clk     (clk),
    .enable  (valid_p5 || rst),
    .test_en (test_en),
    .gclk    (clock_p6)
  );

  // prediction error of both bits
  logic signed [SAMPLE_WIDTH-1:0] x0;
  logic signed [SAMPLE_WIDTH-1:0] x1;
  logic signed [SAMPLE_WIDTH-1:0] xp;
  logic signed [PREDICTOR_WIDTH-1:0] p;
  logic signed [PRODUCT_WIDTH-1:0] product0;
  logic signed [PRODUCT_WIDTH-1:0] product1;
  logic signed [PREDICTION_WIDTH-1:0] q0;
  logic signed [PREDICTION_WIDTH-1:0] q1;
  logic signed [ERROR_WIDTH-1:0] u0;
  logic signed [ERROR_WIDTH-1:0] u1;

  assign x0 = in_samples[SAMPLE_WIDTH-1:0];
  assign x1 = in_samples[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
  assign p = predictor;

  assign product0 = p * xp;
  assign product1 = p * x0;

  // The product with xp is formed from the register alone, and the sector
  // start only zeroes its result, so the late framing decision stays short.
  assign q0 = in_first ? '0 : predict(product0);
  assign q1 = predict(product1);

  assign u0 = (ERROR_WIDTH'(x0) <<< 1) - ERROR_WIDTH'(q0);
  assign u1 = (ERROR_WIDTH'(x1) <<< 1) - ERROR_WIDTH'(q1);

  logic signed [ERROR_WIDTH-1:0] u0_p2;
  logic signed [ERROR_WIDTH-1:0] u1_p2;
  logic signed [ERROR_WIDTH-1:0] u0_p3;
  logic signed [ERROR_WIDTH-1:0] u1_p3;

  always_ff @(posedge clock_p2) begin
    xp <= x1;
    u0_p2 <= u0;
    u1_p2 <= u1;
  end

  always_ff @(posedge clock_p3) begin
    u0_p3 <= u0_p2;
    u1_p3 <= u1_p2;
  end

  // row groups from the contexts
  logic [BITS_PER_PAIR-1:0][CONTEXT_GROUPS-1:0] group_p3;
  logic [BITS_PER_PAIR-1:0][CONTEXT_GROUPS-1:0] group_p4;
  logic [4*CTX_WIDTH-1:0] ctx_p4;

  assign group_p3[0] = context_group(in_ctx[1:0], in_ctx[3:2]);
  assign group_p3[1] = context_group(in_ctx[5:4], in_ctx[7:6]);
  assign group_p4[0] = context_group(ctx_p4[1:0], ctx_p4[3:2]);
  assign group_p4[1] = context_group(ctx_p4[5:4], ctx_p4[7:6]);

  // Only the mean shift is needed in P+3. Weight and bias are selected a
  // cycle later from the registered contexts, which costs 8 flops instead of
  // a second 256-bit copy of the selected rows.
  logic [BITS_PER_PAIR-1:0][ROWS_PER_GROUP-1:0][MEAN_WIDTH-1:0] mean_row;
  logic [BITS_PER_PAIR-1:0][ROWS_PER_GROUP-1:0][WEIGHT_WIDTH-1:0] weight_row;
  logic [BITS_PER_PAIR-1:0][ROWS_PER_GROUP-1:0][BIAS_WIDTH-1:0] bias_row;

  for (genvar b = 0; b < BITS_PER_PAIR; b++) begin : select_bit
    for (genvar r = 0; r < ROWS_PER_GROUP; r++) begin : select_row
      logic [TABLE_ENTRY_WIDTH-1:0][CONTEXT_GROUPS-1:0] column;

      for (genvar g = 0; g < CONTEXT_GROUPS; g++) begin : group
        for (genvar k = 0; k < TABLE_ENTRY_WIDTH; k++) begin : entry_bit
          assign column[k][g] = table_entries[(ROWS_PER_GROUP*g+r)*TABLE_ENTRY_WIDTH+k];
        end
      end

      for (genvar k = 0; k < MEAN_WIDTH; k++) begin : mean_bit
        assign mean_row[b][r][k] = |(group_p3[b] & column[MEAN_LSB+k]);
      end

      for (genvar k = 0; k < WEIGHT_WIDTH; k++) begin : weight_bit
        assign weight_row[b][r][k] = |(group_p4[b] & column[WEIGHT_LSB+k]);
      end

      for (genvar k = 0; k < BIAS_WIDTH; k++) begin : bias_bit
        assign bias_row[b][r][k] = |(group_p4[b] & column[BIAS_LSB+k]);
      end
    end
  end

  logic [BITS_PER_PAIR-1:0][ROWS_PER_GROUP-1:0][WEIGHT_WIDTH-1:0] weight_p5;
  logic [BITS_PER_PAIR-1:0][ROWS_PER_GROUP-1:0][BIAS_WIDTH-1:0] bias_p5;

  always_ff @(posedge clock_p4) begin
    ctx_p4 <= in_ctx;
  end

  always_ff @(posedge clock_p5) begin
    weight_p5 <= weight_row;
    bias_p5 <= bias_row;
  end

  // metric lanes, lane l of a bit is branch 8 c3 + 4 c2 + 2 c1 + c0
  for (genvar b = 0; b < BITS_PER_PAIR; b++) begin : bit_position
    for (genvar l = 0; l < LANES_PER_BIT; l++) begin : lane
      logic signed [ERROR_WIDTH-1:0] error;
      logic signed [TARGET_TERM_WIDTH-1:0] target;
      logic signed [MEAN_WIDTH-1:0] mean;
      logic signed [DIFFERENCE_WIDTH-1:0] difference;
      logic signed [CLAMPED_WIDTH-1:0] clamped;
      logic signed [CLAMPED_WIDTH-1:0] clamped_p4;
      logic [CLAMPED_WIDTH-2:0] folded;
      logic [SQUARE_WIDTH-1:0] square;
      logic [SQUARE_WIDTH-1:0] square_p5;
      logic [SCALED_WIDTH-1:0] scaled;
      logic [BM_WIDTH-1:0] metric;

      if (b == 0) begin : early
        assign error = u0_p3;
      end else begin : late
        assign error = u1_p3;
      end

      assign target = target_terms[l*TARGET_TERM_WIDTH +: TARGET_TERM_WIDTH];
      assign mean = mean_row[b][l/2];

      // clamp
      assign difference = DIFFERENCE_WIDTH'(error) - DIFFERENCE_WIDTH'(target) - DIFFERENCE_WIDTH'(mean);
      assign clamped = (difference > DIFFERENCE_WIDTH'(CLAMP_HIGH)) ? CLAMP_HIGH :
                       (difference < DIFFERENCE_WIDTH'(CLAMP_LOW)) ? CLAMP_LOW :
                       difference[CLAMPED_WIDTH-1:0];

      always_ff @(posedge clock_p4) begin
        clamped_p4 <= clamped;
      end

      // Squaring the 6-bit folded value instead of the signed 7-bit one
      // saves about a third of the squarer. For negative d, a = ~d = |d| - 1,
      // so d * d = a * a + 2a + 1.
      assign folded = clamped_p4[CLAMPED_WIDTH-2:0] ^ {(CLAMPED_WIDTH-1){clamped_p4[CLAMPED_WIDTH-1]}};
      assign square = SQUARE_WIDTH'(folded) * SQUARE_WIDTH'(folded) + (clamped_p4[CLAMPED_WIDTH-1] ? SQUARE_WIDTH'({folded, 1'b1}) : '0);

      always_ff @(posedge clock_p5) begin
        square_p5 <= square;
      end

      // Rounding and bias share one sum with the product. The bias enters
      // above the ten bits that the rounding drops, so it cannot disturb it.
      assign scaled = SCALED_WIDTH'((WEIGHTED_WIDTH'(weight_p5[b][l/2]) * WEIGHTED_WIDTH'(square_p5) + WEIGHTED_HALF + WEIGHTED_WIDTH'({bias_p5[b][l/2], 10'b0})) >> 10);
      assign metric = (scaled[SCALED_WIDTH-1:BM_WIDTH] != '0) ? '1 : scaled[BM_WIDTH-1:0];

      always_ff @(posedge clock_p6) begin
        out_word[(LANES_PER_BIT*b+l)*BM_WIDTH +: BM_WIDTH] <= metric;
      end
    end
  end

endmodule
