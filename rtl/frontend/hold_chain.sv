// Shift register loaded at one phase
module hold_chain #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        scan_en,
  input  logic                        shift,
  input  logic [WIDTH-1:0]            data_in,
  output logic [DEPTH-1:0][WIDTH-1:0] stages
);

  logic chain_clk;

  // Gate wide chains, enable narrow ones
  if (WIDTH * DEPTH >= 16) begin : g_gated
    clock_gate u_gate (
      .clk(clk),
      .enable(shift | !reset_n),
      .test_enable(scan_en),
      .gclk(chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      stages[0] <= data_in;
      for (int k = 1; k < DEPTH; k++) begin
        stages[k] <= stages[k-1];
      end
    end
  end else begin : g_enabled
    assign chain_clk = clk;

    always_ff @(posedge chain_clk) begin
      if (shift) begin
        stages[0] <= data_in;
        for (int k = 1; k < DEPTH; k++) begin
          stages[k] <= stages[k-1];
        end
      end
    end
  end

endmodule
