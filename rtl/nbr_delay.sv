// Neighbor delay line. Beats are written two to a word into the two-port
// SRAM as they arrive, and each sector reads them back in order, starting
// NBR_OFFSET beats after the marker it took from the queue. We track the
// sector's lead (beats received less the beat that the next pair needs) and
// read only inside the lead window, which keeps every read at least one word
// away from the word being written.
module nbr_delay
  import tdmr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   test_en,
  input  logic                   run,
  input  logic                   beat_valid,
  input  logic                   beat_start,
  input  logic [4*NBR_WIDTH-1:0] beat_data,
  input  logic                   pair_valid,
  input  logic                   pair_first,
  input  logic [7:0]             nbr_offset,
  input  logic [NBR_WIDTH-1:0]   nbr_threshold,
  output logic [4*CTX_WIDTH-1:0] ctx,
  output logic                   missing_event,
  output logic                   error_event
);

  localparam int BEAT_WIDTH = 4 * NBR_WIDTH;
  localparam int BEAT_ADDRESS_WIDTH = 8;
  localparam int WORD_ADDRESS_WIDTH = 7;
  localparam int RAM_WIDTH = 64;
  localparam int MARKER_SLOTS = 4;
  localparam int SLOT_COUNT_WIDTH = 3;
  localparam int BEAT_COUNT_WIDTH = 11;
  localparam int LEAD_WIDTH = 12;

  localparam logic signed [LEAD_WIDTH-1:0] LEAD_LOW = 2;
  localparam logic signed [LEAD_WIDTH-1:0] LEAD_HIGH = 253;
  localparam logic signed [LEAD_WIDTH-1:0] TRACK_LOW = -1024;
  localparam logic signed [LEAD_WIDTH-1:0] TRACK_HIGH = 1023;

  // context of one neighbor value: 0 unreliable, 1 positive, 2 negative
  function automatic logic [CTX_WIDTH-1:0] context_of(
    input logic signed [NBR_WIDTH-1:0] value,
    input logic [NBR_WIDTH-1:0] threshold
  );
    logic [NBR_WIDTH:0] magnitude;
    magnitude = value[NBR_WIDTH-1] ? (NBR_WIDTH+1)'(0) - (NBR_WIDTH+1)'(value) : (NBR_WIDTH+1)'(value);
    if (magnitude < {1'b0, threshold}) begin
      return 2'd0;
    end
    return value[NBR_WIDTH-1] ? 2'd2 : 2'd1;
  endfunction

  logic state_clock;
  logic [BEAT_ADDRESS_WIDTH-1:0] write_beat;
  logic [BEAT_ADDRESS_WIDTH-1:0] read_beat;
  logic [SLOT_COUNT_WIDTH-1:0] queue_count;
  logic [MARKER_SLOTS-1:0][BEAT_ADDRESS_WIDTH-1:0] marker_beat;
  logic [MARKER_SLOTS-1:0][BEAT_COUNT_WIDTH-1:0] marker_count;
  logic signed [LEAD_WIDTH-1:0] lead;
  logic lost;

  // events of the cycle
  logic beat_in;
  logic marker_in;
  logic open;
  logic queue_empty;
  logic take_arriving;
  logic pop;
  logic [SLOT_COUNT_WIDTH-1:0] kept;
  logic queue_full;
  logic push;
  logic overflow;

  assign beat_in = beat_valid && run;
  assign marker_in = beat_in && beat_start;
  assign open = pair_valid && pair_first;
  assign queue_empty = queue_count == '0;
  assign take_arriving = open && queue_empty && marker_in;
  assign pop = open && !queue_empty;
  assign kept = queue_count - SLOT_COUNT_WIDTH'(pop);
  assign queue_full = kept == SLOT_COUNT_WIDTH'(MARKER_SLOTS);
  assign push = marker_in && !queue_full && !take_arriving;
  assign overflow = marker_in && queue_full;

  // Lead of the pair in this cycle. The counts hold the beats of earlier
  // cycles only, which is what the pair on the pins one cycle ago saw.
  logic signed [LEAD_WIDTH-1:0] open_lead;
  logic open_lost;
  logic signed [LEAD_WIDTH-1:0] pair_lead;
  logic pair_lost;
  logic [BEAT_ADDRESS_WIDTH-1:0] pair_beat;
  logic used;
  logic signed [LEAD_WIDTH-1:0] next_lead;
  logic next_lost;

  // A marker that arrives with the sector's first pair is queued first, so an
  // opening sector with an empty queue takes it. Its beat counts from the
  // next cycle on, like every other beat.
  assign open_lead = take_arriving ? -LEAD_WIDTH'(nbr_offset) : LEAD_WIDTH'(marker_count[0]) - LEAD_WIDTH'(nbr_offset);
  assign open_lost = (queue_empty && !take_arriving) || open_lead > TRACK_HIGH;
  assign pair_lead = open ? open_lead : lead;
  assign pair_lost = open ? open_lost : lost;
  assign pair_beat = open ? (take_arriving ? write_beat : marker_beat[0]) + nbr_offset : read_beat;
  assign used = pair_valid && !pair_lost && pair_lead >= LEAD_LOW && pair_lead <= LEAD_HIGH;
  assign next_lead = pair_lead + LEAD_WIDTH'(beat_in) - LEAD_WIDTH'(pair_valid);
  assign next_lost = pair_lost || next_lead < TRACK_LOW || next_lead > TRACK_HIGH;

  // Marker queue, oldest in slot 0. The counts saturate at 2047, where the
  // lead at any offset is already past the tracked range.
  logic [MARKER_SLOTS-1:0][BEAT_ADDRESS_WIDTH-1:0] next_marker_beat;
  logic [MARKER_SLOTS-1:0][BEAT_COUNT_WIDTH-1:0] next_marker_count;

  for (genvar k = 0; k < MARKER_SLOTS; k++) begin : slot
    logic [BEAT_ADDRESS_WIDTH-1:0] shifted_beat;
    logic [BEAT_COUNT_WIDTH-1:0] shifted_count;

    if (k < MARKER_SLOTS - 1) begin : inner
      assign shifted_beat = pop ? marker_beat[k+1] : marker_beat[k];
      assign shifted_count = pop ? marker_count[k+1] : marker_count[k];
    end else begin : last
      assign shifted_beat = marker_beat[k];
      assign shifted_count = marker_count[k];
    end

    always_comb begin
      if (push && kept == SLOT_COUNT_WIDTH'(k)) begin
        next_marker_beat[k] = write_beat;
        next_marker_count[k] = BEAT_COUNT_WIDTH'(1);
      end else begin
        next_marker_beat[k] = shifted_beat;
        next_marker_count[k] = (shifted_count == '1) ? shifted_count : shifted_count + BEAT_COUNT_WIDTH'(beat_in);
      end
    end
  end

  // state, clocked only when something can change
  clock_gate u_gate_state (
    .clk     (clk),
    .enable  (beat_valid || pair_valid || (!run && !queue_empty) || rst),
    .test_en (test_en),
    .gclk    (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (rst) begin
      write_beat <= '0;
      read_beat <= '0;
      queue_count <= '0;
      lead <= '0;
      lost <= 1'b1;
    end else begin
      if (beat_in) begin
        write_beat <= write_beat + 1'b1;
      end
      if (pair_valid) begin
        read_beat <= pair_beat + 1'b1;
      end
      queue_count <= run ? kept + SLOT_COUNT_WIDTH'(push) : '0;
      lead <= next_lead;
      lost <= next_lost;
    end
  end

  always_ff @(posedge state_clock) begin
    marker_beat <= next_marker_beat;
    marker_count <= next_marker_count;
  end

  // delay line, beat 2n in bits [23:0] and beat 2n+1 in bits [47:24]
  logic ram_we;
  logic [WORD_ADDRESS_WIDTH-1:0] ram_waddr;
  logic [RAM_WIDTH-1:0] ram_wdata;
  logic [RAM_WIDTH-1:0] ram_wmask;
  logic ram_re;
  logic [WORD_ADDRESS_WIDTH-1:0] ram_raddr;
  logic [RAM_WIDTH-1:0] ram_rdata;

  assign ram_we = beat_in;
  assign ram_waddr = write_beat[BEAT_ADDRESS_WIDTH-1:1];
  assign ram_wdata = {(RAM_WIDTH-2*BEAT_WIDTH)'(0), beat_data, beat_data};
  assign ram_wmask = write_beat[0] ? {(RAM_WIDTH-2*BEAT_WIDTH)'(0), {BEAT_WIDTH{1'b1}}, BEAT_WIDTH'(0)} : {(RAM_WIDTH-BEAT_WIDTH)'(0), {BEAT_WIDTH{1'b1}}};
  assign ram_re = used;
  assign ram_raddr = pair_beat[BEAT_ADDRESS_WIDTH-1:1];

  sram_128x64_tp ram (
    .clk   (clk),
    .we    (ram_we),
    .waddr (ram_waddr),
    .wdata (ram_wdata),
    .wmask (ram_wmask),
    .re    (ram_re),
    .raddr (ram_raddr),
    .rdata (ram_rdata)
  );

  always @(posedge clk) begin
    if (!rst) begin
      assert (!(ram_we && ram_re && ram_waddr == ram_raddr))
        else $error("delay line read and write of word %0d in one cycle", ram_raddr);
    end
  end

  // read data and flags in P+2
  logic used_p2;
  logic half_p2;

  always_ff @(posedge clk) begin
    if (rst) begin
      used_p2 <= 1'b0;
      missing_event <= 1'b0;
      error_event <= 1'b0;
    end else begin
      used_p2 <= used;
      missing_event <= pair_valid && !used;
      error_event <= (open && queue_empty && !take_arriving) || overflow;
    end
  end

  always_ff @(posedge clk) begin
    half_p2 <= pair_beat[0];
  end

  // contexts in P+3
  logic [BEAT_WIDTH-1:0] beat;
  logic [4*CTX_WIDTH-1:0] beat_context;

  assign beat = half_p2 ? ram_rdata[2*BEAT_WIDTH-1:BEAT_WIDTH] : ram_rdata[BEAT_WIDTH-1:0];

  for (genvar v = 0; v < 4; v++) begin : value
    assign beat_context[CTX_WIDTH*v +: CTX_WIDTH] = context_of(beat[NBR_WIDTH*v +: NBR_WIDTH], nbr_threshold);
  end

  always_ff @(posedge clk) begin
    ctx <= used_p2 ? beat_context : '0;
  end

endmodule
