// Merge strip and output stage
module merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0][191:0]     llr_data,
  input  logic [3:0]            llr_first,
  input  logic [3:0]            llr_last,
  input  logic [3:0]            llr_valid,
  output logic [3:0]            llr_ready,
  output logic [191:0]          m_axis_tdata,
  output logic                  m_axis_tuser,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  output logic [3:0]            credit_return,
  output logic                  word_sent,
  output logic                  busy
);

  logic [3:0][191:0] merge_data;
  logic [3:0]        merge_first;
  logic [3:0]        merge_last;
  logic [3:0]        merge_full;
  logic [3:0]        merge_full_next;
  logic [3:0]        merge_clk;
  logic [3:0]        load;
  logic [3:0]        leave;
  logic [1:0]        turn;
  logic              take;
  logic              output_clk;

  assign load = llr_valid & llr_ready;

  // Hold one word per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_gate (
      .clk(clk),
      .enable(load[lane] | ~rst_n),
      .test_enable(scan_en),
      .gclk(merge_clk[lane])
    );

    logic [193:0] word;

    always_ff @(posedge merge_clk[lane]) begin
      word <= {llr_first[lane], llr_last[lane], llr_data[lane]};
    end

    assign {merge_first[lane], merge_last[lane], merge_data[lane]} = word;
  end

  // Take the lanes in turn
  // The tready pin enables the output register directly, since a registered copy would
  // arrive one cycle after the transfer that it has to follow.
  assign take = merge_full[turn] & (~m_axis_tvalid | m_axis_tready);
  assign leave = {3'b000, take} << turn;
  assign merge_full_next = (merge_full & ~leave) | load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_full <= '0;
      llr_ready <= '0;
      turn <= '0;
      credit_return <= '0;
      m_axis_tvalid <= 1'b0;
    end else begin
      merge_full <= merge_full_next;
      llr_ready <= ~merge_full_next;
      turn <= turn + {1'b0, take};
      credit_return <= leave;
      m_axis_tvalid <= take | (m_axis_tvalid & ~m_axis_tready);
    end
  end

  // Register the output word
  clock_gate u_output_gate (
    .clk(clk),
    .enable(take | ~rst_n),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= merge_data[turn];
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      m_axis_tuser <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tuser <= merge_first[turn];
      m_axis_tlast <= merge_last[turn];
    end
  end

  assign word_sent = m_axis_tvalid & m_axis_tready;
  assign busy = m_axis_tvalid;

endmodule
