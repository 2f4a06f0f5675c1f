// Delay line macro wrapper
module sram_2048x39 #(
  parameter INSTANCE = 0,
  parameter PORTS    = 6
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire [PORTS-1:0]    request,
  input  wire [PORTS-1:0]    write,
  input  wire [PORTS*11-1:0] address,
  input  wire [PORTS*39-1:0] write_data,
  output reg  [38:0]         read_data
);

  // Select the requesting port
  reg        select_write;
  reg [10:0] select_address;
  reg [38:0] select_data;
  integer    port;

  always @(*) begin
    select_write   = 1'b0;
    select_address = 11'd0;
    select_data    = 39'd0;
    for (port = 0; port < PORTS; port = port + 1) begin
      if (request[port]) begin
        select_write   = select_write | write[port];
        select_address = select_address | address[port*11 +: 11];
        select_data    = select_data | write_data[port*39 +: 39];
      end
    end
  end

  // Register the macro inputs
  reg        enable_q;
  reg        write_q;
  reg        read_q;
  reg [10:0] address_q;
  reg [38:0] data_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q  <= 1'b0;
      read_q   <= 1'b0;
    end else begin
      enable_q <= |request;
      write_q  <= select_write;
      read_q   <= enable_q & ~write_q;
    end
    address_q <= select_address;
    data_q    <= select_data;
  end

  // Instantiate the macro
  wire [38:0] macro_out;

  generate
    if (INSTANCE == 0) begin : dly0
      fakeram7_2048x39 u_dly0 (
        .rd_out  (macro_out),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (data_q),
        .clk     (clk),
        .ce_in   (enable_q)
      );
    end else if (INSTANCE == 1) begin : dly1
      fakeram7_2048x39 u_dly1 (
        .rd_out  (macro_out),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (data_q),
        .clk     (clk),
        .ce_in   (enable_q)
      );
    end else begin : dly2
      fakeram7_2048x39 u_dly2 (
        .rd_out  (macro_out),
        .addr_in (address_q),
        .we_in   (write_q),
        .wd_in   (data_q),
        .clk     (clk),
        .ce_in   (enable_q)
      );
    end
  endgenerate

  // Capture the read data
  // The macro output is valid only in the cycle after a read, so the
  // register loads then and holds until the next read returns.
  always @(posedge clk) begin
    if (read_q)
      read_data <= macro_out;
  end

  // Check one access a cycle
  // The check waits for the first sampled reset, because a simulation may
  // start from a random state. The flag has a start value for the same
  // reason, and synthesis drops it because only the assertion reads it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n)
      reset_seen <= 1'b1;
    if (rst_n && reset_seen) begin
      assert ((request & (request - 1'b1)) == 0)
        else $error("sram_2048x39 %0d: ports %b request in one cycle", INSTANCE, request);
    end
  end

endmodule
