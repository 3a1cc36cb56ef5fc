// Vector rotator
module rotator (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_pop,

  input  logic         completed_valid,
  input  logic [5:0]   completed_seq,
  input  logic [9:0]   completed_tone,

  output logic         angle_read_valid,
  output logic [9:0]   angle_read_tone,
  input  logic         angle_read_done,
  input  logic [127:0] angle_read_data,
  output logic [12:0]  read_count,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  input  logic         out_pop,

  output logic         busy
);

  localparam int UNITS = 4;
  localparam int RA = 0;
  localparam int RB = 1;
  localparam int RC = 2;
  localparam int RD = 3;
  localparam int STAGES = 15;

  // Vector waiting for its angle word
  typedef enum logic [1:0] {
    EMPTY = 2'd0,
    FETCH = 2'd1,
    FULL  = 2'd2
  } slot_t;

  slot_t       slot;
  logic [95:0] slot_samples;
  logic [9:0]  slot_tags;
  logic        allowed;
  logic        issue;
  logic        take;

  logic [5:0]  head_seq;
  logic [9:0]  head_tone;
  logic [7:0]  head_tones_m4;
  logic [5:0]  seq_ahead;

  assign head_seq = head_data[120:115];
  assign head_tone = head_data[114:105];
  assign head_tones_m4 = head_data[104:97];
  assign seq_ahead = completed_seq - head_seq;

  // Read once the tone is written and its R word taken for this PPDU
  assign allowed = completed_valid
                   && ((seq_ahead == 6'd0) ? (completed_tone >= head_tone) : !seq_ahead[5]);
  assign issue = head_valid && allowed && (slot == EMPTY);
  assign head_pop = issue;
  assign angle_read_valid = issue;
  assign angle_read_tone = head_tone;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot <= EMPTY;
      read_count <= '0;
    end else begin
      if (issue) begin
        slot <= FETCH;
        read_count <= read_count + 13'd1;
      end else if (angle_read_done) begin
        slot <= FULL;
      end else if (take) begin
        slot <= EMPTY;
      end
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk(clk),
    .enable(issue | !reset_n),
    .test_enable(scan_en),
    .gclk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot_samples <= head_data[95:0];
    slot_tags <= {head_data[96], head_tone == {head_tones_m4, 2'b11}, head_tone[9:2]};
  end

  // Frame sequencing, one vector every six cycles
  logic              frame_end;
  logic [2:0]        cycle;
  logic              advance;
  logic              start_ok;
  logic              engine_clk;
  logic              push;
  logic [STAGES-1:0] tag_valid;

  assign frame_end = (cycle == 3'd5);
  assign start_ok = (!tag_valid[STAGES-2] || !out_valid) && ((|tag_valid) || slot == FULL);
  assign advance = !frame_end || start_ok;
  assign take = advance && frame_end && (slot == FULL);
  assign push = advance && (cycle == 3'd3) && tag_valid[STAGES-1];
  assign busy = (|tag_valid) || (slot != EMPTY) || out_valid;

  clock_gate u_engine_gate (
    .clk(clk),
    .enable(advance | !reset_n),
    .test_enable(scan_en),
    .gclk(engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (!reset_n) begin
      cycle <= 3'd5;
      tag_valid <= '0;
    end else begin
      if (frame_end) begin
        cycle <= 3'd0;
        tag_valid <= {tag_valid[STAGES-2:0], take};
      end else begin
        cycle <= cycle + 3'd1;
      end
    end
  end

  // Vector and angle word of the frame
  logic [3:0][11:0] sample_re;
  logic [3:0][11:0] sample_im;
  logic [127:0] angle;
  logic [9:0]   first_tags;
  logic         input_clk;

  clock_gate u_input_gate (
    .clk(clk),
    .enable(take | !reset_n),
    .test_enable(scan_en),
    .gclk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    for (int a = 0; a < 4; a++) begin
      sample_re[a] <= slot_samples[24*a +: 12];
      sample_im[a] <= slot_samples[24*a + 12 +: 12];
    end
    angle <= angle_read_data;
    first_tags <= slot_tags;
  end

  // Angle fields and tags, carried one stage per frame
  logic boundary;

  assign boundary = advance && frame_end;

  logic [0:0][6:0]   givens0;
  logic [1:0][6:0]   givens1;
  logic [2:0][6:0]   givens2;
  logic [5:0][6:0]   givens3;
  logic [7:0][6:0]   givens4;
  logic [10:0][6:0]  givens5;
  logic [2:0][7:0]   phase4;
  logic [4:0][7:0]   phase5;
  logic [2:0][7:0]   phase6;
  logic [8:0][7:0]   phase7;
  logic [7:0][7:0]   phase8;
  logic [12:0][7:0]  phase9;
  logic [13:0][14:0] carried;

  hold_chain #(.WIDTH(7), .DEPTH(1)) u_givens0 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[86:80]), .stages(givens0)
  );
  hold_chain #(.WIDTH(7), .DEPTH(2)) u_givens1 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[93:87]), .stages(givens1)
  );
  hold_chain #(.WIDTH(7), .DEPTH(3)) u_givens2 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[100:94]), .stages(givens2)
  );
  hold_chain #(.WIDTH(7), .DEPTH(6)) u_givens3 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[107:101]), .stages(givens3)
  );
  hold_chain #(.WIDTH(7), .DEPTH(8)) u_givens4 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[114:108]), .stages(givens4)
  );
  hold_chain #(.WIDTH(7), .DEPTH(11)) u_givens5 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[121:115]), .stages(givens5)
  );
  hold_chain #(.WIDTH(8), .DEPTH(3)) u_phase4 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[39:32]), .stages(phase4)
  );
  hold_chain #(.WIDTH(8), .DEPTH(5)) u_phase5 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[47:40]), .stages(phase5)
  );
  hold_chain #(.WIDTH(8), .DEPTH(3)) u_phase6 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[55:48]), .stages(phase6)
  );
  hold_chain #(.WIDTH(8), .DEPTH(9)) u_phase7 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[63:56]), .stages(phase7)
  );
  hold_chain #(.WIDTH(8), .DEPTH(8)) u_phase8 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[71:64]), .stages(phase8)
  );
  hold_chain #(.WIDTH(8), .DEPTH(13)) u_phase9 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in(angle[79:72]), .stages(phase9)
  );
  hold_chain #(.WIDTH(15), .DEPTH(14)) u_carried (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(boundary),
    .data_in({angle[127:123], first_tags}), .stages(carried)
  );

  // Rotation units and their late copies
  logic               issue_phase [UNITS];
  logic               issue_quarter [UNITS];
  logic [6:0]         issue_directions [UNITS];
  logic signed [17:0] issue_x [UNITS];
  logic signed [17:0] issue_y [UNITS];
  logic signed [17:0] out_x [UNITS];
  logic signed [17:0] out_y [UNITS];
  logic [UNITS-1:0][17:0] late1_x;
  logic [UNITS-1:0][17:0] late1_y;
  logic [UNITS-1:0][17:0] late2_x;
  logic [UNITS-1:0][17:0] late2_y;

  for (genvar u = 0; u < UNITS; u++) begin : g_unit
    cordic_rotate u_cordic (
      .clk(engine_clk),
      .issue_phase(issue_phase[u]),
      .issue_quarter(issue_quarter[u]),
      .issue_directions(issue_directions[u]),
      .issue_x(issue_x[u]),
      .issue_y(issue_y[u]),
      .result_x(out_x[u]),
      .result_y(out_y[u])
    );

    always_ff @(posedge engine_clk) begin
      late1_x[u] <= out_x[u];
      late1_y[u] <= out_y[u];
      late2_x[u] <= late1_x[u];
      late2_y[u] <= late1_y[u];
    end
  end

  // Rows 3 and 1 waiting for row 2, captured as they leave
  logic [1:0][35:0] held_row3a;
  logic [3:0][35:0] held_row1;
  logic [1:0][35:0] held_row3b;

  hold_chain #(.WIDTH(36), .DEPTH(2)) u_held_row3a (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd5),
    .data_in({out_x[RB], out_y[RB]}), .stages(held_row3a)
  );
  hold_chain #(.WIDTH(36), .DEPTH(4)) u_held_row1 (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd1),
    .data_in({out_x[RC], out_y[RC]}), .stages(held_row1)
  );
  hold_chain #(.WIDTH(36), .DEPTH(2)) u_held_row3b (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd0),
    .data_in({out_x[RC], out_y[RC]}), .stages(held_row3b)
  );

  function automatic logic signed [17:0] internal(input logic [11:0] sample);
    internal = {{4{sample[11]}}, sample, 2'b00};
  endfunction

  function automatic logic signed [17:0] upper(input logic [35:0] pair);
    upper = pair[35:18];
  endfunction

  function automatic logic signed [17:0] lower(input logic [35:0] pair);
    lower = pair[17:0];
  endfunction

  // Issue slots. A slot is indexed by the cycle before issue, and the result
  // leaves the unit eight cycles after issue. The schedule repeats every
  // frame with fifteen vectors in flight.
  logic [1:0] row;

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      issue_phase[u] = 1'b0;
      issue_quarter[u] = 1'b0;
      issue_directions[u] = '0;
      issue_x[u] = '0;
      issue_y[u] = '0;
    end

    // Unit A, first phases and Givens (0, 2) in quadrature
    row = (cycle == 3'd0) ? 2'd2 : ((cycle == 3'd1) ? 2'd3 : ((cycle == 3'd2) ? 2'd0 : 2'd1));
    case (cycle)
      3'd0, 3'd1, 3'd2, 3'd3: begin
        issue_phase[RA] = 1'b1;
        issue_quarter[RA] = angle[8*row];
        issue_directions[RA] = angle[8*row + 1 +: 7];
        issue_x[RA] = internal(sample_re[row]);
        issue_y[RA] = internal(sample_im[row]);
      end
      3'd4: begin
        issue_directions[RA] = givens2[2];
        issue_x[RA] = out_x[RB];
        issue_y[RA] = late2_x[RB];
      end
      default: begin
      end
    endcase

    // Unit B, Givens (2, 3) and (0, 1), phase of row 3, Givens (0, 2) in phase
    case (cycle)
      3'd4: begin
        issue_directions[RB] = givens0[0];
        issue_x[RB] = late1_x[RA];
        issue_y[RB] = out_x[RA];
      end
      3'd5: begin
        issue_directions[RB] = givens0[0];
        issue_x[RB] = late2_y[RA];
        issue_y[RB] = late1_y[RA];
      end
      3'd0: begin
        issue_directions[RB] = givens1[1];
        issue_x[RB] = late1_x[RA];
        issue_y[RB] = out_x[RA];
      end
      3'd1: begin
        issue_directions[RB] = givens1[1];
        issue_x[RB] = late2_y[RA];
        issue_y[RB] = late1_y[RA];
      end
      3'd2: begin
        issue_phase[RB] = 1'b1;
        issue_quarter[RB] = phase6[2][0];
        issue_directions[RB] = phase6[2][7:1];
        issue_x[RB] = late1_y[RB];
        issue_y[RB] = out_y[RB];
      end
      default: begin
        issue_directions[RB] = givens2[2];
        issue_x[RB] = out_x[RB];
        issue_y[RB] = late2_x[RB];
      end
    endcase

    // Unit C, phases of rows 1 to 3, Givens (2, 3) and (1, 2) in quadrature
    case (cycle)
      3'd4: begin
        issue_phase[RC] = 1'b1;
        issue_quarter[RC] = phase4[2][0];
        issue_directions[RC] = phase4[2][7:1];
        issue_x[RC] = late1_y[RB];
        issue_y[RC] = out_y[RB];
      end
      3'd1: begin
        issue_phase[RC] = 1'b1;
        issue_quarter[RC] = phase5[4][0];
        issue_directions[RC] = phase5[4][7:1];
        issue_x[RC] = late1_y[RB];
        issue_y[RC] = out_y[RA];
      end
      3'd5: begin
        issue_directions[RC] = givens3[5];
        issue_x[RC] = late1_y[RC];
        issue_y[RC] = lower(held_row3a[1]);
      end
      3'd2: begin
        issue_directions[RC] = givens4[7];
        issue_x[RC] = lower(held_row1[3]);
        issue_y[RC] = out_x[RC];
      end
      3'd3: begin
        issue_phase[RC] = 1'b1;
        issue_quarter[RC] = phase8[7][0];
        issue_directions[RC] = phase8[7][7:1];
        issue_x[RC] = late2_y[RD];
        issue_y[RC] = late1_y[RC];
      end
      default: begin
        issue_phase[RC] = 1'b1;
        issue_quarter[RC] = phase9[12][0];
        issue_directions[RC] = phase9[12][7:1];
        issue_x[RC] = late1_y[RD];
        issue_y[RC] = out_y[RD];
      end
    endcase

    // Unit D, Givens (2, 3) and (1, 2) in phase, phase of row 2, last Givens (2, 3)
    case (cycle)
      3'd4: begin
        issue_directions[RD] = givens3[5];
        issue_x[RD] = out_x[RC];
        issue_y[RD] = upper(held_row3a[1]);
      end
      3'd1: begin
        issue_directions[RD] = givens4[7];
        issue_x[RD] = upper(held_row1[2]);
        issue_y[RD] = out_x[RD];
      end
      3'd5: begin
        issue_phase[RD] = 1'b1;
        issue_quarter[RD] = phase7[8][0];
        issue_directions[RD] = phase7[8][7:1];
        issue_x[RD] = late1_y[RD];
        issue_y[RD] = out_y[RC];
      end
      3'd2: begin
        issue_directions[RD] = givens5[10];
        issue_x[RD] = out_x[RD];
        issue_y[RD] = upper(held_row3b[1]);
      end
      3'd3: begin
        issue_directions[RD] = givens5[10];
        issue_x[RD] = late1_y[RD];
        issue_y[RD] = lower(held_row3b[1]);
      end
      default: begin
      end
    endcase
  end

  // Round to detector units and saturate to 14 bits
  function automatic logic [13:0] detector(input logic signed [17:0] value);
    logic signed [18:0] rounded;
    logic signed [15:0] shifted;
    rounded = 19'(value) + 19'sd4;
    shifted = 16'(rounded >>> 3);
    if (shifted > 16'sd8191) begin
      detector = 14'h1fff;
    end else if (shifted < -16'sd8192) begin
      detector = 14'h2000;
    end else begin
      detector = shifted[13:0];
    end
  endfunction

  // Finished rows wait for row 3
  logic [9:0][13:0] row0_re;
  logic [9:0][13:0] row0_im;
  logic [4:0][13:0] row1_re;
  logic [4:0][13:0] row1_im;
  logic [1:0][13:0] row2_re;
  logic [1:0][13:0] row2_im;

  hold_chain #(.WIDTH(14), .DEPTH(10)) u_row0_re (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd0),
    .data_in(detector(out_x[RB])), .stages(row0_re)
  );
  hold_chain #(.WIDTH(14), .DEPTH(10)) u_row0_im (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd1),
    .data_in(detector(out_x[RA])), .stages(row0_im)
  );
  hold_chain #(.WIDTH(14), .DEPTH(5)) u_row1_re (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd4),
    .data_in(detector(out_x[RD])), .stages(row1_re)
  );
  hold_chain #(.WIDTH(14), .DEPTH(5)) u_row1_im (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd5),
    .data_in(detector(out_x[RC])), .stages(row1_im)
  );
  hold_chain #(.WIDTH(14), .DEPTH(2)) u_row2_re (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd5),
    .data_in(detector(out_x[RD])), .stages(row2_re)
  );
  hold_chain #(.WIDTH(14), .DEPTH(2)) u_row2_im (
    .clk(clk), .reset_n(reset_n), .scan_en(scan_en), .shift(advance && cycle == 3'd0),
    .data_in(detector(out_x[RD])), .stages(row2_im)
  );

  // Column order from its code
  function automatic logic [7:0] decode(input logic [4:0] code);
    logic [1:0] digit [3];
    logic [7:0] remaining;
    logic [7:0] order;
    digit[0] = 2'(int'(code) / 6);
    digit[1] = 2'((int'(code) % 6) / 2);
    digit[2] = 2'(int'(code) % 2);
    remaining = 8'b11_10_01_00;
    order = '0;
    for (int p = 0; p < 3; p++) begin
      order[2*p +: 2] = remaining[2*digit[p] +: 2];
      for (int k = 0; k < 3; k++) begin
        if (k >= digit[p]) begin
          remaining[2*k +: 2] = remaining[2*k + 2 +: 2];
        end
      end
    end
    order[7:6] = remaining[1:0];
    decode = order;
  endfunction

  // Vector word
  logic [127:0] word;
  logic [14:0]  last_carried;

  assign last_carried = carried[13];

  always_comb begin
    word = '0;
    word[13:0] = row0_re[9];
    word[27:14] = row0_im[9];
    word[41:28] = row1_re[4];
    word[55:42] = row1_im[4];
    word[69:56] = row2_re[1];
    word[83:70] = row2_im[1];
    word[97:84] = detector(out_x[RC]);
    word[111:98] = detector(out_y[RC]);
    word[119:112] = decode(last_carried[14:10]);
    word[127:120] = last_carried[7:0];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else if (push) begin
      out_valid <= 1'b1;
    end else if (out_pop) begin
      out_valid <= 1'b0;
    end
  end

  logic out_clk;

  clock_gate u_out_gate (
    .clk(clk),
    .enable(push | !reset_n),
    .test_enable(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= word;
    out_first <= last_carried[9];
    out_last <= last_carried[8];
  end

endmodule
