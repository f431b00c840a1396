module render_combine #(
  parameter int               BOXES       = 16,
  parameter logic [BOXES-1:0] STAGE_START = '0
) (
  input  logic               clk,
  input  logic [BOXES*10-1:0] coverage,
  input  logic [BOXES-1:0]   take,
  input  logic [BOXES*2-1:0] combine,
  output logic [9:0]         key
);

  // parallel prefix sum, the key chain is the critical path
  function automatic logic [10:0] prefix_sum(input logic [9:0] a, input logic [9:0] b, input logic carry_in);
    logic [9:0] g;
    logic [9:0] p;
    g    = a & b;
    p    = a ^ b;
    g[0] = g[0] | (p[0] & carry_in);
    for (int distance = 1; distance < 10; distance = distance * 2) begin
      for (int bit_index = 9; bit_index >= distance; bit_index--) begin
        g[bit_index] = g[bit_index] | (p[bit_index] & g[bit_index-distance]);
        p[bit_index] = p[bit_index] & p[bit_index-distance];
      end
    end
    return {g[9], (a ^ b) ^ {g[8:0], carry_in}};
  endfunction

  // one adder serves all four operations
  function automatic logic [9:0] fold(input logic [9:0] current, input logic [9:0] value,
                                      input logic [1:0] operation);
    logic        add;
    logic [10:0] total;
    logic        carry;
    add   = operation == 2'd3;
    total = prefix_sum(current, add ? value : ~value, !add);
    carry = total[10];
    case (operation)
      2'd0:    return carry ? current : value;
      2'd1:    return carry ? value : current;
      2'd2:    return carry ? total[9:0] : 10'd0;
      default: return carry ? 10'd1023 : total[9:0];
    endcase
  endfunction

  // a box outside the key acts as a union with zero
  for (genvar box = 0; box < BOXES; box++) begin : g_box
    logic [9:0] start;
    logic [9:0] result;

    if (box == 0) begin : g_first
      assign start = '0;
    end else if (STAGE_START[box]) begin : g_stage
      logic [9:0] held;

      always_ff @(posedge clk) begin
        held <= g_box[box-1].result;
      end

      assign start = held;
    end else begin : g_chain
      assign start = g_box[box-1].result;
    end

    assign result = fold(start, coverage[box*10 +: 10] & {10{take[box]}}, combine[box*2 +: 2] & {2{take[box]}});
  end

  assign key = g_box[BOXES-1].result;

endmodule
