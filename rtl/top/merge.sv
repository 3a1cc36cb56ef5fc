// Merge strip and output stage
module merge (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  port_rst_n,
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

  localparam int WIDTH = 194;
  localparam int GROUPS = 8;
  localparam int GROUP_WIDTH = (WIDTH + GROUPS - 1) / GROUPS;

  logic [3:0][WIDTH-1:0] merge_word;
  logic [3:0]            merge_full;
  logic [3:0]            merge_full_next;
  logic [3:0]            merge_clk;
  logic [3:0]            load;
  logic [3:0]            leave;
  logic [3:0]            turn;
  logic [3:0]            turn_next;
  logic                  head_full;
  logic                  head_full_next;
  logic                  take;
  logic                  advance;
  logic                  fill;
  logic [WIDTH-1:0]      next_word;
  logic [WIDTH-1:0]      skid_word;
  logic                  skid_valid;
  logic                  skid_valid_next;
  logic                  skid_clk;
  logic                  output_open;
  logic                  output_clk;
  logic [191:0]          port_data;
  logic [1:0]            port_flags;

  assign load = llr_valid & llr_ready;

  // Hold one word per lane
  // The word registers have no reset, so their clock gates open on a load
  // alone and take no reset into their enables.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    clock_gate u_gate (
      .clk(clk),
      .enable(load[lane]),
      .test_enable(scan_en),
      .gclk(merge_clk[lane])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge merge_clk[lane]) begin
      word <= {llr_first[lane], llr_last[lane], llr_data[lane]};
    end

    assign merge_word[lane] = word;
  end

  // Take the lanes in turn
  // Whether the lane in turn holds a word is registered a cycle ahead, and
  // only the skid register's state gates a take, so m_axis_tready reaches no
  // logic behind the port's own flops.
  assign take = head_full & ~skid_valid;
  assign leave = take ? turn : 4'b0000;
  assign merge_full_next = (merge_full & ~leave) | load;
  assign turn_next = take ? {turn[2:0], turn[3]} : turn;
  assign head_full_next = |(merge_full_next & turn_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_full <= '0;
      llr_ready <= '0;
      turn <= 4'b0001;
      head_full <= 1'b0;
      credit_return <= '0;
    end else begin
      merge_full <= merge_full_next;
      llr_ready <= ~merge_full_next;
      turn <= turn_next;
      head_full <= head_full_next;
      credit_return <= leave;
    end
  end

  // Select the lane's word by group
  // Each group of output bits has its own copy of the turn, to keep the
  // select's fanout low along the strip. A copy equals the turn in every
  // cycle, so it rotates itself on a take, and only take runs along the
  // strip. Synthesis merges equal flops, so each copy carries the keep
  // attribute.
  for (genvar group = 0; group < GROUPS; group++) begin : g_select
    localparam int LOW = group * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH < WIDTH ? LOW + GROUP_WIDTH : WIDTH) - 1;
    localparam int SIZE = HIGH - LOW + 1;

    logic [3:0] copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n)
        copy <= 4'b0001;
      else if (take)
        copy <= {copy[2:0], copy[3]};
    end

    assign next_word[HIGH:LOW] = (merge_word[0][HIGH:LOW] & {SIZE{copy[0]}})
                               | (merge_word[1][HIGH:LOW] & {SIZE{copy[1]}})
                               | (merge_word[2][HIGH:LOW] & {SIZE{copy[2]}})
                               | (merge_word[3][HIGH:LOW] & {SIZE{copy[3]}});
  end

  // Follow the selected word while the skid register is empty
  // It then already holds a word that is taken while the port stalls, and its
  // clock gate opens on a flop alone.
  clock_gate u_skid_gate (
    .clk(clk),
    .enable(~skid_valid),
    .test_enable(scan_en),
    .gclk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= next_word;
  end

  // Register the port
  // The tready pin reaches only the port's valid and data, the skid register's
  // valid and the handshake flop. The busy flag follows m_axis_tvalid a cycle
  // late, which leaves no gap in BUSY because the credit of a taken word is
  // still out in the cycle in which the word reaches the port.
  assign advance = ~m_axis_tvalid | m_axis_tready;
  assign fill = advance & (skid_valid | take);
  assign skid_valid_next = ~advance & (skid_valid | take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      word_sent <= 1'b0;
      busy <= 1'b0;
      port_flags <= 2'b00;
    end else begin
      skid_valid <= skid_valid_next;
      word_sent <= m_axis_tvalid & m_axis_tready;
      busy <= m_axis_tvalid;
      if (fill)
        port_flags <= skid_valid ? skid_word[193:192] : next_word[193:192];
    end
  end

  // Drop the valid a cycle ahead of the reset
  // port_rst_n leads rst_n by one cycle, so no word leaves on the edge that
  // clears word_sent and WORDS counts every word taken. Both must be high
  // to raise it again.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      m_axis_tvalid <= 1'b0;
    else
      m_axis_tvalid <= ~advance | skid_valid | take;
  end

  // Load the data on each fill
  // With advance, the gate's enable head_full | skid_valid opens on exactly
  // the fills, and its path starts at two flops. A flop of its own for the
  // enable took m_axis_tready into its next state, across the merge strip.
  // The data bits have no reset, so the enable takes no reset either.
  assign output_open = head_full | skid_valid;

  clock_gate u_output_gate (
    .clk(clk),
    .enable(output_open),
    .test_enable(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (advance)
      port_data <= skid_valid ? skid_word[191:0] : next_word[191:0];
  end

  assign {m_axis_tuser, m_axis_tlast} = port_flags;
  assign m_axis_tdata = port_data;

endmodule
