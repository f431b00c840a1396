module render_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         select,
  input  logic         header_write,
  input  logic         span_write,
  input  logic [2:0]   slot,
  input  logic [3:0]   count_in,
  input  logic         take_a_in,
  input  logic         take_b_in,
  input  logic [1:0]   combine_in,
  input  logic [3:0]   shift_in,
  input  logic [11:0]  left_in,
  input  logic [11:0]  right_in,
  input  logic         joined_in,
  input  logic         single_in,
  output logic         take_a,
  output logic         take_b,
  output logic [1:0]   combine,
  output logic [3:0]   shift,
  output logic [3:0]   count,
  output logic [207:0] spans
);

  logic header_clock;

  // every entry has its own clock gate instead of a load enable per flop
  clock_gate u_header_gate (
    .clk     (clk),
    .enable  (select && header_write),
    .scan_en (scan_en),
    .gclk    (header_clock)
  );

  // header and span count
  always_ff @(posedge header_clock or negedge rst_n) begin
    if (!rst_n) begin
      take_a  <= 1'b0;
      take_b  <= 1'b0;
      combine <= '0;
      shift   <= '0;
      count   <= '0;
    end else begin
      take_a  <= take_a_in;
      take_b  <= take_b_in;
      combine <= combine_in;
      shift   <= shift_in;
      count   <= count_in;
    end
  end

  // spans, {single, joined, right, left} each
  for (genvar index = 0; index < 8; index++) begin : g_span
    logic        span_clock;
    logic [25:0] entry;

    clock_gate u_span_gate (
      .clk     (clk),
      .enable  (select && span_write && slot == 3'(index)),
      .scan_en (scan_en),
      .gclk    (span_clock)
    );

    always_ff @(posedge span_clock or negedge rst_n) begin
      if (!rst_n) begin
        entry <= '0;
      end else begin
        entry <= {single_in, joined_in, right_in, left_in};
      end
    end

    assign spans[index*26 +: 26] = entry;
  end

endmodule
