module lane_cross (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [10:0] line,
  input  logic        word_valid,
  input  logic [63:0] word,
  output logic        word_miss,
  output logic        crossing_valid,
  output logic        crossing_dir,
  output logic [15:0] crossing_x
);

  // chord word fields
  logic        chord_valid;
  logic        chord_dir;
  logic [10:0] chord_first;
  logic [10:0] chord_last;
  logic [19:0] chord_x_first;
  logic [19:0] chord_slope;
  logic        in_range;

  assign chord_valid   = word[0];
  assign chord_dir     = word[1];
  assign chord_first   = word[12:2];
  assign chord_last    = word[23:13];
  assign chord_x_first = word[43:24];
  assign chord_slope   = word[63:44];

  assign in_range  = chord_valid && (chord_first <= line) && (line <= chord_last);
  assign word_miss = word_valid && !in_range;

  // range test
  logic        test_hit;
  logic        test_dir;
  logic [10:0] test_offset;
  logic [19:0] test_x_first;
  logic [19:0] test_slope;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_hit <= 1'b0;
    end else begin
      test_hit <= word_valid && in_range;
    end
  end

  always_ff @(posedge clk) begin
    test_dir     <= chord_dir;
    test_offset  <= line - chord_first;
    test_x_first <= chord_x_first;
    test_slope   <= chord_slope;
  end

  // offset times slope in two halves, added in the next stage to meet the clock
  logic               partial_valid;
  logic               partial_dir;
  logic signed [6:0]  offset_low;
  logic signed [5:0]  offset_high;
  logic signed [19:0] slope_signed;
  logic signed [25:0] partial_low;
  logic signed [24:0] partial_high;
  logic signed [19:0] partial_x_first;

  assign offset_low   = signed'({1'b0, test_offset[5:0]});
  assign offset_high  = signed'({1'b0, test_offset[10:6]});
  assign slope_signed = signed'(test_slope);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= test_hit;
    end
  end

  always_ff @(posedge clk) begin
    partial_dir     <= test_dir;
    partial_low     <= 26'(offset_low) * 26'(slope_signed);
    partial_high    <= 25'(offset_high) * 25'(slope_signed);
    partial_x_first <= signed'(test_x_first);
  end

  // product sum, then position, round and saturate in the next stage
  logic               sum_valid;
  logic               sum_dir;
  logic signed [31:0] sum_product;
  logic signed [31:0] sum_offset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= partial_valid;
    end
  end

  always_ff @(posedge clk) begin
    sum_dir     <= partial_dir;
    sum_product <= 32'(partial_low) + (32'(partial_high) <<< 6);
    sum_offset  <= 32'(partial_x_first) + 32'sd63;
  end

  logic signed [31:0] position;
  logic signed [24:0] column;
  logic [15:0]        column_saturated;

  assign position = sum_product + sum_offset;
  assign column   = 25'(position >>> 7);

  always_comb begin
    if (column > 25'sd32767) begin
      column_saturated = 16'h7fff;
    end else if (column < -25'sd32768) begin
      column_saturated = 16'h8000;
    end else begin
      column_saturated = column[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crossing_valid <= 1'b0;
    end else begin
      crossing_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    crossing_dir <= sum_dir;
    crossing_x   <= column_saturated;
  end

endmodule
