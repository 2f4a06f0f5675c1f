// AXI4-Lite control path testbench
`timescale 1ns/1ps

module axil_tb;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  localparam [11:0] CTRL   = 12'h000;
  localparam [11:0] HEIGHT = 12'h004;
  localparam [11:0] STATUS = 12'h008;
  localparam [11:0] CURVE  = 12'h100;

  reg        clk = 1'b0;
  reg        axil_rst_n = 1'b0;
  reg [11:0] awaddr = 12'd0;
  reg        awvalid = 1'b0;
  reg [31:0] wdata = 32'd0;
  reg [3:0]  wstrb = 4'd0;
  reg        wvalid = 1'b0;
  reg        bready = 1'b0;
  reg [11:0] araddr = 12'd0;
  reg        arvalid = 1'b0;
  reg        rready = 1'b0;
  reg [5:0]  status_core = 6'd0;
  reg        frame_busy = 1'b0;

  wire        awready;
  wire        wready;
  wire [1:0]  bresp;
  wire        bvalid;
  wire        arready;
  wire [31:0] rdata;
  wire [1:0]  rresp;
  wire        rvalid;

  wire          rst_n;
  wire          reg_write;
  wire [11:0]   reg_write_address;
  wire [31:0]   reg_write_data;
  wire [3:0]    reg_write_strobe;
  wire [1:0]    reg_write_response;
  wire          reg_read;
  wire [11:0]   reg_read_address;
  wire [31:0]   reg_read_data;
  wire [1:0]    reg_read_response;
  wire          ctrl_enable;
  wire          ctrl_curve_update;
  wire          curves_invalid;
  wire [11:0]   frame_height_setting;
  wire [5:0]    status_clear;
  wire          curve_write;
  wire [5:0]    curve_index;
  wire [19:0]   curve_data;
  wire [5:0]    curve_read_index;
  wire [19:0]   curve_read_data;
  wire [1279:0] curves;

  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (axil_rst_n),
    .reset_n_out (rst_n)
  );

  axil_slave u_slave (
    .clk                (clk),
    .rst_n              (rst_n),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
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

  ctrl_regs u_regs (
    .clk                  (clk),
    .rst_n                (rst_n),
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

  curve_table u_table (
    .clk              (clk),
    .scan_en          (1'b0),
    .curve_write      (curve_write),
    .curve_index      (curve_index),
    .curve_data       (curve_data),
    .curve_read_index (curve_read_index),
    .curve_read_data  (curve_read_data),
    .curves           (curves)
  );

  // Clock
  real period_ns = 1.882;
  real last_edge_time = 0.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("axil_tb: clock period %0.3f ns", period_ns);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Failure count
  integer edge_number = 0;
  integer failures = 0;
  integer checks = 0;

  task automatic fail(input [8*120-1:0] text);
    checks = checks + 1;
    failures = failures + 1;
    if (failures <= 20)
      $error("edge %0d: %0s", edge_number, text);
  endtask

  task automatic expect_equal(input [8*60-1:0] what, input [63:0] seen, input [63:0] wanted);
    checks = checks + 1;
    if (seen !== wanted) begin
      failures = failures + 1;
      if (failures <= 20)
        $error("edge %0d: %0s is %h, expected %h", edge_number, what, seen, wanted);
    end
  endtask

  // Register model
  reg        model_enable;
  reg        model_update;
  reg [11:0] model_height;
  reg        model_refused;
  reg        model_invalid;
  reg [19:0] model_curve [0:63];
  reg        model_curve_known [0:63];

  function automatic [1:0] expected_response(input [11:0] address, input reg busy);
    if (address[11:2] <= 10'd2)
      expected_response = OKAY;
    else if (address[11:8] == 4'h1)
      expected_response = busy ? SLVERR : OKAY;
    else
      expected_response = DECERR;
  endfunction

  function automatic [31:0] expected_read(input [11:0] address);
    reg [19:0] word;
    word = model_curve[address[7:2]];
    case (address[11:2])
      10'd0:   expected_read = {30'd0, model_update, model_enable};
      10'd1:   expected_read = {20'd0, model_height};
      10'd2:   expected_read = {22'd0, model_invalid, frame_busy, 1'b0, model_refused, status_core};
      default: expected_read = address[11:8] == 4'h1 ? {8'd0, word[19:12], 4'd0, word[11:0]} : 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    model_enable  = 1'b0;
    model_update  = 1'b1;
    model_height  = 12'h010;
    model_refused = 1'b0;
    model_invalid = 1'b0;
  endtask

  task automatic model_write(input [11:0] address, input [31:0] data, input [3:0] strobe, input reg busy);
    if (address[11:2] == 10'd0 && strobe[0]) begin
      model_enable = data[0];
      model_update = data[1];
      if (data[1] && !busy)
        model_invalid = 1'b0;
    end
    if (address[11:2] == 10'd1) begin
      if (strobe[0])
        model_height[7:0] = data[7:0];
      if (strobe[1])
        model_height[11:8] = data[11:8];
    end
    if (address[11:2] == 10'd2 && strobe[0] && data[6])
      model_refused = 1'b0;
    if (address[11:8] == 4'h1) begin
      if (busy) begin
        model_refused = 1'b1;
        model_invalid = 1'b1;
      end else begin
        model_curve[address[7:2]] = {data[23:16], data[11:0]};
        model_curve_known[address[7:2]] = 1'b1;
      end
    end
  endtask

  // Monitor, on the values that the edge samples
  reg     busy_at_edge [0:63];
  integer aw_edge = -1;
  integer w_edge = -1;
  integer ar_edge = -1;
  integer b_edge = -1;
  integer r_edge = -1;
  integer bvalid_edge = -1;
  integer rvalid_edge = -1;
  integer aw_count = 0;
  integer w_count = 0;
  integer ar_count = 0;
  integer b_count = 0;
  integer r_count = 0;
  integer reset_fall_edge = -1;
  integer reset_rise_edge = -1;
  reg     reset_seen = 1'b1;
  reg     bvalid_before = 1'b0;
  reg     rvalid_before = 1'b0;
  reg [1:0]  bresp_held;
  reg [33:0] read_held;
  integer clear_edge = -1;
  reg [5:0]  clear_value = 6'd0;

  always @(posedge clk) begin : monitor
    integer index;
    reg [19:0] word;

    edge_number = edge_number + 1;
    last_edge_time = $realtime;
    busy_at_edge[edge_number % 64] = frame_busy;

    // Track the raw reset
    if (!axil_rst_n && reset_seen) begin
      reset_fall_edge = edge_number;
      reset_seen = 1'b0;
    end else if (axil_rst_n && !reset_seen) begin
      reset_rise_edge = edge_number;
      reset_seen = 1'b1;
    end

    // Hold every READY and VALID low while in reset
    if (reset_fall_edge >= 0 && edge_number >= reset_fall_edge + 2
        && (!reset_seen || edge_number <= reset_rise_edge + 1)) begin
      if ({awready, wready, arready, bvalid, rvalid} !== 5'b0)
        fail("READY or VALID high in reset");
    end

    // Take traffic in the first cycle after reset
    if (reset_seen && reset_rise_edge >= 0 && edge_number == reset_rise_edge + 2) begin
      expect_equal("readies at the first edge after reset", {awready, wready, arready, bvalid, rvalid}, 5'b11100);
    end

    // Log handshakes
    if (awvalid && awready) begin
      aw_edge = edge_number;
      aw_count = aw_count + 1;
    end
    if (wvalid && wready) begin
      w_edge = edge_number;
      w_count = w_count + 1;
    end
    if (arvalid && arready) begin
      ar_edge = edge_number;
      ar_count = ar_count + 1;
    end
    if (bvalid && bready) begin
      b_edge = edge_number;
      b_count = b_count + 1;
    end
    if (rvalid && rready) begin
      r_edge = edge_number;
      r_count = r_count + 1;
    end

    // Keep VALID and its payload until the handshake
    if (bvalid && !bvalid_before)
      bvalid_edge = edge_number;
    if (bvalid && bvalid_before && bresp !== bresp_held)
      fail("BRESP changed while BVALID waited");
    if (bvalid_before && !bvalid && edge_number != reset_fall_edge + 2 && b_edge != edge_number - 1)
      fail("BVALID fell before BREADY");
    if (rvalid && !rvalid_before)
      rvalid_edge = edge_number;
    if (rvalid && rvalid_before && {rresp, rdata} !== read_held)
      fail("RDATA changed while RVALID waited");
    if (rvalid_before && !rvalid && edge_number != reset_fall_edge + 2 && r_edge != edge_number - 1)
      fail("RVALID fell before RREADY");
    bvalid_before = bvalid;
    rvalid_before = rvalid;
    bresp_held = bresp;
    read_held = {rresp, rdata};

    // Pulse status_clear for exactly one cycle
    if (edge_number > 3)
      expect_equal("status_clear", status_clear, edge_number == clear_edge ? clear_value : 6'd0);

    // Compare the table and the core-side settings with the model
    if (edge_number > 3 && reset_seen && edge_number >= reset_rise_edge + 2) begin
      expect_equal("ctrl_enable", ctrl_enable, model_enable);
      expect_equal("ctrl_curve_update", ctrl_curve_update, model_update);
      expect_equal("curves_invalid", curves_invalid, model_invalid);
      expect_equal("frame_height_setting", frame_height_setting, model_height);
      for (index = 0; index < 64; index = index + 1) begin
        word = curves[20*index +: 20];
        if (model_curve_known[index] && word !== model_curve[index])
          fail("curve table differs from the model");
      end
    end
  end

  // Outputs only move at a clock edge
  always @(awready or wready or arready or bvalid or bresp or rvalid or rdata or rresp) begin
    if ($realtime != last_edge_time && $realtime > 0)
      fail("an output moved between clock edges");
  end

  // Bus drivers, acting a quarter period after the edge
  task automatic next_cycle();
    @(posedge clk);
    #(period_ns / 4.0);
  endtask

  task automatic cycles(input integer count);
    repeat (count) next_cycle();
  endtask

  task automatic send_address(input [11:0] address, input integer delay);
    integer seen;
    cycles(delay);
    awaddr = address;
    awvalid = 1'b1;
    seen = aw_count;
    next_cycle();
    while (aw_count == seen)
      next_cycle();
    awvalid = 1'b0;
    awaddr = $random;
  endtask

  task automatic send_data(input [31:0] data, input [3:0] strobe, input integer delay);
    integer seen;
    cycles(delay);
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    seen = w_count;
    next_cycle();
    while (w_count == seen)
      next_cycle();
    wvalid = 1'b0;
    wdata = $random;
    wstrb = $random;
  endtask

  task automatic send_read_address(input [11:0] address, input integer delay);
    integer seen;
    cycles(delay);
    araddr = address;
    arvalid = 1'b1;
    seen = ar_count;
    next_cycle();
    while (ar_count == seen)
      next_cycle();
    arvalid = 1'b0;
    araddr = $random;
  endtask

  // Accept a response after holding READY low for a while
  task automatic take_response(input integer hold, input reg read);
    integer seen;
    integer held;
    seen = read ? r_count : b_count;
    held = 0;
    while ((read ? rvalid : bvalid) !== 1'b1 || held < hold) begin
      if ((read ? rvalid : bvalid) === 1'b1)
        held = held + 1;
      next_cycle();
    end
    if (read)
      rready = 1'b1;
    else
      bready = 1'b1;
    next_cycle();
    while ((read ? r_count : b_count) == seen)
      next_cycle();
    if (read)
      rready = 1'b0;
    else
      bready = 1'b0;
  endtask

  // One write with its own delays, checked against the model
  task automatic write_register(input [11:0] address, input [31:0] data, input [3:0] strobe,
                                input integer address_delay, input integer data_delay, input integer hold);
    integer judge_edge;
    reg [1:0] wanted;
    reg busy;
    fork
      send_address(address, address_delay);
      send_data(data, strobe, data_delay);
    join
    judge_edge = aw_edge > w_edge ? aw_edge : w_edge;
    busy = busy_at_edge[judge_edge % 64];
    wanted = expected_response(address, busy);
    model_write(address, data, strobe, busy);
    if (address[11:2] == 10'd2 && strobe[0]) begin
      clear_edge = judge_edge + 1;
      clear_value = data[5:0];
    end
    take_response(hold, 1'b0);
    expect_equal("BVALID rise", bvalid_edge, judge_edge + 1);
    expect_equal("BRESP", bresp_held, wanted);
  endtask

  task automatic read_register(input [11:0] address, input integer delay, input integer hold);
    send_read_address(address, delay);
    expect_equal("readies with a read open", {awready, wready, arready}, 3'b000);
    take_response(hold, 1'b1);
    expect_equal("RVALID rise", rvalid_edge, ar_edge + 2);
    expect_equal({"read of ", address_name(address)}, read_held, {expected_response_read(address), expected_read(address)});
  endtask

  function automatic [1:0] expected_response_read(input [11:0] address);
    expected_response_read = (address[11:2] <= 10'd2 || address[11:8] == 4'h1) ? OKAY : DECERR;
  endfunction

  function automatic [8*8-1:0] address_name(input [11:0] address);
    case (address[11:2])
      10'd0:   address_name = "CTRL";
      10'd1:   address_name = "HEIGHT";
      10'd2:   address_name = "STATUS";
      default: address_name = address[11:8] == 4'h1 ? "CURVE" : "unmapped";
    endcase
  endfunction

  task automatic check_idle_readies();
    expect_equal("idle readies", {awready, wready, arready}, 3'b111);
  endtask

  // Reset of the slave's domain, held for some edges
  task automatic pulse_reset(input integer length);
    axil_rst_n = 1'b0;
    cycles(length);
    axil_rst_n = 1'b1;
    cycles(2);
    model_reset();
  endtask

  // Tests
  integer index;
  integer address_delay;
  integer data_delay;
  integer seed = 11;
  reg [11:0] address;
  reg [31:0] data;
  reg [31:0] random_word;

  task automatic test_reset_values();
    $display("axil_tb: reset values");
    read_register(CTRL, 0, 0);
    read_register(HEIGHT, 0, 0);
    read_register(STATUS, 0, 0);
  endtask

  task automatic test_every_register();
    $display("axil_tb: every register");
    write_register(CTRL, 32'hffff_fffd, 4'hf, 0, 0, 0);
    read_register(CTRL, 0, 0);
    write_register(CTRL, 32'h0000_0002, 4'hf, 0, 0, 0);
    read_register(CTRL, 0, 0);
    write_register(HEIGHT, 32'hffff_f123, 4'hf, 0, 0, 0);
    read_register(HEIGHT, 0, 0);
    write_register(HEIGHT, 32'h0000_0020, 4'hf, 0, 0, 0);
    read_register(HEIGHT, 0, 0);
    for (index = 0; index < 64; index = index + 1) begin
      random_word = $random(seed);
      write_register(CURVE + 4 * index, random_word, 4'h0 + index[3:0], 0, 0, 0);
    end
    for (index = 0; index < 64; index = index + 1)
      read_register(CURVE + 4 * index, 0, 0);
    check_idle_readies();
  endtask

  task automatic test_status();
    $display("axil_tb: STATUS and W1C");
    status_core = 6'h2a;
    frame_busy = 1'b1;
    read_register(STATUS, 0, 0);
    write_register(STATUS, 32'hffff_ffff, 4'he, 0, 0, 0);
    write_register(STATUS, 32'h0000_0315, 4'h1, 0, 0, 0);
    read_register(STATUS, 0, 0);
    status_core = 6'h15;
    frame_busy = 1'b0;
    read_register(STATUS, 0, 0);
  endtask

  task automatic test_refused_curve_write();
    $display("axil_tb: curve write while a frame is in flight");
    frame_busy = 1'b1;
    write_register(CURVE + 12'h024, 32'h00ab_0cde, 4'hf, 0, 0, 0);
    read_register(CURVE + 12'h024, 0, 0);
    read_register(STATUS, 0, 0);
    write_register(CTRL, 32'h2, 4'hf, 0, 0, 0);
    read_register(STATUS, 0, 0);
    frame_busy = 1'b0;
    write_register(CTRL, 32'h0, 4'hf, 0, 0, 0);
    write_register(CTRL, 32'h2, 4'he, 0, 0, 0);
    read_register(STATUS, 0, 0);
    write_register(CURVE + 12'h024, 32'h00ab_0cde, 4'h0, 0, 0, 0);
    write_register(STATUS, 32'h3f, 4'h1, 0, 0, 0);
    read_register(STATUS, 0, 0);
    write_register(STATUS, 32'h40, 4'h1, 0, 0, 0);
    read_register(STATUS, 0, 0);
    write_register(CTRL, 32'h3, 4'h1, 0, 0, 0);
    read_register(STATUS, 0, 0);
    read_register(CURVE + 12'h024, 0, 0);
  endtask

  task automatic test_busy_at_judging_edge();
    $display("axil_tb: frame_busy at the judging edge");
    fork
      write_register(CURVE + 12'h0fc, 32'h0055_0aaa, 4'hf, 0, 3, 0);
      begin
        cycles(2);
        frame_busy = 1'b1;
        cycles(1);
        frame_busy = 1'b0;
      end
    join
    expect_equal("write after busy ended", bresp_held, OKAY);
    read_register(CURVE + 12'h0fc, 0, 0);
    read_register(STATUS, 0, 0);
    fork
      write_register(CURVE + 12'h0fc, 32'h0066_0bbb, 4'hf, 0, 3, 0);
      begin
        cycles(3);
        frame_busy = 1'b1;
        cycles(1);
        frame_busy = 1'b0;
      end
    join
    expect_equal("write with busy at its judging edge", bresp_held, SLVERR);
    read_register(CURVE + 12'h0fc, 0, 0);
    read_register(STATUS, 0, 0);
    write_register(STATUS, 32'h40, 4'h1, 0, 0, 0);
    write_register(CTRL, 32'h2, 4'h1, 0, 0, 0);
    read_register(STATUS, 0, 0);
  endtask

  task automatic test_unmapped();
    $display("axil_tb: unmapped addresses");
    for (index = 0; index < 6; index = index + 1) begin
      case (index)
        0: address = 12'h00c;
        1: address = 12'h0fc;
        2: address = 12'h200;
        3: address = 12'h800;
        4: address = 12'hffc;
        default: address = 12'h0ff;
      endcase
      write_register(address, 32'hffff_ffff, 4'hf, 0, 0, 0);
      read_register(address, 0, 0);
    end
    read_register(CTRL, 0, 0);
    read_register(HEIGHT, 0, 0);
    read_register(12'h103, 0, 0);
  endtask

  task automatic test_strobes();
    $display("axil_tb: WSTRB on CTRL and HEIGHT");
    write_register(CTRL, 32'h3, 4'he, 0, 0, 0);
    read_register(CTRL, 0, 0);
    write_register(CTRL, 32'h1, 4'h1, 0, 0, 0);
    read_register(CTRL, 0, 0);
    write_register(HEIGHT, 32'h0000_0a5a, 4'h1, 0, 0, 0);
    read_register(HEIGHT, 0, 0);
    write_register(HEIGHT, 32'h0000_0bcd, 4'h2, 0, 0, 0);
    read_register(HEIGHT, 0, 0);
    write_register(HEIGHT, 32'h0000_0fff, 4'hc, 0, 0, 0);
    read_register(HEIGHT, 0, 0);
  endtask

  task automatic test_channel_order();
    $display("axil_tb: address before data and data before address");
    write_register(HEIGHT, 32'h0000_0040, 4'h3, 0, 3, 0);
    read_register(HEIGHT, 0, 0);
    write_register(HEIGHT, 32'h0000_0048, 4'h3, 4, 0, 0);
    read_register(HEIGHT, 0, 0);
    fork
      write_register(CURVE + 12'h0a0, 32'h0012_0345, 4'hf, 5, 0, 0);
      begin
        cycles(2);
        expect_equal("readies with data held", {awready, wready, arready}, 3'b100);
      end
    join
    fork
      write_register(CURVE + 12'h0a4, 32'h0067_0890, 4'hf, 0, 5, 0);
      begin
        cycles(2);
        expect_equal("readies with address held", {awready, wready, arready}, 3'b010);
      end
    join
    read_register(CURVE + 12'h0a0, 0, 0);
    read_register(CURVE + 12'h0a4, 0, 0);
  endtask

  task automatic test_ready_low();
    $display("axil_tb: BREADY and RREADY held low");
    fork
      write_register(HEIGHT, 32'h0000_0050, 4'h3, 0, 0, 6);
      begin
        cycles(3);
        expect_equal("readies while BVALID waits", {awready, wready, arready}, 3'b000);
      end
    join
    fork
      read_register(HEIGHT, 0, 7);
      begin
        cycles(4);
        expect_equal("readies while RVALID waits", {awready, wready, arready}, 3'b000);
      end
    join
    check_idle_readies();
  endtask

  task automatic test_read_with_write();
    $display("axil_tb: read and write together");
    fork
      write_register(HEIGHT, 32'h0000_0058, 4'h3, 0, 0, 2);
      begin : read_after_write
        send_read_address(HEIGHT, 0);
        take_response(0, 1'b1);
        expect_equal("read address with the write", ar_edge, aw_edge);
        expect_equal("RVALID after BVALID", rvalid_edge > bvalid_edge, 1'b1);
        expect_equal("read of the value written", read_held, {OKAY, 32'h58});
      end
    join
    fork
      write_register(CURVE + 12'h0c0, 32'h00fe_0dcb, 4'hf, 0, 4, 0);
      begin : read_waits_for_data
        send_read_address(CURVE + 12'h0c0, 0);
        take_response(0, 1'b1);
        expect_equal("RVALID two edges after the write", rvalid_edge, w_edge + 2);
        expect_equal("read of the curve written", read_held, {OKAY, 32'h00fe_0dcb});
      end
    join
    fork
      write_register(CTRL, 32'h3, 4'h1, 3, 0, 1);
      begin : read_waits_for_address
        send_read_address(CTRL, 0);
        take_response(0, 1'b1);
        expect_equal("RVALID after BVALID", rvalid_edge > bvalid_edge, 1'b1);
        expect_equal("read of CTRL written", read_held, {OKAY, 32'h3});
      end
    join
    check_idle_readies();
  endtask

  task automatic test_random_traffic();
    $display("axil_tb: random traffic");
    for (index = 0; index < 600; index = index + 1) begin
      random_word = $random(seed);
      case (random_word[2:0])
        3'd0:    address = CTRL;
        3'd1:    address = HEIGHT;
        3'd2:    address = STATUS;
        3'd7:    address = $random(seed);
        default: address = CURVE | {4'd0, random_word[8:3], 2'd0};
      endcase
      frame_busy = random_word[12:9] == 4'd0;
      status_core = random_word[18:13];
      address_delay = random_word[20:19];
      data_delay = random_word[22:21];
      data = $random(seed);
      if (random_word[23])
        read_register(address, address_delay, random_word[25:24]);
      else
        write_register(address, data, data[30:27], address_delay, data_delay, random_word[25:24]);
    end
    frame_busy = 1'b0;
  endtask

  task automatic test_reset_in_transaction();
    $display("axil_tb: reset in the middle of transactions");
    fork
      send_address(HEIGHT, 0);
      begin
        cycles(1);
        pulse_reset(4);
      end
    join
    expect_equal("responses after a dropped write", bvalid_edge < reset_fall_edge, 1'b1);
    read_register(CTRL, 0, 0);
    read_register(HEIGHT, 0, 0);
    for (index = 0; index < 64; index = index + 1)
      read_register(CURVE + 4 * index, 0, 0);

    // Drop a response that waits for BREADY
    frame_busy = 1'b1;
    write_register(CURVE, 32'h1, 4'hf, 0, 0, 0);
    frame_busy = 1'b0;
    read_register(STATUS, 0, 0);
    fork
      send_address(HEIGHT, 0);
      send_data(32'h99, 4'hf, 0);
    join
    model_write(HEIGHT, 32'h99, 4'hf, 1'b0);
    cycles(2);
    pulse_reset(3);
    expect_equal("BVALID dropped by reset", bvalid, 1'b0);
    read_register(STATUS, 0, 0);
    read_register(HEIGHT, 0, 0);

    // Drop a read that waits for RREADY
    send_read_address(CTRL, 0);
    cycles(2);
    pulse_reset(2);
    expect_equal("RVALID dropped by reset", rvalid, 1'b0);

    // Hold a request through reset; it is taken at the first edge after
    axil_rst_n = 1'b0;
    cycles(2);
    awaddr = CTRL;
    awvalid = 1'b1;
    wdata = 32'h1;
    wstrb = 4'h1;
    wvalid = 1'b1;
    cycles(3);
    axil_rst_n = 1'b1;
    model_reset();
    next_cycle();
    while (aw_count == 0 || aw_edge < reset_rise_edge)
      next_cycle();
    expect_equal("first write after reset", aw_edge, reset_rise_edge + 2);
    awvalid = 1'b0;
    wvalid = 1'b0;
    model_write(CTRL, 32'h1, 4'h1, 1'b0);
    take_response(0, 1'b0);
    read_register(CTRL, 0, 0);
  endtask

  initial begin : tests
    model_reset();
    for (index = 0; index < 64; index = index + 1)
      model_curve_known[index] = 1'b0;

    // Power-up reset
    cycles(4);
    axil_rst_n = 1'b1;
    cycles(3);
    check_idle_readies();

    test_reset_values();
    test_every_register();
    test_status();
    test_refused_curve_write();
    test_busy_at_judging_edge();
    test_unmapped();
    test_strobes();
    test_channel_order();
    test_ready_low();
    test_read_with_write();
    test_random_traffic();
    test_reset_in_transaction();

    // Finish
    cycles(4);
    $display("axil_tb: %0d checks", checks);
    $display("axil: %0d passed, %0d failed", checks - failures, failures);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 100000.0);
    $display("BENCH FAIL");
    $fatal(1, "axil_tb: watchdog expired");
  end

endmodule
