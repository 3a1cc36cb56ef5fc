// Ratline-MIMO search lane
module lane
  import ratline_pkg::K;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [191:0] r_data,
  input  logic         r_setting,
  input  logic         r_valid,
  output logic         r_ready,

  input  logic [127:0] v_data,
  input  logic         v_first,
  input  logic         v_last,
  input  logic         v_valid,
  output logic         v_ready,

  output logic [191:0] llr_data,
  output logic         llr_first,
  output logic         llr_last,
  output logic         llr_valid,
  input  logic         llr_ready
);

  // Scan chains are stitched by the flow
  assign scan_out = 8'd0;

  // Reset register of the partition
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // R memory and settings
  logic         read_request;
  logic [7:0]   read_address;
  logic         read_grant;
  logic         word_valid;
  logic [191:0] word;
  logic [1:0]   nss_m1;
  logic [7:0]   modulation;
  logic [11:0]  scale;

  lane_rmem u_rmem (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .r_data(r_data),
    .r_setting(r_setting),
    .r_valid(r_valid),
    .r_ready(r_ready),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .word_valid(word_valid),
    .word(word),
    .nss_m1(nss_m1),
    .modulation(modulation),
    .scale(scale)
  );

  // Vector set-up
  logic          setup_ready;
  logic          a_start;
  logic          release_vector;
  logic [191:0]  setup_r_word;
  logic [11:0]   setup_levels;
  logic [7:0]    setup_perm;
  logic [1:0]    setup_flags;
  logic [62:0]   root_head;
  logic [37:0]   root_look;
  logic [19:0]   root_residual;
  logic [6*20-1:0] root_fields;

  lane_setup u_setup (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .v_data(v_data),
    .v_first(v_first),
    .v_last(v_last),
    .v_valid(v_valid),
    .v_ready(v_ready),
    .nss_m1(nss_m1),
    .modulation(modulation),
    .read_request(read_request),
    .read_address(read_address),
    .read_grant(read_grant),
    .word_valid(word_valid),
    .word(word),
    .ready(setup_ready),
    .start(a_start),
    .release_vector(release_vector),
    .r_word(setup_r_word),
    .levels(setup_levels),
    .perm(setup_perm),
    .flags(setup_flags),
    .root_head(root_head),
    .root_look(root_look),
    .root_residual(root_residual),
    .root_fields(root_fields)
  );

  // Schedule of the two engines
  logic       a_busy;
  logic [1:0] a_step;
  logic [3:0] a_index;
  logic [3:0] a_layer;
  logic       a_last;
  logic       a_load;
  logic       b_start;
  logic       b_busy;
  logic [1:0] b_step;
  logic [3:0] b_index;
  logic [3:0] b_layer;
  logic       b_last;
  logic       b_load;
  logic       llr_start;
  logic       root_stage;

  assign a_layer = 4'd8 - {2'd0, a_step};
  assign a_last = a_busy && a_index == 4'(K - 1);
  assign a_start = setup_ready && (!a_busy || (a_last && a_step == 2'd3));
  assign a_load = a_start || (a_last && a_step != 2'd3);
  assign b_start = a_last && a_step == 2'd3;
  assign b_layer = 4'd4 - {2'd0, b_step};
  assign b_last = b_busy && b_index == 4'(K - 1);
  assign b_load = b_start || (b_last && b_step != 2'd3);
  assign llr_start = b_last && b_step == 2'd2;
  assign release_vector = a_busy && a_step == 2'd0 && a_index == 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_busy <= 1'b0;
      a_step <= 2'd0;
      a_index <= 4'd0;
      b_busy <= 1'b0;
      b_step <= 2'd0;
      b_index <= 4'd0;
      root_stage <= 1'b0;
    end else begin
      root_stage <= a_start;
      if (a_start) begin
        a_busy <= 1'b1;
        a_step <= 2'd0;
        a_index <= 4'd0;
      end else if (a_last) begin
        a_busy <= a_step != 2'd3;
        a_step <= a_step + 2'd1;
        a_index <= 4'd0;
      end else if (a_busy) begin
        a_index <= a_index + 4'd1;
      end
      if (b_start) begin
        b_busy <= 1'b1;
        b_step <= 2'd0;
        b_index <= 4'd0;
      end else if (b_last) begin
        b_busy <= b_step != 2'd3;
        b_step <= b_step + 2'd1;
        b_index <= 4'd0;
      end else if (b_busy) begin
        b_index <= b_index + 4'd1;
      end
    end
  end

  // Stream flags of the survivor registers, taken from the schedule a cycle
  // early, so that the builders' and the LLR unit's selects leave flops
  logic a_stream;
  logic b_stream;
  logic llr_active;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      a_stream <= 1'b0;
      b_stream <= 1'b0;
      llr_active <= 1'b0;
    end else begin
      a_stream <= (a_busy && a_layer >= 4'd6) || a_start;
      b_stream <= (a_busy && a_layer == 4'd5) || (b_busy && b_layer >= 4'd2);
      llr_active <= b_busy && b_layer == 4'd1;
    end
  end

  // Copies of the select of engine A's survivors for builder B, one for each
  // group of its inputs, to keep the fanout of each low. Synthesis merges equal
  // flops, so each copy carries the keep attribute.
  localparam int B_SELECT_COPIES = 12;

  logic [B_SELECT_COPIES-1:0] b_from_a_select;

  for (genvar n = 0; n < B_SELECT_COPIES; n++) begin : g_b_select
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        copy <= 1'b0;
      end else begin
        copy <= a_busy && a_layer == 4'd5;
      end
    end

    assign b_from_a_select[n] = copy;
  end

  // Vector constants held by each engine
  logic [191:0] a_r_word;
  logic [11:0]  a_levels;
  logic [7:0]   a_perm;
  logic [1:0]   a_flags;
  logic [191:0] b_r_word;
  logic [11:0]  b_levels;
  logic [7:0]   b_perm;
  logic [1:0]   b_flags;
  logic         a_store_gclk;
  logic         b_store_gclk;

  clock_gate u_a_store_gate (
    .clk(clk),
    .enable(a_start || !reset_n),
    .test_enable(scan_en),
    .gclk(a_store_gclk)
  );

  always_ff @(posedge a_store_gclk) begin
    a_r_word <= setup_r_word;
    a_levels <= setup_levels;
    a_perm <= setup_perm;
    a_flags <= setup_flags;
  end

  clock_gate u_b_store_gate (
    .clk(clk),
    .enable(b_start || !reset_n),
    .test_enable(scan_en),
    .gclk(b_store_gclk)
  );

  always_ff @(posedge b_store_gclk) begin
    b_r_word <= a_r_word;
    b_levels <= a_levels;
    b_perm <= a_perm;
    b_flags <= a_flags;
  end

  // Constants of the next layer of each engine
  logic [191:0] a_next_word;
  logic [11:0]  a_next_levels;
  logic [3:0]   a_next_layer;
  logic [191:0] b_next_word;
  logic [11:0]  b_next_levels;
  logic [3:0]   b_next_layer;

  assign a_next_word = a_start ? setup_r_word : a_r_word;
  assign a_next_levels = a_start ? setup_levels : a_levels;
  assign a_next_layer = a_start ? 4'd8 : a_layer - 4'd1;
  assign b_next_word = b_start ? a_r_word : b_r_word;
  assign b_next_levels = b_start ? a_levels : b_levels;
  assign b_next_layer = b_start ? 4'd4 : b_layer - 4'd1;

  logic [15:0] an_two_r;
  logic [3:0]  an_top_level;
  logic [15:0] an_coupling;
  logic [16:0] an_coupling3;
  logic [14:0] an_diagonal;
  logic [2:0]  an_kmax;
  logic        an_absent;
  logic [15:0] bn_two_r;
  logic [3:0]  bn_top_level;
  logic [15:0] bn_coupling;
  logic [16:0] bn_coupling3;
  logic [14:0] bn_diagonal;
  logic [2:0]  bn_kmax;
  logic        bn_absent;

  layer_consts u_a_former_consts (
    .r_word(a_next_word),
    .levels(a_next_levels),
    .layer(a_next_layer),
    .two_r(an_two_r),
    .top_level(an_top_level),
    .kmax(),
    .absent(),
    .diagonal(),
    .odds(),
    .coupling(an_coupling),
    .coupling3(an_coupling3),
    .column(),
    .column3()
  );

  layer_consts u_a_slicer_consts (
    .r_word(a_next_word),
    .levels(a_next_levels),
    .layer(a_next_layer - 4'd1),
    .two_r(),
    .top_level(),
    .kmax(an_kmax),
    .absent(an_absent),
    .diagonal(an_diagonal),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(),
    .column3()
  );

  layer_consts u_b_former_consts (
    .r_word(b_next_word),
    .levels(b_next_levels),
    .layer(b_next_layer),
    .two_r(bn_two_r),
    .top_level(bn_top_level),
    .kmax(),
    .absent(),
    .diagonal(),
    .odds(),
    .coupling(bn_coupling),
    .coupling3(bn_coupling3),
    .column(),
    .column3()
  );

  layer_consts u_b_slicer_consts (
    .r_word(b_next_word),
    .levels(b_next_levels),
    .layer(b_next_layer - 4'd1),
    .two_r(),
    .top_level(),
    .kmax(bn_kmax),
    .absent(bn_absent),
    .diagonal(bn_diagonal),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(),
    .column3()
  );

  // Builder constants for the survivor selected this cycle
  logic [191:0] ab_word;
  logic [11:0]  ab_levels;
  logic [3:0]   ab_layer;
  logic [191:0] bb_word;
  logic [11:0]  bb_levels;
  logic [3:0]   bb_layer;
  logic         b_from_a;

  assign ab_word = a_start ? setup_r_word : a_r_word;
  assign ab_levels = a_start ? setup_levels : a_levels;
  assign ab_layer = a_start ? 4'd9 : a_layer;
  assign b_from_a = a_busy && a_step == 2'd3;
  assign bb_word = b_from_a ? a_r_word : b_r_word;
  assign bb_levels = b_from_a ? a_levels : b_levels;
  assign bb_layer = b_from_a ? 4'd5 : b_layer;

  logic [95:0] ab_column;
  logic [101:0] ab_column3;
  logic [3:0]  ab_own_top_level;
  logic [15:0] ab_two_r;
  logic [3:0]  ab_top_level;
  logic        ab_absent;
  logic [15:0] ab_coupling;
  logic [16:0] ab_coupling3;
  logic [14:0] ab_diagonal;
  logic [2:0]  ab_kmax;
  logic        ab_look_absent;
  logic [95:0] bb_column;
  logic [101:0] bb_column3;
  logic [3:0]  bb_own_top_level;
  logic [15:0] bb_two_r;
  logic [3:0]  bb_top_level;
  logic        bb_absent;
  logic [15:0] bb_coupling;
  logic [16:0] bb_coupling3;
  logic [14:0] bb_diagonal;
  logic [2:0]  bb_kmax;
  logic        bb_look_absent;

  layer_consts u_ab_update_consts (
    .r_word(ab_word),
    .levels(ab_levels),
    .layer(ab_layer),
    .two_r(),
    .top_level(ab_own_top_level),
    .kmax(),
    .absent(),
    .diagonal(),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(ab_column),
    .column3(ab_column3)
  );

  layer_consts u_ab_child_consts (
    .r_word(ab_word),
    .levels(ab_levels),
    .layer(ab_layer - 4'd1),
    .two_r(ab_two_r),
    .top_level(ab_top_level),
    .kmax(),
    .absent(ab_absent),
    .diagonal(),
    .odds(),
    .coupling(ab_coupling),
    .coupling3(ab_coupling3),
    .column(),
    .column3()
  );

  layer_consts u_ab_look_consts (
    .r_word(ab_word),
    .levels(ab_levels),
    .layer(ab_layer - 4'd2),
    .two_r(),
    .top_level(),
    .kmax(ab_kmax),
    .absent(ab_look_absent),
    .diagonal(ab_diagonal),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(),
    .column3()
  );

  layer_consts u_bb_update_consts (
    .r_word(bb_word),
    .levels(bb_levels),
    .layer(bb_layer),
    .two_r(),
    .top_level(bb_own_top_level),
    .kmax(),
    .absent(),
    .diagonal(),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(bb_column),
    .column3(bb_column3)
  );

  layer_consts u_bb_child_consts (
    .r_word(bb_word),
    .levels(bb_levels),
    .layer(bb_layer - 4'd1),
    .two_r(bb_two_r),
    .top_level(bb_top_level),
    .kmax(),
    .absent(bb_absent),
    .diagonal(),
    .odds(),
    .coupling(bb_coupling),
    .coupling3(bb_coupling3),
    .column(),
    .column3()
  );

  layer_consts u_bb_look_consts (
    .r_word(bb_word),
    .levels(bb_levels),
    .layer(bb_layer - 4'd2),
    .two_r(),
    .top_level(),
    .kmax(bb_kmax),
    .absent(bb_look_absent),
    .diagonal(bb_diagonal),
    .odds(),
    .coupling(),
    .coupling3(),
    .column(),
    .column3()
  );

  // Engine A, layers 8 to 5
  localparam int NFA = 6;
  localparam int NSA = 3;
  localparam int NFB = 2;
  localparam int NSB = 7;

  logic [K*63-1:0]    al_head;
  logic [K*63-1:0]    al_next;
  logic [K*43-1:0]    al_fronts;
  logic [K*18-1:0]    al_metric;
  logic [K*20-1:0]    al_residual;
  logic [K*NFA*20-1:0] al_fields;
  logic [K*NSA*4-1:0] al_symbols;
  logic [K-1:0]       al_late;
  logic [62:0]        a_late_child;
  logic               a_late_fronts_we;
  logic [42:0]        a_late_fronts;
  logic               a_late_path_we;
  logic [19:0]        a_late_residual;
  logic [NFA*20-1:0]  a_late_fields;
  logic [NSA*4-1:0]   a_late_symbols;
  logic [K-1:0]       a_early_slicing;
  logic [K-1:0]       a_early_we;
  logic [37:0]        a_early_look0_q;
  logic [37:0]        a_early_look1_q;

  logic               a_now_valid;
  logic [62:0]        a_now_head;
  logic               a_now_late;
  logic [37:0]        a_look_q;
  logic               a_s0_active;
  logic [3:0]         a_s0_layer;
  logic [3:0]         a_s0_index;
  logic               a_s0_valid;
  logic [62:0]        a_s0_head;
  logic [37:0]        a_s1_look;
  logic               a_s1_look_ok;
  logic [NFA*20-1:0]  a_s1_fields;
  logic [NSA*4-1:0]   a_s1_symbols;

  search_engine #(.K(K), .NF(NFA), .NS(NSA), .ROOT(1'b1)) u_engine_a (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .active(a_busy),
    .layer(a_layer),
    .index(a_index),
    .load(a_load),
    .load_head(al_head),
    .load_next(al_next),
    .load_fronts(al_fronts),
    .load_metric(al_metric),
    .load_residual(al_residual),
    .load_fields(al_fields),
    .load_symbols(al_symbols),
    .load_late(al_late),
    .next_two_r(an_two_r),
    .next_top_level(an_top_level),
    .next_coupling(an_coupling),
    .next_coupling3(an_coupling3),
    .next_needs_look(a_next_layer >= 4'd2),
    .next_diagonal(an_diagonal),
    .next_kmax(an_kmax),
    .next_absent(an_absent),
    .late_child(a_late_child),
    .late_fronts_we(a_late_fronts_we),
    .late_fronts(a_late_fronts),
    .late_path_we(a_late_path_we),
    .late_residual(a_late_residual),
    .late_fields(a_late_fields),
    .late_symbols(a_late_symbols),
    .early_slicing(a_early_slicing),
    .early_we(a_early_we),
    .early_look0_q(a_early_look0_q),
    .early_look1_q(a_early_look1_q),
    .load_pending(a_now_late && !a_start),
    .pending_look(a_look_q),
    .now_valid(a_now_valid),
    .now_head(a_now_head),
    .now_late(a_now_late),
    .look_q(a_look_q),
    .s0_active(a_s0_active),
    .s0_layer(a_s0_layer),
    .s0_index(a_s0_index),
    .s0_valid(a_s0_valid),
    .s0_head(a_s0_head),
    .s1_look(a_s1_look),
    .s1_look_ok(a_s1_look_ok),
    .s1_fields(a_s1_fields),
    .s1_symbols(a_s1_symbols)
  );

  // Engine B, layers 4 to 1
  logic [K*63-1:0]    bl_head;
  logic [K*63-1:0]    bl_next;
  logic [K*43-1:0]    bl_fronts;
  logic [K*18-1:0]    bl_metric;
  logic [K*20-1:0]    bl_residual;
  logic [K*NFB*20-1:0] bl_fields;
  logic [K*NSB*4-1:0] bl_symbols;
  logic [K-1:0]       bl_late;
  logic [62:0]        b_late_child;
  logic               b_late_fronts_we;
  logic [42:0]        b_late_fronts;
  logic               b_late_path_we;
  logic [19:0]        b_late_residual;
  logic [NFB*20-1:0]  b_late_fields;
  logic [NSB*4-1:0]   b_late_symbols;
  logic [K-1:0]       b_early_slicing;
  logic [K-1:0]       b_early_we;
  logic [37:0]        b_early_look0_q;
  logic [37:0]        b_early_look1_q;

  logic               b_now_valid;
  logic [62:0]        b_now_head;
  logic               b_now_late;
  logic [37:0]        b_look_q;
  logic               b_s0_active;
  logic [3:0]         b_s0_layer;
  logic [3:0]         b_s0_index;
  logic               b_s0_valid;
  logic [62:0]        b_s0_head;
  logic [37:0]        b_s1_look;
  logic               b_s1_look_ok;
  logic [NFB*20-1:0]  b_s1_fields;
  logic [NSB*4-1:0]   b_s1_symbols;

  // Take a pending head look-ahead from engine A after engine B's start, since
  // engine B's last slot then comes from engine A's last winner. The select is
  // kept in two copies, for the metric and for the rest of the look-ahead.
  logic [1:0]  b_pending_select;
  logic [37:0] b_pending_look;

  for (genvar n = 0; n < 2; n++) begin : g_pending_select
    logic copy;

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= b_start;
    end

    assign b_pending_select[n] = copy;
  end

  assign b_pending_look = {b_pending_select[0] ? a_look_q[37:20] : b_look_q[37:20],
                           b_pending_select[1] ? a_look_q[19:0] : b_look_q[19:0]};

  search_engine #(.K(K), .NF(NFB), .NS(NSB)) u_engine_b (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .active(b_busy),
    .layer(b_layer),
    .index(b_index),
    .load(b_load),
    .load_head(bl_head),
    .load_next(bl_next),
    .load_fronts(bl_fronts),
    .load_metric(bl_metric),
    .load_residual(bl_residual),
    .load_fields(bl_fields),
    .load_symbols(bl_symbols),
    .load_late(bl_late),
    .next_two_r(bn_two_r),
    .next_top_level(bn_top_level),
    .next_coupling(bn_coupling),
    .next_coupling3(bn_coupling3),
    .next_needs_look(b_next_layer >= 4'd2),
    .next_diagonal(bn_diagonal),
    .next_kmax(bn_kmax),
    .next_absent(bn_absent),
    .late_child(b_late_child),
    .late_fronts_we(b_late_fronts_we),
    .late_fronts(b_late_fronts),
    .late_path_we(b_late_path_we),
    .late_residual(b_late_residual),
    .late_fields(b_late_fields),
    .late_symbols(b_late_symbols),
    .early_slicing(b_early_slicing),
    .early_we(b_early_we),
    .early_look0_q(b_early_look0_q),
    .early_look1_q(b_early_look1_q),
    .load_pending(b_start ? a_now_late : b_now_late),
    .pending_look(b_pending_look),
    .now_valid(b_now_valid),
    .now_head(b_now_head),
    .now_late(b_now_late),
    .look_q(b_look_q),
    .s0_active(b_s0_active),
    .s0_layer(b_s0_layer),
    .s0_index(b_s0_index),
    .s0_valid(b_s0_valid),
    .s0_head(b_s0_head),
    .s1_look(b_s1_look),
    .s1_look_ok(b_s1_look_ok),
    .s1_fields(b_s1_fields),
    .s1_symbols(b_s1_symbols)
  );

  // Builder of engine A's slots, from A's survivors of layers 8 to 6
  survivor_builder #(.K(K), .NF_IN(NFA), .NS_IN(NSB), .NF(NFA), .NS(NSA)) u_builder_a (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_active(a_stream),
    .in_valid(root_stage || a_s0_valid),
    .in_index(a_s0_index),
    .in_layer(a_s0_layer),
    .in_head(root_stage ? 63'd0 : a_s0_head),
    .in_look(root_stage ? root_look : a_s1_look),
    .in_look_ok(root_stage || a_s1_look_ok),
    .in_fields(a_s1_fields),
    .in_symbols({16'd0, a_s1_symbols}),
    .root_load(a_start),
    .root_head(root_head),
    .root_look(root_look),
    .in_root(root_stage),
    .root_residual(root_residual),
    .root_fields(root_fields),
    .bank_column(ab_column),
    .bank_column3(ab_column3),
    .bank_own_top_level(ab_own_top_level),
    .bank_two_r(ab_two_r),
    .bank_top_level(ab_top_level),
    .bank_absent(ab_absent),
    .bank_coupling(ab_coupling),
    .bank_coupling3(ab_coupling3),
    .bank_needs_look(ab_layer >= 4'd3),
    .bank_diagonal(ab_diagonal),
    .bank_kmax(ab_kmax),
    .bank_look_absent(ab_look_absent),
    .repair_look_in(a_early_look0_q),
    .now_valid(a_now_valid),
    .now_head(a_now_head),
    .load_head(al_head),
    .load_next(al_next),
    .load_fronts(al_fronts),
    .load_metric(al_metric),
    .load_residual(al_residual),
    .load_fields(al_fields),
    .load_symbols(al_symbols),
    .load_late(al_late),
    .late_child(a_late_child),
    .late_fronts_we(a_late_fronts_we),
    .late_fronts(a_late_fronts),
    .late_path_we(a_late_path_we),
    .late_residual(a_late_residual),
    .late_fields(a_late_fields),
    .late_symbols(a_late_symbols),
    .early_slicing(a_early_slicing),
    .early_we(a_early_we),
    .early_look0_q(a_early_look0_q),
    .early_look1_q(a_early_look1_q)
  );

  // Builder of engine B's slots, from A's survivors of layer 5 and B's of layers 4 to 2
  logic [62:0]        bs_head;
  logic [37:0]        bs_look;
  logic [NFA*20-1:0]  bs_fields;
  logic [NSB*4-1:0]   bs_symbols;

  // Select each group of inputs with its own copy: 0 for the symbol, index and
  // layer, 1 for the metric, 2 and 3 for the look-ahead, 4 to 9 for the fields,
  // 10 for the symbols and 11 for the repair look-ahead
  assign bs_head = {b_from_a_select[1] ? a_s0_head[62:44] : b_s0_head[62:44],
                    b_from_a_select[0] ? a_s0_head[43:39] : b_s0_head[43:39],
                    b_from_a_select[1] ? a_s0_head[38:0] : b_s0_head[38:0]};
  assign bs_look = {b_from_a_select[2] ? a_s1_look[37:19] : b_s1_look[37:19],
                    b_from_a_select[3] ? a_s1_look[18:0] : b_s1_look[18:0]};
  assign bs_symbols = b_from_a_select[10] ? {16'd0, a_s1_symbols} : b_s1_symbols;

  for (genvar n = 0; n < NFA; n++) begin : g_b_fields
    if (n < NFB) begin : g_both
      assign bs_fields[20*n +: 20] = b_from_a_select[4 + n] ? a_s1_fields[20*n +: 20] : b_s1_fields[20*n +: 20];
    end else begin : g_a_only
      assign bs_fields[20*n +: 20] = b_from_a_select[4 + n] ? a_s1_fields[20*n +: 20] : 20'd0;
    end
  end

  survivor_builder #(.K(K), .NF_IN(NFA), .NS_IN(NSB), .NF(NFB), .NS(NSB)) u_builder_b (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .in_active(b_stream),
    .in_valid(b_from_a_select[0] ? a_s0_valid : b_s0_valid),
    .in_index(b_from_a_select[0] ? a_s0_index : b_s0_index),
    .in_layer(b_from_a_select[0] ? a_s0_layer : b_s0_layer),
    .in_head(bs_head),
    .in_look(bs_look),
    .in_look_ok(b_from_a_select[2] ? a_s1_look_ok : b_s1_look_ok),
    .in_fields(bs_fields),
    .in_symbols(bs_symbols),
    .root_load(1'b0),
    .root_head(63'd0),
    .root_look(38'd0),
    .in_root(1'b0),
    .root_residual(20'd0),
    .root_fields(120'd0),
    .bank_column(bb_column),
    .bank_column3(bb_column3),
    .bank_own_top_level(bb_own_top_level),
    .bank_two_r(bb_two_r),
    .bank_top_level(bb_top_level),
    .bank_absent(bb_absent),
    .bank_coupling(bb_coupling),
    .bank_coupling3(bb_coupling3),
    .bank_needs_look(bb_layer >= 4'd3),
    .bank_diagonal(bb_diagonal),
    .bank_kmax(bb_kmax),
    .bank_look_absent(bb_look_absent),
    .repair_look_in(b_from_a_select[11] ? a_early_look0_q : b_early_look0_q),
    .now_valid(b_start ? a_now_valid : b_now_valid),
    .now_head(b_start ? a_now_head : b_now_head),
    .load_head(bl_head),
    .load_next(bl_next),
    .load_fronts(bl_fronts),
    .load_metric(bl_metric),
    .load_residual(bl_residual),
    .load_fields(bl_fields),
    .load_symbols(bl_symbols),
    .load_late(bl_late),
    .late_child(b_late_child),
    .late_fronts_we(b_late_fronts_we),
    .late_fronts(b_late_fronts),
    .late_path_we(b_late_path_we),
    .late_residual(b_late_residual),
    .late_fields(b_late_fields),
    .late_symbols(b_late_symbols),
    .early_slicing(b_early_slicing),
    .early_we(b_early_we),
    .early_look0_q(b_early_look0_q),
    .early_look1_q(b_early_look1_q)
  );

  // LLRs of engine B's final layer
  logic         llr_push;
  logic [193:0] llr_word;

  llr_unit #(.K(K)) u_llr (
    .clk(clk),
    .rst_n(reset_n),
    .start(llr_start),
    .start_levels(b_levels),
    .start_perm(b_perm),
    .start_flags(b_flags),
    .scale(scale),
    .in_active(llr_active),
    .in_valid(b_s0_valid),
    .in_index(b_s0_index),
    .in_metric(b_s0_head[61:44]),
    .in_negative(b_s0_head[43]),
    .in_magnitude(b_s0_head[42:39]),
    .in_symbols(b_s1_symbols),
    .out_valid(llr_push),
    .out_word(llr_word)
  );

  llr_fifo u_fifo (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .push(llr_push),
    .push_word(llr_word),
    .llr_data(llr_data),
    .llr_first(llr_first),
    .llr_last(llr_last),
    .llr_valid(llr_valid),
    .llr_ready(llr_ready)
  );

endmodule
