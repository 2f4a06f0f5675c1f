// Window generator parts left out of the engine proof

(* blackbox *)
module sliding_window (
  input  wire         clk,
  input  wire         shift,
  input  wire [59:0]  column,
  input  wire         first0,
  input  wire         first1,
  input  wire         last1,
  input  wire         last0,
  output wire [59:0]  newest,
  output wire [59:0]  second,
  output wire [299:0] window
);
endmodule

(* blackbox *)
module sram_256x128 #(
  parameter INSTANCE = 0,
  parameter PORTS    = 6
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire [PORTS-1:0]     request,
  input  wire [PORTS-1:0]     write,
  input  wire [PORTS*8-1:0]   address,
  input  wire [PORTS*128-1:0] write_data,
  output wire [127:0]         read_data
);
endmodule
