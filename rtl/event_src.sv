module event_src (
  input  logic clk,
  input  logic rst_n,
  input  logic event_pulse,
  input  logic ack_async,
  output logic req
);

  logic ack;
  logic pending;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (event_pulse && (req || ack)) begin
      pending <= 1'b1;
    end else if (!req && !ack) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req <= 1'b0;
    end else if (req && ack) begin
      req <= 1'b0;
    end else if (!req && !ack && (pending || event_pulse)) begin
      req <= 1'b1;
    end
  end

endmodule
