module flat_run (
  input  logic clk,
  input  logic rst_n,
  input  logic frame_start,
  input  logic hold,
  input  logic lanes_busy,
  input  logic finished,
  output logic restart,
  output logic bank_claim,
  output logic flattening,
  output logic hold_taken,
  output logic chords_valid,
  output logic run_done,
  output logic overrun
);

  logic active;
  logic start_request;
  logic take;
  logic complete;
  logic bank_claim_next;
  logic active_next;

  // A frame start in the cycle that finishes a run restarts it, because the
  // run still counts as active there. The datapath clears a cycle after the
  // restart request and still shows the old finish in that cycle.
  always_comb begin
    start_request   = frame_start && !hold;
    take            = bank_claim && !lanes_busy;
    complete        = active && finished && !start_request && !restart;
    bank_claim_next = bank_claim ? lanes_busy : (!active && start_request);
    active_next     = take || (active && !complete);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_claim   <= 1'b0;
      active       <= 1'b0;
      flattening   <= 1'b0;
      hold_taken   <= 1'b1;
      chords_valid <= 1'b0;
      run_done     <= 1'b0;
      overrun      <= 1'b0;
      restart      <= 1'b0;
    end else begin
      bank_claim   <= bank_claim_next;
      active       <= active_next;
      flattening   <= bank_claim_next || active_next;
      hold_taken   <= hold && !(bank_claim_next || active_next);
      chords_valid <= complete || (chords_valid && !take);
      run_done     <= complete;
      overrun      <= start_request && (bank_claim || active);
      restart      <= take || (active && start_request);
    end
  end

endmodule
