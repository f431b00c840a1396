module flattener #(
  parameter int LANES = 4
) (
  input  logic             clk,
  // the descriptor pins also take the reset as data, through a synchronizer
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             scan_en,
  input  logic             frame_start,
  input  logic             flatten_hold_async,
  input  logic             lanes_busy,
  output logic             bank_claim,
  output logic             flattening,
  output logic             hold_taken,
  output logic             chords_valid,
  output logic             run_done,
  output logic             overrun,
  output logic [LANES-1:0] chord_we,
  output logic             chord_bank,
  output logic [7:0]       chord_addr,
  output logic [63:0]      chord_data,
  output logic [LANES-1:0] attr_we,
  output logic [1:0]       attr_box,
  output logic [15:0]      attr_data,
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [8:0]       access_addr,
  input  logic [31:0]      access_wdata,
  output logic             access_done,
  output logic [31:0]      access_rdata
);

  // synchronizers
  logic hold;
  logic mem_rst_n;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_hold_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (flatten_hold_async),
    .q     (hold)
  );

  // assertion passes the synchronizer as well
  sync_2ff u_mem_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (mem_rst_n)
  );

  // run control
  logic restart;
  logic finished;

  flat_run u_run (
    .clk          (clk),
    .rst_n        (rst_n),
    .frame_start  (frame_start),
    .hold         (hold),
    .lanes_busy   (lanes_busy),
    .finished     (finished),
    .restart      (restart),
    .bank_claim   (bank_claim),
    .flattening   (flattening),
    .hold_taken   (hold_taken),
    .chords_valid (chords_valid),
    .run_done     (run_done),
    .overrun      (overrun)
  );

  // clock gate
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = flattening || access_valid;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gated_clk)
  );

  // descriptor sram
  logic        read_request;
  logic [7:0]  read_word;
  logic        read_valid;
  logic [47:0] read_data;

  flat_desc_port u_desc_port (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .mem_rst_n    (mem_rst_n),
    .flush        (restart),
    .read_request (read_request),
    .read_word    (read_word),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  // boxes, segments and chords
  logic             stepper_load;
  logic [31:0]      point0;
  logic [31:0]      point1;
  logic [31:0]      point2;
  logic [31:0]      point3;
  logic             stepper_ready;
  logic             issue;
  logic             box_enable;
  logic [LANES-1:0] issue_lane;
  logic             issue_bank;
  logic [7:0]       issue_addr;
  logic             chord_idle;
  logic [31:0]      start_point;
  logic [31:0]      end_point;

  flat_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .finished      (finished),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .stepper_load  (stepper_load),
    .point0        (point0),
    .point1        (point1),
    .point2        (point2),
    .point3        (point3),
    .stepper_ready (stepper_ready),
    .issue         (issue),
    .box_enable    (box_enable),
    .issue_lane    (issue_lane),
    .issue_bank    (issue_bank),
    .issue_addr    (issue_addr),
    .chord_idle    (chord_idle),
    .attr_we       (attr_we),
    .attr_box      (attr_box),
    .attr_data     (attr_data)
  );

  flat_stepper u_stepper (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .load        (stepper_load),
    .point0      (point0),
    .point1      (point1),
    .point2      (point2),
    .point3      (point3),
    .advance     (issue),
    .ready       (stepper_ready),
    .start_point (start_point),
    .end_point   (end_point)
  );

  flat_chord #(
    .LANES (LANES)
  ) u_chord (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .clear       (restart),
    .issue       (issue),
    .start_point (start_point),
    .end_point   (end_point),
    .box_enable  (box_enable),
    .issue_lane  (issue_lane),
    .issue_bank  (issue_bank),
    .issue_addr  (issue_addr),
    .idle        (chord_idle),
    .chord_we    (chord_we),
    .chord_bank  (chord_bank),
    .chord_addr  (chord_addr),
    .chord_data  (chord_data)
  );

endmodule
