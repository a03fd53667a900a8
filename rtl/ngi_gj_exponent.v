// Block exponent tracking and the renormalization shifts of the swept matrix.
module ngi_gj_exponent (
  input  logic        clk,
  input  logic        capture_clk,    // runs only while results arrive
  input  logic        load,
  input  logic [11:0] exponent_in,
  input  logic        clear,
  input  logic        row_top,
  input  logic [35:0] row_value,      // {Q, I} of the row entry just scaled
  input  logic        combine,
  input  logic        prepare,
  input  logic        capture,
  input  logic [35:0] magnitude_0,
  input  logic        magnitude_valid_0,
  input  logic [35:0] magnitude_1,
  input  logic        magnitude_valid_1,
  input  logic        finish_elimination,
  input  logic        finish,
  input  logic        update,
  input  logic        power_of_two,
  input  logic [4:0]  pivot_shift,    // n
  output logic [11:0] exponent,
  output logic [5:0]  amount_elimination,   // renormalization shifts + 17, clamped to 0..56
  output logic [5:0]  amount_row,
  output logic [5:0]  amount_pivot
);

  // With grids E + n - 16 for eliminated entries, n - 16 for the pivot row and
  // n - E - 33 for the pivot, the new exponent is T + n - 33 with
  // T = max(posX + E, posR, pos(q) - E - 17). The shifts follow from T directly.

  logic signed [13:0] exponent_wide;
  logic [11:0]        exponent_q;

  assign exponent_wide = {{2{exponent_q[11]}}, exponent_q};

  // ROW TOPS
  logic [17:0] row_abs_real;
  logic [17:0] row_abs_imag;
  logic [4:0]  row_msb_real;
  logic [4:0]  row_msb_imag;
  logic        row_nonzero_real;
  logic        row_nonzero_imag;

  assign row_abs_real = row_value[17] ? -row_value[17:0] : row_value[17:0];
  assign row_abs_imag = row_value[35] ? -row_value[35:18] : row_value[35:18];

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb_row_real (
    .value({14'b0, row_abs_real}),
    .index(row_msb_real),
    .nonzero(row_nonzero_real)
  );

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb_row_imag (
    .value({14'b0, row_abs_imag}),
    .index(row_msb_imag),
    .nonzero(row_nonzero_imag)
  );

  logic [4:0] row_msb_q;
  logic       row_nonzero_q;
  logic [4:0] row_msb_pair;
  logic [4:0] row_msb_next;

  always_comb begin
    if (!row_nonzero_real)
      row_msb_pair = row_msb_imag;
    else if (!row_nonzero_imag)
      row_msb_pair = row_msb_real;
    else
      row_msb_pair = row_msb_real > row_msb_imag ? row_msb_real : row_msb_imag;
    if (!row_nonzero_q)
      row_msb_next = row_msb_pair;
    else if (!row_nonzero_real && !row_nonzero_imag)
      row_msb_next = row_msb_q;
    else
      row_msb_next = row_msb_q > row_msb_pair ? row_msb_q : row_msb_pair;
  end

  // ELIMINATION TOPS
  logic [35:0] magnitude_q [0:1];
  logic [1:0]  magnitude_valid_q;
  logic [5:0]  msb_0;
  logic [5:0]  msb_1;
  logic        nonzero_0;
  logic        nonzero_1;

  ngi_gj_msb #(
    .WIDTH(64)
  ) u_msb_0 (
    .value({28'b0, magnitude_q[0]}),
    .index(msb_0),
    .nonzero(nonzero_0)
  );

  ngi_gj_msb #(
    .WIDTH(64)
  ) u_msb_1 (
    .value({28'b0, magnitude_q[1]}),
    .index(msb_1),
    .nonzero(nonzero_1)
  );

  logic       live_0;
  logic       live_1;
  logic [5:0] elimination_msb_q;
  logic       elimination_nonzero_q;
  logic [5:0] elimination_msb_pair;
  logic [5:0] elimination_msb_next;
  logic       elimination_nonzero_next;

  assign live_0 = magnitude_valid_q[0] & nonzero_0;
  assign live_1 = magnitude_valid_q[1] & nonzero_1;

  always_comb begin
    if (!live_0)
      elimination_msb_pair = msb_1;
    else if (!live_1)
      elimination_msb_pair = msb_0;
    else
      elimination_msb_pair = msb_0 > msb_1 ? msb_0 : msb_1;
    if (!elimination_nonzero_q)
      elimination_msb_next = elimination_msb_pair;
    else if (!live_0 && !live_1)
      elimination_msb_next = elimination_msb_q;
    else
      elimination_msb_next = elimination_msb_q > elimination_msb_pair ? elimination_msb_q : elimination_msb_pair;
  end

  assign elimination_nonzero_next = elimination_nonzero_q | live_0 | live_1;

  // FIXED TERMS
  logic signed [13:0] pivot_term;
  logic signed [13:0] row_term;
  logic signed [13:0] fixed_next;
  logic signed [13:0] fixed_q;
  logic signed [13:0] elimination_difference;
  logic [5:0]         elimination_floor_q;
  logic signed [13:0] row_floor_q;
  logic signed [13:0] pivot_floor_q;
  logic signed [13:0] row_offset_q;
  logic signed [13:0] pivot_offset_q;

  function automatic logic [5:0] clamp(input logic signed [13:0] value);
    if (value < 14'sd0)
      clamp = 6'd0;
    else if (value > 14'sd56)
      clamp = 6'd56;
    else
      clamp = value[5:0];
  endfunction

  assign pivot_term = $signed({13'b0, power_of_two}) - exponent_wide;
  assign row_term = $signed({9'b0, row_msb_q}) + 14'sd1;
  assign fixed_next = row_nonzero_q && row_term > pivot_term ? row_term : pivot_term;
  assign elimination_difference = fixed_q - exponent_wide;

  // SHIFTS
  // The renormalization units take each shift plus 17, clamped to 0..56:
  // max(posX, T - E) for eliminated entries, T for the pivot row and T + E + 17
  // for the pivot, with posX = msbX + 1.
  logic [5:0]         elimination_top;
  logic [5:0]         amount_elimination_next;
  logic signed [13:0] row_candidate;
  logic signed [13:0] pivot_candidate;
  logic signed [13:0] total_next;
  logic signed [13:0] pivot_total_next;
  logic [5:0]         amount_elimination_q;
  logic [5:0]         amount_row_q;
  logic [5:0]         amount_pivot_q;
  logic signed [13:0] total_q;
  logic signed [13:0] exponent_next;

  assign elimination_top = elimination_msb_next + 6'd1;
  assign amount_elimination_next = elimination_top > elimination_floor_q ? elimination_top : elimination_floor_q;
  assign row_candidate = $signed({8'b0, elimination_msb_q}) + row_offset_q;
  assign pivot_candidate = $signed({8'b0, elimination_msb_q}) + pivot_offset_q;
  assign total_next = elimination_nonzero_q && row_candidate > row_floor_q ? row_candidate : row_floor_q;
  assign pivot_total_next = elimination_nonzero_q && pivot_candidate > pivot_floor_q ? pivot_candidate : pivot_floor_q;
  assign exponent_next = total_q + $signed({9'b0, pivot_shift}) - 14'sd33;

  always_ff @(posedge clk) begin
    if (load)
      exponent_q <= exponent_in;
    else if (update)
      exponent_q <= exponent_next[11:0];

    if (clear) begin
      row_nonzero_q <= 1'b0;
      row_msb_q <= 5'd0;
    end else if (row_top) begin
      row_nonzero_q <= row_nonzero_q | row_nonzero_real | row_nonzero_imag;
      row_msb_q <= row_msb_next;
    end

    if (combine)
      fixed_q <= fixed_next;

    if (prepare) begin
      elimination_floor_q <= clamp(elimination_difference);
      row_floor_q <= fixed_q;
      pivot_floor_q <= fixed_q + exponent_wide + 14'sd17;
      row_offset_q <= exponent_wide + 14'sd1;
      pivot_offset_q <= exponent_wide + exponent_wide + 14'sd18;
    end

    magnitude_valid_q <= {capture & magnitude_valid_1, capture & magnitude_valid_0};

    if (clear) begin
      elimination_nonzero_q <= 1'b0;
      elimination_msb_q <= 6'd0;
    end else if (magnitude_valid_q != 2'b00) begin
      elimination_nonzero_q <= elimination_nonzero_next;
      elimination_msb_q <= elimination_msb_next;
    end

    if (finish_elimination)
      amount_elimination_q <= amount_elimination_next;

    if (finish) begin
      total_q <= total_next;
      amount_row_q <= clamp(total_next);
      amount_pivot_q <= clamp(pivot_total_next);
    end
  end

  always_ff @(posedge capture_clk) begin
    magnitude_q[0] <= magnitude_0;
    magnitude_q[1] <= magnitude_1;
  end

  assign exponent = exponent_q;
  assign amount_elimination = amount_elimination_q;
  assign amount_row = amount_row_q;
  assign amount_pivot = amount_pivot_q;

endmodule
