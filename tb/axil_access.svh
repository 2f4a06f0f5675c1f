// AXI4-Lite master, one access at a time

  // Open access
  // Each channel opens at its own edge. An AXI4-Lite reset drops the access.
  bit access_open = 1'b0;
  bit access_write = 1'b0;
  bit access_dropped = 1'b0;
  logic [11:0] access_address = '0;
  logic [31:0] access_data = '0;
  logic [3:0] access_strobe = '0;
  int access_address_from = 0;
  int access_data_from = 0;
  int access_response_from = 0;
  bit address_taken = 1'b0;
  bit data_taken = 1'b0;
  int address_edge = 0;
  logic [31:0] access_rdata = '0;
  logic [1:0] access_resp = '0;

  // Drive axil_rst_n and the channels for axil_clk edge t, and take its handshakes
  // A channel carries the idle values given while its VALID is 0.
  function automatic void drive_access(int t, logic [11:0] idle_awaddr, logic [31:0] idle_wdata, logic [3:0] idle_wstrb,
                                       logic [11:0] idle_araddr);
    drive_axil_reset(t);
    if (!axil_rst_n && access_open) begin
      access_open = 1'b0;
      access_dropped = 1'b1;
    end
    s_axil_awvalid = access_open && access_write && !address_taken && t >= access_address_from;
    s_axil_awaddr = s_axil_awvalid ? access_address : idle_awaddr;
    s_axil_wvalid = access_open && access_write && !data_taken && t >= access_data_from;
    s_axil_wdata = s_axil_wvalid ? access_data : idle_wdata;
    s_axil_wstrb = s_axil_wvalid ? access_strobe : idle_wstrb;
    s_axil_bready = access_open && access_write && t >= access_response_from;
    s_axil_arvalid = access_open && !access_write && !address_taken && t >= access_address_from;
    s_axil_araddr = s_axil_arvalid ? access_address : idle_araddr;
    s_axil_rready = access_open && !access_write && t >= access_response_from;

    // Take the handshakes of edge t
    if ((s_axil_awvalid && s_axil_awready === 1'b1) || (s_axil_arvalid && s_axil_arready === 1'b1)) begin
      address_taken = 1'b1;
      address_edge = t;
    end
    if (s_axil_wvalid && s_axil_wready === 1'b1) data_taken = 1'b1;
    if (s_axil_bready && s_axil_bvalid === 1'b1) begin
      access_resp = s_axil_bresp;
      access_open = 1'b0;
    end
    if (s_axil_rready && s_axil_rvalid === 1'b1) begin
      access_resp = s_axil_rresp;
      access_rdata = s_axil_rdata;
      access_open = 1'b0;
    end
  endfunction

  // Make one access and wait for its response or its drop
  // The channels open at the edges given, and a timeout goes to the bench's
  // own bench_error with the response set to X.
  task automatic access_from(bit write, logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                             int address_from, int data_from, int response_from);
    int limit;
    access_write = write;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_address_from = address_from;
    access_data_from = data_from;
    access_response_from = response_from;
    address_taken = 1'b0;
    data_taken = 1'b0;
    access_dropped = 1'b0;
    access_open = 1'b1;
    limit = edge_count + ACCESS_TIMEOUT;
    while (access_open && edge_count < limit) @(posedge clk);
    if (access_open) begin
      access_open = 1'b0;
      access_resp = 2'bxx;
      bench_error($sformatf("%s of %03h got no response", write ? "write" : "read", address));
    end
  endtask
