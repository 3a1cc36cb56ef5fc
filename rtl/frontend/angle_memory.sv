// Angle words, one per tone, in four SRAM banks
module angle_memory (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [9:0]   read_tone,
  output logic         read_done,
  output logic [127:0] read_data,

  input  logic         write_valid,
  input  logic [9:0]   write_tone,
  input  logic [127:0] write_data,
  output logic         write_accept
);

  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [3:0][7:0] bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [4];
  logic [1:0]   read_flight;
  logic [1:0][1:0] flight_bank;

  // Reads win a bank, and a write waits for a free cycle
  assign write_accept = write_valid && !(read_valid && read_tone[1:0] == write_tone[1:0]);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (read_valid && read_tone[1:0] == 2'(b)) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b0;
        bank_addr[b] <= read_tone[9:2];
      end else if (write_accept && write_tone[1:0] == 2'(b)) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b1;
        bank_addr[b] <= write_tone[9:2];
      end else begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end
    if (!reset_n) begin
      read_flight <= '0;
    end else begin
      read_flight <= {read_flight[0], read_valid};
    end
    flight_bank[0] <= read_tone[1:0];
    flight_bank[1] <= flight_bank[0];
  end

  logic write_clk;

  clock_gate u_write_gate (
    .clk(clk),
    .enable(write_accept | !reset_n),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  always_ff @(posedge write_clk) begin
    bank_wdata <= write_data;
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    sram_256x128 u_sram (
      .clk(clk),
      .ce(bank_ce[b]),
      .we(bank_we[b]),
      .addr(bank_addr[b]),
      .wdata(bank_wdata),
      .rdata(bank_rdata[b])
    );
  end

  // Register the read word
  logic read_clk;

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_flight[1] | !reset_n),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= bank_rdata[flight_bank[1]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_flight[1];
    end
  end

endmodule
