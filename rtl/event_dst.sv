module event_dst (
  input  logic clk,
  input  logic rst_n,
  input  logic req_async,
  output logic ack,
  output logic event_pulse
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
      ack         <= 1'b0;
      event_pulse <= 1'b0;
    end else begin
      event_pulse <= req && !ack;
      ack         <= req;
    end
  end

endmodule
