// Callanderine-LTM testbench declarations

  // Frame geometry and schedule
  localparam int WIDTH = 512;
  localparam int LINE_CYCLES = 1024;
  localparam int FLUSH_LINES = 29;
  localparam int FLUSH_TAIL = 256;
  localparam int RESET_EDGES = 16;
  localparam int ACCESS_TIMEOUT = 2000;
  localparam int NEVER = 32'h3fff_ffff;

  // Register map
  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_HEIGHT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CURVE = 12'h100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;
  localparam logic [31:0] CURVE_MASK = 32'h00ff_0fff;

  // STATUS bits
  localparam logic [31:0] MISSING_PIXEL = 32'h001;
  localparam logic [31:0] TLAST_ERROR = 32'h002;
  localparam logic [31:0] TUSER_ERROR = 32'h004;
  localparam logic [31:0] EXTRA_PIXEL = 32'h008;
  localparam logic [31:0] HEIGHT_ERROR = 32'h010;
  localparam logic [31:0] CURVE_BYPASS = 32'h020;
  localparam logic [31:0] CURVE_REFUSED = 32'h040;
  localparam logic [31:0] BUSY = 32'h100;
  localparam logic [31:0] CURVES_INVALID = 32'h200;

  // Inputs
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic [15:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axil_awvalid = 1'b0;
  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bready = 1'b0;
  logic s_axil_arvalid = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [31:0] scan_in = '0;

  // Outputs
  // An instance drives them as one vector, in port order from the top bit, so
  // two instances can be compared whole. The names are slices of the vector.
  localparam int OUTPUT_BITS = 92;
  wire [OUTPUT_BITS - 1:0] block_outputs;
  wire m_axis_tvalid = block_outputs[91];
  wire [15:0] m_axis_tdata = block_outputs[90:75];
  wire m_axis_tuser = block_outputs[74];
  wire m_axis_tlast = block_outputs[73];
  wire s_axil_awready = block_outputs[72];
  wire s_axil_wready = block_outputs[71];
  wire s_axil_bvalid = block_outputs[70];
  wire [1:0] s_axil_bresp = block_outputs[69:68];
  wire s_axil_arready = block_outputs[67];
  wire s_axil_rvalid = block_outputs[66];
  wire [31:0] s_axil_rdata = block_outputs[65:34];
  wire [1:0] s_axil_rresp = block_outputs[33:32];
  wire [31:0] scan_out = block_outputs[31:0];

  // Instance of the block, or of a renamed copy, on the inputs above
`define CALLANDERINE_LTM(MODULE_NAME, INSTANCE_NAME, OUTPUTS) \
  MODULE_NAME INSTANCE_NAME ( \
    .clk(clk), .rst_n(rst_n), .axil_clk(axil_clk), .axil_rst_n(axil_rst_n), \
    .s_axis_tvalid(s_axis_tvalid), .s_axis_tdata(s_axis_tdata), \
    .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast), \
    .m_axis_tvalid(OUTPUTS[91]), .m_axis_tdata(OUTPUTS[90:75]), .m_axis_tuser(OUTPUTS[74]), .m_axis_tlast(OUTPUTS[73]), \
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(OUTPUTS[72]), .s_axil_awaddr(s_axil_awaddr), \
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(OUTPUTS[71]), .s_axil_wdata(s_axil_wdata), \
    .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(OUTPUTS[70]), .s_axil_bready(s_axil_bready), \
    .s_axil_bresp(OUTPUTS[69:68]), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(OUTPUTS[67]), \
    .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(OUTPUTS[66]), .s_axil_rready(s_axil_rready), \
    .s_axil_rdata(OUTPUTS[65:34]), .s_axil_rresp(OUTPUTS[33:32]), \
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(OUTPUTS[31:0]) \
  );

  // Clocks
  // Edges of clk are counted from 1. axil_clk rises on the odd ones.
  real period_ns = 0.941;
  int edge_count = 0;

  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      edge_count = edge_count + 1;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Resets
  // rst_n and axil_rst_n are driven low for the edges in [from, to).
  int core_reset_from = 1;
  int core_reset_to = RESET_EDGES + 1;
  int axil_reset_from = 1;
  int axil_reset_to = RESET_EDGES + 1;

  function automatic void note(string message);
    $display("[%0d] %s", edge_count, message);
  endfunction

  function automatic int frame_length(int height);
    return LINE_CYCLES * (height + FLUSH_LINES) + FLUSH_TAIL;
  endfunction

  // Wait on rising edges, so nothing a sequence sets races the falling-edge drivers
  task automatic wait_edge(int edge_number);
    while (edge_count < edge_number) @(posedge clk);
  endtask

  // Put the pixel input and rst_n of edge t on the pins
  function automatic void drive_pixel(int t, bit valid, logic [15:0] data, bit user, bit last);
    s_axis_tvalid = valid;
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    rst_n = !(t >= core_reset_from && t < core_reset_to);
  endfunction

  // Put axil_rst_n of edge t on its pin
  function automatic void drive_axil_reset(int t);
    axil_rst_n = !(t >= axil_reset_from && t < axil_reset_to);
  endfunction
