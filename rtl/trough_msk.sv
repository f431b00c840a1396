module trough_msk #(
  parameter int LANES  = 3,
  parameter int CHAINS = 8
) (
  input  logic              clk_core,
  input  logic              rst_core_n,
  input  logic              clk_pix,
  input  logic              rst_pix_n,
  input  logic              clk_ctl,
  input  logic              rst_ctl_n,
  input  logic              vid_frame,
  input  logic              vid_line_start,
  input  logic [10:0]       vid_line,
  output logic [39:0]       key_data,
  output logic              key_valid,
  input  logic              reg_req,
  input  logic              reg_write,
  input  logic [11:0]       reg_addr,
  input  logic [31:0]       reg_wdata,
  output logic              reg_ack,
  output logic [31:0]       reg_rdata,
  input  logic              scan_en,
  input  logic              scan_mode,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_n;
  logic pix_rst_n;
  logic ctl_rst_n;

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_pix_reset (
    .clk       (clk_pix),
    .rst_in_n  (rst_pix_n),
    .scan_mode (scan_mode),
    .rst_out_n (pix_rst_n)
  );

  reset_sync u_ctl_reset (
    .clk       (clk_ctl),
    .rst_in_n  (rst_ctl_n),
    .scan_mode (scan_mode),
    .rst_out_n (ctl_rst_n)
  );

  // register bridge
  logic        bridge_req;
  logic        bridge_write;
  logic [8:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        access_valid;
  logic        access_write;
  logic [8:0]  access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;

  // status crossings
  logic        flatten_hold;
  logic        flattening;
  logic        hold_taken;
  logic        chords_valid;
  logic        run_done;
  logic        run_done_req;
  logic        run_done_ack;
  logic        overrun;
  logic        overrun_req;
  logic        overrun_ack;
  logic        late_line;
  logic        late_line_req;
  logic        late_line_ack;
  logic        cycles_req;
  logic        cycles_ack;
  logic [15:0] cycles_data;

  // line control crossings
  logic        line_req;
  logic        line_ack;
  logic [10:0] line_req_number;
  logic        done_req;
  logic        done_ack;
  logic [10:0] done_req_number;
  logic        frame_req;
  logic        frame_ack;

  // core side
  logic                   frame_start;
  logic                   bank_claim;
  logic                   lane_start;
  logic [10:0]            lane_line;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       chord_we;
  logic                   chord_bank;
  logic [7:0]             chord_addr;
  logic [63:0]            chord_data;
  logic [LANES-1:0]       attr_we;
  logic [1:0]             attr_box;
  logic [15:0]            attr_data;
  logic [LANES-1:0]       span_we;
  logic [LANES*8-1:0]     span_waddr;
  logic [LANES*32-1:0]    span_wdata;

  // pixel side
  logic                   strobe;
  logic [10:0]            strobe_line;
  logic                   done_valid;
  logic [10:0]            done_line;
  logic                   span_re;
  logic [7:0]             span_raddr;
  logic [LANES*32-1:0]    span_rdata;

  reg_if u_reg_if (
    .clk              (clk_ctl),
    .rst_n            (ctl_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .bridge_req       (bridge_req),
    .bridge_write     (bridge_write),
    .bridge_addr      (bridge_addr),
    .bridge_wdata     (bridge_wdata),
    .bridge_ack_async (bridge_ack),
    .bridge_rdata     (bridge_rdata),
    .flatten_hold     (flatten_hold),
    .flattening_async (flattening),
    .hold_taken_async (hold_taken),
    .chords_valid_async (chords_valid),
    .run_done_req     (run_done_req),
    .run_done_ack     (run_done_ack),
    .overrun_req      (overrun_req),
    .overrun_ack      (overrun_ack),
    .late_line_req    (late_line_req),
    .late_line_ack    (late_line_ack),
    .cycles_req       (cycles_req),
    .cycles_data      (cycles_data),
    .cycles_ack       (cycles_ack)
  );

  reg_bridge_core u_reg_bridge_core (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .req_async    (bridge_req),
    .write_async  (bridge_write),
    .addr_async   (bridge_addr),
    .wdata_async  (bridge_wdata),
    .ack          (bridge_ack),
    .rdata        (bridge_rdata),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  flattener #(
    .LANES (LANES)
  ) u_flattener (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .flatten_hold_async (flatten_hold),
    .lanes_busy         (lane_start || (|lane_busy)),
    .bank_claim         (bank_claim),
    .flattening         (flattening),
    .hold_taken         (hold_taken),
    .chords_valid       (chords_valid),
    .run_done           (run_done),
    .overrun            (overrun),
    .chord_we           (chord_we),
    .chord_bank         (chord_bank),
    .chord_addr         (chord_addr),
    .chord_data         (chord_data),
    .attr_we            (attr_we),
    .attr_box           (attr_box),
    .attr_data          (attr_data),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_done        (access_done),
    .access_rdata       (access_rdata)
  );

  event_src u_run_done_src (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .event_pulse (run_done),
    .ack_async   (run_done_ack),
    .req         (run_done_req)
  );

  event_src u_overrun_src (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .event_pulse (overrun),
    .ack_async   (overrun_ack),
    .req         (overrun_req)
  );

  line_ctl_core #(
    .LANES (LANES)
  ) u_line_ctl_core (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .line_req_async   (line_req),
    .line_data_async  (line_req_number),
    .line_ack         (line_ack),
    .frame_req_async  (frame_req),
    .frame_ack        (frame_ack),
    .frame_start      (frame_start),
    .bank_claim       (bank_claim),
    .lane_start       (lane_start),
    .lane_line        (lane_line),
    .lane_busy        (lane_busy),
    .done_req         (done_req),
    .done_data        (done_req_number),
    .done_ack_async   (done_ack),
    .cycles_req       (cycles_req),
    .cycles_data      (cycles_data),
    .cycles_ack_async (cycles_ack)
  );

  for (genvar lane_index = 0; lane_index < LANES; lane_index++) begin : g_lane

    lane u_lane (
      .clk          (clk_core),
      .rst_n        (core_rst_n),
      .scan_en      (scan_en),
      .start        (lane_start),
      .line         (lane_line),
      .chords_valid (chords_valid),
      .busy         (lane_busy[lane_index]),
      .chord_we     (chord_we[lane_index]),
      .chord_bank   (chord_bank),
      .chord_addr   (chord_addr),
      .chord_data   (chord_data),
      .attr_we      (attr_we[lane_index]),
      .attr_box     (attr_box),
      .attr_data    (attr_data),
      .span_we      (span_we[lane_index]),
      .span_addr    (span_waddr[lane_index*8 +: 8]),
      .span_data    (span_wdata[lane_index*32 +: 32])
    );

    sram_span u_span_buffer (
      .clk_a  (clk_core),
      .a_wen  (span_we[lane_index]),
      .a_addr (span_waddr[lane_index*8 +: 8]),
      .a_din  (span_wdata[lane_index*32 +: 32]),
      .clk_b  (clk_pix),
      .b_ren  (span_re),
      .b_addr (span_raddr),
      .b_q    (span_rdata[lane_index*32 +: 32])
    );

  end

  line_ctl_pix u_line_ctl_pix (
    .clk             (clk_pix),
    .rst_n           (pix_rst_n),
    .vid_frame       (vid_frame),
    .vid_line_start  (vid_line_start),
    .vid_line        (vid_line),
    .strobe          (strobe),
    .strobe_line     (strobe_line),
    .line_req        (line_req),
    .line_data       (line_req_number),
    .line_ack_async  (line_ack),
    .frame_req       (frame_req),
    .frame_ack_async (frame_ack),
    .done_req_async  (done_req),
    .done_data_async (done_req_number),
    .done_ack        (done_ack),
    .done_valid      (done_valid),
    .done_line       (done_line)
  );

  renderer #(
    .LANES (LANES)
  ) u_renderer (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .scan_en     (scan_en),
    .strobe      (strobe),
    .strobe_line (strobe_line),
    .done_valid  (done_valid),
    .done_line   (done_line),
    .span_re     (span_re),
    .span_raddr  (span_raddr),
    .span_rdata  (span_rdata),
    .key_data    (key_data),
    .key_valid   (key_valid),
    .late_line   (late_line)
  );

  event_src u_late_line_src (
    .clk         (clk_pix),
    .rst_n       (pix_rst_n),
    .event_pulse (late_line),
    .ack_async   (late_line_ack),
    .req         (late_line_req)
  );

  // chains are stitched in the layout
  assign scan_out = '0;

endmodule
