module handshake_src #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             send,
  input  logic [WIDTH-1:0] send_data,
  input  logic             ack_async,
  output logic             req,
  output logic [WIDTH-1:0] req_data,
  output logic             busy
);

  logic             ack;
  logic             waiting;
  logic             pending;
  logic [WIDTH-1:0] pending_data;

  sync_2ff u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack_async),
    .q     (ack)
  );

  // four-phase: raise req, wait for ack, drop req, wait for ack to fall
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req     <= 1'b0;
      waiting <= 1'b0;
    end else if (req && ack) begin
      req     <= 1'b0;
      waiting <= 1'b1;
    end else if (waiting && !ack) begin
      waiting <= 1'b0;
    end else if (!req && !waiting && !ack && (pending || send)) begin
      req <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!req && !waiting && !ack && send) begin
      req_data <= send_data;
    end else if (!req && !waiting && !ack && pending) begin
      req_data <= pending_data;
    end
  end

  // a newer transfer replaces one that waits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (send && (req || waiting || ack)) begin
      pending <= 1'b1;
    end else if (!req && !waiting && !ack) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      pending_data <= send_data;
    end
  end

  assign busy = req || waiting || ack || pending;

endmodule
