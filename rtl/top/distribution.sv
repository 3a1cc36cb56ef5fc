// Lane distribution
module distribution (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [191:0] frontend_r_data,
  input  logic         frontend_r_setting,
  input  logic         frontend_r_valid,
  output logic         frontend_r_ready,
  input  logic [127:0] frontend_v_data,
  input  logic         frontend_v_first,
  input  logic         frontend_v_last,
  input  logic         frontend_v_valid,
  output logic         frontend_v_ready,
  output logic [3:0][191:0] r_data,
  output logic [3:0]   r_setting,
  output logic [3:0]   r_valid,
  input  logic [3:0]   r_ready,
  output logic [127:0] v_data,
  output logic         v_first,
  output logic         v_last,
  output logic [3:0]   v_valid,
  input  logic [3:0]   v_ready,
  input  logic [3:0]   credit_return,
  output logic         busy
);

  logic             r_load;
  logic [3:0]       r_sent;
  logic [3:0]       r_start;
  logic [3:0]       r_pending;
  logic [3:0]       r_pending_next;
  logic [1:0]       r_lane;
  logic [3:0][8:0]  r_count;
  logic [3:0]       r_clk;
  logic             r_word_setting;

  logic             v_load;
  logic [3:0]       v_sent;
  logic [3:0]       v_start;
  logic             v_full;
  logic             v_full_next;
  logic [1:0]       v_lane;
  logic [1:0]       v_lane_in;
  logic [1:0]       v_next_lane;
  logic             v_clk;

  logic [3:0][2:0]  credit;
  logic [3:0]       credit_out;
  logic [3:0]       settings_clear;

  assign r_load = frontend_r_valid & frontend_r_ready;
  assign r_sent = r_valid & r_ready;
  assign v_load = frontend_v_valid & frontend_v_ready;
  assign v_sent = v_valid & v_ready;

  // Hold the R word, a copy per lane
  // Each lane has its own copy of the bus register, so that the register
  // can sit at the lane's pins instead of driving four lanes across the die.
  // Synthesis merges equal flops, so each copy carries the keep attribute.
  // The copies have no reset, so their gates take no reset into the enable.
  for (genvar lane = 0; lane < 4; lane++) begin : g_r_copy
    clock_gate u_gate (
      .clk(clk),
      .enable(r_load),
      .test_enable(scan_en),
      .gclk(r_clk[lane])
    );

    (* keep *)
    always_ff @(posedge r_clk[lane]) begin
      r_data[lane] <= frontend_r_data;
      r_setting[lane] <= frontend_r_setting;
    end
  end

  // Keep the setting flag that the control reads beside it
  always_ff @(posedge clk) begin
    if (r_load)
      r_word_setting <= frontend_r_setting;
  end

  // Mark the lanes that the R word goes to
  always_comb begin
    r_pending_next = r_pending & ~r_sent;
    if (r_load) begin
      if (frontend_r_setting)
        r_pending_next = 4'b1111;
      else
        r_pending_next = 4'b0001 << r_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_pending <= '0;
      frontend_r_ready <= 1'b0;
      r_lane <= '0;
    end else begin
      r_pending <= r_pending_next;
      frontend_r_ready <= ~|r_pending_next;
      if (r_load)
        r_lane <= frontend_r_setting ? 2'd0 : r_lane + 2'd1;
    end
  end

  // Hold the vector word
  clock_gate u_v_gate (
    .clk(clk),
    .enable(v_load | ~rst_n),
    .test_enable(scan_en),
    .gclk(v_clk)
  );

  always_ff @(posedge v_clk) begin
    v_data <= frontend_v_data;
    v_first <= frontend_v_first;
    v_last <= frontend_v_last;
  end

  // Count vectors from the first of each PPDU
  assign v_lane_in = frontend_v_first ? 2'd0 : v_next_lane;
  assign v_full_next = (v_full & ~|v_sent) | v_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      v_full <= 1'b0;
      frontend_v_ready <= 1'b0;
      v_lane <= '0;
      v_next_lane <= '0;
    end else begin
      v_full <= v_full_next;
      frontend_v_ready <= ~v_full_next;
      if (v_load) begin
        v_lane <= v_lane_in;
        v_next_lane <= v_lane_in + 2'd1;
      end
    end
  end

  // Serve each lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    // A settings word waits until the lane has nothing in flight
    assign settings_clear[lane] = (credit[lane] == 3'd4) & ~(v_full & (v_lane == lane));
    assign r_start[lane] = r_pending[lane] & ~r_valid[lane] & (~r_word_setting | settings_clear[lane]);

    // A vector needs a credit and its tone's R word in the lane
    assign v_start[lane] = v_full & (v_lane == lane) & ~v_valid[lane] & (credit[lane] != 3'd0)
                           & (r_count[lane] > {1'b0, v_data[127:120]});

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        r_valid[lane] <= 1'b0;
        v_valid[lane] <= 1'b0;
      end else begin
        r_valid[lane] <= (r_valid[lane] & ~r_ready[lane]) | r_start[lane];
        v_valid[lane] <= (v_valid[lane] & ~v_ready[lane]) | v_start[lane];
      end
    end

    // Count R words since the settings word
    always_ff @(posedge clk) begin
      if (!rst_n)
        r_count[lane] <= '0;
      else if (r_sent[lane])
        r_count[lane] <= r_word_setting ? 9'd0 : r_count[lane] + 9'd1;
    end

    // Take a credit per vector, return it when the word leaves the merge strip
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[lane] <= 3'd4;
      else
        credit[lane] <= credit[lane] - {2'b00, v_sent[lane]} + {2'b00, credit_return[lane]};
    end

    assign credit_out[lane] = credit[lane] != 3'd4;
  end

  assign busy = |r_pending | v_full | |credit_out;

endmodule
