// One parent slot of a search engine
module search_slot #(
  parameter int NF = 6,
  parameter int NS = 3,
  parameter bit LATE = 1'b0
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // Layer start
  input  logic               load,
  input  logic [62:0]        load_head,
  input  logic [62:0]        load_next,
  input  logic [42:0]        load_fronts,
  input  logic [17:0]        load_metric,
  input  logic [19:0]        load_residual,
  input  logic [NF*20-1:0]   load_fields,
  input  logic [NS*4-1:0]    load_symbols,

  // Selection and child forming
  input  logic               win,
  input  logic               forming,
  input  logic [62:0]        form_child,
  input  logic               form_fronts_we,
  input  logic [42:0]        form_fronts,

  // Path written after the layer start
  input  logic               path_we,
  input  logic [19:0]        path_residual,
  input  logic [NF*20-1:0]   path_fields,
  input  logic [NS*4-1:0]    path_symbols,

  // Look-ahead results
  input  logic               slicer_we,
  input  logic               slicer_to_head,
  input  logic [37:0]        slicer_look,
  input  logic               early_we,
  input  logic [37:0]        early_look0,
  input  logic [37:0]        early_look1,

  output logic [62:0]        head,
  output logic [42:0]        fronts,
  output logic [17:0]        metric,
  output logic [19:0]        residual,
  output logic [NF*20-1:0]   fields,
  output logic [NS*4-1:0]    symbols,
  output logic [1:0]         taken,

  // Head child whose look-ahead was still in flight at the load
  input  logic               pending_we,
  input  logic [23:0]        pending_child
);

  // Child fields: valid, metric, symbol, then the look-ahead and its flag
  logic [23:0] head_child;
  logic [38:0] head_look;
  logic [23:0] next_child;
  logic [38:0] next_look;
  logic [1:0]  taken_new;
  logic        early_head;
  logic        early_next;
  logic [37:0] early_head_look;

  assign head = {head_child, head_look};
  assign taken_new = (win && taken != 2'd2) ? taken + 2'd1 : taken;

  // Look-aheads of the first two children arrive after the layer start
  assign early_head = LATE && early_we && taken_new != 2'd2;
  assign early_next = LATE && early_we && taken_new == 2'd0;
  assign early_head_look = (taken_new == 2'd0) ? early_look0 : early_look1;

  // Head child. Every clock gate also opens during reset, so that the reset acts.
  logic head_child_en;
  logic head_child_gclk;
  logic head_look_en;
  logic head_look_gclk;

  assign head_child_en = load || win || pending_we;
  assign head_look_en = load || win || (slicer_we && slicer_to_head) || early_head;

  clock_gate u_head_child_gate (
    .clk(clk),
    .enable(head_child_en || !rst_n),
    .test_enable(scan_en),
    .gclk(head_child_gclk)
  );

  always_ff @(posedge head_child_gclk) begin
    if (!rst_n) begin
      head_child <= '0;
    end else if (load) begin
      head_child <= load_head[62:39];
    end else if (pending_we) begin
      head_child <= pending_child;
    end else begin
      head_child <= forming ? form_child[62:39] : next_child;
    end
  end

  clock_gate u_head_look_gate (
    .clk(clk),
    .enable(head_look_en || !rst_n),
    .test_enable(scan_en),
    .gclk(head_look_gclk)
  );

  always_ff @(posedge head_look_gclk) begin
    if (load) begin
      head_look <= load_head[38:0];
    end else if (slicer_we && slicer_to_head) begin
      head_look <= {1'b1, slicer_look};
    end else if (early_head) begin
      head_look <= {1'b1, early_head_look};
    end else begin
      head_look <= forming ? form_child[38:0] : next_look;
    end
  end

  // Next child, left empty by a win until the next one is formed
  logic next_child_en;
  logic next_child_gclk;
  logic next_look_en;
  logic next_look_gclk;

  assign next_child_en = load || win || forming;
  assign next_look_en = load || (forming && !win) || (slicer_we && !slicer_to_head) || early_next;

  clock_gate u_next_child_gate (
    .clk(clk),
    .enable(next_child_en || !rst_n),
    .test_enable(scan_en),
    .gclk(next_child_gclk)
  );

  always_ff @(posedge next_child_gclk) begin
    if (!rst_n) begin
      next_child <= '0;
    end else if (load) begin
      next_child <= load_next[62:39];
    end else if (win) begin
      next_child <= {1'b0, form_child[61:39]};
    end else begin
      next_child <= form_child[62:39];
    end
  end

  clock_gate u_next_look_gate (
    .clk(clk),
    .enable(next_look_en || !rst_n),
    .test_enable(scan_en),
    .gclk(next_look_gclk)
  );

  always_ff @(posedge next_look_gclk) begin
    if (load) begin
      next_look <= load_next[38:0];
    end else if (slicer_we && !slicer_to_head) begin
      next_look <= {1'b1, slicer_look};
    end else if (early_next) begin
      next_look <= {1'b1, early_look1};
    end else begin
      next_look <= form_child[38:0];
    end
  end

  // Children taken since the layer start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      taken <= 2'd0;
    end else begin
      taken <= load ? 2'd0 : taken_new;
    end
  end

  // Run fronts
  logic fronts_gclk;

  clock_gate u_fronts_gate (
    .clk(clk),
    .enable(load || form_fronts_we || !rst_n),
    .test_enable(scan_en),
    .gclk(fronts_gclk)
  );

  always_ff @(posedge fronts_gclk) begin
    fronts <= load ? load_fronts : form_fronts;
  end

  // Path of the parent
  logic path_gclk;

  clock_gate u_path_gate (
    .clk(clk),
    .enable(load || (LATE && path_we) || !rst_n),
    .test_enable(scan_en),
    .gclk(path_gclk)
  );

  always_ff @(posedge path_gclk) begin
    if (load) begin
      metric <= load_metric;
    end
  end

  always_ff @(posedge path_gclk) begin
    if (load || !LATE) begin
      residual <= load_residual;
      fields <= load_fields;
      symbols <= load_symbols;
    end else begin
      residual <= path_residual;
      fields <= path_fields;
      symbols <= path_symbols;
    end
  end

endmodule
