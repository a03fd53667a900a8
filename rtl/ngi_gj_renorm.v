// Renormalization of one component to the new block exponent, with optional unload negation.
module ngi_gj_renorm (
  input  logic [36:0] value,
  input  logic [5:0]  amount,       // right shift + 17, clamped to 0..56
  input  logic        negate,
  input  logic        unload,       // clamp symmetrically for the unloaded inverse
  output logic [17:0] result
);

  // SHIFT WINDOW
  // The window keeps one guard bit below the result. Values that reach the window
  // always fit 19 bits, because the exponent was chosen from the largest of them.
  logic [54:0]        extended;
  logic [54:0]        shifted;
  logic [54:0]        below;
  logic [18:0]        window;
  logic               sticky;

  assign extended = {value, 18'b0};
  assign shifted = $signed(extended) >>> amount;
  assign below = ~({55{1'b1}} << amount);
  assign window = shifted[18:0];
  assign sticky = |(extended & below);

  // ROUND
  // Ties go away from zero. For a negated result the window is inverted and the
  // increment becomes 0, 1 or 2, which keeps the negation inside the rounding add.
  logic        sign;
  logic [19:0] operand;
  logic [1:0]  increment;
  logic [19:0] total;
  logic [18:0] rounded;

  assign sign = value[36];
  assign operand = negate ? {~window[18], ~window} : {window[18], window};
  assign increment = negate ? {1'b0, ~sticky} + {1'b0, sign | sticky} : {1'b0, ~sign | sticky};
  assign total = operand + {18'b0, increment};
  assign rounded = total[19:1];

  // SATURATE
  logic high;
  logic low;

  assign high = !rounded[18] && rounded[17];
  assign low = rounded[18] && (!rounded[17] || (unload && rounded[16:0] == 17'b0));

  always_comb begin
    if (high)
      result = 18'h1ffff;
    else if (low)
      result = unload ? 18'h20001 : 18'h20000;
    else
      result = rounded[17:0];
  end

endmodule
