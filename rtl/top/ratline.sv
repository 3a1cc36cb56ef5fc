// Ratline-MIMO top level
module ratline (
  input  logic         clk,
  input  logic         clk_ctrl,
  input  logic         rst_n,
  input  logic         rst_ctrl_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [191:0] m_axis_tdata,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready
);

  logic              core_sync_n;
  logic              core_rst_n;
  logic              distribution_rst_n;
  logic              merge_rst_n;
  logic [2:0]        counter_hold_n;
  logic              counter_rst_n;
  logic              ctrl_rst_n;
  logic              core_rst_ctrl_n;

  logic [127:0]      in_data;
  logic [1:0]        in_user;
  logic              in_last;
  logic [1:0]        in_nss_m1;
  logic [7:0]        in_mod;
  logic [11:0]       in_scale;
  logic [7:0]        in_tones_m4;
  logic              in_valid;
  logic              in_ready;
  logic [1:0]        cfg_nss_m1;
  logic [7:0]        cfg_mod;
  logic [11:0]       cfg_scale;
  logic [7:0]        cfg_tones_m4;

  logic [191:0]      frontend_r_data;
  logic              frontend_r_setting;
  logic              frontend_r_valid;
  logic              frontend_r_ready;
  logic [127:0]      frontend_v_data;
  logic              frontend_v_first;
  logic              frontend_v_last;
  logic              frontend_v_valid;
  logic              frontend_v_ready;
  logic              ev_ppdu;
  logic              ev_error;
  logic              frontend_busy;

  logic [3:0][191:0] r_data;
  logic [3:0]        r_setting;
  logic [3:0]        r_valid;
  logic [3:0]        r_ready;
  logic [127:0]      v_data;
  logic              v_first;
  logic              v_last;
  logic [3:0]        v_valid;
  logic [3:0]        v_ready;

  logic [3:0][191:0] llr_data;
  logic [3:0]        llr_first;
  logic [3:0]        llr_last;
  logic [3:0]        llr_valid;
  logic [3:0]        llr_ready;
  logic [3:0]        credit_return;
  logic              word_sent;

  logic              input_busy;
  logic              distribution_busy;
  logic              output_busy;
  logic              status_busy;
  logic [31:0]       ppdus;
  logic [31:0]       words;
  logic [31:0]       errors;

  logic [7:0]        chain_lane0;
  logic [7:0]        chain_lane1;
  logic [7:0]        chain_lane2;
  logic [7:0]        chain_lane3;

  // Synchronise the resets
  reset_sync u_core_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_sync_n)
  );

  // Register the core reset, with a copy for the distribution and one for the merge strip
  // Each copy sits beside its own unit instead of one flop reaching across
  // the die. Synthesis merges equal flops, so every copy carries the keep
  // attribute.
  (* keep *)
  always_ff @(posedge clk) begin
    core_rst_n <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    distribution_rst_n <= core_sync_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    merge_rst_n <= core_sync_n;
  end

  reset_sync u_ctrl_reset_sync (
    .clk(clk_ctrl),
    .rst_n_in(rst_ctrl_n),
    .rst_n_out(ctrl_rst_n)
  );

  // Pass the core reset to the control clock, a timed path between related clocks
  always_ff @(posedge clk_ctrl) begin
    core_rst_ctrl_n <= core_rst_n;
  end

  // Hold the counters' reset back until the register port has closed
  // The port's readies fall up to two clk_ctrl edges after core_rst_n, so
  // the counters and the busy flag enter reset four clk edges after it, and
  // a read accepted before then returns the count from before the reset.
  // The reset ends with core_rst_n, before the port reopens.
  always_ff @(posedge clk) begin
    counter_hold_n <= {counter_hold_n[1:0], core_rst_n};
  end

  always_ff @(posedge clk) begin
    counter_rst_n <= core_sync_n | counter_hold_n[2];
  end

  // Buffer the input stream
  input_buffer u_input_buffer (
    .clk(clk),
    .rst_n(core_rst_n),
    .port_rst_n(core_sync_n),
    .scan_en(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .cfg_nss_m1(cfg_nss_m1),
    .cfg_mod(cfg_mod),
    .cfg_scale(cfg_scale),
    .cfg_tones_m4(cfg_tones_m4),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .in_nss_m1(in_nss_m1),
    .in_mod(in_mod),
    .in_scale(in_scale),
    .in_tones_m4(in_tones_m4),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .busy(input_busy)
  );

  // Front end
  frontend u_frontend (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(chain_lane0),
    .in_data(in_data),
    .in_user(in_user),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .cfg_nss_m1(in_nss_m1),
    .cfg_mod(in_mod),
    .cfg_scale(in_scale),
    .cfg_tones_m4(in_tones_m4),
    .r_data(frontend_r_data),
    .r_setting(frontend_r_setting),
    .r_valid(frontend_r_valid),
    .r_ready(frontend_r_ready),
    .v_data(frontend_v_data),
    .v_first(frontend_v_first),
    .v_last(frontend_v_last),
    .v_valid(frontend_v_valid),
    .v_ready(frontend_v_ready),
    .ev_ppdu(ev_ppdu),
    .ev_error(ev_error),
    .busy(frontend_busy)
  );

  // Steer R words and vectors to the lanes
  distribution u_distribution (
    .clk(clk),
    .rst_n(distribution_rst_n),
    .scan_en(scan_en),
    .frontend_r_data(frontend_r_data),
    .frontend_r_setting(frontend_r_setting),
    .frontend_r_valid(frontend_r_valid),
    .frontend_r_ready(frontend_r_ready),
    .frontend_v_data(frontend_v_data),
    .frontend_v_first(frontend_v_first),
    .frontend_v_last(frontend_v_last),
    .frontend_v_valid(frontend_v_valid),
    .frontend_v_ready(frontend_v_ready),
    .r_data(r_data),
    .r_setting(r_setting),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid),
    .v_ready(v_ready),
    .credit_return(credit_return),
    .busy(distribution_busy)
  );

  // Lanes
  lane u_lane0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(chain_lane0),
    .scan_out(chain_lane1),
    .r_data(r_data[0]),
    .r_setting(r_setting[0]),
    .r_valid(r_valid[0]),
    .r_ready(r_ready[0]),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid[0]),
    .v_ready(v_ready[0]),
    .llr_data(llr_data[0]),
    .llr_first(llr_first[0]),
    .llr_last(llr_last[0]),
    .llr_valid(llr_valid[0]),
    .llr_ready(llr_ready[0])
  );

  lane u_lane1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(chain_lane1),
    .scan_out(chain_lane2),
    .r_data(r_data[1]),
    .r_setting(r_setting[1]),
    .r_valid(r_valid[1]),
    .r_ready(r_ready[1]),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid[1]),
    .v_ready(v_ready[1]),
    .llr_data(llr_data[1]),
    .llr_first(llr_first[1]),
    .llr_last(llr_last[1]),
    .llr_valid(llr_valid[1]),
    .llr_ready(llr_ready[1])
  );

  lane u_lane2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(chain_lane2),
    .scan_out(chain_lane3),
    .r_data(r_data[2]),
    .r_setting(r_setting[2]),
    .r_valid(r_valid[2]),
    .r_ready(r_ready[2]),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid[2]),
    .v_ready(v_ready[2]),
    .llr_data(llr_data[2]),
    .llr_first(llr_first[2]),
    .llr_last(llr_last[2]),
    .llr_valid(llr_valid[2]),
    .llr_ready(llr_ready[2])
  );

  lane u_lane3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .scan_in(chain_lane3),
    .scan_out(scan_out),
    .r_data(r_data[3]),
    .r_setting(r_setting[3]),
    .r_valid(r_valid[3]),
    .r_ready(r_ready[3]),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid[3]),
    .v_ready(v_ready[3]),
    .llr_data(llr_data[3]),
    .llr_first(llr_first[3]),
    .llr_last(llr_last[3]),
    .llr_valid(llr_valid[3]),
    .llr_ready(llr_ready[3])
  );

  // Merge the lanes onto the output stream
  merge u_merge (
    .clk(clk),
    .rst_n(merge_rst_n),
    .port_rst_n(core_sync_n),
    .scan_en(scan_en),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .credit_return(credit_return),
    .word_sent(word_sent),
    .busy(output_busy)
  );

  // Count events
  event_counter u_ppdus (
    .clk(clk),
    .rst_n(counter_rst_n),
    .scan_en(scan_en),
    .increment(ev_ppdu),
    .count(ppdus)
  );

  event_counter u_words (
    .clk(clk),
    .rst_n(counter_rst_n),
    .scan_en(scan_en),
    .increment(word_sent),
    .count(words)
  );

  event_counter u_errors (
    .clk(clk),
    .rst_n(counter_rst_n),
    .scan_en(scan_en),
    .increment(ev_error),
    .count(errors)
  );

  // Collect the busy flags, held while the counters' reset waits
  always_ff @(posedge clk) begin
    if (!counter_rst_n)
      status_busy <= 1'b0;
    else if (core_rst_n)
      status_busy <= frontend_busy | input_busy | distribution_busy | output_busy;
  end

  // Registers on the control clock
  axil_regs u_axil_regs (
    .clk_ctrl(clk_ctrl),
    .rst_n(ctrl_rst_n),
    .core_rst_n(core_rst_ctrl_n),
    .scan_en(scan_en),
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
    .s_axil_rready(s_axil_rready),
    .status_busy(status_busy),
    .ppdus(ppdus),
    .words(words),
    .errors(errors),
    .cfg_nss_m1(cfg_nss_m1),
    .cfg_mod(cfg_mod),
    .cfg_scale(cfg_scale),
    .cfg_tones_m4(cfg_tones_m4)
  );

endmodule
