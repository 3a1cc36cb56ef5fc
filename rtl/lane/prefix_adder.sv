// Parallel-prefix adder
module prefix_adder #(
  parameter int W = 20
) (
  input  logic [W-1:0] a,
  input  logic [W-1:0] b,
  input  logic         carry_in,
  output logic [W-1:0] sum,
  output logic         carry_out
);

  localparam int LEVELS = $clog2(W);

  logic [W-1:0] propagate;
  logic [W-1:0] generate_in;

  // Take the carry input into the generate of bit 0
  assign propagate = a ^ b;
  assign generate_in = (a & b) | {{(W - 1){1'b0}}, propagate[0] & carry_in};

  // Join every bit with the bit a span below it, the span doubling at each
  // level, as in Kogge and Stone's tree. Every node drives two others at most,
  // so no level waits on a long net. Bits below the span are complete and pass
  // through.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [W-1:0] group_g;
    logic [W-1:0] group_p;

    if (l == 0) begin : g_bits
      assign group_g = generate_in;
      assign group_p = propagate;
    end else begin : g_tree
      localparam int SPAN = 1 << (l - 1);
      localparam logic [W-1:0] DONE = (W)'((1 << SPAN) - 1);

      assign group_g = g_level[l-1].group_g | (g_level[l-1].group_p & (g_level[l-1].group_g << SPAN));
      assign group_p = g_level[l-1].group_p & ((g_level[l-1].group_p << SPAN) | DONE);
    end
  end

  // Sum from the carry into each bit
  assign sum = propagate ^ {g_level[LEVELS].group_g[W-2:0], carry_in};
  assign carry_out = g_level[LEVELS].group_g[W-1];

endmodule
