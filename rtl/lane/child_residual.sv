// Partial residual less one or two symbol products
module child_residual (
  input  logic signed [19:0] residual,
  input  logic               negative,
  input  logic [3:0]         magnitude,
  input  logic signed [15:0] coefficient,
  input  logic signed [16:0] coefficient3,
  input  logic               negative2,
  input  logic [3:0]         magnitude2,
  input  logic signed [15:0] coefficient2,
  input  logic signed [16:0] coefficient2_3,
  output logic signed [19:0] result,
  output logic               result_negative,
  output logic [19:0]        result_abs
);

  // Odd multiple as a shifted coefficient plus an offset, with three times it at hand
  function automatic logic signed [41:0] terms(input logic signed [15:0] g, input logic signed [16:0] g3,
                                               input logic [3:0] odd);
    logic signed [20:0] shifted;
    logic signed [20:0] offset;
    shifted = 21'sd0;
    offset = 21'sd0;
    case (odd)
      4'd1: offset = 21'(g);
      4'd3: offset = 21'(g3);
      4'd5: begin
        shifted = 21'(g) <<< 2;
        offset = 21'(g);
      end
      4'd7: begin
        shifted = 21'(g) <<< 3;
        offset = -21'(g);
      end
      4'd9: begin
        shifted = 21'(g) <<< 3;
        offset = 21'(g);
      end
      4'd11: begin
        shifted = 21'(g) <<< 3;
        offset = 21'(g3);
      end
      4'd13: begin
        shifted = 21'(g) <<< 4;
        offset = -21'(g3);
      end
      4'd15: begin
        shifted = 21'(g) <<< 4;
        offset = -21'(g);
      end
      default: begin
        shifted = 21'sd0;
        offset = 21'sd0;
      end
    endcase
    terms = {shifted, offset};
  endfunction

  logic signed [41:0] first;
  logic signed [41:0] second;
  logic [20:0] a;
  logic [20:0] b;
  logic [20:0] c;
  logic [20:0] d;
  logic [2:0]  ones;
  logic [20:0] sum;
  logic [20:0] difference;

  // Invert the product's terms for a positive symbol and add the missing ones as a constant
  assign first = terms(coefficient, coefficient3, magnitude);
  assign second = terms(coefficient2, coefficient2_3, magnitude2);
  assign a = negative ? first[41:21] : ~first[41:21];
  assign b = negative ? first[20:0] : ~first[20:0];
  assign c = negative2 ? second[41:21] : ~second[41:21];
  assign d = negative2 ? second[20:0] : ~second[20:0];
  assign ones = {1'b0, !negative, 1'b0} + {1'b0, !negative2, 1'b0};

  // Sum the result and its negation in parallel, so the magnitude needs no carry after the sum
  logic [20:0] base;
  logic [20:0] offset;
  logic [20:0] sum_s [3];
  logic [20:0] sum_c [3];
  logic [20:0] difference_s [3];
  logic [20:0] difference_c [3];

  assign base = 21'(residual);
  assign offset = 21'(3'd5 - ones);

  // Reduce six terms to two by carry-save stages
  assign sum_s[0] = base ^ a ^ b;
  assign sum_c[0] = {(base[19:0] & a[19:0]) | (base[19:0] & b[19:0]) | (a[19:0] & b[19:0]), 1'b0};
  assign sum_s[1] = c ^ d ^ 21'(ones);
  assign sum_c[1] = {(c[19:0] & d[19:0]) | (c[19:0] & 20'(ones)) | (d[19:0] & 20'(ones)), 1'b0};
  assign sum_s[2] = sum_s[0] ^ sum_c[0] ^ sum_s[1];
  assign sum_c[2] = {(sum_s[0][19:0] & sum_c[0][19:0]) | (sum_s[0][19:0] & sum_s[1][19:0]) | (sum_c[0][19:0] & sum_s[1][19:0]), 1'b0};

  assign difference_s[0] = ~base ^ ~a ^ ~b;
  assign difference_c[0] = {(~base[19:0] & ~a[19:0]) | (~base[19:0] & ~b[19:0]) | (~a[19:0] & ~b[19:0]), 1'b0};
  assign difference_s[1] = ~c ^ ~d ^ offset;
  assign difference_c[1] = {(~c[19:0] & ~d[19:0]) | (~c[19:0] & offset[19:0]) | (~d[19:0] & offset[19:0]), 1'b0};
  assign difference_s[2] = difference_s[0] ^ difference_c[0] ^ difference_s[1];
  assign difference_c[2] = {(difference_s[0][19:0] & difference_c[0][19:0]) | (difference_s[0][19:0] & difference_s[1][19:0]) | (difference_c[0][19:0] & difference_s[1][19:0]), 1'b0};

  // Last carry-save stage and the carry tree
  logic [20:0] sum_a;
  logic [20:0] sum_b;
  logic [20:0] difference_a;
  logic [20:0] difference_b;

  assign sum_a = sum_s[2] ^ sum_c[2] ^ sum_c[1];
  assign sum_b = {(sum_s[2][19:0] & sum_c[2][19:0]) | (sum_s[2][19:0] & sum_c[1][19:0]) | (sum_c[2][19:0] & sum_c[1][19:0]), 1'b0};
  assign difference_a = difference_s[2] ^ difference_c[2] ^ difference_c[1];
  assign difference_b = {(difference_s[2][19:0] & difference_c[2][19:0]) | (difference_s[2][19:0] & difference_c[1][19:0]) | (difference_c[2][19:0] & difference_c[1][19:0]), 1'b0};

  prefix_adder #(.W(21)) u_sum_add (
    .a(sum_a),
    .b(sum_b),
    .carry_in(1'b0),
    .sum(sum),
    .carry_out()
  );

  prefix_adder #(.W(21)) u_difference_add (
    .a(difference_a),
    .b(difference_b),
    .carry_in(1'b0),
    .sum(difference),
    .carry_out()
  );

  assign result = sum[19:0];
  assign result_negative = result[19];
  assign result_abs = result_negative ? difference[19:0] : sum[19:0];

endmodule
