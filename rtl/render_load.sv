module render_load (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  word,
  input  logic [31:0] data,
  output logic        header_write,
  output logic        span_write,
  output logic [2:0]  slot,
  output logic [3:0]  count,
  output logic        take_a,
  output logic        take_b,
  output logic [1:0]  combine,
  output logic [3:0]  shift,
  output logic [11:0] left,
  output logic [11:0] right,
  output logic        joined,
  output logic        single
);

  localparam int LAST_COLUMN = 1919;
  localparam int DEPTH       = 1023;

  // A depth of DEPTH saturates every ramp, so edges further out than that
  // from every column of the line are clamped there.
  localparam logic signed [15:0] LEFT_LOW   = 16'(1 - DEPTH);
  localparam logic signed [15:0] RIGHT_HIGH = 16'(LAST_COLUMN + DEPTH);
  localparam logic signed [15:0] LAST       = 16'(LAST_COLUMN);

  logic [3:0]         span_count;
  logic [3:0]         filled;
  logic [3:0]         kept;
  logic               box_start;
  logic               enable;
  logic [3:0]         softness;
  logic signed [15:0] left_edge;
  logic signed [15:0] right_edge;
  logic               visible;
  logic [11:0]        previous_right;

  // header fields
  // The header is held until the box's last word, when the table takes it
  // together with the number of spans kept.
  assign box_start = write && word == 4'd0;
  assign enable    = data[0];
  assign softness  = data[9:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_a  <= 1'b0;
      take_b  <= 1'b0;
      combine <= '0;
      shift   <= '0;
    end else if (box_start) begin
      take_a  <= enable & data[4];
      take_b  <= enable & data[5];
      combine <= data[3:2];
      shift   <= (softness >= 4'd10) ? 4'd0 : 4'd10 - softness;
    end
  end

  // span edges
  // Only spans that cover a column of the line are kept, packed from slot 0 in
  // their order. The walk in render_box relies on this.
  assign left_edge  = data[15:0];
  assign right_edge = data[31:16];
  assign visible    = left_edge < right_edge && right_edge > 16'sd0 && left_edge <= LAST;

  assign header_write = write && word == 4'd8;
  assign span_write   = write && word != 4'd0 && word <= span_count && visible;
  assign slot         = filled[2:0];
  assign kept         = filled + 4'd1;
  assign count        = span_write ? kept : filled;
  assign left         = (left_edge < LEFT_LOW) ? LEFT_LOW[11:0] : left_edge[11:0];
  assign right        = (right_edge > RIGHT_HIGH) ? RIGHT_HIGH[11:0] : right_edge[11:0];

  // span starts where the kept one before it ends (never read for slot 0),
  // span is one column wide
  assign joined = left == previous_right;
  assign single = right == left + 12'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_count     <= '0;
      filled         <= '0;
      previous_right <= '0;
    end else if (box_start) begin
      span_count <= data[19:16];
      filled     <= '0;
    end else if (span_write) begin
      filled         <= kept;
      previous_right <= right;
    end
  end

endmodule
