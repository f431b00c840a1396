module line_ctl_pix (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        vid_frame,
  input  logic        vid_line_start,
  input  logic [10:0] vid_line,
  output logic        strobe,
  output logic [10:0] strobe_line,
  output logic        line_req,
  output logic [10:0] line_data,
  input  logic        line_ack_async,
  output logic        frame_req,
  input  logic        frame_ack_async,
  input  logic        done_req_async,
  input  logic [10:0] done_data_async,
  output logic        done_ack,
  output logic        done_valid,
  output logic [10:0] done_line
);

  // pin registers
  // the pins are sampled in reset as well and only the delayed copies reset high, so a level
  // that is high across the release is no rising edge, while a strobe on the first edge after
  // the release is one
  logic        frame_pin;
  logic        frame_last;
  logic        line_start_pin;
  logic        line_start_last;
  logic [10:0] line_pin;

  always_ff @(posedge clk) begin
    frame_pin      <= vid_frame;
    line_start_pin <= vid_line_start;
    line_pin       <= vid_line;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_last      <= 1'b1;
      line_start_last <= 1'b1;
    end else begin
      frame_last      <= frame_pin;
      line_start_last <= line_start_pin;
    end
  end

  logic frame_rise;
  logic line_start_rise;

  assign frame_rise      = frame_pin && !frame_last;
  assign line_start_rise = line_start_pin && !line_start_last;

  // strobe to the renderer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      strobe      <= 1'b0;
      strobe_line <= '0;
    end else begin
      strobe <= line_start_rise;
      if (line_start_rise) begin
        strobe_line <= line_pin;
      end
    end
  end

  // line request for the next line
  logic line_busy_unused;

  handshake_src #(
    .WIDTH (11)
  ) u_line_src (
    .clk       (clk),
    .rst_n     (rst_n),
    .send      (line_start_rise),
    .send_data (line_pin + 11'd1),
    .ack_async (line_ack_async),
    .req       (line_req),
    .req_data  (line_data),
    .busy      (line_busy_unused)
  );

  // frame start
  event_src u_frame_src (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_pulse (frame_rise),
    .ack_async   (frame_ack_async),
    .req         (frame_req)
  );

  // line done
  handshake_dst #(
    .WIDTH (11)
  ) u_done_dst (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_async  (done_req_async),
    .data_async (done_data_async),
    .ack        (done_ack),
    .valid      (done_valid),
    .data       (done_line)
  );

endmodule
