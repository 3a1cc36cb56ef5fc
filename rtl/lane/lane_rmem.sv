// R bus port, settings and R memory
module lane_rmem (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // R bus
  input  logic [191:0] r_data,
  input  logic         r_setting,
  input  logic         r_valid,
  output logic         r_ready,

  // Read for a vector
  input  logic         read_request,
  input  logic [7:0]   read_address,
  output logic         read_grant,
  output logic         word_valid,
  output logic [191:0] word,

  // Settings of the PPDU
  output logic [1:0]   nss_m1,
  output logic [7:0]   modulation,
  output logic [11:0]  scale
);

  logic         take;
  logic         got;
  logic         got_setting;
  logic [191:0] data_q;
  logic         data_gclk;
  logic [7:0]   write_address;
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_address;
  logic         read_pending;
  logic         read_data;
  logic [127:0] low_word;
  logic [63:0]  high_word;
  logic         word_gclk;

  // Input register at the pins
  assign take = r_valid && r_ready;

  clock_gate u_data_gate (
    .clk(clk),
    .enable(take || !rst_n),
    .test_enable(scan_en),
    .gclk(data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    data_q <= r_data;
    got_setting <= r_setting;
  end

  // Ready again once the word has been written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_ready <= 1'b0;
      got <= 1'b0;
    end else begin
      r_ready <= !take && !got;
      got <= take;
    end
  end

  // Settings word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nss_m1 <= 2'd0;
      modulation <= 8'd0;
      scale <= 12'd0;
    end else if (got && got_setting) begin
      nss_m1 <= data_q[1:0];
      modulation <= data_q[9:2];
      scale <= data_q[21:10];
    end
  end

  // Write address of the next R word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 8'd0;
    end else if (got) begin
      write_address <= got_setting ? 8'd0 : write_address + 8'd1;
    end
  end

  // Memory controls, a write before a read
  assign read_grant = read_request && !(got && !got_setting);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= (got && !got_setting) || read_request;
      ram_we <= got && !got_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (got && !got_setting) begin
      ram_address <= write_address;
    end else if (read_request) begin
      ram_address <= read_address;
    end
  end

  sram_256x128 u_ram_low (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(data_q[127:0]),
    .rdata(low_word)
  );

  sram_256x64 u_ram_high (
    .clk(clk),
    .ce(ram_ce),
    .we(ram_we),
    .addr(ram_address),
    .wdata(data_q[191:128]),
    .rdata(high_word)
  );

  // Read data, registered a cycle after the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      read_data <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_pending <= read_grant;
      read_data <= read_pending;
      word_valid <= read_data;
    end
  end

  clock_gate u_word_gate (
    .clk(clk),
    .enable(read_data || !rst_n),
    .test_enable(scan_en),
    .gclk(word_gclk)
  );

  always_ff @(posedge word_gclk) begin
    word <= {high_word, low_word};
  end

endmodule
