// Ratline-MIMO parameters
package ratline_pkg;

  // Survivors per layer
  localparam int K = 8;

  // Modulation codes of CONFIG.MOD
  localparam logic [1:0] MOD_QPSK = 2'd0;
  localparam logic [1:0] MOD_QAM16 = 2'd1;
  localparam logic [1:0] MOD_QAM64 = 2'd2;
  localparam logic [1:0] MOD_QAM256 = 2'd3;

endpackage
