module reg_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        req_async,
  input  logic        write_async,
  input  logic [8:0]  addr_async,
  input  logic [31:0] wdata_async,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        access_valid,
  output logic        access_write,
  output logic [8:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic req;
  logic req_dropped;
  logic start;
  logic finish;
  logic complete;

  sync_2ff u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req_async),
    .q     (req)
  );

  assign start    = req && !access_valid && !ack;
  assign finish   = access_valid && access_done;
  assign complete = finish && req && !req_dropped;

  // access to the flattener
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else if (start) begin
      access_valid <= 1'b1;
    end else if (finish) begin
      access_valid <= 1'b0;
    end
  end

  // payload is held by the clk_ctl side under req
  always_ff @(posedge clk) begin
    if (start) begin
      access_write <= write_async;
      access_addr  <= addr_async;
      access_wdata <= wdata_async;
    end
  end

  // a request that falls during the access was withdrawn by a clk_ctl reset.
  // the access still finishes but is not acknowledged, so a new request
  // raised before it finishes cannot take its ack.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_dropped <= 1'b0;
    end else if (start) begin
      req_dropped <= 1'b0;
    end else if (access_valid && !req) begin
      req_dropped <= 1'b1;
    end
  end

  // four-phase ack
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (complete) begin
      ack <= 1'b1;
    end else if (!req) begin
      ack <= 1'b0;
    end
  end

  // no reset, so the data stays put under an ack cut short by a reset
  always_ff @(posedge clk) begin
    if (complete) begin
      rdata <= access_rdata;
    end
  end

endmodule
