// Ratline-MIMO lane testbench

`timescale 1ns/1ps

module lane_tb;

  // Case file limit
  localparam int LINE_MAX = 16384;

  // Distribution rules: four credits per lane, one vector every 4K cycles at most
  localparam int CREDITS = 4;
  localparam int LANES_PER_VECTOR_PERIOD = 4;

  // Reset lengths: the first reset, and one in mid-traffic at the top's
  // minimum less its three synchroniser flops and its own register
  localparam int FIRST_RESET_CYCLES = 16;
  localparam int LANE_RESET_CYCLES = 12;

  // Cycles from rst_n falling until llr_valid must be low
  localparam int QUIET_CYCLES = 5;

  // Ports
  logic clk;
  logic rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic [191:0] r_data;
  logic r_setting;
  logic r_valid;
  logic r_ready;
  logic [127:0] v_data;
  logic v_first;
  logic v_last;
  logic v_valid;
  logic v_ready;
  logic [191:0] llr_data;
  logic llr_first;
  logic llr_last;
  logic llr_valid;
  logic llr_ready;

  lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .r_data(r_data),
    .r_setting(r_setting),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid),
    .v_ready(v_ready),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready)
  );

  // Run settings
  string test_name;
  string cases_dir;
  int seed;
  int lane_index;
  int gap_percent;
  int drop_percent;
  int watchdog_cycles = 20000;
  int max_cycles = 3000000;
  bit measure_latency;

  // Clock timing
  real period_ns;
  real high_ns;
  real low_ns;
  real quarter_ns;
  int cycle = 0;

  // Outcome
  int error_count;
  int check_count;

  // Case data
  logic [199:0] lane_in [0:LINE_MAX-1];
  logic [195:0] lane_out [0:LINE_MAX-1];
  logic [31:0] meta [0:7];
  logic [31:0] lane_meta [0:3];
  int in_lines;
  int out_lines;
  int case_k;
  string case_name;

  // Per line: vectors before each settings word, PPDU and address of each vector
  int vectors_before [0:LINE_MAX-1];
  int vector_ppdu [0:LINE_MAX-1];
  int vector_address [0:LINE_MAX-1];
  int vector_lines;

  // Distribution state
  int epoch;
  int settings_taken;
  int r_in_ppdu;
  int vectors_sent;
  int vector_edge [0:LINE_MAX-1];
  int last_vector_edge;
  int vector_spacing;

  // Output monitor
  bit judging = 1'b0;
  bit checking;
  int llr_taken;
  int worst_latency;
  bit held_valid;
  logic [193:0] held_word;
  bit reset_low;
  int reset_fall_cycle;
  int last_progress_cycle = 0;
  bit hold_ready_low;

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
    return $sformatf("first %0b last %0b data %h", word[193], word[192], word[191:0]);
  endfunction

  // ------------------------------------------------------------------
  // Clock

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.925;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    quarter_ns = $floor(period_ns * 250.0) / 1000.0;
    clk = 1'b0;
    forever begin
      #(low_ns);
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Wait for the next drive point, a quarter period after a rising edge
  task automatic tick();
    @(posedge clk);
    #(quarter_ns);
  endtask

  task automatic ticks(input int count);
    repeat (count)
      tick();
  endtask

  // ------------------------------------------------------------------
  // Case files

  task automatic load_case(input string name);
    string path;
    path = {cases_dir, "/", name};
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 4; i++)
      lane_meta[i] = 32'hFFFF_FFFF;
    $readmemh({path, "/meta.hex"}, meta);
    $readmemh({path, "/lane_meta.hex"}, lane_meta);
    if (meta[2] == 32'hFFFF_FFFF || lane_meta[lane_index] == 32'hFFFF_FFFF) begin
      fatal($sformatf("case %s: no readable meta.hex or lane_meta.hex in %s", name, path));
    end
    in_lines = meta[4 + lane_index];
    out_lines = lane_meta[lane_index];
    case_k = meta[2];
    if (in_lines > LINE_MAX || out_lines > LINE_MAX || in_lines == 0) begin
      fatal($sformatf("case %s: %0d input or %0d output lines do not fit the bench", name, in_lines, out_lines));
    end
    $readmemh($sformatf("%s/lane%0d_in.hex", path, lane_index), lane_in, 0, in_lines - 1);
    if (out_lines > 0)
      $readmemh($sformatf("%s/lane%0d_out.hex", path, lane_index), lane_out, 0, out_lines - 1);
    case_name = name;
    vector_spacing = LANES_PER_VECTOR_PERIOD * case_k;

    // Index the vectors and the settings words
    vector_lines = 0;
    begin
      int ppdu;
      ppdu = 0;
      for (int i = 0; i < in_lines; i++) begin
        if (lane_in[i][199:196] == 4'd0) begin
          if (lane_in[i][192]) begin
            vectors_before[i] = vector_lines;
            ppdu++;
          end
        end
        else if (lane_in[i][199:196] == 4'd1) begin
          vector_ppdu[vector_lines] = ppdu;
          vector_address[vector_lines] = int'(lane_in[i][127:120]);
          vector_lines++;
        end
        else begin
          fatal($sformatf("case %s: lane input line %0d has op %0d", name, i, lane_in[i][199:196]));
        end
      end
    end
    if (vector_lines != out_lines)
      fail($sformatf("case %s: %0d vectors but %0d LLR words", name, vector_lines, out_lines));
    $display("case %s lane %0d: %0d input lines, %0d vectors, K %0d", name, lane_index, in_lines, vector_lines, case_k);
  endtask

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
  // Monitor, sampled half a period before the edge that acts

  always @(negedge clk) begin
    if (judging) begin
      if (reset_low) begin
        held_valid = 1'b0;
        if (cycle >= reset_fall_cycle + QUIET_CYCLES) begin
          check_count++;
          if (llr_valid !== 1'b0)
            fail("llr_valid is not low during reset");
        end
      end
      else begin
        if (held_valid) begin
          check_count++;
          if (llr_valid !== 1'b1)
            fail("llr_valid fell before its word was taken");
          else if ({llr_first, llr_last, llr_data} !== held_word)
            fail("llr word changed before it was taken");
        end
        if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
          check_word();
          last_progress_cycle = cycle;
        end
        held_valid = llr_valid === 1'b1 && llr_ready !== 1'b1;
        held_word = {llr_first, llr_last, llr_data};
      end
    end
  end

  task automatic check_word();
    logic [193:0] got;
    logic [193:0] want;
    int latency;
    got = {llr_first, llr_last, llr_data};
    check_count++;
    if (!checking || llr_taken >= out_lines) begin
      fail($sformatf("unexpected LLR word %0d: %s", llr_taken, hex_word(got)));
      llr_taken++;
      return;
    end
    want = lane_out[llr_taken][193:0];
    if (got !== want) begin
      fail($sformatf("case %s lane %0d word %0d mismatch", case_name, lane_index, llr_taken));
      $display("  expected %s", hex_word(want));
      $display("  got      %s", hex_word(got));
      for (int i = 0; i < 32; i++)
        if (got[6*i +: 6] !== want[6*i +: 6])
          $display("  LLR %0d (stream %0d bit %0d): expected %0d got %0d", i, i / 8, i % 8, $signed(want[6*i +: 6]), $signed(got[6*i +: 6]));
    end
    if (llr_taken >= vectors_sent)
      fail($sformatf("LLR word %0d leaves before its vector was taken", llr_taken));
    else begin
      latency = cycle + 1 - vector_edge[llr_taken];
      if (measure_latency && latency > worst_latency)
        worst_latency = latency;
    end
    llr_taken++;
  endtask

  // Output ready, decided at each drive point
  initial begin
    llr_ready = 1'b0;
    forever begin
      tick();
      if (hold_ready_low)
        llr_ready = 1'b0;
      else if (drop_percent > 0)
        llr_ready = ($urandom % 100) >= drop_percent;
      else
        llr_ready = 1'b1;
    end
  end

  // Watchdog
  initial begin
    forever begin
      @(posedge clk);
      if (judging && cycle - last_progress_cycle > watchdog_cycles) begin
        fatal($sformatf("watchdog: no transfer for %0d cycles", cycle - last_progress_cycle));
      end
      if (cycle > max_cycles) begin
        fatal($sformatf("watchdog: run exceeds %0d cycles", max_cycles));
      end
    end
  end

  // ------------------------------------------------------------------
  // Distribution

  task automatic random_gap();
    while (gap_percent > 0 && ($urandom % 100) < gap_percent)
      tick();
  endtask

  // R bus: a settings word waits until every earlier vector's word is taken
  task automatic drive_r(input int my_epoch);
    for (int i = 0; i < in_lines && my_epoch == epoch; i++) begin
      bit taken;
      if (lane_in[i][199:196] != 4'd0)
        continue;
      if (lane_in[i][192])
        while (llr_taken < vectors_before[i] && my_epoch == epoch)
          tick();
      random_gap();
      r_valid = 1'b1;
      r_data = lane_in[i][191:0];
      r_setting = lane_in[i][192];
      taken = 1'b0;
      while (!taken && my_epoch == epoch) begin
        @(negedge clk);
        taken = r_ready === 1'b1;
        if (taken)
          last_progress_cycle = cycle;
        tick();
      end
      r_valid = 1'b0;
      if (taken) begin
        if (r_setting) begin
          settings_taken++;
          r_in_ppdu = 0;
        end
        else
          r_in_ppdu++;
      end
    end
  endtask

  // Vector bus: against a credit, after its R word, one every 4K cycles at most
  task automatic drive_v(input int my_epoch);
    int n;
    n = 0;
    for (int i = 0; i < in_lines && my_epoch == epoch; i++) begin
      bit taken;
      if (lane_in[i][199:196] != 4'd1)
        continue;
      while (my_epoch == epoch && (settings_taken < vector_ppdu[n] || r_in_ppdu <= vector_address[n] ||
             vectors_sent - llr_taken >= CREDITS || cycle + 1 < last_vector_edge + vector_spacing))
        tick();
      random_gap();
      v_valid = 1'b1;
      v_data = lane_in[i][127:0];
      v_first = lane_in[i][193];
      v_last = lane_in[i][194];
      taken = 1'b0;
      while (!taken && my_epoch == epoch) begin
        @(negedge clk);
        taken = v_ready === 1'b1;
        if (taken) begin
          vector_edge[n] = cycle + 1;
          last_vector_edge = cycle + 1;
          last_progress_cycle = cycle;
        end
        tick();
      end
      if (taken) begin
        vectors_sent++;
        n++;
      end
      v_valid = 1'b0;
    end
  endtask

  task automatic start_case(input string name);
    load_case(name);
    settings_taken = 0;
    r_in_ppdu = 0;
    vectors_sent = 0;
    llr_taken = 0;
    checking = 1'b1;
  endtask

  // Play the loaded case, stopping early once a given word is taken
  task automatic play(input int stop_word = -1);
    int my_epoch;
    my_epoch = epoch;
    fork
      drive_r(my_epoch);
      drive_v(my_epoch);
      begin
        while (llr_taken < out_lines && !(stop_word >= 0 && llr_taken >= stop_word))
          tick();
        if (stop_word >= 0 && llr_taken < out_lines)
          epoch++;
      end
    join
  endtask

  task automatic drain();
    ticks(8 * case_k + 100);
    check_count++;
    if (llr_taken != out_lines)
      fail($sformatf("case %s lane %0d: %0d LLR words left, %0d expected", case_name, lane_index, llr_taken, out_lines));
  endtask

  task automatic play_case(input string name);
    start_case(name);
    play();
    drain();
    $display("case %s lane %0d: %0d LLR words checked by cycle %0d", name, lane_index, llr_taken, cycle);
  endtask

  task automatic reset_pulse(input int length);
    rst_n = 1'b0;
    reset_low = 1'b1;
    reset_fall_cycle = cycle;
    ticks(length);
    rst_n = 1'b1;
    reset_low = 1'b0;
  endtask

  // ------------------------------------------------------------------
  // Tests

  // Reset in mid-traffic with llr_ready held low before it, then the case again
  task automatic test_reset(input string name);
    int stop_word;
    start_case(name);
    stop_word = out_lines / 3 + $urandom % (out_lines / 3 + 1);
    play(stop_word);
    hold_ready_low = 1'b1;
    ticks(vector_spacing + $urandom % vector_spacing);
    $display("rst_n falls after LLR word %0d of %0d, cycle %0d", llr_taken, out_lines, cycle);
    r_valid = 1'b0;
    v_valid = 1'b0;
    checking = 1'b0;
    reset_pulse(LANE_RESET_CYCLES);
    hold_ready_low = 1'b0;
    last_vector_edge = -vector_spacing;
    play_case(name);
  endtask

  // ------------------------------------------------------------------
  // Sequencer

  initial begin
    string names[$];
    string case_list;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("lane=%d", lane_index))
      lane_index = 0;
    if (!$value$plusargs("gaps=%d", gap_percent))
      gap_percent = 0;
    if (!$value$plusargs("drops=%d", drop_percent))
      drop_percent = 0;
    if (!$value$plusargs("cases=%s", case_list))
      case_list = "workload";
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 20000;
    void'($urandom(seed));
    split_list(case_list, names);
    if (lane_index < 0 || lane_index > 3) begin
      fatal($sformatf("lane %0d does not exist", lane_index));
    end
    measure_latency = test_name == "latency";
    if (measure_latency && drop_percent != 0) begin
      $display("latency runs keep llr_ready high; drops ignored");
      drop_percent = 0;
    end

    // Bench state
    error_count = 0;
    check_count = 0;
    epoch = 0;
    settings_taken = 0;
    r_in_ppdu = 0;
    vectors_sent = 0;
    llr_taken = 0;
    out_lines = 0;
    in_lines = 0;
    last_vector_edge = -1000;
    vector_spacing = 0;
    worst_latency = 0;
    held_valid = 1'b0;
    checking = 1'b0;
    hold_ready_low = 1'b1;
    case_name = "";

    // Ports idle, reset low from the start
    rst_n = 1'b0;
    reset_low = 1'b1;
    scan_en = 1'b0;
    scan_in = 8'($urandom);
    r_valid = 1'b0;
    r_data = {6{$urandom}};
    r_setting = 1'b0;
    v_valid = 1'b0;
    v_data = {4{$urandom}};
    v_first = 1'b0;
    v_last = 1'b0;

    $display("test %s, lane %0d, seed %0d, period %0.3f ns, cases %s", test_name, lane_index, seed, period_ns, case_list);

    // First reset with llr_ready low; judging starts once the bench state is set
    tick();
    reset_fall_cycle = cycle;
    judging = 1'b1;
    ticks(FIRST_RESET_CYCLES);
    rst_n = 1'b1;
    reset_low = 1'b0;
    hold_ready_low = 1'b0;
    ticks(4);

    case (test_name)
      "latency", "random": begin
        foreach (names[i])
          play_case(names[i]);
      end
      "reset": test_reset(names[0]);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE k %0d", case_k);
    if (measure_latency) begin
      $display("FIGURE lane_latency %0d", worst_latency);
      if (worst_latency > 8 * case_k + 40)
        $display("note: lane_latency is above 8K + 40 = %0d", 8 * case_k + 40);
    end
    finish_bench();
  end

endmodule
