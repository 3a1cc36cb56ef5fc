// CORDIC rotation pipeline
module cordic_rotate (
  input  logic               clk,
  input  logic               issue_phase,
  input  logic               issue_quarter,
  input  logic [6:0]         issue_directions,
  input  logic signed [17:0] issue_x,
  input  logic signed [17:0] issue_y,
  output logic signed [17:0] result_x,
  output logic signed [17:0] result_y
);

  localparam int STEPS = 7;

  logic signed [17:0] turned_x;
  logic signed [17:0] turned_y;

  logic [STEPS:0][17:0] stage_x;
  logic [STEPS:0][17:0] stage_y;
  logic [STEPS-1:0][6:0] stage_directions;

  logic signed [17:0] shifted_x [STEPS];
  logic signed [17:0] shifted_y [STEPS];
  logic signed [17:0] next_x [STEPS];
  logic signed [17:0] next_y [STEPS];


  // Turn a phase operand by 90 degrees
  always_comb begin
    if (!issue_phase) begin
      turned_x = issue_x;
      turned_y = issue_y;
    end else if (issue_quarter) begin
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
    stage_directions[0] <= issue_directions;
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

  // Micro-rotations, one per cycle
  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic direction;

    assign direction = stage_directions[step][step];

    always_comb begin
      shifted_x[step] = $signed(stage_x[step]) >>> step;
      shifted_y[step] = $signed(stage_y[step]) >>> step;
      next_x[step] = prefix_add(stage_x[step], shifted_y[step] ^ {18{~direction}}, ~direction);
      next_y[step] = prefix_add(stage_y[step], shifted_x[step] ^ {18{direction}}, direction);
    end

    always_ff @(posedge clk) begin
      stage_x[step+1] <= next_x[step];
      stage_y[step+1] <= next_y[step];
    end

    if (step < STEPS - 1) begin : g_carry
      always_ff @(posedge clk) begin
        stage_directions[step+1] <= stage_directions[step];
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
    result_y <= compensate(stage_y[STEPS]);
  end

endmodule
