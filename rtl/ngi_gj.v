// Gauss-Jordan inverter of the 4 x 4 Hermitian Gram matrix with two result buffers.
module ngi_gj (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         gjin_valid,
  output logic         gjin_ready,
  input  logic [359:0] gjin_data,
  input  logic [11:0]  gjin_exp,
  input  logic [7:0]   gjin_scale,
  output logic         inv_valid,
  input  logic         inv_release,
  output logic [359:0] inv_data,
  output logic [11:0]  inv_exp,
  output logic         inv_fail
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] RUN = 2'd1;
  localparam logic [1:0] FINAL = 2'd2;
  localparam logic [1:0] HOLD = 2'd3;

  // Each pivot takes 16 cycles:
  //   0 search, 1 normalize, 2-5 divide, 4 nibble multiples, 5-8 row products,
  //   7-11 elimination issue, 9-14 exponent and rebalancing, 15 diagonal
  //   renormalization.
  // The other entries are renormalized in the first four cycles of the next pivot.

  // CLOCK GATES
  // One gate for the unit and one for each register group below it. Every group
  // loads in exactly the cycles its gate is open, so its registers need no load
  // enable. All enables are registered a cycle ahead on the free-running clock.
  localparam int GATE_DIAGONAL = 0;
  localparam int GATE_PAIR = 4;
  localparam int GATE_OUTPUT = 10;
  localparam int GATE_DIVIDER = 11;
  localparam int GATE_MULTIPLES = 12;
  localparam int GATE_ROW_OPERAND = 13;
  localparam int GATE_ROW_COMPUTE = 14;
  localparam int GATE_ROW_SLOT = 15;
  localparam int GATE_PREFETCH = 18;
  localparam int GATE_COMPUTE = 19;
  localparam int GATE_RESULT = 20;
  localparam int GATE_CAPTURE = 25;
  localparam int GATE_STAGE = 26;
  localparam int GATES = 27;

  logic             unit_enable_q;
  logic             unit_clk;
  logic [GATES-1:0] gate_next;
  logic [GATES-1:0] gate_enable_q;
  logic [GATES-1:0] gate_clk;

  ngi_icg u_icg_unit (
    .clk(clk),
    .en(unit_enable_q),
    .test_en(scan_en),
    .gclk(unit_clk)
  );

  for (genvar g = 0; g < GATES; g++) begin : gate
    ngi_icg u_icg (
      .clk(unit_clk),
      .en(gate_enable_q[g]),
      .test_en(scan_en),
      .gclk(gate_clk[g])
    );
  end

  // CONTROL STATE
  logic [1:0] state_q;
  logic [3:0] cycle_q;
  logic [1:0] step_q;
  logic [3:0] swept_q;
  logic       fail_q;
  logic [1:0] pivot_q;
  logic [1:0] previous_q;
  logic       renorm_active_q;
  logic [1:0] renorm_phase_q;
  logic       renorm_unload_q;
  logic       ready_q;
  logic       valid_q;
  logic       diagonal_pass_q;

  logic running;
  logic load;
  logic copy;

  assign running = state_q == RUN;
  assign load = gjin_valid & ready_q;
  assign copy = state_q == HOLD && !valid_q;

  // ARRAY
  logic [17:0] diagonal_q [0:3];
  logic [17:0] real_q [0:5];
  logic [17:0] imag_q [0:5];

  function automatic logic [2:0] pair_index(input logic [1:0] first, input logic [1:0] second);
    logic [1:0] low;
    logic [1:0] high;
    low = first < second ? first : second;
    high = first < second ? second : first;
    if (low == 2'd0)
      pair_index = {1'b0, high} - 3'd1;
    else if (low == 2'd1)
      pair_index = {1'b0, high} + 3'd1;
    else
      pair_index = 3'd5;
  endfunction

  function automatic logic [1:0] index_of(input logic [1:0] rank, input logic [1:0] pivot);
    index_of = rank < pivot ? rank : rank + 2'd1;
  endfunction

  function automatic logic [1:0] rank_of(input logic [1:0] index, input logic [1:0] pivot);
    rank_of = index > pivot ? index - 2'd1 : index;
  endfunction

  // PIVOT SEARCH
  // All six comparisons run side by side. A diagonal wins when it beats every other
  // unswept diagonal, a tie going to the lower index. The floor mask holds the bits
  // that keep a pivot above its floor, so a diagonal with none of them fails.
  logic [17:0] floor_mask;
  logic [16:0] diagonal_mask [0:3];
  logic [3:0]  pivot_hot;
  logic [3:0]  pivot_bad;
  logic [1:0]  pivot_next;
  logic [17:0] pivot_value;
  logic        fail_now;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      pivot_hot[k] = !swept_q[k];
      for (int j = 0; j < 4; j++) begin
        if (j < k)
          pivot_hot[k] = pivot_hot[k] && (swept_q[j] || $signed(diagonal_q[k]) > $signed(diagonal_q[j]));
        else if (j > k)
          pivot_hot[k] = pivot_hot[k] && (swept_q[j] || $signed(diagonal_q[k]) >= $signed(diagonal_q[j]));
      end
      pivot_bad[k] = diagonal_q[k][17] || (diagonal_q[k][16:0] & diagonal_mask[k]) == 17'b0;
    end
  end

  // DIAGONAL FLOORS
  // A diagonal that held 4 or 5 bits at the hand-off has a floor of 4 bits, so its pivot passes at
  // 4 bits once it has lost at most one bit to cancellation. Every other diagonal keeps 5 bits.
  logic [3:0] handoff_narrow_q;   // 4 or 5 bits at the hand-off

  always_ff @(posedge unit_clk) begin
    if (load) begin
      for (int k = 0; k < 4; k++)
        handoff_narrow_q[k] <= gjin_data[36*k+5 +: 12] == 12'b0 && gjin_data[36*k+3 +: 2] != 2'b0;
    end
  end

  always_comb begin
    for (int k = 0; k < 4; k++)
      diagonal_mask[k] = handoff_narrow_q[k] ? floor_mask[17:1] : floor_mask[16:0];
  end

  assign pivot_next = {pivot_hot[3] | pivot_hot[2], pivot_hot[3] | pivot_hot[1]};
  assign pivot_value = ({18{pivot_hot[0]}} & diagonal_q[0])
                       | ({18{pivot_hot[1]}} & diagonal_q[1])
                       | ({18{pivot_hot[2]}} & diagonal_q[2])
                       | ({18{pivot_hot[3]}} & diagonal_q[3]);
  assign fail_now = running && cycle_q == 4'd0 && (pivot_bad & pivot_hot) != 4'b0;

  // The leading one of every diagonal is found beside the search, so the
  // normalization cycle starts from a known shift.
  logic [4:0] diagonal_top [0:3];
  logic [4:0] pivot_top;

  for (genvar k = 0; k < 4; k++) begin : diagonal_msb
    ngi_gj_msb #(
      .WIDTH(32)
    ) u_msb (
      .value({15'b0, diagonal_q[k][16:0]}),
      .index(diagonal_top[k]),
      .nonzero()
    );
  end

  assign pivot_top = ({5{pivot_hot[0]}} & diagonal_top[0])
                     | ({5{pivot_hot[1]}} & diagonal_top[1])
                     | ({5{pivot_hot[2]}} & diagonal_top[2])
                     | ({5{pivot_hot[3]}} & diagonal_top[3]);

  // RECIPROCAL
  logic [4:0]  pivot_shift;
  logic        power_of_two;
  logic [9:0]  upper_early;
  logic [3:0]  third;
  logic [3:0]  lower;
  logic [17:0] quotient;

  ngi_gj_divider u_divider (
    .clk(gate_clk[GATE_DIVIDER]),
    .load(running && cycle_q == 4'd0),
    .pivot(pivot_value[16:0]),
    .pivot_top(pivot_top),
    .normalize(running && cycle_q == 4'd1),
    .iterate(running && cycle_q >= 4'd2 && cycle_q <= 4'd5),
    .shift(pivot_shift),
    .power_of_two(power_of_two),
    .upper_early(upper_early),
    .third(third),
    .lower(lower),
    .quotient(quotient)
  );

  // ROW NORMALIZATION
  logic [3:0]   row_job;
  logic [1:0]   row_index;
  logic [2:0]   row_pair;
  logic [107:0] row_slots;
  logic [35:0]  row_product;

  assign row_job = cycle_q - 4'd4;
  assign row_index = index_of(2'd2 - row_job[1:0], pivot_q);
  assign row_pair = pair_index(pivot_q, row_index);

  ngi_gj_rowscale u_rowscale (
    .multiples_clk(gate_clk[GATE_MULTIPLES]),
    .operand_clk(gate_clk[GATE_ROW_OPERAND]),
    .compute_clk(gate_clk[GATE_ROW_COMPUTE]),
    .slot_clk(gate_clk[GATE_ROW_SLOT +: 3]),
    .upper(upper_early),
    .third(third),
    .lower(lower),
    .entry({imag_q[row_pair], real_q[row_pair]}),
    .product(row_product),
    .slots(row_slots)
  );

  // ELIMINATION JOBS
  // Engine 0 and engine 1 take one component each a cycle. Rows are scaled in the
  // order w, v, u (the remaining indices in falling order), so the jobs that use
  // the first scaled row go first.
  localparam logic [1:0] COMPONENT_REAL = 2'd0;
  localparam logic [1:0] COMPONENT_IMAG = 2'd1;
  localparam logic [1:0] COMPONENT_DIAGONAL = 2'd2;
  localparam logic [1:0] COMPONENT_NONE = 2'd3;

  logic [2:0] job;

  assign job = cycle_q[2:0] - 3'd6;

  logic [1:0] job_row [0:1];
  logic [1:0] job_column [0:1];
  logic [1:0] job_component [0:1];

  always_comb begin
    case (job)
      3'd0: begin
        job_row[0] = 2'd0;
        job_column[0] = 2'd2;
        job_component[0] = COMPONENT_REAL;
        job_row[1] = 2'd0;
        job_column[1] = 2'd2;
        job_component[1] = COMPONENT_IMAG;
      end
      3'd1: begin
        job_row[0] = 2'd1;
        job_column[0] = 2'd2;
        job_component[0] = COMPONENT_REAL;
        job_row[1] = 2'd1;
        job_column[1] = 2'd2;
        job_component[1] = COMPONENT_IMAG;
      end
      3'd2: begin
        job_row[0] = 2'd2;
        job_column[0] = 2'd2;
        job_component[0] = COMPONENT_DIAGONAL;
        job_row[1] = 2'd0;
        job_column[1] = 2'd1;
        job_component[1] = COMPONENT_REAL;
      end
      3'd3: begin
        job_row[0] = 2'd0;
        job_column[0] = 2'd1;
        job_component[0] = COMPONENT_IMAG;
        job_row[1] = 2'd1;
        job_column[1] = 2'd1;
        job_component[1] = COMPONENT_DIAGONAL;
      end
      default: begin
        job_row[0] = 2'd0;
        job_column[0] = 2'd0;
        job_component[0] = COMPONENT_DIAGONAL;
        job_row[1] = 2'd0;
        job_column[1] = 2'd0;
        job_component[1] = COMPONENT_NONE;
      end
    endcase
  end

  logic [36:0] difference [0:1];
  logic [35:0] magnitude [0:1];

  for (genvar e = 0; e < 2; e++) begin : engine
    logic [1:0]  row;
    logic [1:0]  column;
    logic [2:0]  column_pair;
    logic [2:0]  entry_pair;
    logic        row_conjugate;
    logic        column_conjugate;
    logic        imaginary;
    logic [17:0] old;
    logic        negate_first;
    logic        negate_second;

    assign row = index_of(job_row[e], pivot_q);
    assign column = index_of(job_column[e], pivot_q);
    assign column_pair = pair_index(row, pivot_q);
    assign entry_pair = pair_index(row, column);
    assign row_conjugate = row > pivot_q;
    assign column_conjugate = column < pivot_q;
    assign imaginary = job_component[e] == COMPONENT_IMAG;

    always_comb begin
      case (job_component[e])
        COMPONENT_REAL: old = real_q[entry_pair];
        COMPONENT_IMAG: old = imag_q[entry_pair];
        default: old = diagonal_q[row];
      endcase
    end

    assign negate_first = imaginary ? !column_conjugate : 1'b1;
    assign negate_second = imaginary ? !row_conjugate : row_conjugate ^ column_conjugate;

    ngi_gj_engine u_engine (
      .prefetch_clk(gate_clk[GATE_PREFETCH]),
      .compute_clk(gate_clk[GATE_COMPUTE]),
      .first(real_q[column_pair]),
      .second(imag_q[column_pair]),
      .negate_first(negate_first),
      .negate_second(negate_second),
      .old(old),
      .swap(imaginary),
      .slot(2'd2 - job_column[e]),
      .bypass(cycle_q == 4'd6),
      .product(row_product),
      .old_shift(5'd16 - pivot_shift),
      .slots(row_slots),
      .difference(difference[e]),
      .magnitude(magnitude[e])
    );
  end

  // ELIMINATION RESULTS
  // Slots 0-2 hold the diagonals of ranks 0-2, slots 3-8 the off-diagonal pairs
  // (u, v), (u, w), (v, w) as real and imaginary parts. The job table fixes which
  // engine writes which slot in which cycle: 8 (5, 6), 9 (7, 8), 10 (2, 3),
  // 11 (4, 1) and 12 (0).
  logic [36:0] result_q [0:8];
  logic        result_write;

  assign result_write = running && cycle_q >= 4'd8 && cycle_q <= 4'd12;

  // Result group (cycle - 8) and engine of each slot, three bits a slot.
  localparam logic [26:0] RESULT_GROUP = 27'o110032234;
  localparam logic [8:0]  RESULT_ENGINE = 9'b101001010;

  for (genvar r = 0; r < 9; r++) begin : result
    logic [36:0] value_q;

    always_ff @(posedge gate_clk[GATE_RESULT + int'(RESULT_GROUP[3*r +: 3])]) begin
      value_q <= difference[RESULT_ENGINE[r]];
    end

    assign result_q[r] = value_q;
  end

  // REBALANCING GROUPS
  // An eliminated entry is open when neither index is swept, swept when both are
  // and mixed otherwise. A pivot row entry is swept at an index swept before this
  // pivot and mixed elsewhere.
  localparam logic [1:0] GROUP_OPEN = 2'd0;
  localparam logic [1:0] GROUP_SWEPT = 2'd1;
  localparam logic [1:0] GROUP_MIXED = 2'd2;

  localparam logic [2:0] KIND_OPEN = 3'd0;
  localparam logic [2:0] KIND_SWEPT = 3'd1;
  localparam logic [2:0] KIND_ROW_MIXED = 3'd3;
  localparam logic [2:0] KIND_ROW_SWEPT = 3'd4;

  function automatic logic [1:0] pair_group(input logic first_swept, input logic second_swept);
    if (first_swept && second_swept)
      pair_group = GROUP_SWEPT;
    else if (!first_swept && !second_swept)
      pair_group = GROUP_OPEN;
    else
      pair_group = GROUP_MIXED;
  endfunction

  logic [2:0] rank_swept;
  logic [2:0] previous_swept;
  logic [1:0] slot_group [0:8];
  logic [1:0] capture_group [0:1];
  logic [2:0] row_swept;

  for (genvar r = 0; r < 3; r++) begin : rank
    assign rank_swept[r] = swept_q[index_of(2'(r), pivot_q)];
    assign previous_swept[r] = swept_q[index_of(2'(r), previous_q)];
    assign slot_group[r] = rank_swept[r] ? GROUP_SWEPT : GROUP_OPEN;
    assign row_swept[r] = rank_swept[2-r];
  end

  assign slot_group[3] = pair_group(rank_swept[0], rank_swept[1]);
  assign slot_group[4] = pair_group(rank_swept[0], rank_swept[1]);
  assign slot_group[5] = pair_group(rank_swept[0], rank_swept[2]);
  assign slot_group[6] = pair_group(rank_swept[0], rank_swept[2]);
  assign slot_group[7] = pair_group(rank_swept[1], rank_swept[2]);
  assign slot_group[8] = pair_group(rank_swept[1], rank_swept[2]);

  always_comb begin
    capture_group[0] = GROUP_OPEN;
    capture_group[1] = GROUP_OPEN;
    for (int r = 0; r < 9; r++) begin
      if (cycle_q == 4'd8 + 4'(RESULT_GROUP[3*r +: 3]))
        capture_group[RESULT_ENGINE[r]] = slot_group[r];
    end
  end

  // Shift kind of each renormalization unit for its next load: the diagonals in
  // cycle 14, then in each phase the entries of the phase after it.
  logic [11:0] unit_kind;

  function automatic logic [2:0] group_kind(input logic [1:0] group);
    group_kind = {1'b0, group};
  endfunction

  function automatic logic [2:0] row_kind(input logic swept);
    row_kind = swept ? KIND_ROW_SWEPT : KIND_ROW_MIXED;
  endfunction

  always_comb begin
    for (int u = 0; u < 4; u++)
      unit_kind[3*u +: 3] = rank_swept[u % 3] ? KIND_SWEPT : KIND_OPEN;
    if (renorm_active_q) begin
      case (renorm_phase_q)
        2'd0: begin
          unit_kind[2:0] = group_kind(pair_group(previous_swept[0], previous_swept[1]));
          unit_kind[5:3] = unit_kind[2:0];
          unit_kind[8:6] = group_kind(pair_group(previous_swept[0], previous_swept[2]));
          unit_kind[11:9] = unit_kind[8:6];
        end
        2'd1: begin
          unit_kind[2:0] = group_kind(pair_group(previous_swept[1], previous_swept[2]));
          unit_kind[5:3] = unit_kind[2:0];
          unit_kind[8:6] = row_kind(previous_swept[2]);
          unit_kind[11:9] = unit_kind[8:6];
        end
        default: begin
          unit_kind[2:0] = row_kind(previous_swept[1]);
          unit_kind[5:3] = unit_kind[2:0];
          unit_kind[8:6] = row_kind(previous_swept[0]);
          unit_kind[11:9] = unit_kind[8:6];
        end
      endcase
    end
  end

  // EXPONENT
  logic [11:0] exponent;
  logic [11:0] scale;
  logic [23:0] amount;

  ngi_gj_exponent u_exponent (
    .clk(unit_clk),
    .capture_clk(gate_clk[GATE_CAPTURE]),
    .load(load),
    .exponent_in(gjin_exp),
    .scale_in(gjin_scale),
    .prepare(running && cycle_q == 4'd8),
    .clear(running && cycle_q == 4'd6),
    .row_top(running && cycle_q == 4'd9),
    .row_slots(row_slots),
    .row_swept(row_swept),
    .row_terms(running && cycle_q == 4'd10),
    .fixed(running && cycle_q == 4'd11),
    .capture(result_write),
    .magnitude_0(magnitude[0]),
    .group_0(capture_group[0]),
    .magnitude_valid_0(1'b1),
    .magnitude_1(magnitude[1]),
    .group_1(capture_group[1]),
    .magnitude_valid_1(cycle_q != 4'd12),
    .partial(running && cycle_q == 4'd12),
    .late_swept(rank_swept[0]),
    .tops(running && cycle_q == 4'd13),
    .balance(running && cycle_q == 4'd14),
    .finish(running && cycle_q == 4'd15),
    .update(renorm_active_q && renorm_phase_q == 2'd0),
    .stage(renorm_active_q && !diagonal_pass_q),
    .kind(unit_kind),
    .power_of_two(power_of_two),
    .pivot_shift(pivot_shift),
    .exponent(exponent),
    .scale(scale),
    .amount(amount),
    .floor_mask(floor_mask)
  );

  // RENORMALIZATION
  // Cycle 15 renormalizes the three eliminated diagonals, so the next search sees
  // them. Phase 0 then renormalizes the pivot diagonal -q, and phases 1-3 the
  // off-diagonal results and the scaled pivot row, two complex entries a phase.
  // After the last pivot the same pass negates for the unload.
  logic        diagonal_pass;
  logic        unload_pass;
  logic [17:0] renorm_result [0:3];
  logic [36:0] group_real [0:1];
  logic [36:0] group_imag [0:1];
  logic [2:0]  group_pair [0:1];

  assign diagonal_pass = diagonal_pass_q;
  assign unload_pass = diagonal_pass ? step_q == 2'd3 : renorm_unload_q;
  assign group_pair[0] = phase_pair(renorm_phase_q, 1'b0, previous_q);
  assign group_pair[1] = phase_pair(renorm_phase_q, 1'b1, previous_q);

  // Destination pair of group 0 or 1 in renormalization phase 1, 2 or 3.
  function automatic logic [2:0] phase_pair(input logic [1:0] phase, input logic group, input logic [1:0] pivot);
    logic [1:0] low;
    logic [1:0] middle;
    logic [1:0] high;
    low = index_of(2'd0, pivot);
    middle = index_of(2'd1, pivot);
    high = index_of(2'd2, pivot);
    case ({phase, group})
      3'b010: phase_pair = pair_index(low, middle);
      3'b011: phase_pair = pair_index(low, high);
      3'b100: phase_pair = pair_index(middle, high);
      3'b101: phase_pair = pair_index(pivot, high);
      3'b110: phase_pair = pair_index(pivot, middle);
      default: phase_pair = pair_index(pivot, low);
    endcase
  endfunction

  function automatic logic [36:0] widen(input logic [17:0] value);
    widen = {{19{value[17]}}, value};
  endfunction

  // The operands of every renormalization are staged a cycle ahead, so the
  // selection does not sit in front of the shifter.
  logic [1:0] stage_phase;

  assign stage_phase = renorm_phase_q + 2'd1;

  always_comb begin
    case (stage_phase)
      2'd2: begin
        group_real[0] = result_q[7];
        group_imag[0] = result_q[8];
        group_real[1] = widen(row_slots[17:0]);
        group_imag[1] = widen(row_slots[35:18]);
      end
      2'd3: begin
        group_real[0] = widen(row_slots[53:36]);
        group_imag[0] = widen(row_slots[71:54]);
        group_real[1] = widen(row_slots[89:72]);
        group_imag[1] = widen(row_slots[107:90]);
      end
      default: begin
        group_real[0] = result_q[3];
        group_imag[0] = result_q[4];
        group_real[1] = result_q[5];
        group_imag[1] = result_q[6];
      end
    endcase
  end

  for (genvar u = 0; u < 4; u++) begin : unit
    logic [36:0] stage;
    logic [36:0] value_q;
    logic        negate;

    always_comb begin
      if (running && cycle_q == 4'd14)
        stage = result_q[u % 3];
      else if (diagonal_pass)
        stage = {19'b0, quotient};
      else
        stage = u % 2 == 1 ? group_imag[u / 2] : group_real[u / 2];
    end

    always_ff @(posedge gate_clk[GATE_STAGE]) begin
      value_q <= stage;
    end

    assign negate = !diagonal_pass && renorm_phase_q == 2'd0 ? !unload_pass : unload_pass;

    ngi_gj_renorm u_renorm (
      .value(value_q),
      .amount(amount[6*u +: 6]),
      .negate(negate),
      .unload(unload_pass),
      .result(renorm_result[u])
    );
  end

  // ARRAY WRITES
  for (genvar i = 0; i < 4; i++) begin : diagonal_write
    logic [17:0] value_q;

    always_ff @(posedge gate_clk[GATE_DIAGONAL+i]) begin
      if (load)
        value_q <= gjin_data[36*i +: 18];
      else if (diagonal_pass)
        value_q <= renorm_result[rank_of(i, pivot_q)];
      else
        value_q <= renorm_result[0];
    end

    assign diagonal_q[i] = value_q;
  end

  for (genvar e = 0; e < 6; e++) begin : pair_write
    logic [17:0] real_value_q;
    logic [17:0] imag_value_q;

    always_ff @(posedge gate_clk[GATE_PAIR+e]) begin
      if (load) begin
        real_value_q <= gjin_data[36*(e+4) +: 18];
        imag_value_q <= gjin_data[36*(e+4)+18 +: 18];
      end else if (group_pair[0] == e) begin
        real_value_q <= renorm_result[0];
        imag_value_q <= renorm_result[1];
      end else begin
        real_value_q <= renorm_result[2];
        imag_value_q <= renorm_result[3];
      end
    end

    assign real_q[e] = real_value_q;
    assign imag_q[e] = imag_value_q;
  end

  // SEQUENCE
  logic [1:0] state_next;
  logic [3:0] cycle_next;
  logic       renorm_active_next;
  logic       valid_next;

  always_comb begin
    state_next = state_q;
    cycle_next = cycle_q;
    case (state_q)
      IDLE: begin
        if (load) begin
          state_next = RUN;
          cycle_next = 4'd0;
        end
      end
      RUN: begin
        cycle_next = cycle_q + 4'd1;
        if (fail_now)
          state_next = HOLD;
        else if (cycle_q == 4'd15 && step_q == 2'd3)
          state_next = FINAL;
      end
      FINAL: begin
        if (renorm_phase_q == 2'd3)
          state_next = HOLD;
      end
      default: begin
        if (copy)
          state_next = IDLE;
      end
    endcase
    if (fail_now || load)
      renorm_active_next = 1'b0;
    else if (diagonal_pass)
      renorm_active_next = 1'b1;
    else
      renorm_active_next = renorm_active_q && renorm_phase_q != 2'd3;
    valid_next = copy || (valid_q && !inv_release);
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      state_q <= IDLE;
      cycle_q <= 4'd0;
      step_q <= 2'd0;
      swept_q <= 4'd0;
      fail_q <= 1'b0;
      pivot_q <= 2'd0;
      previous_q <= 2'd0;
      renorm_active_q <= 1'b0;
      renorm_phase_q <= 2'd0;
      renorm_unload_q <= 1'b0;
    end else begin
      state_q <= state_next;
      cycle_q <= cycle_next;
      renorm_active_q <= renorm_active_next;
      if (load) begin
        step_q <= 2'd0;
        swept_q <= 4'd0;
        fail_q <= 1'b0;
      end
      if (fail_now)
        fail_q <= 1'b1;
      if (running && cycle_q == 4'd0)
        pivot_q <= pivot_next;
      if (diagonal_pass) begin
        step_q <= step_q + 2'd1;
        swept_q[pivot_q] <= 1'b1;
        previous_q <= pivot_q;
        renorm_unload_q <= step_q == 2'd3;
        renorm_phase_q <= 2'd0;
      end else if (renorm_active_q) begin
        renorm_phase_q <= renorm_phase_q + 2'd1;
      end
    end
  end

  // HANDSHAKE AND GATE ENABLES
  // The ready flop only rises a cycle after gjin_valid, once the unit gate and
  // the array gates are open for the load.
  logic       ready_next;
  logic       run_next;
  logic [1:0] phase_next;

  assign ready_next = state_next == IDLE && gjin_valid && !load;
  assign run_next = state_next == RUN;
  assign phase_next = renorm_phase_q + 2'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gate_next[GATE_DIAGONAL+i] = ready_next
                                   || (run_next && cycle_next == 4'd15 && i[1:0] != pivot_q)
                                   || (diagonal_pass && renorm_active_next && i[1:0] == pivot_q);
    end
    for (int e = 0; e < 6; e++) begin
      gate_next[GATE_PAIR+e] = ready_next
                               || (renorm_active_next && !diagonal_pass
                                   && (phase_pair(phase_next, 1'b0, previous_q) == e[2:0]
                                       || phase_pair(phase_next, 1'b1, previous_q) == e[2:0]));
    end
    gate_next[GATE_OUTPUT] = state_next == HOLD && !valid_next;
    gate_next[GATE_DIVIDER] = run_next && cycle_next <= 4'd5;
    gate_next[GATE_MULTIPLES] = run_next && cycle_next == 4'd4;
    gate_next[GATE_ROW_OPERAND] = run_next && cycle_next >= 4'd4 && cycle_next <= 4'd6;
    gate_next[GATE_ROW_COMPUTE] = run_next && cycle_next >= 4'd5 && cycle_next <= 4'd7;
    for (int k = 0; k < 3; k++)
      gate_next[GATE_ROW_SLOT+k] = run_next && cycle_next == 4'd6 + k[3:0];
    gate_next[GATE_PREFETCH] = run_next && cycle_next >= 4'd6 && cycle_next <= 4'd10;
    gate_next[GATE_COMPUTE] = run_next && cycle_next >= 4'd7 && cycle_next <= 4'd11;
    for (int g = 0; g < 5; g++)
      gate_next[GATE_RESULT+g] = run_next && cycle_next == 4'd8 + g[3:0];
    gate_next[GATE_CAPTURE] = run_next && cycle_next >= 4'd8 && cycle_next <= 4'd12;
    gate_next[GATE_STAGE] = (run_next && cycle_next >= 4'd14)
                            || (renorm_active_next && !diagonal_pass && renorm_phase_q != 2'd2)
                            || (renorm_active_next && diagonal_pass);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      diagonal_pass_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      valid_q <= valid_next;
      diagonal_pass_q <= run_next && cycle_next == 4'd15;
    end
    unit_enable_q <= rst | (state_q != IDLE) | gjin_valid;
    gate_enable_q <= gate_next | {GATES{rst}};
  end

  // INVERSE BUFFER
  logic [17:0] out_diagonal_q [0:3];
  logic [17:0] out_real_q [0:5];
  logic [17:0] out_imag_q [0:5];
  logic [11:0] out_exp_q;
  logic        out_fail_q;

  always_ff @(posedge gate_clk[GATE_OUTPUT]) begin
    for (int i = 0; i < 4; i++)
      out_diagonal_q[i] <= fail_q ? 18'b0 : diagonal_q[i];
    for (int e = 0; e < 6; e++) begin
      out_real_q[e] <= fail_q ? 18'b0 : real_q[e];
      out_imag_q[e] <= fail_q ? 18'b0 : imag_q[e];
    end
    out_exp_q <= fail_q ? 12'b0 : exponent + scale;
    out_fail_q <= fail_q;
  end

  assign gjin_ready = ready_q;
  assign inv_valid = valid_q;
  assign inv_exp = out_exp_q;
  assign inv_fail = out_fail_q;

  for (genvar i = 0; i < 4; i++) begin : out_diagonal
    assign inv_data[36*i +: 36] = {18'b0, out_diagonal_q[i]};
  end

  for (genvar e = 0; e < 6; e++) begin : out_pair
    assign inv_data[36*(e+4) +: 36] = {out_imag_q[e], out_real_q[e]};
  end

  // PIVOT BUDGET
  // Simulation only: the four pivots must finish within 64 cycles, 16 a pivot, so the
  // inversion stays hidden behind the weight pass. Synthesis drops the counter with the assertion.
  logic [6:0] run_cycles;

  always_ff @(posedge unit_clk) begin
    if (rst || !running)
      run_cycles <= 7'd0;
    else if (run_cycles != 7'h7f)
      run_cycles <= run_cycles + 7'd1;
  end

  always_ff @(posedge unit_clk) begin
    if (!rst && running)
      assert (run_cycles < 7'd64) else $error("ngi_gj: the pivots took more than 64 cycles");
  end

endmodule
