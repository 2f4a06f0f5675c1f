// Control registers
module ctrl_regs (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        reg_write,
  input  wire [11:0] reg_write_address,
  input  wire [31:0] reg_write_data,
  input  wire [3:0]  reg_write_strobe,
  output wire [1:0]  reg_write_response,
  input  wire        reg_read,
  input  wire [11:0] reg_read_address,
  output wire [31:0] reg_read_data,
  output wire [1:0]  reg_read_response,

  output wire        ctrl_enable,
  output wire        ctrl_curve_update,
  output wire        curves_invalid,
  output wire [11:0] frame_height_setting,
  output wire [5:0]  status_clear,
  input  wire [5:0]  status_core,
  input  wire        frame_busy,

  output wire        curve_write,
  output wire [5:0]  curve_index,
  output wire [19:0] curve_data,
  output wire [5:0]  curve_read_index,
  input  wire [19:0] curve_read_data
);

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  reg        enable_q;
  reg        curve_update_q;
  reg [11:0] height_q;
  reg        curve_refused_q;
  reg        curves_invalid_q;
  reg [5:0]  status_clear_q;

  // Decode the write address
  wire write_ctrl   = reg_write_address[11:2] == 10'h000;
  wire write_height = reg_write_address[11:2] == 10'h001;
  wire write_status = reg_write_address[11:2] == 10'h002;
  wire write_curve  = reg_write_address[11:8] == 4'h1;
  wire write_mapped = write_ctrl | write_height | write_status | write_curve;

  // Refuse curve writes while a frame is in flight
  wire curve_refuse = reg_write & write_curve & frame_busy;
  wire sets_update  = reg_write & write_ctrl & reg_write_strobe[0] & reg_write_data[1];

  assign reg_write_response = !write_mapped              ? DECERR :
                              write_curve && frame_busy  ? SLVERR : OKAY;

  assign curve_write = reg_write & write_curve & ~frame_busy;
  assign curve_index = reg_write_address[7:2];
  assign curve_data  = {reg_write_data[23:16], reg_write_data[11:0]};

  // CTRL and HEIGHT
  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q       <= 1'b0;
      curve_update_q <= 1'b1;
      height_q       <= 12'h010;
    end else if (reg_write) begin
      if (write_ctrl && reg_write_strobe[0]) begin
        enable_q       <= reg_write_data[0];
        curve_update_q <= reg_write_data[1];
      end
      if (write_height && reg_write_strobe[0])
        height_q[7:0] <= reg_write_data[7:0];
      if (write_height && reg_write_strobe[1])
        height_q[11:8] <= reg_write_data[11:8];
    end
  end

  // STATUS flags kept in this domain, set winning over clear
  wire clear_status = reg_write & write_status & reg_write_strobe[0];

  always @(posedge clk) begin
    if (!rst_n) begin
      curve_refused_q  <= 1'b0;
      curves_invalid_q <= 1'b0;
      status_clear_q   <= 6'd0;
    end else begin
      if (curve_refuse)
        curve_refused_q <= 1'b1;
      else if (clear_status && reg_write_data[6])
        curve_refused_q <= 1'b0;

      if (curve_refuse)
        curves_invalid_q <= 1'b1;
      else if (sets_update && !frame_busy)
        curves_invalid_q <= 1'b0;

      // Register the clear pulse so the core sees it only after the judging edge
      status_clear_q <= clear_status ? reg_write_data[5:0] : 6'd0;
    end
  end

  assign ctrl_enable          = enable_q;
  assign ctrl_curve_update    = curve_update_q;
  assign curves_invalid       = curves_invalid_q;
  assign frame_height_setting = height_q;
  assign status_clear         = status_clear_q;

  // Read multiplexer
  wire read_ctrl   = reg_read_address[11:2] == 10'h000;
  wire read_height = reg_read_address[11:2] == 10'h001;
  wire read_status = reg_read_address[11:2] == 10'h002;
  wire read_curve  = reg_read_address[11:8] == 4'h1;

  assign curve_read_index = reg_read_address[7:2];

  assign reg_read_data = read_ctrl   ? {30'd0, curve_update_q, enable_q} :
                         read_height ? {20'd0, height_q} :
                         read_status ? {22'd0, curves_invalid_q, frame_busy, 1'b0, curve_refused_q, status_core} :
                         read_curve  ? {8'd0, curve_read_data[19:12], 4'd0, curve_read_data[11:0]} :
                                       32'd0;

  assign reg_read_response = (read_ctrl | read_height | read_status | read_curve) ? OKAY : DECERR;

endmodule
