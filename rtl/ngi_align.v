// Phase aligner: rotates each point's raw weights, chooses its exponent, rounds and writes the weight banks.
module ngi_align #(
  parameter LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [LANES-1:0]      w_valid,
  input  logic [7*LANES-1:0]    w_index,
  input  logic [40*LANES-1:0]   w_i,
  input  logic [40*LANES-1:0]   w_q,
  input  logic                  wp_start,
  input  logic [3:0]            wp_slot,
  input  logic [11:0]           wp_phase0,
  input  logic [11:0]           wp_phase1,
  input  logic [11:0]           wp_phase2,
  input  logic [11:0]           wp_exp,
  input  logic                  wp_fail_pivot,
  input  logic                  wp_fail_frame,
  output logic                  align_ready,
  output logic [2:0]            wtwr_en,
  output logic [7:0]            wtwr_addr,
  output logic [63:0]           wtwr_data,
  output logic [2:0]            done_valid,
  output logic [3:0]            done_slot,
  output logic [7:0]            done_exp,
  output logic                  done_err,
  output logic                  ev_subband,
  output logic                  ev_fail_pivot,
  output logic                  ev_fail_frame
);

  // Above two lanes the weights can arrive faster than one every two
  // cycles, so the rotator gets a second tree and rotates one weight a cycle.
  localparam int FULL_RATE = (LANES > 2) ? 1 : 0;
  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;

  // PASS CONTROL
  // These flops sit on the free-running clock because wp_start must be
  // seen before the unit gate opens.
  logic unit_en;
  logic unit_clk;
  logic busy;
  logic start;
  logic final_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy        <= 1'b0;
      align_ready <= 1'b0;
      start       <= 1'b0;
    end else begin
      busy        <= wp_start | (busy & ~final_done);
      align_ready <= ~wp_start & ~(busy & ~final_done);
      start       <= wp_start;
    end
    unit_en <= rst | wp_start | start | busy | (|done_valid) | ev_subband;
  end

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // PASS PARAMETERS
  logic        param_clk;
  logic [3:0]  pass_slot;
  logic [2:0][11:0] pass_phase;
  logic [11:0] pass_exp;
  logic        pass_fail_pivot;
  logic        pass_fail_frame;
  logic        pass_fail;

  ngi_icg u_icg_param (
    .clk     (clk),
    .en      (wp_start),
    .test_en (scan_en),
    .gclk    (param_clk)
  );

  always_ff @(posedge param_clk) begin
    pass_slot       <= wp_slot;
    pass_phase[0]   <= wp_phase0;
    pass_phase[1]   <= wp_phase1;
    pass_phase[2]   <= wp_phase2;
    pass_exp        <= wp_exp;
    pass_fail_pivot <= wp_fail_pivot;
    pass_fail_frame <= wp_fail_frame;
  end

  assign pass_fail = pass_fail_pivot | pass_fail_frame;

  // COSINE AND SINE
  // One engine computes the three points in order, point 0 first because
  // its weights arrive first.
  logic        cordic_load;
  logic [9:0]  cordic_angle;
  logic        cordic_done;
  logic [15:0] cordic_cos;
  logic [15:0] cordic_sin;
  logic [1:0]  cordic_point;
  logic [2:0]  cs_ready;
  logic [2:0][15:0] cos0;
  logic [2:0][15:0] sin0;

  always_comb begin
    cordic_load  = (start & ~pass_fail) | (cordic_done & (cordic_point != 2'd2));
    cordic_angle = start ? pass_phase[0][9:0]
                 : (cordic_point == 2'd0) ? pass_phase[1][9:0] : pass_phase[2][9:0];
  end

  ngi_cordic u_cordic (
    .clk     (unit_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (cordic_load),
    .angle   (cordic_angle),
    .done    (cordic_done),
    .cosine  (cordic_cos),
    .sine    (cordic_sin)
  );

  always_ff @(posedge unit_clk) begin
    if (rst | start) begin
      cordic_point <= 2'd0;
      cs_ready     <= 3'b000;
    end else if (cordic_done) begin
      cordic_point           <= cordic_point + 2'd1;
      cs_ready[cordic_point] <= 1'b1;
    end
  end

  genvar point;

  for (point = 0; point < 3; point++) begin : g_cs
    logic        cs_clk;
    logic [15:0] cos_value;
    logic [15:0] sin_value;

    ngi_icg u_icg_cs (
      .clk     (unit_clk),
      .en      (cordic_done & (cordic_point == point)),
      .test_en (scan_en),
      .gclk    (cs_clk)
    );

    always_ff @(posedge cs_clk) begin
      cos_value <= cordic_cos;
      sin_value <= cordic_sin;
    end

    assign cos0[point] = cos_value;
    assign sin0[point] = sin_value;
  end

  // LANE QUEUES
  // Four entries a lane cover the CORDIC latency of point 0. Lanes deliver
  // in index order, so the index is counted at the issue, not stored.
  logic              accept;
  logic [LANES-1:0]  lane_pop;
  logic [LANES-1:0]  lane_nonempty;
  logic [LANES-1:0][73:0] lane_head;

  assign accept = busy & ~pass_fail;

  genvar lane;

  for (lane = 0; lane < LANES; lane++) begin : g_lane
    logic        push;
    logic [1:0]  write_sel;
    logic [1:0]  read_sel;
    logic [2:0]  count;
    logic [3:0][73:0] entry;

    assign push = w_valid[lane] & accept;

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        write_sel <= 2'd0;
        read_sel  <= 2'd0;
        count     <= 3'd0;
      end else begin
        if (push)
          write_sel <= write_sel + 2'd1;
        if (lane_pop[lane])
          read_sel <= read_sel + 2'd1;
        count <= count + {2'd0, push} - {2'd0, lane_pop[lane]};
      end
    end

    genvar slot;

    for (slot = 0; slot < 4; slot++) begin : g_entry
      logic        entry_clk;
      logic [73:0] value;

      ngi_icg u_icg_entry (
        .clk     (unit_clk),
        .en      (push & (write_sel == slot)),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= {w_q[40*lane +: 37], w_i[40*lane +: 37]};
      end

      assign entry[slot] = value;
    end

    assign lane_nonempty[lane] = count != 3'd0;
    assign lane_head[lane]     = entry[read_sel];
  end

  // ISSUE
  // Lanes are served in turn, which is index order. The multipliers are
  // Booth-encoded here so that the tree stage starts from registered digits.
  function automatic logic [23:0] booth(input logic [15:0] value, input logic negate);
    logic [16:0] padded;
    logic [23:0] digits;
    padded = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      logic [2:0] t;
      t = padded[2*j +: 3];
      digits[3*j]     = t[1] ^ t[0];
      digits[3*j + 1] = (t[2] & ~t[1] & ~t[0]) | (~t[2] & t[1] & t[0]);
      digits[3*j + 2] = t[2] ^ negate;
    end
    return digits;
  endfunction

  logic [LANE_BITS-1:0] next_lane;
  logic [6:0]           issue_count;
  logic [1:0]           head_point;
  logic [11:0]          head_phase;
  logic [1:0]           head_quadrant;
  logic [73:0]          head_weight;
  logic [15:0]          head_cos;
  logic [15:0]          head_sin;
  logic                 head_cos_neg;
  logic                 head_sin_neg;
  logic                 issue_free;
  logic                 pop;
  logic                 tree_first;       // issue register in its first tree cycle

  // Quadrants 1 to 3 swap and negate c0 and s0.
  always_comb begin
    head_point    = issue_count[6:5];
    head_phase    = pass_phase[head_point];
    head_quadrant = head_phase[11:10];
    head_weight   = lane_head[next_lane];
    head_cos      = head_quadrant[0] ? sin0[head_point] : cos0[head_point];
    head_sin      = head_quadrant[0] ? cos0[head_point] : sin0[head_point];
    head_cos_neg  = head_quadrant[0] ^ head_quadrant[1];
    head_sin_neg  = head_quadrant[1];
    issue_free    = (FULL_RATE != 0) | ~tree_first;
    pop           = lane_nonempty[next_lane] & cs_ready[head_point] & issue_free;
    lane_pop      = '0;
    lane_pop[next_lane] = pop;
  end

  always_ff @(posedge unit_clk) begin
    if (rst | start) begin
      next_lane   <= '0;
      issue_count <= 7'd0;
    end else if (pop) begin
      next_lane   <= (next_lane == LANE_BITS'(LANES - 1)) ? '0 : next_lane + 1'b1;
      issue_count <= issue_count + 7'd1;
    end
  end

  logic        issue_clk;
  logic [36:0] issue_i;
  logic [36:0] issue_q;
  logic [6:0]  issue_index;

  ngi_icg u_icg_issue (
    .clk     (unit_clk),
    .en      (pop),
    .test_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_i       <= head_weight[36:0];
    issue_q       <= head_weight[73:37];
    issue_index   <= issue_count;
  end

  // ROTATION
  // rI = wI c - wQ s and rQ = wI s + wQ c. Each component then passes a
  // carry-propagate stage, a rounding stage and a length stage.
  localparam int UNITS = (FULL_RATE != 0) ? 2 : 1;

  logic [UNITS-1:0]       tree_valid;
  logic [UNITS-1:0]       tree_second;     // component Q
  logic [UNITS-1:0][53:0] tree_sum;
  logic [UNITS-1:0][53:0] tree_carry;
  logic [UNITS-1:0]       abs_valid;
  logic [UNITS-1:0]       abs_second;
  logic [UNITS-1:0][38:0] abs_value;
  logic [UNITS-1:0][5:0]  abs_length;
  logic [UNITS-1:0][6:0]  abs_index;

  if (FULL_RATE != 0) begin : g_full
    logic        digit_clk;
    logic [23:0] digits_ip;
    logic [23:0] digits_iq;
    logic [23:0] digits_qp;
    logic [23:0] digits_qq;

    assign tree_first = 1'b0;

    ngi_icg u_icg_digit (
      .clk     (unit_clk),
      .en      (pop),
      .test_en (scan_en),
      .gclk    (digit_clk)
    );

    always_ff @(posedge digit_clk) begin
      digits_ip <= booth(head_cos, head_cos_neg);
      digits_iq <= booth(head_sin, ~head_sin_neg);
      digits_qp <= booth(head_sin, head_sin_neg);
      digits_qq <= booth(head_cos, head_cos_neg);
    end

    always_ff @(posedge unit_clk) begin
      if (rst)
        tree_valid <= 2'b00;
      else
        tree_valid <= {2{pop}};
    end

    assign tree_second = 2'b10;

    ngi_rotmul u_tree_i (
      .a        (issue_i),
      .b        (issue_q),
      .p_digits (digits_ip),
      .q_digits (digits_iq),
      .sum      (tree_sum[0]),
      .carry    (tree_carry[0])
    );

    ngi_rotmul u_tree_q (
      .a        (issue_i),
      .b        (issue_q),
      .p_digits (digits_qp),
      .q_digits (digits_qq),
      .sum      (tree_sum[1]),
      .carry    (tree_carry[1])
    );
  end else begin : g_half
    logic        digit_clk;
    logic [23:0] digits_p;
    logic [23:0] digits_q;
    logic        second;
    logic [15:0] issue_cos;            // multiplier that stands for cos
    logic [15:0] issue_sin;            // multiplier that stands for sin
    logic        issue_cos_neg;
    logic        issue_sin_neg;

    always_ff @(posedge issue_clk) begin
      issue_cos     <= head_cos;
      issue_sin     <= head_sin;
      issue_cos_neg <= head_cos_neg;
      issue_sin_neg <= head_sin_neg;
    end

    ngi_icg u_icg_digit (
      .clk     (unit_clk),
      .en      (pop | tree_first),
      .test_en (scan_en),
      .gclk    (digit_clk)
    );

    // First cycle I from the queue head, second cycle Q from the issue register.
    always_ff @(posedge digit_clk) begin
      if (tree_first) begin
        digits_p <= booth(issue_sin, issue_sin_neg);
        digits_q <= booth(issue_cos, issue_cos_neg);
      end else begin
        digits_p <= booth(head_cos, head_cos_neg);
        digits_q <= booth(head_sin, ~head_sin_neg);
      end
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        tree_first <= 1'b0;
        second     <= 1'b0;
      end else begin
        tree_first <= pop;
        second     <= tree_first;
      end
    end

    assign tree_valid  = tree_first | second;
    assign tree_second = second;

    ngi_rotmul u_tree (
      .a        (issue_i),
      .b        (issue_q),
      .p_digits (digits_p),
      .q_digits (digits_q),
      .sum      (tree_sum[0]),
      .carry    (tree_carry[0])
    );
  end

  genvar unit;

  for (unit = 0; unit < UNITS; unit++) begin : g_unit
    // Tree registers
    logic        ts_clk;
    logic        ts_valid;
    logic        ts_second;
    logic [53:0] ts_sum;
    logic [53:0] ts_carry;
    logic [6:0]  ts_index;

    ngi_icg u_icg_ts (
      .clk     (unit_clk),
      .en      (tree_valid[unit]),
      .test_en (scan_en),
      .gclk    (ts_clk)
    );

    always_ff @(posedge ts_clk) begin
      ts_sum    <= tree_sum[unit];
      ts_carry  <= tree_carry[unit];
      ts_index  <= issue_index;
      ts_second <= tree_second[unit];
    end

    // Carry propagate in two halves, keeping the bits below the rounding
    // bit as a sticky bit
    logic        low_clk;
    logic        low_valid;
    logic        low_second;
    logic [26:0] low_sum_high;
    logic [26:0] low_carry_high;
    logic [12:0] low_total;
    logic        low_carry;
    logic        low_sticky;
    logic [6:0]  low_index;
    logic [27:0] low_add;

    assign low_add = {1'b0, ts_sum[26:0]} + {1'b0, ts_carry[26:0]};

    ngi_icg u_icg_low (
      .clk     (unit_clk),
      .en      (ts_valid),
      .test_en (scan_en),
      .gclk    (low_clk)
    );

    always_ff @(posedge low_clk) begin
      low_sum_high   <= ts_sum[53:27];
      low_carry_high <= ts_carry[53:27];
      low_total      <= low_add[26:14];
      low_carry      <= low_add[27];
      low_sticky     <= |low_add[13:0];
      low_index      <= ts_index;
      low_second     <= ts_second;
    end

    logic        sum_clk;
    logic        sum_valid;
    logic        sum_second;
    logic [26:0] sum_high;
    logic [11:0] sum_low;
    logic [11:0] sum_low_next;
    logic        sum_low_full;
    logic [1:0]  sum_high_full;
    logic        sum_increment;
    logic [6:0]  sum_index;
    logic [26:0] high_add;

    assign high_add = low_sum_high + low_carry_high + {26'd0, low_carry};

    ngi_icg u_icg_sum (
      .clk     (unit_clk),
      .en      (low_valid),
      .test_en (scan_en),
      .gclk    (sum_clk)
    );

    // Round by 15 bits, ties away from zero. The increment and the low
    // twelve bits of the incremented value are prepared here, and the
    // upper 27 bits are carried through in groups of nine to keep the
    // rounding stage shallow.
    always_ff @(posedge sum_clk) begin
      sum_high      <= high_add;
      sum_low       <= low_total[12:1];
      sum_low_next  <= low_total[12:1] + 12'd1;
      sum_low_full  <= &low_total[12:1];
      sum_high_full <= {&high_add[17:9], &high_add[8:0]};
      sum_increment <= low_total[0] & (~high_add[26] | low_sticky);
      sum_index     <= low_index;
      sum_second    <= low_second;
    end

    logic        round_clk;
    logic        round_valid;
    logic        round_second;
    logic [38:0] round_value;
    logic [6:0]  round_index;
    logic [2:0]  group_carry;

    always_comb begin
      group_carry[0] = sum_increment & sum_low_full;
      group_carry[1] = group_carry[0] & sum_high_full[0];
      group_carry[2] = group_carry[1] & sum_high_full[1];
    end

    ngi_icg u_icg_round (
      .clk     (unit_clk),
      .en      (sum_valid),
      .test_en (scan_en),
      .gclk    (round_clk)
    );

    always_ff @(posedge round_clk) begin
      round_value[38:30] <= sum_high[26:18] + {8'd0, group_carry[2]};
      round_value[29:21] <= sum_high[17:9] + {8'd0, group_carry[1]};
      round_value[20:12] <= sum_high[8:0] + {8'd0, group_carry[0]};
      round_value[11:0]  <= sum_increment ? sum_low_next : sum_low;
      round_index        <= sum_index;
      round_second       <= sum_second;
    end

    // Length of the magnitude, in two stages. For a negative value the
    // length of ~r is one short exactly when ~r is all ones below its top
    // bit, so that case adds one. The first stage finds the leading one
    // within each byte, the second picks the highest byte.
    logic        mag_clk;
    logic        mag_valid;
    logic        mag_second;
    logic [38:0] mag_value;
    logic [6:0]  mag_index;
    logic [4:0]  mag_byte_any;
    logic [4:0][3:0] mag_byte_length;
    logic        mag_power;
    logic [39:0] ones;
    logic [4:0]  byte_any;
    logic [4:0][3:0] byte_length;

    always_comb begin
      ones = {1'b0, round_value[38] ? ~round_value : round_value};
      for (int g = 0; g < 5; g++) begin
        byte_any[g]    = |ones[8*g +: 8];
        byte_length[g] = '0;
        for (int n = 0; n < 8; n++) begin
          if (ones[8*g + n])
            byte_length[g] = 4'(n + 1);
        end
      end
    end

    ngi_icg u_icg_mag (
      .clk     (unit_clk),
      .en      (round_valid),
      .test_en (scan_en),
      .gclk    (mag_clk)
    );

    always_ff @(posedge mag_clk) begin
      mag_value       <= round_value;
      mag_byte_any    <= byte_any;
      mag_byte_length <= byte_length;
      mag_power       <= round_value[38] & ((ones[38:1] & ~ones[37:0]) == 38'd0);
      mag_index       <= round_index;
      mag_second      <= round_second;
    end

    logic        abs_clk;
    logic [5:0]  length;

    always_comb begin
      length = 6'(mag_power);
      for (int g = 0; g < 5; g++) begin
        if (mag_byte_any[g])
          length = 6'(8 * g) + 6'(mag_byte_length[g]) + 6'(mag_power);
      end
    end

    ngi_icg u_icg_abs (
      .clk     (unit_clk),
      .en      (mag_valid),
      .test_en (scan_en),
      .gclk    (abs_clk)
    );

    always_ff @(posedge abs_clk) begin
      abs_value[unit]  <= mag_value;
      abs_length[unit] <= length;
      abs_index[unit]  <= mag_index;
      abs_second[unit] <= mag_second;
    end

    always_ff @(posedge unit_clk) begin
      if (rst) begin
        ts_valid        <= 1'b0;
        low_valid       <= 1'b0;
        sum_valid       <= 1'b0;
        round_valid     <= 1'b0;
        mag_valid       <= 1'b0;
        abs_valid[unit] <= 1'b0;
      end else begin
        ts_valid        <= tree_valid[unit];
        low_valid       <= ts_valid;
        sum_valid       <= low_valid;
        round_valid     <= sum_valid;
        mag_valid       <= round_valid;
        abs_valid[unit] <= mag_valid;
      end
    end
  end

  // PAIRING
  // The point's running length sets the shift s = max(0, pos - 16) of each
  // entry. The final shift of the point is at least s + 1, so rounding from
  // the stored form below is exact.
  logic        pair_valid;
  logic [38:0] pair_i;
  logic [38:0] pair_q;
  logic [5:0]  pair_length;
  logic [6:0]  pair_index;
  logic [4:0]  fill_count;
  logic [5:0]  run_length;
  logic [5:0]  new_length;

  if (FULL_RATE != 0) begin : g_pair_full
    always_comb begin
      pair_valid  = abs_valid[0];
      pair_i      = abs_value[0];
      pair_q      = abs_value[1];
      pair_length = (abs_length[1] > abs_length[0]) ? abs_length[1] : abs_length[0];
      pair_index  = abs_index[0];
    end
  end else begin : g_pair_half
    logic        hold_clk;
    logic [38:0] hold_value;
    logic [5:0]  hold_length;

    ngi_icg u_icg_hold (
      .clk     (unit_clk),
      .en      (abs_valid[0] & ~abs_second[0]),
      .test_en (scan_en),
      .gclk    (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold_value  <= abs_value[0];
      hold_length <= abs_length[0];
    end

    always_comb begin
      pair_valid  = abs_valid[0] & abs_second[0];
      pair_i      = hold_value;
      pair_q      = abs_value[0];
      pair_length = (abs_length[0] > hold_length) ? abs_length[0] : hold_length;
      pair_index  = abs_index[0];
    end
  end

  always_comb begin
    if (fill_count == 5'd0 || pair_length > run_length)
      new_length = pair_length;
    else
      new_length = run_length;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      fill_count <= 5'd0;
    else if (pair_valid)
      fill_count <= fill_count + 5'd1;
    if (pair_valid)
      run_length <= new_length;
  end

  logic        shift_clk;
  logic        shift_valid;
  logic        shift_last;
  logic [38:0] shift_i;
  logic [38:0] shift_q;
  logic [4:0]  shift_amount;
  logic [5:0]  shift_length;
  logic [6:0]  shift_index;

  ngi_icg u_icg_shift (
    .clk     (unit_clk),
    .en      (pair_valid),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shift_i      <= pair_i;
    shift_q      <= pair_q;
    shift_amount <= (new_length > 6'd16) ? 5'(new_length - 6'd16) : 5'd0;
    shift_length <= new_length;
    shift_index  <= pair_index;
    shift_last   <= fill_count == 5'd31;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      shift_valid <= 1'b0;
    else
      shift_valid <= pair_valid;
  end

  // COMPRESSION
  // An entry is stored shifted right by its s, with a sticky bit for what
  // fell off.
  logic [40:0] entry_data;
  logic        point_complete;

  function automatic logic [17:0] compress(input logic [38:0] value, input logic [4:0] amount);
    logic [38:0] shifted;
    logic [38:0] mask;
    shifted = $signed(value) >>> amount;
    mask    = ~(39'h7F_FFFF_FFFF << amount);
    return {|(value & mask), shifted[16:0]};
  endfunction

  always_comb begin
    entry_data     = {shift_amount, compress(shift_q, shift_amount), compress(shift_i, shift_amount)};
    point_complete = shift_valid & shift_last;
  end

  // STAGING
  // Entry e of the point being filled sits in row e. A row is drained in
  // the cycle its next writer could first reach it, never later.
  logic [31:0][40:0] staging;

  genvar row;

  for (row = 0; row < 32; row++) begin : g_row
    logic        row_clk;
    logic [40:0] value;

    ngi_icg u_icg_row (
      .clk     (unit_clk),
      .en      (shift_valid & (shift_index[4:0] == row)),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= entry_data;
    end

    assign staging[row] = value;
  end

  // DRAIN
  logic        drain_active;
  logic [3:0]  drain_beat;
  logic        drain_params_clk;
  logic [1:0]  drain_point;
  logic signed [5:0] drain_shift;         // sh = pos(mx) - 15
  logic        drain_zero;
  logic        drain_fail;
  logic        drain_go;
  logic        drain_fail_go;

  assign drain_fail_go = start & pass_fail;
  assign drain_go      = point_complete | drain_fail_go;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      drain_active <= 1'b0;
      drain_beat   <= 4'd0;
    end else if (drain_go) begin
      drain_active <= 1'b1;
      drain_beat   <= 4'd0;
    end else if (drain_active) begin
      drain_active <= drain_beat != 4'd15;
      drain_beat   <= drain_beat + 4'd1;
    end
  end

  ngi_icg u_icg_drain_params (
    .clk     (unit_clk),
    .en      (drain_go),
    .test_en (scan_en),
    .gclk    (drain_params_clk)
  );

  always_ff @(posedge drain_params_clk) begin
    drain_point <= drain_fail_go ? 2'd2 : shift_index[6:5];
    drain_shift <= $signed(shift_length) - 6'sd15;
    drain_zero  <= drain_fail_go | (shift_length == 6'd0);
    drain_fail  <= drain_fail_go;
  end

  // Pair read, with each entry's right shift sh - s clamped to 18
  function automatic logic [4:0] right_shift(input logic [4:0] entry_shift, input logic signed [5:0] point_shift);
    logic signed [6:0] amount;
    amount = 7'(point_shift) - $signed({2'b00, entry_shift});
    if (amount > 7'sd18)
      return 5'd18;
    if (amount < 7'sd0)
      return 5'd0;
    return 5'(amount);
  endfunction

  logic        read_clk;
  logic        read_valid;
  logic        read_last;
  logic [3:0]  read_beat;
  logic [35:0] read_even;
  logic [35:0] read_odd;
  logic [4:0]  read_even_right;
  logic [4:0]  read_odd_right;
  logic [40:0] staging_even;
  logic [40:0] staging_odd;

  always_comb begin
    staging_even = staging[{drain_beat, 1'b0}];
    staging_odd  = staging[{drain_beat, 1'b1}];
  end

  ngi_icg u_icg_read (
    .clk     (unit_clk),
    .en      (drain_active),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_even       <= staging_even[35:0];
    read_odd        <= staging_odd[35:0];
    read_even_right <= right_shift(staging_even[40:36], drain_shift);
    read_odd_right  <= right_shift(staging_odd[40:36], drain_shift);
    read_beat       <= drain_beat;
    read_last       <= drain_beat == 4'd15;
  end

  // Shift and round
  // A point shift of zero or less is an exact left shift, else the stored
  // value is rounded with its sticky bit. Shifts of 18 or more give zero.
  logic        scale_clk;
  logic        scale_valid;
  logic        scale_last;
  logic [3:0]  scale_beat;
  logic [3:0][15:0] scale_value;
  logic [3:0]       scale_increment;

  function automatic logic [16:0] scale(input logic [17:0] stored, input logic [4:0] right,
                                        input logic signed [5:0] point_shift);
    logic signed [16:0] value;
    logic signed [33:0] extended;
    logic               increment;
    value = $signed(stored[16:0]);
    if (point_shift <= 0)
      return {1'b0, 16'(value <<< (-point_shift))};
    extended  = $signed({value, 17'd0}) >>> right;
    increment = extended[16] & (~value[16] | stored[17] | (|extended[15:0]));
    return {increment, extended[32:17]};
  endfunction

  ngi_icg u_icg_scale (
    .clk     (unit_clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (scale_clk)
  );

  always_ff @(posedge scale_clk) begin
    {scale_increment[0], scale_value[0]} <= scale(read_even[17:0],  read_even_right, drain_shift);
    {scale_increment[1], scale_value[1]} <= scale(read_even[35:18], read_even_right, drain_shift);
    {scale_increment[2], scale_value[2]} <= scale(read_odd[17:0],   read_odd_right,  drain_shift);
    {scale_increment[3], scale_value[3]} <= scale(read_odd[35:18],  read_odd_right,  drain_shift);
    scale_beat <= read_beat;
    scale_last <= read_last;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_valid  <= 1'b0;
      scale_valid <= 1'b0;
    end else begin
      read_valid  <= drain_active;
      scale_valid <= read_valid;
    end
  end

  // BANK WRITE
  // The rounded value lies in [-2^15, 2^15], so only 2^15 saturates.
  logic        write_clk;
  logic        write_last;
  logic [63:0] write_word;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      if (drain_zero)
        write_word[16*n +: 16] = 16'd0;
      else if (scale_increment[n] && scale_value[n] == 16'h7FFF)
        write_word[16*n +: 16] = 16'h7FFF;
      else
        write_word[16*n +: 16] = scale_value[n] + {15'd0, scale_increment[n]};
    end
  end

  ngi_icg u_icg_write (
    .clk     (unit_clk),
    .en      (scale_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wtwr_data <= write_word;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      wtwr_en    <= 3'b000;
      wtwr_addr  <= 8'd0;
      write_last <= 1'b0;
    end else begin
      wtwr_en    <= {3{scale_valid}} & (drain_fail ? 3'b111 : (3'b001 << drain_point));
      write_last <= scale_valid & scale_last;
      if (scale_valid)
        wtwr_addr <= {pass_slot, scale_beat};
    end
  end

  // COMPLETION
  logic signed [12:0] exp_sum;
  logic [7:0]         point_exp;

  always_comb begin
    exp_sum = $signed(pass_exp) + 13'(drain_shift);
    if (drain_zero)
      point_exp = 8'd0;
    else if (exp_sum > 13'sd127)
      point_exp = 8'h7F;
    else if (exp_sum < -13'sd128)
      point_exp = 8'h80;
    else
      point_exp = exp_sum[7:0];
    final_done = write_last & (drain_fail | (drain_point == 2'd2));
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      done_valid    <= 3'b000;
      done_slot     <= 4'd0;
      done_exp      <= 8'd0;
      done_err      <= 1'b0;
      ev_subband    <= 1'b0;
      ev_fail_pivot <= 1'b0;
      ev_fail_frame <= 1'b0;
    end else begin
      done_valid    <= {3{write_last}} & (drain_fail ? 3'b111 : (3'b001 << drain_point));
      ev_subband    <= final_done;
      ev_fail_pivot <= final_done & drain_fail & pass_fail_pivot & ~pass_fail_frame;
      ev_fail_frame <= final_done & drain_fail & pass_fail_frame;
      if (write_last) begin
        done_slot <= pass_slot;
        done_exp  <= point_exp;
        done_err  <= drain_fail;
      end
    end
  end

endmodule
