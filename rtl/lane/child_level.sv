// Level of a first child and its odd multiple
module child_level (
  input  logic [19:0]  magnitude,
  input  logic [14:0]  diagonal,
  input  logic [132:0] odds,
  input  logic [2:0]   kmax,
  output logic [2:0]   level,
  output logic [19:0]  odd
);

  logic [19:0] multiple [0:15];
  logic [7:1]  above;

  // Multiples 1r to 15r, the even ones being the thresholds 2k r
  always_comb begin
    multiple[0] = 20'd0;
    multiple[1] = {5'd0, diagonal};
    for (int i = 0; i < 7; i++) begin
      multiple[2 * i + 3] = {1'b0, odds[19 * i +: 19]};
    end
    multiple[2] = {4'd0, diagonal, 1'b0};
    multiple[4] = {3'd0, diagonal, 2'b0};
    multiple[6] = {odds[0 +: 19], 1'b0};
    multiple[8] = {2'd0, diagonal, 3'b0};
    multiple[10] = {odds[19 +: 19], 1'b0};
    multiple[12] = {odds[0 +: 18], 2'b0};
    multiple[14] = {odds[38 +: 19], 1'b0};
  end

  // Compare with every threshold below the level count
  logic [7:1] reaches;

  for (genvar k = 1; k <= 7; k++) begin : g_threshold
    prefix_adder #(.W(20)) u_compare (
      .a(magnitude),
      .b(~multiple[2 * k]),
      .carry_in(1'b1),
      .sum(),
      .carry_out(reaches[k])
    );
  end

  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      above[k] = (3'(k) <= kmax) && reaches[k];
    end
  end

  // Level and its odd multiple (2u+1) r.
  // The compares form a thermometer code, so pick the odd multiple by the code's
  // top edge rather than through the encoded level.
  logic [7:0] at_level;

  always_comb begin
    at_level[0] = !above[1];
    for (int k = 1; k < 7; k++) begin
      at_level[k] = above[k] && !above[k + 1];
    end
    at_level[7] = above[7];
  end

  always_comb begin
    level = 3'd0;
    for (int k = 1; k <= 7; k++) begin
      if (above[k]) begin
        level = 3'(k);
      end
    end
    odd = '0;
    for (int k = 0; k <= 7; k++) begin
      odd = odd | ({20{at_level[k]}} & multiple[2 * k + 1]);
    end
  end

endmodule
