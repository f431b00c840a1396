module line_ctl_core #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             line_req_async,
  input  logic [10:0]      line_data_async,
  output logic             line_ack,
  input  logic             frame_req_async,
  output logic             frame_ack,
  output logic             frame_start,
  input  logic             bank_claim,
  output logic             lane_start,
  output logic [10:0]      lane_line,
  input  logic [LANES-1:0] lane_busy,
  output logic             done_req,
  output logic [10:0]      done_data,
  input  logic             done_ack_async,
  output logic             cycles_req,
  output logic [15:0]      cycles_data,
  input  logic             cycles_ack_async
);

  // crossings in
  logic        line_valid;
  logic [10:0] line_number;

  handshake_dst #(
    .WIDTH (11)
  ) u_line_dst (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_async  (line_req_async),
    .data_async (line_data_async),
    .ack        (line_ack),
    .valid      (line_valid),
    .data       (line_number)
  );

  event_dst u_frame_dst (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_async   (frame_req_async),
    .ack         (frame_ack),
    .event_pulse (frame_start)
  );

  // held request, a newer one replaces it
  logic        held_valid;
  logic [10:0] held_line;
  logic        lanes_idle;
  logic        issue;

  assign lanes_idle = !(|lane_busy);
  assign issue      = held_valid && lanes_idle && !lane_start && !bank_claim;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= line_valid || (held_valid && !issue);
    end
  end

  always_ff @(posedge clk) begin
    if (line_valid) begin
      held_line <= line_number;
    end
  end

  // lane start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_start <= 1'b0;
      lane_line  <= '0;
    end else begin
      lane_start <= issue;
      if (issue) begin
        lane_line <= held_line;
      end
    end
  end

  // line cycle count, lane_start cycle through last busy cycle
  logic        line_running;
  logic        line_finish;
  logic [15:0] line_cycles;

  assign line_finish = line_running && lanes_idle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_running <= 1'b0;
    end else if (lane_start) begin
      line_running <= 1'b1;
    end else if (line_finish) begin
      line_running <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_cycles <= '0;
    end else if (lane_start) begin
      line_cycles <= 16'd1;
    end else if (line_running && !lanes_idle && (line_cycles != 16'hFFFF)) begin
      line_cycles <= line_cycles + 16'd1;
    end
  end

  // largest count not yet sent
  logic        unsent_valid;
  logic [15:0] unsent_max;
  logic [15:0] unsent_larger;
  logic        cycles_busy;
  logic        report_send;

  assign report_send   = unsent_valid && !cycles_busy;
  assign unsent_larger = (line_cycles > unsent_max) ? line_cycles : unsent_max;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unsent_valid <= 1'b0;
      unsent_max   <= '0;
    end else begin
      unsent_valid <= line_finish || (unsent_valid && !report_send);
      if (line_finish) begin
        unsent_max <= (unsent_valid && !report_send) ? unsent_larger : line_cycles;
      end
    end
  end

  handshake_src #(
    .WIDTH (16)
  ) u_cycles_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (report_send),
    .send_data (unsent_max),
    .ack_async (cycles_ack_async),
    .req       (cycles_req),
    .req_data  (cycles_data),
    .busy      (cycles_busy)
  );

  // line done
  logic done_busy_unused;

  handshake_src #(
    .WIDTH (11)
  ) u_done_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (line_finish),
    .send_data (lane_line),
    .ack_async (done_ack_async),
    .req       (done_req),
    .req_data  (done_data),
    .busy      (done_busy_unused)
  );

endmodule
