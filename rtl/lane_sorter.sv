module lane_sorter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic              insert_valid,
  input  logic              insert_dir,
  input  logic [15:0]       insert_x,
  output logic [15:0]       entry_valid,
  output logic [15:0]       entry_dir,
  output logic [15:0][15:0] entry_x
);

  localparam int DEPTH = 16;

  // a full list drops the crossing
  logic insert_enable;

  assign insert_enable = insert_valid && !entry_valid[DEPTH-1];

  // entries behind the new crossing
  logic [DEPTH-1:0] behind;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      behind[i] = !entry_valid[i] || (signed'(entry_x[i]) > signed'(insert_x));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear) begin
      entry_valid <= '0;
    end else if (insert_enable) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  // compare and shift
  logic [DEPTH-1:0]       neighbour_behind;
  logic [DEPTH-1:0]       neighbour_dir;
  logic [DEPTH-1:0][15:0] neighbour_x;

  assign neighbour_behind = {behind[DEPTH-2:0], 1'b0};
  assign neighbour_dir    = {entry_dir[DEPTH-2:0], 1'b0};
  assign neighbour_x      = {entry_x[DEPTH-2:0], 16'd0};

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_enable && behind[i]) begin
        entry_dir[i] <= neighbour_behind[i] ? neighbour_dir[i] : insert_dir;
        entry_x[i]   <= neighbour_behind[i] ? neighbour_x[i] : insert_x;
      end
    end
  end

endmodule
