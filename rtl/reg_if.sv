module reg_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        bridge_req,
  output logic        bridge_write,
  output logic [8:0]  bridge_addr,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack_async,
  input  logic [31:0] bridge_rdata,
  output logic        flatten_hold,
  input  logic        flattening_async,
  input  logic        hold_taken_async,
  input  logic        chords_valid_async,
  input  logic        run_done_req,
  output logic        run_done_ack,
  input  logic        overrun_req,
  output logic        overrun_ack,
  input  logic        late_line_req,
  output logic        late_line_ack,
  input  logic        cycles_req,
  input  logic [15:0] cycles_data,
  output logic        cycles_ack
);

  // pin registers
  logic        req_pin;
  logic        write_pin;
  logic [11:0] addr_pin;
  logic [31:0] wdata_pin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_pin <= 1'b0;
    end else begin
      req_pin <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    write_pin <= reg_write;
    addr_pin  <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  // address decode
  logic descriptor_hit;
  logic control_hit;
  logic status_hit;
  logic frame_count_hit;
  logic line_cycles_hit;

  assign descriptor_hit  = addr_pin[11:9] == 3'd0;
  assign control_hit     = addr_pin == 12'h800;
  assign status_hit      = addr_pin == 12'h801;
  assign frame_count_hit = addr_pin == 12'h802;
  assign line_cycles_hit = addr_pin == 12'h803;

  // access strobes
  logic armed;
  logic bridge_ack;
  logic access_open;
  logic local_strobe;
  logic write_strobe;

  // kept through synthesis, so a metal-only change can find them
  (* keep *) logic read_strobe;
  (* keep *) logic status_read;
  logic line_cycles_read;
  logic bridge_launch;
  logic bridge_finish;

  assign access_open      = req_pin && armed;
  assign local_strobe     = access_open && !descriptor_hit;
  assign read_strobe      = local_strobe && !write_pin;
  assign write_strobe     = local_strobe && write_pin;
  assign status_read      = read_strobe && status_hit;
  assign line_cycles_read = read_strobe && line_cycles_hit;
  assign bridge_launch    = access_open && descriptor_hit && !bridge_req && !bridge_ack;
  assign bridge_finish    = bridge_req && bridge_ack;

  // a request held past its ack must fall before the next access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b1;
    end else if (!req_pin) begin
      armed <= 1'b1;
    end else if (local_strobe || bridge_finish) begin
      armed <= 1'b0;
    end
  end

  // register bridge
  // the ack synchronizer resets high, so after a reset no access is launched
  // until the core side's ack has been seen low (it can still be high from
  // the last access when clk_core runs slow or stopped).
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_bridge_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_ack_async),
    .q     (bridge_ack)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bridge_req <= 1'b0;
    end else if (bridge_launch) begin
      bridge_req <= 1'b1;
    end else if (bridge_finish) begin
      bridge_req <= 1'b0;
    end
  end

  // no reset, so a reset cannot change the payload under a pending request
  always_ff @(posedge clk) begin
    if (bridge_launch) begin
      bridge_write <= write_pin;
      bridge_addr  <= addr_pin[8:0];
      bridge_wdata <= wdata_pin;
    end
  end

  // control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flatten_hold <= 1'b1;
    end else if (write_strobe && control_hit) begin
      flatten_hold <= wdata_pin[0];
    end
  end

  // live status
  logic flattening;
  logic hold_taken;
  logic chords_valid;

  sync_2ff #(
    .WIDTH (3)
  ) u_level_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({chords_valid_async, hold_taken_async, flattening_async}),
    .q     ({chords_valid, hold_taken, flattening})
  );

  // status events
  logic run_done_event;
  logic overrun_event;
  logic late_line_event;

  event_dst u_run_done_dst (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_async   (run_done_req),
    .ack         (run_done_ack),
    .event_pulse (run_done_event)
  );

  event_dst u_overrun_dst (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_async   (overrun_req),
    .ack         (overrun_ack),
    .event_pulse (overrun_event)
  );

  event_dst u_late_line_dst (
    .clk         (clk),
    .rst_n       (rst_n),
    .req_async   (late_line_req),
    .ack         (late_line_ack),
    .event_pulse (late_line_event)
  );

  // sticky bits, set again by an event in the clearing read
  logic late_line;
  logic flatten_overrun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_line       <= 1'b0;
      flatten_overrun <= 1'b0;
    end else begin
      late_line       <= (late_line && !status_read) || late_line_event;
      flatten_overrun <= (flatten_overrun && !status_read) || overrun_event;
    end
  end

  // frame count
  logic [15:0] frame_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (run_done_event) begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // line cycles
  logic        cycles_valid;
  logic [15:0] cycles_report;
  logic [15:0] line_cycles_max;

  handshake_dst #(
    .WIDTH (16)
  ) u_cycles_dst (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_async  (cycles_req),
    .data_async (cycles_data),
    .ack        (cycles_ack),
    .valid      (cycles_valid),
    .data       (cycles_report)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_cycles_max <= '0;
    end else if (line_cycles_read) begin
      line_cycles_max <= cycles_valid ? cycles_report : 16'd0;
    end else if (cycles_valid && (cycles_report > line_cycles_max)) begin
      line_cycles_max <= cycles_report;
    end
  end

  // read data
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (control_hit) begin
      local_rdata[0] = flatten_hold;
    end
    if (status_hit) begin
      local_rdata[4:0] = {flatten_overrun, late_line, chords_valid, hold_taken, flattening};
    end
    if (frame_count_hit) begin
      local_rdata[15:0] = frame_count;
    end
    if (line_cycles_hit) begin
      local_rdata[15:0] = line_cycles_max;
    end
  end

  // port outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= local_strobe || bridge_finish;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (bridge_finish) begin
      reg_rdata <= bridge_write ? 32'd0 : bridge_rdata;
    end else if (local_strobe) begin
      reg_rdata <= write_pin ? 32'd0 : local_rdata;
    end
  end

endmodule
