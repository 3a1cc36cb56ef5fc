// Builds the next layer's slots from the survivor stream
module survivor_builder #(
  parameter int K = 10,
  parameter int NF_IN = 6,
  parameter int NS_IN = 7,
  parameter int NF = 6,
  parameter int NS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Survivor stream, one cycle after selection
  input  logic                 in_active,
  input  logic                 in_valid,
  input  logic [3:0]           in_index,
  input  logic [3:0]           in_layer,
  input  logic [62:0]          in_head,
  input  logic [37:0]          in_look,
  input  logic                 in_look_ok,
  input  logic [NF_IN*20-1:0]  in_fields,
  input  logic [NS_IN*4-1:0]   in_symbols,

  // Root of a new vector
  input  logic                 root_load,
  input  logic [62:0]          root_head,
  input  logic [37:0]          root_look,
  input  logic                 in_root,
  input  logic [19:0]          root_residual,
  input  logic [6*20-1:0]      root_fields,

  // Constants for the survivor selected this cycle
  input  logic [95:0]          bank_column,
  input  logic [101:0]         bank_column3,
  input  logic [3:0]           bank_own_top_level,
  input  logic [15:0]          bank_two_r,
  input  logic [3:0]           bank_top_level,
  input  logic                 bank_absent,
  input  logic [15:0]          bank_coupling,
  input  logic [16:0]          bank_coupling3,
  input  logic                 bank_needs_look,
  input  logic [14:0]          bank_diagonal,
  input  logic [2:0]           bank_kmax,
  input  logic                 bank_look_absent,

  // Look-ahead of a first survivor that came late, from the builder of its slot
  input  logic [37:0]          repair_look_in,

  // Winner of this cycle, loaded into the last slot
  input  logic                 now_valid,
  input  logic [62:0]          now_head,

  // Slot records at the layer start
  output logic [K*63-1:0]      load_head,
  output logic [K*63-1:0]      load_next,
  output logic [K*43-1:0]      load_fronts,
  output logic [K*18-1:0]      load_metric,
  output logic [K*20-1:0]      load_residual,
  output logic [K*NF*20-1:0]   load_fields,
  output logic [K*NS*4-1:0]    load_symbols,
  output logic [K-1:0]         load_late,

  // Child and path of the last slot, in the first cycle
  output logic [62:0]          late_child,
  output logic                 late_fronts_we,
  output logic [42:0]          late_fronts,
  output logic                 late_path_we,
  output logic [19:0]          late_residual,
  output logic [NF*20-1:0]     late_fields,
  output logic [NS*4-1:0]      late_symbols,

  // Look-aheads of the first two children of the slots loaded late, being sliced
  // and then written from their registers a cycle later
  output logic [K-1:0]         early_slicing,
  output logic [K-1:0]         early_we,
  output logic [37:0]          early_look0_q,
  output logic [37:0]          early_look1_q
);

  // Constants, aligned with the stream
  logic [95:0]        column;
  logic [101:0]       column3;
  logic [3:0]         own_top_level;
  logic [15:0]        two_r;
  logic [3:0]         top_level;
  logic               absent;
  logic signed [15:0] coupling;
  logic signed [16:0] coupling3;
  logic               needs_look;
  logic [14:0]        diagonal;
  logic [2:0]         kmax;
  logic               look_absent;

  always_ff @(posedge clk) begin
    column <= bank_column;
    column3 <= bank_column3;
    own_top_level <= bank_own_top_level;
    two_r <= bank_two_r;
    top_level <= bank_top_level;
    absent <= bank_absent;
    coupling <= bank_coupling;
    coupling3 <= bank_coupling3;
    needs_look <= bank_needs_look;
    diagonal <= bank_diagonal;
    kmax <= bank_kmax;
    look_absent <= bank_look_absent;
  end

  // Virtual run fronts and first child from a look-ahead
  function automatic logic [42:0] start_fronts(input logic [37:0] look, input logic [15:0] negated);
    logic [3:0]  odd;
    logic [15:0] error;
    odd = {look[18:16], 1'b1};
    error = {1'b0, look[14:0]};
    start_fronts = {look[19], !look[15], odd, look[15] ? error : negated, {1'b0, odd}, look[15] ? negated : error};
  endfunction

  function automatic logic [62:0] first_child(input logic valid, input logic [37:0] look, input logic none);
    first_child = {valid, look[37:20], look[19], none ? 4'd0 : {look[18:16], 1'b1}, 1'b0, 38'd0};
  endfunction

  // Add terms of the virtual fronts, each a distance or its complement with a carry
  function automatic logic [37:0] front_terms(input logic [37:0] look);
    logic [17:0] error;
    error = {3'd0, look[14:0]};
    front_terms = look[15] ? {error, 1'b0, ~error, 1'b1} : {~error, 1'b1, error, 1'b0};
  endfunction

  // Negated errors of the look-aheads that start run fronts
  logic [37:0] front_look [3];
  logic [15:0] front_negated [3];

  assign front_look[0] = in_look;
  assign front_look[1] = repair_look_in;
  assign front_look[2] = root_look;

  for (genvar n = 0; n < 3; n++) begin : g_negate
    prefix_adder #(.W(16)) u_negate (
      .a(~{1'b0, front_look[n][14:0]}),
      .b(16'd0),
      .carry_in(1'b1),
      .sum(front_negated[n]),
      .carry_out()
    );
  end

  // Update of the partial residuals by the survivor's symbol
  logic signed [19:0] updated [NF_IN];
  logic [19:0]        next_residual;
  logic [NF*20-1:0]   next_fields;
  logic [NS*4-1:0]    next_symbols;
  logic [4:0]         level_sum;
  logic [3:0]         level;

  for (genvar j = 0; j < NF_IN; j++) begin : g_update
    child_residual u_update (
      .residual(in_fields[20*j +: 20]),
      .negative(in_head[43]),
      .magnitude(in_head[42:39]),
      .coefficient(column[16*j +: 16]),
      .coefficient3(column3[17*j +: 17]),
      .negative2(1'b0),
      .magnitude2(4'd0),
      .coefficient2(16'sd0),
      .coefficient2_3(17'sd0),
      .result(updated[j]),
      .result_negative(),
      .result_abs()
    );
  end

  assign level_sum = in_head[43] ? {1'b0, own_top_level} - {1'b0, in_head[42:39]} : {1'b0, own_top_level} + {1'b0, in_head[42:39]};
  assign level = level_sum[4:1];

  always_comb begin
    next_residual = in_root ? root_residual : updated[0];
    next_fields = '0;
    for (int j = 0; j < NF; j++) begin
      if (in_root) begin
        next_fields[20*j +: 20] = root_fields[20*j +: 20];
      end else if (j + 1 < NF_IN) begin
        next_fields[20*j +: 20] = updated[j + 1];
      end
    end
    next_symbols = '0;
    for (int j = 0; j < NS; j++) begin
      if (j < NS_IN) begin
        next_symbols[4*j +: 4] = in_symbols[4*j +: 4];
      end
      if (!in_root && 4'(8 - j) == in_layer) begin
        next_symbols[4*j +: 4] = level;
      end
    end
  end

  // First two children of the survivor at the next layer
  logic [62:0] child0;
  logic [42:0] fronts0;
  logic        child1_valid;
  logic [17:0] child1_metric;
  logic        child1_negative;
  logic [3:0]  child1_magnitude;
  logic [42:0] fronts1;
  logic [62:0] child1;

  assign child0 = first_child(in_valid, in_look, absent);
  assign fronts0 = start_fronts(in_look, front_negated[0]);

  logic        child1_take;
  logic        child1_outer_negative;
  logic [3:0]  child1_outer_magnitude;
  logic        child1_inner_negative;
  logic [3:0]  child1_inner_magnitude;
  logic [37:0] terms0;

  assign terms0 = front_terms(in_look);

  child_former u_former (
    .fronts(fronts0),
    .outer_term(terms0[37:20]),
    .outer_carry(terms0[19]),
    .inner_term(terms0[18:1]),
    .inner_carry(terms0[0]),
    .parent_metric(in_head[61:44]),
    .two_r(two_r),
    .top_level(top_level),
    .valid(child1_valid),
    .metric(child1_metric),
    .negative(child1_negative),
    .magnitude(child1_magnitude),
    .fronts_next(fronts1),
    .take(child1_take),
    .outer_negative(child1_outer_negative),
    .outer_magnitude(child1_outer_magnitude),
    .inner_negative(child1_inner_negative),
    .inner_magnitude(child1_inner_magnitude)
  );

  assign child1 = {in_valid && child1_valid, child1_metric, child1_negative, child1_magnitude, 1'b0, 38'd0};

  // Residuals that the look-aheads of the two children slice, summed from the parent's
  logic [19:0] first_residual;
  logic        sign0;
  logic [19:0] abs0;
  logic        sign1;
  logic [19:0] abs1;

  assign first_residual = in_root ? root_residual : in_fields[19:0];

  child_residual u_residual0 (
    .residual(first_residual),
    .negative(in_head[43]),
    .magnitude(in_root ? 4'd0 : in_head[42:39]),
    .coefficient(column[15:0]),
    .coefficient3(column3[16:0]),
    .negative2(child0[43]),
    .magnitude2(child0[42:39]),
    .coefficient2(coupling),
    .coefficient2_3(coupling3),
    .result(),
    .result_negative(sign0),
    .result_abs(abs0)
  );

  // Residual for the second child on either run, ahead of the choice of run
  logic        outer_sign1;
  logic [19:0] outer_abs1;
  logic        inner_sign1;
  logic [19:0] inner_abs1;

  child_residual u_outer_residual1 (
    .residual(first_residual),
    .negative(in_head[43]),
    .magnitude(in_root ? 4'd0 : in_head[42:39]),
    .coefficient(column[15:0]),
    .coefficient3(column3[16:0]),
    .negative2(child1_outer_negative),
    .magnitude2(child1_outer_magnitude),
    .coefficient2(coupling),
    .coefficient2_3(coupling3),
    .result(),
    .result_negative(outer_sign1),
    .result_abs(outer_abs1)
  );

  child_residual u_inner_residual1 (
    .residual(first_residual),
    .negative(in_head[43]),
    .magnitude(in_root ? 4'd0 : in_head[42:39]),
    .coefficient(column[15:0]),
    .coefficient3(column3[16:0]),
    .negative2(child1_inner_negative),
    .magnitude2(child1_inner_magnitude),
    .coefficient2(coupling),
    .coefficient2_3(coupling3),
    .result(),
    .result_negative(inner_sign1),
    .result_abs(inner_abs1)
  );

  assign sign1 = child1_take ? outer_sign1 : inner_sign1;
  assign abs1 = child1_take ? outer_abs1 : inner_abs1;

  // Survivor whose look-ahead is still missing
  logic lacking;

  assign lacking = in_active && in_valid && !in_root && !in_look_ok;

  // Second stage: slicing for the look-aheads
  logic        s2_active;
  logic        s2_valid;
  logic        s2_lacking;
  logic        s2_root;
  logic [3:0]  s2_index;
  logic [19:0] s2_abs0;
  logic        s2_sign0;
  logic [17:0] s2_metric0;
  logic [19:0] s2_abs1;
  logic        s2_sign1;
  logic [17:0] s2_metric1;
  logic        s2_needs_look;
  logic [14:0] s2_diagonal;
  logic [132:0] s2_odds;
  logic [2:0]  s2_kmax;
  logic        s2_absent;
  logic [37:0] early_look0;
  logic [37:0] early_look1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_active <= 1'b0;
      s2_valid <= 1'b0;
    end else begin
      s2_active <= in_active;
      s2_valid <= in_active && in_valid;
    end
  end

  // Form the odd multiples from the aligned diagonal, a stage ahead of the slicers
  logic [132:0] odds;

  odd_multiples u_odds (
    .diagonal(diagonal),
    .odds(odds)
  );

  always_ff @(posedge clk) begin
    s2_lacking <= lacking;
    s2_root <= in_root;
    s2_index <= in_index;
    s2_abs0 <= abs0;
    s2_sign0 <= sign0;
    s2_metric0 <= child0[61:44];
    s2_abs1 <= abs1;
    s2_sign1 <= sign1;
    s2_metric1 <= child1_metric;
    s2_needs_look <= needs_look;
    s2_diagonal <= diagonal;
    s2_odds <= odds;
    s2_kmax <= kmax;
    s2_absent <= look_absent;
  end

  child_slicer u_slicer0 (
    .magnitude(s2_abs0),
    .negative(s2_sign0),
    .metric(s2_metric0),
    .diagonal(s2_diagonal),
    .odds(s2_odds),
    .kmax(s2_kmax),
    .absent(s2_absent),
    .look(early_look0)
  );

  child_slicer u_slicer1 (
    .magnitude(s2_abs1),
    .negative(s2_sign1),
    .metric(s2_metric1),
    .diagonal(s2_diagonal),
    .odds(s2_odds),
    .kmax(s2_kmax),
    .absent(s2_absent),
    .look(early_look1)
  );

  // Third stage: the look-aheads leave from registers
  logic        s3_active;
  logic        s3_valid;
  logic        s3_lacking;
  logic        s3_root;
  logic [3:0]  s3_index;
  logic        s3_needs_look;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_active <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s3_active <= s2_active;
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_lacking <= s2_lacking;
    s3_root <= s2_root;
    s3_index <= s2_index;
    s3_needs_look <= s2_needs_look;
    early_look0_q <= early_look0;
    early_look1_q <= early_look1;
  end

  // Look-aheads being sliced for slots already running
  always_comb begin
    early_slicing = '0;
    if (s2_valid && s2_needs_look) begin
      if (s2_root) begin
        early_slicing[0] = 1'b1;
      end else if (s2_index == 4'(K - 1) || s2_index == 4'(K - 2)) begin
        early_slicing[s2_index] = 1'b1;
      end
    end
  end

  // Look-aheads written to slots already running
  always_comb begin
    early_we = '0;
    if (s3_valid && s3_needs_look) begin
      if (s3_root) begin
        early_we[0] = 1'b1;
      end else if (s3_index == 4'(K - 1) || s3_index == 4'(K - 2) || s3_index == 4'(K - 3)) begin
        early_we[s3_index] = 1'b1;
      end
    end
  end

  // Repair of a first survivor whose look-ahead came late.
  // The last slot's first child can win the first cycle of a layer before its
  // look-ahead exists. Build that survivor's record over five cycles with a unit
  // of its own, because the stages above are busy with the survivors that follow.
  // The look-ahead is registered as it arrives, and each slicing takes two
  // cycles, its level and odd multiple registered between them. The last write
  // to the slot's record then comes two cycles before the next layer start at
  // the smallest K.
  logic [2:0]  repair_step;
  logic        repair_residual_first;
  logic        repair_level_first;
  logic [37:0] repair_look_hold;
  logic [15:0] repair_negated_hold;
  logic [62:0] repair_child0;
  logic [42:0] repair_fronts0;
  logic        repair_valid1;
  logic [17:0] repair_metric1;
  logic        repair_negative1;
  logic [3:0]  repair_magnitude1;
  logic [42:0] repair_fronts1;
  logic        repair_cru_negative;
  logic [3:0]  repair_cru_magnitude;
  logic        repair_sign;
  logic [19:0] repair_abs;
  logic [19:0] repair_slice_abs;
  logic        repair_slice_sign;
  logic [17:0] repair_slice_metric;
  logic [2:0]  repair_slice_level;
  logic [19:0] repair_slice_odd;
  logic [19:0] repair_level_abs;
  logic        repair_level_sign;
  logic [17:0] repair_level_metric;
  logic [2:0]  repair_level;
  logic [19:0] repair_level_odd;
  logic [37:0] repair_look;
  logic [19:0] repair_abs0;
  logic        repair_sign0;
  logic [17:0] repair_metric0;
  logic [19:0] repair_abs1;
  logic        repair_sign1;
  logic        repair_h1_negative;
  logic [3:0]  repair_h1_magnitude;
  logic [17:0] repair_h1_metric;

  logic [62:0]        stage_head [K];
  logic [62:0]        stage_next [K];
  logic [42:0]        stage_fronts [K];
  logic [17:0]        stage_metric [K];
  logic [19:0]        stage_residual [K];
  logic [NF*20-1:0]   stage_fields [K];
  logic [NS*4-1:0]    stage_symbols [K];

  // Hold the late look-ahead and its negated distance
  always_ff @(posedge clk) begin
    if (repair_step == 3'd1) begin
      repair_look_hold <= repair_look_in;
      repair_negated_hold <= front_negated[1];
    end
  end

  // First two children from the held look-ahead
  assign repair_child0 = first_child(1'b1, repair_look_hold, absent);
  assign repair_fronts0 = start_fronts(repair_look_hold, repair_negated_hold);

  logic [37:0] repair_terms0;

  assign repair_terms0 = front_terms(repair_look_hold);

  child_former u_repair_former (
    .fronts(repair_fronts0),
    .outer_term(repair_terms0[37:20]),
    .outer_carry(repair_terms0[19]),
    .inner_term(repair_terms0[18:1]),
    .inner_carry(repair_terms0[0]),
    .parent_metric(stage_metric[0]),
    .two_r(two_r),
    .top_level(top_level),
    .valid(repair_valid1),
    .metric(repair_metric1),
    .negative(repair_negative1),
    .magnitude(repair_magnitude1),
    .fronts_next(repair_fronts1),
    .take(),
    .outer_negative(),
    .outer_magnitude(),
    .inner_negative(),
    .inner_magnitude()
  );

  // Residual of the first child, then of the second
  assign repair_cru_negative = repair_residual_first ? repair_child0[43] : repair_h1_negative;
  assign repair_cru_magnitude = repair_residual_first ? repair_child0[42:39] : repair_h1_magnitude;

  child_residual u_repair_residual (
    .residual(stage_residual[0]),
    .negative(repair_cru_negative),
    .magnitude(repair_cru_magnitude),
    .coefficient(coupling),
    .coefficient3(coupling3),
    .negative2(1'b0),
    .magnitude2(4'd0),
    .coefficient2(16'sd0),
    .coefficient2_3(17'sd0),
    .result(),
    .result_negative(repair_sign),
    .result_abs(repair_abs)
  );

  // Level of the first child's look-ahead, then of the second
  assign repair_slice_abs = repair_level_first ? repair_abs0 : repair_abs1;
  assign repair_slice_sign = repair_level_first ? repair_sign0 : repair_sign1;
  assign repair_slice_metric = repair_level_first ? repair_metric0 : repair_h1_metric;

  child_level u_repair_level (
    .magnitude(repair_slice_abs),
    .diagonal(s2_diagonal),
    .odds(s2_odds),
    .kmax(s2_kmax),
    .level(repair_slice_level),
    .odd(repair_slice_odd)
  );

  always_ff @(posedge clk) begin
    repair_level_abs <= repair_slice_abs;
    repair_level_sign <= repair_slice_sign;
    repair_level_metric <= repair_slice_metric;
    repair_level <= repair_slice_level;
    repair_level_odd <= repair_slice_odd;
  end

  // Distance and metric a cycle later, written straight to the slot's record
  child_metric u_repair_metric (
    .magnitude(repair_level_abs),
    .negative(repair_level_sign),
    .metric(repair_level_metric),
    .level(repair_level),
    .odd(repair_level_odd),
    .absent(s2_absent),
    .look(repair_look)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_step <= 3'd0;
    end else if (lacking) begin
      repair_step <= 3'd1;
    end else if (repair_step == 3'd5) begin
      repair_step <= 3'd0;
    end else if (repair_step != 3'd0) begin
      repair_step <= repair_step + 3'd1;
    end
  end

  // Register steps 2 and 3 as flags beside the count, so that the selects of the
  // shared residual and level units leave flops with no decode
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      repair_residual_first <= 1'b0;
      repair_level_first <= 1'b0;
    end else begin
      repair_residual_first <= !lacking && repair_step == 3'd1;
      repair_level_first <= !lacking && repair_step == 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (repair_step == 3'd2) begin
      repair_abs0 <= repair_abs;
      repair_sign0 <= repair_sign;
      repair_metric0 <= repair_child0[61:44];
      repair_h1_negative <= repair_negative1;
      repair_h1_magnitude <= repair_magnitude1;
      repair_h1_metric <= repair_metric1;
    end
    if (repair_step == 3'd3) begin
      repair_abs1 <= repair_abs;
      repair_sign1 <= repair_sign;
    end
  end

  // Staging of the slot records, each part behind its own clock gate
  for (genvar j = 0; j < K - 2; j++) begin : g_stage
    logic       write;
    logic       fix_children;
    logic       look_write;
    logic       fix_head_look;
    logic       fix_next_look;
    logic       child_gclk;
    logic       path_gclk;
    logic       head_look_gclk;
    logic       next_look_gclk;
    logic [23:0] head_child;
    logic [38:0] head_look;
    logic [23:0] next_child;
    logic [38:0] next_look;
    logic [42:0] fronts_q;
    logic [17:0] metric_q;
    logic [19:0] residual_q;
    logic [NF*20-1:0] fields_q;
    logic [NS*4-1:0]  symbols_q;

    assign write = in_active && !in_root && in_index == 4'(j);
    assign look_write = (j < K - 3) && s3_active && !s3_root && !s3_lacking && s3_index == 4'(j);
    assign fix_children = (j == 0) && repair_step == 3'd2;
    assign fix_head_look = (j == 0) && repair_step == 3'd4;
    assign fix_next_look = (j == 0) && repair_step == 3'd5;

    clock_gate u_child_gate (
      .clk(clk),
      .enable(write || fix_children || !rst_n),
      .test_enable(scan_en),
      .gclk(child_gclk)
    );

    always_ff @(posedge child_gclk) begin
      if (fix_children) begin
        head_child <= repair_child0[62:39];
        next_child <= {repair_valid1, repair_metric1, repair_negative1, repair_magnitude1};
        fronts_q <= repair_fronts1;
      end else begin
        head_child <= child0[62:39];
        next_child <= child1[62:39];
        fronts_q <= fronts1;
      end
    end

    clock_gate u_path_gate (
      .clk(clk),
      .enable(write || !rst_n),
      .test_enable(scan_en),
      .gclk(path_gclk)
    );

    always_ff @(posedge path_gclk) begin
      metric_q <= in_head[61:44];
      residual_q <= next_residual;
      fields_q <= next_fields;
      symbols_q <= next_symbols;
    end

    clock_gate u_head_look_gate (
      .clk(clk),
      .enable(write || look_write || fix_children || fix_head_look || !rst_n),
      .test_enable(scan_en),
      .gclk(head_look_gclk)
    );

    always_ff @(posedge head_look_gclk) begin
      if (look_write) begin
        head_look <= {1'b1, early_look0_q};
      end else if (fix_head_look) begin
        head_look <= {1'b1, repair_look};
      end else begin
        head_look <= 39'd0;
      end
    end

    clock_gate u_next_look_gate (
      .clk(clk),
      .enable(write || look_write || fix_children || fix_next_look || !rst_n),
      .test_enable(scan_en),
      .gclk(next_look_gclk)
    );

    always_ff @(posedge next_look_gclk) begin
      if (look_write) begin
        next_look <= {1'b1, early_look1_q};
      end else if (fix_next_look) begin
        next_look <= {1'b1, repair_look};
      end else begin
        next_look <= 39'd0;
      end
    end

    assign stage_head[j] = {head_child, head_look};
    assign stage_next[j] = {next_child, next_look};
    assign stage_fronts[j] = fronts_q;
    assign stage_metric[j] = metric_q;
    assign stage_residual[j] = residual_q;
    assign stage_fields[j] = fields_q;
    assign stage_symbols[j] = symbols_q;
  end

  // Records for the layer start.
  // Take the last four slots from the stages still working on them, because their
  // survivors leave too late to be staged. The fourth from the end takes its
  // look-aheads from their registers, and the third gets them in the next cycle.
  // The second takes its record from the first stage. The last gets its head from
  // the winner of this cycle and the rest of its record, fronts included, in the
  // next cycle, so its fronts are not loaded here.
  always_comb begin
    load_head = '0;
    load_next = '0;
    load_fronts = '0;
    load_metric = '0;
    load_residual = '0;
    load_fields = '0;
    load_symbols = '0;
    load_late = '0;
    if (root_load) begin
      load_head[0 +: 63] = root_head;
      load_fronts[0 +: 43] = start_fronts(root_look, front_negated[2]);
      load_late[0] = root_head[62];
    end else begin
      for (int j = 0; j < K - 2; j++) begin
        load_head[63*j +: 63] = stage_head[j];
        load_next[63*j +: 63] = stage_next[j];
        load_fronts[43*j +: 43] = stage_fronts[j];
        load_metric[18*j +: 18] = stage_metric[j];
        load_residual[20*j +: 20] = stage_residual[j];
        load_fields[NF*20*j +: NF*20] = stage_fields[j];
        load_symbols[NS*4*j +: NS*4] = stage_symbols[j];
      end
      load_head[63*(K-4) +: 39] = {1'b1, early_look0_q};
      load_next[63*(K-4) +: 39] = {1'b1, early_look1_q};
      load_head[63*(K-2) +: 63] = child0;
      load_next[63*(K-2) +: 63] = child1;
      load_fronts[43*(K-2) +: 43] = fronts1;
      load_metric[18*(K-2) +: 18] = in_head[61:44];
      load_residual[20*(K-2) +: 20] = next_residual;
      load_fields[NF*20*(K-2) +: NF*20] = next_fields;
      load_symbols[NS*4*(K-2) +: NS*4] = next_symbols;
      load_head[63*(K-1) +: 63] = first_child(now_valid, now_head[37:0], absent);
      load_metric[18*(K-1) +: 18] = now_head[61:44];
      load_late[K-1] = now_valid;
    end
  end

  // Second child and path of the slot loaded last
  assign late_child = child1;
  assign late_fronts_we = 1'b1;
  assign late_fronts = fronts1;
  assign late_path_we = 1'b1;
  assign late_residual = next_residual;
  assign late_fields = next_fields;
  assign late_symbols = next_symbols;

endmodule
