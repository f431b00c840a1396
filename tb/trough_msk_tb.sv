`timescale 1ns/1ps

module trough_msk_tb;

  localparam int MEMORY_WORDS = 1 << 17;
  localparam int PAIRS = 960;

  localparam int OP_END = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_MASK = 3;
  localparam int OP_POLL = 4;
  localparam int OP_WAIT = 5;
  localparam int OP_DEADLINE = 6;
  localparam int OP_RESET = 7;
  localparam int OP_AFTER_RESET = 8;
  localparam int OP_HOLD_REQ = 9;
  localparam int OP_START_VIDEO = 10;
  localparam int OP_LINE_CYCLES = 11;
  localparam int OP_KEY_LATENCY = 12;
  localparam int OP_VIDEO_END = 13;
  localparam int OP_SWEEP = 14;
  localparam int OP_ANCHOR = 15;
  localparam int OP_STOP = 16;

  localparam int MODE_EXACT = 0;
  localparam int MODE_OR_ZERO = 1;
  localparam int MODE_SKIP = 2;
  localparam int MODE_EITHER = 3;

  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_PIX = 1;
  localparam int DOMAIN_CTL = 2;

  // register bridge runs
  localparam int OP_GIVE_UP = 18;
  localparam int OP_BRIDGE_STOP = 19;

  localparam real CTL_PERIOD_NS = 20.0;

  // clocks and resets
  logic clk_core;
  logic clk_pix;
  logic clk_ctl;
  logic rst_core_n;
  logic rst_pix_n;
  logic rst_ctl_n;
  real  core_half_ns;

  // video and keys
  logic        vid_frame;
  logic        vid_line_start;
  logic [10:0] vid_line;
  logic [39:0] key_data;
  logic        key_valid;

  // register port
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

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

  logic [63:0] memory [0:MEMORY_WORDS-1];
  string       test_name;
  int          fault_base;
  int          fault_count;
  int          program_base;
  int          video_base;
  int          video_entries;
  int          keys_base;
  int          anchor;
  int          operation_index;
  logic        started;
  logic        verbose;

  task automatic fail(input string message);
    $display("ERROR %s (test %s, operation %0d after %s, time %0t)", message, test_name, operation_index,
             anchor < 0 ? "power-up" : anchor == 'hFFFFF ? "the video" : $sformatf("video entry %0d", anchor), $time);
    $display("BENCH FAIL");
    $error("bench failed");
    $finish;
  endtask

  // clocks, a stopped one halts low
  logic core_stopped;
  logic pix_stopped;

  initial begin
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.518;
    end
    core_half_ns = period_ns / 2.0;
    clk_core = 1'b0;
    #1.3;
    forever begin
      #(core_half_ns);
      if (clk_core || !core_stopped) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    clk_pix = 1'b0;
    #2.9;
    forever begin
      #6.734;
      if (clk_pix || !pix_stopped) begin
        clk_pix = ~clk_pix;
      end
    end
  end

  initial begin
    clk_ctl = 1'b0;
    #5.1;
    forever begin
      #(CTL_PERIOD_NS / 2.0);
      clk_ctl = ~clk_ctl;
    end
  end

  // resets
  logic [2:0] reset_busy;

  task automatic set_reset(input int domain, input logic level);
    break_calm(domain);
    case (domain)
      DOMAIN_CORE: rst_core_n = level;
      DOMAIN_PIX:  rst_pix_n = level;
      DOMAIN_CTL:  rst_ctl_n = level;
      default:     fail($sformatf("no reset domain %0d", domain));
    endcase
  endtask

  task automatic pulse_reset(input int domain, input real delay_ns, input real duration_ns);
    #(delay_ns);
    set_reset(domain, 1'b0);
    #(duration_ns);
    set_reset(domain, 1'b1);
    reset_busy[domain] = 1'b0;
  endtask

  // rst_pix_n released against the next strobe
  localparam int  OP_STROBE_RESET = 24;
  localparam real RELEASE_LAG_NS = 1.0;
  localparam real EDGE_CLEARANCE_NS = 0.5;

  int  strobe_edge;
  int  release_edges;
  real pix_released_at;
  real pix_edge_at;

  // the release follows a falling clk_pix edge, so that the next strobe is registered on the
  // given rising edge after it
  task automatic release_before_strobe(input int edges);
    int entry;
    int release_pixel;
    entry = video_index;
    release_pixel = int'(memory[video_base + 2 * entry][23:12]) - edges + 1;
    set_reset(DOMAIN_PIX, 1'b0);
    wait (video_index != entry || video_pixel >= release_pixel);
    #(RELEASE_LAG_NS);
    strobe_edge = edges;
    set_reset(DOMAIN_PIX, 1'b1);
    reset_busy[DOMAIN_PIX] = 1'b0;
  endtask

  always @(posedge rst_pix_n) begin
    pix_released_at = $realtime;
    release_edges = 0;
  end

  // the edges are counted from the pin itself, so a release that drifts fails the run
  always @(posedge clk_pix) begin
    if (strobe_edge > 0 && rst_pix_n === 1'b1) begin
      release_edges++;
      if (release_edges == 1 && ($realtime - pix_released_at < EDGE_CLEARANCE_NS
                                 || pix_released_at - pix_edge_at < EDGE_CLEARANCE_NS)) begin
        fail($sformatf("rst_pix_n released %0.3f ns after and %0.3f ns before a clk_pix edge",
                       pix_released_at - pix_edge_at, $realtime - pix_released_at));
      end
      if (vid_line_start === 1'b1) begin
        if (release_edges != strobe_edge) begin
          fail($sformatf("strobe registered on clk_pix edge %0d after the release of rst_pix_n, expected edge %0d",
                         release_edges, strobe_edge));
        end
        strobe_edge = 0;
      end
    end
    pix_edge_at = $realtime;
  end

  // clock stops
  task automatic set_stopped(input int domain, input logic stopped);
    break_calm(domain);
    case (domain)
      DOMAIN_CORE: core_stopped = stopped;
      DOMAIN_PIX:  pix_stopped = stopped;
      default:     fail($sformatf("clock of domain %0d cannot be stopped", domain));
    endcase
  endtask

  task automatic stop_clock(input int domain, input real delay_ns, input real duration_ns);
    #(delay_ns);
    set_stopped(domain, 1'b1);
    #(duration_ns);
    set_stopped(domain, 1'b0);
  endtask

  // register master
  logic        outstanding;
  logic        drive_now;
  logic        give_up_next;
  int          hold_extra;
  logic [31:0] read_mask;

  // access latency, in clk_ctl edges from the one that samples reg_req to
  // the one that asserts reg_ack
  localparam int  LOCAL_LATENCY = 1;
  localparam real SETTLE_NS = 16 * CTL_PERIOD_NS;
  localparam real HOLD_REACH_NS = 1000.0;

  // lanes going idle, then the longest run
  localparam int  RUN_CYCLES = 656 + 39400;

  // clk_core stop aimed at the register bridge
  real ctl_reset_fell;
  real ctl_reset_rose;

  always @(negedge rst_ctl_n) begin
    ctl_reset_fell = $realtime;
  end

  always @(posedge rst_ctl_n) begin
    ctl_reset_rose = $realtime;
  end

  // the clock stops after the given clk_core edge, counted from the clk_ctl edge that raises
  // the next access's bridge request, the second that samples its reg_req high. the run fails
  // unless an rst_ctl_n pulse and the launch of the access after it lie inside the stop.
  task automatic stop_at_bridge(input int core_edges, input real duration_ns);
    real stopped_at;
    wait (reg_req === 1'b1);
    repeat (2) @(posedge clk_ctl);
    repeat (core_edges) @(posedge clk_core);
    set_stopped(DOMAIN_CORE, 1'b1);
    stopped_at = $realtime;
    #(duration_ns);
    if (!(ctl_reset_fell > stopped_at && ctl_reset_rose > ctl_reset_fell
          && $realtime - ctl_reset_rose >= SETTLE_NS && reg_req === 1'b1)) begin
      fail("the clk_core stop of a bridge run does not span an rst_ctl_n pulse and the next access");
    end
    set_stopped(DOMAIN_CORE, 1'b0);
  endtask

  int   ctl_edges;
  int   idle_limit;
  int   run_limit;
  int   local_worst;
  int   idle_worst;
  int   run_worst;
  int   accesses_timed;
  int   accesses_untimed;
  real  calm_since [3];
  logic [2:0] calm_broken;
  logic hold_written;
  real  hold_since;
  real  run_until;

  always @(posedge clk_ctl) begin
    ctl_edges++;
  end

  // covers an access sampled two edges after a descriptor reg_ack, while the
  // core side's ack may still be falling. each term allows for the request and
  // the acknowledge crossing, 1.0 ns each, and two clock skews of 0.25 ns.
  localparam real CROSSING_ALLOWANCE_NS = 2.5;
  localparam real SHORTEST_CORE_NS = 6.0;

  function automatic int descriptor_bound(input real core_ns, input int waits);
    return int'(4.0 + $floor(((8 + waits) * core_ns + CROSSING_ALLOWANCE_NS) / CTL_PERIOD_NS)
                + $floor((3.0 * core_ns + CROSSING_ALLOWANCE_NS) / CTL_PERIOD_NS));
  endfunction

  // a run can only follow a vid_frame that met a clear flatten_hold
  always @(posedge clk_pix) begin
    if (vid_frame === 1'b1 && (!hold_written || $realtime - hold_since < HOLD_REACH_NS)) begin
      run_until = $realtime + RUN_CYCLES * 2.0 * core_half_ns + HOLD_REACH_NS;
    end
  end

  // a reset or a clock stop voids the latency of the accesses around it
  task automatic break_calm(input int domain);
    calm_since[domain] = $realtime;
    calm_broken[domain] = 1'b1;
  endtask

  task automatic check_latency(input logic [11:0] address, input int latency, input logic in_run);
    if (address >= 12'h200) begin
      if (latency > local_worst) begin
        local_worst = latency;
      end
      if (latency != LOCAL_LATENCY) begin
        fail($sformatf("register access to 0x%03h acknowledged after %0d clk_ctl cycles, expected %0d",
                       address, latency, LOCAL_LATENCY));
      end
    end else if (in_run) begin
      if (latency > run_worst) begin
        run_worst = latency;
      end
      if (latency > run_limit) begin
        fail($sformatf("descriptor access to 0x%03h during a run acknowledged after %0d clk_ctl cycles, expected at most %0d",
                       address, latency, run_limit));
      end
    end else begin
      if (latency > idle_worst) begin
        idle_worst = latency;
      end
      if (latency > idle_limit) begin
        fail($sformatf("descriptor access to 0x%03h with no run acknowledged after %0d clk_ctl cycles, expected at most %0d",
                       address, latency, idle_limit));
      end
    end
    accesses_timed++;
  endtask

  task automatic access(input logic write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] rdata);
    int cycles;
    int sampled_at;
    real raised_at;
    logic ctl_settled;
    logic core_settled;
    logic give_up;
    rdata = '0;
    give_up = give_up_next;
    give_up_next = 1'b0;
    if (!drive_now) begin
      @(negedge clk_ctl);
    end
    drive_now = 1'b0;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    outstanding = 1'b1;
    cycles = 0;
    sampled_at = ctl_edges + 1;
    raised_at = $realtime;
    if (write && address == 12'h800 && !data[0]) begin
      hold_written = 1'b0;
    end
    ctl_settled = rst_ctl_n && ($realtime - calm_since[DOMAIN_CTL] >= SETTLE_NS);
    core_settled = rst_core_n && !core_stopped && ($realtime - calm_since[DOMAIN_CORE] >= SETTLE_NS);
    calm_broken = '0;
    // an access cut by rst_ctl_n starts afresh after the release, unless it is to be given up
    forever begin
      @(negedge clk_ctl);
      if (reg_ack === 1'b1) begin
        if (give_up) begin
          fail($sformatf("access to 0x%03h acknowledged before the rst_ctl_n pulse that was to cut it", address));
        end
        rdata = reg_rdata;
        break;
      end
      if (give_up && !rst_ctl_n) begin
        break;
      end
      if (rst_ctl_n) begin
        cycles++;
      end
      if (cycles > 20000) begin
        fail($sformatf("no reg_ack for address 0x%03h after %0d clk_ctl cycles", address, cycles));
      end
    end
    outstanding = 1'b0;
    if (give_up) begin
      reg_req = 1'b0;
      reg_write = 1'b0;
      accesses_untimed++;
      return;
    end

    if (write && address == 12'h800 && data[0]) begin
      hold_written = 1'b1;
      hold_since = $realtime;
    end
    ctl_settled &= !calm_broken[DOMAIN_CTL];
    core_settled &= !calm_broken[DOMAIN_CORE];
    if (ctl_settled && (core_settled || address >= 12'h200)) begin
      check_latency(address, ctl_edges - sampled_at, run_until > raised_at);
    end else begin
      accesses_untimed++;
    end

    repeat (hold_extra) @(negedge clk_ctl);
    reg_req = 1'b0;
    reg_write = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, output logic [31:0] rdata);
    access(1'b0, address, '0, rdata);
    if (((rdata ^ expected) & read_mask) != 0) begin
      fail($sformatf("register 0x%03h read mismatch: expected 0x%08h (mask 0x%08h), got 0x%08h",
                     address, expected, read_mask, rdata));
    end
    read_mask = '1;
  endtask

  // an acknowledge already crossing may land within four clk_ctl cycles of rst_core_n falling
  int core_reset_cycles;

  always @(posedge clk_ctl) begin
    if (rst_core_n) begin
      core_reset_cycles = 0;
    end else begin
      core_reset_cycles++;
    end
  end

  // a second or repeated reg_ack shows as one with no access outstanding
  always @(posedge clk_ctl) begin
    #1;
    if (started) begin
      if ($isunknown(reg_ack)) begin
        fail("reg_ack is unknown");
      end
      if (reg_ack === 1'b1 && !outstanding) begin
        fail("reg_ack with no access outstanding");
      end
      if (reg_ack === 1'b1 && !rst_ctl_n) begin
        fail("reg_ack while rst_ctl_n is low");
      end
      if (reg_ack === 1'b1 && !rst_core_n && reg_addr < 12'h200 && core_reset_cycles > 4) begin
        fail("reg_ack for a descriptor access while rst_core_n is low");
      end
    end
  end

  // video driver
  int          video_index;
  int          video_pixel;
  logic        video_go;
  logic        video_done;

  task automatic drive_video();
    wait (video_go === 1'b1);
    for (int entry = 0; entry < video_entries; entry++) begin
      logic [63:0] word;
      int period;
      int extra_start;
      int extra_end;
      word = memory[video_base + 2 * entry];
      period = int'(word[23:12]);
      extra_start = int'(word[37:26]);
      extra_end = extra_start + ((word[45:38] == 0) ? 1 : int'(word[45:38]));
      if (extra_start == 0) begin
        extra_end = 0;
      end
      @(negedge clk_pix);
      vid_line_start = 1'b1;
      vid_frame = word[11];
      vid_line = word[10:0];
      video_index = entry;
      video_pixel = 0;
      for (int pixel = 1; pixel < period; pixel++) begin
        @(negedge clk_pix);
        vid_line_start = 1'b0;
        vid_frame = (pixel >= extra_start && pixel < extra_end);
        video_pixel = pixel;
      end
    end
    @(negedge clk_pix);
    vid_line_start = 1'b0;
    vid_frame = 1'b0;
    repeat (4) @(negedge clk_pix);
    video_done = 1'b1;
  endtask

  // key checker
  int          line_entry;
  int          line_mode;
  logic        line_cut;
  int          line_frame;
  int          line_number;
  int          line_pairs;
  int          line_edges;
  int          pointer_a;
  int          pointer_b;
  int          left_a;
  int          left_b;
  logic        alive_a;
  logic        alive_b;
  logic        alive_zero;
  int          latency_max;
  int          lines_checked;
  int          lines_exact;

  function automatic logic [39:0] run_value(input int pointer);
    return memory[keys_base + pointer][39:0];
  endfunction

  function automatic int run_count(input int pointer);
    return int'(memory[keys_base + pointer][51:40]);
  endfunction

  task automatic finish_line();
    if (line_entry >= 0 && !line_cut) begin
      if (line_pairs != PAIRS) begin
        fail($sformatf("frame %0d line %0d (entry %0d): key_valid gave %0d pairs, expected %0d",
                       line_frame, line_number, line_entry, line_pairs, PAIRS));
      end
      if (line_mode != MODE_SKIP) begin
        lines_checked++;
      end
      if (line_mode == MODE_EXACT) begin
        lines_exact++;
      end
    end
  endtask

  logic        pix_reset_seen;

  always @(posedge clk_pix) begin
    line_edges++;
    if (vid_line_start === 1'b1 && video_index >= 0) begin
      logic [63:0] word;
      logic [63:0] refs;
      finish_line();
      pix_reset_seen = !rst_pix_n;
      word = memory[video_base + 2 * video_index];
      refs = memory[video_base + 2 * video_index + 1];
      line_entry = video_index;
      line_number = int'(word[10:0]);
      line_mode = int'(word[25:24]);
      line_cut = word[58];
      line_frame = int'(word[57:46]);
      line_pairs = 0;
      line_edges = 0;
      pointer_a = int'(refs[31:0]);
      pointer_b = int'(refs[63:32]);
      left_a = run_count(pointer_a);
      left_b = run_count(pointer_b);
      alive_a = 1'b1;
      alive_b = (line_mode == MODE_EITHER);
      alive_zero = (line_mode == MODE_OR_ZERO);
    end
  end

  always @(negedge clk_pix) begin
    if (started) begin
      if (!rst_pix_n) begin
        pix_reset_seen = 1'b1;
        if (key_valid !== 1'b0 || key_data !== '0) begin
          fail($sformatf("key_valid %b key_data %h while rst_pix_n is low", key_valid, key_data));
        end
      end else if ($isunknown(key_valid)) begin
        fail("key_valid is unknown");
      end else if (key_valid) begin
        if (line_entry < 0) begin
          fail("key_valid before the first strobe");
        end
        if (pix_reset_seen) begin
          fail("key_valid after the release of rst_pix_n before the next strobe");
        end
        if (!line_cut && line_pairs >= PAIRS) begin
          fail($sformatf("frame %0d line %0d (entry %0d): key_valid beyond %0d pairs",
                         line_frame, line_number, line_entry, PAIRS));
        end
        if (!line_cut && line_pairs == 0) begin
          if (line_edges > 8) begin
            fail($sformatf("frame %0d line %0d (entry %0d): key latency %0d pixel clocks, expected at most 8",
                           line_frame, line_number, line_entry, line_edges));
          end
          if (line_edges > latency_max) begin
            latency_max = line_edges;
          end
        end
        if (line_mode != MODE_SKIP) begin
          logic [39:0] expected_a;
          logic [39:0] expected_b;
          expected_a = run_value(pointer_a);
          expected_b = run_value(pointer_b);
          if (key_data !== expected_a) alive_a = 1'b0;
          if (key_data !== expected_b) alive_b = 1'b0;
          if (key_data !== '0) alive_zero = 1'b0;
          if (!alive_a && !alive_b && !alive_zero) begin
            fail($sformatf("key mismatch at frame %0d line %0d pair %0d (entry %0d, mode %0d): expected %h%s, got %h",
                           line_frame, line_number, line_pairs, line_entry, line_mode, expected_a,
                           line_mode == MODE_EITHER ? $sformatf(" or %h", expected_b) :
                           line_mode == MODE_OR_ZERO ? " or a zero line" : "", key_data));
          end
          left_a--;
          if (left_a == 0) begin
            pointer_a++;
            left_a = run_count(pointer_a);
          end
          left_b--;
          if (left_b == 0) begin
            pointer_b++;
            left_b = run_count(pointer_b);
          end
        end
        line_pairs++;
      end else if (!line_cut && line_pairs > 0 && line_pairs < PAIRS) begin
        fail($sformatf("frame %0d line %0d (entry %0d): key_valid fell after %0d pairs",
                       line_frame, line_number, line_entry, line_pairs));
      end
    end
  end

  task automatic watchdog(input real limit_us);
    #(limit_us * 1000.0);
    fail($sformatf("watchdog time-out after %0.0f us", limit_us));
  endtask

  // program
  initial begin
    logic [31:0] rdata;
    int pc;

    rst_core_n = 1'b1;
    rst_pix_n = 1'b1;
    rst_ctl_n = 1'b1;
    vid_frame = 1'b0;
    vid_line_start = 1'b0;
    vid_line = '0;
    video_index = -1;
    video_pixel = 0;
    video_done = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    reset_busy = '0;
    strobe_edge = 0;
    release_edges = 0;
    pix_released_at = 0.0;
    pix_edge_at = 0.0;
    core_stopped = 1'b0;
    pix_stopped = 1'b0;
    outstanding = 1'b0;
    drive_now = 1'b0;
    give_up_next = 1'b0;
    ctl_reset_fell = 0.0;
    ctl_reset_rose = 0.0;
    hold_extra = 0;
    read_mask = '1;
    local_worst = 0;
    idle_worst = 0;
    run_worst = 0;
    accesses_timed = 0;
    accesses_untimed = 0;
    ctl_edges = 0;
    calm_since = '{0.0, 0.0, 0.0};
    calm_broken = '1;
    hold_written = 1'b1;
    hold_since = -HOLD_REACH_NS;
    run_until = 0.0;
    video_go = 1'b0;
    started = 1'b0;
    anchor = -1;
    operation_index = 0;
    line_entry = -1;
    pix_reset_seen = 1'b0;
    line_mode = MODE_SKIP;
    line_cut = 1'b1;
    line_pairs = 0;
    line_edges = 0;
    latency_max = 0;
    lines_checked = 0;
    lines_exact = 0;
    fault_base = 0;
    fault_count = 0;
    for (int index = 0; index < 8; index++) begin
      memory[index] = '0;
    end
    chord_fault_pkg::count = 0;
    for (int entry = 0; entry < chord_fault_pkg::ENTRIES; entry++) begin
      chord_fault_pkg::applied[entry] = 1'b0;
      chord_fault_pkg::reads[entry] = 0;
    end

    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
      fail("no +test=NAME given");
    end
    $readmemh($sformatf("tests/cases/%s.hex", test_name), memory);
    program_base = int'(memory[0]);
    video_base = int'(memory[1]);
    video_entries = int'(memory[2]);
    keys_base = int'(memory[3]);
    if (program_base != 16 || video_base <= program_base || keys_base < video_base) begin
      fail($sformatf("tests/cases/%s.hex is missing or has no header", test_name));
    end
    fault_base = int'(memory[6]);
    fault_count = int'(memory[7]);
    if (fault_count > chord_fault_pkg::ENTRIES || (fault_count > 0 && fault_base <= keys_base)) begin
      fail($sformatf("tests/cases/%s.hex has a fault table of %0d entries at word %0d", test_name, fault_count,
                     fault_base));
    end

    // fault words for the chord bank models
    for (int entry = 0; entry < fault_count; entry++) begin
      chord_fault_pkg::place[entry] = memory[fault_base + 2 * entry][11:0];
      chord_fault_pkg::word[entry] = memory[fault_base + 2 * entry + 1];
    end
    chord_fault_pkg::count = fault_count;

    fork
      watchdog(real'(memory[4]));
      drive_video();
    join_none

    // power-up reset
    // the reset pins fall only after the clocks have run, so that each reset synchronizer
    // drives a falling edge into its domain. registers on a clock that is gated off during
    // the reset are cleared by that edge alone, and from a random start there may be none.
    #47.7;
    rst_core_n = 1'b0;
    rst_pix_n = 1'b0;
    rst_ctl_n = 1'b0;
    #49.6;
    rst_core_n = 1'b1;
    #46.1;
    rst_pix_n = 1'b1;
    #58.4;
    rst_ctl_n = 1'b1;
    break_calm(DOMAIN_CORE);
    break_calm(DOMAIN_CTL);
    if (2.0 * core_half_ns < SHORTEST_CORE_NS) begin
      fail($sformatf("clk_core period %0.3f ns is below %0.3f ns, where the interface gives no access latency bound",
                     2.0 * core_half_ns, SHORTEST_CORE_NS));
    end
    idle_limit = descriptor_bound(2.0 * core_half_ns, 0);
    run_limit = descriptor_bound(2.0 * core_half_ns, 8);
    repeat (4) @(negedge clk_ctl);
    started = 1'b1;

    pc = program_base;
    forever begin
      logic [63:0] word;
      int code;
      logic [11:0] address;
      int argument;
      logic [31:0] data;
      word = memory[pc];
      operation_index = pc - program_base;
      pc++;
      code = int'(word[63:56]);
      address = word[55:44];
      argument = int'(word[43:32]);
      data = word[31:0];
      case (code)
        OP_END: begin
          wait (video_done === 1'b1);
          finish_line();
          if (strobe_edge > 0) begin
            fail("no strobe after a release of rst_pix_n placed against one");
          end
          for (int entry = 0; entry < fault_count; entry++) begin
            if (!chord_fault_pkg::applied[entry]) begin
              fail($sformatf("fault word %0d (lane %0d bank %0d address %0d) never replaced a chord word", entry,
                             memory[fault_base + 2 * entry][11:9], memory[fault_base + 2 * entry][8],
                             memory[fault_base + 2 * entry][7:0]));
            end
          end
          break;
        end
        OP_WRITE: access(1'b1, address, data, rdata);
        OP_READ: read_check(address, data, rdata);
        OP_MASK: read_mask = data;
        OP_POLL: begin
          logic [31:0] mask;
          int tries;
          mask = read_mask;
          tries = 0;
          forever begin
            access(1'b0, address, '0, rdata);
            if ((rdata & mask) == data) break;
            tries++;
            if (tries > argument * 1000) begin
              fail($sformatf("poll of 0x%03h for 0x%08h (mask 0x%08h) timed out, last 0x%08h",
                             address, data, mask, rdata));
            end
          end
          read_mask = '1;
        end
        OP_WAIT: begin
          int entry;
          int offset;
          entry = int'(data[19:0]);
          offset = int'(data[31:20]);
          wait (video_index > entry || (video_index == entry && video_pixel >= offset));
        end
        OP_DEADLINE: begin
          if (video_index >= int'(data)) begin
            fail($sformatf("register steps ran past video entry %0d", data));
          end
        end
        OP_RESET: begin
          int domain;
          real delay_ns;
          real duration_ns;
          domain = argument;
          delay_ns = real'(data[31:16]) + 0.37;
          duration_ns = real'(data[15:0]) + 0.21;
          reset_busy[domain] = 1'b1;
          fork
            pulse_reset(domain, delay_ns, duration_ns);
          join_none
        end
        OP_AFTER_RESET: begin
          wait (reset_busy[argument] == 1'b0);
          drive_now = 1'b1;
        end
        OP_HOLD_REQ: hold_extra = argument;
        OP_START_VIDEO: video_go = 1'b1;
        OP_LINE_CYCLES: begin
          access(1'b0, 12'h803, '0, rdata);
          if (argument != 0) begin
            $display("FIGURE line_cycles %0d", rdata[15:0]);
          end else begin
            $display("line_cycles %0d", rdata[15:0]);
          end
          if (rdata[31:16] != 0 || rdata[15:0] == 0 || rdata[15:0] > data[15:0]) begin
            fail($sformatf("line_cycles read 0x%08h, expected 1 to %0d", rdata, data[15:0]));
          end
        end
        OP_KEY_LATENCY: begin
          $display("FIGURE key_latency %0d", latency_max);
          if (lines_checked == 0 || latency_max > int'(data)) begin
            fail($sformatf("key latency %0d over %0d lines, expected at most %0d", latency_max, lines_checked, data));
          end
        end
        OP_VIDEO_END: wait (video_done === 1'b1);
        OP_SWEEP: begin
          logic [31:0] mask;
          int seen;
          int reads;
          mask = read_mask;
          seen = 0;
          reads = 0;
          while (video_index < int'(data[19:0])) begin
            access(1'b0, address, '0, rdata);
            reads++;
            if ((rdata & mask) != 0) begin
              seen++;
              if (verbose) begin
                $display("sweep read 0x%08h at entry %0d pixel %0d", rdata, video_index, video_pixel);
              end
            end
          end
          read_mask = '1;
          if (seen != int'(data[31:20])) begin
            fail($sformatf("sweep of 0x%03h saw mask 0x%04h set in %0d of %0d reads, expected %0d",
                           address, mask, seen, reads, data[31:20]));
          end
        end
        OP_ANCHOR: anchor = int'(data);
        OP_STOP: begin
          int domain;
          real delay_ns;
          real duration_ns;
          domain = argument;
          delay_ns = real'(data[31:16]);
          duration_ns = real'(data[15:0]);
          fork
            stop_clock(domain, delay_ns, duration_ns);
          join_none
        end
        OP_STROBE_RESET: begin
          reset_busy[DOMAIN_PIX] = 1'b1;
          fork
            automatic int edges = argument;
            release_before_strobe(edges);
          join_none
        end
        OP_GIVE_UP: give_up_next = 1'b1;
        OP_BRIDGE_STOP: begin
          int core_edges;
          real duration_ns;
          core_edges = argument;
          duration_ns = real'(data);
          fork
            stop_at_bridge(core_edges, duration_ns);
          join_none
        end
        default: fail($sformatf("unknown operation %0d", code));
      endcase
    end

    $display("lines checked %0d (%0d exact), key latency at most %0d", lines_checked, lines_exact, latency_max);
    $display("register accesses timed %0d (%0d around a reset or clock stop not timed), latency %0d local (limit %0d), descriptor at most %0d with no run (limit %0d) and %0d during a run (limit %0d)",
             accesses_timed, accesses_untimed, local_worst, LOCAL_LATENCY, idle_worst, idle_limit, run_worst, run_limit);
    $display("BENCH PASS");
    $finish;
  end

endmodule
