// R bus and vector bus ports
module fe_output (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         result_valid,
  input  logic         result_setting,
  input  logic [191:0] result_data,
  input  logic [127:0] result_angle,
  input  logic [9:0]   result_tone,
  input  logic [5:0]   result_seq,
  input  logic [12:0]  result_end,
  input  logic [10:0]  result_last_tones,
  output logic         result_pop,

  output logic         angle_write_valid,
  output logic [9:0]   angle_write_tone,
  output logic [127:0] angle_write_data,
  input  logic         angle_write_accept,
  input  logic [12:0]  read_count,

  output logic         completed_valid,
  output logic [5:0]   completed_seq,
  output logic [9:0]   completed_tone,

  input  logic         vector_valid,
  input  logic [127:0] vector_data,
  input  logic         vector_first,
  input  logic         vector_last,
  output logic         vector_pop,

  output logic [191:0] r_data,
  output logic         r_setting,
  output logic         r_valid,
  input  logic         r_ready,

  output logic [127:0] v_data,
  output logic         v_first,
  output logic         v_last,
  output logic         v_valid,
  input  logic         v_ready,

  output logic         busy
);

  // Ready pins, and which offers they answered
  logic r_ready_seen;
  logic v_ready_seen;
  logic r_offered;
  logic v_offered;
  logic r_taken;
  logic v_taken;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_ready_seen <= 1'b0;
      v_ready_seen <= 1'b0;
      r_offered <= 1'b0;
      v_offered <= 1'b0;
    end else begin
      r_ready_seen <= r_ready;
      v_ready_seen <= v_ready;
      r_offered <= r_valid;
      v_offered <= v_valid;
    end
  end

  assign r_taken = r_offered && r_ready_seen;
  assign v_taken = v_offered && v_ready_seen;

  // Vectors that have left, for the settings word of the next PPDU
  logic [12:0] sent_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sent_count <= '0;
    end else if (v_taken) begin
      sent_count <= sent_count + 13'd1;
    end
  end

  // Order of the PPDU being written
  logic [12:0] order_start;
  logic [10:0] order_tones;
  logic [12:0] passed;
  logic [12:0] drained;
  logic [10:0] needed;
  logic        write_allowed;
  logic        setting_allowed;

  // Judge both permissions a cycle late, so that the counters do not reach
  // the SRAM inputs in one cycle. A new result waits two cycles for them.
  assign passed = read_count - order_start;
  assign needed = ({1'b0, result_tone} + 11'd1 < order_tones) ? {1'b0, result_tone} + 11'd1
                                                               : order_tones;
  assign drained = sent_count - result_end;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_allowed <= 1'b0;
      setting_allowed <= 1'b0;
    end else begin
      write_allowed <= result_valid && !result_pop && !passed[12]
                       && (passed >= {2'b00, needed});
      setting_allowed <= result_valid && !result_pop && !drained[12];
    end
  end

  // Progress on the result at the head
  logic r_holding;
  logic r_loaded;
  logic r_sent;
  logic r_done;
  logic angle_done;
  logic angle_now;
  logic r_load;
  logic r_free;

  assign r_free = !r_holding || r_taken;
  assign r_load = result_valid && !r_loaded && r_free
                  && (result_setting ? setting_allowed : 1'b1);
  assign angle_write_valid = result_valid && !result_setting && !angle_done && write_allowed;
  assign angle_write_tone = result_tone;
  assign angle_write_data = result_angle;
  assign angle_now = angle_write_valid && angle_write_accept;
  assign r_done = r_sent || (r_loaded && r_taken);
  assign result_pop = result_valid && r_done && (result_setting || angle_done || angle_now);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_loaded <= 1'b0;
      r_sent <= 1'b0;
      angle_done <= 1'b0;
      order_start <= '0;
      order_tones <= '0;
      completed_valid <= 1'b0;
      completed_seq <= '0;
      completed_tone <= '0;
    end else begin
      if (result_pop) begin
        r_loaded <= 1'b0;
        r_sent <= 1'b0;
        angle_done <= 1'b0;
      end else begin
        if (r_load) begin
          r_loaded <= 1'b1;
        end
        if (r_loaded && r_taken) begin
          r_sent <= 1'b1;
        end
        if (angle_now) begin
          angle_done <= 1'b1;
        end
      end
      if (result_pop && result_setting) begin
        order_start <= result_end - {2'b00, result_last_tones};
        order_tones <= result_last_tones;
      end
      if (result_pop && !result_setting) begin
        completed_valid <= 1'b1;
        completed_seq <= result_seq;
        completed_tone <= result_tone;
      end
    end
  end

  // Offer a word for one cycle and learn the answer in the next. A word is
  // taken in a cycle where valid and ready are both high. Ready reaches us a
  // cycle late through its pin register, so valid stays low in the cycle
  // after every offer, and a refused word is offered again once ready is
  // back. The result register holds the word until it is taken, so it
  // drives the pins.
  assign r_data = result_data;
  assign r_setting = result_setting;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r_holding <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (r_load) begin
        r_holding <= 1'b1;
      end else if (r_taken) begin
        r_holding <= 1'b0;
      end
      r_valid <= (r_load || (r_holding && !r_taken)) && !r_valid && r_ready_seen;
    end
  end

  // Vector bus port, the same way
  logic v_holding;
  logic v_load;
  logic v_clk;

  assign v_load = vector_valid && (!v_holding || v_taken);
  assign vector_pop = v_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      v_holding <= 1'b0;
      v_valid <= 1'b0;
    end else begin
      if (v_load) begin
        v_holding <= 1'b1;
      end else if (v_taken) begin
        v_holding <= 1'b0;
      end
      v_valid <= (v_load || (v_holding && !v_taken)) && !v_valid && v_ready_seen;
    end
  end

  clock_gate u_v_gate (
    .clk(clk),
    .enable(v_load | !reset_n),
    .test_enable(scan_en),
    .gclk(v_clk)
  );

  always_ff @(posedge v_clk) begin
    v_data <= vector_data;
    v_first <= vector_first;
    v_last <= vector_last;
  end

  assign busy = result_valid || r_holding || v_holding;

endmodule
