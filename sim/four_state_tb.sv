// Ratline-MIMO four-state control output check

`timescale 1ns/1ps

module four_state_tb;

  localparam int STIM_MAX = 4096;
  localparam int RESET_CYCLES = 32;
  localparam int WATCHDOG_CYCLES = 20000;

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

  string cases_dir;
  string case_name;
  logic [135:0] stimulus [0:STIM_MAX-1];
  logic [31:0] meta [0:7];
  int stimulus_lines;
  int expected_lines;

  int cycle = 0;
  int last_progress = 0;
  int words_seen = 0;
  int unknown_count = 0;
  int checked_cycles = 0;
  bit judging = 1'b0;
  bit finished = 1'b0;
  bit qualified = 1'b0;
  int unknown_by_output [11];
  int unknown_last [11];

  // Names of the judged outputs
  function automatic string output_name(input int index);
    case (index)
      0: return "s_axis_tready";
      1: return "m_axis_tvalid";
      2: return "m_axis_tlast";
      3: return "m_axis_tuser";
      4: return "s_axil_awready";
      5: return "s_axil_wready";
      6: return "s_axil_bvalid";
      7: return "s_axil_bresp";
      8: return "s_axil_arready";
      9: return "s_axil_rvalid";
      default: return "s_axil_rresp";
    endcase
  endfunction

  // Clocks: clk at 925 ps, clk_ctrl rising on every second clk rising edge
  initial begin
    clk = 1'b0;
    clk_ctrl = 1'b0;
    forever begin
      #0.463;
      clk_ctrl = ~clk_ctrl;
      clk = 1'b1;
      #0.462;
      clk = 1'b0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // Drive points a quarter period after the rising edges
  task automatic tick();
    @(posedge clk);
    #0.231;
  endtask

  task automatic ticks(input int count);
    repeat (count)
      tick();
  endtask

  task automatic ctrl_tick();
    @(posedge clk_ctrl);
    #0.231;
  endtask

  // Verdict as the last line
  task automatic finish_run(input string reason);
    if (finished)
      return;
    finished = 1'b1;
    $display("four_state: %0d cycles checked, %0d unknown samples, %0d LLR words", checked_cycles, unknown_count, words_seen);
    foreach (unknown_by_output[i])
      if (unknown_by_output[i] > 0)
        $display("four_state: %s unknown in %0d samples, the last in cycle %0d", output_name(i), unknown_by_output[i],
                 unknown_last[i]);
    if (reason != "")
      $display("four_state: %s", reason);
    if (reason == "" && unknown_count == 0)
      $display("FOUR_STATE PASS");
    else
      $display("FOUR_STATE FAIL");
    $finish;
  endtask

  // Report one control output that is X or Z
  task automatic judge(input int index, input logic [1:0] value, input bit qualifier);
    if ($isunknown(value) && (!qualified || qualifier === 1'b1)) begin
      unknown_count++;
      unknown_by_output[index]++;
      unknown_last[index] = cycle;
      if (unknown_by_output[index] <= 3)
        $display("four_state: cycle %0d: %s is %b", cycle, output_name(index), value);
    end
  endtask

  // Sample every control output half a period before the edge. With
  // +qualified, a payload flag counts only while its valid is high.
  always @(negedge clk) begin
    if (judging) begin
      checked_cycles++;
      judge(0, {1'b0, s_axis_tready}, 1'b1);
      judge(1, {1'b0, m_axis_tvalid}, 1'b1);
      judge(2, {1'b0, m_axis_tlast}, m_axis_tvalid);
      judge(3, {1'b0, m_axis_tuser}, m_axis_tvalid);
      judge(4, {1'b0, s_axil_awready}, 1'b1);
      judge(5, {1'b0, s_axil_wready}, 1'b1);
      judge(6, {1'b0, s_axil_bvalid}, 1'b1);
      judge(7, s_axil_bresp, s_axil_bvalid);
      judge(8, {1'b0, s_axil_arready}, 1'b1);
      judge(9, {1'b0, s_axil_rvalid}, 1'b1);
      judge(10, s_axil_rresp, s_axil_rvalid);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
        words_seen++;
        last_progress = cycle;
      end
    end
  end

  // Watchdog
  always @(posedge clk)
    if (judging && cycle - last_progress > WATCHDOG_CYCLES)
      finish_run($sformatf("watchdog: no progress for %0d cycles", WATCHDOG_CYCLES));

  // Output ready, low in a quarter of the cycles
  initial begin
    m_axis_tready = 1'b0;
    forever begin
      tick();
      m_axis_tready = ($urandom % 4) != 0;
    end
  end

  // Sample point before the next clk_ctrl edge
  task automatic ctrl_sample();
    @(negedge clk_ctrl);
    @(negedge clk);
  endtask

  // AXI4-Lite write with address and data together
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit response_done;
    ctrl_tick();
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      ctrl_sample();
      address_done |= s_axil_awvalid && s_axil_awready === 1'b1;
      data_done |= s_axil_wvalid && s_axil_wready === 1'b1;
      response_done = address_done && data_done && s_axil_bvalid === 1'b1;
      ctrl_tick();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
    end
    s_axil_bready = 1'b0;
    last_progress = cycle;
  endtask

  // AXI4-Lite read
  task automatic axil_read(input logic [11:0] address);
    bit address_done;
    bit response_done;
    ctrl_tick();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_done = 1'b0;
    response_done = 1'b0;
    while (!response_done) begin
      ctrl_sample();
      address_done |= s_axil_arvalid && s_axil_arready === 1'b1;
      response_done = address_done && s_axil_rvalid === 1'b1;
      ctrl_tick();
      s_axil_arvalid = !address_done;
    end
    s_axil_rready = 1'b0;
    last_progress = cycle;
  endtask

  // Hold one beat until it is taken
  task automatic send_beat(input logic [127:0] data, input logic [1:0] user, input logic last);
    bit taken;
    s_axis_tvalid = 1'b1;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      taken = s_axis_tready === 1'b1;
      tick();
    end
    s_axis_tvalid = 1'b0;
    last_progress = cycle;
  endtask

  // Case files
  task automatic load_case(input string name);
    for (int i = 0; i < 8; i++)
      meta[i] = 32'hFFFF_FFFF;
    $readmemh({cases_dir, "/", name, "/meta.hex"}, meta);
    if (meta[0] == 32'hFFFF_FFFF || $isunknown(meta[0]) || meta[0] > STIM_MAX)
      finish_run($sformatf("case %s: no usable meta.hex in %s", name, cases_dir));
    stimulus_lines = meta[0];
    expected_lines = meta[1];
    $readmemh({cases_dir, "/", name, "/stimulus.hex"}, stimulus, 0, stimulus_lines - 1);
    case_name = name;
  endtask

  // Play lines of the loaded case, stopping early at a given line
  task automatic play(input int stop_line);
    for (int i = 0; i < stimulus_lines && i < stop_line; i++) begin
      case (stimulus[i][135:132])
        4'd0: send_beat(stimulus[i][127:0], stimulus[i][129:128], stimulus[i][130]);
        4'd1: axil_write(stimulus[i][43:32], stimulus[i][31:0]);
        4'd2: ticks(int'(stimulus[i][31:0]));
        default: finish_run($sformatf("case %s: line %0d has op %0d", case_name, i, stimulus[i][135:132]));
      endcase
    end
  endtask

  // Whole case, then wait for its LLR words
  task automatic play_and_drain();
    int target;
    target = words_seen + expected_lines;
    play(stimulus_lines);
    while (words_seen < target)
      tick();
    ticks(200);
  endtask

  // Every register and the first unmapped offset
  task automatic read_registers();
    for (int address = 0; address <= 'h20; address += 4)
      axil_read(12'(address));
  endtask

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("dir=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("case=%s", name))
      name = "nss1";
    qualified = $test$plusargs("qualified");
    seed = 7;
    void'($urandom(seed));

    // Inputs idle and known, both resets low
    rst_n = 1'b0;
    rst_ctrl_n = 1'b0;
    scan_en = 1'b0;
    scan_in = 8'd0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 2'd0;
    s_axis_tlast = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;
    load_case(name);

    $display("four_state: case %s, %0d stimulus lines, %0d LLR words, %s flags", name, stimulus_lines, expected_lines,
             qualified ? "qualified" : "strict");
    $display("four_state: both resets low for %0d cycles from power-up", RESET_CYCLES);
    ticks(RESET_CYCLES);
    rst_n = 1'b1;
    rst_ctrl_n = 1'b1;
    judging = 1'b1;
    last_progress = cycle;

    $display("four_state: idle after reset, then registers");
    ticks(100);
    read_registers();

    $display("four_state: case %s", name);
    play_and_drain();

    $display("four_state: core reset in mid-traffic");
    play(stimulus_lines / 2);
    ticks(20);
    rst_n = 1'b0;
    ticks(16);
    rst_n = 1'b1;
    ticks(100);

    $display("four_state: control reset in mid-traffic");
    play(stimulus_lines / 2);
    rst_ctrl_n = 1'b0;
    ticks(16);
    rst_ctrl_n = 1'b1;
    ticks(100);

    $display("four_state: both resets, then case %s again", name);
    rst_n = 1'b0;
    rst_ctrl_n = 1'b0;
    ticks(16);
    rst_n = 1'b1;
    rst_ctrl_n = 1'b1;
    ticks(20);
    play_and_drain();
    read_registers();
    finish_run("");
  end

endmodule
