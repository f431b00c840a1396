module flat_sequencer #(
  parameter int LANES = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             restart,
  output logic             finished,
  output logic             read_request,
  output logic [7:0]       read_word,
  input  logic             read_valid,
  input  logic [47:0]      read_data,
  output logic             stepper_load,
  output logic [31:0]      point0,
  output logic [31:0]      point1,
  output logic [31:0]      point2,
  output logic [31:0]      point3,
  input  logic             stepper_ready,
  output logic             issue,
  output logic             box_enable,
  output logic [LANES-1:0] issue_lane,
  output logic             issue_bank,
  output logic [7:0]       issue_addr,
  input  logic             chord_idle,
  output logic [LANES-1:0] attr_we,
  output logic [1:0]       attr_box,
  output logic [15:0]      attr_data
);

  // Two dividers of 20 cycles each take chords in turn, so a chord may be
  // issued only every 10 cycles.
  localparam int ISSUE_GAP = 10;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    COLLECT,
    LOAD,
    STEP,
    DRAIN,
    DONE
  } phase_t;

  phase_t phase;

  logic [LANES-1:0] lane;
  logic [1:0]       box;
  logic [1:0]       segment;
  logic [4:0]       chord;
  logic [2:0]       reads_left;
  logic [2:0]       returns_left;
  logic [1:0]       slot;
  logic [3:0]       gap;
  logic [31:0]      box_start;
  logic [31:0]      point3_read;

  logic last_box;
  logic last_chord;
  logic last_return;

  assign last_box    = lane[LANES-1] && (box == 2'd3);
  assign last_chord  = (chord == 5'd31);
  assign last_return = read_valid && (returns_left == 3'd1);

  assign read_request = (phase == READ);
  assign issue        = (phase == STEP) && stepper_ready && (gap == '0);
  assign stepper_load = (phase == LOAD);
  assign finished     = (phase == DONE);
  assign issue_lane   = lane;
  assign issue_bank   = chord[0];
  assign issue_addr   = {box, segment, chord[4:1]};
  assign point3       = (segment == 2'd3) ? box_start : point3_read;

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase        <= IDLE;
      lane         <= '0;
      box          <= '0;
      segment      <= '0;
      chord        <= '0;
      reads_left   <= '0;
      returns_left <= '0;
      read_word    <= '0;
      gap          <= '0;
    end else if (restart) begin
      phase        <= READ;
      lane         <= LANES'(1);
      box          <= '0;
      segment      <= '0;
      chord        <= '0;
      reads_left   <= 3'd4;
      returns_left <= 3'd4;
      read_word    <= '0;
      gap          <= '0;
    end else begin
      if (gap != '0) begin
        gap <= gap - 4'd1;
      end
      if (read_valid) begin
        returns_left <= returns_left - 3'd1;
      end
      case (phase)
        READ: begin
          read_word  <= read_word + 8'd1;
          reads_left <= reads_left - 3'd1;
          if (reads_left == 3'd1) begin
            phase <= COLLECT;
          end
        end
        COLLECT: begin
          if (last_return) begin
            phase <= LOAD;
          end
        end
        LOAD: begin
          phase <= STEP;
        end
        STEP: begin
          if (issue) begin
            chord <= chord + 5'd1;
            gap   <= 4'(ISSUE_GAP - 1);
            if (last_chord) begin
              segment <= segment + 2'd1;
              if (segment == 2'd3) begin
                box <= box + 2'd1;
                if (box == 2'd3) begin
                  lane <= {lane[LANES-2:0], 1'b0};
                end
              end
              if ((segment == 2'd3) && last_box) begin
                phase <= DRAIN;
              end else begin
                phase <= READ;
              end
              // words 0 to 3, then three more, and two for the last segment
              if (segment == 2'd3) begin
                reads_left   <= 3'd4;
                returns_left <= 3'd4;
              end else if (segment == 2'd2) begin
                reads_left   <= 3'd2;
                returns_left <= 3'd2;
              end else begin
                reads_left   <= 3'd3;
                returns_left <= 3'd3;
              end
            end
          end
        end
        DRAIN: begin
          if (chord_idle) begin
            phase <= DONE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // control points as they return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (restart) begin
      slot <= '0;
    end else if (read_valid) begin
      slot <= (slot == 2'd3) ? 2'd1 : slot + 2'd1;
    end else if ((phase == STEP) && issue && last_chord && (segment == 2'd3)) begin
      slot <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      case (slot)
        2'd0: begin
          point0    <= read_data[31:0];
          box_start <= read_data[31:0];
        end
        2'd1: begin
          point1 <= read_data[31:0];
        end
        2'd2: begin
          point2 <= read_data[31:0];
        end
        default: begin
          point3_read <= read_data[31:0];
        end
      endcase
    end else if (stepper_load) begin
      point0 <= point3_read;
    end
  end

  // attributes from word 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      attr_we    <= '0;
      box_enable <= 1'b0;
    end else if (restart) begin
      attr_we    <= '0;
    end else begin
      attr_we <= (read_valid && (slot == 2'd0)) ? lane : '0;
      if (read_valid && (slot == 2'd0)) begin
        box_enable <= read_data[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid && (slot == 2'd0)) begin
      attr_box  <= box;
      attr_data <= read_data[47:32];
    end
  end

endmodule
