// Elimination multiply-subtract old << (16 - n) +- a1 x b1 +- a2 x b2 for one component.
module ngi_gj_engine (
  input  logic         prefetch_clk,   // runs only in fetch cycles
  input  logic         compute_clk,    // runs only in issue cycles
  input  logic [17:0]  first,          // a1, the real part of a[i][k]
  input  logic [17:0]  second,         // a2, the stored imaginary part of a[i][k]
  input  logic         negate_first,
  input  logic         negate_second,
  input  logic [17:0]  old,
  input  logic         swap,           // b1 = RQ and b2 = RI
  input  logic [1:0]   slot,
  input  logic         bypass,         // take the row entry that is being written to its slot
  input  logic [35:0]  product,
  input  logic [4:0]   old_shift,      // 16 - n
  input  logic [107:0] slots,
  output logic [36:0]  difference,
  output logic [35:0]  magnitude
);

  // BOOTH OPERAND REGISTERS
  // The a operands are recoded to radix-4 digits when they are fetched, and the
  // product signs are folded into the digit signs.
  logic [8:0]  first_negative;
  logic [8:0]  first_one;
  logic [8:0]  first_two;
  logic [8:0]  second_negative;
  logic [8:0]  second_one;
  logic [8:0]  second_two;
  logic [17:0] old_q;
  logic [35:0] factor_q;

  function automatic logic [26:0] booth(input logic [17:0] value, input logic negate);
    logic [18:0] padded;
    logic [8:0]  negative;
    logic [8:0]  one;
    logic [8:0]  two;
    padded = {value, 1'b0};
    for (int i = 0; i < 9; i++) begin
      negative[i] = padded[2*i+2] ^ negate;
      one[i] = padded[2*i+1] ^ padded[2*i];
      two[i] = (padded[2*i+2] & ~padded[2*i+1] & ~padded[2*i]) | (~padded[2*i+2] & padded[2*i+1] & padded[2*i]);
    end
    booth = {negative, one, two};
  endfunction

  logic [26:0] first_digits;
  logic [26:0] second_digits;

  assign first_digits = booth(first, negate_first);
  assign second_digits = booth(second, negate_second);

  // A swap of the row factors is done by swapping the recoded a operands, which
  // keeps the multiplexer out of the compute cycle.
  always_ff @(posedge prefetch_clk) begin
    if (swap) begin
      {first_negative, first_one, first_two} <= second_digits;
      {second_negative, second_one, second_two} <= first_digits;
    end else begin
      {first_negative, first_one, first_two} <= first_digits;
      {second_negative, second_one, second_two} <= second_digits;
    end
    old_q <= old;
    if (bypass)
      factor_q <= product;
    else if (slot == 2'd0)
      factor_q <= slots[35:0];
    else if (slot == 2'd1)
      factor_q <= slots[71:36];
    else
      factor_q <= slots[107:72];
  end

  // PARTIAL PRODUCTS
  logic [17:0] first_factor;
  logic [17:0] second_factor;

  assign first_factor = factor_q[17:0];
  assign second_factor = factor_q[35:18];

  logic [37:0] rows [0:20];

  for (genvar i = 0; i < 9; i++) begin : digit
    logic [18:0] first_select;
    logic [18:0] second_select;
    logic [18:0] first_row;
    logic [18:0] second_row;

    assign first_select = first_one[i] ? {first_factor[17], first_factor} : (first_two[i] ? {first_factor, 1'b0} : 19'b0);
    assign second_select = second_one[i] ? {second_factor[17], second_factor} : (second_two[i] ? {second_factor, 1'b0} : 19'b0);
    assign first_row = first_select ^ {19{first_negative[i]}};
    assign second_row = second_select ^ {19{second_negative[i]}};
    assign rows[i] = {19'b0, ~first_row[18], first_row[17:0]} << (2 * i);
    assign rows[9+i] = {19'b0, ~second_row[18], second_row[17:0]} << (2 * i);
  end

  // Negation carries of both products. The first carry row also holds the sign
  // corrections of the flipped row MSBs, which sit above bit 17.
  logic [37:0] first_carries;
  logic [37:0] second_carries;

  for (genvar i = 0; i < 9; i++) begin : carries
    assign first_carries[2*i] = first_negative[i];
    assign first_carries[2*i+1] = 1'b0;
    assign second_carries[2*i] = second_negative[i];
    assign second_carries[2*i+1] = 1'b0;
  end

  assign first_carries[37:18] = 20'hd5556;
  assign second_carries[37:18] = 20'h0;
  assign rows[18] = first_carries;
  assign rows[19] = second_carries;

  logic signed [37:0] old_wide;

  assign old_wide = {{20{old_q[17]}}, old_q};
  assign rows[20] = old_wide <<< old_shift;

  // CARRY-SAVE STAGE
  logic [38*21-1:0] row_bus;
  logic [37:0]      sum;
  logic [37:0]      carry;

  for (genvar r = 0; r < 21; r++) begin : pack
    assign row_bus[38*r +: 38] = rows[r];
  end

  ngi_gj_csa_tree #(
    .ROWS(21),
    .WIDTH(38)
  ) u_tree (
    .rows(row_bus),
    .sum(sum),
    .carry(carry)
  );

  logic [37:0] sum_q;
  logic [37:0] carry_q;

  always_ff @(posedge compute_clk) begin
    sum_q <= sum;
    carry_q <= carry;
  end

  // FINAL ADD
  // The negated result comes from its own adder on the inverted carry-save rows
  // plus two, so the magnitude costs one compressor level instead of an increment.
  logic [37:0] total;
  logic [37:0] inverted_sum;
  logic [37:0] inverted_carry;
  logic [37:0] majority;
  logic [37:0] negated;

  assign total = sum_q + carry_q;
  assign inverted_sum = ~sum_q ^ ~carry_q ^ 38'd2;
  assign majority = (~sum_q & ~carry_q) | (~sum_q & 38'd2) | (~carry_q & 38'd2);
  assign inverted_carry = {majority[36:0], 1'b0};
  assign negated = inverted_sum + inverted_carry;
  assign difference = total[36:0];
  assign magnitude = total[36] ? negated[35:0] : total[35:0];

endmodule
