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
  always_comb begin
    for (int k = 1; k <= 7; k++) begin
      above[k] = (3'(k) <= kmax) && (magnitude >= multiple[2 * k]);
    end
  end

  // Level and its odd multiple (2u+1) r
  always_comb begin
    level = 3'd0;
    for (int k = 1; k <= 7; k++) begin
      if (above[k]) begin
        level = 3'(k);
      end
    end
    odd = '0;
    for (int k = 0; k <= 7; k++) begin
      if (level == 3'(k)) begin
        odd = multiple[2 * k + 1];
      end
    end
  end

  // Distance and metric on both sides, chosen by the sign of the distance
  assign error_up = {1'b0, magnitude} - {1'b0, odd};
  assign error_down = {1'b0, odd} - {1'b0, magnitude};
  assign positive = !error_up[20];
  assign metric_up = {1'b0, metric} + {1'b0, magnitude[17:0]} - {1'b0, odd[17:0]};
  assign metric_down = {1'b0, metric} + {1'b0, odd[17:0]} - {1'b0, magnitude[17:0]};
  assign metric_clamp = {1'b0, metric} + 19'd32767;
  assign clamped = positive && (error_up > 21'd32767);
  assign error_sat = clamped ? 15'd32767 : positive ? error_up[14:0] : error_down[14:0];
  assign child_metric = clamped ? metric_clamp[17:0] : positive ? metric_up[17:0] : metric_down[17:0];

  assign look = absent ? {metric, negative, 3'd0, 1'b0, 15'd0}
                       : {child_metric, negative, level, !positive, error_sat};

endmodule
