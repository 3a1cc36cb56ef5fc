// Column norms and order
module fe_sort (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        column_valid,
  input  logic [1:0]  column_index,
  input  logic [95:0] column_data,
  input  logic [1:0]  nss_m1,
  input  logic [7:0]  mod,

  output logic        sort_done,
  output logic [7:0]  perm,
  output logic [4:0]  lehmer,
  output logic [11:0] modes
);

  logic [7:0][11:0] magnitude;
  logic        magnitude_valid;
  logic [1:0]  magnitude_index;
  logic [3:0][14:0] norm;
  logic        norms_done;
  logic [3:0][1:0] rank;
  logic        ranks_done;

  // Take the magnitude of every part as the column arrives
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      logic signed [11:0] part;
      part = column_data[12*k +: 12];
      magnitude[k] <= part[11] ? 12'(-part) : 12'(part);
    end
    magnitude_index <= column_index;
  end

  // Sum the magnitudes into the column norm
  always_ff @(posedge clk) begin
    logic [14:0] sum;
    sum = '0;
    for (int k = 0; k < 8; k++) begin
      sum = sum + 15'(magnitude[k]);
    end
    if (magnitude_valid) begin
      norm[magnitude_index] <= sum;
    end
  end

  // Rank the active columns by norm, lower index first on a tie
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [1:0] count;
      count = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (other != c && 2'(other) <= nss_m1
            && (norm[other] < norm[c] || (norm[other] == norm[c] && other < c))) begin
          count = count + 2'd1;
        end
      end
      rank[c] <= (2'(c) <= nss_m1) ? count : 2'(c);
    end
  end

  // Invert the ranks, then code the order
  always_ff @(posedge clk) begin
    logic [1:0] order [4];
    logic [1:0] smaller [3];
    for (int p = 0; p < 4; p++) begin
      order[p] = 2'd0;
      for (int c = 0; c < 4; c++) begin
        if (rank[c] == 2'(p)) begin
          order[p] = 2'(c);
        end
      end
    end
    for (int p = 0; p < 3; p++) begin
      smaller[p] = 2'd0;
      for (int q = 0; q < 4; q++) begin
        if (q > p && order[q] < order[p]) begin
          smaller[p] = smaller[p] + 2'd1;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      perm[2*p +: 2] <= order[p];
      modes[3*p +: 3] <= {2'(p) <= nss_m1, mod[2*order[p] +: 2]};
    end
    lehmer <= 5'(6 * smaller[0]) + 5'(2 * smaller[1]) + 5'(smaller[2]);
  end

  // Track the fourth column through the steps
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      magnitude_valid <= 1'b0;
      norms_done <= 1'b0;
      ranks_done <= 1'b0;
      sort_done <= 1'b0;
    end else begin
      magnitude_valid <= column_valid;
      norms_done <= magnitude_valid && magnitude_index == 2'd3;
      ranks_done <= norms_done;
      sort_done <= ranks_done;
    end
  end

endmodule
