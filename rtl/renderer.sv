module renderer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               strobe,
  input  logic [10:0]        strobe_line,
  input  logic               done_valid,
  input  logic [10:0]        done_line,
  output logic               span_re,
  output logic [7:0]         span_raddr,
  input  logic [LANES*32-1:0] span_rdata,
  output logic [39:0]        key_data,
  output logic               key_valid,
  output logic               late_line
);

  localparam int BOXES = 4 * LANES;
  localparam int PAIRS = 960;

  // one fold stage for the four boxes of each lane
  function automatic logic [BOXES-1:0] stage_starts();
    logic [BOXES-1:0] starts;
    starts = '0;
    for (int box = 4; box < BOXES; box += 4) begin
      starts[box] = 1'b1;
    end
    return starts;
  endfunction

  localparam logic [BOXES-1:0] STAGE_START = stage_starts();

  logic        pending_valid;
  logic [10:0] pending_line;
  logic        table_ready;
  logic [10:0] table_line;
  logic        requested_valid;
  logic [10:0] requested_line;
  logic        capture_valid;
  logic [5:0]  capture_index;
  logic        write_valid;
  logic [1:0]  write_box;
  logic [3:0]  write_word;
  logic        load_running;
  logic        line_busy;
  logic        load_start;
  logic        read_last;
  logic [7:0]  read_next;
  logic        write_last;
  logic        show_now;
  logic        late_now;
  logic        table_clock;

  logic [LANES-2:0][9:0] stage_pair;
  logic [LANES-1:0]       stage_valid;
  logic [LANES-1:0]       stage_show;
  logic [9:0]             lane_pair [LANES];
  logic [LANES-1:0]       lane_first;

  logic [BOXES-1:0]    box_take_a;
  logic [BOXES-1:0]    box_take_b;
  logic [BOXES*2-1:0]  box_combine;
  logic [BOXES*10-1:0] coverage_even;
  logic [BOXES*10-1:0] coverage_odd;
  logic [9:0]          key_a_even;
  logic [9:0]          key_a_odd;
  logic [9:0]          key_b_even;
  logic [9:0]          key_b_odd;

  assign load_running = span_re | capture_valid | write_valid;
  assign line_busy    = (|stage_valid) | key_valid;
  assign load_start   = pending_valid & ~load_running & ~line_busy & ~strobe;
  assign show_now     = table_ready && table_line == strobe_line;
  assign late_now     = !show_now && requested_valid && requested_line == strobe_line;

  // line to load
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_line  <= '0;
    end else if (done_valid) begin
      pending_valid <= 1'b1;
      pending_line  <= done_line;
    end else if (load_start) begin
      pending_valid <= 1'b0;
    end
  end

  // span buffer reads, box by box: header then eight spans
  assign read_last = span_raddr[5:0] == {2'd3, 4'd8};

  always_comb begin
    read_next = span_raddr + 8'd1;
    if (span_raddr[3:0] == 4'd8) begin
      read_next = {span_raddr[7:6], span_raddr[5:4] + 2'd1, 4'd0};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_re    <= 1'b0;
      span_raddr <= '0;
    end else if (strobe) begin
      span_re <= 1'b0;
    end else if (load_start) begin
      span_re    <= 1'b1;
      span_raddr <= {pending_line[1:0], 6'd0};
    end else if (span_re) begin
      span_re    <= !read_last;
      span_raddr <= read_next;
    end
  end

  // read data arrives two clocks after the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      write_valid   <= 1'b0;
    end else begin
      capture_valid <= span_re & ~strobe;
      write_valid   <= capture_valid & ~strobe;
    end
  end

  always_ff @(posedge clk) begin
    capture_index <= span_raddr[5:0];
    write_box     <= capture_index[5:4];
    write_word    <= capture_index[3:0];
  end

  assign write_last = write_valid && write_box == 2'd3 && write_word == 4'd8;

  // line held in the span table
  // A strobe abandons a running load, so the table stays not ready.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
      table_line  <= '0;
    end else if (load_start) begin
      table_ready <= 1'b0;
      table_line  <= pending_line;
    end else if (write_last && !strobe) begin
      table_ready <= 1'b1;
    end
  end

  // line requested at the previous strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      requested_valid <= 1'b0;
      requested_line  <= '0;
      late_line       <= 1'b0;
    end else begin
      late_line <= strobe & late_now;
      if (strobe) begin
        requested_valid <= 1'b1;
        requested_line  <= strobe_line + 11'd1;
      end
    end
  end

  // pair counter and pipeline
  // Boxes of lane g + 1 take their pair from stage g. Lane 0 takes it
  // straight from the strobe, which saves a clock of latency.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_show  <= '0;
      stage_pair  <= '0;
    end else begin
      stage_valid[LANES-1:1] <= stage_valid[LANES-2:0];
      stage_show[LANES-1:1]  <= stage_show[LANES-2:0];
      stage_pair[LANES-2:1]  <= stage_pair[LANES-3:0];
      if (strobe) begin
        stage_valid[0] <= 1'b1;
        stage_show[0]  <= show_now;
        stage_pair[0]  <= '0;
      end else if (stage_valid[0]) begin
        stage_valid[0] <= stage_pair[0] != 10'(PAIRS - 1);
        stage_pair[0]  <= lane_pair[0];
      end
    end
  end

  assign lane_pair[0]  = strobe ? 10'd0 : stage_pair[0] + 10'd1;
  assign lane_first[0] = strobe;

  for (genvar lane = 1; lane < LANES; lane++) begin : g_stage
    assign lane_pair[lane]  = stage_pair[lane-1];
    assign lane_first[lane] = stage_pair[lane-1] == 10'd0;
  end

  // span table clock runs only while words are written
  clock_gate u_table_gate (
    .clk     (clk),
    .enable  (write_valid),
    .scan_en (scan_en),
    .gclk    (table_clock)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic        header_write;
    logic        span_write;
    logic [2:0]  slot;
    logic [3:0]  count;
    logic        take_a;
    logic        take_b;
    logic [1:0]  combine;
    logic [3:0]  shift;
    logic [11:0] left;
    logic [11:0] right;
    logic        joined;
    logic        single;

    render_load u_load (
      .clk          (table_clock),
      .rst_n        (rst_n),
      .write        (write_valid),
      .word         (write_word),
      .data         (span_rdata[lane*32 +: 32]),
      .header_write (header_write),
      .span_write   (span_write),
      .slot         (slot),
      .count        (count),
      .take_a       (take_a),
      .take_b       (take_b),
      .combine      (combine),
      .shift        (shift),
      .left         (left),
      .right        (right),
      .joined       (joined),
      .single       (single)
    );

    for (genvar local_box = 0; local_box < 4; local_box++) begin : g_box
      localparam int BOX = lane * 4 + local_box;

      logic [3:0]   box_shift;
      logic [3:0]   box_count;
      logic [207:0] box_spans;

      render_table u_table (
        .clk          (table_clock),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .select       (write_box == 2'(local_box)),
        .header_write (header_write),
        .span_write   (span_write),
        .slot         (slot),
        .count_in     (count),
        .take_a_in    (take_a),
        .take_b_in    (take_b),
        .combine_in   (combine),
        .shift_in     (shift),
        .left_in      (left),
        .right_in     (right),
        .joined_in    (joined),
        .single_in    (single),
        .take_a       (box_take_a[BOX]),
        .take_b       (box_take_b[BOX]),
        .combine      (box_combine[BOX*2 +: 2]),
        .shift        (box_shift),
        .count        (box_count),
        .spans        (box_spans)
      );

      render_box u_box (
        .clk           (clk),
        .first         (lane_first[lane]),
        .pair          (lane_pair[lane]),
        .count         (box_count),
        .spans         (box_spans),
        .shift         (box_shift),
        .coverage_even (coverage_even[BOX*10 +: 10]),
        .coverage_odd  (coverage_odd[BOX*10 +: 10])
      );
    end
  end

  // key fold
  render_combine #(
    .BOXES       (BOXES),
    .STAGE_START (STAGE_START)
  ) u_key_a_even (
    .clk      (clk),
    .coverage (coverage_even),
    .take     (box_take_a),
    .combine  (box_combine),
    .key      (key_a_even)
  );

  render_combine #(
    .BOXES       (BOXES),
    .STAGE_START (STAGE_START)
  ) u_key_a_odd (
    .clk      (clk),
    .coverage (coverage_odd),
    .take     (box_take_a),
    .combine  (box_combine),
    .key      (key_a_odd)
  );

  render_combine #(
    .BOXES       (BOXES),
    .STAGE_START (STAGE_START)
  ) u_key_b_even (
    .clk      (clk),
    .coverage (coverage_even),
    .take     (box_take_b),
    .combine  (box_combine),
    .key      (key_b_even)
  );

  render_combine #(
    .BOXES       (BOXES),
    .STAGE_START (STAGE_START)
  ) u_key_b_odd (
    .clk      (clk),
    .coverage (coverage_odd),
    .take     (box_take_b),
    .combine  (box_combine),
    .key      (key_b_odd)
  );

  // key output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_data  <= '0;
    end else begin
      key_valid <= stage_valid[LANES-1];
      key_data  <= (stage_valid[LANES-1] && stage_show[LANES-1]) ? {key_b_odd, key_b_even, key_a_odd, key_a_even} : '0;
    end
  end

endmodule
