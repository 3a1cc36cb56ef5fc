// Sorted QR engine
module qr_engine (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 setting_valid,
  input  logic [21:0]          setting_word,
  input  logic [12:0]          setting_end,
  input  logic [10:0]          setting_last_tones,
  output logic                 setting_taken,

  input  logic                 tone_valid,
  input  logic [3:0][95:0]     tone_columns,
  input  logic [7:0]           tone_perm,
  input  logic [4:0]           tone_lehmer,
  input  logic [11:0]          tone_modes,
  input  logic [9:0]           tone_index,
  input  logic [5:0]           tone_seq,
  output logic                 tone_taken,

  output logic                 result_valid,
  output logic                 result_setting,
  output logic [191:0]         result_data,
  output logic [127:0]         result_angle,
  output logic [9:0]           result_tone,
  output logic [5:0]           result_seq,
  output logic [12:0]          result_end,
  output logic [10:0]          result_last_tones,
  input  logic                 result_pop,

  output logic                 busy
);

  localparam int UNITS = 6;
  localparam int UA0 = 0;
  localparam int UA1 = 1;
  localparam int UB0 = 2;
  localparam int UB1 = 3;
  localparam int UC = 4;
  localparam int UD = 5;
  localparam int STAGES = 8;

  // A tone's tag holds its code, modes, index and PPDU in bits 4:0, 16:5,
  // 26:17 and 32:27. A settings item's tag holds its word, vector count and
  // the tone count of the last PPDU with data in bits 21:0, 34:22 and 45:35.
  localparam int TAG = 47;
  localparam int SETTING = 46;

  logic               frame_end;
  logic [3:0]         cycle;
  logic               advance;
  logic               start_ok;
  logic               engine_clk;
  logic               take_setting;
  logic               take_tone;
  logic               push;

  logic [STAGES-1:0][TAG-1:0] tag;
  logic [TAG-1:0]     tag_new;
  logic [STAGES-1:0]  tag_valid;

  logic [15:0][11:0]  h_re;
  logic [15:0][11:0]  h_im;

  logic               issue_vector [UNITS];
  logic               issue_phase [UNITS];
  logic [1:0]         issue_set [UNITS];
  logic signed [17:0] issue_x [UNITS];
  logic signed [17:0] issue_y [UNITS];
  logic signed [17:0] out_x [UNITS];
  logic signed [17:0] out_y [UNITS];
  logic [7:0]         out_angle [UNITS];
  logic [UNITS-1:0][17:0] late1_x;
  logic [UNITS-1:0][17:0] late1_y;
  logic [UNITS-1:0][17:0] late2_x;
  logic [UNITS-1:0][17:0] late2_y;

  // Frame sequencing
  assign frame_end = (cycle == 4'd11);

  assign take_setting = setting_valid;
  assign take_tone = !setting_valid && tone_valid;
  assign start_ok = (!tag_valid[STAGES-1] || !result_valid)
                    && ((|tag_valid) || setting_valid || tone_valid);
  assign advance = !frame_end || start_ok;
  assign push = advance && frame_end && tag_valid[STAGES-1];
  assign setting_taken = advance && frame_end && take_setting;
  assign tone_taken = advance && frame_end && take_tone;
  assign busy = (|tag_valid) || result_valid;

  clock_gate u_engine_gate (
    .clk(clk),
    .enable(advance | !reset_n),
    .test_enable(scan_en),
    .gclk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      cycle <= 4'd11;
    end else if (frame_end) begin
      cycle <= 4'd0;
    end else begin
      cycle <= cycle + 4'd1;
    end
  end

  // Item tags, one stage per frame
  always_comb begin
    if (take_setting) begin
      tag_new = {1'b1, setting_last_tones, setting_end, setting_word};
    end else begin
      tag_new = {14'd0, tone_seq, tone_index, tone_modes, tone_lehmer};
    end
  end

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      tag_valid <= '0;
    end else if (frame_end) begin
      tag_valid <= {tag_valid[STAGES-2:0], take_setting || take_tone};
    end
    if (frame_end) begin
      tag <= {tag[STAGES-2:0], tag_new};
    end
  end

  // Channel matrix in column order
  logic tone_clk;

  clock_gate u_tone_gate (
    .clk(clk),
    .enable(tone_taken | !reset_n),
    .test_enable(scan_en),
    .gclk(tone_clk)
  );

  logic [95:0] sorted [4];

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      case (tone_perm[2*j +: 2])
        2'd0: sorted[j] = tone_columns[0];
        2'd1: sorted[j] = tone_columns[1];
        2'd2: sorted[j] = tone_columns[2];
        default: sorted[j] = tone_columns[3];
      endcase
    end
  end

  // Keep row a, column j at index 4a + j, because Icarus takes a variable
  // index only in the last dimension of a packed array
  always_ff @(posedge tone_clk) begin
    for (int j = 0; j < 4; j++) begin
      for (int a = 0; a < 4; a++) begin
        h_re[4*a + j] <= sorted[j][24*a +: 12];
        h_im[4*a + j] <= sorted[j][24*a + 12 +: 12];
      end
    end
  end

  function automatic logic signed [17:0] internal(input logic [11:0] sample);
    internal = {{4{sample[11]}}, sample, 2'b00};
  endfunction

  // CORDIC units and their late copies
  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    cordic_vector #(
      .SETS((u == UA0 || u == UA1) ? 3 : 2)
    ) u_cordic (
      .clk(engine_clk),
      .issue_vector(issue_vector[u]),
      .issue_phase(issue_phase[u]),
      .issue_set(issue_set[u]),
      .issue_x(issue_x[u]),
      .issue_y(issue_y[u]),
      .result_x(out_x[u]),
      .result_y(out_y[u]),
      .result_angle(out_angle[u])
    );

    always_ff @(posedge engine_clk) begin
      late1_x[u] <= out_x[u];
      late1_y[u] <= out_y[u];
      late2_x[u] <= late1_x[u];
      late2_y[u] <= late1_y[u];
    end
  end

  // Values held across slots, captured at the phase they leave a unit
  logic [35:0] held_a0_7 [2];
  logic [35:0] held_a1_7 [1];
  logic [35:0] held_a0_5 [1];
  logic [35:0] held_a0_6 [2];
  logic [35:0] held_a1_5 [1];
  logic [35:0] held_a1_6 [1];
  logic [35:0] held_b0_8 [1];
  logic [35:0] held_c_3 [1];
  logic [35:0] held_d_2 [1];
  logic [35:0] held_d_5 [1];
  logic [17:0] held_b0_y [4];
  logic [17:0] held_b1_y [4];

  hold_chain #(.WIDTH(36), .DEPTH(2)) u_held_a0_7 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd7),
    .data_in({out_x[UA0], out_y[UA0]}), .stages({held_a0_7[1], held_a0_7[0]})
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_a1_7 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd7),
    .data_in({out_x[UA1], out_y[UA1]}), .stages(held_a1_7[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_a0_5 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd5),
    .data_in({out_x[UA0], out_y[UA0]}), .stages(held_a0_5[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(2)) u_held_a0_6 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd6),
    .data_in({out_x[UA0], out_y[UA0]}), .stages({held_a0_6[1], held_a0_6[0]})
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_a1_5 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd5),
    .data_in({out_x[UA1], out_y[UA1]}), .stages(held_a1_5[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_a1_6 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd6),
    .data_in({out_x[UA1], out_y[UA1]}), .stages(held_a1_6[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_b0_8 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd8),
    .data_in({out_x[UB0], out_y[UB0]}), .stages(held_b0_8[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_c_3 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd3),
    .data_in({out_x[UC], out_y[UC]}), .stages(held_c_3[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_d_2 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd2),
    .data_in({out_x[UD], out_y[UD]}), .stages(held_d_2[0])
  );
  hold_chain #(.WIDTH(36), .DEPTH(1)) u_held_d_5 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'd5),
    .data_in({out_x[UD], out_y[UD]}), .stages(held_d_5[0])
  );

  // Rows 1 and 3 after column 0, waiting for their second phase
  for (genvar k = 0; k < 4; k++) begin : g_row_wait
    localparam logic [3:0] PHASE = (k == 0) ? 4'd11 : 4'(k - 1);

    hold_chain #(.WIDTH(18), .DEPTH(1)) u_held_b0 (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == PHASE),
      .data_in(out_y[UB0]), .stages(held_b0_y[k])
    );
    hold_chain #(.WIDTH(18), .DEPTH(1)) u_held_b1 (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == PHASE),
      .data_in(out_y[UB1]), .stages(held_b1_y[k])
    );
  end

  function automatic logic signed [17:0] upper(input logic [35:0] pair);
    upper = pair[35:18];
  endfunction

  function automatic logic signed [17:0] lower(input logic [35:0] pair);
    lower = pair[17:0];
  endfunction

  // Issue slots. A slot is indexed by the cycle before issue, in which the
  // operands are loaded into the unit, and the result leaves the unit eight
  // cycles after issue. The schedule repeats every frame with eight tones in
  // flight, so a value may wait in a late copy or a held register for a
  // later tone's slot.
  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      issue_vector[u] = 1'b0;
      issue_phase[u] = 1'b0;
      issue_set[u] = 2'd0;
      issue_x[u] = '0;
      issue_y[u] = '0;
    end

    // Phases of rows 0 to 3 at column 0, then of rows 1 and 3 at column 1
    for (int half = 0; half < 2; half++) begin
      int u;
      int src;
      u = (half == 0) ? UA0 : UA1;
      src = (half == 0) ? UB0 : UB1;
      issue_phase[u] = 1'b1;
      if (cycle <= 4'd7) begin
        issue_vector[u] = (cycle <= 4'd1);
        issue_set[u] = {1'b0, cycle[0]};
        issue_x[u] = internal(h_re[8*half + 4*int'(cycle[0]) + int'(cycle[2:1])]);
        issue_y[u] = internal(h_im[8*half + 4*int'(cycle[0]) + int'(cycle[2:1])]);
      end else if (cycle == 4'd10) begin
        issue_vector[u] = 1'b1;
        issue_set[u] = 2'd2;
        issue_x[u] = late1_y[src];
        issue_y[u] = out_y[src];
      end else if (cycle == 4'd8) begin
        issue_set[u] = 2'd2;
        issue_x[u] = (half == 0) ? held_b0_y[0] : held_b1_y[0];
        issue_y[u] = (half == 0) ? held_b0_y[1] : held_b1_y[1];
      end else if (cycle == 4'd9) begin
        issue_set[u] = 2'd2;
        issue_x[u] = (half == 0) ? held_b0_y[2] : held_b1_y[2];
        issue_y[u] = (half == 0) ? held_b0_y[3] : held_b1_y[3];
      end else begin
        issue_phase[u] = 1'b0;
      end
    end

    // Givens (0, 1) and (2, 3) at column 0
    for (int half = 0; half < 2; half++) begin
      int u;
      int src;
      u = (half == 0) ? UB0 : UB1;
      src = (half == 0) ? UA0 : UA1;
      case (cycle)
        4'd10: begin
          issue_vector[u] = 1'b1;
          issue_x[u] = late1_x[src];
          issue_y[u] = out_x[src];
        end
        4'd0, 4'd2, 4'd4: begin
          issue_x[u] = late1_x[src];
          issue_y[u] = out_x[src];
        end
        4'd1, 4'd3, 4'd5: begin
          issue_x[u] = late2_y[src];
          issue_y[u] = late1_y[src];
        end
        default: begin
        end
      endcase
    end

    // Phase of row 2 at column 1
    case (cycle)
      4'd7: begin
        issue_vector[UB0] = 1'b1;
        issue_phase[UB0] = 1'b1;
        issue_set[UB0] = 2'd1;
        issue_x[UB0] = late1_y[UC];
        issue_y[UB0] = out_y[UC];
      end
      4'd9, 4'd11: begin
        issue_phase[UB0] = 1'b1;
        issue_set[UB0] = 2'd1;
        issue_x[UB0] = late1_y[UC];
        issue_y[UB0] = out_y[UC];
      end
      default: begin
      end
    endcase

    // Givens (2, 3) at column 1
    case (cycle)
      4'd6: begin
        issue_vector[UB1] = 1'b1;
        issue_set[UB1] = 2'd1;
        issue_x[UB1] = late2_x[UB0];
        issue_y[UB1] = upper(held_a1_7[0]);
      end
      4'd7: begin
        issue_set[UB1] = 2'd1;
        issue_x[UB1] = late1_x[UB0];
        issue_y[UB1] = late2_x[UA1];
      end
      4'd8: begin
        issue_set[UB1] = 2'd1;
        issue_x[UB1] = late2_y[UB0];
        issue_y[UB1] = lower(held_a1_5[0]);
      end
      4'd9: begin
        issue_set[UB1] = 2'd1;
        issue_x[UB1] = late1_x[UB0];
        issue_y[UB1] = upper(held_a1_6[0]);
      end
      4'd11: begin
        issue_set[UB1] = 2'd1;
        issue_x[UB1] = lower(held_b0_8[0]);
        issue_y[UB1] = lower(held_a1_6[0]);
      end
      default: begin
      end
    endcase

    // Givens (0, 2) at column 0, then Givens (1, 2) at column 1
    issue_x[UC] = out_x[UB0];
    issue_y[UC] = out_x[UB1];
    case (cycle)
      4'd7: begin
        issue_vector[UC] = 1'b1;
      end
      4'd9, 4'd10, 4'd11, 4'd0, 4'd1, 4'd2: begin
      end
      4'd3: begin
        issue_vector[UC] = 1'b1;
        issue_set[UC] = 2'd1;
        issue_x[UC] = upper(held_a0_7[1]);
        issue_y[UC] = out_x[UB1];
      end
      4'd4: begin
        issue_set[UC] = 2'd1;
        issue_x[UC] = upper(held_a0_5[0]);
      end
      4'd5: begin
        issue_set[UC] = 2'd1;
        issue_x[UC] = lower(held_a0_5[0]);
      end
      4'd6: begin
        issue_set[UC] = 2'd1;
        issue_x[UC] = upper(held_a0_6[0]);
      end
      4'd8: begin
        issue_set[UC] = 2'd1;
        issue_x[UC] = lower(held_a0_6[1]);
      end
      default: begin
      end
    endcase

    // Phases of rows 3 and 2 at column 2, Givens (2, 3) at column 2, last phase
    case (cycle)
      4'd5: begin
        issue_vector[UD] = 1'b1;
        issue_phase[UD] = 1'b1;
        issue_x[UD] = late1_y[UB1];
        issue_y[UD] = out_y[UB1];
      end
      4'd8: begin
        issue_phase[UD] = 1'b1;
        issue_x[UD] = late2_y[UB1];
        issue_y[UD] = out_y[UB1];
      end
      4'd2: begin
        issue_vector[UD] = 1'b1;
        issue_phase[UD] = 1'b1;
        issue_set[UD] = 2'd1;
        issue_x[UD] = late1_y[UC];
        issue_y[UD] = out_y[UC];
      end
      4'd6: begin
        issue_phase[UD] = 1'b1;
        issue_set[UD] = 2'd1;
        issue_x[UD] = lower(held_c_3[0]);
        issue_y[UD] = late1_y[UC];
      end
      4'd11: begin
        issue_vector[UD] = 1'b1;
        issue_x[UD] = out_x[UD];
        issue_y[UD] = upper(held_d_2[0]);
      end
      4'd3: begin
        issue_x[UD] = out_x[UD];
        issue_y[UD] = upper(held_d_5[0]);
      end
      4'd4: begin
        issue_x[UD] = late1_y[UD];
        issue_y[UD] = lower(held_d_5[0]);
      end
      4'd1: begin
        issue_vector[UD] = 1'b1;
        issue_phase[UD] = 1'b1;
        issue_set[UD] = 2'd1;
        issue_x[UD] = late1_y[UD];
        issue_y[UD] = out_y[UD];
      end
      default: begin
      end
    endcase
  end

  // Amplitude of a column position, raised by its power of two
  function automatic logic [11:0] amplitude(input logic [2:0] mode);
    case (mode)
      3'b100: amplitude = 12'd2896;
      3'b101: amplitude = 12'd2590;
      3'b110: amplitude = 12'd2528;
      3'b111: amplitude = 12'd2512;
      default: amplitude = 12'd0;
    endcase
  endfunction

  // Scale the finished R entries as they leave units C and D
  logic [3:0]         next_cycle;
  logic [1:0]         column_c;
  logic [1:0]         column_d;
  logic [11:0]        modes_c;
  logic [11:0]        modes_d;
  logic [11:0]        factor_c;
  logic [11:0]        factor_d;
  logic               diagonal_c;
  logic               diagonal_d;
  logic signed [24:0] high_c;
  logic signed [23:0] low_c;
  logic signed [24:0] high_d;
  logic signed [23:0] low_d;
  logic [11:0]        entry_c;
  logic [11:0]        entry_d;

  assign next_cycle = frame_end ? 4'd0 : cycle + 4'd1;

  always_comb begin
    case (next_cycle)
      4'd4: column_c = 2'd0;
      4'd6, 4'd7, 4'd0: column_c = 2'd1;
      4'd8, 4'd9, 4'd1, 4'd2: column_c = 2'd2;
      default: column_c = 2'd3;
    endcase
    column_d = (next_cycle == 4'd8) ? 2'd2 : 2'd3;
    if (next_cycle == 4'd0) begin
      modes_c = tag[4][16:5];
    end else if (next_cycle >= 4'd4 && next_cycle != 4'd5) begin
      modes_c = tag[2][16:5];
    end else begin
      modes_c = tag[5][16:5];
    end
    if (next_cycle == 4'd8 || next_cycle == 4'd0) begin
      modes_d = tag[6][16:5];
    end else begin
      modes_d = tag[7][16:5];
    end
  end

  always_ff @(posedge engine_clk) begin
    factor_c <= amplitude(modes_c[3*column_c +: 3]);
    diagonal_c <= (cycle == 4'd4) || (cycle == 4'd0);
    factor_d <= amplitude(modes_d[3*column_d +: 3]);
    diagonal_d <= (cycle == 4'd8) || (cycle == 4'd10);
    high_c <= out_x[UC] * $signed({1'b0, factor_c[11:6]});
    low_c <= out_x[UC] * $signed({1'b0, factor_c[5:0]});
    high_d <= out_x[UD] * $signed({1'b0, factor_d[11:6]});
    low_d <= out_x[UD] * $signed({1'b0, factor_d[5:0]});
  end

  // Multiply in two halves of the factor, then add them with the rounding
  function automatic logic [11:0] round_entry(input logic signed [24:0] high,
                                               input logic signed [23:0] low,
                                               input logic diagonal);
    logic signed [30:0] rounded;
    logic signed [15:0] value;
    rounded = (31'(high) <<< 6) + 31'(low) + 31'sd16384;
    value = rounded[30:15];
    if (diagonal) begin
      if (value < 0) begin
        round_entry = 12'd0;
      end else if (value > 16'sd4095) begin
        round_entry = 12'd4095;
      end else begin
        round_entry = value[11:0];
      end
    end else begin
      if (value < -16'sd2048) begin
        round_entry = 12'h800;
      end else if (value > 16'sd2047) begin
        round_entry = 12'h7ff;
      end else begin
        round_entry = value[11:0];
      end
    end
  endfunction

  assign entry_c = round_entry(high_c, low_c, diagonal_c);
  assign entry_d = round_entry(high_d, low_d, diagonal_d);

  // R entries wait for the last one of their tone
  localparam int ENTRIES_C = 12;
  localparam int ENTRIES_D = 3;

  logic [11:0] finished_c [ENTRIES_C];
  logic [11:0] finished_d [ENTRIES_D];

  for (genvar k = 0; k < ENTRIES_C; k++) begin : g_finished_c
    // Write phase k holds the entry of unit C that left it in phase k - 1
    localparam int DEPTH = (k == 5 || (k >= 7 && k <= 10)) ? 6 : ((k == 11 || k == 0) ? 5 : 3);
    logic [DEPTH-1:0][11:0] stages;

    hold_chain #(.WIDTH(12), .DEPTH(DEPTH)) u_chain (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 4'(k)),
      .data_in(entry_c), .stages(stages)
    );
    assign finished_c[k] = stages[DEPTH-1];
  end

  for (genvar k = 0; k < ENTRIES_D; k++) begin : g_finished_d
    localparam logic [3:0] PHASE = (k == 0) ? 4'd9 : ((k == 1) ? 4'd1 : 4'd2);
    localparam int DEPTH = (k == 0) ? 2 : 1;
    logic [DEPTH-1:0][11:0] stages;

    hold_chain #(.WIDTH(12), .DEPTH(DEPTH)) u_chain (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == PHASE),
      .data_in(entry_d), .stages(stages)
    );
    assign finished_d[k] = stages[DEPTH-1];
  end

  // Angle bits wait likewise
  logic [7:0] phase_bits [10];
  logic [6:0] givens_bits [6];

  for (genvar k = 0; k < 10; k++) begin : g_phase_bits
    localparam int UNIT = (k == 0 || k == 1 || k == 4) ? UA0 :
                          ((k == 2 || k == 3 || k == 6) ? UA1 : ((k == 5) ? UB0 : UD));
    localparam logic [3:0] PHASE = (k == 0 || k == 2) ? 4'd9 : ((k == 1 || k == 3) ? 4'd10 :
                                   ((k == 4 || k == 6) ? 4'd7 : ((k == 5) ? 4'd4 :
                                   ((k == 7) ? 4'd11 : ((k == 8) ? 4'd2 : 4'd10)))));
    localparam int DEPTH = (k <= 3) ? 8 : ((k == 4 || k == 6) ? 6 : ((k == 5) ? 5 :
                           ((k == 7) ? 2 : ((k == 8) ? 3 : 1))));
    logic [DEPTH-1:0][7:0] stages;

    hold_chain #(.WIDTH(8), .DEPTH(DEPTH)) u_chain (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == PHASE),
      .data_in(out_angle[UNIT]), .stages(stages)
    );
    assign phase_bits[k] = stages[DEPTH-1];
  end

  for (genvar k = 0; k < 6; k++) begin : g_givens_bits
    localparam int UNIT = (k == 0 || k == 3) ? UB1 : ((k == 1) ? UB0 : ((k == 5) ? UD : UC));
    localparam logic [3:0] PHASE = (k <= 1) ? 4'd7 : ((k == 2) ? 4'd4 : ((k == 3) ? 4'd3 :
                                   ((k == 4) ? 4'd0 : 4'd8)));
    localparam int DEPTH = (k <= 1) ? 7 : ((k == 2) ? 6 : ((k == 3) ? 4 : ((k == 4) ? 3 : 2)));
    logic [DEPTH-1:0][6:0] stages;

    hold_chain #(.WIDTH(7), .DEPTH(DEPTH)) u_chain (
      .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == PHASE),
      .data_in(out_angle[UNIT][7:1]), .stages(stages)
    );
    assign givens_bits[k] = stages[DEPTH-1];
  end

  // Assemble the R word and the angle word
  logic [191:0] r_word;
  logic [127:0] angle_word;
  logic [TAG-1:0] last_tag;

  assign last_tag = tag[STAGES-1];

  always_comb begin
    r_word = '0;
    r_word[11:0] = finished_c[5];
    r_word[23:12] = finished_c[1];
    r_word[35:24] = finished_d[0];
    r_word[47:36] = entry_d;
    r_word[59:48] = finished_c[7];
    r_word[71:60] = finished_c[8];
    r_word[83:72] = finished_c[9];
    r_word[95:84] = finished_c[10];
    r_word[107:96] = finished_c[11];
    r_word[119:108] = finished_c[0];
    r_word[131:120] = finished_c[2];
    r_word[143:132] = finished_c[3];
    r_word[155:144] = finished_c[4];
    r_word[167:156] = finished_c[6];
    r_word[179:168] = finished_d[1];
    r_word[191:180] = finished_d[2];
    if (last_tag[SETTING]) begin
      r_word = {170'd0, last_tag[21:0]};
    end

    angle_word = '0;
    for (int k = 0; k < 10; k++) begin
      angle_word[8*k +: 8] = phase_bits[k];
    end
    for (int k = 0; k < 6; k++) begin
      angle_word[80 + 7*k +: 7] = givens_bits[k];
    end
    angle_word[127:123] = last_tag[4:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid <= 1'b0;
    end else if (push) begin
      result_valid <= 1'b1;
    end else if (result_pop) begin
      result_valid <= 1'b0;
    end
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk(clk),
    .enable(push | !reset_n),
    .test_enable(scan_en),
    .gclk(result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_setting <= last_tag[SETTING];
    result_data <= r_word;
    result_angle <= angle_word;
    result_tone <= last_tag[26:17];
    result_seq <= last_tag[32:27];
    result_end <= last_tag[34:22];
    result_last_tones <= last_tag[45:35];
  end

endmodule
