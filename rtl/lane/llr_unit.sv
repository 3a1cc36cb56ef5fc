// Max-log LLRs from the final survivor list
module llr_unit #(
  parameter int K = 10
) (
  input  logic         clk,
  input  logic         rst_n,

  // Vector of the final layer
  input  logic         start,
  input  logic [11:0]  start_levels,
  input  logic [7:0]   start_perm,
  input  logic [1:0]   start_flags,
  input  logic [11:0]  scale,

  // Survivors of layer 1 in order
  input  logic         in_active,
  input  logic         in_valid,
  input  logic [3:0]   in_index,
  input  logic [17:0]  in_metric,
  input  logic         in_negative,
  input  logic [3:0]   in_magnitude,
  input  logic [27:0]  in_symbols,

  output logic         out_valid,
  output logic [193:0] out_word
);

  logic [11:0]  levels;
  logic [7:0]   perm;
  logic [1:0]   flags;

  logic [3:0]   level [1:8];
  logic [31:0]  bits;
  logic [31:0]  used;

  logic         a_active;
  logic         a_valid;
  logic         a_last;
  logic [31:0]  a_bits;
  logic [29:0]  a_scaled;

  logic         b_active;
  logic         b_valid;
  logic         b_last;
  logic [31:0]  b_bits;
  logic [29:0]  b_scaled;

  logic         have_first;
  logic [31:0]  first_bits;
  logic [29:0]  first_scaled;
  logic [31:0]  found;
  logic [31:0][4:0] size;
  logic [30:0]  gap;
  logic [4:0]   gap_size;

  logic         finish;
  logic [191:0] word;

  // Vector of the final layer
  always_ff @(posedge clk) begin
    if (start) begin
      levels <= start_levels;
      perm <= start_perm;
      flags <= start_flags;
    end
  end

  // Level index of every layer of the path
  always_comb begin
    logic [3:0] top;
    logic [4:0] sum;
    for (int l = 2; l <= 8; l++) begin
      level[l] = in_symbols[4 * (8 - l) +: 4];
    end
    top = 4'((5'd1 << levels[2:0]) - 5'd1);

    sum = in_negative ? {1'b0, top} - {1'b0, in_magnitude} : {1'b0, top} + {1'b0, in_magnitude};
    level[1] = sum[4:1];
  end

  // Gray-coded bits by position, in-phase then quadrature, most significant first
  always_comb begin
    logic [3:0] width;
    logic [3:0] gray_i;
    logic [3:0] gray_q;
    bits = '0;
    for (int p = 0; p < 4; p++) begin
      width = {1'b0, levels[3 * p +: 3]};
      gray_i = level[2 * p + 1] ^ (level[2 * p + 1] >> 1);
      gray_q = level[2 * p + 2] ^ (level[2 * p + 2] >> 1);
      for (int n = 0; n < 8; n++) begin
        if (4'(n) < width) begin
          bits[8 * p + n] = gray_i[2'(width - 4'd1 - 4'(n))];
        end else if (4'(n) < (width << 1)) begin
          bits[8 * p + n] = gray_q[2'((width << 1) - 4'd1 - 4'(n))];
        end
      end
    end
  end

  // LLRs that the level counts leave in use
  always_comb begin
    logic [3:0] width;
    used = '0;
    for (int p = 0; p < 4; p++) begin
      width = {1'b0, levels[3 * p +: 3]};
      for (int n = 0; n < 8; n++) begin
        used[8 * p + n] = 4'(n) < (width << 1);
      end
    end
  end

  // Scaled metrics
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_active <= 1'b0;
      a_valid <= 1'b0;
      b_active <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      a_active <= in_active;
      a_valid <= in_active && in_valid;
      b_active <= a_active;
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge clk) begin
    a_last <= in_index == 4'(K - 1);
    a_bits <= bits;
    a_scaled <= 30'(in_metric) * 30'(scale);
    b_last <= a_last;
    b_bits <= a_bits;
    b_scaled <= a_scaled;
  end

  // Counter-hypothesis of each bit: the first path that differs from the best
  assign gap = {1'b0, b_scaled} - {1'b0, first_scaled} + 31'd2048;
  assign gap_size = (gap[30:12] > 19'd31) ? 5'd31 : gap[16:12];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      have_first <= 1'b0;
      found <= '0;
    end else if (b_active) begin
      if (!have_first) begin
        if (b_valid) begin
          have_first <= 1'b1;
          first_bits <= b_bits;
          first_scaled <= b_scaled;
          found <= '0;
        end
      end else if (b_valid) begin
        for (int i = 0; i < 32; i++) begin
          if (!found[i] && b_bits[i] != first_bits[i]) begin
            found[i] <= 1'b1;
            size[i] <= gap_size;
          end
        end
      end
      if (b_last) begin
        have_first <= 1'b0;
      end
    end
  end

  // LLR word in stream order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish <= 1'b0;
    end else begin
      finish <= b_active && b_last;
    end
  end

  logic         list_empty;

  always_ff @(posedge clk) begin
    if (b_active && b_last) begin
      list_empty <= !have_first && !b_valid;
    end
  end

  always_comb begin
    logic [5:0] value;
    logic [4:0] magnitude;
    word = '0;
    value = 6'd0;
    magnitude = 5'd0;
    for (int s = 0; s < 4; s++) begin
      for (int p = 0; p < 4; p++) begin
        if (perm[2 * p +: 2] == 2'(s)) begin
          for (int n = 0; n < 8; n++) begin
            magnitude = found[8 * p + n] ? size[8 * p + n] : 5'd31;
            value = first_bits[8 * p + n] ? -{1'b0, magnitude} : {1'b0, magnitude};
            if (used[8 * p + n] && !list_empty) begin
              word[6 * (8 * s + n) +: 6] = value;
            end
          end
        end
      end
    end
  end

  assign out_valid = finish;
  assign out_word = {flags, word};

endmodule
