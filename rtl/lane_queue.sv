module lane_queue #(
  parameter int DEPTH = 12
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        claim,
  input  logic [1:0]  word_miss,
  input  logic [1:0]  push_valid,
  input  logic [1:0]  push_dir,
  input  logic [31:0] push_x,
  output logic        ready,
  output logic        idle,
  output logic        head_valid,
  output logic        head_dir,
  output logic [15:0] head_x
);

  // a read claims two entries when it is issued and a chord that misses the
  // line gives its entry back after the range test, so the read pipeline
  // never has to stall
  logic [4:0] reserved;
  logic [1:0] claimed;
  logic [1:0] released;
  logic       pop;

  assign claimed  = claim ? 2'd2 : 2'd0;
  assign released = 2'(word_miss[0]) + 2'(word_miss[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 5'(claimed) - 5'(released) - 5'(pop);
    end
  end

  assign ready = reserved <= 5'(DEPTH - 2);
  assign idle  = (reserved == '0) && !head_valid;

  // storage
  logic [DEPTH-1:0]       entry_dir;
  logic [DEPTH-1:0][15:0] entry_x;
  logic [3:0]             write_slot;
  logic [3:0]             read_slot;
  logic [4:0]             fill;
  logic [3:0]             second_slot;
  logic [3:0]             write_slot_next;
  logic [3:0]             read_slot_next;

  always_comb begin
    second_slot = write_slot + 4'(push_valid[0]);
    if (second_slot >= 4'(DEPTH)) begin
      second_slot = second_slot - 4'(DEPTH);
    end
    write_slot_next = second_slot + 4'(push_valid[1]);
    if (write_slot_next >= 4'(DEPTH)) begin
      write_slot_next = write_slot_next - 4'(DEPTH);
    end
    read_slot_next = (read_slot == 4'(DEPTH - 1)) ? '0 : read_slot + 4'd1;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push_valid[0] && (write_slot == 4'(i))) begin
        entry_dir[i] <= push_dir[0];
        entry_x[i]   <= push_x[15:0];
      end else if (push_valid[1] && (second_slot == 4'(i))) begin
        entry_dir[i] <= push_dir[1];
        entry_x[i]   <= push_x[31:16];
      end
    end
  end

  assign pop = fill != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= '0;
      read_slot  <= '0;
      fill       <= '0;
      head_valid <= 1'b0;
    end else begin
      write_slot <= write_slot_next;
      fill       <= fill + 5'(push_valid[0]) + 5'(push_valid[1]) - 5'(pop);
      head_valid <= pop;
      if (pop) begin
        read_slot <= read_slot_next;
      end
    end
  end

  // head register
  logic        read_dir;
  logic [15:0] read_x;

  always_comb begin
    read_dir = 1'b0;
    read_x   = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (read_slot == 4'(i)) begin
        read_dir = entry_dir[i];
        read_x   = entry_x[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    head_dir <= read_dir;
    head_x   <= read_x;
  end

endmodule
