// Descriptor scheduler: holding register, slot interlocks, parameter snapshot and job queue.
module ngi_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        rdy_clr,

  input  logic        desc_valid,
  output logic        desc_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] desc_data,      // [31:9] reserved
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [15:0] ch_full0,
  input  logic [15:0] ch_full1,
  input  logic [15:0] ch_full2,
  input  logic [15:0] ch_err0,
  input  logic [15:0] ch_err1,
  input  logic [15:0] ch_err2,

  input  logic        rel_valid,
  input  logic [3:0]  rel_slot,
  input  logic [2:0]  free_valid,
  input  logic [11:0] free_slot,

  output logic [4:0]  tbl_cluster,
  input  logic [31:0] tbl_sigma2,
  input  logic [11:0] tbl_phase0,
  input  logic [11:0] tbl_phase1,
  input  logic [11:0] tbl_phase2,

  output logic        job_valid,
  input  logic        job_ready,
  output logic [3:0]  job_slot,
  output logic [31:0] job_sigma2,
  output logic [11:0] job_phase0,
  output logic [11:0] job_phase1,
  output logic [11:0] job_phase2,
  output logic        job_err,

  output logic [2:0]  stat_jobs,
  output logic        stat_waiting
);

  // PORT AND EVENT CONTROL (ungated)
  logic        valid_seen;       // desc_valid a cycle late, wakes the port
  logic        ready_q;
  logic        ready_seen;       // the holding register captured at the last edge
  logic        unit_en;
  logic        rel_pending;
  logic [3:0]  rel_pending_slot;
  logic [2:0]  free_pending;
  logic [11:0] free_pending_slot;
  logic [1:0]  job_count;
  logic        job_rp;

  // HOLDING REGISTER
  logic        hold_valid;
  logic [3:0]  hold_slot;
  logic [4:0]  hold_cluster;

  // SLOT STATE
  logic        occupied;
  logic        accept_q;
  logic        job_wp;
  logic [4:0]  in_flight;
  logic [4:0]  in_flight_inc;    // in_flight + 1
  logic [4:0]  in_flight_dec;    // in_flight - 1
  logic [15:0] claimed;
  logic [15:0] busy0;            // weight slot reserved or full, per point
  logic [15:0] busy1;
  logic [15:0] busy2;

  // JOB QUEUE
  logic [72:0] job_word0;
  logic [72:0] job_word1;

  // UNIT CLOCK GATE
  logic unit_clk;
  logic unit_en_d;

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // DESCRIPTOR CAPTURE
  // The pins go straight to the holding flops. The gate opens only while
  // desc_ready is high, so a gated edge with desc_valid high is a transfer.
  logic hold_clk;

  ngi_icg u_icg_hold (
    .clk     (unit_clk),
    .en      (ready_q),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_valid   <= desc_valid;
    hold_slot    <= desc_data[3:0];
    hold_cluster <= desc_data[8:4];
  end

  // INTERLOCK
  logic waiting;
  logic eligible;
  logic room;
  logic accept;
  logic occupied_d;
  logic ready_d;
  logic [15:0] slot_ok;

  // Every slot is checked first, so hold_slot only drives one 16:1 mux here.
  assign slot_ok = ch_full0 & ch_full1 & ch_full2 & ~claimed & ~busy0 & ~busy1 & ~busy2;
  assign waiting = occupied | (ready_seen & hold_valid);
  assign eligible = waiting & slot_ok[hold_slot];

  // Room counts the snapshot still on its way into the queue.
  assign room = (job_count == 2'd0) | ((job_count == 2'd1) & !accept_q);
  assign accept = eligible & room & unit_en & !rst;
  assign occupied_d = waiting & !accept;

  // Ready rises only after desc_valid has been seen, and it is held low for
  // the cycle after it was high because a capture at that edge is only seen
  // one cycle later.
  assign ready_d = !rdy_clr & valid_seen & !ready_q & !occupied_d;

  // The interlock can only open from outside, so an eligible descriptor
  // stays eligible until the gated state accepts it a cycle later.
  assign unit_en_d = rst | ready_d | ready_q | ready_seen | eligible | accept_q |
                     rel_valid | rel_pending | (|free_valid) | (|free_pending);

  always_ff @(posedge clk) begin
    valid_seen <= desc_valid;
  end

  always_ff @(posedge clk) begin
    ready_q <= ready_d;
    unit_en <= unit_en_d;
    rel_pending_slot <= rel_slot;
    free_pending_slot <= free_slot;
    if (rst) begin
      ready_seen <= 1'b0;
      rel_pending <= 1'b0;
      free_pending <= 3'd0;
    end else begin
      ready_seen <= ready_q;
      rel_pending <= rel_valid;
      free_pending <= free_valid;
    end
  end

  // SLOT STATE UPDATE
  // The count keeps copies one above and one below, so acceptance, which
  // arrives late, only selects between values that are ready early.
  logic [4:0] next_up;
  logic [4:0] next_stay;
  logic [4:0] inc_up;
  logic [4:0] inc_stay;
  logic [4:0] dec_up;
  logic [4:0] dec_stay;

  assign next_up = rel_pending ? in_flight : in_flight_inc;
  assign next_stay = rel_pending ? in_flight_dec : in_flight;
  assign inc_up = rel_pending ? in_flight_inc : in_flight + 5'd2;
  assign inc_stay = rel_pending ? in_flight : in_flight_inc;
  assign dec_up = rel_pending ? in_flight_dec : in_flight;
  assign dec_stay = rel_pending ? in_flight - 5'd2 : in_flight_dec;

  // The slot is marked one cycle after acceptance, with a release or free
  // in that cycle taking priority. This matches marking at acceptance because
  // no descriptor can be waiting in the cycle after one was accepted, and
  // hold_slot cannot reload before the mark.
  always_ff @(posedge unit_clk) begin
    if (rst) begin
      occupied <= 1'b0;
      accept_q <= 1'b0;
      in_flight <= 5'd0;
      in_flight_inc <= 5'd1;
      in_flight_dec <= 5'd31;
      claimed <= 16'd0;
      busy0 <= 16'd0;
      busy1 <= 16'd0;
      busy2 <= 16'd0;
    end else begin
      occupied <= occupied_d;
      accept_q <= accept;
      in_flight <= accept ? next_up : next_stay;
      in_flight_inc <= accept ? inc_up : inc_stay;
      in_flight_dec <= accept ? dec_up : dec_stay;
      if (accept_q) begin
        claimed[hold_slot] <= 1'b1;
        busy0[hold_slot] <= 1'b1;
        busy1[hold_slot] <= 1'b1;
        busy2[hold_slot] <= 1'b1;
      end
      if (rel_pending)
        claimed[rel_pending_slot] <= 1'b0;
      if (free_pending[0])
        busy0[free_pending_slot[3:0]] <= 1'b0;
      if (free_pending[1])
        busy1[free_pending_slot[7:4]] <= 1'b0;
      if (free_pending[2])
        busy2[free_pending_slot[11:8]] <= 1'b0;
    end
  end

  // SNAPSHOT
  // The table is read in the cycle after acceptance. The holding register
  // cannot reload in that cycle, so tbl_cluster is still the accepted cluster.
  logic [72:0] snapshot;
  logic        snapshot_err;

  assign tbl_cluster = hold_cluster;
  assign snapshot_err = ch_err0[hold_slot] | ch_err1[hold_slot] | ch_err2[hold_slot];
  assign snapshot = {snapshot_err, tbl_phase2, tbl_phase1, tbl_phase0, tbl_sigma2, hold_slot};

  // JOB QUEUE
  logic job_clk0;
  logic job_clk1;
  logic pop;

  ngi_icg u_icg_job0 (
    .clk     (unit_clk),
    .en      (accept_q & !job_wp),
    .test_en (scan_en),
    .gclk    (job_clk0)
  );

  ngi_icg u_icg_job1 (
    .clk     (unit_clk),
    .en      (accept_q & job_wp),
    .test_en (scan_en),
    .gclk    (job_clk1)
  );

  always_ff @(posedge job_clk0) begin
    job_word0 <= snapshot;
  end

  always_ff @(posedge job_clk1) begin
    job_word1 <= snapshot;
  end

  always_ff @(posedge unit_clk) begin
    if (rst)
      job_wp <= 1'b0;
    else if (accept_q)
      job_wp <= !job_wp;
  end

  // Count and read pointer sit on the free-running clock, so a job waiting
  // for the fetch does not hold the unit gate open.
  assign pop = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_count <= 2'd0;
      job_rp <= 1'b0;
    end else begin
      job_count <= job_count + {1'b0, accept_q} - {1'b0, pop};
      job_rp <= job_rp ^ pop;
    end
  end

  // OUTPUTS
  logic [72:0] job_word;

  assign job_word = job_rp ? job_word1 : job_word0;
  assign job_valid = job_count != 2'd0;
  assign job_slot = job_word[3:0];
  assign job_sigma2 = job_word[35:4];
  assign job_phase0 = job_word[47:36];
  assign job_phase1 = job_word[59:48];
  assign job_phase2 = job_word[71:60];
  assign job_err = job_word[72];

  assign desc_ready = ready_q;
  assign stat_jobs = (in_flight > 5'd7) ? 3'd7 : in_flight[2:0];
  assign stat_waiting = occupied;

endmodule
