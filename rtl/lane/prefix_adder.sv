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

  // Bits that take a partner at a level, and the partner of each block
  function automatic logic [W-1:0] upper_mask(input int level);
    for (int i = 0; i < W; i++) begin
      upper_mask[i] = ((i >> (level - 1)) & 1) == 1;
    end
  endfunction

  function automatic logic [W-1:0] partner_mask(input int level);
    for (int i = 0; i < W; i++) begin
      partner_mask[i] = (i % (2 << (level - 1))) == (1 << (level - 1)) - 1;
    end
  endfunction

  logic [W-1:0] propagate;
  logic [W-1:0] generate_in;

  // Take the carry input into the generate of bit 0
  assign propagate = a ^ b;
  assign generate_in = (a & b) | {{(W - 1){1'b0}}, propagate[0] & carry_in};

  // Join each block with the top bit of the block below it, as in Sklansky's tree.
  // Each level spreads its partner bits upwards by shifts, which leave plain
  // wires once the masks are folded in.
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    logic [W-1:0] group_g;
    logic [W-1:0] group_p;

    if (l == 0) begin : g_bits
      assign group_g = generate_in;
      assign group_p = propagate;
    end else begin : g_tree
      localparam logic [W-1:0] UPPER = upper_mask(l);
      localparam logic [W-1:0] PARTNER = partner_mask(l);

      logic [W-1:0] spread_g;
      logic [W-1:0] spread_p;

      always_comb begin
        spread_g = (g_level[l-1].group_g & PARTNER) << 1;
        spread_p = (g_level[l-1].group_p & PARTNER) << 1;
        for (int k = 0; k < l - 1; k++) begin
          spread_g = spread_g | (spread_g << (1 << k));
          spread_p = spread_p | (spread_p << (1 << k));
        end
      end

      assign group_g = g_level[l-1].group_g | (g_level[l-1].group_p & spread_g & UPPER);
      assign group_p = g_level[l-1].group_p & (spread_p | ~UPPER);
    end
  end

  // Sum from the carry into each bit
  assign sum = propagate ^ {g_level[LEVELS].group_g[W-2:0], carry_in};
  assign carry_out = g_level[LEVELS].group_g[W-1];

endmodule
