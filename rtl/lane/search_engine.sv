// K-slot search engine, one survivor per cycle
module search_engine #(
  parameter int K = 10,
  parameter int NF = 6,
  parameter int NS = 3,
  parameter bit ROOT = 1'b0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Schedule
  input  logic                  active,
  input  logic [3:0]            layer,
  input  logic [3:0]            index,
  input  logic                  load,

  // Slot records for the next layer
  input  logic [K*63-1:0]       load_head,
  input  logic [K*63-1:0]       load_next,
  input  logic [K*43-1:0]       load_fronts,
  input  logic [K*18-1:0]       load_metric,
  input  logic [K*20-1:0]       load_residual,
  input  logic [K*NF*20-1:0]    load_fields,
  input  logic [K*NS*4-1:0]     load_symbols,
  input  logic [K-1:0]          load_late,

  // Constants of the next layer
  input  logic [15:0]           next_two_r,
  input  logic [3:0]            next_top_level,
  input  logic [15:0]           next_coupling,
  input  logic [16:0]           next_coupling3,
  input  logic                  next_needs_look,
  input  logic [14:0]           next_diagonal,
  input  logic [2:0]            next_kmax,
  input  logic                  next_absent,

  // Late child and path of the slot loaded last
  input  logic [62:0]           late_child,
  input  logic                  late_fronts_we,
  input  logic [42:0]           late_fronts,
  input  logic                  late_path_we,
  input  logic [19:0]           late_residual,
  input  logic [NF*20-1:0]      late_fields,
  input  logic [NS*4-1:0]       late_symbols,

  // Look-aheads of the first two children, from the builder's registers
  input  logic [K-1:0]          early_slicing,
  input  logic [K-1:0]          early_we,
  input  logic [37:0]           early_look0_q,
  input  logic [37:0]           early_look1_q,

  // Head look-ahead of the last slot still in flight at the load, and its value a cycle later
  input  logic                  load_pending,
  input  logic [37:0]           pending_look,

  // Winner of this cycle, and whether its look-ahead is still in the slicer
  output logic                  now_valid,
  output logic [62:0]           now_head,
  output logic                  now_late,
  output logic [37:0]           look_q,

  // Survivor, one cycle later
  output logic                  s0_active,
  output logic [3:0]            s0_layer,
  output logic [3:0]            s0_index,
  output logic                  s0_valid,
  output logic [62:0]           s0_head,
  output logic [37:0]           s1_look,
  output logic                  s1_look_ok,
  output logic [NF*20-1:0]      s1_fields,
  output logic [NS*4-1:0]       s1_symbols
);

  logic [62:0]        head [K];
  logic [42:0]        fronts [K];
  logic [17:0]        metric [K];
  logic [19:0]        residual [K];
  logic [NF*20-1:0]   fields [K];
  logic [NS*4-1:0]    symbols [K];
  logic [1:0]         taken [K];

  logic [K-1:0]       valid;
  logic [K-1:0]       win;
  logic               any;

  logic [K-1:0]       forming;
  logic               forming_late;

  logic [15:0]        two_r;
  logic [3:0]         top_level;
  logic signed [15:0] coupling;
  logic signed [16:0] coupling3;
  logic               needs_look;
  logic [14:0]        diagonal;
  logic [132:0]       odds;
  logic [2:0]         kmax;
  logic               absent;

  logic [42:0]        form_fronts_in;
  logic [17:0]        form_metric_in;
  logic [19:0]        form_residual_in;
  logic               formed_valid;
  logic [17:0]        formed_metric;
  logic               formed_negative;
  logic [3:0]         formed_magnitude;
  logic [42:0]        formed_fronts;
  logic [62:0]        formed_child;
  logic [19:0]        formed_abs;
  logic               formed_sign;
  logic [62:0]        form_child;
  logic [42:0]        form_fronts;
  logic               form_fronts_we;

  logic               job_valid;
  logic [19:0]        job_magnitude;
  logic               job_negative;
  logic [17:0]        job_metric;
  logic [K-1:0]       job_onehot;
  logic               job_at_head;
  logic [37:0]        job_look;
  logic [37:0]        job_look_q;

  logic [K-1:0]       slicer_we;
  logic [K-1:0]       slicer_to_head;
  logic [62:0]        win_head;
  logic [1:0]         win_taken;
  logic               win_late_slicer;
  logic               win_late_early;

  // Head of the last slot while its look-ahead is pending.
  // The last winner of a layer can be a child whose look-ahead is still in the
  // slicer, so the last slot's first child is taken from the result register in
  // the first cycle of the next layer, and written into the slot then.
  logic          pending;
  logic [23:0]   pending_child;
  logic [K-1:0]  pending_we;
  logic [62:0]   view [K];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= load && load_pending;
    end
  end

  assign pending_child = {1'b1, pending_look[37:20], pending_look[19], (top_level == 4'd0) ? 4'd0 : {pending_look[18:16], 1'b1}};

  always_comb begin
    for (int j = 0; j < K; j++) begin
      view[j] = head[j];
      pending_we[j] = 1'b0;
    end
    if (pending) begin
      view[K-1][62:39] = pending_child;
      pending_we[K-1] = !win[K-1];
    end
  end

  // Slots
  for (genvar j = 0; j < K; j++) begin : g_slot
    search_slot #(
      .NF(NF),
      .NS(NS),
      .LATE((ROOT && j == 0) || j >= K - 3)
    ) u_slot (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .load(load),
      .load_head(load_head[63*j +: 63]),
      .load_next(load_next[63*j +: 63]),
      .load_fronts(load_fronts[43*j +: 43]),
      .load_metric(load_metric[18*j +: 18]),
      .load_residual(load_residual[20*j +: 20]),
      .load_fields(load_fields[NF*20*j +: NF*20]),
      .load_symbols(load_symbols[NS*4*j +: NS*4]),
      .win(win[j]),
      .forming(forming[j]),
      .form_child(form_child),
      .form_fronts_we(forming[j] && form_fronts_we),
      .form_fronts(form_fronts),
      .path_we(forming[j] && forming_late && late_path_we),
      .path_residual(late_residual),
      .path_fields(late_fields),
      .path_symbols(late_symbols),
      .slicer_we(slicer_we[j]),
      .slicer_to_head(slicer_to_head[j]),
      .slicer_look(job_look_q),
      .early_we(early_we[j]),
      .early_look0(early_look0_q),
      .early_look1(early_look1_q),
      .head(head[j]),
      .fronts(fronts[j]),
      .metric(metric[j]),
      .residual(residual[j]),
      .fields(fields[j]),
      .symbols(symbols[j]),
      .taken(taken[j]),
      .pending_we(pending_we[j]),
      .pending_child(pending_child)
    );
    assign valid[j] = view[j][62];
  end

  // All-pairs compare of the head metrics, lowest index first on equal metrics
  logic [K-1:0] no_worse [K];
  logic [K-1:0] not_above [K];

  for (genvar i = 0; i < K; i++) begin : g_row
    for (genvar j = 0; j < K; j++) begin : g_column
      if (j > i) begin : g_pair
        prefix_adder #(.W(18)) u_compare (
          .a(view[j][61:44]),
          .b(~view[i][61:44]),
          .carry_in(1'b1),
          .sum(),
          .carry_out(not_above[i][j])
        );
      end else begin : g_none
        assign not_above[i][j] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < K; i++) begin
      for (int j = 0; j < K; j++) begin
        no_worse[i][j] = 1'b0;
      end
    end
    for (int i = 0; i < K; i++) begin
      for (int j = 0; j < K; j++) begin
        if (j > i) begin
          no_worse[i][j] = not_above[i][j];
          no_worse[j][i] = !not_above[i][j];
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < K; i++) begin
      win[i] = valid[i];
      for (int j = 0; j < K; j++) begin
        if (j != i) begin
          win[i] = win[i] && (!valid[j] || no_worse[i][j]);
        end
      end
    end
  end

  assign any = |win;

  // Constants of the running layer
  always_ff @(posedge clk) begin
    if (load) begin
      two_r <= next_two_r;
      top_level <= next_top_level;
      coupling <= next_coupling;
      coupling3 <= next_coupling3;
      needs_look <= next_needs_look;
      diagonal <= next_diagonal;
      kmax <= next_kmax;
      absent <= next_absent;
    end
  end

  // Form the odd multiples in the cycle after the load.
  // The slicer first needs them two cycles after the load, so they leave the
  // load's path.
  logic         odds_due;
  logic [132:0] odds_formed;

  odd_multiples u_odds (
    .diagonal(diagonal),
    .odds(odds_formed)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odds_due <= 1'b0;
    end else begin
      odds_due <= load;
    end
  end

  always_ff @(posedge clk) begin
    if (odds_due) begin
      odds <= odds_formed;
    end
  end

  // Slot whose next child is formed this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forming <= '0;
      forming_late <= 1'b0;
    end else if (load) begin
      forming <= load_late;
      forming_late <= 1'b1;
    end else begin
      forming <= active ? win : '0;
      forming_late <= 1'b0;
    end
  end

  // Former input from the slot being formed
  always_comb begin
    form_fronts_in = '0;
    form_metric_in = '0;
    form_residual_in = '0;
    for (int j = 0; j < K; j++) begin
      if (forming[j]) begin
        form_fronts_in = form_fronts_in | fronts[j];
        form_metric_in = form_metric_in | metric[j];
        form_residual_in = form_residual_in | residual[j];
      end
    end
  end

  logic        formed_take;
  logic        outer_negative;
  logic [3:0]  outer_magnitude;
  logic        inner_negative;
  logic [3:0]  inner_magnitude;

  child_former u_former (
    .fronts(form_fronts_in),
    .outer_term(18'($signed(form_fronts_in[36:21]))),
    .outer_carry(1'b0),
    .inner_term(18'($signed(form_fronts_in[15:0]))),
    .inner_carry(1'b0),
    .parent_metric(form_metric_in),
    .two_r(two_r),
    .top_level(top_level),
    .valid(formed_valid),
    .metric(formed_metric),
    .negative(formed_negative),
    .magnitude(formed_magnitude),
    .fronts_next(formed_fronts),
    .take(formed_take),
    .outer_negative(outer_negative),
    .outer_magnitude(outer_magnitude),
    .inner_negative(inner_negative),
    .inner_magnitude(inner_magnitude)
  );

  // Residual of the next layer for either run's child, ahead of the choice of run
  logic        outer_sign;
  logic [19:0] outer_abs;
  logic        inner_sign;
  logic [19:0] inner_abs;

  child_residual u_outer_residual (
    .residual(form_residual_in),
    .negative(outer_negative),
    .magnitude(outer_magnitude),
    .coefficient(coupling),
    .coefficient3(coupling3),
    .negative2(1'b0),
    .magnitude2(4'd0),
    .coefficient2(16'sd0),
    .coefficient2_3(17'sd0),
    .result(),
    .result_negative(outer_sign),
    .result_abs(outer_abs)
  );

  child_residual u_inner_residual (
    .residual(form_residual_in),
    .negative(inner_negative),
    .magnitude(inner_magnitude),
    .coefficient(coupling),
    .coefficient3(coupling3),
    .negative2(1'b0),
    .magnitude2(4'd0),
    .coefficient2(16'sd0),
    .coefficient2_3(17'sd0),
    .result(),
    .result_negative(inner_sign),
    .result_abs(inner_abs)
  );

  assign formed_sign = formed_take ? outer_sign : inner_sign;
  assign formed_abs = formed_take ? outer_abs : inner_abs;

  assign formed_child = {formed_valid, formed_metric, formed_negative, formed_magnitude, 1'b0, 38'd0};
  assign form_child = forming_late ? late_child : formed_child;
  assign form_fronts = forming_late ? late_fronts : formed_fronts;
  assign form_fronts_we = forming_late ? late_fronts_we : formed_valid;

  // Look-ahead job for the child formed this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= 1'b0;
    end else begin
      job_valid <= active && !load && !forming_late && formed_valid && needs_look && (|forming);
    end
  end

  always_ff @(posedge clk) begin
    job_magnitude <= formed_abs;
    job_negative <= formed_sign;
    job_metric <= formed_metric;
    job_onehot <= forming;
    job_at_head <= |(forming & win);
  end

  child_slicer u_slicer (
    .magnitude(job_magnitude),
    .negative(job_negative),
    .metric(job_metric),
    .diagonal(diagonal),
    .odds(odds),
    .kmax(kmax),
    .absent(absent),
    .look(job_look)
  );

  // Register the look-ahead and follow its child for one more cycle.
  // The slicer then ends on a flop, and the look-ahead is written a cycle later.
  logic       write_valid;
  logic [K-1:0] write_onehot;
  logic       write_at_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= job_valid && !load && !(job_at_head && |(job_onehot & win));
    end
  end

  always_ff @(posedge clk) begin
    job_look_q <= job_look;
    write_onehot <= job_onehot;
    write_at_head <= job_at_head || |(job_onehot & win);
  end

  assign look_q = job_look_q;

  // Write the look-ahead to the child it belongs to
  always_comb begin
    for (int j = 0; j < K; j++) begin
      slicer_we[j] = write_valid && write_onehot[j] && !(write_at_head && win[j]);
      slicer_to_head[j] = write_at_head || win[j];
    end
  end

  // Winner's head, and where a look-ahead still in flight comes from.
  // A child formed one cycle and promoted the next can win before its look-ahead
  // is sliced, so the survivor takes it from the slicer's result register. One
  // that wins in the cycle after the slicing takes it from the same register,
  // before it is written. The builder's look-aheads for the slots loaded late
  // take the same two paths.
  logic win_late_write;
  logic win_early_write;
  logic [1:0] win_early_taken;

  always_comb begin
    win_head = '0;
    win_taken = '0;
    win_late_slicer = 1'b0;
    win_late_write = 1'b0;
    win_late_early = 1'b0;
    win_early_write = 1'b0;
    win_early_taken = '0;
    for (int j = 0; j < K; j++) begin
      if (win[j]) begin
        win_head = win_head | view[j];
        win_taken = win_taken | taken[j];
        win_late_slicer = win_late_slicer | (job_valid && job_onehot[j] && job_at_head);
        win_late_write = win_late_write | (write_valid && write_onehot[j] && write_at_head);
        win_late_early = win_late_early | (early_slicing[j] && taken[j] != 2'd2);
        win_early_write = win_early_write | (early_we[j] && taken[j] != 2'd2);
        win_early_taken = win_early_taken | taken[j];
      end
    end
    if (win_late_write) begin
      win_head[38:0] = {1'b1, job_look_q};
    end
    if (win_early_write) begin
      win_head[38:0] = {1'b1, (win_early_taken == 2'd0) ? early_look0_q : early_look1_q};
    end
  end

  assign now_valid = any;
  assign now_head = win_head;
  assign now_late = win_late_slicer;

  // Path of the survivor's parent, taken before the slots reload.
  // The slot loaded last has its path written at the end of the first cycle, so
  // take it from the builder when that slot wins the first cycle.
  logic [NF*20-1:0] win_fields;
  logic [NS*4-1:0]  win_symbols;

  always_comb begin
    win_fields = '0;
    win_symbols = '0;
    for (int j = 0; j < K; j++) begin
      if (win[j] && forming[j] && forming_late) begin
        win_fields = win_fields | late_fields;
        win_symbols = win_symbols | late_symbols;
      end else if (win[j]) begin
        win_fields = win_fields | fields[j];
        win_symbols = win_symbols | symbols[j];
      end
    end
  end

  // Survivor register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_active <= 1'b0;
      s0_valid <= 1'b0;
    end else begin
      s0_active <= active;
      s0_valid <= active && any;
    end
  end

  logic s0_gclk;

  clock_gate u_s0_gate (
    .clk(clk),
    .enable(active || !rst_n),
    .test_enable(scan_en),
    .gclk(s0_gclk)
  );

  // Source of the survivor's look-ahead, decoded ahead of the register
  logic look_from_head;
  logic look_from_slicer;
  logic look_from_early0;
  logic look_from_early1;

  assign look_from_head = win_head[38] || !(win_late_slicer || win_late_early);
  assign look_from_slicer = !win_head[38] && win_late_slicer;
  assign look_from_early0 = !win_head[38] && !win_late_slicer && win_late_early && win_taken == 2'd0;
  assign look_from_early1 = !win_head[38] && !win_late_slicer && win_late_early && win_taken != 2'd0;

  always_ff @(posedge s0_gclk) begin
    s0_layer <= layer;
    s0_index <= index;
    s0_head <= win_head;
    s1_look_ok <= win_head[38] || win_late_slicer || win_late_early;
    s1_fields <= win_fields;
    s1_symbols <= win_symbols;
  end

  // Look-ahead of the survivor, late ones from their result registers.
  // Each half takes a one-hot select of its own, so the builders' paths start
  // at flops with no decode. The copies carry the keep attribute because
  // synthesis merges equal flops.
  for (genvar h = 0; h < 2; h++) begin : g_look_half
    localparam int LOW = 19 * h;

    logic from_head;
    logic from_slicer;
    logic from_early0;
    logic from_early1;

    (* keep *)
    always_ff @(posedge s0_gclk) begin
      from_head <= look_from_head;
      from_slicer <= look_from_slicer;
      from_early0 <= look_from_early0;
      from_early1 <= look_from_early1;
    end

    assign s1_look[LOW +: 19] = ({19{from_head}} & s0_head[LOW +: 19])
                              | ({19{from_slicer}} & job_look_q[LOW +: 19])
                              | ({19{from_early0}} & early_look0_q[LOW +: 19])
                              | ({19{from_early1}} & early_look1_q[LOW +: 19]);
  end

endmodule
