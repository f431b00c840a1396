module handshake_dst #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_async,
  input  logic [WIDTH-1:0] data_async,
  output logic             ack,
  output logic             valid,
  output logic [WIDTH-1:0] data
);

  logic req;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack   <= 1'b0;
      valid <= 1'b0;
    end else begin
      valid <= req && !ack;
      ack   <= req;
    end
  end

  // the payload is stable while the synchronized request is high
  always_ff @(posedge clk) begin
    if (req && !ack) begin
      data <= data_async;
    end
  end

endmodule
