module flat_stepper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        load,
  input  logic [31:0] point0,
  input  logic [31:0] point1,
  input  logic [31:0] point2,
  input  logic [31:0] point3,
  input  logic        advance,
  output logic        ready,
  output logic [31:0] start_point,
  output logic [31:0] end_point
);

  // setup pipeline
  logic differences_valid;
  logic coefficients_valid;
  logic prime;
  logic round;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      differences_valid  <= 1'b0;
      coefficients_valid <= 1'b0;
      prime              <= 1'b0;
      round              <= 1'b0;
      ready              <= 1'b0;
    end else if (clear) begin
      differences_valid  <= 1'b0;
      coefficients_valid <= 1'b0;
      prime              <= 1'b0;
      round              <= 1'b0;
      ready              <= 1'b0;
    end else begin
      differences_valid  <= load;
      coefficients_valid <= differences_valid;
      prime              <= coefficients_valid;
      round              <= prime || advance;
      if (load || advance) begin
        ready <= 1'b0;
      end else if (round) begin
        ready <= 1'b1;
      end
    end
  end

  // x in bits 15:0, y in bits 31:16
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis

    logic signed [15:0] control0;
    logic signed [15:0] control1;
    logic signed [15:0] control2;
    logic signed [15:0] control3;

    assign control0 = point0[16*axis +: 16];
    assign control1 = point1[16*axis +: 16];
    assign control2 = point2[16*axis +: 16];
    assign control3 = point3[16*axis +: 16];

    logic signed [15:0] origin;
    logic signed [16:0] delta10;
    logic signed [16:0] delta21;
    logic signed [16:0] delta32;

    always_ff @(posedge clk) begin
      if (load) begin
        origin  <= control0;
        delta10 <= 17'(control1) - 17'(control0);
        delta21 <= 17'(control2) - 17'(control1);
        delta32 <= 17'(control3) - 17'(control2);
      end
    end

    // power-basis coefficients
    logic signed [19:0] coefficient_a;
    logic signed [19:0] coefficient_b;
    logic signed [19:0] coefficient_c;
    logic signed [19:0] curvature;

    assign curvature = 20'(delta21) - 20'(delta10);

    always_ff @(posedge clk) begin
      if (differences_valid) begin
        coefficient_a <= 20'(delta32) - (20'(delta21) <<< 1) + 20'(delta10);
        coefficient_b <= (curvature <<< 1) + curvature;
        coefficient_c <= (20'(delta10) <<< 1) + 20'(delta10);
      end
    end

    // Accumulators are 32 bits and wrap. Every point of the curve lies in
    // the 16-bit hull of its control points, so the position always fits
    // and the wrapped differences still give it exactly.
    logic signed [31:0] position;
    logic signed [31:0] first_difference;
    logic signed [31:0] second_difference;
    logic signed [31:0] third_difference;
    logic signed [31:0] six_a;
    logic [15:0]        rounded;

    assign six_a   = (32'(coefficient_a) <<< 2) + (32'(coefficient_a) <<< 1);
    assign rounded = position[30:15] + 16'(position[14]);

    always_ff @(posedge clk) begin
      if (coefficients_valid) begin
        position          <= 32'(origin) <<< 15;
        first_difference  <= 32'(coefficient_a) + (32'(coefficient_b) <<< 5) + (32'(coefficient_c) <<< 10);
        second_difference <= six_a + (32'(coefficient_b) <<< 6);
        third_difference  <= six_a;
      end else if (prime || advance) begin
        position          <= position + first_difference;
        first_difference  <= first_difference + second_difference;
        second_difference <= second_difference + third_difference;
      end
    end

    // chord end points
    always_ff @(posedge clk) begin
      if (coefficients_valid) begin
        start_point[16*axis +: 16] <= origin;
      end else if (advance) begin
        start_point[16*axis +: 16] <= end_point[16*axis +: 16];
      end
      if (round) begin
        end_point[16*axis +: 16] <= rounded;
      end
    end

  end

endmodule
