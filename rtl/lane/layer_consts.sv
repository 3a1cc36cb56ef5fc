// Constants of one search layer, in fine units
module layer_consts (
  input  logic [191:0] r_word,
  input  logic [11:0]  levels,
  input  logic [3:0]   layer,
  output logic [15:0]  two_r,
  output logic [3:0]   top_level,
  output logic [2:0]   kmax,
  output logic         absent,
  output logic [14:0]  diagonal,
  output logic [132:0] odds,
  output logic [15:0]  coupling,
  output logic [16:0]  coupling3,
  output logic [95:0]  column,
  output logic [101:0] column3
);

  logic [1:0]  position;
  logic [2:0]  bits;
  logic [11:0] stored;

  // Shift of a column's entries into fine units, 3 - e with e = log2(M) - 1
  function automatic int fine_shift(input logic [11:0] level_bits, input int col);
    logic [2:0] b;
    b = level_bits[3 * ((col - 1) / 2) +: 3];
    fine_shift = (b == 3'd0) ? 0 : 4 - int'(b);
  endfunction

  // Entry of the real upper-triangular matrix
  function automatic logic signed [15:0] entry(input logic [191:0] word, input logic [11:0] level_bits,
                                               input int row, input int col);
    int p;
    int q;
    int pair;
    logic signed [11:0] re;
    logic signed [11:0] im;
    logic signed [15:0] value;
    entry = 16'sd0;
    if (row >= 1 && col <= 8 && row < col) begin
      p = (row - 1) / 2;
      q = (col - 1) / 2;
      if (p < q) begin
        pair = (p == 0) ? q - 1 : (p == 1) ? q + 1 : 5;
        re = word[48 + 24 * pair +: 12];
        im = word[60 + 24 * pair +: 12];
        if ((row % 2) == (col % 2)) begin
          value = 16'(re);
        end else if (row % 2 == 1) begin
          value = -16'(im);
        end else begin
          value = 16'(im);
        end
        entry = value <<< fine_shift(level_bits, col);
      end
    end
  endfunction

  // Position and level count of the layer
  assign position = 2'((layer - 4'd1) >> 1);
  assign bits = (layer >= 4'd1 && layer <= 4'd8) ? levels[3 * position +: 3] : 3'd0;
  assign absent = (bits == 3'd0);
  assign top_level = absent ? 4'd0 : 4'((5'd1 << bits) - 5'd1);
  assign kmax = (bits <= 3'd1) ? 3'd0 : 3'((4'd1 << (bits - 3'd1)) - 4'd1);

  // Multiples of the diagonal
  assign stored = (layer >= 4'd1 && layer <= 4'd8) ? r_word[12 * position +: 12] : 12'd0;
  assign diagonal = absent ? 15'd0 : 15'({3'd0, stored} << (3'd4 - bits));
  assign two_r = {diagonal, 1'b0};

  odd_multiples u_odds (
    .diagonal(diagonal),
    .odds(odds)
  );

  // Coupling to the layer below and the column above it
  always_comb begin
    coupling = 16'd0;
    for (int x = 2; x <= 8; x++) begin
      if (layer == 4'(x)) begin
        coupling = entry(r_word, levels, x - 1, x);
      end
    end
    column = 96'd0;
    for (int j = 0; j < 6; j++) begin
      for (int x = 3; x <= 8; x++) begin
        if (layer == 4'(x) && x - 2 - j >= 1) begin
          column[16 * j +: 16] = entry(r_word, levels, x - 2 - j, x);
        end
      end
    end
  end

  // Three times the coupling and the column
  logic [16:0] triple_in [7];
  logic [16:0] triple_out [7];

  assign triple_in[0] = 17'($signed(coupling));

  for (genvar j = 0; j < 6; j++) begin : g_column_in
    assign triple_in[j + 1] = 17'($signed(column[16 * j +: 16]));
  end

  for (genvar j = 0; j < 7; j++) begin : g_triple
    prefix_adder #(.W(17)) u_triple_add (
      .a(triple_in[j]),
      .b(triple_in[j] << 1),
      .carry_in(1'b0),
      .sum(triple_out[j]),
      .carry_out()
    );
  end

  assign coupling3 = triple_out[0];

  for (genvar j = 0; j < 6; j++) begin : g_column_out
    assign column3[17 * j +: 17] = triple_out[j + 1];
  end

endmodule
