// Vector port and root preparation
module lane_setup (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Vector port
  input  logic [127:0] v_data,
  input  logic         v_first,
  input  logic         v_last,
  input  logic         v_valid,
  output logic         v_ready,

  // Settings of the PPDU
  input  logic [1:0]   nss_m1,
  input  logic [7:0]   modulation,

  // R memory read
  output logic         read_request,
  output logic [7:0]   read_address,
  input  logic         read_grant,
  input  logic         word_valid,
  input  logic [191:0] word,

  // Hand-over to engine A
  output logic         ready,
  input  logic         start,
  input  logic         release_vector,
  output logic [191:0] r_word,
  output logic [11:0]  levels,
  output logic [7:0]   perm,
  output logic [1:0]   flags,
  output logic [62:0]  root_head,
  output logic [37:0]  root_look,
  output logic [19:0]  root_residual,
  output logic [6*20-1:0] root_fields
);

  localparam logic [3:0] IDLE = 4'd0;
  localparam logic [3:0] READ = 4'd1;
  localparam logic [3:0] WAIT = 4'd2;
  localparam logic [3:0] ROOT = 4'd3;
  localparam logic [3:0] CHILD = 4'd4;
  localparam logic [3:0] READY = 4'd5;
  localparam logic [3:0] HELD = 4'd6;
  localparam logic [3:0] PREP = 4'd7;
  localparam logic [3:0] FORM = 4'd8;
  localparam logic [3:0] FIRST = 4'd9;

  logic [3:0]   state;
  logic         take;
  logic         vector_gclk;
  logic [127:0] vector;
  logic         setup_gclk;
  logic         load_levels;

  logic signed [19:0] z [1:8];
  logic [2:0]   slice_kmax;
  logic         slice_absent;
  logic [14:0]  slice_diagonal;
  logic [132:0] slice_odds;
  logic [19:0]  slice_magnitude;
  logic [17:0]  slice_metric;
  logic [37:0]  slice_look;
  logic [37:0]  first_look;

  // Vector register at the pins, held until engine A has taken the root
  assign take = v_valid && v_ready;

  clock_gate u_vector_gate (
    .clk(clk),
    .enable(take || !rst_n),
    .test_enable(scan_en),
    .gclk(vector_gclk)
  );

  always_ff @(posedge vector_gclk) begin
    vector <= v_data;
    flags <= {v_last, v_first};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      v_ready <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (take) begin
            state <= READ;
          end
        end
        READ: begin
          if (read_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (word_valid) begin
            state <= FORM;
          end
        end
        FORM: begin
          state <= PREP;
        end
        PREP: begin
          state <= ROOT;
        end
        ROOT: begin
          state <= FIRST;
        end
        FIRST: begin
          state <= CHILD;
        end
        CHILD: begin
          state <= READY;
        end
        READY: begin
          if (start) begin
            state <= HELD;
          end
        end
        HELD: begin
          if (release_vector) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
      v_ready <= (state == IDLE && !take) || (state == HELD && release_vector);
    end
  end

  assign read_request = (state == READ);
  assign read_address = vector[127:120];
  assign ready = (state == READY);
  assign perm = vector[119:112];
  assign r_word = word;

  // Received values by layer
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      z[2 * p + 1] = 20'($signed(vector[28 * p +: 14])) <<< 3;
      z[2 * p + 2] = 20'($signed(vector[28 * p + 14 +: 14])) <<< 3;
    end
  end

  assign root_residual = z[7];
  assign root_fields = {z[1], z[2], z[3], z[4], z[5], z[6]};

  // Level count of each position
  assign load_levels = (state == WAIT) && word_valid;

  clock_gate u_setup_gate (
    .clk(clk),
    .enable(load_levels || state == FIRST || state == CHILD || !rst_n),
    .test_enable(scan_en),
    .gclk(setup_gclk)
  );

  always_ff @(posedge setup_gclk) begin
    if (load_levels) begin
      for (int p = 0; p < 4; p++) begin
        if (2'(p) <= nss_m1) begin
          levels[3 * p +: 3] <= 3'(modulation[2 * vector[112 + 2 * p +: 2] +: 2]) + 3'd1;
        end else begin
          levels[3 * p +: 3] <= 3'd0;
        end
      end
    end
    if (state == FIRST) begin
      first_look <= slice_look;
    end
    if (state == CHILD) begin
      root_look <= first_look;
      root_head <= {1'b1, first_look[37:20], first_look[19], slice_absent ? 4'd0 : {first_look[18:16], 1'b1}, 1'b1, slice_look};
    end
  end

  // First child of the root at layer 8, then its own first child at layer 7.
  // Register the constants and the magnitude a cycle ahead of each slicing, so
  // that the slicer starts from flops. The two slicings overlap by a cycle. Both layers are of position 3, so the
  // diagonal is taken one cycle earlier still, and its odd multiples formed from
  // the register.
  logic [3:0]         prep_layer;
  logic signed [19:0] prep_value;
  logic [19:0]        prep_negated;
  logic [2:0]         prep_kmax;
  logic               prep_absent;
  logic [14:0]        prep_diagonal;
  logic [132:0]       slice_formed_odds;
  logic               slice_gclk;
  logic               slice_negative;

  assign prep_layer = (state == PREP) ? 4'd8 : 4'd7;
  assign prep_value = (state == PREP) ? z[8] : z[7];

  prefix_adder #(.W(20)) u_negate (
    .a(~prep_value),
    .b(20'd0),
    .carry_in(1'b1),
    .sum(prep_negated),
    .carry_out()
  );

  layer_consts u_consts (
    .r_word(word),
    .levels(levels),
    .layer(prep_layer),
    .two_r(),
    .top_level(),
    .kmax(prep_kmax),
    .absent(prep_absent),
    .diagonal(prep_diagonal),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(),
    .column3()
  );

  clock_gate u_slice_gate (
    .clk(clk),
    .enable(state == FORM || state == PREP || state == ROOT || !rst_n),
    .test_enable(scan_en),
    .gclk(slice_gclk)
  );

  always_ff @(posedge slice_gclk) begin
    slice_magnitude <= prep_value[19] ? prep_negated : 20'(prep_value);
    slice_negative <= prep_value[19];
    slice_kmax <= prep_kmax;
    slice_absent <= prep_absent;
    slice_diagonal <= prep_diagonal;
    slice_odds <= slice_formed_odds;
  end

  odd_multiples u_odds (
    .diagonal(slice_diagonal),
    .odds(slice_formed_odds)
  );

  // Slice in two cycles, the level and odd multiple registered between them
  logic [2:0]  slice_level;
  logic [19:0] slice_odd;
  logic [19:0] level_magnitude;
  logic        level_negative;
  logic [2:0]  level_q;
  logic [19:0] level_odd;

  child_level u_level (
    .magnitude(slice_magnitude),
    .diagonal(slice_diagonal),
    .odds(slice_odds),
    .kmax(slice_kmax),
    .level(slice_level),
    .odd(slice_odd)
  );

  always_ff @(posedge clk) begin
    if (state == ROOT || state == FIRST) begin
      level_magnitude <= slice_magnitude;
      level_negative <= slice_negative;
      level_q <= slice_level;
      level_odd <= slice_odd;
    end
  end

  assign slice_metric = (state == FIRST) ? 18'd0 : first_look[37:20];

  child_metric u_metric (
    .magnitude(level_magnitude),
    .negative(level_negative),
    .metric(slice_metric),
    .level(level_q),
    .odd(level_odd),
    .absent(slice_absent),
    .look(slice_look)
  );

endmodule
