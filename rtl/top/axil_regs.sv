// AXI4-Lite slave and registers
module axil_regs (
  input  logic        clk_ctrl,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  input  logic        status_busy,
  input  logic [31:0] ppdus,
  input  logic [31:0] words,
  input  logic [31:0] errors,
  output logic [1:0]  cfg_nss_m1,
  output logic [7:0]  cfg_mod,
  output logic [11:0] cfg_scale,
  output logic [7:0]  cfg_tones_m4
);

  localparam logic [31:0] ID_VALUE = 32'h524D_0100;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONFIG = 3'd1;
  localparam logic [2:0] INDEX_LLR_SCALE = 3'd2;
  localparam logic [2:0] INDEX_TONES = 3'd3;
  localparam logic [2:0] INDEX_STATUS = 3'd4;
  localparam logic [2:0] INDEX_PPDUS = 3'd5;
  localparam logic [2:0] INDEX_WORDS = 3'd6;
  localparam logic [2:0] INDEX_ERRORS = 3'd7;

  logic        port_open;
  logic        held_rst_n;
  logic        regs_rst_n;
  logic [9:0]  write_address;
  logic [11:0] write_data;
  logic [1:0]  write_strobe;
  logic        address_take;
  logic        data_take;
  logic        address_held;
  logic        data_held;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_fire;
  logic        write_mapped;
  logic        bvalid_next;

  logic [9:0]  read_address;
  logic        read_take;
  logic        read_held;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        rvalid_next;

  logic        snapshot_clk;
  logic        snapshot_busy;
  logic [31:0] snapshot_ppdus;
  logic [31:0] snapshot_words;
  logic [31:0] snapshot_errors;

  logic [9:0]  config_value;
  logic [11:0] scale_value;
  logic [7:0]  tones_value;

  // Keep the ports closed during a core reset
  assign port_open = core_rst_n;

  // Hold the reset of the logic behind the port back by one edge
  // The readies and valids take rst_n itself and so fall on the first edge
  // that sees it, and an access accepted on that edge meets logic that is
  // not yet in reset. The release is not delayed.
  always_ff @(posedge clk_ctrl) begin
    held_rst_n <= rst_n;
  end

  assign regs_rst_n = rst_n | held_rst_n;

  // Capture write address and data while ready
  always_ff @(posedge clk_ctrl) begin
    if (s_axil_awready)
      write_address <= s_axil_awaddr[11:2];
  end

  always_ff @(posedge clk_ctrl) begin
    if (s_axil_wready) begin
      write_data <= s_axil_wdata[11:0];
      write_strobe <= s_axil_wstrb[1:0];
    end
  end

  // Write once both halves are in
  assign address_take = s_axil_awvalid & s_axil_awready;
  assign data_take = s_axil_wvalid & s_axil_wready;
  assign write_fire = address_held & data_held;
  assign address_held_next = (address_held & ~write_fire) | address_take;
  assign data_held_next = (data_held & ~write_fire) | data_take;
  assign bvalid_next = write_fire | (s_axil_bvalid & ~s_axil_bready);
  assign write_mapped = write_address[9:3] == 7'd0;

  always_ff @(posedge clk_ctrl) begin
    if (!regs_rst_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      s_axil_bvalid <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_bvalid <= bvalid_next;
      s_axil_awready <= port_open & ~address_held_next & ~bvalid_next;
      s_axil_wready <= port_open & ~data_held_next & ~bvalid_next;
    end
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n)
      s_axil_bresp <= RESP_OKAY;
    else if (write_fire)
      s_axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  // Update the writable registers
  always_ff @(posedge clk_ctrl) begin
    if (!regs_rst_n) begin
      config_value <= 10'h3FF;
      scale_value <= 12'h100;
      tones_value <= 8'hF8;
    end else if (write_fire & write_mapped) begin
      if (write_address[2:0] == INDEX_CONFIG) begin
        if (write_strobe[0])
          config_value[7:0] <= write_data[7:0];
        if (write_strobe[1])
          config_value[9:8] <= write_data[9:8];
      end
      if (write_address[2:0] == INDEX_LLR_SCALE) begin
        if (write_strobe[0])
          scale_value[7:0] <= write_data[7:0];
        if (write_strobe[1])
          scale_value[11:8] <= write_data[11:8];
      end
      if (write_address[2:0] == INDEX_TONES) begin
        if (write_strobe[0])
          tones_value <= write_data[7:0];
      end
    end
  end

  // Capture the read address while ready
  always_ff @(posedge clk_ctrl) begin
    if (s_axil_arready)
      read_address <= s_axil_araddr[11:2];
  end

  assign read_take = s_axil_arvalid & s_axil_arready;
  assign rvalid_next = read_held | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge clk_ctrl) begin
    if (!regs_rst_n)
      read_held <= 1'b0;
    else
      read_held <= read_take;
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n) begin
      s_axil_rvalid <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      s_axil_rvalid <= rvalid_next;
      s_axil_arready <= port_open & ~read_take & ~rvalid_next;
    end
  end

  // Sample the core side on the edge that accepts the address
  clock_gate u_snapshot_gate (
    .clk(clk_ctrl),
    .enable(s_axil_arready | ~regs_rst_n),
    .test_enable(scan_en),
    .gclk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_busy <= status_busy;
    snapshot_ppdus <= ppdus;
    snapshot_words <= words;
    snapshot_errors <= errors;
  end

  // Select the read value
  assign read_mapped = read_address[9:3] == 7'd0;

  always_comb begin
    case (read_address[2:0])
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONFIG: read_value = {22'd0, config_value};
      INDEX_LLR_SCALE: read_value = {20'd0, scale_value};
      INDEX_TONES: read_value = {24'd0, tones_value};
      INDEX_STATUS: read_value = {31'd0, snapshot_busy};
      INDEX_PPDUS: read_value = snapshot_ppdus;
      INDEX_WORDS: read_value = snapshot_words;
      INDEX_ERRORS: read_value = snapshot_errors;
    endcase
  end

  always_ff @(posedge clk_ctrl) begin
    if (read_held)
      s_axil_rdata <= read_mapped ? read_value : 32'd0;
  end

  always_ff @(posedge clk_ctrl) begin
    if (!rst_n)
      s_axil_rresp <= RESP_OKAY;
    else if (read_held)
      s_axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
  end

  assign cfg_nss_m1 = config_value[1:0];
  assign cfg_mod = config_value[9:2];
  assign cfg_scale = scale_value;
  assign cfg_tones_m4 = tones_value;

endmodule
