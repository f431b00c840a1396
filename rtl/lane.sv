module lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [10:0] line,
  input  logic        chords_valid,
  output logic        busy,
  input  logic        chord_we,
  input  logic        chord_bank,
  input  logic [7:0]  chord_addr,
  input  logic [63:0] chord_data,
  input  logic        attr_we,
  input  logic [1:0]  attr_box,
  input  logic [15:0] attr_data,
  output logic        span_we,
  output logic [7:0]  span_addr,
  output logic [31:0] span_data
);

  // clock gate
  logic lane_clk;
  logic clock_enable;

  // bank and attribute writes arrive while the lane is idle, so their
  // strobes open the gate too
  assign clock_enable = start || busy || chord_we || attr_we;

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .gclk    (lane_clk)
  );

  // box attributes
  logic [3:0][15:0] attributes;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      attributes <= '0;
    end else if (attr_we) begin
      attributes[attr_box] <= attr_data;
    end
  end

  // line control
  typedef enum logic [2:0] {
    IDLE,
    READ,
    DRAIN,
    SPANS,
    FINISH
  } state_t;

  state_t      state;
  logic [10:0] line_number;
  logic        blank_line;
  logic [1:0]  box;
  logic [5:0]  read_index;
  logic        read_issue;
  logic        queue_ready;
  logic        queue_idle;
  logic        spans_start;
  logic        spans_done;

  assign read_issue  = (state == READ) && queue_ready;
  assign spans_start = (state == DRAIN) && queue_idle;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      busy        <= 1'b0;
      line_number <= '0;
      blank_line  <= 1'b0;
      box         <= '0;
      read_index  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            busy        <= 1'b1;
            line_number <= line;
            blank_line  <= !chords_valid;
            box         <= '0;
            read_index  <= '0;
            state       <= chords_valid ? READ : DRAIN;
          end
        end
        READ: begin
          if (read_issue) begin
            read_index <= read_index + 6'd1;
            if (read_index == 6'd63) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (queue_idle) begin
            state <= SPANS;
          end
        end
        SPANS: begin
          if (spans_done) begin
            box <= box + 2'd1;
            if (box == 2'd3) begin
              state <= FINISH;
            end else begin
              state <= blank_line ? DRAIN : READ;
            end
          end
        end
        FINISH: begin
          busy  <= 1'b0;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // bank reads
  logic       read_enable;
  logic [7:0] read_address;
  logic       word_valid_delayed;
  logic       word_valid;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable        <= 1'b0;
      word_valid_delayed <= 1'b0;
      word_valid         <= 1'b0;
    end else begin
      read_enable        <= read_issue;
      word_valid_delayed <= read_enable;
      word_valid         <= word_valid_delayed;
    end
  end

  always_ff @(posedge lane_clk) begin
    read_address <= {box, read_index};
  end

  // chord banks
  logic [1:0]       bank_write;
  logic [1:0][63:0] bank_word;

  assign bank_write[0] = chord_we && !chord_bank;
  assign bank_write[1] = chord_we && chord_bank;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    sram_chord u_bank (
      .clk  (lane_clk),
      .men  (read_enable || bank_write[bank]),
      .wen  (bank_write[bank]),
      .ren  (read_enable),
      .addr (read_enable ? read_address : chord_addr),
      .din  (chord_data),
      .q    (bank_word[bank])
    );
  end

  // crossing units
  logic [1:0]       word_miss;
  logic [1:0]       crossing_valid;
  logic [1:0]       crossing_dir;
  logic [1:0][15:0] crossing_x;

  for (genvar bank = 0; bank < 2; bank++) begin : g_cross
    lane_cross u_cross (
      .clk            (lane_clk),
      .rst_n          (rst_n),
      .line           (line_number),
      .word_valid     (word_valid),
      .word           (bank_word[bank]),
      .word_miss      (word_miss[bank]),
      .crossing_valid (crossing_valid[bank]),
      .crossing_dir   (crossing_dir[bank]),
      .crossing_x     (crossing_x[bank])
    );
  end

  // crossing queue
  logic        head_valid;
  logic        head_dir;
  logic [15:0] head_x;

  lane_queue u_queue (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .claim      (read_issue),
    .word_miss  (word_miss),
    .push_valid (crossing_valid),
    .push_dir   (crossing_dir),
    .push_x     (crossing_x),
    .ready      (queue_ready),
    .idle       (queue_idle),
    .head_valid (head_valid),
    .head_dir   (head_dir),
    .head_x     (head_x)
  );

  // insertion sorter
  logic [15:0]       entry_valid;
  logic [15:0]       entry_dir;
  logic [15:0][15:0] entry_x;

  lane_sorter u_sorter (
    .clk          (lane_clk),
    .rst_n        (rst_n),
    .clear        (spans_done),
    .insert_valid (head_valid),
    .insert_dir   (head_dir),
    .insert_x     (head_x),
    .entry_valid  (entry_valid),
    .entry_dir    (entry_dir),
    .entry_x      (entry_x)
  );

  // span former and writer
  lane_spans u_spans (
    .clk         (lane_clk),
    .rst_n       (rst_n),
    .start       (spans_start),
    .blank       (blank_line),
    .slot        (line_number[1:0]),
    .box         (box),
    .attributes  (attributes[box]),
    .entry_valid (entry_valid),
    .entry_dir   (entry_dir),
    .entry_x     (entry_x),
    .done        (spans_done),
    .span_we     (span_we),
    .span_addr   (span_addr),
    .span_data   (span_data)
  );

endmodule
