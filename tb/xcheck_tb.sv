`timescale 1ns/1ps

module xcheck_tb;

  logic clk_core;
  logic clk_pix;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_ctl_n;
  logic vid_frame;
  logic vid_line_start;
  logic [10:0] vid_line;
  logic [39:0] key_data;
  logic key_valid;
  logic reg_req;
  logic reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  trough_msk dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .clk_ctl        (clk_ctl),
    .rst_ctl_n      (rst_ctl_n),
    .vid_frame      (vid_frame),
    .vid_line_start (vid_line_start),
    .vid_line       (vid_line),
    .key_data       (key_data),
    .key_valid      (key_valid),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // clocks start only after the first check under reset
  logic clocks_on;

  initial begin
    clk_core = 1'b0;
    wait (clocks_on);
    forever #3.759 clk_core = ~clk_core;
  end

  initial begin
    clk_pix = 1'b0;
    wait (clocks_on);
    #1.1;
    forever #6.734 clk_pix = ~clk_pix;
  end

  initial begin
    clk_ctl = 1'b0;
    wait (clocks_on);
    #2.3;
    forever #10.0 clk_ctl = ~clk_ctl;
  end

  // checks
  int failures;
  int reported;
  int key_samples;
  int reg_samples;
  int data_samples;
  logic checking;

  task automatic fail(input string message);
    failures++;
    if (reported < 20) begin
      $display("FAIL %0.3f us: %s", $realtime / 1000.0, message);
      reported++;
    end
  endtask

  task automatic check_key_port();
    key_samples++;
    if ($isunknown(key_valid)) fail($sformatf("key_valid is %b", key_valid));
    if (!rst_pix_n && key_valid !== 1'b0) fail($sformatf("key_valid is %b under rst_pix_n", key_valid));
    if (!rst_pix_n && key_data !== '0) fail($sformatf("key_data is %h under rst_pix_n", key_data));
    if (key_valid === 1'b1) begin
      data_samples++;
      if ($isunknown(key_data)) fail($sformatf("key_data is %h while key_valid is high", key_data));
    end
  endtask

  task automatic check_register_port();
    reg_samples++;
    if ($isunknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
    if (!rst_ctl_n && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b under rst_ctl_n", reg_ack));
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) fail($sformatf("reg_rdata is %h with reg_ack", reg_rdata));
  endtask

  always @(negedge clk_pix) begin
    if (checking) check_key_port();
  end

  always @(negedge clk_ctl) begin
    if (checking) check_register_port();
  end

  // register master
  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int cycles;
    @(negedge clk_ctl);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    cycles = 0;
    do begin
      @(negedge clk_ctl);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    if (reg_ack !== 1'b1) fail($sformatf("no reg_ack for address %h after %0d cycles", address, cycles));
    reg_req = 1'b0;
    reg_write = 1'b0;
    @(negedge clk_ctl);
  endtask

  initial begin
    #200us;
    fail("watchdog time-out");
    $display("XCHECK FAIL %0d", failures);
    $error("four-state check timed out");
    $finish;
  end

  // video, a strobe every 1,100 pixel clocks
  task automatic video_line(input logic [10:0] line, input logic frame);
    @(negedge clk_pix);
    vid_line_start = 1'b1;
    vid_frame = frame;
    vid_line = line;
    @(negedge clk_pix);
    vid_line_start = 1'b0;
    vid_frame = 1'b0;
    repeat (1098) @(negedge clk_pix);
  endtask

  initial begin
    failures = 0;
    reported = 0;
    key_samples = 0;
    reg_samples = 0;
    data_samples = 0;
    checking = 1'b0;
    clocks_on = 1'b0;

    // every input driven, resets asserted, clocks stopped
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    vid_frame = 1'b0;
    vid_line_start = 1'b0;
    vid_line = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // reset acts without a clock
    #20;
    check_key_port();
    check_register_port();
    checking = 1'b1;
    clocks_on = 1'b1;

    // reset held with clocks running, then released one domain at a time
    #300;
    rst_core_n = 1'b1;
    #47.3;
    rst_pix_n = 1'b1;
    #58.9;
    rst_ctl_n = 1'b1;
    repeat (6) @(negedge clk_ctl);

    // registers, a descriptor word above the boxes, a frame start under flatten_hold
    access(1'b0, 12'h800, '0);
    access(1'b0, 12'h801, '0);
    access(1'b0, 12'h802, '0);
    access(1'b0, 12'h803, '0);
    access(1'b0, 12'h200, '0);
    access(1'b1, 12'h1fe, 32'h2468ace0);
    access(1'b1, 12'h1ff, 32'h0000135f);
    access(1'b0, 12'h1fe, '0);
    access(1'b0, 12'h1ff, '0);
    video_line(11'd0, 1'b1);
    video_line(11'd1, 1'b0);
    video_line(11'd2, 1'b0);
    video_line(11'd3, 1'b0);
    access(1'b0, 12'h801, '0);
    access(1'b0, 12'h803, '0);
    repeat (20) @(negedge clk_ctl);

    $display("samples: key port %0d (%0d with key_valid), register port %0d", key_samples, data_samples,
             reg_samples);
    if (key_samples < 1000 || data_samples < 960 || reg_samples < 500) begin
      fail("too few samples were checked");
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d", failures);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
