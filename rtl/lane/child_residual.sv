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
  assign sum = 21'(residual) + a + b + c + d + 21'(ones);
  assign difference = ~21'(residual) + ~a + ~b + ~c + ~d + 21'(5) - 21'(ones);
  assign result = sum[19:0];
  assign result_negative = result[19];
  assign result_abs = result_negative ? difference[19:0] : sum[19:0];

endmodule
