// AXI4-Lite slave
module axil_slave (
  input  wire        clk,
  input  wire        rst_n,

  input  wire [11:0] s_axil_awaddr,
  input  wire        s_axil_awvalid,
  output wire        s_axil_awready,
  input  wire [31:0] s_axil_wdata,
  input  wire [3:0]  s_axil_wstrb,
  input  wire        s_axil_wvalid,
  output wire        s_axil_wready,
  output wire [1:0]  s_axil_bresp,
  output wire        s_axil_bvalid,
  input  wire        s_axil_bready,
  input  wire [11:0] s_axil_araddr,
  input  wire        s_axil_arvalid,
  output wire        s_axil_arready,
  output wire [31:0] s_axil_rdata,
  output wire [1:0]  s_axil_rresp,
  output wire        s_axil_rvalid,
  input  wire        s_axil_rready,

  output wire        reg_write,
  output wire [11:0] reg_write_address,
  output wire [31:0] reg_write_data,
  output wire [3:0]  reg_write_strobe,
  input  wire [1:0]  reg_write_response,
  output wire        reg_read,
  output wire [11:0] reg_read_address,
  input  wire [31:0] reg_read_data,
  input  wire [1:0]  reg_read_response
);

  reg        awready_q;
  reg        wready_q;
  reg        arready_q;
  reg        address_held_q;
  reg        data_held_q;
  reg        read_held_q;
  reg        bvalid_q;
  reg        rvalid_q;
  reg [11:0] write_address_q;
  reg [31:0] write_data_q;
  reg [3:0]  write_strobe_q;
  reg [11:0] read_address_q;
  reg [1:0]  bresp_q;
  reg [31:0] rdata_q;
  reg [1:0]  rresp_q;

  // Gate READY and VALID with the reset
  assign s_axil_awready = awready_q & rst_n;
  assign s_axil_wready  = wready_q & rst_n;
  assign s_axil_arready = arready_q & rst_n;
  assign s_axil_bvalid  = bvalid_q & rst_n;
  assign s_axil_rvalid  = rvalid_q & rst_n;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

  // Handshakes
  wire address_accept = s_axil_awvalid & s_axil_awready;
  wire data_accept    = s_axil_wvalid & s_axil_wready;
  wire read_accept    = s_axil_arvalid & s_axil_arready;
  wire write_done     = s_axil_bvalid & s_axil_bready;
  wire read_done      = s_axil_rvalid & s_axil_rready;

  // Judge the write at the edge that completes address and data. The AXI inputs reach
  // ctrl_regs and the curve clock gates within that cycle, because the interface judges
  // the write at that edge.
  wire have_address = address_held_q | address_accept;
  wire have_data    = data_held_q | data_accept;

  assign reg_write         = have_address & have_data;
  assign reg_write_address = address_held_q ? write_address_q : s_axil_awaddr;
  assign reg_write_data    = data_held_q ? write_data_q : s_axil_wdata;
  assign reg_write_strobe  = data_held_q ? write_strobe_q : s_axil_wstrb;

  // Sample the read once no write is pending ahead of it
  assign reg_read         = read_held_q & ~address_held_q & ~data_held_q;
  assign reg_read_address = read_address_q;

  // Next transaction state
  wire address_held_next = have_address & ~reg_write;
  wire data_held_next    = have_data & ~reg_write;
  wire read_held_next    = (read_held_q | read_accept) & ~reg_read;
  wire bvalid_next       = reg_write | (bvalid_q & ~write_done);
  wire rvalid_next       = reg_read | (rvalid_q & ~read_done);
  wire idle_next         = ~address_held_next & ~data_held_next & ~read_held_next & ~bvalid_next & ~rvalid_next;

  always @(posedge clk) begin
    if (!rst_n) begin
      awready_q      <= 1'b1;
      wready_q       <= 1'b1;
      arready_q      <= 1'b1;
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
      read_held_q    <= 1'b0;
      bvalid_q       <= 1'b0;
      rvalid_q       <= 1'b0;
    end else begin
      awready_q      <= idle_next | data_held_next;
      wready_q       <= idle_next | address_held_next;
      arready_q      <= idle_next;
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
      read_held_q    <= read_held_next;
      bvalid_q       <= bvalid_next;
      rvalid_q       <= rvalid_next;
    end
  end

  // Hold the first half of a write
  always @(posedge clk) begin
    if (address_accept)
      write_address_q <= s_axil_awaddr;
    if (data_accept) begin
      write_data_q   <= s_axil_wdata;
      write_strobe_q <= s_axil_wstrb;
    end
    if (read_accept)
      read_address_q <= s_axil_araddr;
  end

  // Register the responses
  always @(posedge clk) begin
    if (!rst_n) begin
      bresp_q <= 2'b00;
      rresp_q <= 2'b00;
      rdata_q <= 32'd0;
    end else begin
      if (reg_write)
        bresp_q <= reg_write_response;
      if (reg_read) begin
        rresp_q <= reg_read_response;
        rdata_q <= reg_read_data;
      end
    end
  end

endmodule
