// Next Schnorr-Euchner child from the two run fronts
module child_former (
  input  logic [42:0] fronts,
  input  logic [17:0] outer_term,
  input  logic        outer_carry,
  input  logic [17:0] inner_term,
  input  logic        inner_carry,
  input  logic [17:0] parent_metric,
  input  logic [15:0] two_r,
  input  logic [3:0]  top_level,
  output logic        valid,
  output logic [17:0] metric,
  output logic        negative,
  output logic [3:0]  magnitude,
  output logic [42:0] fronts_next,
  output logic        take,
  output logic        outer_negative,
  output logic [3:0]  outer_magnitude,
  output logic        inner_negative,
  output logic [3:0]  inner_magnitude
);

  logic               sigma;
  logic               prefer_outer;
  logic [3:0]         outer_f;
  logic signed [4:0]  inner_f;
  logic               outer_ok;
  logic               inner_ok;
  logic               take_outer;
  logic [14:0]        distance;
  logic [17:0]        metric_clamp;
  logic               clamped;
  logic signed [5:0]  inner_folded;
  logic [3:0]         outer_f_next;
  logic signed [4:0]  inner_f_next;

  // Unpack the fronts
  assign sigma = fronts[42];
  assign prefer_outer = fronts[41];
  assign outer_f = fronts[40:37];
  assign inner_f = fronts[20:16];

  // Runs left within the constellation
  assign outer_ok = ({1'b0, outer_f} + 5'd2) <= {1'b0, top_level};
  assign inner_ok = ($signed({inner_f[4], inner_f}) - 6'sd2) >= -$signed({2'b00, top_level});

  // Runs alternate, outer first when preferred, until one is exhausted
  assign take_outer = (prefer_outer && outer_ok) || !inner_ok;
  assign valid = outer_ok || inner_ok;
  assign take = take_outer;

  // Add 2r to both fronts and sum both metrics, then pick the run taken.
  // The caller gives each front's distance as an add term and a carry, so that a
  // negated front needs no carry of its own ahead of these sums.
  logic [17:0] step;
  logic [17:0] outer_sum;
  logic [17:0] inner_sum;
  logic [17:0] outer_metric;
  logic [17:0] inner_metric;
  logic [17:0] outer_save_sum;
  logic [17:0] outer_save_carry;
  logic [17:0] inner_save_sum;
  logic [17:0] inner_save_carry;
  logic        outer_clamped;
  logic        inner_clamped;
  logic [17:0] distance_sum;

  assign step = {2'b00, two_r};

  prefix_adder #(.W(18)) u_outer_add (
    .a(outer_term),
    .b(step),
    .carry_in(outer_carry),
    .sum(outer_sum),
    .carry_out()
  );

  prefix_adder #(.W(18)) u_inner_add (
    .a(inner_term),
    .b(step),
    .carry_in(inner_carry),
    .sum(inner_sum),
    .carry_out()
  );

  // Reduce the three metric terms to two before each carry tree
  assign outer_save_sum = parent_metric ^ outer_term ^ step;
  assign outer_save_carry = {(parent_metric[16:0] & outer_term[16:0]) | (parent_metric[16:0] & step[16:0]) | (outer_term[16:0] & step[16:0]), 1'b0};
  assign inner_save_sum = parent_metric ^ inner_term ^ step;
  assign inner_save_carry = {(parent_metric[16:0] & inner_term[16:0]) | (parent_metric[16:0] & step[16:0]) | (inner_term[16:0] & step[16:0]), 1'b0};

  prefix_adder #(.W(18)) u_outer_metric_add (
    .a(outer_save_sum),
    .b(outer_save_carry),
    .carry_in(outer_carry),
    .sum(outer_metric),
    .carry_out()
  );

  prefix_adder #(.W(18)) u_inner_metric_add (
    .a(inner_save_sum),
    .b(inner_save_carry),
    .carry_in(inner_carry),
    .sum(inner_metric),
    .carry_out()
  );

  prefix_adder #(.W(18)) u_clamp_add (
    .a(parent_metric),
    .b(18'd32767),
    .carry_in(1'b0),
    .sum(metric_clamp),
    .carry_out()
  );

  // Hold the distance at the metric clamp
  assign outer_clamped = !outer_sum[17] && (outer_sum[16:15] != 2'b00);
  assign inner_clamped = !inner_sum[17] && (inner_sum[16:15] != 2'b00);
  assign distance_sum = take_outer ? outer_sum : inner_sum;
  assign clamped = take_outer ? outer_clamped : inner_clamped;
  assign distance = clamped ? 15'd32767 : distance_sum[14:0];
  assign metric = clamped ? metric_clamp : take_outer ? outer_metric : inner_metric;

  // Symbol of each run's next child in the sign-folded domain
  assign outer_f_next = outer_f + 4'd2;
  assign inner_f_next = inner_f - 5'sd2;
  assign inner_folded = {inner_f_next[4], inner_f_next};
  assign outer_negative = sigma;
  assign outer_magnitude = outer_f_next;
  assign inner_negative = sigma ^ inner_folded[5];
  assign inner_magnitude = inner_folded[5] ? 4'(-inner_folded) : inner_folded[3:0];
  assign negative = take_outer ? outer_negative : inner_negative;
  assign magnitude = take_outer ? outer_magnitude : inner_magnitude;

  // Advance the run taken
  always_comb begin
    fronts_next = fronts;
    if (valid) begin
      fronts_next[41] = !take_outer;
      if (take_outer) begin
        fronts_next[40:37] = outer_f_next;
        fronts_next[36:21] = {1'b0, distance};
      end else begin
        fronts_next[20:16] = inner_f_next;
        fronts_next[15:0] = {1'b0, distance};
      end
    end
  end

endmodule
