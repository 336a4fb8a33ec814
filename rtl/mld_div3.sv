// Constant divide by 3 over two pipeline stages
module mld_div3 #(
  parameter int WIDTH = 44,
  parameter int FIRST_LEVELS = 3
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] dividend,
  output logic [WIDTH-1:0] held,
  output logic [WIDTH-1:0] quotient,
  output logic [1:0]       remainder
);

  localparam int DIGITS = (WIDTH + 1) / 2;
  localparam int LEVELS = $clog2(DIGITS);
  localparam int SECOND_LEVELS = LEVELS - FIRST_LEVELS;

  // We read the dividend as base-4 digits. Every digit weighs 1 mod 3, so the
  // remainder of the bits from an even position upward is the sum mod 3 of the
  // digit residues there. A Kogge-Stone suffix scan forms all of these sums,
  // its first levels before the register and the rest after it.

  function automatic logic [1:0] residue(input logic [1:0] digit);
    return (digit == 2'd3) ? 2'd0 : digit;
  endfunction

  function automatic logic [1:0] add_residue(input logic [1:0] left, input logic [1:0] right);
    logic [2:0] sum;
    sum = 3'(left) + 3'(right);
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  // quotient digit of 4 * carry + digit, carry below 3
  function automatic logic [1:0] quotient_digit(input logic [1:0] carry, input logic [1:0] digit);
    logic high;
    logic low;
    high = (carry == 2'd2) | ((carry == 2'd1) & digit[1]);
    low = ((carry == 2'd0) & (digit == 2'd3)) | ((carry == 2'd1) & !digit[1]) | ((carry == 2'd2) & (digit != 2'd0));
    return {high, low};
  endfunction

  // digit residues and first scan levels
  logic [2*DIGITS-1:0] padded;
  logic [1:0]          first_sum [FIRST_LEVELS+1][DIGITS];

  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = dividend;
    for (int j = 0; j < DIGITS; j++) begin
      first_sum[0][j] = residue(padded[2*j +: 2]);
    end
    for (int l = 0; l < FIRST_LEVELS; l++) begin
      for (int j = 0; j < DIGITS; j++) begin
        if (j + (1 << l) < DIGITS) begin
          first_sum[l+1][j] = add_residue(first_sum[l][j], first_sum[l][j + (1 << l)]);
        end else begin
          first_sum[l+1][j] = first_sum[l][j];
        end
      end
    end
  end

  // pipeline register
  logic [1:0] held_sum [DIGITS];

  always_ff @(posedge clk) begin
    held <= dividend;
    for (int j = 0; j < DIGITS; j++) begin
      held_sum[j] <= first_sum[FIRST_LEVELS][j];
    end
  end

  // remaining scan levels
  logic [2*DIGITS-1:0] held_padded;
  logic [1:0]          second_sum [SECOND_LEVELS+1][DIGITS];

  always_comb begin
    held_padded = '0;
    held_padded[WIDTH-1:0] = held;
    for (int j = 0; j < DIGITS; j++) begin
      second_sum[0][j] = held_sum[j];
    end
    for (int l = 0; l < SECOND_LEVELS; l++) begin
      for (int j = 0; j < DIGITS; j++) begin
        if (j + (1 << (l + FIRST_LEVELS)) < DIGITS) begin
          second_sum[l+1][j] = add_residue(second_sum[l][j], second_sum[l][j + (1 << (l + FIRST_LEVELS))]);
        end else begin
          second_sum[l+1][j] = second_sum[l][j];
        end
      end
    end
  end

  // quotient digits from the remainder above each digit
  logic [2*DIGITS-1:0] quotient_padded;

  always_comb begin
    for (int j = 0; j < DIGITS - 1; j++) begin
      quotient_padded[2*j +: 2] = quotient_digit(second_sum[SECOND_LEVELS][j+1], held_padded[2*j +: 2]);
    end
    quotient_padded[2*DIGITS-2 +: 2] = quotient_digit(2'd0, held_padded[2*DIGITS-2 +: 2]);
  end

  assign quotient = quotient_padded[WIDTH-1:0];
  assign remainder = second_sum[SECOND_LEVELS][0];

endmodule
