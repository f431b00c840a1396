module flat_chord #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,
  input  logic             issue,
  input  logic [31:0]      start_point,
  input  logic [31:0]      end_point,
  input  logic             box_enable,
  input  logic [LANES-1:0] issue_lane,
  input  logic             issue_bank,
  input  logic [7:0]       issue_addr,
  output logic             idle,
  output logic [LANES-1:0] chord_we,
  output logic             chord_bank,
  output logic [7:0]       chord_addr,
  output logic [63:0]      chord_data
);

  // end points
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic signed [15:0] end_x;
  logic signed [15:0] end_y;

  assign start_x = start_point[15:0];
  assign start_y = start_point[31:16];
  assign end_x   = end_point[15:0];
  assign end_y   = end_point[31:16];

  // differences and low end
  logic               delta_valid;
  logic signed [16:0] delta_x;
  logic signed [16:0] delta_y;
  logic signed [15:0] delta_low_x;
  logic signed [15:0] delta_low_y;
  logic signed [15:0] delta_high_y;
  logic               delta_enable;
  logic [LANES-1:0]   delta_lane;
  logic               delta_bank;
  logic [7:0]         delta_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delta_valid <= 1'b0;
    end else begin
      delta_valid <= issue && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      delta_x      <= 17'(end_x) - 17'(start_x);
      delta_y      <= 17'(end_y) - 17'(start_y);
      delta_low_x  <= (end_y < start_y) ? end_x : start_x;
      delta_low_y  <= (end_y < start_y) ? end_y : start_y;
      delta_high_y <= (end_y < start_y) ? start_y : end_y;
      delta_enable <= box_enable;
      delta_lane   <= issue_lane;
      delta_bank   <= issue_bank;
      delta_addr   <= issue_addr;
    end
  end

  // magnitudes and raw line range
  logic               range_valid;
  logic [15:0]        range_magnitude_x;
  logic [15:0]        range_magnitude_y;
  logic               range_negative;
  logic               range_dir;
  logic               range_sloped;
  logic signed [13:0] range_first;
  logic signed [13:0] range_last;
  logic signed [15:0] range_low_x;
  logic signed [15:0] range_low_y;
  logic               range_enable;
  logic [LANES-1:0]   range_lane;
  logic               range_bank;
  logic [7:0]         range_addr;

  logic [15:0]        negated_x;
  logic [15:0]        negated_y;
  logic signed [13:0] first_raw;
  logic signed [13:0] last_raw;

  always_comb begin
    negated_x = ~delta_x[15:0] + 16'd1;
    negated_y = ~delta_y[15:0] + 16'd1;
    first_raw = 14'((17'(delta_low_y) + 17'sd3) >>> 3);
    last_raw  = 14'((17'(delta_high_y) - 17'sd5) >>> 3);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      range_valid <= 1'b0;
    end else begin
      range_valid <= delta_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      range_magnitude_x <= delta_x[16] ? negated_x : delta_x[15:0];
      range_magnitude_y <= delta_y[16] ? negated_y : delta_y[15:0];
      range_negative    <= delta_x[16] ^ delta_y[16];
      range_dir         <= !delta_y[16];
      range_sloped      <= (delta_y != '0);
      range_first       <= first_raw;
      range_last        <= last_raw;
      range_low_x       <= delta_low_x;
      range_low_y       <= delta_low_y;
      range_enable      <= delta_enable;
      range_lane        <= delta_lane;
      range_bank        <= delta_bank;
      range_addr        <= delta_addr;
    end
  end

  // clamped line range and multiplier
  logic               clamp_first;
  logic [12:0]        first_line;
  logic signed [13:0] last_line;
  logic signed [16:0] below_offset;
  logic [2:0]         fraction;
  logic signed [16:0] fraction_offset;
  logic signed [16:0] multiplier;

  // the multiplier carries the sign of the slope
  always_comb begin
    clamp_first     = range_first[13];
    first_line      = clamp_first ? 13'd0 : range_first[12:0];
    last_line       = (range_last > 14'sd2047) ? 14'sd2047 : range_last;
    below_offset    = range_negative ? 17'(range_low_y) - 17'sd4 : 17'sd4 - 17'(range_low_y);
    fraction        = range_low_y[2:0] + 3'd3;
    fraction_offset = {14'd0, ~fraction};
    multiplier      = clamp_first ? below_offset : (range_negative ? -fraction_offset : fraction_offset);
  end

  logic               setup_valid;
  logic [15:0]        setup_magnitude_x;
  logic [15:0]        setup_magnitude_y;
  logic signed [16:0] setup_multiplier;
  logic               setup_crossing;
  logic               setup_negative;
  logic               setup_dir;
  logic [10:0]        setup_first;
  logic [10:0]        setup_last;
  logic signed [15:0] setup_low_x;
  logic [LANES-1:0]   setup_lane;
  logic               setup_bank;
  logic [7:0]         setup_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      setup_valid <= 1'b0;
    end else begin
      setup_valid <= range_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (range_valid) begin
      setup_magnitude_x <= range_magnitude_x;
      setup_magnitude_y <= range_magnitude_y;
      setup_multiplier  <= multiplier;
      setup_crossing    <= range_enable && range_sloped && ($signed({1'b0, first_line}) <= last_line);
      setup_negative    <= range_negative;
      setup_dir         <= range_dir;
      setup_first       <= first_line[10:0];
      setup_last        <= last_line[10:0];
      setup_low_x       <= range_low_x;
      setup_lane        <= range_lane;
      setup_bank        <= range_bank;
      setup_addr        <= range_addr;
    end
  end

  // one divider per bank
  logic [1:0]       divider_start;
  logic [1:0]       divider_busy;
  logic [1:0]       divider_done;
  logic [18:0]      divider_quotient [2];
  logic signed [35:0] divider_product [2];

  // fields held while the division runs
  logic               held_crossing [2];
  logic               held_negative [2];
  logic               held_dir      [2];
  logic [10:0]        held_first    [2];
  logic [10:0]        held_last     [2];
  logic signed [15:0] held_low_x    [2];
  logic [LANES-1:0]   held_lane     [2];
  logic [7:0]         held_addr     [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank

    assign divider_start[bank] = setup_valid && !clear && (setup_bank == 1'(bank));

    flat_divider u_divider (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (clear),
      .start      (divider_start[bank]),
      .dividend   (setup_magnitude_x),
      .divisor    (setup_magnitude_y),
      .multiplier (setup_multiplier),
      .busy       (divider_busy[bank]),
      .done       (divider_done[bank]),
      .quotient   (divider_quotient[bank]),
      .product    (divider_product[bank])
    );

    always_ff @(posedge clk) begin
      if (divider_start[bank]) begin
        held_crossing[bank] <= setup_crossing;
        held_negative[bank] <= setup_negative;
        held_dir[bank]      <= setup_dir;
        held_first[bank]    <= setup_first;
        held_last[bank]     <= setup_last;
        held_low_x[bank]    <= setup_low_x;
        held_lane[bank]     <= setup_lane;
        held_addr[bank]     <= setup_addr;
      end
    end

  end

  // results of the finished divider
  logic               select;
  logic               pick_valid;
  logic [18:0]        pick_quotient;
  logic               pick_negative;
  logic               pick_crossing;
  logic               pick_dir;
  logic [10:0]        pick_first;
  logic [10:0]        pick_last;
  logic signed [15:0] pick_low_x;
  logic [LANES-1:0]   pick_lane;
  logic               pick_bank;
  logic [7:0]         pick_addr;

  // issue spacing keeps the two dividers from finishing in one cycle
  assign select = divider_done[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (|divider_done) && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (|divider_done) begin
      pick_quotient <= divider_quotient[select];
      pick_negative <= held_negative[select];
      pick_crossing <= held_crossing[select];
      pick_dir      <= held_dir[select];
      pick_first    <= held_first[select];
      pick_last     <= held_last[select];
      pick_low_x    <= held_low_x[select];
      pick_lane     <= held_lane[select];
      pick_bank     <= select;
      pick_addr     <= held_addr[select];
    end
  end

  // product one cycle after done, shifted to Q.7
  logic               settled_valid;
  logic signed [33:0] settled_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settled_valid <= 1'b0;
    end else begin
      settled_valid <= pick_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      settled_offset <= 34'(divider_product[pick_bank] >>> 3);
    end
  end

  // signed slope and x at the first line, before saturation
  logic               sum_valid;
  logic signed [33:0] sum_x;
  logic signed [19:0] sum_slope;
  logic               sum_crossing;
  logic               sum_dir;
  logic [10:0]        sum_first;
  logic [10:0]        sum_last;
  logic [LANES-1:0]   sum_lane;
  logic               sum_bank;
  logic [7:0]         sum_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= settled_valid && !clear;
    end
  end

  // the pick fields stay until the other divider is done, ten cycles on
  always_ff @(posedge clk) begin
    if (settled_valid) begin
      sum_x        <= (34'(pick_low_x) <<< 4) + settled_offset;
      sum_slope    <= pick_negative ? -{1'b0, pick_quotient} : {1'b0, pick_quotient};
      sum_crossing <= pick_crossing;
      sum_dir      <= pick_dir;
      sum_first    <= pick_first;
      sum_last     <= pick_last;
      sum_lane     <= pick_lane;
      sum_bank     <= pick_bank;
      sum_addr     <= pick_addr;
    end
  end

  // saturate and pack
  logic signed [19:0] x_first;

  always_comb begin
    if (sum_x > 34'sd524287) begin
      x_first = 20'sd524287;
    end else if (sum_x < -34'sd524288) begin
      x_first = -20'sd524288;
    end else begin
      x_first = sum_x[19:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chord_we <= '0;
    end else if (clear || !sum_valid) begin
      chord_we <= '0;
    end else begin
      chord_we <= sum_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      chord_bank <= sum_bank;
      chord_addr <= sum_addr;
      chord_data <= sum_crossing ? {sum_slope, x_first, sum_last, sum_first, sum_dir, 1'b1} : 64'd0;
    end
  end

  assign idle = !(delta_valid || range_valid || setup_valid || (|divider_busy) || (|divider_done)
                  || pick_valid || settled_valid || sum_valid || (|chord_we));

endmodule
