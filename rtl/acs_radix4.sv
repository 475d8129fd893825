// One radix-4 step a cycle over the 8-state trellis, forward (BACKWARD = 0)
// or backward on successors (BACKWARD = 1). The stage before the loop adds
// the 32 radix-4 branch metrics and, for every output state, the six pairwise
// differences of its four candidates' branch metrics. In the loop we compare
// before we add, so the modulo differences of the state metrics in each group
// of four plus those registered differences give six signs, and the signs
// pick one of the four candidate sums that are formed in parallel.
module acs_radix4
  import tdmr_pkg::*;
#(
  parameter bit BACKWARD = 1'b0,
  parameter bit LOAD = BACKWARD
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_en,
  input  logic                             in_valid,
  input  logic                             in_init,
  input  logic                             in_load,
  input  logic [BM_WORD_WIDTH-1:0]         in_word,
  input  logic [NUM_STATES*SM_WIDTH-1:0]   load_metrics,
  output logic                             step_valid,
  output logic [NUM_STATES*SM_WIDTH-1:0]   metrics_before,
  output logic [GAMMAS*GAMMA_WIDTH-1:0]    gamma,
  output logic [NUM_STATES*SM_WIDTH-1:0]   metrics_q
);

  localparam int CANDIDATES = 4;
  localparam int PAIRS = 6;
  localparam int GROUPS = NUM_STATES / CANDIDATES;
  localparam int DIFF_WIDTH = GAMMA_WIDTH + 1;
  localparam int SUM_WIDTH = SM_WIDTH + 1;

  // candidate pairs (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic int pair_first(input int pair);
    case (pair)
      0, 1, 2: return 0;
      3, 4: return 1;
      default: return 2;
    endcase
  endfunction

  function automatic int pair_second(input int pair);
    case (pair)
      0: return 1;
      1, 3: return 2;
      default: return 3;
    endcase
  endfunction

  // Forward: output s' takes predecessors 4g+i with g = s'[0].
  // Backward: output s takes successors 2i+g with g = s[2], i = 2*b[k+1] + b[k].
  function automatic int output_group(input int state);
    if (BACKWARD)
      return state >> 2;
    else
      return state & 1;
  endfunction

  function automatic int member_state(input int group, input int candidate);
    if (BACKWARD)
      return 2 * candidate + group;
    else
      return CANDIDATES * group + candidate;
  endfunction

  // gamma entry 4*s + 2*b[k] + b[k+1] of candidate i of an output state
  function automatic int gamma_entry(input int state, input int candidate);
    if (BACKWARD)
      return 4 * state + 2 * (candidate & 1) + (candidate >> 1);
    else
      return 4 * member_state(output_group(state), candidate) + 2 * ((state >> 1) & 1) + (state >> 2);
  endfunction

  logic                                      pre_clk;
  logic                                      loop_clk;
  logic                                      pre_enable;
  logic                                      loop_enable;
  logic [GAMMAS-1:0][GAMMA_WIDTH-1:0]        gamma_next;
  logic [GAMMAS-1:0][GAMMA_WIDTH-1:0]        gamma_q;
  logic [NUM_STATES-1:0][PAIRS-1:0][DIFF_WIDTH-1:0] branch_difference_next;
  logic [NUM_STATES-1:0][PAIRS-1:0][DIFF_WIDTH-1:0] branch_difference_q;
  logic                                      use_register_q;
  logic                                      use_load_q;
  logic [NUM_STATES-1:0][SM_WIDTH-1:0]       state_q;
  logic [NUM_STATES-1:0][SM_WIDTH-1:0]       start_metric;
  logic [GROUPS-1:0][PAIRS-1:0][SM_WIDTH-1:0] metric_difference;
  logic [NUM_STATES-1:0][PAIRS-1:0]          less;
  logic [NUM_STATES-1:0][CANDIDATES-1:0][SM_WIDTH-1:0] candidate_sum;
  logic [NUM_STATES-1:0][CANDIDATES-1:0]     select;
  logic [NUM_STATES-1:0][SM_WIDTH-1:0]       next_metric;

  // clock gates
  assign pre_enable = in_valid | rst;
  assign loop_enable = step_valid | rst;

  clock_gate u_pre_gate (
    .clk     (clk),
    .enable  (pre_enable),
    .test_en (test_en),
    .gclk    (pre_clk)
  );

  clock_gate u_loop_gate (
    .clk     (clk),
    .enable  (loop_enable),
    .test_en (test_en),
    .gclk    (loop_clk)
  );

  // radix-4 branch metrics
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_gamma_state
    for (genvar b0 = 0; b0 < 2; b0++) begin : g_gamma_b0
      for (genvar b1 = 0; b1 < 2; b1++) begin : g_gamma_b1
        localparam int EARLY = 8 * b0 + s;
        localparam int LATE = 16 + 8 * b1 + 4 * b0 + (s >> 1);
        assign gamma_next[4 * s + 2 * b0 + b1] = GAMMA_WIDTH'(in_word[BM_WIDTH*EARLY +: BM_WIDTH])
                                               + GAMMA_WIDTH'(in_word[BM_WIDTH*LATE +: BM_WIDTH]);
      end
    end
  end

  // branch differences of each output's candidates
  for (genvar o = 0; o < NUM_STATES; o++) begin : g_branch_output
    for (genvar p = 0; p < PAIRS; p++) begin : g_branch_pair
      localparam int FIRST = gamma_entry(o, pair_first(p));
      localparam int SECOND = gamma_entry(o, pair_second(p));
      assign branch_difference_next[o][p] = DIFF_WIDTH'(gamma_next[FIRST]) - DIFF_WIDTH'(gamma_next[SECOND]);
    end
  end

  // stage before the loop
  always_ff @(posedge pre_clk) begin
    gamma_q <= gamma_next;
    branch_difference_q <= branch_difference_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      use_register_q <= 1'b1;
      use_load_q <= 1'b0;
    end else begin
      step_valid <= in_valid;
      use_register_q <= !(in_valid && (in_init || (LOAD && in_load)));
      use_load_q <= LOAD && in_valid && in_load && !in_init;
    end
  end

  // load only where it is built
  always @(posedge clk) begin
    if (!rst && in_valid && in_load) begin
      assert (LOAD) else $error("acs_radix4: load on an instance built without LOAD");
    end
  end

  // metrics before the step
  for (genvar s = 0; s < NUM_STATES; s++) begin : g_before
    assign start_metric[s] = (state_q[s] & {SM_WIDTH{use_register_q}})
                           | (load_metrics[SM_WIDTH*s +: SM_WIDTH] & {SM_WIDTH{use_load_q}});
  end

  // State metric differences in each group. Without LOAD we apply init after
  // the subtractors to keep the select's 88-way fanout out of the loop. A load
  // must reach the subtractors, so with LOAD they take the selected metrics.
  for (genvar g = 0; g < GROUPS; g++) begin : g_metric_group
    for (genvar p = 0; p < PAIRS; p++) begin : g_metric_pair
      localparam int FIRST = member_state(g, pair_first(p));
      localparam int SECOND = member_state(g, pair_second(p));

      if (LOAD) begin : g_load
        assign metric_difference[g][p] = start_metric[FIRST] - start_metric[SECOND];
      end else begin : g_register
        logic [SM_WIDTH-1:0] register_difference;

        assign register_difference = state_q[FIRST] - state_q[SECOND];
        assign metric_difference[g][p] = register_difference & {SM_WIDTH{use_register_q}};
      end
    end
  end

  // compare, then select among the candidate sums
  for (genvar o = 0; o < NUM_STATES; o++) begin : g_acs
    localparam int GROUP = output_group(o);

    for (genvar p = 0; p < PAIRS; p++) begin : g_compare
      logic [SUM_WIDTH-1:0] total;

      assign total = {metric_difference[GROUP][p][SM_WIDTH-1], metric_difference[GROUP][p]}
                   + SUM_WIDTH'(signed'(branch_difference_q[o][p]));
      assign less[o][p] = total[SUM_WIDTH-1];
    end

    for (genvar i = 0; i < CANDIDATES; i++) begin : g_candidate
      assign candidate_sum[o][i] = start_metric[member_state(GROUP, i)]
                                 + SM_WIDTH'(gamma_q[gamma_entry(o, i)]);
    end

    // A lower index wins only on a strict less, so exactly one select is set
    // even on ties.
    assign select[o][0] = less[o][0] & less[o][1] & less[o][2];
    assign select[o][1] = !less[o][0] & less[o][3] & less[o][4];
    assign select[o][2] = !less[o][1] & !less[o][3] & less[o][5];
    assign select[o][3] = !less[o][2] & !less[o][4] & !less[o][5];

    assign next_metric[o] = (candidate_sum[o][0] & {SM_WIDTH{select[o][0]}})
                          | (candidate_sum[o][1] & {SM_WIDTH{select[o][1]}})
                          | (candidate_sum[o][2] & {SM_WIDTH{select[o][2]}})
                          | (candidate_sum[o][3] & {SM_WIDTH{select[o][3]}});
  end

  // state register
  always_ff @(posedge loop_clk) begin
    if (rst) begin
      state_q <= '0;
    end else begin
      state_q <= next_metric;
    end
  end

  assign metrics_before = start_metric;
  assign gamma = gamma_q;
  assign metrics_q = state_q;

endmodule
