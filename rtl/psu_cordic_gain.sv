// CORDIC gain compensation

module psu_cordic_gain (
  input  logic               clk,
  input  logic signed [21:0] value,
  input  logic signed [7:0]  partner,
  input  logic               partner_negate,
  input  logic [1:0]         total_top,
  input  logic signed [6:0]  step,
  input  logic               step_negate,
  output logic signed [21:0] compensated
);

  // 39797 is 2^16 divided by the gain of 16 iterations, rounded. It is applied in its
  // signed-digit form 2^15 + 2^13 - 2^10 - 2^7 - 2^4 + 2^2 + 1, which needs seven rows.
  localparam int WIDTH = 38;
  localparam int DIGITS = 7;
  localparam int MAX_ROWS = 8;
  localparam int SHIFT [DIGITS] = '{0, 2, 4, 7, 10, 13, 15};
  localparam logic [DIGITS-1:0] MINUS = 7'b0011100;
  localparam logic [WIDTH-1:0] SCALE = WIDTH'(39797);
  localparam logic [WIDTH-1:0] ROUND_HALF = WIDTH'(32768);
  localparam logic [WIDTH-1:0] WRAP = SCALE << 22;

  logic [WIDTH-1:0] value_sum;
  logic [WIDTH-1:0] value_carry;
  logic [WIDTH-1:0] partner_sum;
  logic [WIDTH-1:0] partner_carry;
  logic [WIDTH-1:0] early_sum;
  logic [WIDTH-1:0] early_carry;
  logic [WIDTH-1:0] held_sum;
  logic [WIDTH-1:0] held_carry;
  logic             held_negate;
  logic [WIDTH-1:0] late_terms;
  // Only bits 37 to 16 are kept, because the gain is below one.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WIDTH-1:0] total;
  /* verilator lint_on UNUSEDSIGNAL */

  // The last two iterations and the scale are split over two cycles. In the first, with
  // x' = value + partner (negated when asked) and x'' = x' + step, the product SCALE * x'
  // is reduced to a sum and a carry word. The second adds SCALE * step, takes back the
  // 22-bit wrap of x', and resolves the carries. The result is the same as
  // (x'' * SCALE + 2^15) >>> 16 on the wrapped x'.

  // scale the value, with the half and a one for each subtracted digit
  always_comb begin
    logic [WIDTH-1:0] rows [MAX_ROWS];
    logic [WIDTH-1:0] widened;

    widened = WIDTH'(value);
    rows[DIGITS] = ROUND_HALF;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = widened << SHIFT[digit];
      if (MINUS[digit]) begin
        rows[digit]  = ~rows[digit];
        rows[DIGITS] = rows[DIGITS] + WIDTH'(1);
      end
    end
    reduce(rows, DIGITS + 1, value_sum, value_carry);
  end

  // Scale the partner unsigned of its sign, which arrives later. Its negation is
  // -(s + c) = ~s + ~c + 2, and the 2 is added in the second cycle.
  always_comb begin
    logic [WIDTH-1:0] rows [MAX_ROWS];
    logic [WIDTH-1:0] widened;
    logic [WIDTH-1:0] ones;

    widened = WIDTH'(partner);
    ones = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      rows[digit] = widened << SHIFT[digit];
      if (MINUS[digit]) begin
        rows[digit] = ~rows[digit];
        ones = ones + WIDTH'(1);
      end
    end
    rows[DIGITS] = ones;
    reduce(rows, DIGITS + 1, partner_sum, partner_carry);
  end

  // join the two products
  always_comb begin
    logic [WIDTH-1:0] rows [MAX_ROWS];

    rows = '{default: '0};
    rows[0] = value_sum;
    rows[1] = value_carry;
    rows[2] = partner_sum ^ {WIDTH{partner_negate}};
    rows[3] = partner_carry ^ {WIDTH{partner_negate}};
    reduce(rows, 4, early_sum, early_carry);
  end

  always_ff @(posedge clk) begin
    held_sum    <= early_sum;
    held_carry  <= early_carry;
    held_negate <= partner_negate;
  end

  // add the last step and take back the wrap of x'
  always_comb begin
    late_terms = step_negate ? SCALE : '0;
    if (held_negate) begin
      late_terms = late_terms + WIDTH'(2);
    end
    if (total_top == 2'b01) begin
      late_terms = late_terms - WRAP;
    end else if (total_top == 2'b10) begin
      late_terms = late_terms + WRAP;
    end
  end

  assign total       = held_sum + held_carry + WIDTH'($signed(step ^ {7{step_negate}})) * SCALE + late_terms;
  assign compensated = total[37:16];

  // Reduce rows to a sum and a carry word by layers of full adders, modulo 2^WIDTH
  function automatic void reduce(input logic [WIDTH-1:0] rows [MAX_ROWS], input int count,
                                 output logic [WIDTH-1:0] sum, output logic [WIDTH-1:0] carry);
    logic [WIDTH-1:0] level [MAX_ROWS];
    logic [WIDTH-1:0] next [MAX_ROWS];
    int               left;
    int               groups;

    level = rows;
    left  = count;
    for (int depth = 0; depth < MAX_ROWS - 2; depth++) begin
      next   = level;
      groups = left / 3;
      for (int group = 0; group < MAX_ROWS / 3; group++) begin
        if (group < groups) begin
          next[2*group]     = level[3*group] ^ level[3*group+1] ^ level[3*group+2];
          next[2*group + 1] = ((level[3*group] & level[3*group+1]) | (level[3*group] & level[3*group+2])
                              | (level[3*group+1] & level[3*group+2])) << 1;
        end
      end
      for (int rest = 0; rest < 2; rest++) begin
        if (rest < left % 3) begin
          next[2*groups + rest] = level[3*groups + rest];
        end
      end
      left  = 2 * groups + left % 3;
      level = next;
    end
    sum   = level[0];
    carry = level[1];
  endfunction

endmodule
