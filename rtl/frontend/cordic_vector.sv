// CORDIC vectoring and rotation pipeline
module cordic_vector #(
  parameter int SETS = 2
) (
  input  logic               clk,
  input  logic               issue_vector,
  input  logic               issue_phase,
  input  logic [1:0]         issue_set,
  input  logic signed [17:0] issue_x,
  input  logic signed [17:0] issue_y,
  output logic signed [17:0] result_x,
  output logic signed [17:0] result_y,
  output logic [7:0]         result_angle
);

  localparam int STEPS = 7;

  logic [SETS-1:0]    quarter_q;
  logic               quarter;
  logic signed [17:0] turned_x;
  logic signed [17:0] turned_y;

  logic [STEPS:0][17:0] stage_x;
  logic [STEPS:0][17:0] stage_y;
  logic [STEPS:0]       stage_vector;
  logic [STEPS:0][1:0]  stage_set;
  logic [STEPS-1:0]     stage_turn;
  logic                 turn_first;
  logic [STEPS:0][7:0]  stage_angle;

  logic               direction [STEPS];
  logic signed [17:0] shifted_x [STEPS];
  logic signed [17:0] shifted_y [STEPS];
  logic signed [17:0] next_x [STEPS];
  logic signed [17:0] next_y [STEPS];


  // Pick the quarter turn of the angle
  always_comb begin
    if (issue_vector) begin
      quarter = issue_y[17];
    end else begin
      quarter = quarter_q[issue_set];
    end
  end

  always_ff @(posedge clk) begin
    if (issue_vector && issue_phase) begin
      quarter_q[issue_set] <= issue_y[17];
    end
  end

  // Turn a phase operand by 90 degrees
  always_comb begin
    if (!issue_phase) begin
      turned_x = issue_x;
      turned_y = issue_y;
    end else if (quarter) begin
      turned_x = -issue_y;
      turned_y = issue_x;
    end else begin
      turned_x = issue_y;
      turned_y = -issue_x;
    end
  end

  always_ff @(posedge clk) begin
    stage_x[0] <= turned_x;
    stage_y[0] <= turned_y;
    stage_vector[0] <= issue_vector;
    stage_set[0] <= issue_set;
    stage_turn[0] <= turn_first;
    stage_angle[0] <= {7'd0, quarter & issue_phase};
  end

  // Add with an explicit Brent-Kung carry tree, which maps to fewer cells and
  // shorter paths here than the + operator does
  function automatic logic [17:0] prefix_add(input logic [17:0] a, input logic [17:0] b,
                                             input logic carry_in);
    logic [17:0] generate_bits;
    logic [17:0] propagate_bits;
    logic [17:0] g;
    logic [17:0] p;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    g = generate_bits;
    p = propagate_bits;
    g[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int level = 1; level < 32; level = level * 2) begin
      for (int k = 2 * level - 1; k < 18; k += 2 * level) begin
        g[k] = g[k] | (p[k] & g[k - level]);
        p[k] = p[k] & p[k - level];
      end
    end
    for (int level = 8; level >= 1; level = level / 2) begin
      for (int k = 3 * level - 1; k < 18; k += 2 * level) begin
        g[k] = g[k] | (p[k] & g[k - level]);
        p[k] = p[k] & p[k - level];
      end
    end
    prefix_add[0] = propagate_bits[0] ^ carry_in;
    for (int k = 1; k < 18; k++) begin
      prefix_add[k] = propagate_bits[k] ^ g[k - 1];
    end
  endfunction

  // Look up a rotation's direction a stage ahead, taking it from the
  // vectoring item just in front when that item sets it, to keep the set
  // select out of the adder's path
  assign turn_first = (stage_vector[0] && stage_set[0] == issue_set) ? ~stage_y[0][17]
                      : g_step[0].direction_q[issue_set];

  // Micro-rotations, one per cycle
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    // Keep each step's directions in its own vector, because Icarus writes an
    // out-of-range set of a packed step-by-set array into the next step
    logic [SETS-1:0] direction_q;

    always_comb begin
      if (stage_vector[step]) begin
        direction[step] = ~stage_y[step][17];
      end else begin
        direction[step] = stage_turn[step];
      end
      shifted_x[step] = $signed(stage_x[step]) >>> step;
      shifted_y[step] = $signed(stage_y[step]) >>> step;
      next_x[step] = prefix_add(stage_x[step], shifted_y[step] ^ {18{~direction[step]}},
                                ~direction[step]);
      next_y[step] = prefix_add(stage_y[step], shifted_x[step] ^ {18{direction[step]}},
                                direction[step]);
    end

    always_ff @(posedge clk) begin
      if (stage_vector[step]) begin
        direction_q[stage_set[step]] <= direction[step];
      end
      stage_x[step+1] <= next_x[step];
      stage_y[step+1] <= next_y[step];
      stage_vector[step+1] <= stage_vector[step];
      stage_set[step+1] <= stage_set[step];
      stage_angle[step+1] <= stage_angle[step] | (8'(direction[step]) << (step + 1));
    end

    if (step < STEPS - 1) begin : g_ahead
      always_ff @(posedge clk) begin
        if (stage_vector[step+1] && stage_set[step+1] == stage_set[step]) begin
          stage_turn[step+1] <= ~stage_y[step+1][17];
        end else begin
          stage_turn[step+1] <= g_step[step+1].direction_q[stage_set[step]];
        end
      end
    end
  end

  // Take out the gain of 311/512 with two carry-save rows and one addition
  function automatic logic signed [17:0] compensate(input logic signed [17:0] value);
    logic [26:0] by256;
    logic [26:0] by64;
    logic [26:0] by8;
    logic [26:0] by1;
    logic [26:0] sum1;
    logic [26:0] carry1;
    logic [26:0] sum2;
    logic [26:0] carry2;
    logic [26:0] total;
    by256 = 27'(value) << 8;
    by64 = 27'(value) << 6;
    by8 = ~(27'(value) << 3);
    by1 = ~27'(value);
    sum1 = by256 ^ by64 ^ by8;
    carry1 = ((by256 & by64) | (by256 & by8) | (by64 & by8)) << 1;
    sum2 = sum1 ^ carry1 ^ by1;
    carry2 = ((sum1 & carry1) | (sum1 & by1) | (carry1 & by1)) << 1;
    total = sum2 + carry2 + 27'd258;
    compensate = total[26:9];
  endfunction

  always_ff @(posedge clk) begin
    result_x <= compensate(stage_x[STEPS]);
    if (stage_vector[STEPS]) begin
      result_y <= '0;
    end else begin
      result_y <= compensate(stage_y[STEPS]);
    end
    result_angle <= stage_angle[STEPS];
  end

endmodule
