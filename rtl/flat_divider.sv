module flat_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [15:0] dividend,
  input  logic [15:0] divisor,
  input  logic signed [16:0] multiplier,
  output logic        busy,
  output logic        done,
  output logic [18:0] quotient,
  output logic signed [35:0] product
);

  localparam int STEPS = 19;

  logic        stepping;
  logic        accumulating;
  logic        first_product;
  logic [4:0]  count;
  logic [15:0] remainder;
  logic [18:0] dividend_rest;
  logic [15:0] divisor_held;
  logic signed [16:0] multiplier_held;
  logic        saturated;
  logic        last_bit;

  logic [16:0] shifted;
  logic        fits;
  logic [15:0] difference;
  logic        quotient_bit;
  logic signed [35:0] product_base;
  logic signed [35:0] product_sum;
  logic signed [35:0] product_next;

  // restoring step
  always_comb begin
    shifted      = {remainder, dividend_rest[18]};
    fits         = (shifted >= {1'b0, divisor_held});
    difference   = shifted[15:0] - divisor_held;
    quotient_bit = saturated || fits;
  end

  // product of the multiplier and the quotient, one bit behind
  always_comb begin
    product_base = first_product ? 36'sd0 : (product <<< 1);
    product_sum  = product_base + 36'(multiplier_held);
    product_next = last_bit ? product_sum : product_base;
  end

  // step control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stepping      <= 1'b0;
      accumulating  <= 1'b0;
      first_product <= 1'b0;
      done          <= 1'b0;
      count         <= '0;
    end else if (clear) begin
      stepping      <= 1'b0;
      accumulating  <= 1'b0;
      first_product <= 1'b0;
      done          <= 1'b0;
      count         <= '0;
    end else begin
      accumulating  <= stepping;
      first_product <= stepping && (count == 5'(STEPS));
      done          <= stepping && (count == 5'd1);
      if (start) begin
        stepping <= 1'b1;
        count    <= 5'(STEPS);
      end else if (stepping) begin
        count    <= count - 5'd1;
        stepping <= (count != 5'd1);
      end
    end
  end

  assign busy = stepping || accumulating;

  // The top four dividend bits are consumed at the start. When they already
  // reach the divisor the quotient needs more than 19 bits, so every later
  // bit is forced to one to give the saturated slope and its product.
  // The last product step falls in the done cycle, where a new start may
  // already load the next operands. The product is read one cycle later,
  // before the next operation's first product step.
  always_ff @(posedge clk) begin
    if (start) begin
      remainder       <= {12'd0, dividend[15:12]};
      dividend_rest   <= {dividend[11:0], 7'd0};
      divisor_held    <= divisor;
      multiplier_held <= multiplier;
      saturated       <= ({12'd0, dividend[15:12]} >= divisor);
    end else if (stepping) begin
      remainder     <= fits ? difference : shifted[15:0];
      dividend_rest <= {dividend_rest[17:0], 1'b0};
      quotient      <= {quotient[17:0], quotient_bit};
      last_bit      <= quotient_bit;
    end
    if (accumulating) begin
      product <= product_next;
    end
  end

endmodule
