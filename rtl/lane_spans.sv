module lane_spans (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic              blank,
  input  logic [1:0]        slot,
  input  logic [1:0]        box,
  input  logic [15:0]       attributes,
  input  logic [15:0]       entry_valid,
  input  logic [15:0]       entry_dir,
  input  logic [15:0][15:0] entry_x,
  output logic              done,
  output logic              span_we,
  output logic [7:0]        span_addr,
  output logic [31:0]       span_data
);

  typedef enum logic [1:0] {
    IDLE,
    WALK,
    CLOSE
  } state_t;

  state_t      state;
  logic [3:0]  index;
  logic        in_span;
  logic [5:0]  winding;
  logic [3:0]  span_count;
  logic [15:0] open_x;
  logic        blank_header;

  // walk step
  logic        fill_nonzero;
  logic        crossing_dir;
  logic [15:0] crossing_x;
  logic [5:0]  winding_next;
  logic        in_span_next;
  logic        last_crossing;

  assign fill_nonzero  = attributes[1];
  assign crossing_dir  = entry_dir[index];
  assign crossing_x    = entry_x[index];
  assign winding_next  = crossing_dir ? winding + 6'd1 : winding - 6'd1;
  assign in_span_next   = fill_nonzero ? (winding_next != '0) : !in_span;
  assign last_crossing = (index == 4'd15) || !entry_valid[index + 4'd1];

  assign done = (state == CLOSE) && !in_span;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      index        <= '0;
      in_span       <= 1'b0;
      winding      <= '0;
      span_count   <= '0;
      blank_header <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            index        <= '0;
            in_span       <= 1'b0;
            winding      <= '0;
            span_count   <= '0;
            blank_header <= blank;
            state        <= (blank || !entry_valid[0]) ? CLOSE : WALK;
          end
        end
        WALK: begin
          in_span  <= in_span_next;
          winding <= winding_next;
          index   <= index + 4'd1;
          if (in_span && !in_span_next) begin
            span_count <= span_count + 4'd1;
          end
          if (last_crossing) begin
            state <= CLOSE;
          end
        end
        CLOSE: begin
          // a span still open closes at the largest column
          if (in_span) begin
            in_span     <= 1'b0;
            span_count <= span_count + 4'd1;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if ((state == WALK) && !in_span && in_span_next) begin
      open_x <= crossing_x;
    end
  end

  // span buffer writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      span_we <= 1'b0;
    end else begin
      span_we <= ((state == WALK) && in_span && !in_span_next) || (state == CLOSE);
    end
  end

  always_ff @(posedge clk) begin
    if (state == WALK) begin
      span_addr <= {slot, box, span_count + 4'd1};
      span_data <= {crossing_x, open_x};
    end else if (in_span) begin
      span_addr <= {slot, box, span_count + 4'd1};
      span_data <= {16'h7fff, open_x};
    end else begin
      span_addr <= {slot, box, 4'd0};
      span_data <= {12'd0, span_count, blank_header ? 16'd0 : attributes};
    end
  end

endmodule
