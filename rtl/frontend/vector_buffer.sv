// Received-vector FIFO in four SRAM banks
module vector_buffer (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write_valid,
  input  logic [127:0] write_data,
  output logic         write_ready,
  output logic [12:0]  write_count,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop,

  output logic         busy
);

  logic [12:0]  read_count;
  logic [10:0]  fill;
  logic         full;
  logic         read_issue;
  logic         write_accept;
  logic [1:0]   read_bank;
  logic [1:0]   write_bank;
  logic [2:0]   read_flight;
  logic [1:0][1:0] flight_bank;

  logic [3:0]   bank_ce;
  logic [3:0]   bank_we;
  logic [3:0][7:0] bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank_rdata [4];

  assign full = fill[10];
  assign read_bank = read_count[1:0];
  assign write_bank = write_count[1:0];

  // Prefetch the head, one read in flight at a time
  assign read_issue = (fill != 11'd0) && !head_valid && (read_flight == 3'd0);

  // Reads win a bank, and the input waits a cycle
  assign write_ready = !full && !(read_issue && read_bank == write_bank);
  assign write_accept = write_valid && write_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_count <= '0;
      read_count <= '0;
      fill <= '0;
      read_flight <= '0;
    end else begin
      fill <= fill + 11'(write_accept) - 11'(read_issue);
      if (write_accept) begin
        write_count <= write_count + 13'd1;
      end
      if (read_issue) begin
        read_count <= read_count + 13'd1;
      end
      read_flight <= {read_flight[1:0], read_issue};
    end
  end

  // Bank inputs, all from registers
  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!reset_n) begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end else if (read_issue && read_bank == 2'(b)) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b0;
        bank_addr[b] <= read_count[9:2];
      end else if (write_accept && write_bank == 2'(b)) begin
        bank_ce[b] <= 1'b1;
        bank_we[b] <= 1'b1;
        bank_addr[b] <= write_count[9:2];
      end else begin
        bank_ce[b] <= 1'b0;
        bank_we[b] <= 1'b0;
      end
    end
    flight_bank[0] <= read_bank;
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

  // Register the read word as the head
  logic head_clk;

  clock_gate u_head_gate (
    .clk(clk),
    .enable(read_flight[1] | !reset_n),
    .test_enable(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= bank_rdata[flight_bank[1]];
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
    end else if (read_flight[1]) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  assign busy = (fill != 11'd0) || head_valid || (read_flight != 3'd0);

endmodule
