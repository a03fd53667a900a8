// Restoring divider for the pivot reciprocal, two radix-4 quotient digits a cycle.
module ngi_gj_divider (
  input  logic        clk,
  input  logic        load,          // pivot value valid
  input  logic [16:0] pivot,
  input  logic        normalize,
  input  logic        iterate,
  output logic [4:0]  shift,         // n, so that 1/d = q x 2^(n - 33)
  output logic        power_of_two,
  output logic [13:0] upper_early,   // q >> 4, valid in the cycle of the last step
  output logic [17:0] quotient       // q, valid after the last step
);

  // The quotient is q = floor((2^34 + dn) / 2dn), which equals the rounded 2^33 / dn.
  // Its leading digit is known, so only the 16 bits below 2^16 are iterated.

  // PIVOT
  logic [16:0] pivot_q;

  always_ff @(posedge clk) begin
    if (load)
      pivot_q <= pivot;
  end

  // NORMALIZE
  logic [4:0]  top;
  logic        top_nonzero;
  logic [4:0]  shift_next;
  logic [16:0] scaled;
  logic [17:0] divisor_next;
  logic [19:0] triple_next;
  logic [17:0] remainder_first;

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb (
    .value({15'b0, pivot_q}),
    .index(top),
    .nonzero(top_nonzero)
  );

  assign shift_next = 5'd16 - top;
  assign scaled = pivot_q << shift_next;
  assign divisor_next = {scaled, 1'b0};
  assign triple_next = {2'b0, divisor_next} + {1'b0, divisor_next, 1'b0};
  assign remainder_first = ~divisor_next + 18'd2;

  logic [17:0] divisor_q;
  logic [19:0] triple_q;
  logic [17:0] remainder_q;
  logic [15:0] dividend_q;
  logic [15:0] digits_q;
  logic [4:0]  shift_q;
  logic        power_q;

  // DIGIT STEPS
  function automatic logic [19:0] radix4_step(input logic [17:0] remainder, input logic [1:0] bits,
                                             input logic [17:0] divisor, input logic [19:0] triple);
    logic [19:0] partial;
    logic [20:0] minus_one;
    logic [20:0] minus_two;
    logic [20:0] minus_three;
    partial = {remainder, bits};
    minus_one = {1'b0, partial} - {3'b0, divisor};
    minus_two = {1'b0, partial} - {2'b0, divisor, 1'b0};
    minus_three = {1'b0, partial} - {1'b0, triple};
    if (!minus_three[20])
      radix4_step = {2'd3, minus_three[17:0]};
    else if (!minus_two[20])
      radix4_step = {2'd2, minus_two[17:0]};
    else if (!minus_one[20])
      radix4_step = {2'd1, minus_one[17:0]};
    else
      radix4_step = {2'd0, partial[17:0]};
  endfunction

  logic [19:0] first_step;
  logic [19:0] second_step;

  assign first_step = radix4_step(remainder_q, dividend_q[15:14], divisor_q, triple_q);
  assign second_step = radix4_step(first_step[17:0], dividend_q[13:12], divisor_q, triple_q);

  always_ff @(posedge clk) begin
    if (normalize) begin
      divisor_q <= divisor_next;
      triple_q <= triple_next;
      remainder_q <= remainder_first;
      dividend_q <= scaled[15:0];
      shift_q <= shift_next;
      power_q <= scaled[15:0] == 16'b0;
    end else if (iterate) begin
      remainder_q <= second_step[17:0];
      dividend_q <= {dividend_q[11:0], 4'b0};
      digits_q <= {digits_q[11:0], first_step[19:18], second_step[19:18]};
    end
  end

  // RESULT
  assign shift = shift_q;
  assign power_of_two = power_q;
  assign upper_early = power_q ? 14'h2000 : {2'b01, digits_q[11:0]};
  assign quotient = power_q ? 18'h20000 : {2'b01, digits_q};

endmodule
