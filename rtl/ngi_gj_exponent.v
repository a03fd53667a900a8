// Block exponent tracking and the renormalization shifts of the swept matrix.
module ngi_gj_exponent (
  input  logic        clk,
  input  logic        capture_clk,    // runs only while results arrive
  input  logic        load,
  input  logic [11:0] exponent_in,
  input  logic        clear,
  input  logic        row_top,
  input  logic [107:0] row_slots,     // the three scaled row entries as {Q, I}
  input  logic        combine,
  input  logic        prepare,
  input  logic        refine,
  input  logic        capture,
  input  logic [35:0] magnitude_0,
  input  logic        magnitude_valid_0,
  input  logic [35:0] magnitude_1,
  input  logic        magnitude_valid_1,
  input  logic        finish_elimination,
  input  logic        finish,
  input  logic        update,
  input  logic        stage,          // a renormalization phase, loading the shifts of the next one
  input  logic [1:0]  phase,
  input  logic        power_of_two,
  input  logic [4:0]  pivot_shift,    // n
  output logic [11:0] exponent,
  output logic [23:0] amount            // shift + 17 for each renormalization unit, clamped to 0..56
);

  // With grids E + n - 16 for eliminated entries, n - 16 for the pivot row and
  // n - E - 33 for the pivot, the new exponent is T + n - 33 with
  // T = max(posX + E, posR, pos(q) - E - 17). The shifts follow from T directly.

  logic signed [13:0] exponent_wide;
  logic [11:0]        exponent_q;

  assign exponent_wide = {{2{exponent_q[11]}}, exponent_q};

  // ROW TOPS
  // The largest bit length of a set equals the bit length of the OR of its members,
  // so the row and elimination magnitudes are ORed together and a single leading-one
  // search runs once the set is complete.
  logic [17:0] row_abs [0:5];
  logic [17:0] row_or;
  logic [17:0] row_or_q;
  logic [4:0]  row_msb;
  logic        row_nonzero;

  for (genvar k = 0; k < 6; k++) begin : row_abs_part
    logic [17:0] part;
    assign part = row_slots[18*k +: 18];
    assign row_abs[k] = part[17] ? -part : part;
  end

  assign row_or = row_abs[0] | row_abs[1] | row_abs[2] | row_abs[3] | row_abs[4] | row_abs[5];

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb_row (
    .value({14'b0, row_or_q}),
    .index(row_msb),
    .nonzero(row_nonzero)
  );

  // ELIMINATION TOPS
  logic [35:0] magnitude_q [0:1];
  logic [1:0]  magnitude_valid_q;
  logic [35:0] elimination_or_q;
  logic [35:0] elimination_or_next;
  logic [5:0]  elimination_msb_next;
  logic        elimination_nonzero_next;
  logic [5:0]  elimination_msb_q;
  logic        elimination_nonzero_q;

  assign elimination_or_next = elimination_or_q
                               | (magnitude_q[0] & {36{magnitude_valid_q[0]}})
                               | (magnitude_q[1] & {36{magnitude_valid_q[1]}});

  ngi_gj_msb #(
    .WIDTH(64)
  ) u_msb_elimination (
    .value({28'b0, elimination_or_next}),
    .index(elimination_msb_next),
    .nonzero(elimination_nonzero_next)
  );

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

  logic signed [13:0] pivot_term_q;

  assign pivot_term = $signed({13'b0, power_of_two}) - exponent_wide;
  assign row_term = $signed({9'b0, row_msb}) + 14'sd1;
  assign fixed_next = row_nonzero && row_term > pivot_term_q ? row_term : pivot_term_q;
  assign elimination_difference = fixed_q - exponent_wide;

  // SHIFTS
  // The renormalization units take each shift plus 17, clamped to 0..56:
  // max(posX, T - E) for eliminated entries, T for the pivot row and T + E + 17
  // for the pivot, with posX = msbX + 1.
  // A candidate is msb + offset with msb below 36, so an offset clipped to
  // -64..63 gives the same clamped shift with a short add.
  function automatic logic signed [7:0] clip(input logic signed [13:0] value);
    if (value < -14'sd64)
      clip = -8'sd64;
    else if (value > 14'sd63)
      clip = 8'sd63;
    else
      clip = value[7:0];
  endfunction

  function automatic logic [5:0] clamp_short(input logic signed [7:0] value);
    if (value < 8'sd0)
      clamp_short = 6'd0;
    else if (value > 8'sd56)
      clamp_short = 6'd56;
    else
      clamp_short = value[5:0];
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] first, input logic [5:0] second);
    larger = first > second ? first : second;
  endfunction

  logic [5:0]         elimination_top;
  logic [5:0]         amount_elimination_next;
  logic signed [13:0] row_candidate;
  logic signed [13:0] total_next;
  logic signed [7:0]  row_short;
  logic signed [7:0]  pivot_short;
  logic [5:0]         amount_row_next;
  logic [5:0]         amount_pivot_next;
  logic [5:0]         row_floor_clamp_q;
  logic [5:0]         pivot_floor_clamp_q;
  logic signed [7:0]  row_offset_short_q;
  logic signed [7:0]  pivot_offset_short_q;
  logic [5:0]         amount_elimination_q;
  logic [5:0]         amount_row_q;
  logic [5:0]         amount_unit_q [0:3];
  logic signed [13:0] total_q;
  logic signed [13:0] exponent_next;

  assign elimination_top = elimination_msb_next + 6'd1;
  assign amount_elimination_next = larger(elimination_top, elimination_floor_q);
  assign row_candidate = $signed({8'b0, elimination_msb_q}) + row_offset_q;
  assign total_next = elimination_nonzero_q && row_candidate > row_floor_q ? row_candidate : row_floor_q;
  assign row_short = $signed({2'b0, elimination_msb_q}) + row_offset_short_q;
  assign pivot_short = $signed({2'b0, elimination_msb_q}) + pivot_offset_short_q;
  assign amount_row_next = elimination_nonzero_q ? larger(clamp_short(row_short), row_floor_clamp_q) : row_floor_clamp_q;
  assign amount_pivot_next = elimination_nonzero_q ? larger(clamp_short(pivot_short), pivot_floor_clamp_q) : pivot_floor_clamp_q;
  assign exponent_next = total_q + $signed({9'b0, pivot_shift}) - 14'sd33;

  always_ff @(posedge clk) begin
    if (load)
      exponent_q <= exponent_in;
    else if (update)
      exponent_q <= exponent_next[11:0];

    if (row_top) begin
      row_or_q <= row_or;
      pivot_term_q <= pivot_term;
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

    if (clear)
      elimination_or_q <= 36'b0;
    else if (magnitude_valid_q != 2'b00)
      elimination_or_q <= elimination_or_next;

    if (finish_elimination) begin
      amount_elimination_q <= amount_elimination_next;
      elimination_msb_q <= elimination_msb_next;
      elimination_nonzero_q <= elimination_nonzero_next;
    end

    if (refine) begin
      row_floor_clamp_q <= clamp(row_floor_q);
      pivot_floor_clamp_q <= clamp(pivot_floor_q);
      row_offset_short_q <= clip(row_offset_q);
      pivot_offset_short_q <= clip(pivot_offset_q);
    end

    if (finish) begin
      total_q <= total_next;
      amount_row_q <= amount_row_next;
    end
  end

  // UNIT SHIFTS
  // Each unit gets its own copy of the shift a cycle ahead, so no selection or
  // wide fanout sits in front of the shifters.
  for (genvar u = 0; u < 4; u++) begin : unit_shift
    always_ff @(posedge clk) begin
      if (finish_elimination)
        amount_unit_q[u] <= amount_elimination_next;
      else if (finish)
        amount_unit_q[u] <= amount_pivot_next;
      else if (stage)
        amount_unit_q[u] <= phase == 2'd2 || (phase == 2'd1 && u >= 2) ? amount_row_q : amount_elimination_q;
    end

    assign amount[6*u +: 6] = amount_unit_q[u];
  end

  always_ff @(posedge capture_clk) begin
    magnitude_q[0] <= magnitude_0;
    magnitude_q[1] <= magnitude_1;
  end

  assign exponent = exponent_q;

endmodule
