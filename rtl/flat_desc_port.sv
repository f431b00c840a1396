module flat_desc_port (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst_n,
  input  logic        mem_rst_n,
  input  logic        flush,
  input  logic        read_request,
  input  logic [7:0]  read_word,
  output logic        read_valid,
  output logic [47:0] read_data,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [8:0]  access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata
);

  logic [2:0] read_stage;
  logic [2:0] access_stage;
  logic       access_issue;

  // register accesses take the cycles the flattener leaves free, and wait
  // while the pins are held cleared after a reset
  assign access_issue = access_valid && mem_rst_n && !read_request && !(|access_stage) && !access_done;
  assign read_valid   = read_stage[2];

  // macro pins
  logic        men;
  logic        wen;
  logic        ren;
  logic [7:0]  addr;
  logic [31:0] data;
  logic        mask_low;
  logic        mask_high;

  // synchronous clear only, so a reset never moves the enables inside the macro's setup and hold window
  always_ff @(posedge clk) begin
    if (!mem_rst_n) begin
      men <= 1'b0;
      wen <= 1'b0;
      ren <= 1'b0;
    end else begin
      men <= read_request || access_issue;
      wen <= access_issue && access_write;
      ren <= read_request || (access_issue && !access_write);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_request) begin
      addr <= read_word;
    end else if (access_issue) begin
      addr      <= access_addr[8:1];
      data      <= access_wdata;
      mask_low  <= !access_addr[0];
      mask_high <= access_addr[0];
    end
  end

  sram_desc u_descriptors (
    .clk  (clk),
    .men  (men),
    .wen  (wen),
    .ren  (ren),
    .addr (addr),
    .din  ({data[15:0], data}),
    .bm   ({{16{mask_high}}, {32{mask_low}}}),
    .q    (read_data)
  );

  // read data two cycles after the pins
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage   <= '0;
      access_stage <= '0;
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      read_stage   <= flush ? 3'd0 : {read_stage[1:0], read_request};
      access_stage <= {access_stage[1:0], access_issue};
      access_done  <= access_stage[2];
      if (access_stage[2] && !access_write) begin
        access_rdata <= access_addr[0] ? {16'd0, read_data[47:32]} : read_data[31:0];
      end
    end
  end

endmodule
