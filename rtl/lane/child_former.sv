// Next Schnorr-Euchner child from the two run fronts
module child_former (
  input  logic [42:0] fronts,
  input  logic [17:0] parent_metric,
  input  logic [15:0] two_r,
  input  logic [3:0]  top_level,
  output logic        valid,
  output logic [17:0] metric,
  output logic        negative,
  output logic [3:0]  magnitude,
  output logic [42:0] fronts_next
);

  logic               sigma;
  logic               prefer_outer;
  logic [3:0]         outer_f;
  logic signed [15:0] outer_d;
  logic signed [4:0]  inner_f;
  logic signed [15:0] inner_d;
  logic               outer_ok;
  logic               inner_ok;
  logic               take_outer;
  logic signed [15:0] distance_taken;
  logic signed [17:0] distance_sum;
  logic [14:0]        distance;
  logic [17:0]        metric_sum;
  logic [17:0]        metric_clamp;
  logic               clamped;
  logic signed [5:0]  folded;
  logic [3:0]         outer_f_next;
  logic signed [4:0]  inner_f_next;

  // Unpack the fronts
  assign sigma = fronts[42];
  assign prefer_outer = fronts[41];
  assign outer_f = fronts[40:37];
  assign outer_d = fronts[36:21];
  assign inner_f = fronts[20:16];
  assign inner_d = fronts[15:0];

  // Runs left within the constellation
  assign outer_ok = ({1'b0, outer_f} + 5'd2) <= {1'b0, top_level};
  assign inner_ok = ($signed({inner_f[4], inner_f}) - 6'sd2) >= -$signed({2'b00, top_level});

  // Runs alternate, outer first when preferred, until one is exhausted
  assign take_outer = (prefer_outer && outer_ok) || !inner_ok;
  assign valid = outer_ok || inner_ok;

  // Add 2r per step, held at the metric clamp, and sum the metric in parallel
  assign distance_taken = take_outer ? outer_d : inner_d;
  assign distance_sum = 18'(distance_taken) + $signed({2'b00, two_r});
  assign clamped = distance_sum > 18'sd32767;
  assign distance = clamped ? 15'd32767 : distance_sum[14:0];
  assign metric_sum = parent_metric + 18'(distance_taken) + {2'b00, two_r};
  assign metric_clamp = parent_metric + 18'd32767;
  assign metric = clamped ? metric_clamp : metric_sum;

  // Symbol in the sign-folded domain
  assign outer_f_next = outer_f + 4'd2;
  assign inner_f_next = inner_f - 5'sd2;
  assign folded = take_outer ? $signed({2'b00, outer_f_next}) : $signed({inner_f_next[4], inner_f_next});
  assign negative = sigma ^ folded[5];
  assign magnitude = folded[5] ? 4'(-folded) : folded[3:0];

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
