// Distance and metric of a first child from its odd multiple
module child_metric (
  input  logic [19:0]  magnitude,
  input  logic         negative,
  input  logic [17:0]  metric,
  input  logic [2:0]   level,
  input  logic [19:0]  odd,
  input  logic         absent,
  output logic [37:0]  look
);

  logic        positive;
  logic [20:0] error_up;
  logic [20:0] error_down;
  logic [18:0] metric_up;
  logic [18:0] metric_down;
  logic [18:0] metric_clamp;
  logic        clamped;
  logic [14:0] error_sat;
  logic [17:0] child_metric;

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
