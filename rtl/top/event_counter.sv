// Event counter
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic gated_clk;

  // Clock only on an event or in reset
  clock_gate u_gate (
    .clk(clk),
    .enable(increment | ~rst_n),
    .test_enable(scan_en),
    .gclk(gated_clk)
  );

  // Count and wrap
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 32'd1;
  end

endmodule
