// Pixel output
module axis_tx (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        frame_busy,
  input  wire [9:0]  cycle,
  input  wire        l0_jobs,
  input  wire        out_first,
  input  wire        bypass,
  input  wire [15:0] o0_value,
  input  wire [11:0] center,

  output wire        m_axis_tvalid,
  output wire [15:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast
);

  // Latch the row flags before the first pixel in cycle 33
  reg out_enable_q;
  reg out_first_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_enable_q <= 1'b0;
      out_first_q  <= 1'b0;
    end else if (frame_busy && cycle == 10'd32) begin
      out_enable_q <= l0_jobs;
      out_first_q  <= out_first;
    end
  end

  // Clamp to 12 bits, or pass the center pixel in bypass
  wire        negative = o0_value[15];
  wire        overflow = ~negative & o0_value[14:12] != 3'd0;
  wire [11:0] clamped  = negative ? 12'd0 : overflow ? 12'hfff : o0_value[11:0];
  wire [9:0]  position = cycle - 10'd33;
  wire        send     = frame_busy & out_enable_q & cycle[0];

  // Register the output pins
  reg        valid_q;
  reg [11:0] data_q;
  reg        user_q;
  reg        last_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      data_q  <= 12'd0;
      user_q  <= 1'b0;
      last_q  <= 1'b0;
    end else begin
      valid_q <= send;
      data_q  <= send ? (bypass ? center : clamped) : 12'd0;
      user_q  <= send & out_first_q & position[9:1] == 9'd0;
      last_q  <= send & position[9:1] == 9'd511;
    end
  end

  // Hold the outputs low while the core is in reset
  assign m_axis_tvalid = valid_q & rst_n;
  assign m_axis_tdata  = {4'd0, data_q & {12{rst_n}}};
  assign m_axis_tuser  = user_q & rst_n;
  assign m_axis_tlast  = last_q & rst_n;

endmodule
