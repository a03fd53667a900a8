// Gram matrix regularization and block-floating hand-off to the inverter.
module ngi_gram #(
  parameter LANES = 2
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic                gr_wake,
  input  logic                gr_start,
  input  logic [31:0]         gr_sigma2,
  output logic                gr_ready,
  output logic [2:0]          g_sel,
  input  logic [40*LANES-1:0] g_i,
  input  logic [40*LANES-1:0] g_q,

  output logic                gjin_valid,
  input  logic                gjin_ready,
  output logic [359:0]        gjin_data,
  output logic [11:0]         gjin_exp,
  output logic [7:0]          gjin_scale
);

  // UNIT CLOCK GATE
  logic unit_en;
  logic unit_clk;
  logic busy;

  always_ff @(posedge clk) begin
    unit_en <= rst | gr_wake | busy;
  end

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // SEQUENCE
  // The diagonals are read once to find the exponent, then all ten entries
  // are read again from the lanes and converted.
  logic       state_scan;
  logic       state_prepare;
  logic       state_convert;
  logic [3:0] count;
  logic       read_valid;
  logic       read_convert;
  logic [3:0] read_entry;
  logic [LANES-1:0] read_lane;
  logic       issue_scan;
  logic       issue_convert;

  assign issue_scan = state_scan;
  assign issue_convert = state_convert;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      gr_ready      <= 1'b1;
      state_scan    <= 1'b0;
      state_prepare <= 1'b0;
      state_convert <= 1'b0;
      count         <= '0;
    end else if (gr_ready) begin
      if (gr_start) begin
        gr_ready   <= 1'b0;
        state_scan <= 1'b1;
        count      <= '0;
      end
    end else if (state_scan) begin
      count <= count + 4'd1;
      if (count == 4'd3) begin
        state_scan    <= 1'b0;
        state_prepare <= 1'b1;
        count         <= '0;
      end
    end else if (state_prepare) begin
      // The last diagonal reaches the range registers five cycles in
      if (count != 4'd5) begin
        count <= count + 4'd1;
      end else if (!gjin_valid) begin
        state_prepare <= 1'b0;
        state_convert <= 1'b1;
        count         <= '0;
      end
    end else if (state_convert) begin
      count <= count + 4'd1;
      if (count == 4'd9) begin
        state_convert <= 1'b0;
        gr_ready      <= 1'b1;
      end
    end
  end

  // Entry e sits in lane e mod LANES, accumulator e / LANES
  logic [LANES-1:0] issue_lane;
  logic [2:0]       issue_row;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_valid   <= 1'b0;
      read_convert <= 1'b0;
      read_lane    <= '0;
      issue_lane   <= LANES'(1);
      issue_row    <= '0;
    end else begin
      read_valid   <= issue_scan | issue_convert;
      read_convert <= issue_convert;
      read_lane    <= (issue_scan | issue_convert) ? issue_lane : '0;
      if (!(issue_scan || issue_convert)) begin
        issue_lane <= LANES'(1);
        issue_row  <= '0;
      end else if (issue_lane[LANES-1]) begin
        issue_lane <= LANES'(1);
        issue_row  <= issue_row + 3'd1;
      end else begin
        issue_lane <= issue_lane << 1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue_scan || issue_convert) begin
      read_entry <= count;
      g_sel      <= issue_row;
    end
  end

  // SIGMA^2
  logic        sigma_clk;
  logic [31:0] sigma2;

  ngi_icg u_icg_sigma (
    .clk     (unit_clk),
    .en      (gr_start),
    .test_en (scan_en),
    .gclk    (sigma_clk)
  );

  always_ff @(posedge sigma_clk) begin
    sigma2 <= gr_sigma2;
  end

  // ENTRY READ
  logic [39:0] lane_i;
  logic [39:0] lane_q;
  logic        read_diagonal;
  logic        pick_clk;
  logic        pick_valid;
  logic        pick_convert;
  logic        pick_diagonal;
  logic [3:0]  pick_entry;
  logic [39:0] pick_i;
  logic [39:0] pick_q;

  always_comb begin
    lane_i = '0;
    lane_q = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_i = lane_i | (g_i[40*j +: 40] & {40{read_lane[j]}});
      lane_q = lane_q | (g_q[40*j +: 40] & {40{read_lane[j]}});
    end
  end

  assign read_diagonal = (read_entry < 4'd4);

  ngi_icg u_icg_pick (
    .clk     (unit_clk),
    .en      (read_valid),
    .test_en (scan_en),
    .gclk    (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_i        <= lane_i;
    pick_q        <= read_diagonal ? 40'd0 : lane_q;
    pick_convert  <= read_convert;
    pick_diagonal <= read_diagonal;
    pick_entry    <= read_entry;
  end

  // ROUND AND REGULARIZE
  // The rounding constant of the conversion is added together with sigma^2
  // in one carry-save step, and the carry-propagate add is split at bit 18
  // over two stages.
  localparam int LOW = 18;
  localparam int HIGH = 41 - LOW;

  logic        round_right;
  logic [39:0] round_mask;
  logic [39:0] sigma_term;
  logic [39:0] mask_i;
  logic [39:0] mask_q;
  logic        carry_i;
  logic        carry_q;
  logic [40:0] save_i [2];
  logic [40:0] save_q [2];
  logic        low_clk;
  logic        low_valid;
  logic        low_convert;
  logic [3:0]  low_entry;
  logic [LOW-1:0] low_i;
  logic [LOW-1:0] low_q;
  logic        low_carry_i;
  logic        low_carry_q;
  logic [40:LOW] high_i [2];
  logic [40:LOW] high_q [2];

  assign sigma_term = pick_diagonal ? {4'd0, sigma2, 4'd0} : 40'd0;
  assign mask_i = pick_convert ? round_mask : 40'd0;
  assign mask_q = (pick_convert & ~pick_diagonal) ? round_mask : 40'd0;
  assign carry_i = pick_convert & round_right & ~pick_i[39];
  assign carry_q = pick_convert & ~pick_diagonal & round_right & ~pick_q[39];

  // Carry-save step, with the rounding carry in the free low bit
  always_comb begin
    save_i[0] = {pick_i[39], pick_i} ^ {1'b0, sigma_term} ^ {1'b0, mask_i};
    save_i[1] = {(pick_i & sigma_term) | (pick_i & mask_i) | (sigma_term & mask_i), carry_i};
    save_q[0] = {pick_q[39], pick_q} ^ {1'b0, mask_q};
    save_q[1] = {pick_q & mask_q, carry_q};
  end

  ngi_icg u_icg_low (
    .clk     (unit_clk),
    .en      (pick_valid),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    {low_carry_i, low_i} <= {1'b0, save_i[0][LOW-1:0]} + {1'b0, save_i[1][LOW-1:0]};
    {low_carry_q, low_q} <= {1'b0, save_q[0][LOW-1:0]} + {1'b0, save_q[1][LOW-1:0]};
    high_i[0]   <= save_i[0][40:LOW];
    high_i[1]   <= save_i[1][40:LOW];
    high_q[0]   <= save_q[0][40:LOW];
    high_q[1]   <= save_q[1][40:LOW];
    low_convert <= pick_convert;
    low_entry   <= pick_entry;
  end

  logic        entry_clk;
  logic [40:0] entry_i;
  logic [40:0] entry_q;
  logic [3:0]  entry_index;
  logic        entry_scan;

  ngi_icg u_icg_entry (
    .clk     (unit_clk),
    .en      (low_valid),
    .test_en (scan_en),
    .gclk    (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry_i     <= {high_i[0] + high_i[1] + HIGH'(low_carry_i), low_i};
    entry_q     <= {high_q[0] + high_q[1] + HIGH'(low_carry_q), low_q};
    entry_index <= low_entry;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pick_valid <= 1'b0;
      low_valid  <= 1'b0;
      entry_scan <= 1'b0;
    end else begin
      pick_valid <= read_valid;
      low_valid  <= pick_valid;
      entry_scan <= low_valid & ~low_convert;
    end
  end

  // DIAGONAL RANGE
  // pos() is monotonic, so the bit lengths of the largest and smallest
  // diagonals are tracked instead of the diagonals.
  // Leading one through an OR prefix, so the depth grows with the log of
  // the width
  function automatic logic [5:0] bit_length(input logic [39:0] value);
    logic [39:0] above;
    logic [39:0] leading;
    logic [5:0]  length;
    above = value;
    for (int d = 1; d < 40; d = d * 2) begin
      above = above | (above >> d);
    end
    leading = value & ~(above >> 1);
    for (int i = 0; i < 6; i++) begin
      logic [39:0] weight;
      for (int b = 0; b < 40; b++) begin
        weight[b] = 1'(((b + 1) >> i) & 1);
      end
      length[i] = |(leading & weight);
    end
    bit_length = length;
  endfunction

  logic [5:0] length_now;
  logic [5:0] p_top;
  logic [5:0] p_bottom;

  logic       length_valid;
  logic       length_first;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      length_valid <= 1'b0;
    end else begin
      length_valid <= entry_scan;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (entry_scan) begin
      length_now   <= bit_length(entry_i[39:0]);
      length_first <= (entry_index == 4'd0);
    end
    if (length_valid) begin
      if (length_first || length_now > p_top) begin
        p_top <= length_now;
      end
      if (length_first || length_now < p_bottom) begin
        p_bottom <= length_now;
      end
    end
  end

  // EXPONENTS
  // These registers drive the hand-off directly, so they change only while
  // no matrix is waiting for the inverter.
  logic signed [8:0] scale_wide;

  always_comb begin
    scale_wide = (9'sd61 - $signed({3'd0, p_top}) - $signed({3'd0, p_bottom})) >>> 1;
  end

  always_ff @(posedge unit_clk) begin
    if (state_prepare && count == 4'd5 && !gjin_valid) begin
      gjin_scale  <= scale_wide[7:0];
      gjin_exp    <= $signed({6'd0, p_top}) - 12'sd47 + 12'(scale_wide);
      round_right <= (p_top > 6'd17);
      round_mask  <= (p_top > 6'd17) ? (40'd1 << (p_top - 6'd18)) - 40'd1 : 40'd0;
    end
  end

  // SHIFT
  // shift(v, p - 17) is v x 2^17 shifted right by p, the rounding having been
  // added already. A Gram matrix has no entry above its largest diagonal, so
  // the only value out of range is +2^17, which saturates a cycle later.
  logic        entry_convert;
  logic        shift_clk;
  logic [5:0]  shift_i;          // copies of p_top
  logic [5:0]  shift_q;
  logic [18:0] shifted_i;
  logic [18:0] shifted_q;
  logic [9:0]  row_write;
  logic [17:0] mantissa_i;
  logic [17:0] mantissa_q;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      entry_convert <= 1'b0;
      row_write     <= '0;
    end else begin
      entry_convert <= low_valid & low_convert;
      for (int e = 0; e < 10; e++) begin
        row_write[e] <= entry_convert && (entry_index == 4'(e));
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (state_prepare && count == 4'd5 && !gjin_valid) begin
      shift_i <= p_top;
      shift_q <= p_top;
    end
  end

  ngi_icg u_icg_shift (
    .clk     (unit_clk),
    .en      (entry_convert),
    .test_en (scan_en),
    .gclk    (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    shifted_i <= 19'($signed({entry_i, 17'd0}) >>> shift_i);
    shifted_q <= 19'($signed({entry_q, 17'd0}) >>> shift_q);
  end

  assign mantissa_i = (shifted_i == 19'h20000) ? 18'h1FFFF : shifted_i[17:0];
  assign mantissa_q = (shifted_q == 19'h20000) ? 18'h1FFFF : shifted_q[17:0];

  for (genvar e = 0; e < 10; e++) begin : g_row
    logic        row_clk;
    logic [35:0] row;

    ngi_icg u_icg_row (
      .clk     (unit_clk),
      .en      (row_write[e]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row <= {mantissa_q, mantissa_i};
    end

    assign gjin_data[36*e +: 36] = row;
  end

  // HAND-OFF
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      gjin_valid <= 1'b0;
    end else if (row_write[9]) begin
      gjin_valid <= 1'b1;
    end else if (gjin_ready) begin
      gjin_valid <= 1'b0;
    end
  end

  assign busy = ~gr_ready | read_valid | pick_valid | low_valid | entry_scan | entry_convert | length_valid | (|row_write) | gjin_valid;

endmodule
