// First child of a path at the next layer
module child_slicer (
  input  logic [19:0]  magnitude,
  input  logic         negative,
  input  logic [17:0]  metric,
  input  logic [14:0]  diagonal,
  input  logic [132:0] odds,
  input  logic [2:0]   kmax,
  input  logic         absent,
  output logic [37:0]  look
);

  logic [19:0] multiple [0:15];
  logic [7:1]  above;
  logic [2:0]  level;
  logic [19:0] odd;
  logic        positive;
  logic [20:0] error_up;
  logic [20:0] error_down;
  logic [18:0] metric_up;
  logic [18:0] metric_down;
  logic [18:0] metric_clamp;
  logic        clamped;
  logic [14:0] error_sat;
  logic [17:0] child_metric;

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

  // Distance and metric on both sides, chosen by the sign of the distance
  prefix_adder #(.W(21)) u_error_up (
    .a({1'b0, magnitude}),
    .b(~{1'b0, odd}),
    .carry_in(1'b1),
    .sum(error_up),
    .carry_out()
  );

  prefix_adder #(.W(21)) u_error_down (
    .a({1'b0, odd}),
    .b(~{1'b0, magnitude}),
    .carry_in(1'b1),
    .sum(error_down),
    .carry_out()
  );

  assign positive = !error_up[20];

  // Metric on each side as three terms, reduced to two before the carry tree
  logic [18:0] base;
  logic [18:0] plus_magnitude;
  logic [18:0] minus_magnitude;
  logic [18:0] plus_odd;
  logic [18:0] minus_odd;
  logic [18:0] up_sum;
  logic [18:0] up_carry;
  logic [18:0] down_sum;
  logic [18:0] down_carry;

  assign base = {1'b0, metric};
  assign plus_magnitude = {1'b0, magnitude[17:0]};
  assign minus_magnitude = ~{1'b0, magnitude[17:0]};
  assign plus_odd = {1'b0, odd[17:0]};
  assign minus_odd = ~{1'b0, odd[17:0]};
  assign up_sum = base ^ plus_magnitude ^ minus_odd;
  assign up_carry = {(base[17:0] & plus_magnitude[17:0]) | (base[17:0] & minus_odd[17:0]) | (plus_magnitude[17:0] & minus_odd[17:0]), 1'b0};
  assign down_sum = base ^ plus_odd ^ minus_magnitude;
  assign down_carry = {(base[17:0] & plus_odd[17:0]) | (base[17:0] & minus_magnitude[17:0]) | (plus_odd[17:0] & minus_magnitude[17:0]), 1'b0};

  prefix_adder #(.W(19)) u_metric_up (
    .a(up_sum),
    .b(up_carry),
    .carry_in(1'b1),
    .sum(metric_up),
    .carry_out()
  );

  prefix_adder #(.W(19)) u_metric_down (
    .a(down_sum),
    .b(down_carry),
    .carry_in(1'b1),
    .sum(metric_down),
    .carry_out()
  );

  prefix_adder #(.W(19)) u_metric_clamp (
    .a(base),
    .b(19'd32767),
    .carry_in(1'b0),
    .sum(metric_clamp),
    .carry_out()
  );

  // Hold the distance and the metric at the clamp
  assign clamped = positive && (error_up > 21'd32767);
  assign error_sat = clamped ? 15'd32767 : positive ? error_up[14:0] : error_down[14:0];
  assign child_metric = clamped ? metric_clamp[17:0] : positive ? metric_up[17:0] : metric_down[17:0];

  assign look = absent ? {metric, negative, 3'd0, 1'b0, 15'd0}
                       : {child_metric, negative, level, !positive, error_sat};

endmodule
