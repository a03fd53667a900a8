// Lane pass sequencer: job queue, channel bank reads and lane operands.
module ngi_fetch #(
  parameter LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic [3:0]           job_slot,
  input  logic [31:0]          job_sigma2,
  input  logic [11:0]          job_phase0,
  input  logic [11:0]          job_phase1,
  input  logic [11:0]          job_phase2,
  input  logic                 job_err,

  output logic                 rel_valid,
  output logic [3:0]           rel_slot,

  output logic [2:0]           chrd_en,
  output logic [7:0]           chrd_addr,
  input  logic [63:0]          chrd_data0,
  input  logic [63:0]          chrd_data1,
  input  logic [63:0]          chrd_data2,

  input  logic                 inv_valid,
  output logic                 inv_release,
  input  logic [359:0]         inv_data,
  input  logic [11:0]          inv_exp,
  input  logic                 inv_fail,

  input  logic                 align_ready,
  output logic                 wp_start,
  output logic [3:0]           wp_slot,
  output logic [11:0]          wp_phase0,
  output logic [11:0]          wp_phase1,
  output logic [11:0]          wp_phase2,
  output logic [11:0]          wp_exp,
  output logic                 wp_fail_pivot,
  output logic                 wp_fail_frame,

  output logic                 lane_on,
  output logic [LANES-1:0]     op_valid,
  output logic [32*LANES-1:0]  op_a,
  output logic [36*LANES-1:0]  op_b,
  output logic [2:0]           op_entry,
  output logic                 op_first,
  output logic                 op_last,
  output logic [7*LANES-1:0]   op_index,

  output logic                 gr_wake,
  output logic                 gr_start,
  output logic [31:0]          gr_sigma2,
  input  logic                 gr_ready
);

  localparam int GRAM_CYCLES = (10 + LANES - 1) / LANES;
  localparam int WEIGHT_ENTRY = GRAM_CYCLES;

  // Gram entry e uses a = H[column] and b = H[row]
  localparam logic [19:0] GRAM_ROW    = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0, 2'd3, 2'd2, 2'd1, 2'd0};
  localparam logic [19:0] GRAM_COLUMN = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd0};

  // UNIT CLOCK GATE
  logic unit_en;
  logic unit_clk;
  logic busy;

  always_ff @(posedge clk) begin
    unit_en <= rst | job_valid | busy;
  end

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // JOB QUEUE
  logic        head_valid;
  logic [3:0]  head_slot;
  logic [35:0] head_phases;
  logic        head_err;
  logic        head_gram;          // Gram pass started
  logic        head_done;          // Gram pass finished
  logic        tail_valid;
  logic [3:0]  tail_slot;
  logic [35:0] tail_phases;
  logic        tail_err;
  logic        tail_gram;
  logic        tail_done;
  logic [31:0] sigma2;
  logic        ready_q;

  logic        accept;
  logic        decide_weight;
  logic        decide_gram;
  logic        gram_finish;
  logic        gram_busy;
  logic        weight_busy;
  logic        gram_on_head;
  logic        gram_candidate;
  logic        weight_candidate;
  logic        pass_free;
  logic [3:0]  gram_slot;

  logic        head_valid_n;
  logic [3:0]  head_slot_n;
  logic [35:0] head_phases_n;
  logic        head_err_n;
  logic        head_gram_n;
  logic        head_done_n;
  logic        tail_valid_n;
  logic [3:0]  tail_slot_n;
  logic [35:0] tail_phases_n;
  logic        tail_err_n;
  logic        tail_gram_n;
  logic        tail_done_n;
  logic        gram_busy_n;
  logic        ready_n;

  assign job_ready = ready_q & unit_en;
  assign accept = job_valid & job_ready;

  assign gram_on_head = head_valid & ~head_gram;
  assign gram_candidate = (gram_on_head | (tail_valid & ~tail_gram)) & gr_ready & ~gram_busy;
  assign weight_candidate = head_valid & head_done & inv_valid & align_ready & ~weight_busy;
  assign gram_slot = gram_on_head ? head_slot : tail_slot;

  // Older job first: its weight pass goes ahead of a younger Gram pass.
  assign decide_weight = pass_free & weight_candidate;
  assign decide_gram = pass_free & ~weight_candidate & gram_candidate;

  always_comb begin
    head_valid_n  = head_valid;
    head_slot_n   = head_slot;
    head_phases_n = head_phases;
    head_err_n    = head_err;
    head_gram_n   = head_gram | (decide_gram & gram_on_head);
    head_done_n   = head_done | (gram_finish & head_gram & ~head_done);
    tail_valid_n  = tail_valid;
    tail_slot_n   = tail_slot;
    tail_phases_n = tail_phases;
    tail_err_n    = tail_err;
    tail_gram_n   = tail_gram | (decide_gram & ~gram_on_head);
    tail_done_n   = tail_done | (gram_finish & tail_gram & ~(head_gram & ~head_done));

    if (wp_start) begin
      head_valid_n  = tail_valid_n;
      head_slot_n   = tail_slot_n;
      head_phases_n = tail_phases_n;
      head_err_n    = tail_err_n;
      head_gram_n   = tail_gram_n;
      head_done_n   = tail_done_n;
      tail_valid_n  = 1'b0;
      tail_gram_n   = 1'b0;
      tail_done_n   = 1'b0;
    end

    if (accept) begin
      if (head_valid_n) begin
        tail_valid_n  = 1'b1;
        tail_slot_n   = job_slot;
        tail_phases_n = {job_phase2, job_phase1, job_phase0};
        tail_err_n    = job_err;
        tail_gram_n   = 1'b0;
        tail_done_n   = 1'b0;
      end else begin
        head_valid_n  = 1'b1;
        head_slot_n   = job_slot;
        head_phases_n = {job_phase2, job_phase1, job_phase0};
        head_err_n    = job_err;
        head_gram_n   = 1'b0;
        head_done_n   = 1'b0;
      end
    end

    // One job without a Gram pass at a time, because it owns the sigma^2 register
    gram_busy_n = (gram_busy | decide_gram) & ~gram_finish;
    ready_n = ~tail_valid_n
            & ~(head_valid_n & ~head_gram_n)
            & ~gram_busy_n;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_gram  <= 1'b0;
      head_done  <= 1'b0;
      tail_valid <= 1'b0;
      tail_gram  <= 1'b0;
      tail_done  <= 1'b0;
      gram_busy  <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      head_valid <= head_valid_n;
      head_gram  <= head_gram_n;
      head_done  <= head_done_n;
      tail_valid <= tail_valid_n;
      tail_gram  <= tail_gram_n;
      tail_done  <= tail_done_n;
      gram_busy  <= gram_busy_n;
      ready_q    <= ready_n;
    end
  end

  always_ff @(posedge unit_clk) begin
    head_slot   <= head_slot_n;
    head_phases <= head_phases_n;
    head_err    <= head_err_n;
    tail_slot   <= tail_slot_n;
    tail_phases <= tail_phases_n;
    tail_err    <= tail_err_n;
    if (accept) begin
      sigma2 <= job_sigma2;
    end
  end

  assign gr_sigma2 = sigma2;
  assign gr_wake = gram_busy;

  // WEIGHT PASS START
  // The head job leaves the queue in the wp_start cycle, so its fields are
  // still in place for the aligner to capture.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      wp_start <= 1'b0;
    end else begin
      wp_start <= decide_weight;
    end
  end

  assign wp_slot       = head_slot;
  assign wp_phase0     = head_phases[11:0];
  assign wp_phase1     = head_phases[23:12];
  assign wp_phase2     = head_phases[35:24];
  assign wp_exp        = inv_exp;
  assign wp_fail_pivot = inv_fail;
  assign wp_fail_frame = head_err;

  // PASS QUEUE
  logic       current_valid;
  logic       current_weight;
  logic       next_valid;
  logic       next_weight;
  logic       issue;
  logic       issue_finish;
  logic       read_valid;

  assign pass_free = ~read_valid & ~next_valid;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      current_valid  <= 1'b0;
      current_weight <= 1'b0;
      next_valid     <= 1'b0;
      next_weight    <= 1'b0;
    end else if (issue_finish || !current_valid) begin
      current_valid  <= next_valid | decide_weight | decide_gram;
      current_weight <= next_valid ? next_weight : decide_weight;
      next_valid     <= 1'b0;
    end else if (decide_weight || decide_gram) begin
      next_valid  <= 1'b1;
      next_weight <= decide_weight;
    end
  end

  assign lane_on = current_valid;

  // CHANNEL READS
  // Port k of a pass lives in buffer k mod 2; word h of a buffer is
  // refilled only after the issue stage has released it.
  logic       read_weight;
  logic [3:0] read_slot;
  logic [4:0] read_port;
  logic       read_half;
  logic       read_go;
  logic       read_last;
  logic [3:0] word_valid;          // bit 2 x half + buffer
  logic [3:0] word_release;

  assign read_go = read_valid & ~word_valid[{read_half, read_port[0]}];
  assign read_last = (read_port == 5'd23) & read_half;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else if (decide_weight || decide_gram) begin
      read_valid <= 1'b1;
    end else if (read_go && read_last) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (decide_weight || decide_gram) begin
      read_weight <= decide_weight;
      read_slot   <= decide_weight ? head_slot : gram_slot;
      read_port   <= 5'd0;
      read_half   <= 1'b0;
    end else if (read_go) begin
      read_half <= ~read_half;
      if (read_half) begin
        read_port <= read_port + 5'd1;
      end
    end
  end

  // Bank request registers, then capture tags for the data cycle
  logic [1:0]      request_buffer;   // 2 x half + buffer
  logic            request_last;
  logic [3:0]      capture;
  logic [2:0]      capture_bank;
  logic            capture_last;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      chrd_en      <= 3'b000;
      request_last <= 1'b0;
      capture      <= '0;
      capture_last <= 1'b0;
      rel_valid    <= 1'b0;
    end else begin
      chrd_en[0]   <= read_go & (read_port[4:3] == 2'd0);
      chrd_en[1]   <= read_go & (read_port[4:3] == 2'd1);
      chrd_en[2]   <= read_go & (read_port[4:3] == 2'd2);
      request_last <= read_go & read_last & read_weight;
      for (int s = 0; s < 2; s++) begin
        for (int h = 0; h < 2; h++) begin
          capture[2*h + s] <= (|chrd_en) && (request_buffer == 2'(2*h + s));
        end
      end
      capture_last <= request_last;
      rel_valid    <= capture_last;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (read_go) begin
      chrd_addr      <= {read_slot, read_port[2:0], read_half};
      request_buffer <= {read_half, read_port[0]};
    end
    if (|chrd_en) begin
      capture_bank <= chrd_en;
    end
    if (read_go && read_last && read_weight) begin
      rel_slot <= read_slot;
    end
  end

  // A word counts as present from the cycle after its bank request, because
  // the issue stage reads the buffer one cycle later still.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      word_valid <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        for (int h = 0; h < 2; h++) begin
          if (word_release[2*h + s]) begin
            word_valid[2*h + s] <= 1'b0;
          end else if ((|chrd_en) && request_buffer == 2'(2*h + s)) begin
            word_valid[2*h + s] <= 1'b1;
          end
        end
      end
    end
  end

  // CHANNEL BUFFER
  logic [63:0] read_word;
  logic [63:0] buffer_word [2][2];

  always_comb begin
    read_word = '0;
    if (capture_bank[0]) begin
      read_word = read_word | chrd_data0;
    end
    if (capture_bank[1]) begin
      read_word = read_word | chrd_data1;
    end
    if (capture_bank[2]) begin
      read_word = read_word | chrd_data2;
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_buffer
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic        word_clk;
      logic [63:0] word;

      ngi_icg u_icg_word (
        .clk     (unit_clk),
        .en      (capture[2*h + s]),
        .test_en (scan_en),
        .gclk    (word_clk)
      );

      always_ff @(posedge word_clk) begin
        word <= read_word;
      end

      assign buffer_word[s][h] = word;
    end
  end

  // ISSUE STAGE
  logic [6:0] pointer;       // port in a Gram pass, first output in a weight pass
  logic [2:0] cycle;
  logic [4:0] port_low;
  logic [4:0] port_high;
  logic [4:0] port_next;
  logic [6:0] output_high;
  logic [6:0] output_next;
  logic       half;
  logic       data_ready;
  logic       step_end;
  logic       high_bit;      // port_high[0]
  logic       weight_end;    // last outputs of a weight pass
  logic       gram_end;      // last port of a Gram pass

  // The pointer flags are registered with the pointer to keep the adders
  // out of the issue decision.
  function automatic logic [2:0] pointer_flags(input logic [6:0] value);
    logic [6:0] high;
    high = value + 7'(LANES - 1);
    if (high > 7'd95) begin
      high = 7'd95;
    end
    pointer_flags = {value[4:0] == 5'd23, 7'(value + 7'(LANES)) >= 7'd96, high[2]};
  endfunction

  always_comb begin
    output_high = pointer + 7'(LANES - 1);
    if (output_high > 7'd95) begin
      output_high = 7'd95;
    end
    output_next = pointer + 7'(LANES);
    port_low  = pointer[6:2];
    port_high = output_high[6:2];
    port_next = output_next[6:2];
    half = cycle[1];

    if (current_weight) begin
      data_ready = word_valid[{half, pointer[2]}] & word_valid[{half, high_bit}];
      step_end = (cycle == 3'd3);
      issue_finish = current_valid & data_ready & step_end & weight_end;
    end else begin
      data_ready = word_valid[{1'b0, pointer[0]}] & word_valid[{1'b1, pointer[0]}];
      step_end = (cycle == 3'(GRAM_CYCLES - 1));
      issue_finish = current_valid & data_ready & step_end & gram_end;
    end
    issue = current_valid & data_ready;

    word_release = '0;
    if (issue) begin
      if (current_weight) begin
        if (cycle[0]) begin
          if (port_low != port_next) begin
            word_release[{half, port_low[0]}] = 1'b1;
          end
          if (port_high != port_next) begin
            word_release[{half, port_high[0]}] = 1'b1;
          end
        end
      end else if (step_end) begin
        word_release[{1'b0, pointer[0]}] = 1'b1;
        word_release[{1'b1, pointer[0]}] = 1'b1;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      pointer <= '0;
      cycle   <= '0;
      {gram_end, weight_end, high_bit} <= pointer_flags(7'd0);
    end else if (issue) begin
      if (!step_end) begin
        cycle <= cycle + 3'd1;
      end else begin
        cycle <= '0;
        if (issue_finish) begin
          pointer <= '0;
          {gram_end, weight_end, high_bit} <= pointer_flags(7'd0);
        end else if (current_weight) begin
          pointer <= output_next;
          {gram_end, weight_end, high_bit} <= pointer_flags(7'(pointer + 7'(LANES)));
        end else begin
          pointer <= pointer + 7'd1;
          {gram_end, weight_end, high_bit} <= pointer_flags(7'(pointer + 7'd1));
        end
      end
    end
  end

  // Issue registers, decoded into operands one cycle later. Word selects are
  // one-hot over buffer and layer (4 x buffer + layer); the inverse row is
  // shared by all lanes and each lane picks its column.
  logic [LANES-1:0]   lane_valid;
  logic [8*LANES-1:0] a_select;
  logic [8*LANES-1:0] b_select;
  logic [4*LANES-1:0] column_select;
  logic [3:0]         row_select;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      lane_valid <= '0;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (current_weight) begin
          lane_valid[j] <= issue && (7'(pointer + 7'(j)) < 7'd96);
        end else begin
          lane_valid[j] <= issue && (cycle < 3'((10 - j + LANES - 1) / LANES));
        end
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (issue) begin
      op_first   <= current_weight ? (cycle == 3'd0) : (pointer == 7'd0);
      op_last    <= current_weight & (cycle == 3'd3);
      op_entry   <= current_weight ? 3'(WEIGHT_ENTRY) : cycle;
      row_select <= current_weight ? 4'(1 << cycle[1:0]) : 4'd0;
      for (int j = 0; j < LANES; j++) begin
        logic [6:0] lane_output;
        logic [1:0] gram_column;
        logic [1:0] gram_row;
        lane_output = pointer + 7'(j);
        gram_column = '0;
        gram_row = '0;
        for (int c = 0; c < GRAM_CYCLES; c++) begin
          if (cycle == 3'(c)) begin
            gram_column = GRAM_COLUMN[2*((c * LANES + j > 9) ? 9 : c * LANES + j) +: 2];
            gram_row    = GRAM_ROW[2*((c * LANES + j > 9) ? 9 : c * LANES + j) +: 2];
          end
        end
        op_index[7*j +: 7] <= lane_output;
        if (current_weight) begin
          a_select[8*j +: 8]      <= 8'(1 << {lane_output[2], cycle[1:0]});
          b_select[8*j +: 8]      <= 8'd0;
          column_select[4*j +: 4] <= 4'(1 << lane_output[1:0]);
        end else begin
          a_select[8*j +: 8]      <= 8'(1 << {pointer[0], gram_column});
          b_select[8*j +: 8]      <= 8'(1 << {pointer[0], gram_row});
          column_select[4*j +: 4] <= 4'd0;
        end
      end
    end
  end

  assign op_valid = lane_valid;

  // OPERANDS
  // Stored upper-triangle entry at row r, column c (index 4c + r)
  localparam logic [63:0] INVERSE_ENTRY = {4'd3, 4'd9, 4'd8, 4'd6,
                                           4'd9, 4'd2, 4'd7, 4'd5,
                                           4'd8, 4'd7, 4'd1, 4'd4,
                                           4'd6, 4'd5, 4'd4, 4'd0};

  logic [31:0] layer [8];
  logic [35:0] inverse_column [4];

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      layer[4*s]     = buffer_word[s][0][31:0];
      layer[4*s + 1] = buffer_word[s][0][63:32];
      layer[4*s + 2] = buffer_word[s][1][31:0];
      layer[4*s + 3] = buffer_word[s][1][63:32];
    end
  end

  // Below the diagonal the inverse is the conjugate of its mirror. The
  // negated parts of the off-diagonal entries are registered while no weight
  // pass runs, which keeps the negation off the operand path. The inverse
  // holds still from the pass decision to its release.
  logic        conjugate_clk;
  logic [17:0] conjugate_q [4:9];

  ngi_icg u_icg_conjugate (
    .clk     (unit_clk),
    .en      (inv_valid & ~weight_busy),
    .test_en (scan_en),
    .gclk    (conjugate_clk)
  );

  always_ff @(posedge conjugate_clk) begin
    for (int k = 4; k < 10; k++) begin
      conjugate_q[k] <= -inv_data[36*k + 18 +: 18];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [17:0] value_i;
      logic [17:0] value_q;
      value_i = '0;
      value_q = '0;
      for (int r = 0; r < 4; r++) begin
        logic [3:0]  index;
        logic [35:0] entry;
        index = INVERSE_ENTRY[4*(4*c + r) +: 4];
        entry = inv_data[36*index +: 36];
        value_i = value_i | (entry[17:0] & {18{row_select[r]}});
        if (r < c) begin
          value_q = value_q | (entry[35:18] & {18{row_select[r]}});
        end
        if (r > c) begin
          value_q = value_q | (conjugate_q[index] & {18{row_select[r]}});
        end
      end
      inverse_column[c] = {value_q, value_i};
    end
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      logic [31:0] a_word;
      logic [31:0] b_word;
      logic [35:0] b_inverse;
      a_word = '0;
      b_word = '0;
      b_inverse = '0;
      for (int w = 0; w < 8; w++) begin
        a_word = a_word | (layer[w] & {32{a_select[8*j + w]}});
        b_word = b_word | (layer[w] & {32{b_select[8*j + w]}});
      end
      for (int c = 0; c < 4; c++) begin
        b_inverse = b_inverse | (inverse_column[c] & {36{column_select[4*j + c]}});
      end
      op_a[32*j +: 32] = a_word;
      op_b[36*j +: 36] = b_inverse | {{2{b_word[31]}}, b_word[31:16], {2{b_word[15]}}, b_word[15:0]};
    end
  end

  // PASS ENDS
  // A Gram pass's last sums are in the accumulators four cycles after its
  // last issue. A weight pass gives up the inverse two cycles after its last
  // issue, and a new weight pass may start after its last weight has left.
  logic [3:0] gram_delay;
  logic [4:0] weight_delay;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      gram_delay   <= '0;
      weight_delay <= '0;
      weight_busy  <= 1'b0;
    end else begin
      gram_delay   <= {gram_delay[2:0], issue_finish & ~current_weight};
      weight_delay <= {weight_delay[3:0], issue_finish & current_weight};
      if (decide_weight) begin
        weight_busy <= 1'b1;
      end else if (weight_delay[4]) begin
        weight_busy <= 1'b0;
      end
    end
  end

  assign gram_finish = gram_delay[3];
  assign gr_start = gram_delay[3];
  assign inv_release = weight_delay[1];

  // ACTIVITY
  assign busy = head_valid | tail_valid | ~ready_q | gram_busy | weight_busy
              | read_valid | current_valid | (|lane_valid) | (|chrd_en) | request_last
              | (|capture) | capture_last | rel_valid | wp_start
              | (|gram_delay) | (|weight_delay);

endmodule
