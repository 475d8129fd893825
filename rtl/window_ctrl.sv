// Sector framing and job schedule of the detector. Pairs are framed into
// sectors and windows as they leave the input register, and a line of tags
// running beside bmu brings each pair's framing to the branch-metric write.
// Window completions start the warm-up and backward read jobs, which issue
// their SRAM reads here and pass the recursion controls down their pipeline.
module window_ctrl
  import tdmr_pkg::*;
(
  input  logic       clk,
  input  logic       rst,

  input  logic       smp_valid_q,
  input  logic       smp_start_q,
  input  logic       run,
  input  logic [9:0] sector_windows,
  output logic       pair_valid,
  output logic       pair_first,

  input  logic       bmu_valid,
  output logic       bm_wr_valid,
  output logic [1:0] bm_wr_bank,
  output logic [5:0] bm_wr_addr,
  output logic       fw_valid,
  output logic       fw_init,
  output logic       aw_valid,
  output logic [1:0] aw_slot,
  output logic [5:0] aw_addr,

  output logic       wu_rd_valid,
  output logic [1:0] wu_rd_bank,
  output logic [5:0] wu_rd_addr,
  output logic       wu_valid,
  output logic       wu_init,

  output logic       bw_rd_valid,
  output logic [1:0] bw_rd_bank,
  output logic [5:0] bw_rd_addr,
  output logic       bw_valid,
  output logic       bw_init,
  output logic       bw_load,
  output logic       llr_in_valid,
  output logic [8:0] llr_in_window,

  output logic       busy,
  output logic       active,
  output logic       early_start_event,
  output logic       stray_pair_event
);

  localparam int LINE_DEPTH = BMU_DEPTH + 3;
  localparam logic [5:0] LAST_PAIR = 6'(PAIRS_PER_WINDOW - 1);
  localparam int DRAIN_CYCLES = 3 + LLR_DEPTH;
  localparam int DRAIN_WIDTH = $clog2(DRAIN_CYCLES + 1);

  // sector framing
  logic       sector_open;
  logic [5:0] sector_pair;
  logic [9:0] sector_done;
  logic [9:0] sector_length;
  logic       start_seen;
  logic       end_early;
  logic       end_marks_window;
  logic [5:0] pair_index;
  logic [9:0] done_count;
  logic       pair_completes;
  logic       pair_ends;

  assign start_seen = smp_valid_q && smp_start_q;
  assign pair_first = !rst && run && start_seen;
  assign pair_valid = !rst && run && smp_valid_q && (smp_start_q || sector_open);

  // A cleared RUN or a start flag ends an open sector at its last complete window.
  assign end_early = !rst && sector_open && (!run || start_seen);
  assign end_marks_window = end_early && sector_done != '0;

  assign pair_index = pair_first ? '0 : sector_pair;
  assign done_count = pair_first ? '0 : sector_done;
  assign pair_completes = pair_index == LAST_PAIR;
  assign pair_ends = pair_completes && done_count + 10'd1 == sector_length;

  always_ff @(posedge clk) begin
    if (rst) begin
      sector_open <= 1'b0;
    end else if (pair_valid) begin
      sector_open <= !pair_ends;
    end else if (end_early) begin
      sector_open <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      sector_pair <= pair_index + 6'd1;
      sector_done <= done_count + 10'(pair_completes);
    end
    if (pair_first) begin
      sector_length <= sector_windows;
    end
  end

  // flag pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      early_start_event <= 1'b0;
      stray_pair_event <= 1'b0;
    end else begin
      early_start_event <= run && start_seen && sector_open;
      stray_pair_event <= run && smp_valid_q && !smp_start_q && !sector_open;
    end
  end

  // tag line beside bmu
  // Stage d holds the tags of the pair accepted d cycles ago, so stage
  // BMU_DEPTH lines up with bmu's output. The completion and last bits run
  // three stages further, to where a last window may start its backward job.
  logic [BMU_DEPTH:1]  tag_valid;
  logic [BMU_DEPTH:1]  tag_first;
  logic [LINE_DEPTH:1] tag_complete;
  logic [LINE_DEPTH:1] tag_last;
  logic [LINE_DEPTH-1:1] tag_mark;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
      tag_complete <= '0;
    end else begin
      tag_valid <= {tag_valid[BMU_DEPTH-1:1], pair_valid};
      tag_complete <= {tag_complete[LINE_DEPTH-1:1], pair_valid && pair_completes};
    end
  end

  // An early end that finds the sector's last complete window still in the
  // line marks it there, since that window was accepted as an ordinary one.
  assign tag_mark = tag_complete[LINE_DEPTH-1:1] & {(LINE_DEPTH - 1){end_marks_window}};

  always_ff @(posedge clk) begin
    tag_first <= {tag_first[BMU_DEPTH-1:1], pair_first};
    tag_last <= {tag_last[LINE_DEPTH-1:1] | tag_mark, pair_valid && pair_ends};
  end

  // branch-metric and forward writes
  logic       write_valid;
  logic       write_first;
  logic       write_completes;
  logic [5:0] write_pair;
  logic [5:0] write_addr;
  logic [8:0] window_index;
  logic [8:0] write_index;
  logic [1:0] write_window;
  logic [1:0] completed_window;
  logic [8:0] completed_index;

  assign write_valid = tag_valid[BMU_DEPTH];
  assign write_first = tag_first[BMU_DEPTH];
  assign write_completes = tag_complete[BMU_DEPTH];
  assign write_addr = write_first ? '0 : write_pair;
  assign write_index = write_first ? '0 : window_index;

  assign bm_wr_valid = write_valid;
  assign bm_wr_bank = write_window;
  assign bm_wr_addr = write_addr;
  assign fw_valid = write_valid;
  assign fw_init = write_valid && write_first;

  // A partial window never completes, so the next sector reuses its number.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_window <= '0;
    end else if (write_completes) begin
      write_window <= write_window + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      write_pair <= write_addr + 6'd1;
      window_index <= write_index + 9'(write_completes);
    end
    if (write_completes) begin
      completed_window <= write_window;
      completed_index <= write_index;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_valid <= 1'b0;
    end else begin
      aw_valid <= write_valid;
    end
    aw_slot <= write_window;
    aw_addr <= write_addr;
  end

  // warm-up job
  logic       warmup_start;
  logic       warmup_active;
  logic [5:0] warmup_addr;
  logic [1:0] warmup_window;
  logic [8:0] warmup_index;

  assign warmup_start = write_completes && write_index != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      warmup_active <= 1'b0;
    end else if (warmup_start) begin
      warmup_active <= 1'b1;
    end else if (warmup_active && warmup_addr == '0) begin
      warmup_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (warmup_start) begin
      warmup_addr <= LAST_PAIR;
      warmup_window <= write_window;
      warmup_index <= write_index;
    end else if (warmup_active) begin
      warmup_addr <= warmup_addr - 6'd1;
    end
  end

  assign wu_rd_valid = warmup_active;
  assign wu_rd_bank = warmup_window;
  assign wu_rd_addr = warmup_addr;

  // backward job over the window before a warm-up
  logic       follow_start;
  logic [1:0] follow_window;
  logic [8:0] follow_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      follow_start <= 1'b0;
    end else begin
      follow_start <= warmup_active && warmup_addr == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (warmup_active && warmup_addr == '0) begin
      follow_window <= warmup_window - 2'd1;
      follow_index <= warmup_index - 9'd1;
    end
  end

  // last windows
  // The newest complete window of an open sector waits in undecided_* until
  // the next window of its sector completes, which gives it a follow job, or
  // the sector ends early, which queues it as a last window.
  logic       undecided_valid;
  logic [1:0] undecided_window;
  logic [8:0] undecided_index;
  logic       line_holds_window;
  logic       enqueue_completed;
  logic       enqueue_undecided;
  logic       enqueue;
  logic [1:0] enqueue_window;
  logic [8:0] enqueue_index;

  assign line_holds_window = |tag_complete;
  assign enqueue_completed = tag_complete[LINE_DEPTH] && (tag_last[LINE_DEPTH] || end_marks_window);
  assign enqueue_undecided = end_marks_window && !line_holds_window && undecided_valid;
  assign enqueue = enqueue_completed || enqueue_undecided;
  assign enqueue_window = enqueue_completed ? completed_window : undecided_window;
  assign enqueue_index = enqueue_completed ? completed_index : undecided_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      undecided_valid <= 1'b0;
    end else if (tag_complete[LINE_DEPTH]) begin
      undecided_valid <= !(tag_last[LINE_DEPTH] || end_marks_window);
    end else if (enqueue_undecided) begin
      undecided_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_complete[LINE_DEPTH]) begin
      undecided_window <= completed_window;
      undecided_index <= completed_index;
    end
  end

  // last-window queue
  // A last window's backward job may have to wait for the one before it. The
  // job over window n starts by C(n+1) + 65 at the latest, and window n + 2
  // is queued no earlier than C(n+2) + 3, which is C(n+1) + 67 or later, so
  // at most two jobs ever wait here.
  logic [1:0]      queue_count;
  logic [1:0][1:0] queue_window;
  logic [1:0][8:0] queue_index;
  logic            head_valid;
  logic [1:0]      head_window;
  logic [8:0]      head_index;
  logic            last_start;
  logic            pop;
  logic            push;
  logic            push_slot;

  logic            backward_active;
  logic [5:0]      backward_addr;
  logic [1:0]      backward_window;
  logic [8:0]      backward_index;
  logic [1:0]      backward_next;

  assign head_valid = queue_count != '0 || enqueue;
  assign head_window = queue_count != '0 ? queue_window[0] : enqueue_window;
  assign head_index = queue_count != '0 ? queue_index[0] : enqueue_index;

  // Jobs run in window order, so a last window also waits for its predecessor.
  assign last_start = head_valid && !backward_active && !follow_start && head_window == backward_next;

  assign pop = last_start && queue_count != '0;
  assign push = enqueue && !(last_start && queue_count == '0);
  assign push_slot = queue_count[1] || (queue_count[0] && !pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue_window[0] <= queue_window[1];
      queue_index[0] <= queue_index[1];
    end
    if (push) begin
      queue_window[push_slot] <= enqueue_window;
      queue_index[push_slot] <= enqueue_index;
    end
  end

  // backward job
  // The start is decided in the cycle of the first read, so that a sector
  // ended by a start flag or a cleared RUN can start its last job in that cycle.
  logic       backward_start;
  logic [1:0] start_window;
  logic [8:0] start_index;
  logic [8:0] read_index;

  assign backward_start = follow_start || last_start;
  assign start_window = follow_start ? follow_window : head_window;
  assign start_index = follow_start ? follow_index : head_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      backward_active <= 1'b0;
      backward_next <= '0;
    end else if (backward_start) begin
      backward_active <= 1'b1;
      backward_next <= start_window + 2'd1;
    end else if (backward_active && backward_addr == '0) begin
      backward_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (backward_start) begin
      backward_addr <= LAST_PAIR - 6'd1;
      backward_window <= start_window;
      backward_index <= start_index;
    end else if (backward_active) begin
      backward_addr <= backward_addr - 6'd1;
    end
  end

  assign bw_rd_valid = backward_active || backward_start;
  assign bw_rd_bank = backward_active ? backward_window : start_window;
  assign bw_rd_addr = backward_active ? backward_addr : LAST_PAIR;
  assign read_index = backward_active ? backward_index : start_index;

  // read pipelines
  logic [2:1]      warmup_read;
  logic [2:1]      warmup_first;
  logic [3:1]      backward_read;
  logic [2:1]      backward_init;
  logic [2:1]      backward_load;
  logic [3:1][8:0] backward_window_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      warmup_read <= '0;
      backward_read <= '0;
    end else begin
      warmup_read <= {warmup_read[1], wu_rd_valid};
      backward_read <= {backward_read[2:1], bw_rd_valid};
    end
  end

  always_ff @(posedge clk) begin
    warmup_first <= {warmup_first[1], warmup_active && warmup_addr == LAST_PAIR};
    backward_init <= {backward_init[1], last_start};
    backward_load <= {backward_load[1], follow_start};
    backward_window_index <= {backward_window_index[2:1], read_index};
  end

  assign wu_valid = warmup_read[2];
  assign wu_init = warmup_read[2] && warmup_first[2];
  assign bw_valid = backward_read[2];
  assign bw_init = backward_read[2] && backward_init[2];
  assign bw_load = backward_read[2] && backward_load[2];
  assign llr_in_valid = backward_read[3];
  assign llr_in_window = backward_window_index[3];

  // status
  logic [DRAIN_WIDTH-1:0] drain;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain <= '0;
    end else if (bw_rd_valid) begin
      drain <= DRAIN_WIDTH'(DRAIN_CYCLES);
    end else if (drain != '0) begin
      drain <= drain - 1'b1;
    end
  end

  assign busy = sector_open || pair_first || |tag_valid;
  assign active = busy || line_holds_window || undecided_valid || warmup_active || follow_start
                  || backward_active || queue_count != '0 || drain != '0;

  // checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (bmu_valid == write_valid);
      assert (write_completes == (write_valid && write_addr == LAST_PAIR));
      assert (!(warmup_start && warmup_active && warmup_addr != '0));
      assert (!(follow_start && backward_active));
      assert (!follow_start || follow_window == backward_next);
      assert (!(enqueue_completed && enqueue_undecided));
      assert (!(push && queue_count == 2'd2 && !pop));
      assert (!(end_marks_window && !line_holds_window && !undecided_valid));
    end
  end

endmodule
