// Channel stream ingest: port entries, framing check, bank write and slot flags.
module ngi_ingest (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rdy_clr,

  input  logic        ch_valid,
  output logic        ch_ready,
  input  logic [63:0] ch_data,
  input  logic [3:0]  ch_slot,
  input  logic        ch_last,

  output logic        wr_req,
  output logic [7:0]  wr_addr,
  output logic [63:0] wr_data,
  input  logic        wr_grant,

  output logic [15:0] slot_full,
  output logic [15:0] slot_err,

  input  logic        rel_valid,
  input  logic [3:0]  rel_slot,
  output logic        ev_frame_err
);

  // PORT CONTROL (ungated)
  logic       valid_seen;        // ch_valid a cycle late, wakes the port
  logic       ready_q;
  logic       target_q;          // entry that captures at the next edge
  logic       fresh_q;           // an entry captured at the last edge
  logic       fresh_target;
  logic       unit_en;
  logic       rel_pending;
  logic [3:0] rel_pending_slot;
  logic       frame_err_q;

  // PORT ENTRIES
  logic [63:0] entry0_data;
  logic [3:0]  entry0_slot;
  logic        entry0_last;
  logic [63:0] entry1_data;
  logic [3:0]  entry1_slot;
  logic        entry1_last;

  // BURST STATE
  logic [1:0]  occupied;
  logic        head_ptr;
  logic [3:0]  count;
  logic        failed;           // dropping the beats after a slot change
  logic [3:0]  first_slot;
  logic [15:0] full;
  logic [15:0] err;
  logic [15:0] refill;           // a fill that waits for the slot's release
  logic [15:0] refill_err;

  // EXCUSE
  // The next burst may be the end of an earlier one: the rest of a burst cut
  // off by a core reset, the end of a burst that ran long, or the beats after
  // an early last. If it ends early where that allows, it marks nothing.
  // After an error it is taken at once, even on the slot that the error has
  // just marked, and a mark that it makes waits in refill for the release.
  logic        excused;
  logic        excuse_any_slot;  // after a core reset
  logic [3:0]  excuse_end;       // 15: any early last

  // WRITE STAGE
  logic        w_req;
  logic        w_mark;
  logic        w_mark_err;
  logic [3:0]  w_mark_slot;
  logic [7:0]  w_addr;
  logic [63:0] w_data;

  // UNIT CLOCK GATE
  logic unit_clk;
  logic unit_en_d;

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // ENTRY CAPTURE
  // The pins go straight to the entry flops. The entry gate opens only while
  // ready is high, so a gated edge with ch_valid high is exactly a transfer.
  // The captured ch_valid is the same as valid_seen, which is used instead.
  logic entry0_clk;
  logic entry1_clk;

  ngi_icg u_icg_entry0 (
    .clk     (unit_clk),
    .en      (ready_q & !target_q),
    .test_en (scan_en),
    .gclk    (entry0_clk)
  );

  ngi_icg u_icg_entry1 (
    .clk     (unit_clk),
    .en      (ready_q & target_q),
    .test_en (scan_en),
    .gclk    (entry1_clk)
  );

  always_ff @(posedge entry0_clk) begin
    entry0_data  <= ch_data;
    entry0_slot  <= ch_slot;
    entry0_last  <= ch_last;
  end

  always_ff @(posedge entry1_clk) begin
    entry1_data  <= ch_data;
    entry1_slot  <= ch_slot;
    entry1_last  <= ch_last;
  end

  // HEAD SELECT
  logic [1:0]  landed;
  logic [1:0]  held;
  logic        head;
  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_slot;
  logic        head_last;

  assign landed[0] = fresh_q & !fresh_target & valid_seen;
  assign landed[1] = fresh_q & fresh_target & valid_seen;
  assign held = occupied | landed;
  assign head = held[head_ptr] ? head_ptr : !head_ptr;
  assign head_valid = |held;
  assign head_data = head ? entry1_data : entry0_data;
  assign head_slot = head ? entry1_slot : entry0_slot;
  assign head_last = head ? entry1_last : entry0_last;

  // SLOT CHECKS PER ENTRY
  // Both entries are compared before the head is known, so only a 2:1 mux
  // follows the head select.
  logic [1:0] entry_match;
  logic [1:0] entry_full;
  logic       head_match;

  assign entry_match[0] = entry0_slot == first_slot;
  assign entry_match[1] = entry1_slot == first_slot;
  assign entry_full[0] = full[entry0_slot] | (w_mark & (w_mark_slot == entry0_slot));
  assign entry_full[1] = full[entry1_slot] | (w_mark & (w_mark_slot == entry1_slot));
  assign head_match = head ? entry_match[1] : entry_match[0];

  // FRAMING
  logic        w_free;
  logic        rel_hit;
  logic        mark_block;
  logic        full_head;
  logic        at_once;
  logic        act;
  logic        pop;
  logic        load_w;
  logic        next_req;
  logic        next_mark;
  logic        next_mark_err;
  logic [3:0]  next_mark_slot;
  logic        frame_err;
  logic [3:0]  count_d;
  logic        failed_d;
  logic [3:0]  first_slot_d;
  logic        excused_first;
  logic        excuse_hit;
  logic        excused_d;
  logic        excuse_any_slot_d;
  logic [3:0]  excuse_end_d;

  // A mark still in the write stage counts as full, so a burst cannot reopen it.
  // A second mark for a slot that already has a refill waits in the stage.
  assign rel_hit = rel_pending & (rel_pending_slot == w_mark_slot);
  assign mark_block = w_mark & refill[w_mark_slot] & !rel_hit;
  assign w_free = (!w_req | wr_grant) & !mark_block;
  assign full_head = head ? entry_full[1] : entry_full[0];
  assign at_once = excused & head_match;
  assign act = head_valid & w_free & unit_en & !rst;
  assign excused_first = excused & (excuse_any_slot | head_match);
  assign excuse_hit = (excuse_end == 4'd15) | (excuse_end == count);

  always_comb begin
    pop = 1'b0;
    load_w = 1'b0;
    next_req = 1'b0;
    next_mark = 1'b0;
    next_mark_err = 1'b1;
    next_mark_slot = first_slot;
    frame_err = 1'b0;
    count_d = count;
    failed_d = failed;
    first_slot_d = first_slot;
    excused_d = excused;
    excuse_any_slot_d = 1'b0;
    excuse_end_d = 4'd15;

    if (failed) begin
      // beats after a slot change, up to beat 15
      pop = 1'b1;
      if (count == 4'd15) begin
        count_d = 4'd0;
        failed_d = 1'b0;
        excused_d = !head_last;
      end else if (head_last) begin
        count_d = 4'd0;
        failed_d = 1'b0;
        excused_d = 1'b1;
        excuse_end_d = 4'd14 - count;
      end else begin
        count_d = count + 4'd1;
      end
    end else if (count == 4'd0) begin
      // first beat
      if (full_head & !at_once) begin
        // wait for a release
      end else if (head_last) begin
        pop = 1'b1;
        first_slot_d = head_slot;
        excused_d = 1'b0;
        if (!(excused_first & excuse_hit)) begin
          load_w = 1'b1;
          next_mark = 1'b1;
          next_mark_slot = head_slot;
          frame_err = 1'b1;
          excused_d = 1'b1;
          excuse_end_d = 4'd14;
        end
      end else begin
        pop = 1'b1;
        load_w = 1'b1;
        next_req = 1'b1;
        first_slot_d = head_slot;
        count_d = 4'd1;
        excused_d = excused_first;
        excuse_any_slot_d = excuse_any_slot;
        excuse_end_d = excuse_end;
      end
    end else if (!head_match) begin
      // slot change
      pop = 1'b1;
      load_w = 1'b1;
      next_mark = 1'b1;
      frame_err = 1'b1;
      excused_d = 1'b0;
      if (count == 4'd15) begin
        count_d = 4'd0;
        excused_d = !head_last;
      end else if (head_last) begin
        count_d = 4'd0;
        excused_d = 1'b1;
        excuse_end_d = 4'd14 - count;
      end else begin
        count_d = count + 4'd1;
        failed_d = 1'b1;
      end
    end else if (count == 4'd15) begin
      pop = 1'b1;
      load_w = 1'b1;
      next_mark = 1'b1;
      count_d = 4'd0;
      if (head_last) begin
        next_req = 1'b1;
        next_mark_err = 1'b0;
        excused_d = 1'b0;
      end else begin
        frame_err = 1'b1;
        excused_d = 1'b1;
      end
    end else if (head_last) begin
      // early last
      pop = 1'b1;
      count_d = 4'd0;
      if (excused & excuse_hit) begin
        excused_d = 1'b0;
      end else begin
        load_w = 1'b1;
        next_mark = 1'b1;
        frame_err = 1'b1;
        excused_d = 1'b1;
        excuse_end_d = 4'd14 - count;
      end
    end else begin
      pop = 1'b1;
      load_w = 1'b1;
      next_req = 1'b1;
      count_d = count + 4'd1;
      excuse_any_slot_d = excuse_any_slot;
      excuse_end_d = excuse_end;
    end
  end

  // PORT READY
  // Ready stays low while the stream is quiet and rises two cycles after
  // ch_valid, so an idle port clocks no entry. An entry is offered only if it
  // is empty after this edge and is not the entry already offered, whose
  // capture is seen one cycle late.
  logic [1:0] remain;
  logic [1:0] offer;
  logic       ready_d;
  logic       stall;

  assign remain[0] = held[0] & !(act & pop & !head);
  assign remain[1] = held[1] & !(act & pop & head);
  assign offer[0] = !remain[0] & !(ready_q & !target_q);
  assign offer[1] = !remain[1] & !(ready_q & target_q);
  assign ready_d = !rdy_clr & valid_seen & (|offer);

  // A head waiting for its slot to empty changes nothing until a release.
  // The enable only needs the stall and ready terms while no entry is fresh
  // and ready is low, so they are taken from the occupied entries alone,
  // which keeps the deep head logic out of the enable.
  logic stored_head;
  logic stored_full;
  logic stored_wait;
  logic ready_idle;

  assign stored_head = occupied[head_ptr] ? head_ptr : !head_ptr;
  assign stored_full = stored_head ? entry_full[1] : entry_full[0];
  assign stored_wait = !failed & (count == 4'd0) & stored_full & !excused;
  assign stall = stored_wait & !w_req & !w_mark & !rel_pending;
  assign ready_idle = !rdy_clr & valid_seen & !(occupied[0] & occupied[1]);
  assign unit_en_d = rst | ready_idle | ready_q | fresh_q | (|occupied & !stall) |
                     w_req | w_mark | rel_valid | rel_pending;

  always_ff @(posedge clk) begin
    valid_seen <= ch_valid;
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_d;
    target_q <= !offer[0];
    unit_en <= unit_en_d;
    rel_pending_slot <= rel_slot;
    if (rst) begin
      fresh_q <= 1'b0;
      fresh_target <= 1'b0;
      rel_pending <= 1'b0;
      frame_err_q <= 1'b0;
    end else begin
      fresh_q <= ready_q;
      fresh_target <= target_q;
      rel_pending <= rel_valid;
      frame_err_q <= act & frame_err;
    end
  end

  // BURST STATE UPDATE
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      occupied <= 2'b00;
      head_ptr <= 1'b0;
      count <= 4'd0;
      failed <= 1'b0;
      excused <= 1'b1;
      excuse_any_slot <= 1'b1;
      excuse_end <= 4'd15;
    end else begin
      occupied <= remain;
      if (head_valid)
        head_ptr <= (act & pop) ? !head : head;
      if (act & pop) begin
        count <= count_d;
        failed <= failed_d;
        excused <= excused_d;
        excuse_any_slot <= excuse_any_slot_d;
        excuse_end <= excuse_end_d;
      end
    end
  end

  always_ff @(posedge unit_clk) begin
    if (act & pop)
      first_slot <= first_slot_d;
  end

  // WRITE STAGE UPDATE
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      w_req <= 1'b0;
      w_mark <= 1'b0;
    end else if (act & load_w) begin
      w_req <= next_req;
      w_mark <= next_mark;
    end else if (w_free) begin
      w_req <= 1'b0;
      w_mark <= 1'b0;
    end
  end

  always_ff @(posedge unit_clk) begin
    if (act & load_w) begin
      w_mark_err <= next_mark_err;
      w_mark_slot <= next_mark_slot;
    end
  end

  // The address and data load whenever the stage frees up, because they are
  // only used with w_req. This keeps the framing decision off their enables.
  always_ff @(posedge unit_clk) begin
    if (w_free & head_valid) begin
      w_addr <= {head_slot, count};
      w_data <= head_data;
    end
  end

  // SLOT FLAGS
  // A mark for a slot that stays full past this edge goes to its refill.
  logic mark_held;

  assign mark_held = rel_hit ? refill[w_mark_slot] : full[w_mark_slot];

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      full <= 16'd0;
      err <= 16'd0;
      refill <= 16'd0;
      refill_err <= 16'd0;
    end else begin
      if (rel_pending) begin
        full[rel_pending_slot] <= refill[rel_pending_slot];
        err[rel_pending_slot] <= refill_err[rel_pending_slot];
        refill[rel_pending_slot] <= 1'b0;
        refill_err[rel_pending_slot] <= 1'b0;
      end
      if (w_mark & w_free) begin
        if (mark_held) begin
          refill[w_mark_slot] <= 1'b1;
          refill_err[w_mark_slot] <= w_mark_err;
        end else begin
          full[w_mark_slot] <= 1'b1;
          err[w_mark_slot] <= w_mark_err;
        end
      end
    end
  end

  // OUTPUTS
  assign ch_ready = ready_q;
  assign wr_req = w_req;
  assign wr_addr = w_addr;
  assign wr_data = w_data;
  assign slot_full = full;
  assign slot_err = err;
  assign ev_frame_err = frame_err_q;

endmodule
