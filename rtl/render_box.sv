module render_box (
  input  logic         clk,
  input  logic         first,
  input  logic [9:0]   pair,
  input  logic [3:0]   count,
  input  logic [207:0] spans,
  input  logic [3:0]   shift,
  output logic [9:0]   coverage_even,
  output logic [9:0]   coverage_odd
);

  logic [7:0]  position;
  logic [7:0]  current;
  logic [7:0]  live;
  logic        current_live;
  logic [11:0] left;
  logic [11:0] right;
  logic        next_joined;
  logic        next_single;
  logic [12:0] lead;
  logic [11:0] trail;
  logic        started;
  logic        current_ends;
  logic        next_opens;
  logic        next_ends;
  logic [9:0]  lead_limited;
  logic [9:0]  trail_limited;
  logic [9:0]  even_span;
  logic [9:0]  odd_span;
  logic [9:0]  depth_even;
  logic [9:0]  depth_odd;

  // span walk
  // Pairs arrive in order from 0 and the spans are sorted, disjoint and not
  // empty, so the walk keeps the first span that ends after the even column.
  // Only the span after it can reach into the pair, by starting at the odd
  // column where the current one ends.
  // position is one-hot and runs empty past the last span
  assign current = first ? 8'd1 : position;

  always_comb begin
    live        = '0;
    left        = '0;
    right       = '0;
    next_joined = 1'b0;
    next_single = 1'b0;
    for (int index = 0; index < 8; index++) begin
      live[index] = 4'(index) < count;
      left        = left | (spans[index*26 +: 12] & {12{current[index]}});
      right       = right | (spans[index*26+12 +: 12] & {12{current[index]}});
      if (index > 0) begin
        next_joined = next_joined | (spans[index*26+24] & current[index-1] & live[index]);
        next_single = next_single | (spans[index*26+25] & current[index-1] & live[index]);
      end
    end
  end

  assign current_live = |(current & live);

  // lead is 2p + 1 - xl and trail is xr - 1 - 2p
  assign lead         = {2'b0, pair, 1'b1} - {left[11], left};
  assign trail        = right - {1'b0, pair, 1'b1};
  assign started      = current_live && !lead[12];
  assign current_ends = current_live && trail[11:1] == 11'd0;
  assign next_opens   = current_ends && !trail[0] && next_joined;
  assign next_ends    = next_opens && next_single;

  always_ff @(posedge clk) begin
    if (next_ends) begin
      position <= current << 2;
    end else if (current_ends) begin
      position <= current << 1;
    end else begin
      position <= current;
    end
  end

  // depth into the span, one-based
  // Depths stop at 1023, where every ramp has already saturated.
  assign lead_limited  = (lead >= 13'd1023) ? 10'd1023 : lead[9:0];
  assign trail_limited = (trail >= 12'd1023) ? 10'd1023 : trail[9:0];
  assign even_span     = (lead_limited <= trail_limited) ? lead_limited : trail_limited + 10'd1;
  assign odd_span      = (lead_limited < trail_limited) ? lead_limited + 10'd1 : trail_limited;
  assign depth_even    = started ? even_span : 10'd0;
  assign depth_odd     = started ? (odd_span | {9'd0, next_opens}) : 10'd0;

  // ramp
  function automatic logic [9:0] ramp(input logic [9:0] depth, input logic [3:0] steps);
    logic [19:0] scaled;
    scaled = 20'(depth) << steps;
    return (|scaled[19:10]) ? 10'd1023 : scaled[9:0];
  endfunction

  always_ff @(posedge clk) begin
    coverage_even <= ramp(depth_even, shift);
    coverage_odd  <= ramp(depth_odd, shift);
  end

endmodule
