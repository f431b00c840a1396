`timescale 1ns/1ps

// bound into the bench top, so that the bench files stay as they are
bind trough_msk_tb power_probe u_power_probe ();

module power_probe;

  localparam int LANES = 4;
  localparam int BOXES = 16;

  integer log;
  string  log_path;
  longint core_edges;
  longint pix_edges;
  longint lane_open [LANES];
  longint lane_blank [LANES];
  longint lane_write [LANES];
  longint lane_reads [BOXES];
  longint flattener_open;
  longint flattener_run;
  longint table_open;
  logic   flattening_seen;

  initial begin
    if (!$value$plusargs("power_probe_log=%s", log_path)) begin
      $fatal(1, "power_probe: no +power_probe_log=PATH");
    end
    log = $fopen(log_path, "w");
    if (log == 0) begin
      $fatal(1, "power_probe: cannot write %s", log_path);
    end
    core_edges = 0;
    pix_edges = 0;
    foreach (lane_open[lane]) begin
      lane_open[lane] = 0;
      lane_blank[lane] = 0;
      lane_write[lane] = 0;
    end
    foreach (lane_reads[box]) begin
      lane_reads[box] = 0;
    end
    flattener_open = 0;
    flattener_run = 0;
    table_open = 0;
    flattening_seen = 1'b0;
  end

  // lane signals, gathered so that one process counts and logs them in a fixed order
  logic [LANES-1:0] lane_enable;
  logic [LANES-1:0] lane_blank_busy;
  logic [LANES-1:0] lane_write_only;
  logic [LANES-1:0] lane_read;
  logic [1:0]       lane_box [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_enable[lane] = trough_msk_tb.dut.g_lane[lane].u_lane.clock_enable;
    assign lane_blank_busy[lane] = trough_msk_tb.dut.g_lane[lane].u_lane.busy
        && trough_msk_tb.dut.g_lane[lane].u_lane.blank_line;
    assign lane_write_only[lane] = (trough_msk_tb.dut.g_lane[lane].u_lane.chord_we
        || trough_msk_tb.dut.g_lane[lane].u_lane.attr_we)
        && !trough_msk_tb.dut.g_lane[lane].u_lane.busy && !trough_msk_tb.dut.g_lane[lane].u_lane.start;
    assign lane_read[lane] = trough_msk_tb.dut.g_lane[lane].u_lane.read_issue;
    assign lane_box[lane] = trough_msk_tb.dut.g_lane[lane].u_lane.box;
  end

  // lane starts with the open cycles before this edge, flattener runs and gate enables
  always @(posedge trough_msk_tb.dut.clk_core) begin
    core_edges++;
    if (trough_msk_tb.dut.u_line_ctl_core.lane_start) begin
      $fdisplay(log, "START %0d %0d %0d %0d %0d %0d %0d", core_edges, trough_msk_tb.dut.u_line_ctl_core.lane_line,
                trough_msk_tb.dut.chords_valid, lane_open[0], lane_open[1], lane_open[2], lane_open[3]);
    end
    if (!$isunknown(trough_msk_tb.dut.flattening) && trough_msk_tb.dut.flattening != flattening_seen) begin
      $fdisplay(log, "RUN %0d %0d", core_edges, trough_msk_tb.dut.flattening);
      flattening_seen = trough_msk_tb.dut.flattening;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_enable[lane]) lane_open[lane]++;
      if (lane_blank_busy[lane]) lane_blank[lane]++;
      if (lane_write_only[lane]) lane_write[lane]++;
      if (lane_read[lane]) lane_reads[4 * lane + lane_box[lane]]++;
    end
    if (trough_msk_tb.dut.u_flattener.gate_enable) flattener_open++;
    if (trough_msk_tb.dut.u_flattener.flattening) flattener_run++;
  end

  // strobes with each box's span count
  always @(posedge trough_msk_tb.dut.clk_pix) begin
    pix_edges++;
    if (trough_msk_tb.dut.u_renderer.strobe) begin
      $fwrite(log, "STROBE %0d %0d %0d", pix_edges, trough_msk_tb.dut.u_renderer.strobe_line,
              trough_msk_tb.dut.u_renderer.show_now);
      $fwrite(log, " %0d %0d %0d %0d", trough_msk_tb.dut.u_renderer.g_lane[0].g_box[0].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[0].g_box[1].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[0].g_box[2].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[0].g_box[3].box_count);
      $fwrite(log, " %0d %0d %0d %0d", trough_msk_tb.dut.u_renderer.g_lane[1].g_box[0].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[1].g_box[1].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[1].g_box[2].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[1].g_box[3].box_count);
      $fwrite(log, " %0d %0d %0d %0d", trough_msk_tb.dut.u_renderer.g_lane[2].g_box[0].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[2].g_box[1].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[2].g_box[2].box_count,
              trough_msk_tb.dut.u_renderer.g_lane[2].g_box[3].box_count);
      $fdisplay(log, " %0d %0d %0d %0d", trough_msk_tb.dut.u_renderer.g_lane[3].g_box[0].box_count,
                trough_msk_tb.dut.u_renderer.g_lane[3].g_box[1].box_count,
                trough_msk_tb.dut.u_renderer.g_lane[3].g_box[2].box_count,
                trough_msk_tb.dut.u_renderer.g_lane[3].g_box[3].box_count);
    end
    if (trough_msk_tb.dut.u_renderer.write_valid) table_open++;
  end

  // totals, and END last so that a cut log is seen
  final begin
    $fdisplay(log, "EDGES %0d %0d", core_edges, pix_edges);
    $fdisplay(log, "LANE_OPEN %0d %0d %0d %0d", lane_open[0], lane_open[1], lane_open[2], lane_open[3]);
    $fdisplay(log, "LANE_BLANK %0d %0d %0d %0d", lane_blank[0], lane_blank[1], lane_blank[2], lane_blank[3]);
    $fdisplay(log, "LANE_WRITE %0d %0d %0d %0d", lane_write[0], lane_write[1], lane_write[2], lane_write[3]);
    $fwrite(log, "BOX_READS");
    foreach (lane_reads[box]) $fwrite(log, " %0d", lane_reads[box]);
    $fdisplay(log, "");
    $fdisplay(log, "FLATTENER %0d %0d", flattener_open, flattener_run);
    $fdisplay(log, "TABLE_LOAD %0d", table_open);
    $fdisplay(log, "END");
    $fclose(log);
  end

endmodule
