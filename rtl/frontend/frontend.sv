// Ratline-MIMO front end
module frontend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] in_data,
  input  logic [1:0]   in_user,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,

  input  logic [1:0]   cfg_nss_m1,
  input  logic [7:0]   cfg_mod,
  input  logic [11:0]  cfg_scale,
  input  logic [7:0]   cfg_tones_m4,

  output logic [191:0] r_data,
  output logic         r_setting,
  output logic         r_valid,
  input  logic         r_ready,

  output logic [127:0] v_data,
  output logic         v_first,
  output logic         v_last,
  output logic         v_valid,
  input  logic         v_ready,

  output logic         ev_ppdu,
  output logic         ev_error,
  output logic         busy
);

  // Chains are stitched in by the flow
  assign scan_out = '0;

  // Reset, registered at its pin
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Input stage to QR
  logic         setting_valid;
  logic [21:0]  setting_word;
  logic [12:0]  setting_end;
  logic [10:0]  setting_last_tones;
  logic         setting_taken;
  logic         tone_valid;
  logic [3:0][95:0] tone_columns;
  logic [7:0]   tone_perm;
  logic [4:0]   tone_lehmer;
  logic [11:0]  tone_modes;
  logic [9:0]   tone_index;
  logic [5:0]   tone_seq;
  logic         tone_taken;

  // Input stage to vector buffer
  logic         write_valid;
  logic [127:0] write_data;
  logic         write_ready;
  logic [12:0]  write_count;

  logic         ppdu_event;
  logic         error_event;
  logic         input_busy;

  fe_input u_input (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .in_data(in_data[95:0]),
    .in_user(in_user),
    .in_last(in_last),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .cfg_nss_m1(cfg_nss_m1),
    .cfg_mod(cfg_mod),
    .cfg_scale(cfg_scale),
    .cfg_tones_m4(cfg_tones_m4),
    .setting_valid(setting_valid),
    .setting_word(setting_word),
    .setting_end(setting_end),
    .setting_last_tones(setting_last_tones),
    .setting_taken(setting_taken),
    .tone_valid(tone_valid),
    .tone_columns(tone_columns),
    .tone_perm(tone_perm),
    .tone_lehmer(tone_lehmer),
    .tone_modes(tone_modes),
    .tone_index(tone_index),
    .tone_seq(tone_seq),
    .tone_taken(tone_taken),
    .vector_valid(write_valid),
    .vector_data(write_data),
    .vector_ready(write_ready),
    .vector_count(write_count),
    .ppdu_event(ppdu_event),
    .error_event(error_event),
    .busy(input_busy)
  );

  // QR
  logic         result_valid;
  logic         result_setting;
  logic [191:0] result_data;
  logic [127:0] result_angle;
  logic [9:0]   result_tone;
  logic [5:0]   result_seq;
  logic [12:0]  result_end;
  logic [10:0]  result_last_tones;
  logic         result_pop;
  logic         qr_busy;

  qr_engine u_qr (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .setting_valid(setting_valid),
    .setting_word(setting_word),
    .setting_end(setting_end),
    .setting_last_tones(setting_last_tones),
    .setting_taken(setting_taken),
    .tone_valid(tone_valid),
    .tone_columns(tone_columns),
    .tone_perm(tone_perm),
    .tone_lehmer(tone_lehmer),
    .tone_modes(tone_modes),
    .tone_index(tone_index),
    .tone_seq(tone_seq),
    .tone_taken(tone_taken),
    .result_valid(result_valid),
    .result_setting(result_setting),
    .result_data(result_data),
    .result_angle(result_angle),
    .result_tone(result_tone),
    .result_seq(result_seq),
    .result_end(result_end),
    .result_last_tones(result_last_tones),
    .result_pop(result_pop),
    .busy(qr_busy)
  );

  // Memories
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_pop;
  logic         buffer_busy;

  vector_buffer u_vectors (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .write_valid(write_valid),
    .write_data(write_data),
    .write_ready(write_ready),
    .write_count(write_count),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .busy(buffer_busy)
  );

  logic         angle_read_valid;
  logic [9:0]   angle_read_tone;
  logic         angle_read_done;
  logic [127:0] angle_read_data;
  logic         angle_write_valid;
  logic [9:0]   angle_write_tone;
  logic [127:0] angle_write_data;
  logic         angle_write_accept;

  angle_memory u_angles (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .read_valid(angle_read_valid),
    .read_tone(angle_read_tone),
    .read_done(angle_read_done),
    .read_data(angle_read_data),
    .write_valid(angle_write_valid),
    .write_tone(angle_write_tone),
    .write_data(angle_write_data),
    .write_accept(angle_write_accept)
  );

  // Rotator
  logic         completed_valid;
  logic [5:0]   completed_seq;
  logic [9:0]   completed_tone;
  logic [12:0]  read_count;
  logic         out_valid;
  logic [127:0] out_data;
  logic         out_first;
  logic         out_last;
  logic         out_pop;
  logic         rotator_busy;

  rotator u_rotator (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_pop(head_pop),
    .completed_valid(completed_valid),
    .completed_seq(completed_seq),
    .completed_tone(completed_tone),
    .angle_read_valid(angle_read_valid),
    .angle_read_tone(angle_read_tone),
    .angle_read_done(angle_read_done),
    .angle_read_data(angle_read_data),
    .read_count(read_count),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_pop(out_pop),
    .busy(rotator_busy)
  );

  // Ports
  logic output_busy;

  fe_output u_output (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .result_setting(result_setting),
    .result_data(result_data),
    .result_angle(result_angle),
    .result_tone(result_tone),
    .result_seq(result_seq),
    .result_end(result_end),
    .result_last_tones(result_last_tones),
    .result_pop(result_pop),
    .angle_write_valid(angle_write_valid),
    .angle_write_tone(angle_write_tone),
    .angle_write_data(angle_write_data),
    .angle_write_accept(angle_write_accept),
    .read_count(read_count),
    .completed_valid(completed_valid),
    .completed_seq(completed_seq),
    .completed_tone(completed_tone),
    .vector_valid(out_valid),
    .vector_data(out_data),
    .vector_first(out_first),
    .vector_last(out_last),
    .vector_pop(out_pop),
    .r_data(r_data),
    .r_setting(r_setting),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid),
    .v_ready(v_ready),
    .busy(output_busy)
  );

  // Event and status pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_ppdu <= 1'b0;
      ev_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      ev_ppdu <= ppdu_event;
      ev_error <= error_event;
      busy <= input_busy || qr_busy || buffer_busy || rotator_busy || output_busy;
    end
  end

endmodule
