// Odd multiples of a diagonal
module odd_multiples (
  input  logic [14:0]  diagonal,
  output logic [132:0] odds
);

  logic [18:0] times1;
  logic [18:0] odd_a [7];
  logic [18:0] odd_b [7];
  logic        odd_carry [7];
  logic [18:0] times11_sum;
  logic [18:0] times11_carry;
  logic [18:0] times13_sum;
  logic [18:0] times13_carry;

  assign times1 = {4'd0, diagonal};

  // Form 3r to 15r, each from shifted copies in one carry tree
  assign times11_sum = (times1 << 3) ^ (times1 << 1) ^ times1;
  assign times11_carry = {((times1[17:0] << 3) & (times1[17:0] << 1)) | ((times1[17:0] << 3) & times1[17:0]) | ((times1[17:0] << 1) & times1[17:0]), 1'b0};
  assign times13_sum = (times1 << 4) ^ ~(times1 << 1) ^ ~times1;
  assign times13_carry = {((times1[17:0] << 4) & ~(times1[17:0] << 1)) | ((times1[17:0] << 4) & ~times1[17:0]) | (~(times1[17:0] << 1) & ~times1[17:0]), 1'b1};

  assign odd_a[0] = times1 << 1;
  assign odd_b[0] = times1;
  assign odd_carry[0] = 1'b0;
  assign odd_a[1] = times1 << 2;
  assign odd_b[1] = times1;
  assign odd_carry[1] = 1'b0;
  assign odd_a[2] = times1 << 3;
  assign odd_b[2] = ~times1;
  assign odd_carry[2] = 1'b1;
  assign odd_a[3] = times1 << 3;
  assign odd_b[3] = times1;
  assign odd_carry[3] = 1'b0;
  assign odd_a[4] = times11_sum;
  assign odd_b[4] = times11_carry;
  assign odd_carry[4] = 1'b0;
  assign odd_a[5] = times13_sum;
  assign odd_b[5] = times13_carry;
  assign odd_carry[5] = 1'b1;
  assign odd_a[6] = times1 << 4;
  assign odd_b[6] = ~times1;
  assign odd_carry[6] = 1'b1;

  for (genvar k = 0; k < 7; k++) begin : g_odd
    prefix_adder #(.W(19)) u_odd_add (
      .a(odd_a[k]),
      .b(odd_b[k]),
      .carry_in(odd_carry[k]),
      .sum(odds[19 * k +: 19]),
      .carry_out()
    );
  end

endmodule
