// Input stream buffer
module input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [127:0] in_data,
  output logic [1:0]   in_user,
  output logic         in_last,
  output logic         in_valid,
  input  logic         in_ready,
  output logic         busy
);

  localparam int WIDTH = 131;
  localparam int DEPTH = 3;

  logic [WIDTH-1:0] pin_beat;
  logic             pin_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] write;
  logic [DEPTH-1:0] next_valid;
  logic [DEPTH-1:0] entry_clk;
  logic             pop;

  // Capture the pins
  always_ff @(posedge clk) begin
    pin_beat <= {s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= s_axis_tvalid & s_axis_tready;
  end

  // Shift down on a pop, then fill the lowest free entry
  assign pop = entry_valid[0] & in_ready;
  assign shifted_valid = pop ? {1'b0, entry_valid[DEPTH-1:1]} : entry_valid;
  assign write[0] = pin_valid & ~shifted_valid[0];

  for (genvar i = 1; i < DEPTH; i++) begin : g_write
    assign write[i] = pin_valid & ~shifted_valid[i] & shifted_valid[i-1];
  end

  assign next_valid = shifted_valid | write;

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= next_valid;
  end

  // Gate each entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(pop | write[i] | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    if (i == DEPTH - 1) begin : g_last
      always_ff @(posedge entry_clk[i]) begin
        word <= pin_beat;
      end
    end else begin : g_inner
      always_ff @(posedge entry_clk[i]) begin
        word <= write[i] ? pin_beat : entry[i+1];
      end
    end

    assign entry[i] = word;
  end

  // Keep room for the beat in flight and the next one
  always_ff @(posedge clk) begin
    if (!rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ~next_valid[DEPTH-1] & ~(next_valid[DEPTH-2] & s_axis_tready);
  end

  assign in_valid = entry_valid[0];
  assign {in_last, in_user, in_data} = entry[0];
  assign busy = pin_valid | entry_valid[0];

endmodule
