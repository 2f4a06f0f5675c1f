// Callanderine-LTM top level
module callanderine_ltm #(
  parameter LANES = 25
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        axil_clk,
  input  wire        axil_rst_n,

  input  wire        s_axis_tvalid,
  input  wire [15:0] s_axis_tdata,
  input  wire        s_axis_tuser,
  input  wire        s_axis_tlast,

  output wire        m_axis_tvalid,
  output wire [15:0] m_axis_tdata,
  output wire        m_axis_tuser,
  output wire        m_axis_tlast,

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

  input  wire        scan_en,
  input  wire [31:0] scan_in,
  output wire [31:0] scan_out
);

  assign scan_out = 32'd0;

  // Synchronize the resets
  wire core_rst_n;
  wire axil_core_rst_n;

  reset_sync u_core_reset (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .reset_n_out (core_rst_n)
  );

  reset_sync u_axil_reset (
    .clk         (axil_clk),
    .reset_n_in  (axil_rst_n),
    .reset_n_out (axil_core_rst_n)
  );

  // Serve the control port
  wire        reg_write;
  wire [11:0] reg_write_address;
  wire [31:0] reg_write_data;
  wire [3:0]  reg_write_strobe;
  wire [1:0]  reg_write_response;
  wire        reg_read;
  wire [11:0] reg_read_address;
  wire [31:0] reg_read_data;
  wire [1:0]  reg_read_response;

  axil_slave u_axil_slave (
    .clk                (axil_clk),
    .rst_n              (axil_core_rst_n),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .reg_write          (reg_write),
    .reg_write_address  (reg_write_address),
    .reg_write_data     (reg_write_data),
    .reg_write_strobe   (reg_write_strobe),
    .reg_write_response (reg_write_response),
    .reg_read           (reg_read),
    .reg_read_address   (reg_read_address),
    .reg_read_data      (reg_read_data),
    .reg_read_response  (reg_read_response)
  );

  wire        ctrl_enable;
  wire        ctrl_curve_update;
  wire        curves_invalid;
  wire [11:0] frame_height_setting;
  wire [5:0]  status_clear;
  wire [5:0]  status_core;
  wire        frame_busy;
  wire        curve_write;
  wire [5:0]  curve_index;
  wire [19:0] curve_data;
  wire [5:0]  curve_read_index;
  wire [19:0] curve_read_data;
  wire [1279:0] curves;

  ctrl_regs u_ctrl_regs (
    .clk                  (axil_clk),
    .rst_n                (axil_core_rst_n),
    .reg_write            (reg_write),
    .reg_write_address    (reg_write_address),
    .reg_write_data       (reg_write_data),
    .reg_write_strobe     (reg_write_strobe),
    .reg_write_response   (reg_write_response),
    .reg_read             (reg_read),
    .reg_read_address     (reg_read_address),
    .reg_read_data        (reg_read_data),
    .reg_read_response    (reg_read_response),
    .ctrl_enable          (ctrl_enable),
    .ctrl_curve_update    (ctrl_curve_update),
    .curves_invalid       (curves_invalid),
    .frame_height_setting (frame_height_setting),
    .status_clear         (status_clear),
    .status_core          (status_core),
    .frame_busy           (frame_busy),
    .curve_write          (curve_write),
    .curve_index          (curve_index),
    .curve_data           (curve_data),
    .curve_read_index     (curve_read_index),
    .curve_read_data      (curve_read_data)
  );

  curve_table u_curve_table (
    .clk              (axil_clk),
    .scan_en          (scan_en),
    .curve_write      (curve_write),
    .curve_index      (curve_index),
    .curve_data       (curve_data),
    .curve_read_index (curve_read_index),
    .curve_read_data  (curve_read_data),
    .curves           (curves)
  );

  // Control the frame and take the pixels
  wire        frame_start;
  wire        frame_first;
  wire [9:0]  cycle;
  wire [12:0] slot;
  wire [11:0] height;
  wire        input_row;
  wire        bypass;
  wire [11:0] pixel;
  wire        missing_pixel;
  wire        tlast_error;
  wire        tuser_error;
  wire        extra_pixel;

  frame_ctrl u_frame_ctrl (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .s_axis_tvalid        (s_axis_tvalid),
    .s_axis_tuser         (s_axis_tuser),
    .ctrl_enable          (ctrl_enable),
    .ctrl_curve_update    (ctrl_curve_update),
    .curves_invalid       (curves_invalid),
    .frame_height_setting (frame_height_setting),
    .status_clear         (status_clear),
    .missing_pixel        (missing_pixel),
    .tlast_error          (tlast_error),
    .tuser_error          (tuser_error),
    .extra_pixel          (extra_pixel),
    .frame_start          (frame_start),
    .frame_first          (frame_first),
    .frame_busy           (frame_busy),
    .cycle                (cycle),
    .slot                 (slot),
    .height               (height),
    .input_row            (input_row),
    .bypass               (bypass),
    .status_core          (status_core)
  );

  axis_rx u_axis_rx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .frame_first   (frame_first),
    .frame_busy    (frame_busy),
    .cycle         (cycle),
    .input_row     (input_row),
    .pixel         (pixel),
    .missing_pixel (missing_pixel),
    .tlast_error   (tlast_error),
    .tuser_error   (tuser_error),
    .extra_pixel   (extra_pixel)
  );

  // Schedule the slots
  wire        delay_write;
  wire [10:0] delay_write_base;
  wire        delay_fifth;
  wire [10:0] delay_fifth_base;
  wire        delay_g1;
  wire [43:0] delay_g1_base;
  wire        delay_window;
  wire [10:0] delay_window_base;
  wire        g1_tap0_live;
  wire [3:0]  g1_write_field;
  wire        level1_base_read;
  wire        g2_build;
  wire [19:0] g2_tap_field;
  wire        g2_tap0_live;
  wire        g2_tap4_live;
  wire        o1_write;
  wire [19:0] l1_tap_field;
  wire [5:0]  o2_read_slot;
  wire        o2_pair;
  wire        o2_write;
  wire [1:0]  o2_write_slot;
  wire [2:0]  g2_write_slot;
  wire        g3_build;
  wire [14:0] g3_tap_slot;
  wire        g3_tap0_live;
  wire        g3_tap4_live;
  wire [1:0]  g3_write_slot;
  wire        l2_window;
  wire [14:0] l2_tap_slot;
  wire [5:0]  o3_read_slot;
  wire        o3_minus_live;
  wire        o3_plus_live;
  wire        o3_pair;
  wire        l0_window;
  wire        l0_jobs;
  wire        out_first;
  wire        o1_pair;
  wire        o1_minus_live;
  wire        o1_plus_low;

  level_scheduler u_level_scheduler (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .frame_first    (frame_first),
    .frame_busy     (frame_busy),
    .cycle          (cycle),
    .slot           (slot),
    .height         (height),
    .delay_write       (delay_write),
    .delay_write_base  (delay_write_base),
    .delay_fifth       (delay_fifth),
    .delay_fifth_base  (delay_fifth_base),
    .delay_g1          (delay_g1),
    .delay_g1_base     (delay_g1_base),
    .delay_window      (delay_window),
    .delay_window_base (delay_window_base),
    .g1_tap0_live   (g1_tap0_live),
    .g1_write_field       (g1_write_field),
    .level1_base_read (level1_base_read),
    .g2_build       (g2_build),
    .g2_tap_field   (g2_tap_field),
    .g2_tap0_live   (g2_tap0_live),
    .g2_tap4_live   (g2_tap4_live),
    .o1_write       (o1_write),
    .l1_tap_field   (l1_tap_field),
    .o2_read_slot        (o2_read_slot),
    .o2_pair        (o2_pair),
    .o2_write       (o2_write),
    .o2_write_slot        (o2_write_slot),
    .g2_write_slot        (g2_write_slot),
    .g3_build       (g3_build),
    .g3_tap_slot    (g3_tap_slot),
    .g3_tap0_live   (g3_tap0_live),
    .g3_tap4_live   (g3_tap4_live),
    .g3_write_slot        (g3_write_slot),
    .l2_window      (l2_window),
    .l2_tap_slot    (l2_tap_slot),
    .o3_read_slot        (o3_read_slot),
    .o3_minus_live  (o3_minus_live),
    .o3_plus_live   (o3_plus_live),
    .o3_pair        (o3_pair),
    .l0_window      (l0_window),
    .l0_jobs        (l0_jobs),
    .out_first      (out_first),
    .o1_pair        (o1_pair),
    .o1_minus_live  (o1_minus_live),
    .o1_plus_low    (o1_plus_low)
  );

  // Delay the input and build the pyramid
  wire [59:0] g0_taps;
  wire [11:0] window_pixel;
  wire [59:0] g2_taps;
  wire [59:0] g3_taps;
  wire [11:0] g1_value;
  wire [11:0] g2_value;
  wire [11:0] g3_value;

  delay_line u_delay_line (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_busy   (frame_busy),
    .cycle        (cycle),
    .pixel        (pixel),
    .write_row    (delay_write),
    .write_base   (delay_write_base),
    .fifth_read   (delay_fifth),
    .fifth_base   (delay_fifth_base),
    .g1_read      (delay_g1),
    .g1_base      (delay_g1_base),
    .window_read  (delay_window),
    .window_base  (delay_window_base),
    .g1_taps      (g0_taps),
    .window_pixel (window_pixel)
  );

  pyramid_builder u_pyramid_builder (
    .clk          (clk),
    .frame_busy   (frame_busy),
    .cycle        (cycle),
    .g0_taps      (g0_taps),
    .g1_tap0_live (g1_tap0_live),
    .g2_taps      (g2_taps),
    .g3_taps      (g3_taps),
    .g1_value     (g1_value),
    .g2_value     (g2_value),
    .g3_value     (g3_value)
  );

  // Keep the level rows
  wire [59:0] l1_column;
  wire [41:0] o2_rows;
  wire [29:0] o1_rows;
  wire [59:0] l2_column;
  wire [35:0] o3_rows;
  wire [13:0] o2_value;
  wire [14:0] o1_value;

  level1_memory u_level1_memory (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_busy   (frame_busy),
    .cycle        (cycle),
    .base_read    (level1_base_read),
    .g1_write     (delay_g1),
    .g1_write_field     (g1_write_field),
    .g2_build     (g2_build),
    .g2_tap_field (g2_tap_field),
    .g2_tap0_live (g2_tap0_live),
    .g2_tap4_live (g2_tap4_live),
    .o1_write     (o1_write),
    .l1_window    (o1_write),
    .l1_tap_field (l1_tap_field),
    .o2_read_slot      (o2_read_slot),
    .o2_write     (o2_write),
    .o2_write_slot      (o2_write_slot),
    .g1_value     (g1_value),
    .o1_value     (o1_value),
    .o2_value     (o2_value),
    .g2_taps      (g2_taps),
    .l1_column    (l1_column),
    .o2_rows      (o2_rows),
    .o1_rows      (o1_rows)
  );

  level2_memory u_level2_memory (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_busy    (frame_busy),
    .cycle         (cycle),
    .g2_write      (g2_build),
    .g2_write_slot       (g2_write_slot),
    .g3_build      (g3_build),
    .g3_tap_slot   (g3_tap_slot),
    .g3_tap0_live  (g3_tap0_live),
    .g3_tap4_live  (g3_tap4_live),
    .g3_write_slot       (g3_write_slot),
    .l2_window     (l2_window),
    .l2_tap_slot   (l2_tap_slot),
    .o3_read_slot       (o3_read_slot),
    .o3_minus_live (o3_minus_live),
    .o3_plus_live  (o3_plus_live),
    .g2_value      (g2_value),
    .g3_value      (g3_value),
    .g3_taps       (g3_taps),
    .l2_column     (l2_column),
    .o3_rows       (o3_rows)
  );

  // Form the windows and the coefficients
  wire          job_valid;
  wire [15:0]   job_tag;
  wire [299:0]  job_window;
  wire          coef_valid;
  wire [15:0]   coef_tag;
  wire signed [12:0] coef;

  window_gen u_window_gen (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .frame_busy   (frame_busy),
    .cycle        (cycle),
    .l0_window    (l0_window),
    .l0_jobs      (l0_jobs),
    .l1_jobs      (o1_write),
    .l2_jobs      (l2_window),
    .window_pixel (window_pixel),
    .l1_column    (l1_column),
    .l2_column    (l2_column),
    .job_valid    (job_valid),
    .job_tag      (job_tag),
    .job_window   (job_window)
  );

  // Copy the curve broadcast per window row
  // One copy for all 25 lanes left the R1 segment select of the far row 27 ps
  // short at placement, behind three levels of fan-out buffers.
  remap_engine #(
    .LANES            (LANES),
    .TAG_WIDTH        (16),
    .BROADCAST_COPIES (5)
  ) u_remap_engine (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .job_valid  (job_valid),
    .job_tag    (job_tag),
    .job_window (job_window),
    .curves     (curves),
    .coef_valid (coef_valid),
    .coef_tag   (coef_tag),
    .coef       (coef)
  );

  wire signed [12:0] l0_coef;
  wire [11:0]        l0_center;
  wire signed [12:0] l1_coef;
  wire signed [12:0] l2_coef;

  coef_store u_coef_store (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .frame_busy (frame_busy),
    .cycle      (cycle),
    .coef_valid (coef_valid),
    .coef_tag   (coef_tag),
    .coef       (coef),
    .l0_coef    (l0_coef),
    .l0_center  (l0_center),
    .l1_coef    (l1_coef),
    .l2_coef    (l2_coef)
  );

  // Collapse and send the pixels
  wire [15:0] o0_value;
  wire [11:0] center;

  collapse u_collapse (
    .clk           (clk),
    .frame_busy    (frame_busy),
    .cycle         (cycle),
    .o3_rows       (o3_rows),
    .g3_value      (g3_value),
    .o3_pair       (o3_pair),
    .o3_minus_live (o3_minus_live),
    .o3_plus_live  (o3_plus_live),
    .l2_coef       (l2_coef),
    .o2_rows       (o2_rows),
    .o2_pair       (o2_pair),
    .l1_coef       (l1_coef),
    .o1_rows       (o1_rows),
    .o1_pair       (o1_pair),
    .o1_minus_live (o1_minus_live),
    .o1_plus_low   (o1_plus_low),
    .l0_coef       (l0_coef),
    .l0_center     (l0_center),
    .o2_value      (o2_value),
    .o1_value      (o1_value),
    .o0_value      (o0_value),
    .center        (center)
  );

  axis_tx u_axis_tx (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .frame_busy    (frame_busy),
    .cycle         (cycle),
    .l0_jobs       (l0_jobs),
    .out_first     (out_first),
    .bypass        (bypass),
    .o0_value      (o0_value),
    .center        (center),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast)
  );

endmodule
