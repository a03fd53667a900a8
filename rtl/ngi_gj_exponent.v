// Block exponent, rebalancing shift, scale and renormalization shifts of the swept matrix.
module ngi_gj_exponent (
  input  logic         clk,
  input  logic         capture_clk,    // runs only while results arrive
  input  logic         load,
  input  logic [11:0]  exponent_in,
  input  logic [7:0]   scale_in,
  input  logic         prepare,
  input  logic         clear,
  input  logic         row_top,
  input  logic [107:0] row_slots,      // the three scaled row entries as {Q, I}
  input  logic [2:0]   row_swept,      // the slot's entry sits at an index swept before this pivot
  input  logic         row_terms,
  input  logic         fixed,
  input  logic         capture,
  input  logic [35:0]  magnitude_0,
  input  logic [1:0]   group_0,
  input  logic         magnitude_valid_0,
  input  logic [35:0]  magnitude_1,
  input  logic [1:0]   group_1,
  input  logic         magnitude_valid_1,
  input  logic         partial,
  input  logic         late_swept,     // the last eliminated entry, the rank 0 diagonal, is swept
  input  logic         tops,
  input  logic         balance,
  input  logic         finish,
  input  logic         update,
  input  logic         stage,          // a renormalization phase, loading the shifts of the next one
  input  logic [11:0]  kind,           // shift kind of each renormalization unit, three bits a unit
  input  logic         power_of_two,
  input  logic [4:0]   pivot_shift,    // n
  output logic [11:0]  exponent,
  output logic [11:0]  scale,
  output logic [23:0]  amount,         // shift + 17 for each renormalization unit, clamped to 0..56
  output logic [17:0]  floor_mask      // pivot bits that keep a pivot above a floor of 5, one bit wider for the floor of 4
);

  // Tops are counted from the grid E + n - 16 of the eliminated entries. There an
  // entry of the pivot row sits at pos - E and the pivot -q at pos(q) - 2E - 17.
  // O, S and M are the tops of the open, swept and mixed groups, and
  // t = (S - O) >> 1, or 0 when the open group is all zero. The renormalized
  // exponent is T + E + n - 33 with T = max(S - t, M), and each shift follows
  // from T, t and the entry's group.

  localparam logic [1:0] GROUP_OPEN = 2'd0;
  localparam logic [1:0] GROUP_SWEPT = 2'd1;
  localparam logic [1:0] GROUP_MIXED = 2'd2;

  localparam logic [2:0] KIND_OPEN = 3'd0;
  localparam logic [2:0] KIND_SWEPT = 3'd1;
  localparam logic [2:0] KIND_MIXED = 3'd2;
  localparam logic [2:0] KIND_ROW_MIXED = 3'd3;

  // A group with no nonzero entry takes this top, below every real one.
  localparam logic signed [11:0] NONE = -12'sd512;

  function automatic logic [5:0] clamp(input logic signed [11:0] value);
    if (value < 12'sd0)
      clamp = 6'd0;
    else if (value > 12'sd56)
      clamp = 6'd56;
    else
      clamp = value[5:0];
  endfunction

  function automatic logic signed [11:0] larger(input logic signed [11:0] first, input logic signed [11:0] second);
    larger = first > second ? first : second;
  endfunction

  logic [11:0]        exponent_q;
  logic signed [11:0] exponent_wide;

  assign exponent_wide = exponent_q;

  // ROW TOPS
  // The largest bit length of a set equals the bit length of the OR of its members,
  // so magnitudes are ORed per group and one leading-one search runs on each set.
  logic [17:0] row_abs [0:5];
  logic [17:0] row_or_swept;
  logic [17:0] row_or_mixed;
  logic [17:0] row_or_swept_q;
  logic [17:0] row_or_mixed_q;
  logic [4:0]  row_msb_swept;
  logic [4:0]  row_msb_mixed;
  logic        row_nonzero_swept;
  logic        row_nonzero_mixed;

  for (genvar k = 0; k < 6; k++) begin : row_abs_part
    logic [17:0] part;
    assign part = row_slots[18*k +: 18];
    assign row_abs[k] = part[17] ? -part : part;
  end

  always_comb begin
    row_or_swept = 18'b0;
    row_or_mixed = 18'b0;
    for (int k = 0; k < 3; k++) begin
      if (row_swept[k])
        row_or_swept = row_or_swept | row_abs[2*k] | row_abs[2*k+1];
      else
        row_or_mixed = row_or_mixed | row_abs[2*k] | row_abs[2*k+1];
    end
  end

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb_row_swept (
    .value({14'b0, row_or_swept_q}),
    .index(row_msb_swept),
    .nonzero(row_nonzero_swept)
  );

  ngi_gj_msb #(
    .WIDTH(32)
  ) u_msb_row_mixed (
    .value({14'b0, row_or_mixed_q}),
    .index(row_msb_mixed),
    .nonzero(row_nonzero_mixed)
  );

  // FIXED TERMS
  // The pivot and the row entries are known before the eliminated entries, so
  // they are folded into the swept and mixed tops ahead of time.
  logic signed [11:0] pivot_term_q;
  logic signed [11:0] row_base_q;
  logic signed [11:0] row_swept_term_q;
  logic signed [11:0] row_mixed_term_q;
  logic signed [11:0] swept_fixed_q;
  logic signed [11:0] mixed_fixed_q;
  logic signed [6:0]  swept_fixed_clip_q;
  logic signed [6:0]  mixed_fixed_clip_q;

  function automatic logic signed [6:0] clip(input logic signed [11:0] value);
    if (value < -12'sd64)
      clip = -7'sd64;
    else if (value > 12'sd63)
      clip = 7'sd63;
    else
      clip = value[6:0];
  endfunction

  // ELIMINATION TOPS
  // Every eliminated entry but the last diagonal (rank 0, slot 0) has arrived one
  // cycle before the tops are due, so the groups are first closed without it, and
  // a cycle later the same searches give the top of the group it joins.
  logic [35:0] magnitude_q [0:1];
  logic [1:0]  magnitude_group_q [0:1];
  logic [1:0]  magnitude_valid_q;
  logic [35:0] or_q [0:2];
  logic [35:0] or_next [0:2];
  logic [5:0]  msb [0:2];
  logic        nonzero [0:2];

  for (genvar g = 0; g < 3; g++) begin : group
    logic [35:0] mask_0;
    logic [35:0] mask_1;

    assign mask_0 = {36{magnitude_valid_q[0] && magnitude_group_q[0] == 2'(g)}};
    assign mask_1 = {36{magnitude_valid_q[1] && magnitude_group_q[1] == 2'(g)}};
    assign or_next[g] = or_q[g] | (magnitude_q[0] & mask_0) | (magnitude_q[1] & mask_1);

    ngi_gj_msb #(
      .WIDTH(64)
    ) u_msb (
      .value({28'b0, or_next[g]}),
      .index(msb[g]),
      .nonzero(nonzero[g])
    );
  end

  // PARTIAL TOPS
  logic               partial_open_nonzero_q;
  logic [5:0]         partial_open_q;
  logic signed [11:0] partial_swept_q;
  logic signed [11:0] mixed_top_q;
  logic               take_swept;
  logic               take_mixed;

  assign take_swept = nonzero[GROUP_SWEPT] && $signed({1'b0, msb[GROUP_SWEPT]}) >= swept_fixed_clip_q;
  assign take_mixed = nonzero[GROUP_MIXED] && $signed({1'b0, msb[GROUP_MIXED]}) >= mixed_fixed_clip_q;

  // GROUP TOPS
  // The group that takes the late diagonal closes here, and the other two were
  // closed a cycle before. The balance sums 2M + 1 + O - S and 2M + S - O are
  // split into a constant from the closed groups and the late top X (at most
  // 37), the open top or the new swept top L, so the next cycle adds only X:
  //   late open:  (2M + 1 - S) + O and (2M + S) - O
  //   late swept: (2M + 1 + O) - L and (2M - O) + L, or X = 0 when S stays.
  logic               open_nonzero_q;
  logic [5:0]         open_top_q;
  logic signed [11:0] swept_top_q;
  logic [5:0]         late_q;
  logic               late_open_q;
  logic signed [11:0] open_constant_q;
  logic signed [11:0] swept_constant_q;
  logic signed [9:0]  open_short_q;
  logic signed [9:0]  swept_short_q;
  logic [5:0]         swept_clamp_q;
  logic [5:0]         mixed_clamp_q;
  logic [5:0]         last_open;
  logic [5:0]         last_swept;
  logic               take_last_swept;
  logic signed [11:0] partial_open_wide;
  logic signed [11:0] mixed_double;
  logic signed [11:0] open_constant_next;
  logic signed [11:0] swept_constant_next;

  assign last_open = nonzero[GROUP_OPEN] ? msb[GROUP_OPEN] + 6'd1 : 6'd0;
  assign last_swept = msb[GROUP_SWEPT] + 6'd1;
  assign take_last_swept = late_swept && nonzero[GROUP_SWEPT] && $signed({6'b0, last_swept}) > partial_swept_q;
  assign partial_open_wide = $signed({6'b0, partial_open_q});
  assign mixed_double = mixed_top_q + mixed_top_q;

  always_comb begin
    if (!late_swept) begin
      open_constant_next = mixed_double + 12'sd1 - partial_swept_q;
      swept_constant_next = mixed_double + partial_swept_q;
    end else if (take_last_swept) begin
      open_constant_next = mixed_double + 12'sd1 + partial_open_wide;
      swept_constant_next = mixed_double - partial_open_wide;
    end else begin
      open_constant_next = mixed_double + 12'sd1 + partial_open_wide - partial_swept_q;
      swept_constant_next = mixed_double - partial_open_wide + partial_swept_q;
    end
  end

  // A constant plus X only matters between 0 and 113 once halved and clamped, so
  // for the clamped shifts it is clipped to 10 bits first: to -38..114 where X
  // is added and to -1..151 where it is subtracted.
  function automatic logic signed [9:0] clip_added(input logic signed [11:0] value);
    if (value < -12'sd38)
      clip_added = -10'sd38;
    else if (value > 12'sd114)
      clip_added = 10'sd114;
    else
      clip_added = value[9:0];
  endfunction

  function automatic logic signed [9:0] clip_subtracted(input logic signed [11:0] value);
    if (value < -12'sd1)
      clip_subtracted = -10'sd1;
    else if (value > 12'sd151)
      clip_subtracted = 10'sd151;
    else
      clip_subtracted = value[9:0];
  endfunction

  function automatic logic [5:0] clamp_short(input logic signed [9:0] value);
    if (value < 10'sd0)
      clamp_short = 6'd0;
    else if (value > 10'sd56)
      clamp_short = 6'd56;
    else
      clamp_short = value[5:0];
  endfunction

  function automatic logic [5:0] larger_short(input logic [5:0] first, input logic [5:0] second);
    larger_short = first > second ? first : second;
  endfunction

  // BALANCE
  // T - t = max(O + ((S - O) & 1), M - t) and T + t = max(S, M + t), with
  // M - t = (2M + 1 + O - S) >> 1 and M + t = (2M + S - O) >> 1. The levels are
  // kept whole for the finish, and the clamped shifts of the diagonals come from
  // the short sums.
  logic signed [11:0] open_wide;
  logic signed [11:0] late_wide;
  logic signed [11:0] open_sum;
  logic signed [11:0] swept_sum;
  logic signed [9:0]  open_short_sum;
  logic signed [9:0]  swept_short_sum;
  logic [5:0]         open_limit;
  logic signed [11:0] unbalanced;
  logic signed [11:0] open_level;
  logic signed [11:0] swept_level;
  logic [5:0]         open_amount_next;
  logic [5:0]         swept_amount_next;
  logic signed [11:0] shift_next;
  logic signed [11:0] top_next;

  assign open_wide = $signed({6'b0, open_top_q});
  assign late_wide = $signed({6'b0, late_q});
  assign open_sum = late_open_q ? open_constant_q + late_wide : open_constant_q - late_wide;
  assign swept_sum = late_open_q ? swept_constant_q - late_wide : swept_constant_q + late_wide;
  assign open_short_sum = late_open_q ? open_short_q + $signed({4'b0, late_q}) : open_short_q - $signed({4'b0, late_q});
  assign swept_short_sum = late_open_q ? swept_short_q - $signed({4'b0, late_q}) : swept_short_q + $signed({4'b0, late_q});
  assign open_limit = open_top_q + {5'b0, open_top_q[0] ^ swept_top_q[0]};
  assign unbalanced = larger(swept_top_q, mixed_top_q);
  assign open_level = open_nonzero_q ? larger($signed({6'b0, open_limit}), open_sum >>> 1) : unbalanced;
  assign swept_level = open_nonzero_q ? larger(swept_top_q, swept_sum >>> 1) : unbalanced;
  assign open_amount_next = open_nonzero_q ? larger_short(open_limit, clamp_short(open_short_sum >>> 1))
                                           : larger_short(swept_clamp_q, mixed_clamp_q);
  assign swept_amount_next = open_nonzero_q ? larger_short(swept_clamp_q, clamp_short(swept_short_sum >>> 1))
                                            : larger_short(swept_clamp_q, mixed_clamp_q);
  assign shift_next = open_nonzero_q ? (swept_top_q - open_wide) >>> 1 : 12'sd0;
  assign top_next = open_nonzero_q ? larger((swept_top_q + open_wide + 12'sd1) >>> 1, mixed_top_q) : unbalanced;

  // FINISH
  logic signed [11:0] shift_q;
  logic signed [11:0] top_q;
  logic signed [11:0] open_level_q;
  logic signed [11:0] swept_level_q;
  logic signed [11:0] total_q;
  logic [5:0]         open_amount_q;
  logic [5:0]         swept_amount_q;
  logic [5:0]         mixed_amount_q;
  logic [5:0]         row_mixed_amount_q;
  logic [5:0]         row_swept_amount_q;
  logic [5:0]         pivot_amount_next;
  logic signed [11:0] pivot_offset_q;

  assign pivot_amount_next = clamp(swept_level_q + pivot_offset_q);

  // PIVOT FLOOR
  // margin_q is E - E0 - (s - s0), so a pivot d passes a floor of 5 when pos(d) + margin_q >= 5.
  // The renormalization adds T + n - 33 to E and t to s, and T - t is open_level.
  // Bit b of the mask is set when a pivot whose top bit is b passes a floor of 5. Bit 17 serves
  // the floor of 4, which reads the mask one bit up.
  logic signed [11:0] margin_q;
  logic signed [11:0] margin_base_q;
  logic signed [11:0] margin_next;
  logic [17:0]        floor_mask_q;
  logic [17:0]        floor_mask_next;

  assign margin_next = margin_base_q + open_level_q;

  always_comb begin
    for (int b = 0; b < 18; b++)
      floor_mask_next[b] = margin_next >= 12'sd4 - 12'(b);
  end

  // SCALE
  logic signed [11:0] scale_q;

  always_ff @(posedge clk) begin
    if (load) begin
      exponent_q <= exponent_in;
      scale_q <= {{4{scale_in[7]}}, scale_in};
      margin_q <= 12'sd0;
      floor_mask_q <= 18'h3fff0;
    end else begin
      if (update)
        exponent_q <= total_q + $signed({7'b0, pivot_shift}) - 12'sd33;
      if (finish) begin
        scale_q <= scale_q + shift_q;
        margin_q <= margin_next;
        floor_mask_q <= floor_mask_next;
      end
    end

    if (prepare) begin
      pivot_term_q <= $signed({11'b0, power_of_two}) - exponent_wide - exponent_wide;
      row_base_q <= 12'sd1 - exponent_wide;
      pivot_offset_q <= exponent_wide + exponent_wide + 12'sd17;
      margin_base_q <= margin_q + $signed({7'b0, pivot_shift}) - 12'sd33;
    end

    if (row_top) begin
      row_or_swept_q <= row_or_swept;
      row_or_mixed_q <= row_or_mixed;
    end

    if (row_terms) begin
      row_swept_term_q <= row_nonzero_swept ? $signed({7'b0, row_msb_swept}) + row_base_q : NONE;
      row_mixed_term_q <= row_nonzero_mixed ? $signed({7'b0, row_msb_mixed}) + row_base_q : NONE;
    end

    if (fixed) begin
      swept_fixed_q <= larger(pivot_term_q, row_swept_term_q);
      mixed_fixed_q <= row_mixed_term_q;
      swept_fixed_clip_q <= clip(larger(pivot_term_q, row_swept_term_q));
      mixed_fixed_clip_q <= clip(row_mixed_term_q);
    end

    magnitude_valid_q <= {capture & magnitude_valid_1, capture & magnitude_valid_0};

    for (int g = 0; g < 3; g++) begin
      if (clear)
        or_q[g] <= 36'b0;
      else if (magnitude_valid_q != 2'b00)
        or_q[g] <= or_next[g];
    end

    if (partial) begin
      partial_open_nonzero_q <= nonzero[GROUP_OPEN];
      partial_open_q <= nonzero[GROUP_OPEN] ? msb[GROUP_OPEN] + 6'd1 : 6'd0;
      partial_swept_q <= take_swept ? $signed({6'b0, msb[GROUP_SWEPT]}) + 12'sd1 : swept_fixed_q;
      mixed_top_q <= take_mixed ? $signed({6'b0, msb[GROUP_MIXED]}) + 12'sd1 : mixed_fixed_q;
    end

    if (tops) begin
      late_open_q <= !late_swept;
      open_nonzero_q <= late_swept ? partial_open_nonzero_q : nonzero[GROUP_OPEN];
      open_top_q <= late_swept ? partial_open_q : last_open;
      swept_top_q <= take_last_swept ? $signed({6'b0, last_swept}) : partial_swept_q;
      late_q <= !late_swept ? last_open : (take_last_swept ? last_swept : 6'd0);
      open_constant_q <= open_constant_next;
      swept_constant_q <= swept_constant_next;
      open_short_q <= !late_swept ? clip_added(open_constant_next) : clip_subtracted(open_constant_next);
      swept_short_q <= !late_swept ? clip_subtracted(swept_constant_next) : clip_added(swept_constant_next);
      swept_clamp_q <= take_last_swept ? last_swept : clamp(partial_swept_q);
      mixed_clamp_q <= clamp(mixed_top_q);
    end

    if (balance) begin
      shift_q <= shift_next;
      top_q <= top_next;
      open_level_q <= open_level;
      swept_level_q <= swept_level;
      open_amount_q <= open_amount_next;
      swept_amount_q <= swept_amount_next;
    end

    if (finish) begin
      total_q <= top_q + exponent_wide;
      mixed_amount_q <= clamp(top_q);
      row_mixed_amount_q <= clamp(top_q + exponent_wide);
      row_swept_amount_q <= clamp(swept_level_q + exponent_wide);
    end
  end

  // UNIT SHIFTS
  // Each unit gets its own copy of the shift a cycle ahead, so no selection or
  // wide fanout sits in front of the shifters.
  logic [5:0] amount_unit_q [0:3];

  for (genvar u = 0; u < 4; u++) begin : unit_shift
    logic [2:0] unit_kind;

    assign unit_kind = kind[3*u +: 3];

    always_ff @(posedge clk) begin
      if (balance)
        amount_unit_q[u] <= unit_kind == KIND_OPEN ? open_amount_next : swept_amount_next;
      else if (finish)
        amount_unit_q[u] <= pivot_amount_next;
      else if (stage) begin
        case (unit_kind)
          KIND_OPEN: amount_unit_q[u] <= open_amount_q;
          KIND_SWEPT: amount_unit_q[u] <= swept_amount_q;
          KIND_MIXED: amount_unit_q[u] <= mixed_amount_q;
          KIND_ROW_MIXED: amount_unit_q[u] <= row_mixed_amount_q;
          default: amount_unit_q[u] <= row_swept_amount_q;  // row entry at a swept index
        endcase
      end
    end

    assign amount[6*u +: 6] = amount_unit_q[u];
  end

  always_ff @(posedge capture_clk) begin
    magnitude_q[0] <= magnitude_0;
    magnitude_q[1] <= magnitude_1;
    magnitude_group_q[0] <= group_0;
    magnitude_group_q[1] <= group_1;
  end

  assign exponent = exponent_q;
  assign scale = scale_q;
  assign floor_mask = floor_mask_q;

endmodule
