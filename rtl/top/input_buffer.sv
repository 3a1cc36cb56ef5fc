// Input stream buffer
//
// The port register, then three entries used in turn. A beat is written
// into the entry that the write slot names and read from the one that the
// read slot names, so that the front end's in_ready reaches only the read
// slot, the fill count and s_axis_tready, and never an entry's load or its
// clock gate.
module input_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,
  input  logic         scan_en,
  input  logic [127:0] s_axis_tdata,
  input  logic [1:0]   s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [1:0]   cfg_nss_m1,
  input  logic [7:0]   cfg_mod,
  input  logic [11:0]  cfg_scale,
  input  logic [7:0]   cfg_tones_m4,
  output logic [127:0] in_data,
  output logic [1:0]   in_user,
  output logic         in_last,
  output logic [1:0]   in_nss_m1,
  output logic [7:0]   in_mod,
  output logic [11:0]  in_scale,
  output logic [7:0]   in_tones_m4,
  output logic         in_valid,
  input  logic         in_ready,
  output logic         busy
);

  localparam int WIDTH = 161;
  localparam int DEPTH = 3;

  logic [WIDTH-1:0] pin_beat;
  logic             pin_valid;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0] filled;
  logic [DEPTH-1:0] next_filled;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] entry_clk;
  logic             pop;
  logic [WIDTH-1:0] head;

  // Capture the pins, with the settings of the same cycle
  // Each beat carries the register fields from its handshake, so that a
  // first column that waits here still starts its PPDU with them. The
  // fields come from the clk_ctrl domain, a timed path of one core period.
  always_ff @(posedge clk) begin
    pin_beat <= {cfg_tones_m4, cfg_scale, cfg_mod, cfg_nss_m1, s_axis_tlast, s_axis_tuser, s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pin_valid <= 1'b0;
    else
      pin_valid <= s_axis_tvalid & s_axis_tready;
  end

  // Fill count as a thermometer: filled[k] while more than k beats wait.
  // A beat on the pins always finds a free entry: s_axis_tready takes a beat
  // only while at most one beat waits, or two with none in flight, so at
  // most two wait when it reaches pin_beat.
  assign pop = filled[0] & in_ready;

  always_comb begin
    next_filled = filled;
    if (pin_valid & ~pop)
      next_filled = {filled[DEPTH-2:0], 1'b1};
    else if (~pin_valid & pop)
      next_filled = {1'b0, filled[DEPTH-1:1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      filled <= '0;
    else
      filled <= next_filled;
  end

  // The slots step round the entries, one-hot
  always_ff @(posedge clk) begin
    if (!rst_n)
      write_slot <= 3'b001;
    else if (pin_valid)
      write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_slot <= 3'b001;
    else if (pop)
      read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
  end

  // Gate each entry on its write
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable((pin_valid & write_slot[i]) | ~rst_n),
      .test_enable(scan_en),
      .gclk(entry_clk[i])
    );

    logic [WIDTH-1:0] word;

    always_ff @(posedge entry_clk[i]) begin
      word <= pin_beat;
    end

    assign entry[i] = word;
  end

  // The oldest beat goes to the front end
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot[i])
        head = entry[i];
    end
  end

  // Keep room for the beat in flight and the next one
  // port_rst_n runs a cycle ahead of rst_n, so the port closes on the edge
  // before the buffer clears and takes no beat that the reset would drop.
  // Both must be high to reopen, which keeps the release as it was.
  always_ff @(posedge clk) begin
    if (!rst_n || !port_rst_n)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ~next_filled[DEPTH-1] & ~(next_filled[DEPTH-2] & s_axis_tready);
  end

  assign in_valid = filled[0];
  assign {in_tones_m4, in_scale, in_mod, in_nss_m1, in_last, in_user, in_data} = head;
  assign busy = pin_valid | filled[0];

endmodule
