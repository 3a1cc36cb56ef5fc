// Input stage
module fe_input (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic [95:0]       in_data,
  input  logic [1:0]        in_user,
  input  logic              in_last,
  input  logic              in_valid,
  output logic              in_ready,

  input  logic [1:0]        cfg_nss_m1,
  input  logic [7:0]        cfg_mod,
  input  logic [11:0]       cfg_scale,
  input  logic [7:0]        cfg_tones_m4,

  output logic              setting_valid,
  output logic [21:0]       setting_word,
  output logic [12:0]       setting_end,
  output logic [10:0]       setting_last_tones,
  input  logic              setting_taken,

  output logic              tone_valid,
  output logic [3:0][95:0]  tone_columns,
  output logic [7:0]        tone_perm,
  output logic [4:0]        tone_lehmer,
  output logic [11:0]       tone_modes,
  output logic [9:0]        tone_index,
  output logic [5:0]        tone_seq,
  input  logic              tone_taken,

  output logic              vector_valid,
  output logic [127:0]      vector_data,
  input  logic              vector_ready,
  input  logic [12:0]       vector_count,

  output logic              ppdu_event,
  output logic              error_event,
  output logic              busy
);

  localparam int DEPTH = 4;
  localparam int ENTRY = 129;

  typedef enum logic [1:0] {
    WAITING  = 2'd0,
    PREAMBLE = 2'd1,
    DATA     = 2'd2
  } state_t;

  // Pin registers, the settings taken with each beat
  logic [95:0]  pin_data;
  logic [1:0]   pin_user;
  logic         pin_last;
  logic         pin_valid;
  logic [29:0]  pin_cfg;
  logic         ready_seen;
  logic         pin_beat;

  always_ff @(posedge clk) begin
    pin_data <= in_data;
    pin_user <= in_user;
    pin_last <= in_last;
    pin_cfg <= {cfg_tones_m4, cfg_scale, cfg_mod, cfg_nss_m1};
    if (!reset_n) begin
      pin_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      ready_seen <= in_ready;
    end
  end

  assign pin_beat = pin_valid && ready_seen;

  // Skid queue behind the pins
  logic [DEPTH-1:0][ENTRY-1:0] queue;
  logic [1:0]       queue_write;
  logic [1:0]       queue_read;
  logic [2:0]       queue_count;
  logic             queue_pop;
  logic             head_valid;
  logic [95:0]      head_data;
  logic [1:0]       head_user;
  logic             head_last;
  logic [29:0]      head_cfg;

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic             entry_clk;
    logic [ENTRY-1:0] entry;

    clock_gate u_gate (
      .clk(clk),
      .enable((pin_beat && queue_write == 2'(k)) | !reset_n),
      .test_enable(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {pin_cfg, pin_last, pin_user, pin_data};
    end

    assign queue[k] = entry;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (pin_beat) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(pin_beat) - 3'(queue_pop);
    end
  end

  assign head_valid = (queue_count != 3'd0);
  assign {head_cfg, head_last, head_user, head_data} = queue[queue_read];

  // PPDU state
  state_t      state;
  logic        filling;
  logic        fill_to_wait;
  logic [1:0]  nss_m1;
  logic [7:0]  mod;
  logic [7:0]  tones_m4;
  logic [5:0]  seq;
  logic [9:0]  tone;
  logic [1:0]  column;
  logic        first_pending;
  logic [10:0] last_tones;
  logic [9:0]  last_tone;

  assign last_tone = {tones_m4, 2'b11};

  // Tone being collected
  logic [3:0][95:0] collect;
  logic [2:0]       collected;
  logic             sorting;
  logic             sort_done;

  logic head_first;
  logic head_column;
  logic head_vector;
  logic can_start;
  logic can_collect;
  logic start;
  logic take_column;
  logic take_vector;
  logic write_fill;
  logic drop;

  assign head_first = (head_user == 2'b11);
  assign head_column = (head_user == 2'b01);
  assign head_vector = (head_user == 2'b00);
  assign can_start = !setting_valid && !tone_valid && !sorting;
  assign can_collect = !tone_valid && !sorting && (collected != 3'd4);

  always_comb begin
    start = 1'b0;
    take_column = 1'b0;
    take_vector = 1'b0;
    write_fill = 1'b0;
    drop = 1'b0;
    queue_pop = 1'b0;
    if (filling) begin
      write_fill = 1'b1;
    end else if (head_valid) begin
      case (state)
        WAITING: begin
          if (head_first) begin
            start = can_start;
          end else begin
            drop = 1'b1;
          end
        end
        PREAMBLE: begin
          if (head_first) begin
            start = can_start;
          end else if (head_column) begin
            take_column = can_collect;
          end else begin
            drop = 1'b1;
          end
        end
        default: begin
          if (head_first) begin
            start = can_start && (tone == 10'd0);
          end else if (head_vector) begin
            take_vector = 1'b1;
          end else begin
            drop = 1'b1;
          end
        end
      endcase
    end
    queue_pop = start || take_column || drop || (take_vector && vector_ready);
  end

  // Vector words for the buffer
  assign vector_valid = take_vector || write_fill;
  always_comb begin
    vector_data = '0;
    vector_data[95:0] = write_fill ? 96'd0 : head_data;
    vector_data[96] = first_pending;
    vector_data[104:97] = tones_m4;
    vector_data[114:105] = tone;
    vector_data[120:115] = seq;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= WAITING;
      filling <= 1'b0;
      fill_to_wait <= 1'b0;
      seq <= '0;
      tone <= '0;
      column <= '0;
      first_pending <= 1'b0;
      last_tones <= '0;
      nss_m1 <= '0;
      mod <= '0;
      tones_m4 <= '0;
    end else begin
      if (start) begin
        state <= PREAMBLE;
        nss_m1 <= head_cfg[1:0];
        mod <= head_cfg[9:2];
        tones_m4 <= head_cfg[29:22];
        seq <= seq + 6'd1;
        tone <= '0;
        column <= 2'd1;
        first_pending <= 1'b1;
      end

      if (take_column) begin
        column <= column + 2'd1;
        if (column == 2'd3) begin
          tone <= tone + 10'd1;
          if (tone == last_tone) begin
            state <= DATA;
            tone <= '0;
          end
        end
      end

      if (vector_valid && vector_ready) begin
        first_pending <= 1'b0;
        last_tones <= {1'b0, tones_m4, 2'b11} + 11'd1;
        tone <= (tone == last_tone) ? 10'd0 : tone + 10'd1;
        if (take_vector && head_last) begin
          if (tone == last_tone) begin
            state <= WAITING;
          end else begin
            filling <= 1'b1;
            fill_to_wait <= 1'b1;
          end
        end
        if (write_fill && tone == last_tone) begin
          filling <= 1'b0;
          if (fill_to_wait) begin
            state <= WAITING;
          end
        end
      end

      // A first column in mid-symbol fills the symbol before it starts
      if (!filling && head_valid && state == DATA && head_first && tone != 10'd0) begin
        filling <= 1'b1;
        fill_to_wait <= 1'b0;
      end
    end
  end

  // Columns of the tone, with a cut preamble's partial tone dropped
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      collected <= '0;
      sorting <= 1'b0;
      tone_valid <= 1'b0;
    end else begin
      if (start) begin
        collected <= 3'd1;
      end else if (take_column) begin
        collected <= collected + 3'd1;
      end else if (tone_taken) begin
        collected <= '0;
      end
      if (take_column && collected == 3'd3) begin
        sorting <= 1'b1;
      end else if (sort_done) begin
        sorting <= 1'b0;
      end
      if (sort_done) begin
        tone_valid <= 1'b1;
      end else if (tone_taken) begin
        tone_valid <= 1'b0;
      end
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_collect
    logic        collect_clk;
    logic        load;
    logic [95:0] column_word;

    assign load = (start && c == 0) || (take_column && collected == 3'(c));

    clock_gate u_gate (
      .clk(clk),
      .enable(load | !reset_n),
      .test_enable(scan_en),
      .gclk(collect_clk)
    );

    always_ff @(posedge collect_clk) begin
      column_word <= head_data;
    end

    assign collect[c] = column_word;
  end

  always_ff @(posedge clk) begin
    if (take_column && collected == 3'd3) begin
      tone_index <= tone;
      tone_seq <= seq;
    end
  end

  assign tone_columns = collect;

  fe_sort u_sort (
    .clk(clk),
    .reset_n(reset_n),
    .column_valid(start || take_column),
    .column_index(start ? 2'd0 : collected[1:0]),
    .column_data(head_data),
    .nss_m1(start ? head_cfg[1:0] : nss_m1),
    .mod(start ? head_cfg[9:2] : mod),
    .sort_done(sort_done),
    .perm(tone_perm),
    .lehmer(tone_lehmer),
    .modes(tone_modes)
  );

  // Settings item for the QR
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      setting_valid <= 1'b0;
    end else if (start) begin
      setting_valid <= 1'b1;
    end else if (setting_taken) begin
      setting_valid <= 1'b0;
    end
    if (start) begin
      setting_word <= head_cfg[21:0];
      setting_end <= vector_count;
      setting_last_tones <= last_tones;
    end
  end

  // Ready, held low while filling and while a first column waits
  logic blocked;

  assign blocked = filling || (head_valid && head_first && !start);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !blocked && (queue_count + 3'(pin_beat) + 3'(in_ready) <= 3'd3);
    end
  end

  assign ppdu_event = start;
  assign error_event = drop || (write_fill && vector_ready);
  assign busy = (state != WAITING) || head_valid || pin_beat || setting_valid || tone_valid
                || sorting || (collected != 3'd0 && state == PREAMBLE);

endmodule
