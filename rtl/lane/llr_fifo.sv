// Three-word LLR FIFO and the registered LLR port
module llr_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [193:0] push_word,

  output logic [191:0] llr_data,
  output logic         llr_first,
  output logic         llr_last,
  output logic         llr_valid,
  input  logic         llr_ready
);

  logic [193:0] entry [3];
  logic [193:0] oldest;
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [1:0]   count;
  logic         pop;
  logic         port_load;
  logic         port_gclk;
  logic [2:0]   entry_gclk;

  // Port register takes the oldest word whenever it is free or being taken
  assign port_load = (count != 2'd0) && (!llr_valid || llr_ready);
  assign pop = port_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 2'd0;
      llr_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 2'd2) ? 2'd0 : write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 2'd2) ? 2'd0 : read_pointer + 2'd1;
      end
      count <= count + 2'(push) - 2'(pop);
      if (port_load) begin
        llr_valid <= 1'b1;
      end else if (llr_ready) begin
        llr_valid <= 1'b0;
      end
    end
  end

  // Words
  for (genvar i = 0; i < 3; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk(clk),
      .enable((push && write_pointer == 2'(i)) || !rst_n),
      .test_enable(scan_en),
      .gclk(entry_gclk[i])
    );

    logic [193:0] word_q;

    always_ff @(posedge entry_gclk[i]) begin
      word_q <= push_word;
    end

    assign entry[i] = word_q;
  end

  assign oldest = entry[read_pointer];

  clock_gate u_port_gate (
    .clk(clk),
    .enable(port_load || !rst_n),
    .test_enable(scan_en),
    .gclk(port_gclk)
  );

  always_ff @(posedge port_gclk) begin
    {llr_last, llr_first, llr_data} <= oldest;
  end

endmodule
