// Top-level testbench of tdmr_detector
module tdmr_tb;

  // case files
  localparam int MAX_CONFIG = 1024;
  localparam int MAX_LINES = 32768;
  localparam int MAX_OPS = 1024;
  localparam int MAX_EXPECTED = 32768;
  localparam int MAX_FREE = 4096;

  // latency rule
  localparam int LATENCY_BOUND = 275;
  localparam int LATENCY_CEILING = 280;

  // register map
  localparam logic [11:0] CONTROL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SECTOR_WINDOWS = 12'h008;
  localparam logic [11:0] NBR_OFFSET = 12'h00C;
  localparam logic [11:0] NBR_THRESHOLD = 12'h010;
  localparam logic [11:0] TARGET = 12'h014;
  localparam logic [11:0] PREDICTOR = 12'h018;
  localparam logic [11:0] TABLE_BASE = 12'h100;
  localparam int TABLE_ENTRIES = 72;
  localparam int REGISTER_SLOTS = 7 + TABLE_ENTRIES;

  // status bits
  localparam logic [31:0] BUSY = 32'h001;
  localparam logic [31:0] ACTIVE = 32'h002;
  localparam logic [31:0] EARLY_START = 32'h100;
  localparam logic [31:0] STRAY_PAIR = 32'h200;
  localparam logic [31:0] NBR_MISSING = 32'h400;
  localparam logic [31:0] NBR_ERROR = 32'h800;

  // bench timing
  localparam int APB_TIMEOUT = 64;
  localparam int POLL_LIMIT = 1000;
  localparam int DRAIN_LIMIT = 4000;
  localparam int QUIET_CYCLES = 400;
  localparam int RESET_IDLE_CYCLES = 64;

  // The core's reset has no stated upper length. A write started this long
  // after rst_n rises must be carried out, as the case ops assume.
  localparam int CORE_READY_CYCLES = 64;

  typedef enum int {
    NONE_EXPECTED,
    COMPARE,
    FREE
  } monitor_mode_t;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic smp_start = 1'b0;
  logic [13:0] smp_data = '0;
  logic nbr_valid = 1'b0;
  logic nbr_start = 1'b0;
  logic [23:0] nbr_data = '0;
  logic llr_valid;
  logic [11:0] llr_data;
  logic [8:0] llr_window;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  tdmr_detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_start(smp_start),
    .smp_data(smp_data),
    .nbr_valid(nbr_valid),
    .nbr_start(nbr_start),
    .nbr_data(nbr_data),
    .llr_valid(llr_valid),
    .llr_data(llr_data),
    .llr_window(llr_window),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "";
  string case_folder = "tests/cases";
  bit failed = 1'b0;
  longint core_cycle = 0;
  int core_period_ps = 1111;

  task automatic fail(input string reason);
    failed = 1'b1;
    $display("BENCH FAIL %s: %s (core cycle %0d, %0t ps)", test_name, reason, core_cycle, $time);
    $fatal(1);
  endtask

  // core clock from +period_ns
  // +core_period_ns overrides it, because sign-off appends +period_ns to
  // every run.
  initial begin : core_clock
    real period_ns;
    period_ns = 1.111;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("note: no +period_ns, clk runs at %0.3f ns", period_ns);
    end
    if ($value$plusargs("core_period_ns=%f", period_ns)) begin
      $display("note: clk runs at %0.3f ns from +core_period_ns", period_ns);
    end
    core_period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((core_period_ps / 2) * 1ps);
      clk = 1'b1;
      #((core_period_ps - core_period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // APB clock, 4.0 ns with its own phase
  initial begin : apb_clock
    #1300ps;
    forever begin
      pclk = 1'b1;
      #2ns;
      pclk = 1'b0;
      #2ns;
    end
  end

  // Every check of an output waits until the reset has been low at four edges,
  // because the gate-level runs start from random register values.
  int core_reset_edges = 0;
  bit core_armed = 1'b0;
  monitor_mode_t monitor_mode = NONE_EXPECTED;

  // expected stream
  logic [43:0] config_words [0:MAX_CONFIG + 1];
  logic [43:0] line_words [0:MAX_LINES + 1];
  logic [47:0] op_words [0:MAX_OPS + 1];
  logic [63:0] expected_words [0:MAX_EXPECTED + 2];
  int config_count = 0;
  int line_count = 0;
  int op_count = 0;
  int expected_count = 0;
  logic [3:0] expected_flags = '0;
  longint line_cycle [0:MAX_LINES - 1];
  longint llr_cycle [0:MAX_EXPECTED - 1];
  int received = 0;
  int mismatches = 0;

  // pairs outside a case
  int free_count = 0;
  logic [8:0] free_window [0:MAX_FREE - 1];
  logic [11:0] free_data [0:MAX_FREE - 1];

  // output monitor
  always @(posedge clk) begin : llr_monitor
    logic [63:0] word;
    core_cycle = core_cycle + 1;
    if (!rst_n) begin
      core_reset_edges = core_reset_edges + 1;
    end else begin
      core_reset_edges = 0;
    end
    if (core_reset_edges >= 4) begin
      core_armed = 1'b1;
    end

    if (core_armed) begin
      if ($isunknown(llr_valid)) begin
        fail("llr_valid is unknown");
      end
      if (llr_valid === 1'b1 && $isunknown({llr_data, llr_window})) begin
        fail($sformatf("llr_data or llr_window unknown with llr_valid (%h, %h)", llr_data, llr_window));
      end
      if (llr_valid === 1'b1 && core_reset_edges >= 4) begin
        fail("llr_valid high while rst_n is asserted");
      end
    end

    if (core_armed && llr_valid === 1'b1) begin
      case (monitor_mode)
        NONE_EXPECTED: begin
          fail($sformatf("LLR pair with none expected (window %0d, data %h)", llr_window, llr_data));
        end
        COMPARE: begin
          if (received >= expected_count) begin
            fail($sformatf("LLR pair %0d beyond the %0d expected (window %0d, data %h)",
                           received, expected_count, llr_window, llr_data));
          end else begin
            word = expected_words[2 + received];
            llr_cycle[received] = core_cycle;
            if (llr_window !== word[63:55] || llr_data !== word[54:43]) begin
              mismatches = mismatches + 1;
              $display("mismatch at pair %0d, core cycle %0d: expected window %0d data %h (%0d, %0d), seen window %0d data %h (%0d, %0d), arrival line %0d",
                       received, core_cycle, word[63:55], word[54:43], $signed(word[48:43]), $signed(word[54:49]),
                       llr_window, llr_data, $signed(llr_data[5:0]), $signed(llr_data[11:6]), word[42:28]);
              if (mismatches >= 16) begin
                fail("16 mismatching LLR pairs");
              end
            end
            received = received + 1;
          end
        end
        FREE: begin
          if (free_count < MAX_FREE) begin
            free_window[free_count] = llr_window;
            free_data[free_count] = llr_data;
          end
          free_count = free_count + 1;
        end
        default: begin
          fail("monitor in an unknown mode");
        end
      endcase
    end
  end

  // APB completer checks
  int apb_reset_edges = 0;
  int edges_since_apb_reset = 1000;
  bit apb_armed = 1'b0;

  always @(posedge pclk) begin : apb_monitor
    if (!presetn) begin
      apb_reset_edges = apb_reset_edges + 1;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_edges == 1) begin
      edges_since_apb_reset = 1;
    end else if (edges_since_apb_reset < 1000) begin
      edges_since_apb_reset = edges_since_apb_reset + 1;
    end
    if (apb_reset_edges >= 4) begin
      apb_armed = 1'b1;
    end

    // pready may lag presetn by up to three cycles
    if (apb_armed && $isunknown({apb_pready, apb_pslverr})) begin
      fail("apb_pready or apb_pslverr is unknown");
    end
    if (apb_reset_edges >= 4 && apb_pready !== 1'b0) begin
      fail("apb_pready high while presetn is asserted");
    end
    if (apb_armed && edges_since_apb_reset > 3 && apb_pready === 1'b1 && !(apb_psel && apb_penable)) begin
      fail("apb_pready high outside an access phase");
    end
    if (apb_armed && apb_pslverr === 1'b1 && apb_pready !== 1'b1) begin
      fail("apb_pslverr high without apb_pready");
    end
  end

  // APB requester
  semaphore apb_lock = new(1);

  // A transfer starts at the next pclk edge, or at once when the caller is
  // just past an edge. It is abandoned when presetn is seen low at an edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                              input bit start_now, output logic [31:0] read_data, output bit error,
                              output bit completed);
    int waited;
    read_data = '0;
    error = 1'b0;
    completed = 1'b0;
    if (!start_now) begin
      @(posedge pclk);
      #200ps;
    end

    // setup
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? write_data : 32'hDEAD_BEEF;
    @(posedge pclk);
    if (!presetn) begin
      #100ps;
      apb_psel = 1'b0;
      return;
    end

    // access
    #200ps;
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        #100ps;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown({apb_pslverr, apb_prdata}) && !write) begin
          fail($sformatf("unknown read data or pslverr from address %h", address));
        end
        read_data = apb_prdata;
        error = apb_pslverr;
        completed = 1'b1;
        break;
      end
      waited = waited + 1;
      if (waited > APB_TIMEOUT) begin
        fail($sformatf("no apb_pready within %0d pclk cycles (%s of address %h)",
                       APB_TIMEOUT, write ? "write" : "read", address));
        return;
      end
    end
    #200ps;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    bit completed;
    apb_lock.get(1);
    apb_transfer(1'b1, address, data, 1'b0, unused, error, completed);
    apb_lock.put(1);
    if (!completed) begin
      fail($sformatf("write of %h to %h abandoned", data, address));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit completed;
    apb_lock.get(1);
    apb_transfer(1'b0, address, 32'h0, 1'b0, data, error, completed);
    apb_lock.put(1);
    if (!completed) begin
      fail($sformatf("read of %h abandoned", address));
    end
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("write of %h to %h answered with pslverr", data, address));
    end
    shadow_write(address, data);
  endtask

  task automatic write_refused(input logic [11:0] address, input logic [31:0] data, input string why);
    bit error;
    apb_write(address, data, error);
    if (!error) begin
      fail($sformatf("write of %h to %h accepted %s", data, address, why));
    end
  endtask

  task automatic read_ok(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("read of %h answered with pslverr", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read_ok(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    read_ok(STATUS, status);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_status(status);
      if ((status & BUSY) == 0) begin
        return;
      end
    end
    fail("STATUS.BUSY stayed set");
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      read_status(status);
      if ((status & (BUSY | ACTIVE)) == 0) begin
        return;
      end
    end
    fail("STATUS.BUSY or STATUS.ACTIVE stayed set");
  endtask

  // register model
  logic [31:0] shadow [0:REGISTER_SLOTS - 1];

  function automatic int slot_of(input logic [11:0] address);
    int word;
    word = int'(address[11:2]);
    if (word >= 'h40 && word < 'h40 + TABLE_ENTRIES) begin
      return 7 + word - 'h40;
    end
    if (word < 7) begin
      return word;
    end
    return -1;
  endfunction

  function automatic logic [11:0] address_of(input int slot);
    if (slot >= 7) begin
      return TABLE_BASE + 12'(4 * (slot - 7));
    end
    return 12'(4 * slot);
  endfunction

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case (slot_of(address))
      0: return 32'h0000_0001;
      1: return 32'h0000_0F03;
      2: return 32'h0000_03FF;
      3: return 32'h0000_00FF;
      4: return 32'h0000_003F;
      5: return 32'h007F_7F7F;
      6: return 32'h0000_003F;
      -1: return 32'h0;
      default: return 32'h007F_FFFF;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [11:0] address);
    case (slot_of(address))
      2: return 32'd32;
      5: return 32'h0008_1008;
      0, 1, 3, 4, 6, -1: return 32'h0;
      default: return 32'h0000_0010;
    endcase
  endfunction

  function automatic bit is_accepted(input logic [11:0] address, input logic [31:0] data);
    logic [9:0] windows;
    windows = data[9:0];
    if (slot_of(address) < 0) begin
      return 1'b0;
    end
    if (slot_of(address) == 2) begin
      return windows >= 1 && windows <= 512;
    end
    return 1'b1;
  endfunction

  task automatic shadow_reset();
    for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
      shadow[slot] = reset_value(address_of(slot));
    end
  endtask

  task automatic shadow_write(input logic [11:0] address, input logic [31:0] data);
    int slot;
    slot = slot_of(address);
    if (slot >= 0 && slot != 1 && is_accepted(address, data)) begin
      shadow[slot] = data & register_mask(address);
    end
  endtask

  // Reads every register but STATUS and compares it with the model.
  task automatic check_registers(input string what);
    for (int slot = 0; slot < REGISTER_SLOTS; slot++) begin
      if (slot != 1) begin
        expect_read(address_of(slot), shadow[slot], what);
      end
    end
  endtask

  // streams
  task automatic streams_idle();
    smp_valid = 1'b0;
    smp_start = 1'b0;
    smp_data = '0;
    nbr_valid = 1'b0;
    nbr_start = 1'b0;
    nbr_data = '0;
  endtask

  // One pair on smp_* in the next core cycle, with no neighbor beat.
  task automatic drive_pair(input bit start, input logic [13:0] data);
    @(posedge clk);
    #100ps;
    smp_valid = 1'b1;
    smp_start = start;
    smp_data = data;
    nbr_valid = 1'b0;
    nbr_start = 1'b0;
    nbr_data = '0;
  endtask

  task automatic drive_pairs(input int count, input bit start_first);
    for (int pair = 0; pair < count; pair++) begin
      drive_pair(start_first && pair == 0, 14'($urandom));
    end
    @(posedge clk);
    #100ps;
    streams_idle();
  endtask

  // Start flags without their valid must be ignored.
  task automatic drive_lone_starts();
    @(posedge clk);
    #100ps;
    streams_idle();
    smp_start = 1'b1;
    nbr_start = 1'b1;
    smp_data = 14'h1555;
    nbr_data = 24'h555555;
    @(posedge clk);
    #100ps;
    streams_idle();
  endtask

  task automatic idle_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic core_reset(input int cycles);
    @(posedge clk);
    #100ps;
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #100ps;
    rst_n = 1'b1;
    idle_cycles(RESET_IDLE_CYCLES);
    shadow_reset();
  endtask

  // case files
  task automatic load_case(input string name);
    string base;
    base = {case_folder, "/", name};
    foreach (config_words[index]) config_words[index] = '1;
    foreach (line_words[index]) line_words[index] = '1;
    foreach (op_words[index]) op_words[index] = '1;
    foreach (expected_words[index]) expected_words[index] = '1;
    $readmemh({base, ".cfg.hex"}, config_words);
    $readmemh({base, ".stim.hex"}, line_words);
    $readmemh({base, ".ops.hex"}, op_words);
    $readmemh({base, ".exp.hex"}, expected_words);

    // An all-ones word is no valid entry, so it marks a missing or short file.
    if (config_words[0] == '1 || line_words[0] == '1 || op_words[0] == '1 || expected_words[0] == '1
        || expected_words[1] == '1) begin
      fail({"case files of ", name, " missing or empty"});
    end
    config_count = int'(config_words[0]);
    line_count = int'(line_words[0]);
    op_count = int'(op_words[0]);
    expected_count = int'(expected_words[0]);
    expected_flags = expected_words[1][3:0];
    if (config_count > MAX_CONFIG || line_count > MAX_LINES || op_count > MAX_OPS || expected_count > MAX_EXPECTED) begin
      fail({"case ", name, " is larger than the bench holds"});
    end
    if (expected_words[1] > 64'hF) begin
      fail({"case ", name, " has no 4-bit flag line"});
    end
    if (config_words[config_count] == '1 || config_words[config_count + 1] != '1
        || line_words[line_count] == '1 || line_words[line_count + 1] != '1
        || op_words[op_count] == '1 || op_words[op_count + 1] != '1
        || expected_words[expected_count + 1] == '1 || expected_words[expected_count + 2] != '1) begin
      fail({"a case file of ", name, " does not hold as many entries as its count"});
    end
    for (int pair = 0; pair < expected_count; pair++) begin
      if (int'(expected_words[2 + pair][42:28]) >= line_count || int'(expected_words[2 + pair][27:13]) >= line_count
          || expected_words[2 + pair][27:13] < expected_words[2 + pair][42:28]) begin
        fail($sformatf("expected pair %0d of %s names a line outside the stream", pair, name));
      end
    end
    $display("case %s: %0d configuration writes, %0d lines, %0d ops, %0d LLR pairs, flags %h",
             name, config_count, line_count, op_count, expected_count, expected_flags);
  endtask

  int next_op = 0;

  task automatic carry_out_op();
    logic [47:0] word;
    logic [11:0] address;
    logic [31:0] data;
    if (next_op >= op_count) begin
      fail("stream line asks for more ops than the case holds");
    end
    word = op_words[1 + next_op];
    next_op = next_op + 1;
    address = word[43:32];
    data = word[31:0];
    case (word[47:44])
      4'd0: begin
        if (address != CONTROL && address != STATUS) begin
          wait_not_busy();
        end
        write_ok(address, data);
      end
      4'd1: begin
        if (data < 1 || data > 1000) begin
          fail($sformatf("core reset op of %0d cycles", data));
        end
        apb_lock.get(1);
        core_reset(int'(data));
        apb_lock.put(1);
      end
      default: begin
        fail($sformatf("op of unknown kind %0d", word[47:44]));
      end
    endcase
  endtask

  // Drives line k so that dut samples it at edge line_cycle[k].
  task automatic play_lines();
    logic [43:0] word;
    next_op = 0;
    for (int line = 0; line < line_count; line++) begin
      word = line_words[1 + line];
      if (word[43:42] == 2'd1) begin
        @(posedge clk);
        #100ps;
        streams_idle();
        carry_out_op();
      end else if (word[43:42] != 2'd0) begin
        fail($sformatf("line %0d has op %0d", line, word[43:42]));
      end
      @(posedge clk);
      #100ps;
      smp_valid = word[41];
      smp_start = word[40];
      smp_data = word[39:26];
      nbr_valid = word[25];
      nbr_start = word[24];
      nbr_data = word[23:0];
      line_cycle[line] = core_cycle + 1;
    end
    @(posedge clk);
    #100ps;
    streams_idle();
    if (next_op != op_count) begin
      fail($sformatf("%0d of %0d ops carried out", next_op, op_count));
    end
  endtask

  task automatic start_case(input string name);
    logic [43:0] word;
    load_case(name);
    wait_idle();
    for (int index = 0; index < config_count; index++) begin
      word = config_words[1 + index];
      write_ok(word[43:32], word[31:0]);
    end
    write_ok(CONTROL, 32'h1);
    received = 0;
    mismatches = 0;
    monitor_mode = COMPARE;
  endtask

  // Waits for the expected pairs, then checks latency, silence and flags.
  task automatic finish_case(input string name, input bit figures);
    logic [63:0] word;
    logic [31:0] status;
    longint latency;
    longint worst;
    longint gap;
    int arrival;
    int reference;
    int waited;
    waited = 0;
    while (received < expected_count && waited < DRAIN_LIMIT) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (received < expected_count) begin
      fail($sformatf("%0d of %0d LLR pairs of %s received", received, expected_count, name));
    end
    idle_cycles(QUIET_CYCLES);
    monitor_mode = NONE_EXPECTED;
    if (mismatches > 0) begin
      fail($sformatf("%0d of %0d LLR pairs of %s mismatch", mismatches, expected_count, name));
    end

    // latency of every pair
    worst = 0;
    for (int pair = 0; pair < expected_count; pair++) begin
      word = expected_words[2 + pair];
      arrival = int'(word[42:28]);
      reference = int'(word[27:13]);
      latency = llr_cycle[pair] - line_cycle[arrival];
      gap = line_cycle[reference] - line_cycle[arrival] - longint'(word[12:0]);
      if (gap < 0) begin
        fail($sformatf("pair %0d: %0d pairs from line %0d to %0d in fewer cycles", pair, word[12:0], arrival, reference));
      end
      if (latency > longint'(LATENCY_BOUND) + gap || (gap == 0 && latency > longint'(LATENCY_CEILING))) begin
        fail($sformatf("pair %0d (line %0d, window %0d): latency %0d cycles, bound %0d", pair, arrival,
                       word[63:55], latency, longint'(LATENCY_BOUND) + gap));
      end
      if (latency > worst) begin
        worst = latency;
      end
    end

    read_status(status);
    if (status[11:8] !== expected_flags) begin
      fail($sformatf("STATUS %h after %s, flags expected %h", status, name, expected_flags));
    end
    $display("case %s: %0d LLR pairs match, latency at most %0d cycles, STATUS %h", name, expected_count, worst, status);
    if (figures && expected_count > 1) begin
      $display("FIGURE bits_per_cycle %0.4f",
               2.0 * expected_count / real'(llr_cycle[expected_count - 1] - llr_cycle[0] + 1));
      $display("FIGURE latency_cycles %0d", worst);
    end
  endtask

  task automatic run_case(input string name, input bit figures);
    start_case(name);
    play_lines();
    finish_case(name, figures);
  endtask

  // power-up
  task automatic power_up();
    streams_idle();
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (8) @(posedge pclk);
    #200ps;
    presetn = 1'b1;
    @(posedge clk);
    #100ps;
    rst_n = 1'b1;
    idle_cycles(RESET_IDLE_CYCLES);
    shadow_reset();
  endtask

  // config
  function automatic logic [31:0] pattern(input int index, input int pass);
    return 32'(index) * 32'h9E37_79B1 ^ 32'(pass) * 32'h7F4A_7C15;
  endfunction

  task automatic write_and_read_back();
    logic [31:0] value;
    logic [31:0] patterns [0:3];
    logic [31:0] windows [0:4];
    patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A};
    windows = '{32'd1, 32'd512, 32'd341, 32'd170, 32'd511};

    for (int slot = 0; slot < 7; slot++) begin
      if (slot == 1) begin
        continue;
      end
      if (slot == 2) begin
        foreach (windows[index]) begin
          write_ok(SECTOR_WINDOWS, windows[index]);
          expect_read(SECTOR_WINDOWS, windows[index], "SECTOR_WINDOWS read back");
        end
      end else begin
        foreach (patterns[index]) begin
          write_ok(address_of(slot), patterns[index]);
          expect_read(address_of(slot), patterns[index] & register_mask(address_of(slot)), "register read back");
        end
      end
    end
    write_ok(CONTROL, 32'h0);

    for (int pass = 0; pass < 2; pass++) begin
      for (int row = 0; row < TABLE_ENTRIES; row++) begin
        value = pass == 0 ? pattern(row, 1) : ~pattern(row, 1);
        write_ok(address_of(7 + row), value);
      end
      check_registers("table read back");
    end

    // byte offsets ignored
    write_ok(TABLE_BASE + 12'h00B, 32'h0012_3456);
    expect_read(TABLE_BASE + 12'h008, 32'h0012_3456, "TABLE[2] written at byte 3");
    expect_read(TABLE_BASE + 12'h00A, 32'h0012_3456, "TABLE[2] read at byte 2");
    write_ok(NBR_OFFSET + 12'h001, 32'h0000_00C3);
    expect_read(NBR_OFFSET, 32'h0000_00C3, "NBR_OFFSET written at byte 1");
  endtask

  task automatic unmapped_addresses();
    logic [11:0] addresses [0:9];
    logic [31:0] data;
    bit error;
    addresses = '{12'h01C, 12'h020, 12'h040, 12'h0FC, 12'h220, 12'h224, 12'h3FC, 12'h400, 12'h800, 12'hFFC};
    foreach (addresses[index]) begin
      write_refused(addresses[index], 32'hFFFF_FFFF, "at an unmapped address");
      apb_read(addresses[index], data, error);
      if (!error || data !== 32'h0) begin
        fail($sformatf("read of unmapped %h gave %h, pslverr %b", addresses[index], data, error));
      end
    end
    write_refused(SECTOR_WINDOWS, 32'd0, "as SECTOR_WINDOWS");
    write_refused(SECTOR_WINDOWS, 32'd513, "as SECTOR_WINDOWS");
    write_refused(SECTOR_WINDOWS, 32'd1023, "as SECTOR_WINDOWS");
    check_registers("after refused writes");
  endtask

  // A sector is held open while every configuration register is written.
  task automatic writes_during_sector();
    logic [31:0] status;
    write_ok(SECTOR_WINDOWS, 32'd2);
    write_ok(CONTROL, 32'h1);
    free_count = 0;
    monitor_mode = FREE;

    // sector A, partial window
    drive_lone_starts();
    drive_pairs(11, 1'b1);
    read_status(status);
    if ((status & (BUSY | NBR_ERROR | NBR_MISSING)) != (BUSY | NBR_ERROR | NBR_MISSING)) begin
      fail($sformatf("STATUS %h with a sector open that has no marker", status));
    end
    for (int slot = 2; slot < REGISTER_SLOTS; slot++) begin
      write_refused(address_of(slot), slot == 2 ? 32'd5 : ~shadow[slot] & register_mask(address_of(slot)), "while BUSY");
    end
    write_ok(CONTROL, 32'h1);
    check_registers("after writes while BUSY");

    // window 0 complete, early start, sector B complete, stray pair
    drive_pairs(20, 1'b0);
    drive_lone_starts();
    drive_pairs(53, 1'b0);
    drive_pairs(128, 1'b1);
    drive_pairs(1, 1'b0);
    for (int waited = 0; waited < DRAIN_LIMIT && free_count < 192; waited++) begin
      @(posedge clk);
    end
    idle_cycles(QUIET_CYCLES);
    monitor_mode = NONE_EXPECTED;
    if (free_count != 192) begin
      fail($sformatf("%0d LLR pairs from sectors of 1 and 2 windows, expected 192", free_count));
    end
    for (int pair = 0; pair < 192; pair++) begin
      if (free_window[pair] !== (pair < 128 ? 9'd0 : 9'd1)) begin
        fail($sformatf("pair %0d of the early-ended and full sectors has window %0d", pair, free_window[pair]));
      end
    end
    wait_idle();
    expect_read(STATUS, EARLY_START | STRAY_PAIR | NBR_MISSING | NBR_ERROR, "STATUS after early start and stray pair");
  endtask

  task automatic status_clear();
    expect_read(STATUS, 32'hF00, "STATUS with every flag set");
    write_ok(STATUS, 32'h100);
    expect_read(STATUS, 32'hE00, "STATUS after clearing EARLY_START");
    write_ok(STATUS, 32'h000);
    expect_read(STATUS, 32'hE00, "STATUS after writing 0");
    write_ok(STATUS, 32'hFFFF_F0FF);
    expect_read(STATUS, 32'hE00, "STATUS after writing 1 outside the flags");
    write_ok(STATUS, 32'h200);
    expect_read(STATUS, 32'hC00, "STATUS after clearing STRAY_PAIR");
    write_ok(STATUS, 32'h400);
    expect_read(STATUS, 32'h800, "STATUS after clearing NBR_MISSING");
    write_ok(STATUS, 32'hFFFF_FFFF);
    expect_read(STATUS, 32'h000, "STATUS after clearing all");
  endtask

  task automatic pairs_without_run();
    write_ok(CONTROL, 32'h0);
    drive_pairs(70, 1'b1);
    drive_pairs(70, 1'b0);
    idle_cycles(QUIET_CYCLES);
    expect_read(STATUS, 32'h0, "STATUS after pairs with RUN cleared");
  endtask

  // A configuration write raced against a sector's first pair
  logic [13:0] race_samples [0:127];

  task automatic drive_race_sector(input int count);
    for (int pair = 0; pair < count; pair++) begin
      drive_pair(pair == 0, race_samples[pair]);
    end
    @(posedge clk);
    #100ps;
    streams_idle();
  endtask

  task automatic race_write(input logic [11:0] address, input logic [31:0] value, input int offset, input int pairs,
                            output bit error);
    logic [31:0] unused;
    bit completed;
    free_count = 0;
    monitor_mode = FREE;
    apb_lock.get(1);
    fork
      apb_transfer(1'b1, address, value, 1'b0, unused, error, completed);
      begin
        wait (apb_psel === 1'b1);
        repeat (offset) @(posedge clk);
        drive_race_sector(pairs);
      end
    join
    apb_lock.put(1);
    if (!completed) begin
      fail("write abandoned without an APB reset");
    end
  endtask

  task automatic collect_free(input int count, input string what);
    for (int waited = 0; waited < DRAIN_LIMIT && free_count < count; waited++) begin
      @(posedge clk);
    end
    idle_cycles(QUIET_CYCLES);
    monitor_mode = NONE_EXPECTED;
    if (free_count != count) begin
      fail($sformatf("%s: %0d LLR pairs, expected %0d", what, free_count, count));
    end
  endtask

  // A sector that opens after the write has 2 windows, one that opens before it
  // has 1 window followed by 64 stray pairs.
  task automatic sector_windows_race();
    int duration;
    realtime span;
    int accepted;
    int refused;
    bit error;
    logic [31:0] status;
    measure_write(duration, span);
    accepted = 0;
    refused = 0;
    write_ok(CONTROL, 32'h1);
    for (int offset = 0; offset <= duration + 4; offset++) begin
      write_ok(SECTOR_WINDOWS, 32'd1);
      race_write(SECTOR_WINDOWS, 32'd2, offset, 128, error);
      collect_free(error ? 64 : 128, $sformatf("SECTOR_WINDOWS written %0d cycles before a first pair", offset));
      for (int pair = 0; pair < free_count; pair++) begin
        if (free_window[pair] !== (pair < 64 ? 9'd0 : 9'd1)) begin
          fail($sformatf("pair %0d has window %0d after a raced SECTOR_WINDOWS write", pair, free_window[pair]));
        end
      end
      wait_idle();
      expect_read(SECTOR_WINDOWS, error ? 32'd1 : 32'd2, "SECTOR_WINDOWS after a write raced with a first pair");
      read_status(status);
      if (((status & STRAY_PAIR) != 0) != error) begin
        fail($sformatf("STATUS %h after a %s SECTOR_WINDOWS write", status, error ? "refused" : "accepted"));
      end
      write_ok(STATUS, 32'hFFFF_FFFF);
      if (error) begin
        refused = refused + 1;
      end else begin
        accepted = accepted + 1;
      end
    end
    if (accepted == 0 || refused == 0) begin
      fail($sformatf("SECTOR_WINDOWS race: %0d accepted, %0d refused, so the first pair was never met", accepted, refused));
    end
    write_ok(SECTOR_WINDOWS, 32'd32);
    $display("SECTOR_WINDOWS write against a first pair: %0d offsets, %0d accepted, %0d refused", duration + 5, accepted, refused);
  endtask

  // The sector must decode wholly with the old target or wholly with the new.
  task automatic target_race();
    logic [31:0] targets [0:1];
    logic [11:0] reference [0:1][0:63];
    int duration;
    realtime span;
    int accepted;
    int refused;
    int differ;
    bit error;
    targets = '{32'h0008_1008, 32'h0005_7414};
    write_ok(CONTROL, 32'h1);
    write_ok(SECTOR_WINDOWS, 32'd1);
    for (int index = 0; index < 2; index++) begin
      write_ok(TARGET, targets[index]);
      free_count = 0;
      monitor_mode = FREE;
      drive_race_sector(64);
      collect_free(64, "reference sector");
      for (int pair = 0; pair < 64; pair++) begin
        reference[index][pair] = free_data[pair];
      end
      wait_idle();
    end
    differ = 0;
    for (int pair = 0; pair < 64; pair++) begin
      if (reference[0][pair] != reference[1][pair]) begin
        differ = differ + 1;
      end
    end
    if (differ < 8) begin
      fail($sformatf("the two targets give %0d different LLR pairs, too few to tell them apart", differ));
    end

    measure_write(duration, span);
    accepted = 0;
    refused = 0;
    for (int offset = 0; offset <= duration + 4; offset++) begin
      write_ok(TARGET, targets[0]);
      race_write(TARGET, targets[1], offset, 64, error);
      collect_free(64, $sformatf("TARGET written %0d cycles before a first pair", offset));
      for (int pair = 0; pair < 64; pair++) begin
        if (free_data[pair] !== reference[error ? 0 : 1][pair]) begin
          fail($sformatf("%s TARGET write %0d cycles before a first pair: pair %0d is %h, expected %h",
                         error ? "refused" : "accepted", offset, pair, free_data[pair], reference[error ? 0 : 1][pair]));
        end
      end
      wait_idle();
      expect_read(TARGET, targets[error ? 0 : 1], "TARGET after a write raced with a first pair");
      if (error) begin
        refused = refused + 1;
      end else begin
        accepted = accepted + 1;
      end
    end
    if (accepted == 0 || refused == 0) begin
      fail($sformatf("TARGET race: %0d accepted, %0d refused, so the first pair was never met", accepted, refused));
    end
    write_ok(STATUS, 32'hFFFF_FFFF);
    $display("TARGET write against a first pair: %0d offsets, %0d accepted, %0d refused, %0d of 64 pairs tell the targets apart",
             duration + 5, accepted, refused, differ);
  endtask

  task automatic test_config();
    check_registers("defaults after power-up");
    expect_read(STATUS, 32'h0, "STATUS after power-up");
    write_and_read_back();
    unmapped_addresses();
    core_reset(8);
    check_registers("defaults after a core reset");
    expect_read(STATUS, 32'h0, "STATUS after a core reset");
    writes_during_sector();
    status_clear();
    pairs_without_run();
    foreach (race_samples[pair]) begin
      race_samples[pair] = 14'($urandom);
    end
    sector_windows_race();
    target_race();
    core_reset(8);
    run_case("config_stream", 1'b0);
  endtask

  // core_reset
  logic [11:0] sweep_addresses [0:3] = '{SECTOR_WINDOWS, TARGET, 12'h104, 12'h21C};

  function automatic logic [31:0] sweep_value(input logic [11:0] address, input int iteration);
    logic [31:0] value;
    value = pattern(iteration, 3) & register_mask(address);
    if (address == SECTOR_WINDOWS) begin
      value = 32'd1 + 32'(iteration % 500);
    end
    if (value == reset_value(address)) begin
      value = value ^ 32'h1;
    end
    return value;
  endfunction

  // Clock edges from the setup phase to apb_pready of an undisturbed write.
  task automatic measure_write(output int core_cycles, output realtime span);
    logic [31:0] unused;
    bit error;
    bit completed;
    longint first;
    realtime start;
    apb_lock.get(1);
    fork
      apb_transfer(1'b1, TARGET, 32'h0008_1008, 1'b0, unused, error, completed);
      begin
        wait (apb_psel === 1'b1);
        first = core_cycle;
        start = $realtime;
      end
    join
    apb_lock.put(1);
    core_cycles = int'(core_cycle - first);
    span = $realtime - start;
    if (error || !completed) begin
      fail("undisturbed write refused");
    end
  endtask

  // Reads after the core's reset, retried while the core still refuses.
  task automatic read_after_core_reset(input logic [11:0] address, output logic [31:0] data);
    bit error;
    for (int attempt = 0; attempt < 16; attempt++) begin
      apb_read(address, data, error);
      if (!error) begin
        return;
      end
    end
    fail($sformatf("reads of %h refused long after a core reset", address));
  endtask

  task automatic core_reset_during_writes();
    int duration;
    realtime span;
    int iteration;
    int refused;
    int missed;
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit completed;
    measure_write(duration, span);
    iteration = 0;
    refused = 0;
    missed = 0;
    for (int width = 1; width <= 8; width++) begin
      for (int offset = 0; offset <= duration + 2; offset++) begin
        address = sweep_addresses[iteration % 4];
        value = sweep_value(address, iteration);
        apb_lock.get(1);
        fork
          apb_transfer(1'b1, address, value, 1'b0, unused, error, completed);
          begin
            wait (apb_psel === 1'b1);
            if (offset > 0) begin
              repeat (offset) @(posedge clk);
              #100ps;
            end
            rst_n = 1'b0;
            repeat (width) @(posedge clk);
            #100ps;
            rst_n = 1'b1;
          end
        join
        apb_lock.put(1);
        if (!completed) begin
          fail("write abandoned without an APB reset");
        end
        if (error) begin
          refused = refused + 1;
        end

        // The reset clears whatever the write did, and a request from before
        // the reset is never carried out, so either answer leaves the reset
        // value. A one-cycle pulse is below the minimum and may be missed.
        idle_cycles(24);
        read_after_core_reset(address, data);
        if (width == 1 && !error && data === value) begin
          missed = missed + 1;
          shadow_write(address, value);
        end else if (data !== reset_value(address)) begin
          fail($sformatf("%0d-cycle core reset %0d cycles into a write of %h to %h (pslverr %b): read %h, reset value %h",
                         width, offset, value, address, error, data, reset_value(address)));
        end else begin
          shadow_reset();
        end
        iteration = iteration + 1;
      end
      check_registers($sformatf("after %0d-cycle core resets during writes", width));
    end
    $display("core reset during writes: %0d resets over %0d cycles of a write, %0d writes refused, %0d one-cycle pulses missed",
             iteration, duration, refused, missed);
  endtask

  // A read of NBR_OFFSET whose setup phase starts one pclk cycle after a
  // reference time, with rst_n falling offset_ps after that time (not at all
  // for a negative offset). Returns the times of the answering pclk edge and
  // of the fall, both from the reference.
  task automatic read_across_core_reset(input int offset_ps, output logic [31:0] data, output bit error,
                                        output realtime answered, output realtime asserted);
    realtime start;
    bit completed;
    answered = 0;
    asserted = 0;
    apb_lock.get(1);
    @(posedge pclk);
    #200ps;
    start = $realtime;
    fork
      begin
        apb_transfer(1'b0, NBR_OFFSET, 32'h0, 1'b0, data, error, completed);
        answered = $realtime - 200ps - start;
      end
      begin
        if (offset_ps >= 0) begin
          #(offset_ps * 1ps);
          rst_n = 1'b0;
          asserted = $realtime - start;
          repeat (3) @(posedge clk);
          #100ps;
          rst_n = 1'b1;
        end
      end
    join
    apb_lock.put(1);
    if (!completed) begin
      fail("read abandoned without an APB reset");
    end
  endtask

  // rst_n falls at quarter-cycle steps from a pclk cycle before the read's
  // setup phase to past its apb_pready. The misses are counted and the run
  // fails after the sweep, so that one run shows every offset that fails.
  task automatic core_reset_during_reads();
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    realtime answered;
    realtime asserted;
    int span_ps;
    int step_ps;
    int resets;
    int refused;
    int after_fall;
    int before_fall;
    int misses;

    // undisturbed read
    write_ok(NBR_OFFSET, 32'h0000_005A);
    read_across_core_reset(-1, data, error, answered, asserted);
    if (error || data !== 32'h0000_005A) begin
      fail($sformatf("undisturbed read of NBR_OFFSET gave %h, pslverr %b", data, error));
    end
    span_ps = int'(answered / 1ps);
    step_ps = core_period_ps / 4;

    resets = 0;
    refused = 0;
    after_fall = 0;
    before_fall = 0;
    misses = 0;
    for (int offset_ps = 0; offset_ps <= span_ps + 8000; offset_ps += step_ps) begin
      value = 32'(1 + (resets * 37) % 255);
      write_ok(NBR_OFFSET, value);
      read_across_core_reset(offset_ps, data, error, answered, asserted);
      resets = resets + 1;

      // refused, or the value from before the reset
      if (error) begin
        refused = refused + 1;
      end else if (data !== value) begin
        misses = misses + 1;
        $display("rst_n %0d ps after the reference, answer at %0d ps: read of NBR_OFFSET gave %h without pslverr, written %h",
                 offset_ps, int'(answered / 1ps), data, value);
      end else if (answered >= asserted) begin
        after_fall = after_fall + 1;
      end else begin
        before_fall = before_fall + 1;
      end

      idle_cycles(24);
      read_after_core_reset(NBR_OFFSET, data);
      shadow_reset();
      if (data !== reset_value(NBR_OFFSET)) begin
        fail($sformatf("NBR_OFFSET reads %h after a core reset %0d ps into a read", data, offset_ps));
      end
    end
    check_registers("after core resets during reads");
    $display("core reset during reads: %0d resets at %0d ps steps over %0d ps, %0d refused, %0d answered after rst_n fell, %0d before, %0d wrong",
             resets, step_ps, span_ps + 8000, refused, after_fall, before_fall, misses);
    if (misses > 0) begin
      fail($sformatf("%0d of %0d reads met by a core reset completed without pslverr and with other data than written",
                     misses, resets));
    end
    if (refused == 0 || before_fall == 0) begin
      fail("the sweep of core resets did not reach from before the read to after it");
    end
  endtask

  // First accesses after rst_n rises, at shifting pclk phases.
  task automatic access_after_core_reset();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    bit error;
    bit read_error;
    longint released;
    longint started;
    int refused;
    refused = 0;
    for (int phase = 0; phase < 12; phase++) begin
      address = sweep_addresses[phase % 4];
      value = sweep_value(address, 1000 + phase);
      @(posedge clk);
      #100ps;
      rst_n = 1'b0;
      repeat (2 + phase) @(posedge clk);
      #100ps;
      rst_n = 1'b1;
      released = core_cycle;
      forever begin
        started = core_cycle;
        apb_write(address, value, error);
        if (!error) begin
          break;
        end
        refused = refused + 1;
        if (started - released > longint'(CORE_READY_CYCLES)) begin
          fail($sformatf("write started %0d core cycles after rst_n rose refused", started - released));
        end
        apb_read(address, data, read_error);
        if (!read_error && data !== reset_value(address)) begin
          fail($sformatf("refused write after a core reset changed %h to %h", address, data));
        end
      end
      expect_read(address, value, "first write after a core reset");
      write_ok(address, reset_value(address));
    end
    shadow_reset();
    check_registers("after first accesses");
    $display("access after core reset: 12 resets, %0d writes refused while the core was in reset", refused);
  endtask

  // Traffic of its own, then rst_n in the middle of the LLR output.
  task automatic core_reset_in_traffic();
    write_ok(SECTOR_WINDOWS, 32'd4);
    write_ok(CONTROL, 32'h1);
    free_count = 0;
    monitor_mode = FREE;
    fork
      drive_pairs(256 * 3, 1'b1);
      begin
        for (int waited = 0; waited < DRAIN_LIMIT && free_count < 40; waited++) begin
          @(posedge clk);
        end
        if (free_count < 40) begin
          fail("no LLR output before the reset in traffic");
        end
        #100ps;
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #100ps;
        monitor_mode = NONE_EXPECTED;
        repeat (5) @(posedge clk);
        #100ps;
        rst_n = 1'b1;
      end
    join
    idle_cycles(QUIET_CYCLES);
    shadow_reset();
    expect_read(STATUS, 32'h0, "STATUS after a core reset in traffic");
    check_registers("defaults after a core reset in traffic");
    $display("core reset in traffic: %0d LLR pairs before, none after", free_count);
  endtask

  task automatic test_core_reset();
    core_reset_during_writes();
    core_reset_during_reads();
    access_after_core_reset();
    core_reset_in_traffic();
    core_reset(8);
    run_case("after_reset", 1'b0);
  endtask

  // apb_reset
  // A write with presetn pulsed some time into it, then a read whose setup
  // phase is in the first pclk cycle after presetn rises. Returns the answer.
  task automatic write_across_apb_reset(input logic [11:0] address, input logic [31:0] value, input int offset_ps,
                                        input int width, output bit completed, output bit error,
                                        output logic [31:0] data);
    logic [31:0] unused;
    bit read_error;
    bit read_completed;
    fork
      apb_transfer(1'b1, address, value, 1'b0, unused, error, completed);
      begin
        wait (apb_psel === 1'b1);
        #(offset_ps * 1ps);
        presetn = 1'b0;
        repeat (width) @(posedge pclk);
        #200ps;
        presetn = 1'b1;
      end
    join
    apb_transfer(1'b0, address, 32'h0, 1'b1, data, read_error, read_completed);
    if (!read_completed || read_error) begin
      fail($sformatf("first read of %h after an APB reset refused", address));
    end
  endtask

  task automatic apb_reset_during_writes();
    int duration;
    realtime span;
    int iteration;
    int outcome [0:2];
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] data;
    bit completed;
    bit error;
    measure_write(duration, span);
    iteration = 0;
    outcome = '{0, 0, 0};
    for (int width = 2; width <= 4; width++) begin
      for (int offset_ps = 0; offset_ps <= int'(span / 1ps) + 4000; offset_ps += 1000) begin
        address = sweep_addresses[iteration % 4];
        old_value = shadow[slot_of(address)];
        value = sweep_value(address, iteration);
        if (value == old_value) begin
          value = sweep_value(address, iteration + 7);
        end
        apb_lock.get(1);
        write_across_apb_reset(address, value, offset_ps, width, completed, error, data);
        apb_lock.put(1);
        if (completed && error) begin
          fail($sformatf("write of %h to %h refused with the core idle", value, address));
        end
        if (completed && data !== value) begin
          fail($sformatf("completed write of %h to %h read back as %h", value, address, data));
        end
        if (data !== old_value && data !== value) begin
          fail($sformatf("APB reset %0d ps into a write of %h to %h: read %h, old value %h",
                         offset_ps, value, address, data, old_value));
        end
        if (completed) begin
          outcome[0] = outcome[0] + 1;
        end else if (data === value) begin
          outcome[1] = outcome[1] + 1;
        end else begin
          outcome[2] = outcome[2] + 1;
        end
        shadow_write(address, data);
        iteration = iteration + 1;
      end
    end
    check_registers("after APB resets during writes");
    $display("APB reset during writes: %0d resets, %0d after completion, %0d abandoned with the new value, %0d with the old",
             iteration, outcome[0], outcome[1], outcome[2]);
  endtask

  // While the stream plays, registers are rewritten with the values they hold
  // and presetn is pulsed into each write, so nothing the core uses may change.
  bit stream_done = 1'b0;

  task automatic apb_resets_in_traffic(output int resets);
    logic [11:0] addresses [0:5];
    logic [11:0] address;
    logic [31:0] data;
    bit completed;
    bit error;
    addresses = '{CONTROL, TARGET, NBR_THRESHOLD, 12'h100, 12'h18C, SECTOR_WINDOWS};
    resets = 0;
    while (!stream_done) begin
      address = addresses[resets % 6];
      apb_lock.get(1);
      write_across_apb_reset(address, shadow[slot_of(address)], (resets * 1700) % 26000, 2 + resets % 3,
                             completed, error, data);
      apb_lock.put(1);
      if (data !== shadow[slot_of(address)]) begin
        fail($sformatf("APB reset in traffic: %h read %h, holds %h", address, data, shadow[slot_of(address)]));
      end
      resets = resets + 1;
      idle_cycles(8 + resets % 13);
    end
  endtask

  // Both resets together: the core's outcome applies to the register.
  task automatic both_resets_during_writes();
    logic [11:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] unused;
    bit error;
    bit completed;
    for (int offset = 0; offset < 24; offset += 3) begin
      address = sweep_addresses[offset % 4];
      value = sweep_value(address, 2000 + offset);
      apb_lock.get(1);
      fork
        apb_transfer(1'b1, address, value, 1'b0, unused, error, completed);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset) @(posedge clk);
          #100ps;
          rst_n = 1'b0;
          presetn = 1'b0;
          repeat (2) @(posedge pclk);
          #200ps;
          presetn = 1'b1;
          @(posedge clk);
          #100ps;
          rst_n = 1'b1;
        end
      join
      apb_lock.put(1);
      idle_cycles(24);
      read_after_core_reset(address, data);
      if (data !== reset_value(address)) begin
        fail($sformatf("both resets %0d cycles into a write of %h to %h: read %h, reset value %h",
                       offset, value, address, data, reset_value(address)));
      end
    end
    shadow_reset();
    check_registers("after both resets during writes");
    $display("both resets during writes: 8 resets, every register at its reset value");
  endtask

  task automatic test_apb_reset();
    int resets;
    apb_reset_during_writes();
    both_resets_during_writes();
    core_reset(8);
    start_case("apb_traffic");
    stream_done = 1'b0;
    fork
      begin
        play_lines();
        stream_done = 1'b1;
      end
      apb_resets_in_traffic(resets);
    join
    finish_case("apb_traffic", 1'b0);
    $display("APB reset in traffic: %0d resets during the stream", resets);
  endtask

  // watchdog
  initial begin : watchdog
    #300us;
    fail("watchdog: the run did not finish within 300 us");
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    if ($value$plusargs("cases=%s", case_folder)) begin
      $display("note: case files from %s", case_folder);
    end
    power_up();
    case (test_name)
      "workload": run_case("workload", 1'b1);
      "gaps", "sectors", "neighbor", "reset_neighbor", "extreme", "run": run_case(test_name, 1'b0);
      "config": test_config();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      default: fail({"unknown test '", test_name, "'"});
    endcase
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
