// Register port crossing, cluster parameter table, counters and status.
module ngi_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        port_rst,       // reg_rst_n synchronized into clk
  input  logic        port_rdy_clr,   // its second or third stage
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_rdy_clr,

  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  input  logic [4:0]  tbl_cluster,
  output logic [31:0] tbl_sigma2,
  output logic [11:0] tbl_phase0,
  output logic [11:0] tbl_phase1,
  output logic [11:0] tbl_phase2,

  input  logic        ev_subband,
  input  logic        ev_fail_pivot,
  input  logic        ev_fail_frame,
  input  logic [2:0]  ev_frame_err,
  input  logic [2:0]  stat_jobs,
  input  logic        stat_waiting
);

  localparam logic [31:0] IDENT = 32'h4E474931;

  // HOST SIDE (reg_clk)
  logic        req_seen;
  logic        busy;
  logic        req_level;
  logic        ack_sync;
  logic        ack_q;
  logic        start;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] rdata_q;

  // CORE SIDE (clk)
  logic        req_sync;
  logic        req_hold;
  logic        ack_level;
  logic        unit_en;
  logic [5:0]  event_q;
  logic [31:0] read_data;
  logic [31:0] staged_sigma2;
  logic [11:0] staged_phase0;
  logic [11:0] staged_phase1;
  logic        commit_q;
  logic [4:0]  commit_index;
  logic [11:0] commit_phase2;
  logic [31:0] count_done;
  logic [31:0] count_pivot;
  logic [31:0] count_frame;
  logic [31:0] count_err0;
  logic [31:0] count_err1;
  logic [31:0] count_err2;

  // REQUEST CAPTURE
  // A new access starts only once the previous one has fully returned to idle
  // on both sides of the crossing.
  logic capture_clk;

  always_ff @(posedge reg_clk) begin
    req_seen <= reg_req;
  end

  assign start = req_seen & !busy & !ack_q & !ack_sync & !reg_rdy_clr;

  ngi_icg u_icg_capture (
    .clk     (reg_clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  // Held until the access has returned, these are read by the core half
  // only while its synchronized request is high.
  always_ff @(posedge capture_clk) begin
    held_we <= reg_we;
    held_addr <= reg_addr;
    held_wdata <= reg_wdata;
  end

  // HANDSHAKE (reg_clk)
  ngi_sync #(
    .STAGES (2)
  ) u_sync_ack (
    .clk (reg_clk),
    .d   (ack_level),
    .q   (ack_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      busy <= 1'b0;
      req_level <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      req_level <= 1'b1;
    end else if (req_level & ack_sync) begin
      req_level <= 1'b0;
    end else if (!req_level & !ack_sync) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rdy_clr)
      ack_q <= 1'b0;
    else if (req_level & ack_sync)
      ack_q <= 1'b1;
    else if (!req_seen)
      ack_q <= 1'b0;
  end

  // READ DATA (reg_clk)
  // The core holds read_data still while ack_level is high, which covers the
  // cycle in which ack_sync loads it here.
  logic rdata_clk;

  ngi_icg u_icg_rdata (
    .clk     (reg_clk),
    .en      (req_level & ack_sync & !held_we),
    .test_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= read_data;
  end

  assign reg_ack = ack_q;
  assign reg_rdata = rdata_q;

  // UNIT CLOCK GATE
  logic unit_clk;
  logic perform;

  always_ff @(posedge clk) begin
    unit_en <= rst | port_rst | req_sync | req_hold | commit_q | (|event_q) |
               ev_subband | ev_fail_pivot | ev_fail_frame | (|ev_frame_err);
  end

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // REQUEST SYNCHRONIZER (clk)
  // The extra req_hold stage lets the unit gate open before the access.
  ngi_sync #(
    .STAGES (2)
  ) u_sync_req (
    .clk (clk),
    .d   (req_level),
    .q   (req_sync)
  );

  assign perform = req_hold & !ack_level & unit_en & !rst & !port_rdy_clr;

  always_ff @(posedge clk) begin
    if (port_rdy_clr) begin
      req_hold <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      req_hold <= req_sync;
      if (perform)
        ack_level <= 1'b1;
      else if (!req_hold)
        ack_level <= 1'b0;
    end
  end

  // ADDRESS DECODE
  logic in_table;
  logic in_status;
  logic in_staging;
  logic write_sigma2;
  logic write_phases;
  logic write_commit;

  assign in_table = held_addr[11:7] == 5'b00010;
  assign in_status = held_addr[11:4] == 8'h00;
  assign in_staging = held_addr[11:4] == 8'h01;
  assign write_sigma2 = (in_table & (held_addr[1:0] == 2'd0)) | (in_staging & (held_addr[3:0] == 4'd0));
  assign write_phases = (in_table & (held_addr[1:0] == 2'd1)) | (in_staging & (held_addr[3:0] == 4'd1));
  assign write_commit = in_table & (held_addr[1:0] == 2'd2);

  // STAGING AND COMMIT
  logic write_clk;
  logic read_clk;

  ngi_icg u_icg_write (
    .clk     (unit_clk),
    .en      (port_rst | (perform & held_we)),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (port_rst) begin
      staged_sigma2 <= 32'd0;
      staged_phase0 <= 12'd0;
      staged_phase1 <= 12'd0;
    end else begin
      if (write_sigma2)
        staged_sigma2 <= held_wdata;
      if (write_phases) begin
        staged_phase0 <= held_wdata[11:0];
        staged_phase1 <= held_wdata[27:16];
      end
    end
  end

  always_ff @(posedge write_clk) begin
    commit_index <= held_addr[6:2];
    commit_phase2 <= held_wdata[11:0];
  end

  // The row is written one cycle after the access, from clk-domain copies,
  // so no table flop has a path from the reg_clk registers.
  always_ff @(posedge unit_clk) begin
    if (port_rst)
      commit_q <= 1'b0;
    else
      commit_q <= perform & held_we & write_commit;
  end

  // CLUSTER TABLE
  wire  [31:0][67:0] rows;
  logic [67:0] commit_word;

  assign commit_word = {commit_phase2, staged_phase1, staged_phase0, staged_sigma2};

  genvar c;

  for (c = 0; c < 32; c++) begin : row
    logic        row_clk;
    logic [67:0] word;

    ngi_icg u_icg_row (
      .clk     (unit_clk),
      .en      (commit_q & (commit_index == c)),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      word <= commit_word;
    end

    assign rows[c] = word;
  end

  // SNAPSHOT READ
  logic [67:0] cluster_word;

  assign cluster_word = rows[tbl_cluster];
  assign tbl_sigma2 = cluster_word[31:0];
  assign tbl_phase0 = cluster_word[43:32];
  assign tbl_phase1 = cluster_word[55:44];
  assign tbl_phase2 = cluster_word[67:56];

  // COUNTERS
  logic count_clk;

  always_ff @(posedge clk) begin
    if (rst)
      event_q <= 6'd0;
    else
      event_q <= {ev_frame_err, ev_fail_frame, ev_fail_pivot, ev_subband};
  end

  ngi_icg u_icg_count (
    .clk     (unit_clk),
    .en      (rst | (|event_q)),
    .test_en (scan_en),
    .gclk    (count_clk)
  );

  // Each counter is split into bytes. The carry into a byte comes from a flag
  // set one increment ahead, which avoids a 32-bit carry chain.
  logic [31:0] count_now [6];
  logic [31:0] count_next [6];

  assign count_now[0] = count_done;
  assign count_now[1] = count_pivot;
  assign count_now[2] = count_frame;
  assign count_now[3] = count_err0;
  assign count_now[4] = count_err1;
  assign count_now[5] = count_err2;

  for (genvar k = 0; k < 6; k++) begin : counter
    logic [31:0] now;
    logic [2:0]  low_full;       // lower bytes all ones

    assign now = count_now[k];
    assign count_next[k] = {now[31:24] + {7'd0, low_full[2]}, now[23:16] + {7'd0, low_full[1]},
                            now[15:8] + {7'd0, low_full[0]}, now[7:0] + 8'd1};

    always_ff @(posedge count_clk) begin
      if (rst)
        low_full <= 3'd0;
      else if (event_q[k])
        low_full <= {now[23:0] == 24'hFFFFFE, now[15:0] == 16'hFFFE, now[7:0] == 8'hFE};
    end
  end

  always_ff @(posedge count_clk) begin
    if (rst) begin
      count_done <= 32'd0;
      count_pivot <= 32'd0;
      count_frame <= 32'd0;
      count_err0 <= 32'd0;
      count_err1 <= 32'd0;
      count_err2 <= 32'd0;
    end else begin
      if (event_q[0])
        count_done <= count_next[0];
      if (event_q[1])
        count_pivot <= count_next[1];
      if (event_q[2])
        count_frame <= count_next[2];
      if (event_q[3])
        count_err0 <= count_next[3];
      if (event_q[4])
        count_err1 <= count_next[4];
      if (event_q[5])
        count_err2 <= count_next[5];
    end
  end

  // READ MUX
  logic [67:0] table_word;
  logic [31:0] table_read [4];
  logic [31:0] status_read [16];
  logic [31:0] staging_read [2];
  logic [31:0] read_d;

  assign table_word = rows[held_addr[6:2]];
  assign table_read[0] = table_word[31:0];
  assign table_read[1] = {4'd0, table_word[55:44], 4'd0, table_word[43:32]};
  assign table_read[2] = {20'd0, table_word[67:56]};
  assign table_read[3] = 32'd0;

  assign status_read[0] = IDENT;
  assign status_read[1] = {27'd0, stat_jobs, stat_waiting, stat_jobs != 3'd0};
  assign status_read[2] = count_done;
  assign status_read[3] = count_pivot;
  assign status_read[4] = count_frame;
  assign status_read[5] = count_err0;
  assign status_read[6] = count_err1;
  assign status_read[7] = count_err2;
  for (genvar a = 8; a < 16; a++) begin : unlisted
    assign status_read[a] = 32'd0;
  end

  assign staging_read[0] = staged_sigma2;
  assign staging_read[1] = {4'd0, staged_phase1, 4'd0, staged_phase0};

  assign read_d = in_table ? table_read[held_addr[1:0]] :
                  in_status ? status_read[held_addr[3:0]] :
                  (in_staging & (held_addr[3:1] == 3'd0)) ? staging_read[held_addr[0]] :
                  32'd0;

  ngi_icg u_icg_read (
    .clk     (unit_clk),
    .en      (perform & !held_we),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_d;
  end

endmodule
