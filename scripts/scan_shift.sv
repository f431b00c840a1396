`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP trough_msk
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam int CORE_PHASE = 5;
  localparam int PIX_PHASE = 15;
  localparam int CTL_PHASE = 25;
  localparam int DRIVE_PHASE = 35;

  logic clk_core;
  logic clk_pix;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_ctl_n;
  logic scan_en;
  logic scan_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [39:0] key_data;
  logic key_valid;
  logic reg_ack;
  logic [31:0] reg_rdata;

  `SCAN_TOP dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_pix        (clk_pix),
    .rst_pix_n      (rst_pix_n),
    .clk_ctl        (clk_ctl),
    .rst_ctl_n      (rst_ctl_n),
    .vid_frame      (1'b0),
    .vid_line_start (1'b0),
    .vid_line       (11'd0),
    .key_data       (key_data),
    .key_valid      (key_valid),
    .reg_req        (1'b0),
    .reg_write      (1'b0),
    .reg_addr       (12'd0),
    .reg_wdata      (32'd0),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // every clock at 40 ns, rising edges spread over the period
  initial begin
    clk_core = 1'b0;
    #(CORE_PHASE);
    forever begin
      clk_core = 1'b1;
      #20;
      clk_core = 1'b0;
      #20;
    end
  end

  initial begin
    clk_pix = 1'b0;
    #(PIX_PHASE);
    forever begin
      clk_pix = 1'b1;
      #20;
      clk_pix = 1'b0;
      #20;
    end
  end

  initial begin
    clk_ctl = 1'b0;
    #(CTL_PHASE);
    forever begin
      clk_ctl = 1'b1;
      #20;
      clk_ctl = 1'b0;
      #20;
    end
  end

  // the phase at which each scan_out moves names its clock
  int toggles [CHAINS][3];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_watch
    always @(scan_out[chain]) begin
      int phase;
      phase = int'($time) % 40;
      if (phase == CORE_PHASE) toggles[chain][0]++;
      else if (phase == PIX_PHASE) toggles[chain][1]++;
      else if (phase == CTL_PHASE) toggles[chain][2]++;
    end
  end

  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];
  int expected [CHAINS];
  string clock_names [3];

  function automatic int delay_of(input int chain, input int cycles);
    for (int delay = 1; delay < cycles - 64; delay++) begin
      int bad;
      bad = 0;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== sent[chain][cycle - delay]) begin
          bad++;
          break;
        end
      end
      if (bad == 0) return delay;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    int seed;
    int failures;
    logic [31:0] state [CHAINS];

    clock_names = '{"clk_core", "clk_pix", "clk_ctl"};
    failures = 0;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("FAIL no +length%0d given", chain);
        $finish;
      end
      cycles = (expected[chain] > cycles) ? expected[chain] : cycles;
      for (int phase = 0; phase < 3; phase++) toggles[chain][phase] = 0;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    cycles = cycles + 256;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops do not fit the testbench", cycles - 256);
      $finish;
    end

    // shift mode, resets pulsed and released
    scan_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    #(4 * 40 + DRIVE_PHASE);
    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_ctl_n = 1'b1;
    #40;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h7f4a7c15);
      if (state[chain] == 0) state[chain] = 1;
    end

    // one bit a cycle into every chain, scan_out sampled just before the next bit
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #40;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int clock;
      int delay;
      clock = -1;
      for (int phase = 0; phase < 3; phase++) begin
        if (toggles[chain][phase] > 0) clock = (clock == -1) ? phase : -2;
      end
      delay = delay_of(chain, cycles);
      if (clock < 0) begin
        $display("FAIL chain %0d: scan_out moved on %0d/%0d/%0d core/pix/ctl edges", chain,
                 toggles[chain][0], toggles[chain][1], toggles[chain][2]);
        failures++;
      end else if (delay != expected[chain]) begin
        $display("FAIL chain %0d on %s: %0d flops, the pattern %s", chain, clock_names[clock], expected[chain],
                 delay < 0 ? "never emerged" : $sformatf("emerged after %0d cycles", delay));
        failures++;
      end else begin
        $display("chain %0d %s length %0d", chain, clock_names[clock], delay);
      end
    end
    if (failures == 0) begin
      $display("SHIFT PASS");
    end else begin
      $display("SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
