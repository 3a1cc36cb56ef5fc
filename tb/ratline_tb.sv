// Ratline-MIMO top-level testbench

`timescale 1ns/1ps

module ratline_tb;

  // Case file limits
  localparam int STIM_MAX = 65536;
  localparam int WORD_MAX = 65536;

  // Reset lengths and release bounds of the interface specification
  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTRL_RESET_CYCLES = 8;
  localparam int STREAM_RELEASE_CYCLES = 5;
  localparam int CTRL_RELEASE_CYCLES = 4;

  // Release bounds count the cycle in which the pin rises as cycle 0. The core
  // reset reaches the AXI4-Lite port through one more clk_ctrl flop, so its
  // bound there is taken as one clk_ctrl cycle more than the control bound.
  localparam int CORE_AXIL_RELEASE_CYCLES = CTRL_RELEASE_CYCLES + 1;

  // Cycles from a reset pin falling until its ports must be quiet: three
  // synchroniser flops, the top and partition registers, two spare stages and
  // the port register (core), or the synchroniser and the port register (control)
  localparam int CORE_QUIET_CYCLES = 8;
  localparam int CORE_AXIL_QUIET_CYCLES = 12;
  localparam int CTRL_QUIET_CYCLES = 5;

  // Cycles after a core reset in which no LLR word may leave
  localparam int AFTER_RESET_SILENT_CYCLES = 40;

  // Register writes behind a first column must be answered within this many
  // cycles of its handshake. Behind a full input buffer the column waits about
  // 26 cycles, one beat every 8, so a later answer may come after it has left.
  localparam int LATE_WRITE_CYCLES = 24;

  // Offsets of the core reset against back-to-back counter reads
  localparam int RESET_READ_OFFSETS = 16;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONFIG = 12'h004;
  localparam logic [11:0] ADDR_LLR_SCALE = 12'h008;
  localparam logic [11:0] ADDR_TONES = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_PPDUS = 12'h014;
  localparam logic [11:0] ADDR_WORDS = 12'h018;
  localparam logic [11:0] ADDR_ERRORS = 12'h01C;

  localparam logic [31:0] RESET_ID = 32'h524D_0100;
  localparam logic [31:0] RESET_CONFIG = 32'h0000_03FF;
  localparam logic [31:0] RESET_LLR_SCALE = 32'h0000_0100;
  localparam logic [31:0] RESET_TONES = 32'h0000_00F8;

  localparam logic [31:0] MASK_CONFIG = 32'h0000_03FF;
  localparam logic [31:0] MASK_LLR_SCALE = 32'h0000_0FFF;
  localparam logic [31:0] MASK_TONES = 32'h0000_00FF;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;

  // Output monitor modes
  localparam int MONITOR_FREE = 0;
  localparam int MONITOR_CHECK = 1;

  // Input stage states
  localparam int INPUT_WAIT = 0;
  localparam int INPUT_PREAMBLE = 1;
  localparam int INPUT_DATA = 2;

  // Ports
  logic clk;
  logic clk_ctrl;
  logic rst_n;
  logic rst_ctrl_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  logic [127:0] s_axis_tdata;
  logic [1:0] s_axis_tuser;
  logic s_axis_tlast;
  logic s_axis_tvalid;
  logic s_axis_tready;

  logic [191:0] m_axis_tdata;
  logic m_axis_tuser;
  logic m_axis_tlast;
  logic m_axis_tvalid;
  logic m_axis_tready;

  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  ratline dut (
    .clk(clk),
    .clk_ctrl(clk_ctrl),
    .rst_n(rst_n),
    .rst_ctrl_n(rst_ctrl_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready)
  );

  // Run settings
  string test_name;
  string cases_dir;
  int seed;
  int gap_percent;
  int drop_percent;
  int stall_cycles = 0;
  int watchdog_cycles = 20000;
  int max_cycles = 3000000;

  // Clock timing
  real period_ns;
  real high_ns;
  real low_ns;
  real quarter_ns;
  int cycle = 0;
  int ctrl_cycle = 0;

  // Outcome
  int error_count;
  int check_count;

  // Case data
  logic [135:0] stimulus [0:STIM_MAX-1];
  logic [195:0] expected [0:WORD_MAX-1];
  logic [31:0] meta [0:7];
  int stimulus_lines;
  int expected_lines;
  int case_k;
  int case_ppdus;
  string case_name;

  // Output monitor
  int monitor_mode;
  int out_index;
  int out_expected;
  int word_cycle [0:WORD_MAX-1];
  int words_total;
  bit held_valid;
  logic [193:0] held_word;
  int stall_at_word;
  int stall_left;
  bit stall_done;
  bit saw_input_stall;
  int silent_until;

  // Output handshake history for counter reads
  int word_edge_history [0:WORD_MAX-1];
  int word_history_count;

  // Input monitor and input stage rules
  int beats_seen;
  int beat_edge_history [0:15];
  int first_column_edge;
  int last_progress_cycle = 0;
  bit model_exact;
  int model_state;
  int model_tones;
  int model_columns;
  int model_tone;
  int model_ppdus;
  int model_errors;
  int model_words;

  // Register shadow
  logic [31:0] shadow_config;
  logic [31:0] shadow_llr_scale;
  logic [31:0] shadow_tones;

  // Reset state, in clk cycles
  bit core_low;
  bit ctrl_low;
  int core_fall_cycle;
  int ctrl_fall_cycle;
  int core_rise_cycle;
  int ctrl_rise_cycle;
  int core_rise_ctrl_cycle;
  int ctrl_rise_ctrl_cycle;
  int core_epoch;
  int ctrl_epoch;
  bit judging = 1'b0;

  // Input port after a core reset: s_axis_tready seen high, beats taken
  bit in_port_open;
  int beats_since_core_reset;

  // AXI4-Lite monitor
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  bit b_held;
  bit r_held;
  logic [1:0] b_held_resp;
  logic [33:0] r_held_beat;
  int last_aw_edge;
  int last_w_edge;
  int last_ar_ctrl_edge;
  int last_aw_ctrl_edge;
  int last_b_edge;

  // Words whose mismatch message carries a note
  int note_first_word = -1;
  int note_last_word = -1;
  string note_text = "";

  // Channel locks
  bit write_busy;
  bit read_busy;
  bit expect_busy;

  // Stream driver state
  int stimulus_position;
  int random_stop_cycle;
  bit random_tready_low;

  // ------------------------------------------------------------------
  // Reporting

  task automatic fail(input string text);
    error_count++;
    $display("ERROR: cycle %0d: %s", cycle, text);
    if (error_count == 10) begin
      $display("too many errors, stopping");
      stopping = 1'b1;
    end
  endtask

  // Stop at the next edge, so that the verdict is the last line printed
  bit stopping = 1'b0;
  bit finished = 1'b0;

  task automatic fatal(input string text);
    fail(text);
    stopping = 1'b1;
    forever
      @(posedge clk);
  endtask

  always @(posedge clk)
    if (stopping)
      finish_bench();

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("checks %0d, errors %0d, cycles %0d", check_count, error_count, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  function automatic string hex_word(input logic [193:0] word);
    return $sformatf("tuser %0b tlast %0b tdata %h", word[193], word[192], word[191:0]);
  endfunction

  // ------------------------------------------------------------------
  // Clocks

  // Clock generation; clk_ctrl toggles on every clk rising edge
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.925;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    clk = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #(low_ns);
      clk_ctrl = ~clk_ctrl;
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge clk_ctrl)
    ctrl_cycle <= ctrl_cycle + 1;

  // Wait for the next drive point, a quarter period after a clk rising edge
  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count)
      tick();
  endtask

  // Wait for the next drive point after a clk_ctrl rising edge
  task automatic ctrl_tick();
    @(posedge clk_ctrl);
    #(quarter_ns);
  endtask

  // Wait from a clk_ctrl drive point to the sample point before the next clk_ctrl edge
  task automatic ctrl_sample();
    @(negedge clk_ctrl);
    @(negedge clk);
  endtask

  // ------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name);
    string path;
    path = {cases_dir, "/", name};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({path, "/meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || meta[0] == 0 || ^meta[0] === 1'bx) begin
      fatal($sformatf("case %s: no readable meta.hex in %s", name, path));
    end
    stimulus_lines = meta[0];
    expected_lines = meta[1];
    case_k = meta[2];
    case_ppdus = meta[3];
    if (stimulus_lines > STIM_MAX || expected_lines > WORD_MAX) begin
      fatal($sformatf("case %s: %0d stimulus or %0d expected lines exceed the bench's arrays", name, stimulus_lines, expected_lines));
    end
    $readmemh({path, "/stimulus.hex"}, stimulus, 0, stimulus_lines - 1);
    if (expected_lines > 0)
      $readmemh({path, "/expected.hex"}, expected, 0, expected_lines - 1);
    case_name = name;
    $display("case %s: %0d stimulus lines, %0d LLR words, %0d PPDUs, K %0d", name, stimulus_lines, expected_lines, case_ppdus, case_k);
  endtask

  // Split a comma-separated list
  function automatic void split_list(input string text, ref string items[$]);
    int start;
    items.delete();
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == ",") begin
        if (i > start)
          items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // Register shadow

  function automatic logic [31:0] register_mask(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_CONFIG: return MASK_CONFIG;
      ADDR_LLR_SCALE: return MASK_LLR_SCALE;
      ADDR_TONES: return MASK_TONES;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit register_mapped(input logic [11:0] address);
    return address[11:2] <= 10'd7;
  endfunction

  function automatic logic [31:0] apply_strobe(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] byte_mask;
    byte_mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return ((old_value & ~byte_mask) | (data & byte_mask)) & mask;
  endfunction

  function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe);
    case ({address[11:2], 2'b00})
      ADDR_CONFIG: shadow_config = apply_strobe(shadow_config, data, strobe, MASK_CONFIG);
      ADDR_LLR_SCALE: shadow_llr_scale = apply_strobe(shadow_llr_scale, data, strobe, MASK_LLR_SCALE);
      ADDR_TONES: shadow_tones = apply_strobe(shadow_tones, data, strobe, MASK_TONES);
      default: ;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow_config = RESET_CONFIG;
    shadow_llr_scale = RESET_LLR_SCALE;
    shadow_tones = RESET_TONES;
  endfunction

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    case ({address[11:2], 2'b00})
      ADDR_ID: return RESET_ID;
      ADDR_CONFIG: return shadow_config;
      ADDR_LLR_SCALE: return shadow_llr_scale;
      ADDR_TONES: return shadow_tones;
      default: return 32'h0;
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Input stage rules, for the expected counters

  function automatic void model_clear();
    model_state = INPUT_WAIT;
    model_tones = 0;
    model_columns = 0;
    model_tone = 0;
    model_ppdus = 0;
    model_errors = 0;
    model_words = 0;
  endfunction

  function automatic void model_close();
    if (model_state == INPUT_DATA && model_tone != 0) begin
      model_errors += model_tones - model_tone;
      model_words += model_tones - model_tone;
    end
    model_tone = 0;
  endfunction

  function automatic void model_start();
    model_ppdus++;
    model_tones = 4 * (int'(shadow_tones[7:0]) + 1);
    model_columns = 1;
    model_state = INPUT_PREAMBLE;
  endfunction

  function automatic void model_beat(input logic [1:0] user, input logic last);
    case (model_state)
      INPUT_WAIT: begin
        if (user == 2'b11)
          model_start();
        else
          model_errors++;
      end
      INPUT_PREAMBLE: begin
        if (user == 2'b11)
          model_start();
        else if (user == 2'b01) begin
          model_columns++;
          if (model_columns == 4 * model_tones) begin
            model_state = INPUT_DATA;
            model_tone = 0;
          end
        end
        else
          model_errors++;
      end
      default: begin
        if (user == 2'b11) begin
          model_close();
          model_start();
        end
        else if (user == 2'b00) begin
          model_words++;
          model_tone++;
          if (model_tone == model_tones)
            model_tone = 0;
          if (last) begin
            model_close();
            model_state = INPUT_WAIT;
          end
        end
        else
          model_errors++;
      end
    endcase
  endfunction

  // ------------------------------------------------------------------
  // Monitors, all sampled half a clk period before the edge that acts

  function automatic bit core_quiet(input int quiet_cycles);
    return core_low && cycle >= core_fall_cycle + quiet_cycles;
  endfunction

  function automatic bit ctrl_quiet();
    return ctrl_low && cycle >= ctrl_fall_cycle + 2 * CTRL_QUIET_CYCLES;
  endfunction

  // Output stream
  always @(negedge clk) begin
    if (judging) begin
      if (core_quiet(CORE_QUIET_CYCLES)) begin
        check_count++;
        if (m_axis_tvalid !== 1'b0)
          fail("m_axis_tvalid is not low during the core reset");
        if (s_axis_tready !== 1'b0)
          fail("s_axis_tready is not low during the core reset");
        held_valid = 1'b0;
      end
      else if (core_low)
        held_valid = 1'b0;
      else begin
        if (held_valid) begin
          check_count++;
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before its word was taken");
          else if ({m_axis_tuser, m_axis_tlast, m_axis_tdata} !== held_word)
            fail("m_axis word changed before it was taken");
        end
        if (m_axis_tvalid === 1'b1 && cycle < silent_until)
          fail("an LLR word appears right after the core reset");
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
          check_word();
          word_edge_history[word_history_count % WORD_MAX] = cycle + 1;
          word_history_count++;
          words_total++;
          last_progress_cycle = cycle;
        end
        held_valid = m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
        held_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
      end
      // s_axis_tready falls only once the input buffer is full (interface
      // specification, section Input stream) and takes a beat while at most
      // one beat is held (implementation plan, section Top, input buffer).
      // The buffer holds no more beats than were taken since the core reset,
      // so once high after the reset it stays high until the second is taken.
      if (core_low) begin
        in_port_open = 1'b0;
        beats_since_core_reset = 0;
      end
      else if (in_port_open && beats_since_core_reset < 2) begin
        check_count++;
        if (s_axis_tready !== 1'b1) begin
          fail($sformatf("s_axis_tready fell in cycle %0d after rst_n rose, with %0d beats taken since",
                         cycle - core_rise_cycle, beats_since_core_reset));
          in_port_open = 1'b0;
        end
      end
      else if (s_axis_tready === 1'b1)
        in_port_open = 1'b1;
      if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
        if (!core_low)
          beats_since_core_reset++;
        beat_edge_history[beats_seen % 16] = cycle + 1;
        if (s_axis_tuser === 2'b11)
          first_column_edge = cycle + 1;
        beats_seen++;
        last_progress_cycle = cycle;
        if (!core_low)
          model_beat(s_axis_tuser, s_axis_tlast);
      end
      if (stall_left > 0 && s_axis_tready === 1'b0 && s_axis_tvalid === 1'b1)
        saw_input_stall = 1'b1;
    end
  end

  task automatic check_word();
    logic [193:0] got;
    logic [193:0] want;
    got = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    if (monitor_mode == MONITOR_FREE)
      return;
    check_count++;
    if (out_index >= out_expected) begin
      fail($sformatf("unexpected LLR word %0d beyond the %0d expected: %s", out_index, out_expected, hex_word(got)));
      out_index++;
      return;
    end
    want = expected[out_index][193:0];
    if (got !== want) begin
      fail($sformatf("case %s word %0d mismatch%s", case_name, out_index,
                     out_index >= note_first_word && out_index <= note_last_word ? note_text : ""));
      $display("  expected %s", hex_word(want));
      $display("  got      %s", hex_word(got));
      for (int i = 0; i < 32; i++)
        if (got[6*i +: 6] !== want[6*i +: 6])
          $display("  LLR %0d (stream %0d bit %0d): expected %0d got %0d", i, i / 8, i % 8, $signed(want[6*i +: 6]), $signed(got[6*i +: 6]));
    end
    word_cycle[out_index] = cycle + 1;
    out_index++;
    if (out_index % 2000 == 0)
      $display("case %s: %0d of %0d LLR words at cycle %0d", case_name, out_index, out_expected, cycle);
  endtask

  // Output ready, decided at each drive point
  initial begin
    m_axis_tready = 1'b0;
    forever begin
      tick();
      if (stall_left > 0) begin
        m_axis_tready = 1'b0;
        stall_left--;
        if (stall_left == 0)
          $display("output stall ends at cycle %0d", cycle);
      end
      else if (!stall_done && stall_cycles > 0 && monitor_mode == MONITOR_CHECK && out_index >= stall_at_word && stall_at_word >= 0) begin
        stall_done = 1'b1;
        stall_left = stall_cycles;
        m_axis_tready = 1'b0;
        $display("output stall of %0d cycles starts after LLR word %0d at cycle %0d", stall_cycles, out_index, cycle);
      end
      else if (random_tready_low)
        m_axis_tready = 1'b0;
      else if (drop_percent > 0)
        m_axis_tready = ($urandom % 100) >= drop_percent;
      else
        m_axis_tready = 1'b1;
    end
  end

  // AXI4-Lite channels, sampled before each clk_ctrl edge
  always @(negedge clk) begin
    if (judging && !clk_ctrl) begin
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      bit ar_hs;
      bit r_hs;
      aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
      w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
      b_hs = s_axil_bvalid === 1'b1 && s_axil_bready;
      ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
      r_hs = s_axil_rvalid === 1'b1 && s_axil_rready;

      // Quiet ports during the resets
      if (ctrl_quiet()) begin
        check_count++;
        if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
          fail("an AXI4-Lite ready is not low during the control reset");
        if (s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
          fail("an AXI4-Lite valid is not low during the control reset");
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
        b_held = 1'b0;
        r_held = 1'b0;
      end
      else if (ctrl_low) begin
        b_held = 1'b0;
        r_held = 1'b0;
      end
      else begin
        if (core_quiet(CORE_AXIL_QUIET_CYCLES)) begin
          check_count++;
          if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0)
            fail("an AXI4-Lite ready is not low during the core reset");
        end

        // Responses hold until taken
        if (b_held) begin
          check_count++;
          if (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_held_resp)
            fail("B response changed before it was taken");
        end
        if (r_held) begin
          check_count++;
          if (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== r_held_beat)
            fail("R response changed before it was taken");
        end

        // One outstanding access per direction, and responses a cycle later at the earliest
        if (s_axil_bvalid === 1'b1 && !(aw_count > b_count && w_count > b_count))
          fail("bvalid without an accepted address and data");
        if (s_axil_rvalid === 1'b1 && !(ar_count > r_count))
          fail("rvalid without an accepted read address");
        if (aw_hs && aw_count != b_count)
          fail("write address accepted before the previous B was taken");
        if (w_hs && w_count != b_count)
          fail("write data accepted before the previous B was taken");
        if (ar_hs && ar_count != r_count)
          fail("read address accepted before the previous R was taken");
        if (b_hs && s_axil_bresp !== RESP_OKAY && s_axil_bresp !== RESP_SLVERR)
          fail($sformatf("B response %b is neither OKAY nor SLVERR", s_axil_bresp));
        if (r_hs && s_axil_rresp !== RESP_OKAY && s_axil_rresp !== RESP_SLVERR)
          fail($sformatf("R response %b is neither OKAY nor SLVERR", s_axil_rresp));

        if (aw_hs) begin
          aw_count++;
          last_aw_edge = cycle + 1;
          last_aw_ctrl_edge = ctrl_cycle + 1;
        end
        if (w_hs) begin
          w_count++;
          last_w_edge = cycle + 1;
        end
        if (b_hs) begin
          b_count++;
          last_b_edge = cycle + 1;
        end
        if (ar_hs) begin
          ar_count++;
          last_ar_ctrl_edge = ctrl_cycle + 1;
        end
        if (r_hs)
          r_count++;
        if (aw_hs || w_hs || b_hs || ar_hs || r_hs)
          last_progress_cycle = cycle;
        b_held = s_axil_bvalid === 1'b1 && !s_axil_bready;
        b_held_resp = s_axil_bresp;
        r_held = s_axil_rvalid === 1'b1 && !s_axil_rready;
        r_held_beat = {s_axil_rresp, s_axil_rdata};
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (judging && cycle - last_progress_cycle > watchdog_cycles + stall_cycles) begin
        fatal($sformatf("watchdog: no transfer on any port for %0d cycles", cycle - last_progress_cycle));
      end
      if (cycle > max_cycles) begin
        fatal($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      end
    end
  end

  // ------------------------------------------------------------------
  // AXI4-Lite master

  // Write requests, served by one process
  bit write_request;
  bit write_done;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  int write_address_delay;
  int write_data_delay;
  int write_ready_delay;
  bit write_at_drive_point;
  int write_epoch;
  logic [1:0] write_response;
  bit write_lost;

  // Read requests, served by one process
  bit read_request;
  bit read_done;
  logic [11:0] read_address;
  int read_address_delay;
  int read_ready_delay;
  bit read_at_drive_point;
  int read_epoch;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit read_lost;
  int read_edge;

  // Write with optional delays of the address, the data and bready, in clk_ctrl cycles
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] response, output bit lost,
                            input int address_delay = 0, input int data_delay = 0, input int ready_delay = 0,
                            input bit at_drive_point = 1'b0);
    wait (!write_busy);
    write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_ready_delay = ready_delay;
    write_at_drive_point = at_drive_point;
    write_epoch = ctrl_epoch;
    write_done = 1'b0;
    write_request = 1'b1;
    wait (write_done);
    response = write_response;
    lost = write_lost;
    write_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           output bit lost, output int address_edge,
                           input int address_delay = 0, input int ready_delay = 0, input bit at_drive_point = 1'b0);
    wait (!read_busy);
    read_busy = 1'b1;
    read_address = address;
    read_address_delay = address_delay;
    read_ready_delay = ready_delay;
    read_at_drive_point = at_drive_point;
    read_epoch = ctrl_epoch;
    read_done = 1'b0;
    read_request = 1'b1;
    wait (read_done);
    data = read_data;
    response = read_response;
    lost = read_lost;
    address_edge = read_edge;
    read_busy = 1'b0;
  endtask

  // Write channel
  initial begin
    write_request = 1'b0;
    forever begin
      bit address_done;
      bit data_done;
      bit response_done;
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      bit doomed;
      int epoch;
      wait (write_request);
      write_request = 1'b0;
      epoch = write_epoch;
      doomed = 1'b0;
      address_done = 1'b0;
      data_done = 1'b0;
      response_done = 1'b0;
      write_response = 2'bxx;
      write_lost = 1'b0;
      if (!write_at_drive_point)
        ctrl_tick();
      while (!response_done) begin
        // A control reset loses an access accepted before it ended
        if (epoch != ctrl_epoch) begin
          if (address_done || data_done) begin
            write_lost = 1'b1;
            break;
          end
          epoch = ctrl_epoch;
        end
        if (doomed && !ctrl_low) begin
          write_lost = 1'b1;
          break;
        end
        s_axil_awvalid = !address_done && write_address_delay == 0;
        s_axil_awaddr = write_address;
        s_axil_wvalid = !data_done && write_data_delay == 0;
        s_axil_wdata = write_data;
        s_axil_wstrb = write_strobe;
        s_axil_bready = address_done && data_done && write_ready_delay == 0;
        ctrl_sample();
        aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
        w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
        b_hs = s_axil_bvalid === 1'b1 && s_axil_bready;
        if (b_hs) begin
          write_response = s_axil_bresp;
          response_done = 1'b1;
        end
        if ((aw_hs || w_hs) && ctrl_low)
          doomed = 1'b1;
        ctrl_tick();
        if (aw_hs)
          address_done = 1'b1;
        else if (write_address_delay > 0)
          write_address_delay--;
        if (w_hs)
          data_done = 1'b1;
        else if (write_data_delay > 0)
          write_data_delay--;
        if (address_done && data_done && write_ready_delay > 0)
          write_ready_delay--;
      end
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;
      if (!write_lost && write_response == RESP_OKAY)
        shadow_write(write_address, write_data, write_strobe);
      write_done = 1'b1;
    end
  end

  // Read channel
  initial begin
    read_request = 1'b0;
    forever begin
      bit address_done;
      bit response_done;
      bit ar_hs;
      bit r_hs;
      bit doomed;
      int epoch;
      wait (read_request);
      read_request = 1'b0;
      epoch = read_epoch;
      doomed = 1'b0;
      address_done = 1'b0;
      response_done = 1'b0;
      read_data = 32'hxxxx_xxxx;
      read_response = 2'bxx;
      read_lost = 1'b0;
      read_edge = -1;
      if (!read_at_drive_point)
        ctrl_tick();
      while (!response_done) begin
        if (epoch != ctrl_epoch) begin
          if (address_done) begin
            read_lost = 1'b1;
            break;
          end
          epoch = ctrl_epoch;
        end
        if (doomed && !ctrl_low) begin
          read_lost = 1'b1;
          break;
        end
        s_axil_arvalid = !address_done && read_address_delay == 0;
        s_axil_araddr = read_address;
        s_axil_rready = address_done && read_ready_delay == 0;
        ctrl_sample();
        ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
        r_hs = s_axil_rvalid === 1'b1 && s_axil_rready;
        if (ar_hs)
          read_edge = cycle + 1;
        if (r_hs) begin
          read_data = s_axil_rdata;
          read_response = s_axil_rresp;
          response_done = 1'b1;
        end
        if (ar_hs && ctrl_low)
          doomed = 1'b1;
        ctrl_tick();
        if (ar_hs)
          address_done = 1'b1;
        else if (read_address_delay > 0)
          read_address_delay--;
        if (address_done && read_ready_delay > 0)
          read_ready_delay--;
      end
      s_axil_arvalid = 1'b0;
      s_axil_rready = 1'b0;
      read_done = 1'b1;
    end
  end

  // Write with all strobes that must give a given response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF);
    logic [1:0] response;
    bit lost;
    axil_write(address, data, strobe, response, lost);
    check_count++;
    if (lost)
      fail($sformatf("write to 0x%03h lost", address));
    else if (response !== (register_mapped(address) ? RESP_OKAY : RESP_SLVERR))
      fail($sformatf("write to 0x%03h answered %b", address, response));
  endtask

  // Reads that must return a given value, served by one process
  bit expect_request;
  bit expect_done;
  logic [11:0] expect_address;
  logic [31:0] expect_want;
  string expect_what;

  task automatic read_expect(input logic [11:0] address, input logic [31:0] want, input string what = "");
    wait (!expect_request && !expect_busy);
    expect_busy = 1'b1;
    expect_address = address;
    expect_want = want;
    expect_what = what;
    expect_done = 1'b0;
    expect_request = 1'b1;
    wait (expect_done);
    expect_busy = 1'b0;
  endtask

  initial begin
    expect_request = 1'b0;
    forever begin
      logic [31:0] data;
      logic [1:0] response;
      bit lost;
      int edge_cycle;
      wait (expect_request);
      expect_request = 1'b0;
      axil_read(expect_address, data, response, lost, edge_cycle);
      check_count++;
      if (lost)
        fail($sformatf("read of 0x%03h lost", expect_address));
      else if (response !== (register_mapped(expect_address) ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("read of 0x%03h answered %b", expect_address, response));
      else if (data !== expect_want)
        fail($sformatf("read of 0x%03h%s returned 0x%08h, expected 0x%08h", expect_address, expect_what, data, expect_want));
      expect_done = 1'b1;
    end
  end

  task automatic check_configuration(input string what);
    read_expect(ADDR_ID, RESET_ID, what);
    read_expect(ADDR_CONFIG, shadow_config, what);
    read_expect(ADDR_LLR_SCALE, shadow_llr_scale, what);
    read_expect(ADDR_TONES, shadow_tones, what);
  endtask

  // Counters and status once the traffic has drained
  task automatic check_counters(input string what);
    if (!model_exact) begin
      $display("counters not checked %s: random traffic since the last core reset", what);
      read_expect(ADDR_WORDS, words_total, what);
      return;
    end
    read_expect(ADDR_WORDS, words_total, what);
    read_expect(ADDR_PPDUS, model_ppdus, what);
    read_expect(ADDR_ERRORS, model_errors, what);
    read_expect(ADDR_STATUS, model_state == INPUT_WAIT ? 32'h0 : 32'h1, what);
    check_count++;
    if (model_words != words_total)
      fail($sformatf("the input rules give %0d LLR words, %0d left the port", model_words, words_total));
    $display("counters %s: WORDS %0d PPDUS %0d ERRORS %0d", what, words_total, model_ppdus, model_errors);
  endtask

  // Counter read while it counts; the value must lie between the words that
  // left a few cycles before the read address was accepted and those before it
  task automatic check_words_while_counting();
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int edge_cycle;
    int low;
    int high;
    axil_read(ADDR_WORDS, data, response, lost, edge_cycle);
    low = 0;
    high = 0;
    for (int i = 0; i < word_history_count && i < WORD_MAX; i++) begin
      if (word_edge_history[i] < edge_cycle - 8)
        low++;
      if (word_edge_history[i] < edge_cycle)
        high++;
    end
    check_count++;
    if (lost || response !== RESP_OKAY)
      fail("WORDS read while counting failed");
    else if (int'(data) < low || int'(data) > high)
      fail($sformatf("WORDS read at cycle %0d gave %0d, outside %0d to %0d", edge_cycle, data, low, high));
    else
      $display("WORDS read while counting: %0d, bounds %0d to %0d", data, low, high);
  endtask

  // ------------------------------------------------------------------
  // Input stream

  task automatic send_beat(input logic [127:0] data, input logic [1:0] user, input logic last);
    bit taken;
    int epoch;
    epoch = core_epoch;
    while (gap_percent > 0 && ($urandom % 100) < gap_percent) begin
      s_axis_tvalid = 1'b0;
      tick();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    taken = 1'b0;
    while (!taken && epoch == core_epoch) begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      tick();
    end
  endtask

  // Play stimulus lines from first up to, but not including, last
  task automatic play_stimulus(input int first, input int last);
    int epoch;
    epoch = core_epoch;
    for (int i = first; i < last && epoch == core_epoch; i++) begin
      logic [135:0] line;
      stimulus_position = i;
      line = stimulus[i];
      case (line[135:132])
        4'd0: send_beat(line[127:0], line[129:128], line[130]);
        4'd1: begin
          s_axis_tvalid = 1'b0;
          write_register(line[43:32], line[31:0]);
        end
        4'd2: begin
          s_axis_tvalid = 1'b0;
          ticks(int'(line[31:0]));
        end
        default: begin
          fatal($sformatf("case %s: stimulus line %0d has op %0d", case_name, i, line[135:132]));
        end
      endcase
    end
    s_axis_tvalid = 1'b0;
    stimulus_position = last;
  endtask

  // Arm the output monitor for the loaded case
  task automatic expect_case();
    out_index = 0;
    out_expected = expected_lines;
    monitor_mode = MONITOR_CHECK;
  endtask

  task automatic wait_outputs();
    while (out_index < out_expected)
      tick();
  endtask

  // Let the pipeline drain and catch any extra word
  task automatic drain(input int cycles = 300);
    ticks(cycles);
    check_count++;
    if (out_index != out_expected)
      fail($sformatf("case %s: %0d LLR words left the port, %0d expected", case_name, out_index, out_expected));
  endtask

  task automatic play_case(input string name);
    load_case(name);
    expect_case();
    play_stimulus(0, stimulus_lines);
    wait_outputs();
    drain();
    $display("case %s: %0d LLR words checked by cycle %0d", name, out_index, cycle);
  endtask

  // Index of the line after the last register write and the last first column
  function automatic int settled_line();
    int line;
    line = 0;
    for (int i = 0; i < stimulus_lines; i++)
      if (stimulus[i][135:132] == 4'd1 || (stimulus[i][135:132] == 4'd0 && stimulus[i][129:128] == 2'b11))
        line = i + 1;
    return line;
  endfunction

  // ------------------------------------------------------------------
  // Resets

  task automatic reset_fall(input bit core, input bit control);
    if (core) begin
      rst_n = 1'b0;
      core_low = 1'b1;
      core_fall_cycle = cycle;
      core_epoch++;
      monitor_mode = MONITOR_FREE;
    end
    if (control) begin
      rst_ctrl_n = 1'b0;
      ctrl_low = 1'b1;
      ctrl_fall_cycle = cycle;
      ctrl_epoch++;
    end
  endtask

  task automatic reset_rise(input bit core, input bit control);
    if (core) begin
      rst_n = 1'b1;
      core_low = 1'b0;
      core_rise_cycle = cycle;
      core_rise_ctrl_cycle = ctrl_cycle;
      model_clear();
      model_exact = 1'b1;
      words_total = 0;
      word_history_count = 0;
      silent_until = cycle + AFTER_RESET_SILENT_CYCLES;
      out_index = 0;
      out_expected = 0;
      monitor_mode = MONITOR_CHECK;
    end
    if (control) begin
      rst_ctrl_n = 1'b1;
      ctrl_low = 1'b0;
      ctrl_rise_cycle = cycle;
      ctrl_rise_ctrl_cycle = ctrl_cycle;
      shadow_reset();
    end
  endtask

  // Pulse one or both resets at their minimum lengths from a drive point
  task automatic reset_pulse(input bit core, input bit control);
    int core_cycles;
    int ctrl_cycles;
    core_cycles = core ? CORE_RESET_CYCLES : 0;
    ctrl_cycles = control ? 2 * CTRL_RESET_CYCLES : 0;
    reset_fall(core, control);
    for (int i = 1; i <= (core_cycles > ctrl_cycles ? core_cycles : ctrl_cycles); i++) begin
      tick();
      if (i == core_cycles)
        reset_rise(1'b1, 1'b0);
      if (i == ctrl_cycles)
        reset_rise(1'b0, 1'b1);
    end
  endtask

  // Hold a beat from the reset on and check that it is taken within the bound
  task automatic check_first_beat(input logic [127:0] data, input logic [1:0] user);
    bit taken;
    int waited;
    taken = 1'b0;
    waited = 0;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = 1'b0;
    while (!taken && waited < 64) begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      if (taken && core_low)
        fail("a beat was taken while rst_n is low");
      if (taken && cycle - core_rise_cycle > STREAM_RELEASE_CYCLES)
        fail($sformatf("first beat after the core reset taken in cycle %0d after rst_n rose", cycle - core_rise_cycle));
      else if (taken)
        $display("first beat after the core reset taken in cycle %0d after rst_n rose", cycle - core_rise_cycle);
      tick();
      if (!core_low)
        waited++;
    end
    check_count++;
    if (!taken)
      fail("no beat taken after the core reset");
    s_axis_tvalid = 1'b0;
  endtask

  // Check an access accepted at a clk_ctrl edge against a reset's bounds
  task automatic check_release_edge(input string what, input int ctrl_edge, input bit core, input bit control);
    int bound;
    int rise;
    check_count++;
    rise = 0;
    bound = 0;
    if (core && core_rise_ctrl_cycle + CORE_AXIL_RELEASE_CYCLES > bound) begin
      bound = core_rise_ctrl_cycle + CORE_AXIL_RELEASE_CYCLES;
      rise = core_rise_ctrl_cycle;
    end
    if (control && ctrl_rise_ctrl_cycle + CTRL_RELEASE_CYCLES > bound) begin
      bound = ctrl_rise_ctrl_cycle + CTRL_RELEASE_CYCLES;
      rise = ctrl_rise_ctrl_cycle;
    end
    if ((core && ctrl_edge <= core_rise_ctrl_cycle) || (control && ctrl_edge <= ctrl_rise_ctrl_cycle))
      fail($sformatf("%s: access accepted before the reset pin rose", what));
    else if (ctrl_edge - 1 > bound)
      fail($sformatf("%s: access accepted in clk_ctrl cycle %0d after the reset pin rose", what, ctrl_edge - 1 - rise));
    else
      $display("%s: access accepted in clk_ctrl cycle %0d after the reset pin rose", what, ctrl_edge - 1 - rise);
  endtask

  // Wait for a point in mid-traffic with no register write close ahead
  function automatic bit write_ahead(input int lines);
    for (int i = stimulus_position; i < stimulus_position + lines && i < stimulus_lines; i++)
      if (stimulus[i][135:132] == 4'd1)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic wait_reset_point(input int word);
    while (out_index < word || write_busy || write_ahead(64))
      tick();
    if ($urandom % 2)
      tick();
  endtask

  // ------------------------------------------------------------------
  // Random traffic

  function automatic logic [127:0] random_data();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // A random beat; it stays pending when the time is up
  task automatic send_random_beat(input logic [1:0] user, input logic last);
    bit taken;
    scan_in = 8'($urandom);
    while (($urandom % 100) < 20 && cycle < random_stop_cycle) begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = random_data();
      s_axis_tuser = 2'($urandom);
      s_axis_tlast = 1'($urandom);
      tick();
    end
    s_axis_tvalid = 1'b1;
    s_axis_tdata = random_data();
    s_axis_tuser = user;
    s_axis_tlast = last;
    taken = 1'b0;
    while (!taken && cycle < random_stop_cycle) begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      tick();
    end
  endtask

  // Random PPDUs of few tones with damaged beats
  task automatic random_stream();
    int tones;
    while (cycle < random_stop_cycle) begin
      tones = 4 * (int'(shadow_tones[7:0]) + 1);
      if (tones > 16)
        tones = 8;
      send_random_beat(2'b11, 1'b0);
      for (int i = 1; i < 4 * tones && cycle < random_stop_cycle; i++)
        send_random_beat(($urandom % 40) == 0 ? 2'($urandom) : 2'b01, 1'b0);
      for (int i = 0; i < 3 * tones && cycle < random_stop_cycle; i++)
        send_random_beat(($urandom % 40) == 0 ? 2'($urandom) : 2'b00, ($urandom % 30) == 0);
    end
  endtask

  // Random accesses, mostly to the registers, with random delays and strobes
  task automatic random_accesses();
    logic [11:0] address;
    logic [31:0] data;
    logic [1:0] response;
    bit lost;
    int edge_cycle;
    while (cycle < random_stop_cycle) begin
      address = {7'h0, 3'($urandom), 2'b00};
      if (($urandom % 8) == 0)
        address = 12'($urandom);
      if ($urandom % 2) begin
        data = $urandom;
        if ({address[11:2], 2'b00} == ADDR_TONES)
          data = $urandom % 3;
        axil_write(address, data, 4'($urandom), response, lost, $urandom % 2, $urandom % 2, $urandom % 3);
      end
      else
        axil_read(address, data, response, lost, edge_cycle, $urandom % 2, $urandom % 3);
    end
  endtask

  // Random traffic on every port, after which the ports are left as they are
  task automatic random_start(input int cycles, input bit tready_low);
    model_exact = 1'b0;
    random_tready_low = tready_low;
    drop_percent = tready_low ? 0 : 50;
    monitor_mode = MONITOR_FREE;
    random_stop_cycle = cycle + cycles;
    fork
      random_stream();
      random_accesses();
    join
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Sustained workload, throughput and counters
  task automatic test_workload(input string name);
    int first_symbol_word [0:3];
    int symbol;
    real vector_cycles;
    load_case(name);
    expect_case();
    $display("FIGURE k %0d", case_k);

    // Locate the first words of data symbols 1 and 3 of the first PPDU
    symbol = 0;
    first_symbol_word[0] = 0;
    for (int i = 0; i < expected_lines && symbol < 3; i++) begin
      if (i > 0 && expected[i][193])
        break;
      if (expected[i][192]) begin
        symbol++;
        first_symbol_word[symbol] = i + 1;
      end
    end
    if (symbol < 3 || first_symbol_word[3] >= expected_lines) begin
      fatal($sformatf("case %s has fewer than four data symbols in its first PPDU", name));
    end

    fork
      play_stimulus(0, stimulus_lines);
      begin
        // Read a counter while it counts, and BUSY during traffic
        while (out_index < first_symbol_word[2])
          tick();
        check_words_while_counting();
        check_words_while_counting();
        read_expect(ADDR_STATUS, 32'h1, " during traffic");
      end
    join
    wait_outputs();
    drain();

    vector_cycles = real'(word_cycle[first_symbol_word[3]] - word_cycle[first_symbol_word[1]]) / real'(first_symbol_word[3] - first_symbol_word[1]);
    $display("data symbol 1 starts at cycle %0d and data symbol 3 at cycle %0d, %0d words later",
             word_cycle[first_symbol_word[1]], word_cycle[first_symbol_word[3]], first_symbol_word[3] - first_symbol_word[1]);
    $display("FIGURE vector_cycles %0.4f", vector_cycles);
    if (vector_cycles > real'(case_k))
      $display("note: vector_cycles is above K = %0d", case_k);
    check_counters("after the workload");
  endtask

  // Output held low for a long time near the end of the first PPDU
  task automatic test_stall(input string name);
    int second_ppdu;
    int symbol_words;
    load_case(name);
    second_ppdu = -1;
    symbol_words = -1;
    for (int i = 1; i < expected_lines; i++) begin
      if (symbol_words < 0 && expected[i - 1][192])
        symbol_words = i;
      if (second_ppdu < 0 && expected[i][193])
        second_ppdu = i;
    end
    if (second_ppdu < 0) begin
      fatal($sformatf("case %s has one PPDU only", name));
    end
    stall_at_word = second_ppdu - symbol_words / 2;
    if (stall_at_word < 1)
      stall_at_word = 1;
    stall_done = 1'b0;
    saw_input_stall = 1'b0;
    expect_case();
    play_stimulus(0, stimulus_lines);
    wait_outputs();
    drain();
    check_count++;
    if (!stall_done)
      fail("the output stall never started");
    $display("s_axis_tready %s during the output stall", saw_input_stall ? "fell" : "never fell");
    check_counters($sformatf("after %s", name));
  endtask

  // Cases one after another, with both resets between them
  task automatic test_cases(input string names[$]);
    foreach (names[i]) begin
      if (i > 0) begin
        reset_pulse(1'b1, 1'b1);
        ticks(8);
      end
      play_case(names[i]);
      check_counters($sformatf("after %s", names[i]));
    end
  endtask

  // Second write and read presented while the first responses are held
  task automatic held_write_pair();
    int address_count;
    int data_count;
    int response_count;
    int held;
    wait (!write_busy);
    write_busy = 1'b1;
    ctrl_tick();
    s_axil_awaddr = ADDR_TONES;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = 32'h0000_0011;
    s_axil_wstrb = 4'hF;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b0;
    address_count = 0;
    data_count = 0;
    response_count = 0;
    held = 0;
    while (response_count < 2 && held < 40) begin
      bit aw_hs;
      bit w_hs;
      bit b_hs;
      ctrl_sample();
      aw_hs = s_axil_awvalid && s_axil_awready === 1'b1;
      w_hs = s_axil_wvalid && s_axil_wready === 1'b1;
      b_hs = s_axil_bvalid === 1'b1 && s_axil_bready;
      ctrl_tick();
      if (aw_hs) begin
        address_count++;
        s_axil_awaddr = ADDR_LLR_SCALE;
        s_axil_awvalid = address_count < 2;
      end
      if (w_hs) begin
        data_count++;
        s_axil_wdata = 32'h0000_0022;
        s_axil_wvalid = data_count < 2;
      end
      if (b_hs)
        response_count++;
      held++;
      s_axil_bready = held >= 6;
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    write_busy = 1'b0;
    check_count++;
    if (response_count < 2)
      fail("two writes with a held response did not both complete");
    shadow_write(ADDR_TONES, 32'h0000_0011, 4'hF);
    shadow_write(ADDR_LLR_SCALE, 32'h0000_0022, 4'hF);
  endtask

  task automatic held_read_pair();
    int address_count;
    int response_count;
    int held;
    logic [31:0] want [0:1];
    want = '{RESET_ID, shadow_config};
    wait (!read_busy);
    read_busy = 1'b1;
    ctrl_tick();
    s_axil_araddr = ADDR_ID;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b0;
    address_count = 0;
    response_count = 0;
    held = 0;
    while (response_count < 2 && held < 40) begin
      bit ar_hs;
      bit r_hs;
      ctrl_sample();
      ar_hs = s_axil_arvalid && s_axil_arready === 1'b1;
      r_hs = s_axil_rvalid === 1'b1 && s_axil_rready;
      if (r_hs) begin
        check_count++;
        if (s_axil_rdata !== want[response_count])
          fail($sformatf("read %0d of a held pair returned 0x%08h, expected 0x%08h", response_count, s_axil_rdata, want[response_count]));
      end
      ctrl_tick();
      if (ar_hs) begin
        address_count++;
        s_axil_araddr = ADDR_CONFIG;
        s_axil_arvalid = address_count < 2;
      end
      if (r_hs)
        response_count++;
      held++;
      s_axil_rready = held >= 6;
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    read_busy = 1'b0;
    check_count++;
    if (response_count < 2)
      fail("two reads with a held response did not both complete");
  endtask

  // Every register
  task automatic test_registers(input string name);
    logic [11:0] addresses [0:7];
    logic [11:0] rw_addresses [0:2];
    logic [11:0] unmapped [0:5];
    logic [31:0] data;
    logic [31:0] before_write;
    logic [1:0] response;
    bit lost;
    int edge_cycle;
    int settled;
    addresses = '{ADDR_ID, ADDR_CONFIG, ADDR_LLR_SCALE, ADDR_TONES, ADDR_STATUS, ADDR_PPDUS, ADDR_WORDS, ADDR_ERRORS};
    rw_addresses = '{ADDR_CONFIG, ADDR_LLR_SCALE, ADDR_TONES};
    unmapped = '{12'h020, 12'h024, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    // Reset values
    $display("registers: reset values");
    read_expect(ADDR_ID, RESET_ID, " after reset");
    read_expect(ADDR_CONFIG, RESET_CONFIG, " after reset");
    read_expect(ADDR_LLR_SCALE, RESET_LLR_SCALE, " after reset");
    read_expect(ADDR_TONES, RESET_TONES, " after reset");
    read_expect(ADDR_STATUS, 32'h0, " after reset");
    read_expect(ADDR_PPDUS, 32'h0, " after reset");
    read_expect(ADDR_WORDS, 32'h0, " after reset");
    read_expect(ADDR_ERRORS, 32'h0, " after reset");

    // Read and write of every field; reserved bits read as 0
    $display("registers: read and write");
    foreach (rw_addresses[i]) begin
      write_register(rw_addresses[i], 32'hFFFF_FFFF);
      read_expect(rw_addresses[i], register_mask(rw_addresses[i]));
      write_register(rw_addresses[i], 32'h0);
      read_expect(rw_addresses[i], 32'h0);
      repeat (4) begin
        write_register(rw_addresses[i], $urandom);
        read_expect(rw_addresses[i], shadow_value(rw_addresses[i]));
      end
    end

    // Byte strobes
    $display("registers: byte strobes");
    for (int strobe = 0; strobe < 16; strobe++)
      foreach (rw_addresses[i]) begin
        write_register(rw_addresses[i], 32'h0);
        axil_write(rw_addresses[i], 32'hFFFF_FFFF, 4'(strobe), response, lost);
        read_expect(rw_addresses[i], shadow_value(rw_addresses[i]), $sformatf(" after wstrb %b", 4'(strobe)));
      end
    repeat (12) begin
      int pick;
      pick = $urandom % 3;
      axil_write(rw_addresses[pick], $urandom, 4'($urandom), response, lost);
      read_expect(rw_addresses[pick], shadow_value(rw_addresses[pick]), " after a random strobe");
    end

    // Address bits 1 and 0 are ignored
    write_register(ADDR_TONES | 12'h3, 32'h0000_0055);
    read_expect(ADDR_TONES | 12'h2, 32'h0000_0055, " at an unaligned address");
    read_expect(ADDR_ID | 12'h1, RESET_ID, " at an unaligned address");

    // Read-only registers ignore writes
    $display("registers: writes to read-only registers");
    write_register(ADDR_ID, 32'h0);
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    write_register(ADDR_PPDUS, 32'h1234_5678);
    write_register(ADDR_WORDS, 32'hFFFF_FFFF);
    write_register(ADDR_ERRORS, 32'h0000_0001);
    read_expect(ADDR_ID, RESET_ID, " after a write");
    read_expect(ADDR_STATUS, 32'h0, " after a write");
    read_expect(ADDR_PPDUS, 32'h0, " after a write");
    read_expect(ADDR_WORDS, 32'h0, " after a write");
    read_expect(ADDR_ERRORS, 32'h0, " after a write");

    // Unmapped offsets answer SLVERR, read 0 and write nothing
    $display("registers: unmapped offsets");
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_expect(unmapped[i], 32'h0);
    end
    repeat (6) begin
      logic [11:0] address;
      address = 12'h020 + 12'(($urandom % 1016) * 4);
      write_register(address, $urandom);
      read_expect(address, 32'h0);
    end
    check_configuration(" after unmapped writes");

    // Address and data in either order
    $display("registers: address and data in either order");
    axil_write(ADDR_LLR_SCALE, 32'h0000_0123, 4'hF, response, lost, 3, 0, 0);
    read_expect(ADDR_LLR_SCALE, 32'h0000_0123, " after data before address");
    axil_write(ADDR_LLR_SCALE, 32'h0000_0321, 4'hF, response, lost, 0, 3, 2);
    read_expect(ADDR_LLR_SCALE, 32'h0000_0321, " after address before data");

    // Read and write of one register together: the read sees the old value
    $display("registers: read and write of one register together");
    foreach (rw_addresses[i]) begin
      before_write = shadow_value(rw_addresses[i]);
      fork
        axil_write(rw_addresses[i], ~before_write, 4'hF, response, lost);
        axil_read(rw_addresses[i], data, response, lost, edge_cycle);
      join
      check_count++;
      if (edge_cycle <= (last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge)) begin
        if (data !== before_write)
          fail($sformatf("read of 0x%03h together with a write returned 0x%08h, expected the old 0x%08h", rw_addresses[i], data, before_write));
      end
      else
        $display("note: the read of 0x%03h was accepted after the write", rw_addresses[i]);
      read_expect(rw_addresses[i], shadow_value(rw_addresses[i]), " after the write");
    end

    // No new address until the previous response is taken
    $display("registers: held responses");
    fork
      held_write_pair();
      held_read_pair();
    join
    read_expect(ADDR_TONES, 32'h0000_0011, " after a held write");
    read_expect(ADDR_LLR_SCALE, 32'h0000_0022, " after a held write");

    // Writes and reads back to back on both channels at once
    $display("registers: back to back");
    fork
      for (int n = 0; n < 12; n++)
        axil_write(rw_addresses[n % 3], $urandom, 4'hF, response, lost, 0, 0, 0, n > 0);
      for (int n = 0; n < 16; n++) begin
        logic [31:0] read_data;
        logic [1:0] read_response;
        bit read_lost;
        int read_edge;
        axil_read(addresses[n % 8], read_data, read_response, read_lost, read_edge, 0, 0, n > 0);
        check_count++;
        if (read_response !== RESP_OKAY)
          fail($sformatf("back-to-back read of 0x%03h answered %b", addresses[n % 8], read_response));
        else if (n % 8 == 0 && read_data !== RESET_ID)
          fail("back-to-back read of ID is wrong");
        else if (n % 8 >= 4 && read_data !== 32'h0)
          fail($sformatf("back-to-back read of 0x%03h returned 0x%08h", addresses[n % 8], read_data));
      end
    join
    check_configuration(" after back-to-back writes");

    // Traffic, with WORDS read while it counts
    $display("registers: counters during traffic");
    load_case(name);
    expect_case();
    fork
      play_stimulus(0, stimulus_lines);
      begin
        while (out_index < out_expected / 2)
          tick();
        for (int n = 0; n < 4; n++)
          check_words_while_counting();
        read_expect(ADDR_STATUS, 32'h1, " during traffic");
      end
    join
    wait_outputs();
    drain();
    check_counters($sformatf("after %s", name));

    // Register writes while the last PPDU is in flight must not reach it
    $display("registers: writes while a PPDU is in flight");
    reset_pulse(1'b1, 1'b0);
    ticks(8);
    expect_case();
    settled = settled_line();
    play_stimulus(0, settled);
    write_register(ADDR_CONFIG, shadow_config ^ 32'h0000_0155);
    write_register(ADDR_LLR_SCALE, shadow_llr_scale ^ 32'h0000_0200);
    write_register(ADDR_TONES, shadow_tones ^ 32'h0000_0001);
    play_stimulus(settled, stimulus_lines);
    wait_outputs();
    drain();
    check_counters($sformatf("after %s with late writes", name));
  endtask

  // Core reset alone in mid-traffic, then the restart case
  task automatic test_reset_core(input string name, input string restart);
    int reset_word;
    int accepted;
    logic [31:0] saved_scale;
    load_case(name);
    expect_case();
    reset_word = out_expected / 4 + $urandom % (out_expected / 2 + 1);
    fork
      play_stimulus(0, stimulus_lines);
      begin
        wait_reset_point(reset_word);
        saved_scale = shadow_llr_scale;
        accepted = aw_count + 1;
        fork
          begin
            logic [1:0] response;
            bit lost;

            // Write accepted before the reset with its response held into it
            axil_write(ADDR_LLR_SCALE, saved_scale ^ 32'h0000_0002, 4'hF, response, lost, 0, 0, 6);
            check_count++;
            if (lost || response !== RESP_OKAY)
              fail("a write accepted before the core reset did not complete");

            // Write in the first cycle after the reset
            wait (!core_low);
            axil_write(ADDR_LLR_SCALE, saved_scale ^ 32'h0000_0001, 4'hF, response, lost);
            check_release_edge("write from the first cycle after the core reset", last_aw_ctrl_edge, 1'b1, 1'b0);
          end
          begin
            wait (aw_count >= accepted && w_count >= accepted);
            tick();
            $display("rst_n falls at LLR word %0d of %0d, cycle %0d, clk_ctrl %0b", out_index, out_expected, cycle, clk_ctrl);
            fork
              reset_pulse(1'b1, 1'b0);
              begin
                logic [31:0] data;
                logic [1:0] response;
                bit lost;
                int edge_cycle;

                // Read issued during the reset
                ticks(CORE_AXIL_QUIET_CYCLES);
                axil_read(ADDR_WORDS, data, response, lost, edge_cycle);
                check_release_edge("read issued during the core reset", last_ar_ctrl_edge, 1'b1, 1'b0);
                check_count++;
                if (data !== 32'h0)
                  fail($sformatf("WORDS reads %0d after the core reset", data));
              end
              begin
                // Beat held from inside the reset; the waiting input stage drops it
                ticks(CORE_QUIET_CYCLES);
                check_first_beat(128'h0, 2'b00);
              end
            join
          end
        join
      end
    join

    check_configuration(" after the core reset");
    write_register(ADDR_LLR_SCALE, saved_scale);
    drain(100);
    check_counters("after the core reset");
    play_case(restart);
    check_counters($sformatf("after %s", restart));
    reset_read_sweep(restart);
  endtask

  // Counter reads back to back while rst_n falls at each clk offset. A read
  // accepted while rst_n is low comes before the counters clear, since the port
  // must close first, so it returns the count from before the reset.
  task automatic reset_read_sweep(input string name);
    int low_reads;
    low_reads = 0;
    for (int offset = 0; offset < RESET_READ_OFFSETS; offset++) begin
      int count;
      int start;
      int edges [$];
      logic [31:0] values [$];
      logic [1:0] responses [$];

      // Count some words, then start the reads at a clk_ctrl drive point
      play_case(name);
      count = words_total;
      ctrl_tick();
      start = cycle;
      fork
        begin
          logic [31:0] data;
          logic [1:0] response;
          bit lost;
          int edge_cycle;
          do begin
            axil_read(ADDR_WORDS, data, response, lost, edge_cycle, 0, 0, 1'b1);
            edges.push_back(edge_cycle);
            values.push_back(data);
            responses.push_back(lost ? 2'bxx : response);
          end while (!(core_rise_cycle > start && edge_cycle > core_rise_cycle));
        end
        begin
          ticks(offset);
          $display("reset reads: offset %0d: rst_n falls in cycle %0d, clk_ctrl %0b, WORDS %0d", offset, cycle, clk_ctrl, count);
          reset_pulse(1'b1, 1'b0);
        end
      join

      // Judge each read by the edge that accepted its address
      foreach (edges[n]) begin
        int after_fall;
        bit low;
        logic [31:0] want;
        after_fall = edges[n] - core_fall_cycle;
        low = edges[n] > core_fall_cycle && edges[n] <= core_rise_cycle;
        want = edges[n] > core_rise_cycle ? 32'h0 : count;
        if (low) begin
          low_reads++;
          $display("reset reads: offset %0d: read accepted %0d clk edge%s after rst_n fell returned %0d", offset, after_fall, after_fall == 1 ? "" : "s", values[n]);
        end
        check_count++;
        if (responses[n] !== RESP_OKAY)
          fail($sformatf("reset reads, offset %0d: WORDS read accepted %0d clk edge%s after rst_n fell answered %b", offset, after_fall, after_fall == 1 ? "" : "s", responses[n]));
        else if (low && values[n] === 32'h0)
          fail($sformatf("reset reads, offset %0d: WORDS read accepted in cycle %0d, %0d clk edge%s after rst_n fell and while it is low, returned the cleared count 0 instead of %0d from before the reset",
                         offset, edges[n], after_fall, after_fall == 1 ? "" : "s", count));
        else if (values[n] !== want)
          fail($sformatf("reset reads, offset %0d: WORDS read accepted in cycle %0d, %0d clk edges from rst_n's fall, returned %0d, expected %0d",
                         offset, edges[n], after_fall, values[n], want));
      end
    end
    check_count++;
    if (low_reads == 0)
      fail("reset reads: no read was accepted while rst_n was low");
    else
      $display("reset reads: %0d reads accepted while rst_n was low over %0d offsets", low_reads, RESET_READ_OFFSETS);
    play_case(name);
    check_counters($sformatf("after %s and the reset reads", name));
  endtask

  // Control reset alone in mid-traffic; traffic goes on
  task automatic test_reset_ctrl(input string name);
    int settled;
    int accepted_write;
    int accepted_read;
    load_case(name);
    expect_case();
    settled = settled_line();
    fork
      play_stimulus(0, stimulus_lines);
      begin
        while (stimulus_position < settled || out_index < out_expected / 3)
          tick();
        if ($urandom % 2)
          tick();
        accepted_write = aw_count + 1;
        accepted_read = ar_count + 1;
        fork
          begin
            logic [31:0] data;
            logic [1:0] response;
            bit lost;
            int edge_cycle;
            axil_read(ADDR_CONFIG, data, response, lost, edge_cycle, 0, 40);
            check_count++;
            if (!lost)
              fail("a read in flight across the control reset was answered");
          end
          begin
            logic [1:0] response;
            bit lost;
            axil_write(ADDR_LLR_SCALE, 32'h0000_0155, 4'hF, response, lost, 0, 0, 40);
          end
          begin
            wait (aw_count >= accepted_write && w_count >= accepted_write && ar_count >= accepted_read);
            tick();
            $display("rst_ctrl_n falls at LLR word %0d of %0d, cycle %0d, clk_ctrl %0b", out_index, out_expected, cycle, clk_ctrl);
            fork
              reset_pulse(1'b0, 1'b1);
              begin
                logic [31:0] data;
                logic [1:0] response;
                bit lost;
                int edge_cycle;
                ticks(2 * CTRL_QUIET_CYCLES);
                axil_read(ADDR_CONFIG, data, response, lost, edge_cycle);
                check_release_edge("read issued during the control reset", last_ar_ctrl_edge, 1'b0, 1'b1);
                check_count++;
                if (data !== RESET_CONFIG)
                  fail($sformatf("CONFIG reads 0x%08h after the control reset", data));
              end
              begin
                logic [1:0] response;
                bit lost;
                wait (!ctrl_low);
                axil_write(ADDR_LLR_SCALE, RESET_LLR_SCALE, 4'hF, response, lost);
                check_release_edge("write from the first cycle after the control reset", last_aw_ctrl_edge, 1'b0, 1'b1);
              end
            join
          end
        join
      end
    join
    wait_outputs();
    drain();
    check_configuration(" after the control reset");
    check_counters($sformatf("after %s with a control reset", name));
  endtask

  // Both resets together in mid-traffic, then the restart case
  task automatic test_reset_both(input string name, input string restart);
    load_case(name);
    expect_case();
    fork
      play_stimulus(0, stimulus_lines);
      begin
        wait_reset_point(out_expected / 2);
        $display("both resets fall at LLR word %0d of %0d, cycle %0d, clk_ctrl %0b", out_index, out_expected, cycle, clk_ctrl);
        fork
          reset_pulse(1'b1, 1'b1);
          begin
            logic [31:0] data;
            logic [1:0] response;
            bit lost;
            int edge_cycle;
            ticks(CORE_AXIL_QUIET_CYCLES);
            axil_read(ADDR_TONES, data, response, lost, edge_cycle);
            check_release_edge("read issued during both resets", last_ar_ctrl_edge, 1'b1, 1'b1);
            check_count++;
            if (data !== RESET_TONES)
              fail($sformatf("TONES reads 0x%08h after both resets", data));
          end
          begin
            ticks(CORE_QUIET_CYCLES);
            check_first_beat(128'h0, 2'b10);
          end
        join
      end
    join
    check_configuration(" after both resets");
    drain(100);
    check_counters("after both resets");
    play_case(restart);
    check_counters($sformatf("after %s", restart));
  endtask

  // Resets of each kind from random states, at each clk phase and in each cycle of a write
  task automatic test_reset_sweep(input string name);
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset < 8; offset++) begin
        bit core;
        bit control;
        core = kind != 1;
        control = kind != 0;
        random_start(100 + $urandom % 150, offset % 2 == 0);
        fork
          begin
            logic [1:0] response;
            bit lost;
            axil_write($urandom % 2 ? ADDR_LLR_SCALE : ADDR_TONES, $urandom % 3, 4'hF, response, lost, 0, $urandom % 2, $urandom % 3);
          end
          begin
            ticks(offset);
            $display("sweep: %s reset %0d cycles into a write, clk_ctrl %0b, m_axis_tready %0b, cycle %0d",
                     kind == 0 ? "core" : kind == 1 ? "control" : "both", offset, clk_ctrl, m_axis_tready, cycle);
            fork
              reset_pulse(core, control);
              begin
                logic [31:0] data;
                logic [1:0] response;
                bit lost;
                int edge_cycle;
                ticks(CORE_AXIL_QUIET_CYCLES);
                axil_read(ADDR_CONFIG, data, response, lost, edge_cycle);
                check_release_edge("sweep read", last_ar_ctrl_edge, core, control);
                check_count++;
                if (data !== shadow_config)
                  fail($sformatf("CONFIG reads 0x%08h after the reset, expected 0x%08h", data, shadow_config));
              end
              if (core) begin
                ticks(CORE_QUIET_CYCLES);
                random_tready_low = 1'b0;
                drop_percent = 0;
                check_first_beat(random_data(), 2'b00);
              end
            join
          end
        join
        random_tready_low = 1'b0;
        drop_percent = 0;
        ticks(AFTER_RESET_SILENT_CYCLES);
        check_configuration(" after the reset");
        if (core)
          check_counters("after the reset");
      end

    // Both resets from a random state, then a whole case
    random_start(200, 1'b1);
    reset_pulse(1'b1, 1'b1);
    s_axis_tvalid = 1'b0;
    random_tready_low = 1'b0;
    drop_percent = 0;
    ticks(8);
    play_case(name);
    check_counters($sformatf("after %s", name));
  endtask

  // Register writes behind a first column that waits inside the block; the
  // case's writes that follow a first column must not reach that PPDU
  task automatic test_settings(input string names[$]);
    foreach (names[i]) begin
      int column_line;
      int writes_end;
      int ppdu;
      int ppdu_words;
      int first_word;
      int last_word;
      int handshake;
      int first_answer;
      int last_answer;
      int errors_before;
      if (i > 0) begin
        reset_pulse(1'b1, 1'b1);
        ticks(8);
      end
      load_case(names[i]);

      // Find the first column that register writes follow at once
      column_line = -1;
      ppdu = 0;
      for (int line = 0; line + 1 < stimulus_lines && column_line < 0; line++)
        if (stimulus[line][135:132] == 4'd0 && stimulus[line][129:128] == 2'b11) begin
          if (stimulus[line + 1][135:132] == 4'd1)
            column_line = line;
          else
            ppdu++;
        end
      if (column_line < 0) begin
        fatal($sformatf("case %s has no register write right after a first column", names[i]));
      end
      writes_end = column_line + 1;
      while (writes_end < stimulus_lines && stimulus[writes_end][135:132] == 4'd1)
        writes_end++;

      // Words of that PPDU, found by their first-word flags
      first_word = expected_lines;
      last_word = expected_lines - 1;
      ppdu_words = -1;
      for (int word = 0; word < expected_lines; word++)
        if (expected[word][193]) begin
          ppdu_words++;
          if (ppdu_words == ppdu)
            first_word = word;
          else if (ppdu_words == ppdu + 1 && last_word == expected_lines - 1)
            last_word = word - 1;
        end

      // Play up to the first column, then each write alone
      expect_case();
      play_stimulus(0, column_line + 1);
      handshake = first_column_edge;
      $display("settings: %s: PPDU %0d's first column taken at cycle %0d, the 8 beats before it over %0d cycles",
               names[i], ppdu, handshake, handshake - beat_edge_history[(beats_seen - 9) % 16]);
      first_answer = 0;
      last_answer = 0;
      for (int line = column_line + 1; line < writes_end; line++) begin
        logic [1:0] response;
        bit lost;

        // Writes back to back, each from the drive point where the last one ended
        axil_write(stimulus[line][43:32], stimulus[line][31:0], 4'hF, response, lost, 0, 0, 0, line > column_line + 1);
        check_count++;
        if (lost || response !== RESP_OKAY)
          fail($sformatf("case %s: write to 0x%03h behind the first column answered %b", names[i], stimulus[line][43:32], response));
        if (first_answer == 0)
          first_answer = last_b_edge;
        last_answer = last_b_edge;
        $display("settings: write of 0x%08h to 0x%03h accepted at cycle %0d, answered at cycle %0d, %0d cycles after the first column",
                 stimulus[line][31:0], stimulus[line][43:32], last_aw_edge > last_w_edge ? last_aw_edge : last_w_edge,
                 last_b_edge, last_b_edge - handshake);
        check_count++;
        if (last_b_edge - handshake > LATE_WRITE_CYCLES)
          fail($sformatf("case %s: write to 0x%03h answered %0d cycles after the first column, more than %0d, so it may land after the column has left the input buffer",
                         names[i], stimulus[line][43:32], last_b_edge - handshake, LATE_WRITE_CYCLES));
      end
      note_first_word = first_word;
      note_last_word = last_word;
      note_text = $sformatf(": PPDU %0d (words %0d to %0d) is not detected with the settings held at its first column's handshake in cycle %0d; writes were answered after it in cycles %0d to %0d",
                            ppdu, first_word, last_word, handshake, first_answer, last_answer);
      errors_before = error_count;

      // The next beats show how long the input stays closed behind the column
      for (int line = writes_end; line < writes_end + 4; line++) begin
        play_stimulus(line, line + 1);
        $display("settings: beat %0d after the first column taken at cycle %0d, %0d cycles after it", line - writes_end + 1,
                 beat_edge_history[(beats_seen - 1) % 16], beat_edge_history[(beats_seen - 1) % 16] - handshake);
      end
      play_stimulus(writes_end + 4, stimulus_lines);
      wait_outputs();
      drain();
      if (error_count == errors_before)
        $display("settings: %s: PPDU %0d (words %0d to %0d) kept the settings of its first column, and the writes reached the next PPDU",
                 names[i], ppdu, first_word, last_word);
      note_first_word = -1;
      note_last_word = -1;
      check_configuration($sformatf(" after %s", names[i]));
      check_counters($sformatf("after %s", names[i]));
    end
  endtask

  // ------------------------------------------------------------------
  // Sequencer

  bit tests_start = 1'b0;
  bit tests_done = 1'b0;
  string case_names[$];
  string restart_name;

  initial begin
    string names[$];
    string case_list;
    string restart;

    // Settings
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("drops=%d", drop_percent))
      drop_percent = 0;
    if (!$value$plusargs("stall=%d", stall_cycles))
      stall_cycles = 0;
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 20000;
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 3000000;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "workload";
    if (!$value$plusargs("restart=%s", restart))
      restart = "qpsk2";
    void'($urandom(seed));
    split_list(case_list, names);

    // Bench state
    error_count = 0;
    check_count = 0;
    monitor_mode = MONITOR_FREE;
    out_index = 0;
    out_expected = 0;
    words_total = 0;
    word_history_count = 0;
    held_valid = 1'b0;
    stall_at_word = -1;
    stall_left = 0;
    stall_done = 1'b0;
    saw_input_stall = 1'b0;
    silent_until = 0;
    beats_seen = 0;
    in_port_open = 1'b0;
    beats_since_core_reset = 0;
    model_exact = 1'b1;
    model_clear();
    shadow_reset();
    core_epoch = 0;
    ctrl_epoch = 0;
    core_fall_cycle = 0;
    ctrl_fall_cycle = 0;
    core_rise_cycle = 0;
    ctrl_rise_cycle = 0;
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    b_held = 1'b0;
    r_held = 1'b0;
    last_aw_edge = 0;
    last_w_edge = 0;
    last_aw_ctrl_edge = 0;
    last_ar_ctrl_edge = 0;
    last_b_edge = 0;
    first_column_edge = 0;
    core_rise_ctrl_cycle = 0;
    ctrl_rise_ctrl_cycle = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    expect_busy = 1'b0;
    stimulus_position = 0;
    stimulus_lines = 0;
    random_stop_cycle = 0;
    random_tready_low = 1'b0;
    case_name = "";

    // Ports idle with random data, both resets low from the start
    rst_n = 1'b0;
    rst_ctrl_n = 1'b0;
    core_low = 1'b1;
    ctrl_low = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'($urandom);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = random_data();
    s_axis_tuser = 2'($urandom);
    s_axis_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = 12'($urandom);
    s_axil_wvalid = 1'b0;
    s_axil_wdata = $urandom;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 12'($urandom);
    s_axil_rready = 1'b0;

    $display("test %s, seed %0d, period %0.3f ns, cases %s", test_name, seed, period_ns, case_list);

    // First reset; judging starts once the bench state is set
    tick();
    core_fall_cycle = cycle;
    ctrl_fall_cycle = cycle;
    judging = 1'b1;
    ticks(2 * CORE_RESET_CYCLES);
    reset_rise(1'b1, 1'b1);
    ticks(8);

    case_names = names;
    restart_name = restart;
    if (!(test_name inside {"workload", "stall", "cases", "registers", "reset_core", "reset_ctrl", "reset_both", "reset_sweep", "settings"})) begin
      fatal($sformatf("unknown test %s", test_name));
    end
    tests_start = 1'b1;
    wait (tests_done);
    finish_bench();
  end

  // One process per test keeps the generated code small
  initial begin
    wait (tests_start);
    if (test_name == "workload") begin
      test_workload(case_names[0]);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "stall") begin
      test_stall(case_names[0]);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "cases") begin
      test_cases(case_names);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "registers") begin
      test_registers(case_names[0]);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "reset_core") begin
      test_reset_core(case_names[0], restart_name);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "reset_ctrl") begin
      test_reset_ctrl(case_names[0]);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "reset_both") begin
      test_reset_both(case_names[0], restart_name);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "reset_sweep") begin
      test_reset_sweep(case_names[0]);
      tests_done = 1'b1;
    end
  end

  initial begin
    wait (tests_start);
    if (test_name == "settings") begin
      test_settings(case_names);
      tests_done = 1'b1;
    end
  end

endmodule
