`timescale 1ns/1ps

module nannygai_tb;

  localparam logic [31:0] ID_VALUE = 32'h4E474931;
  localparam int RECMAX = 512;
  localparam int CORNER = 100000;              // record numbers of corners.hex start here
  localparam int SBMAX = 4096;
  localparam int ITMAX = 4096;
  localparam int RING = 64;
  localparam int ORDER_RING = 256;
  localparam int BEATMAX = 48;                 // longest burst of listed beats

  // CLOCKS AND RESETS

  real period_ns = 1.0;
  real reg_period_ns = 4.0;
  real reg_phase_ns = 1.37;                    // keeps reg_clk edges off clk edges
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint cycle = 0;

  initial begin : clock_gen
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin : reg_clock_gen
    #(reg_phase_ns);
    forever #(reg_period_ns / 2.0) reg_clk = ~reg_clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // DUT

  logic [2:0] ch_valid = '0;
  wire [2:0] ch_ready;
  logic [191:0] ch_data = '0;
  logic [11:0] ch_slot = '0;
  logic [2:0] ch_last = '0;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [31:0] desc_data = '0;
  wire [2:0] wt_valid;
  logic [2:0] wt_ready = '0;
  wire [191:0] wt_data;
  wire [11:0] wt_slot;
  wire [23:0] wt_exp;
  wire [2:0] wt_err;
  wire [2:0] wt_last;
  logic reg_req = 1'b0;
  wire reg_ack;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  nannygai dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .ch0_valid (ch_valid[0]),
    .ch0_ready (ch_ready[0]),
    .ch0_data  (ch_data[63:0]),
    .ch0_slot  (ch_slot[3:0]),
    .ch0_last  (ch_last[0]),
    .ch1_valid (ch_valid[1]),
    .ch1_ready (ch_ready[1]),
    .ch1_data  (ch_data[127:64]),
    .ch1_slot  (ch_slot[7:4]),
    .ch1_last  (ch_last[1]),
    .ch2_valid (ch_valid[2]),
    .ch2_ready (ch_ready[2]),
    .ch2_data  (ch_data[191:128]),
    .ch2_slot  (ch_slot[11:8]),
    .ch2_last  (ch_last[2]),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data (desc_data),
    .wt0_valid (wt_valid[0]),
    .wt0_ready (wt_ready[0]),
    .wt0_data  (wt_data[63:0]),
    .wt0_slot  (wt_slot[3:0]),
    .wt0_exp   (wt_exp[7:0]),
    .wt0_err   (wt_err[0]),
    .wt0_last  (wt_last[0]),
    .wt1_valid (wt_valid[1]),
    .wt1_ready (wt_ready[1]),
    .wt1_data  (wt_data[127:64]),
    .wt1_slot  (wt_slot[7:4]),
    .wt1_exp   (wt_exp[15:8]),
    .wt1_err   (wt_err[1]),
    .wt1_last  (wt_last[1]),
    .wt2_valid (wt_valid[2]),
    .wt2_ready (wt_ready[2]),
    .wt2_data  (wt_data[191:128]),
    .wt2_slot  (wt_slot[11:8]),
    .wt2_exp   (wt_exp[23:16]),
    .wt2_err   (wt_err[2]),
    .wt2_last  (wt_last[2]),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_we    (reg_we),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // RESULTS

  int errors = 0;
  string test_name = "";
  string case_name = "";                       // +case= runs one group of cases of the framing or reset run
  string case_label = "";                      // case under way, named in subband failures
  int case_value = -1;                         // +case_value= runs one k or m of the groups that loop over it

  function automatic bit case_on(input string name);
    return case_name == "" || case_name == name;
  endfunction

  function automatic void fail(input string msg);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void fatal(input string msg);
    errors++;
    $display("BENCH FAIL %0.3f ns: %s", $realtime, msg);
    $finish;
  endfunction

  // RANDOM NUMBERS

  // Own generators, so that a run does not depend on how the simulator seeds $urandom.
  longint unsigned rng [16];

  function automatic int unsigned urand(input int which);
    longint unsigned x;
    x = rng[which];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng[which] = x;
    return x[47:16];
  endfunction

  function automatic int urange(input int which, input int low, input int high);
    int unsigned span;
    span = unsigned'(high - low + 1);
    return low + int'(urand(which) % span);
  endfunction

  function automatic bit chance(input int which, input int per256);
    return (urand(which) & 32'hFF) < unsigned'(per256);
  endfunction

  localparam int R_MAIN = 0;
  localparam int R_CH = 1;                     // 1 to 3
  localparam int R_DESC = 4;
  localparam int R_WT = 5;                     // 5 to 7
  localparam int R_REG = 8;
  localparam int R_JUNK = 9;
  localparam int R_KNOB = 10;
  localparam int R_READER = 11;
  localparam int R_RACE = 12;

  // VECTORS

  logic [63:0] rand_vec [RECMAX * 128];
  logic [63:0] corner_vec [RECMAX * 128];
  int n_rand = 0;
  int n_corner = 0;

  function automatic logic [63:0] vw(input int rec, input int word);
    if (rec >= CORNER)
      return corner_vec[(rec - CORNER) * 128 + word];
    return rand_vec[rec * 128 + word];
  endfunction

  function automatic logic [31:0] rec_sigma(input int rec);
    logic [63:0] w;
    w = vw(rec, 0);
    return w[31:0];
  endfunction

  function automatic logic [11:0] rec_phase(input int rec, input int point);
    logic [63:0] w;
    w = vw(rec, 1);
    return w[12 * point +: 12];
  endfunction

  function automatic int rec_cluster(input int rec);
    logic [63:0] w;
    w = vw(rec, 1);
    return int'(w[44:40]);
  endfunction

  function automatic logic [7:0] rec_exp(input int rec, input int point);
    logic [63:0] w;
    w = vw(rec, 98);
    return w[8 * point +: 8];
  endfunction

  function automatic bit rec_err(input int rec);
    logic [63:0] w;
    w = vw(rec, 98);
    return w[24];
  endfunction

  function automatic string rec_name(input int rec);
    if (rec >= CORNER)
      return $sformatf("corners.hex record %0d", rec - CORNER);
    return $sformatf("random.hex record %0d", rec);
  endfunction

  function automatic int count_records(input bit corners, input string path);
    int n;
    logic [63:0] w;
    n = 0;
    while (n < RECMAX) begin
      w = corners ? corner_vec[n * 128 + 1] : rand_vec[n * 128 + 1];
      if (w == '1)
        break;
      n++;
    end
    if (n == 0)
      fatal($sformatf("no records read from %s", path));
    for (int r = 0; r < n; r++) begin
      int rec;
      logic [63:0] w0;
      logic [63:0] w1;
      logic [63:0] w98;
      rec = corners ? CORNER + r : r;
      w0 = vw(rec, 0);
      w1 = vw(rec, 1);
      w98 = vw(rec, 98);
      if (w0[63:32] != 0 || w1[63:45] != 0 || w1[39:36] != 0 || w98[63:25] != 0)
        fatal($sformatf("%s has bits set outside its fields", rec_name(rec)));
      for (int k = 99; k < 128; k++)
        if (vw(rec, k) != 0)
          fatal($sformatf("%s word %0d is not zero", rec_name(rec), k));
    end
    return n;
  endfunction

  task automatic load_vectors();
    string random_path;
    string corner_path;
    random_path = "tests/cases/random.hex";
    corner_path = "tests/cases/corners.hex";
    void'($value$plusargs("random_hex=%s", random_path));
    void'($value$plusargs("corners_hex=%s", corner_path));
    for (int i = 0; i < RECMAX * 128; i++) begin
      rand_vec[i] = '1;
      corner_vec[i] = '1;
    end
    $readmemh(random_path, rand_vec);
    $readmemh(corner_path, corner_vec);
    n_rand = count_records(1'b0, random_path);
    n_corner = count_records(1'b1, corner_path);
    $display("vectors: %0d records in %s, %0d in %s", n_rand, random_path, n_corner, corner_path);
  endtask

  // EXPECTED WEIGHTS

  // A quarter turn added to a point's phase turns that point's weights by j exactly, because
  // rounding is symmetric. Only a component that saturated at 32767 is ambiguous when negated,
  // since its unsaturated value may have been 32768, so -32767 and -32768 are both accepted.
  function automatic logic [15:0] negate16(input logic [15:0] value, output bit ambiguous);
    ambiguous = 1'b0;
    if (value == 16'h8000)
      return 16'h7FFF;
    if (value == 16'h7FFF)
      ambiguous = 1'b1;
    return -value;
  endfunction

  function automatic void expected_beat(input int rec, input int rot, input bit failed, input int point,
                                        input int beat, output logic [63:0] word, output logic [3:0] ambiguous,
                                        output logic [7:0] exponent, output logic err);
    logic [63:0] source;
    logic [15:0] re;
    logic [15:0] im;
    logic [15:0] new_re;
    logic [15:0] new_im;
    bit amb_re;
    bit amb_im;
    int turns;
    word = '0;
    ambiguous = '0;
    exponent = '0;
    err = 1'b1;
    if (failed || rec_err(rec))
      return;
    err = 1'b0;
    exponent = rec_exp(rec, point);
    source = vw(rec, 50 + 16 * point + beat);
    turns = (rot >> (2 * point)) & 3;
    for (int h = 0; h < 2; h++) begin
      re = source[32 * h +: 16];
      im = source[32 * h + 16 +: 16];
      amb_re = 1'b0;
      amb_im = 1'b0;
      case (turns)
        0: begin
          new_re = re;
          new_im = im;
        end
        1: begin
          new_re = negate16(im, amb_re);
          new_im = re;
        end
        2: begin
          new_re = negate16(re, amb_re);
          new_im = negate16(im, amb_im);
        end
        default: begin
          new_re = im;
          new_im = negate16(re, amb_im);
        end
      endcase
      word[32 * h +: 16] = new_re;
      word[32 * h + 16 +: 16] = new_im;
      ambiguous[2 * h] = amb_re;
      ambiguous[2 * h + 1] = amb_im;
    end
  endfunction

  function automatic bit beat_matches(input logic [63:0] got, input logic [63:0] want, input logic [3:0] ambiguous);
    for (int c = 0; c < 4; c++)
      if (got[16 * c +: 16] != want[16 * c +: 16] && !(ambiguous[c] && got[16 * c +: 16] == 16'h8000))
        return 1'b0;
    return 1'b1;
  endfunction

  // SUBBANDS, BURSTS AND DESCRIPTORS

  int sb_n = 0;
  int sb_slot [SBMAX];
  int sb_cluster [SBMAX];
  int sb_rot_req [SBMAX];                      // rotation to program, or -1 for random
  bit sb_fail [SBMAX];                         // framing error expected
  bit sb_race [SBMAX];                         // cluster committed by the race thread
  bit sb_after_bursts [SBMAX];                 // descriptor waits for the bursts
  bit sb_ahead [SBMAX];                        // descriptor chosen to go ahead of earlier bursts
  int sb_ncand [SBMAX];
  int sb_crec [SBMAX][2];
  int sb_crot [SBMAX][2];
  bit [1:0] sb_alive [SBMAX];
  bit sb_reported [SBMAX];
  bit sb_sent [SBMAX];
  bit sb_started [SBMAX];                      // a beat has left, so it was accepted
  bit [2:0] sb_done [SBMAX];
  longint sb_done_cycle [SBMAX];
  int sb_item [3][SBMAX];

  int it_n [3];
  int it_cur [3];
  int it_beat [3];
  int it_sb [3][ITMAX];
  int it_slot [3][ITMAX];
  int it_kind [3][ITMAX];                      // 0 good, 1 early last, 2 missing last, 3 slot change, 4 change and return,
                                               // 5 slot change with the last beat on a third slot, 6 listed beats
  int it_arg [3][ITMAX];                       // beat of the error, or the length of listed beats
  int it_slot2 [3][ITMAX];
  int it_slot3 [3][ITMAX];
  logic [BEATMAX-1:0] it_lasts [3][ITMAX];
  logic [4*BEATMAX-1:0] it_slots [3][ITMAX];
  bit it_free [3][ITMAX];                      // expected to fill no slot
  int it_sb2 [3][ITMAX];                       // subband of a second fill, or -1
  int it_base [3];                             // first burst since the last core reset

  int dl_n = 0;
  int dl_cur = 0;
  int dl_sb [SBMAX];

  function automatic int new_subband(input int rec, input int slot, input int cluster, input int rot, input bit failed);
    int id;
    id = sb_n;
    if (id >= SBMAX)
      fatal("subband table full");
    sb_n++;
    sb_slot[id] = slot;
    sb_cluster[id] = cluster;
    sb_rot_req[id] = rot;
    sb_fail[id] = failed;
    sb_race[id] = 1'b0;
    sb_after_bursts[id] = 1'b0;
    sb_ahead[id] = 1'b0;
    sb_ncand[id] = 1;
    sb_crec[id][0] = rec;
    sb_crec[id][1] = rec;
    sb_crot[id][0] = 0;
    sb_crot[id][1] = 0;
    sb_alive[id] = 2'b01;
    sb_reported[id] = 1'b0;
    sb_sent[id] = 1'b0;
    sb_started[id] = 1'b0;
    sb_done[id] = 3'b000;
    sb_done_cycle[id] = 0;
    for (int p = 0; p < 3; p++)
      sb_item[p][id] = -1;
    return id;
  endfunction

  // A free burst is expected to fill no slot. It takes its data from subband id without
  // being one of its bursts.
  function automatic void add_item(input int point, input int id, input int slot, input int kind,
                                   input int arg, input int slot2, input int slot3 = 0, input bit free = 1'b0);
    int k;
    k = it_n[point];
    if (k >= ITMAX)
      fatal("burst table full");
    it_sb[point][k] = id;
    it_slot[point][k] = slot;
    it_kind[point][k] = kind;
    it_arg[point][k] = arg;
    it_slot2[point][k] = slot2;
    it_slot3[point][k] = slot3;
    it_free[point][k] = free;
    it_sb2[point][k] = -1;
    if (!free)
      sb_item[point][id] = k;
    it_n[point] = k + 1;
  endfunction

  // Burst of listed beats: length beats on slot, last on the beats set in lasts, and beats
  // from change_from up to change_to on slot2.
  function automatic void add_beats(input int point, input int id, input int slot, input int length,
                                    input logic [BEATMAX-1:0] lasts, input int change_from = BEATMAX,
                                    input int change_to = BEATMAX, input int slot2 = 0, input bit free = 1'b0);
    int k;
    if (length < 1 || length > BEATMAX)
      fatal($sformatf("burst of %0d beats", length));
    k = it_n[point];
    add_item(point, id, slot, 6, length, slot2, 0, free);
    it_lasts[point][k] = lasts;
    for (int b = 0; b < BEATMAX; b++)
      it_slots[point][k][4 * b +: 4] = 4'(b >= change_from && b < change_to ? slot2 : slot);
  endfunction

  function automatic logic [BEATMAX-1:0] last_on(input int beat, input int beat2 = -1);
    logic [BEATMAX-1:0] lasts;
    lasts = '0;
    lasts[beat] = 1'b1;
    if (beat2 >= 0)
      lasts[beat2] = 1'b1;
    return lasts;
  endfunction

  function automatic void add_desc(input int id);
    dl_sb[dl_n] = id;
    dl_n++;
  endfunction

  // A burst of 33 to 47 beats on stream p fills its slot twice, for subbands first and second.
  function automatic void share_burst(input int p, input int first, input int second);
    sb_item[p][second] = sb_item[p][first];
    it_sb2[p][sb_item[p][first]] = second;
  endfunction

  // Moves the descriptor of id ahead of that of other. The order check then accepts it ahead
  // of earlier bursts that do not block its own, and no other descriptor may go ahead.
  function automatic void send_before(input int id, input int other);
    int from;
    int to;
    from = -1;
    to = -1;
    for (int n = dl_cur; n < dl_n; n++) begin
      if (dl_sb[n] == id)
        from = n;
      if (dl_sb[n] == other)
        to = n;
    end
    if (from < 0 || to < 0 || from < to)
      fatal($sformatf("descriptor of subband %0d cannot move ahead of that of subband %0d", id, other));
    for (int n = from; n > to; n--)
      dl_sb[n] = dl_sb[n - 1];
    dl_sb[to] = id;
    sb_ahead[id] = 1'b1;
  endfunction

  function automatic int plan_subband(input int rec, input int slot, input int cluster, input int rot);
    int id;
    id = new_subband(rec, slot, cluster, rot, 1'b0);
    for (int p = 0; p < 3; p++)
      add_item(p, id, slot, 0, 0, 0);
    add_desc(id);
    return id;
  endfunction

  function automatic int item_length(input int point, input int k);
    case (it_kind[point][k])
      1: return it_arg[point][k] + 1;
      6: return it_arg[point][k];
      default: return 16;
    endcase
  endfunction

  // Slot and last of beat b of burst k on stream p
  function automatic void item_beat(input int p, input int k, input int b, output int slot, output bit last);
    int arg;
    arg = it_arg[p][k];
    slot = it_slot[p][k];
    last = b == 15;
    case (it_kind[p][k])
      1: last = b == arg;
      2: last = 1'b0;
      3: if (b >= arg) slot = it_slot2[p][k];
      4: if (b >= arg && b < arg + 5) slot = it_slot2[p][k];
      5: slot = b == 15 ? it_slot3[p][k] : b >= arg ? it_slot2[p][k] : slot;
      6: begin
        slot = int'(it_slots[p][k][4 * b +: 4]);
        last = it_lasts[p][k][b];
      end
      default: ;
    endcase
  endfunction

  function automatic bit bursts_done(input int id);
    for (int p = 0; p < 3; p++)
      if (sb_item[p][id] >= it_cur[p])
        return 1'b0;
    return 1'b1;
  endfunction

  // CLUSTER TABLE MODEL

  bit tab_known [32];
  int tab_rec [32];                            // record whose parameters the entry holds, or -1
  logic [31:0] tab_sigma [32];
  logic [11:0] tab_phase [32][3];
  bit cluster_reserved [32];

  // RACE CLUSTER

  // One cluster that a separate thread recommits while descriptors for it are in flight.
  int race_c = 31;
  int race_rec [2];
  int race_rot [2];
  int race_committed = 0;
  int race_pending = -1;
  int race_used [3];                           // race subbands that took entry 0, entry 1, either

  // SCOREBOARD

  int sq_id [16][RING];
  int sq_tail [16];
  int sq_base [16];
  int sq_head [3][16];
  int cur_id [3];
  int cur_beat [3];
  int ord_id [3][ORDER_RING];
  int ord_n [3];
  bit wt_ignore = 1'b1;
  int outstanding = 0;
  int sent_count = 0;                          // since the last core reset
  int sent_pivot = 0;
  int done_count = 0;
  int m_completed = 0;
  int m_pivot = 0;
  int m_framing = 0;
  int m_frame [3];
  longint last_progress = 0;
  int beats_out [3];

  // DESCRIPTOR ORDER

  localparam int ENDED_NONE = 0;
  localparam int ENDED_RESET = 1;
  localparam int ENDED_EARLY = 2;              // last before beat 15
  localparam int ENDED_LONG = 3;               // beat 15 without a last

  function automatic bit order_needs(input int who, input int id);
    return who != id && (who < 0 || !sb_sent[who]);
  endfunction

  // Frames stream p up to the end of the burst of subband id and returns an earlier subband
  // that blocks it, -1 for a fill that no subband expects, or -2. A burst that waits blocks
  // every later one, so it needs its own descriptor as well as those of the fills it waits for.
  // A fill is taken as held until its subband has left all three streams.
  function automatic int order_blocker(input int p, input int id);
    int held [16][$];                          // fills of each slot, oldest first
    int count;
    int first;
    int start_item;
    int fills;
    bit dropping;
    int ended;
    int ended_slot;
    int ended_beat;
    int excuse;
    int excuse_slot;
    int excuse_beat;
    count = 0;
    first = 0;
    start_item = 0;
    fills = 0;
    dropping = 1'b0;
    ended = ENDED_RESET;
    ended_slot = 0;
    ended_beat = 0;
    excuse = ENDED_NONE;
    excuse_slot = 0;
    excuse_beat = 0;
    for (int k = it_base[p]; k <= sb_item[p][id]; k++) begin
      for (int b = 0; b < item_length(p, k); b++) begin
        int slot;
        bit last;
        bit at_end;
        bit mark;
        int who;
        item_beat(p, k, b, slot, last);

        // first beat: a burst that cannot be the rest of the one before waits for its slot
        if (count == 0) begin
          first = slot;
          start_item = k;
          fills = 0;
          excuse = ended;
          excuse_slot = ended_slot;
          excuse_beat = ended_beat;
          ended = ENDED_NONE;
          for (int n = held[slot].size() - 1; n >= 0; n--)
            if (held[slot][n] >= 0 && sb_done[held[slot][n]] == 3'b111)
              held[slot].delete(n);
          if (!((excuse == ENDED_EARLY || excuse == ENDED_LONG) && excuse_slot == slot) && held[slot].size() > 0) begin
            for (int n = 0; n < held[slot].size(); n++)
              if (order_needs(held[slot][n], id))
                return held[slot][n];
            if (!it_free[p][k] && order_needs(it_sb[p][k], id))
              return it_sb[p][k];
          end
        end
        at_end = last || count == 15;
        mark = 1'b0;

        // slot change and the beats dropped after it
        if (dropping || slot != first) begin
          mark = !dropping;
          dropping = !at_end;
          if (at_end && count < 15) begin
            ended = ENDED_EARLY;
            ended_slot = first;
            ended_beat = count;
          end else if (at_end && !last) begin
            ended = ENDED_LONG;
            ended_slot = first;
          end

        // early last, unless it ends the burst before
        end else if (last && count < 15) begin
          if (!(excuse == ENDED_RESET ||
                (excuse == ENDED_LONG && excuse_slot == first) ||
                (excuse == ENDED_EARLY && excuse_slot == first && count == 14 - excuse_beat))) begin
            mark = 1'b1;
            ended = ENDED_EARLY;
            ended_slot = first;
            ended_beat = count;
          end

        // beat 15
        end else if (count == 15) begin
          mark = 1'b1;
          if (!last) begin
            ended = ENDED_LONG;
            ended_slot = first;
          end
        end

        // A mark while the slot holds a failed fill and a refill waits for the failed fill's
        // release, and the stream with it.
        if (mark) begin
          who = it_free[p][start_item] ? -1 : fills == 0 ? it_sb[p][start_item] : fills == 1 ? it_sb2[p][start_item] : -1;
          fills++;
          for (int n = held[first].size() - 1; n >= 0; n--)
            if (held[first][n] >= 0 && sb_done[held[first][n]] == 3'b111)
              held[first].delete(n);
          if (held[first].size() >= 2) begin
            if (order_needs(held[first][0], id))
              return held[first][0];
            if (order_needs(who, id))
              return who;
          end
          held[first].push_back(who);
        end
        count = at_end ? 0 : count + 1;
      end
    end
    return -2;
  endfunction

  // The specification's rule, on the bench's own traffic: a descriptor may go only after those
  // of the earlier bursts that block its own burst on any stream. A burst sent to a slot that
  // is empty and unclaimed, or taken at once after an error, blocks nothing. Only a descriptor
  // that a case moved on purpose may go ahead of an earlier burst at all.
  int order_ptr [3];

  function automatic void on_desc_sent(input int id);
    int s;
    for (int p = 0; p < 3; p++) begin
      while (order_ptr[p] < it_n[p] && (it_free[p][order_ptr[p]] || sb_sent[it_sb[p][order_ptr[p]]]))
        order_ptr[p]++;
      if (order_ptr[p] < sb_item[p][id]) begin
        int blocker;
        blocker = order_blocker(p, id);
        if (blocker >= 0)
          fail($sformatf("bench traffic breaks the descriptor order rule: subband %0d (slot %0d) sent before subband %0d (slot %0d), which blocks its burst on stream %0d",
                         id, sb_slot[id], blocker, sb_slot[blocker], p));
        else if (blocker == -1)
          fail($sformatf("bench traffic breaks the descriptor order rule: subband %0d (slot %0d) sent while its burst on stream %0d waits for a fill that no subband expects",
                         id, sb_slot[id], p));
        else if (!sb_ahead[id])
          fail($sformatf("bench sent subband %0d (slot %0d) ahead of subband %0d, whose burst is earlier on stream %0d, in an order that no case chose",
                         id, sb_slot[id], it_sb[p][order_ptr[p]], p));
      end
    end
    sb_sent[id] = 1'b1;
    s = sb_slot[id];
    for (int p = 0; p < 3; p++)
      if (sq_tail[s] - sq_head[p][s] >= RING)
        fatal("slot queue overflow in the bench");
    sq_id[s][sq_tail[s] % RING] = id;
    sq_tail[s]++;
    outstanding++;
    sent_count++;
    if (!sb_fail[id] && rec_err(sb_crec[id][0]))
      sent_pivot++;
  endfunction


  function automatic void on_subband_done(input int id);
    sb_done_cycle[id] = cycle;
    if (sb_race[id]) begin
      if (sb_alive[id] == 2'b11)
        race_used[2]++;
      else if (sb_crec[id][sb_alive[id][0] ? 0 : 1] == race_rec[0] &&
               sb_crot[id][sb_alive[id][0] ? 0 : 1] == race_rot[0])
        race_used[0]++;
      else
        race_used[1]++;
    end
    outstanding--;
    done_count++;
    m_completed++;
    if (sb_fail[id])
      m_framing++;
    else if (rec_err(sb_crec[id][sb_alive[id][0] ? 0 : 1]))
      m_pivot++;
  endfunction

  function automatic string in_case();
    if (case_label == "")
      return "";
    return {", in ", case_label};
  endfunction

  function automatic string subband_notes(input int id);
    string notes;
    notes = "";
    if (sb_fail[id])
      notes = {notes, ", framing error"};
    if (sb_ncand[id] > 1)
      notes = {notes, ", or its second entry"};
    return notes;
  endfunction

  function automatic void take_beat(input int p);
    logic [63:0] data;
    int slot;
    logic [7:0] exponent;
    bit err;
    bit last;
    int id;
    int b;
    bit [1:0] alive;
    logic [63:0] want;
    logic [3:0] amb;
    logic [7:0] want_exp;
    logic want_err;
    data = wt_data[64 * p +: 64];
    slot = int'(wt_slot[4 * p +: 4]);
    exponent = wt_exp[8 * p +: 8];
    err = wt_err[p];
    last = wt_last[p];
    beats_out[p]++;

    // first beat of a slot
    if (cur_id[p] < 0) begin
      int k;
      if (sq_head[p][slot] >= sq_tail[slot]) begin
        fail($sformatf("stream %0d sent a beat for slot %0d, for which no subband is expected", p, slot));
        return;
      end
      id = sq_id[slot][sq_head[p][slot] % RING];
      if (sq_head[p][slot] > sq_base[slot]) begin
        int previous;
        previous = sq_id[slot][(sq_head[p][slot] - 1) % RING];
        if (sb_done[previous] != 3'b111)
          fail($sformatf("stream %0d began subband %0d on slot %0d before subband %0d on that slot had left all three streams",
                         p, id, slot, previous));
      end
      k = ord_n[p];
      for (int q = 0; q < 3; q++)
        if (q != p && ord_n[q] > k && ord_id[q][k % ORDER_RING] != id)
          fail($sformatf("stream %0d sent subband %0d (slot %0d) as its subband number %0d, stream %0d sent subband %0d there",
                         p, id, slot, k, q, ord_id[q][k % ORDER_RING]));
      ord_id[p][k % ORDER_RING] = id;
      ord_n[p] = k + 1;
      sb_started[id] = 1'b1;
      cur_id[p] = id;
      cur_beat[p] = 0;
    end

    id = cur_id[p];
    b = cur_beat[p];
    if (slot != sb_slot[id])
      fail($sformatf("stream %0d beat %0d of subband %0d shows slot %0d, expected %0d", p, b, id, slot, sb_slot[id]));
    if (last != (b == 15))
      fail($sformatf("stream %0d beat %0d of subband %0d (slot %0d) has last = %0d", p, b, id, sb_slot[id], last));

    alive = sb_alive[id];
    for (int c = 0; c < sb_ncand[id]; c++) begin
      if (alive[c]) begin
        expected_beat(sb_crec[id][c], sb_crot[id][c], sb_fail[id], p, b, want, amb, want_exp, want_err);
        if (!beat_matches(data, want, amb) || exponent != want_exp || err != want_err)
          alive[c] = 1'b0;
      end
    end
    if (alive == 0 && !sb_reported[id]) begin
      sb_reported[id] = 1'b1;
      expected_beat(sb_crec[id][0], sb_crot[id][0], sb_fail[id], p, b, want, amb, want_exp, want_err);
      fail($sformatf("stream %0d subband %0d (slot %0d, %s, quarter turns %0d %0d %0d%s) beat %0d: got data %016h exp %0d err %0d, expected data %016h exp %0d err %0d%s",
                     p, id, sb_slot[id], rec_name(sb_crec[id][0]), sb_crot[id][0] & 3, (sb_crot[id][0] >> 2) & 3,
                     sb_crot[id][0] >> 4, subband_notes(id), b, data, $signed(exponent), err, want, $signed(want_exp), want_err,
                     in_case()));
    end
    if (alive != 0)
      sb_alive[id] = alive;

    cur_beat[p] = b + 1;
    if (b == 15) begin
      cur_id[p] = -1;
      sq_head[p][slot]++;
      sb_done[id][p] = 1'b1;
      if (sb_done[id] == 3'b111)
        on_subband_done(id);
    end
  endfunction

  // WEIGHT STREAMS

  int wt_rate [3];                             // chance of ready, out of 256
  longint wt_stall_until [3];

  always @(posedge clk) begin : weight_side
    for (int p = 0; p < 3; p++) begin
      if (wt_valid[p] && wt_ready[p]) begin
        last_progress <= cycle;
        if (!wt_ignore)
          take_beat(p);
      end
      if (cycle < wt_stall_until[p])
        wt_ready[p] <= 1'b0;
      else
        wt_ready[p] <= chance(R_WT + p, wt_rate[p]);
    end
  end

  // CHANNEL STREAMS

  int ch_rate [3];                             // chance of presenting a beat, out of 256
  bit ch_hold_off = 1'b1;
  bit junk_on = 1'b0;
  int stop_item [3] = '{-1, -1, -1};           // the stream pauses before this beat of this burst
  int stop_beat [3];

  function automatic bit stopped(input int p);
    return it_cur[p] == stop_item[p] && it_beat[p] == stop_beat[p];
  endfunction

  always @(posedge clk) begin : channel_side
    for (int p = 0; p < 3; p++) begin
      if (ch_valid[p] && ch_ready[p] && !ch_hold_off) begin
        last_progress <= cycle;
        it_beat[p]++;
        if (it_beat[p] == item_length(p, it_cur[p])) begin
          it_beat[p] = 0;
          it_cur[p]++;
        end
      end
      if (ch_valid[p] && !ch_ready[p] && !ch_hold_off) begin
        // hold the beat until it moves
      end else if (!ch_hold_off && it_cur[p] < it_n[p] && !stopped(p) && chance(R_CH + p, ch_rate[p])) begin
        int k;
        int b;
        int id;
        int slot;
        bit last;
        k = it_cur[p];
        b = it_beat[p];
        id = it_sb[p][k];
        item_beat(p, k, b, slot, last);
        ch_valid[p] <= 1'b1;
        ch_data[64 * p +: 64] <= vw(sb_crec[id][0], 2 + 16 * p + b % 16);
        ch_slot[4 * p +: 4] <= 4'(slot);
        ch_last[p] <= last;
      end else begin
        ch_valid[p] <= 1'b0;
        if (junk_on) begin
          ch_data[64 * p +: 64] <= {urand(R_JUNK), urand(R_JUNK)};
          ch_slot[4 * p +: 4] <= 4'(urand(R_JUNK));
          ch_last[p] <= 1'(urand(R_JUNK));
        end
      end
    end
  end

  // CORE RESET WINDOW AND DESCRIPTOR ACCEPTANCE

  logic [5:1] core_stage = '0;
  int pend_id = -1;                            // descriptor taken but not yet seen accepted
  int desc_cur_id = -1;

  // Ready high again, or a beat of the subband, shows that the held descriptor was accepted.
  // The block may keep desc_ready low until it sees the next valid, so ready alone can wait forever.
  function automatic bit held_descriptor(output int id);
    id = pend_id;
    return pend_id >= 0 && !sb_started[pend_id];
  endfunction

  always @(posedge clk) begin : core_reset_check
    core_stage <= {core_stage[4:1], !rst_n};
    if ((core_stage[3] || core_stage[4]) && (ch_ready != 0 || desc_ready))
      fail($sformatf("ready high during core reset (ch_ready %b, desc_ready %b)", ch_ready, desc_ready));

    // A gated valid flop sees the reset one edge late through its registered gate enable.
    if (core_stage[4] && core_stage[5] && wt_valid != 0)
      fail($sformatf("weight valid high during core reset (%b)", wt_valid));
    if (desc_valid && desc_ready && !ch_hold_off)
      pend_id <= desc_cur_id;
    else if (desc_ready)
      pend_id <= -1;
  end

  // REGISTER PORT

  bit reg_lock = 1'b0;
  int reg_gen = 0;
  bit reg_checks_on = 1'b0;
  logic [4:1] reg_stage = '0;
  logic ack_q = 1'b0;

  always @(posedge reg_clk) begin : reg_check
    reg_stage <= {reg_stage[3:1], !reg_rst_n};
    ack_q <= reg_ack;
    if ((reg_stage[3] || reg_stage[4]) && reg_ack)
      fail("reg_ack high during register port reset");
    if (reg_checks_on && reg_stage == 0 && reg_rst_n) begin
      if (reg_ack && !ack_q && !reg_req)
        fail("reg_ack rose without a request");
      if (!reg_ack && ack_q && reg_req)
        fail("reg_ack fell while reg_req was high");
    end
  end

  // One access. ok is low when a register port reset abandoned it. An acknowledge seen while
  // a register port reset is on its way in belongs to the abandoned access, so it is ignored.
  task automatic reg_access(input bit we, input logic [11:0] addr, input logic [31:0] wdata, input int gen,
                            output logic [31:0] rdata, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b0;
    rdata = '0;

    // the host keeps reg_req low during a register port reset, and an access abandoned by the
    // reset may leave reg_ack high until the reset reaches it
    @(posedge reg_clk);
    while (reg_ack || !reg_rst_n) begin
      @(posedge reg_clk);
      waited++;
      if (waited > 1000)
        fatal("reg_ack stayed high before a new request");
    end
    @(negedge reg_clk);
    if (gen != reg_gen)
      return;
    reg_we = we;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    do begin
      @(posedge reg_clk);
      if (gen != reg_gen)
        return;
      waited++;
      if (waited > 1000)
        fatal($sformatf("register %s of 0x%03h got no acknowledge", we ? "write" : "read", addr));
    end while (!(reg_ack && reg_rst_n && reg_stage == 0));
    rdata = reg_rdata;
    @(negedge reg_clk);
    if (gen != reg_gen)
      return;
    reg_req = 1'b0;
    do begin
      @(posedge reg_clk);
      if (gen != reg_gen)
        return;
      waited++;
      if (waited > 2000)
        fatal($sformatf("reg_ack stayed high after the %s of 0x%03h", we ? "write" : "read", addr));
    end while (reg_ack);
    ok = 1'b1;
    if (junk_on) begin
      @(negedge reg_clk);
      if (gen == reg_gen) begin
        reg_we = 1'(urand(R_JUNK));
        reg_addr = 12'(urand(R_JUNK));
        reg_wdata = urand(R_JUNK);
      end
    end
  endtask

  // Accesses are carried out by two host processes, because Verilator copies a timed task into
  // every place that calls it. The second host takes an access raised while one that a register
  // port reset abandoned is still winding down.
  bit host_busy [2] = '{1'b0, 1'b0};
  bit host_we [2];
  logic [11:0] host_addr [2];
  logic [31:0] host_wdata [2];
  int host_gen [2];
  logic [31:0] host_rdata [2];
  bit host_ok [2];
  event host_done;

  for (genvar h = 0; h < 2; h++) begin : host
    always begin
      wait (host_busy[h]);
      reg_access(host_we[h], host_addr[h], host_wdata[h], host_gen[h], host_rdata[h], host_ok[h]);
      host_busy[h] = 1'b0;
      -> host_done;
    end
  end

  task automatic reg_raw(input bit we, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output bit ok);
    int h;
    h = host_busy[0] ? 1 : 0;
    if (host_busy[h])
      fatal("both register hosts busy");
    host_we[h] = we;
    host_addr[h] = addr;
    host_wdata[h] = wdata;
    host_gen[h] = reg_gen;
    host_busy[h] = 1'b1;
    while (host_busy[h])
      @(host_done);
    rdata = host_rdata[h];
    ok = host_ok[h];
  endtask

  task automatic reg_acquire();
    while (reg_lock)
      @(posedge reg_clk);
    reg_lock = 1'b1;
  endtask

  task automatic reg_release();
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit ok;
    reg_acquire();
    reg_raw(1'b1, addr, data, unused, ok);
    reg_release();
  endtask

  task automatic reg_read_ok(input logic [11:0] addr, output logic [31:0] data, output bit ok);
    reg_acquire();
    reg_raw(1'b0, addr, '0, data, ok);
    reg_release();
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit ok;
    reg_read_ok(addr, data, ok);
    if (!ok)
      fail($sformatf("read of 0x%03h abandoned by a register port reset", addr));
  endtask

  task automatic run_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    logic [31:0] got;
    reg_read(addr, got);
    if (got !== want)
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, addr, got, want));
  endtask

  function automatic logic [31:0] phases01(input logic [11:0] p0, input logic [11:0] p1);
    return {4'h0, p1, 4'h0, p0};
  endfunction

  // Writes one cluster entry. Returns low when a register port reset cut it short.
  task automatic program_cluster(input int c, input logic [31:0] sigma2, input logic [11:0] p0,
                                 input logic [11:0] p1, input logic [11:0] p2, output bit ok);
    logic [31:0] unused;
    int port_gen;
    reg_acquire();
    tab_known[c] = 1'b0;
    port_gen = reg_gen;
    reg_raw(1'b1, 12'h100 + 12'(4 * c), sigma2, unused, ok);
    if (ok)
      reg_raw(1'b1, 12'h101 + 12'(4 * c), phases01(p0, p1), unused, ok);
    if (ok)
      reg_raw(1'b1, 12'h102 + 12'(4 * c), {20'h0, p2}, unused, ok);

    // a register port reset clears the staged words, so the entry is written again
    if (port_gen != reg_gen)
      ok = 1'b0;
    tab_rec[c] = -1;
    if (ok) begin
      tab_known[c] = 1'b1;
      tab_sigma[c] = sigma2;
      tab_phase[c][0] = p0;
      tab_phase[c][1] = p1;
      tab_phase[c][2] = p2;
    end
    reg_release();
  endtask

  function automatic bit cluster_fits(input int c, input int rec, output int rot);
    rot = 0;
    if (!tab_known[c] || tab_sigma[c] != rec_sigma(rec))
      return 1'b0;
    for (int p = 0; p < 3; p++) begin
      logic [11:0] delta;
      delta = tab_phase[c][p] - rec_phase(rec, p);
      if (delta[9:0] != 0)
        return 1'b0;
      rot |= int'(delta[11:10]) << (2 * p);
    end
    return 1'b1;
  endfunction

  // Makes the subband's cluster hold its record's sigma^2 and phases, turned by whole quarters.
  task automatic ensure_cluster(input int id);
    int c;
    int rec;
    int rot;
    int held;
    bit ok;
    c = sb_cluster[id];
    rec = sb_crec[id][0];
    if (sb_race[id])
      return;
    if (cluster_fits(c, rec, rot) && (sb_rot_req[id] < 0 || sb_rot_req[id] == rot)) begin
      sb_crot[id][0] = rot;
      return;
    end
    rot = sb_rot_req[id] >= 0 ? sb_rot_req[id] : urange(R_DESC, 0, 63);
    ok = 1'b0;
    while (!ok) begin
      while (held_descriptor(held) && sb_cluster[held] == c)
        @(posedge clk);
      program_cluster(c, rec_sigma(rec), rec_phase(rec, 0) + 12'((rot & 3) << 10),
                      rec_phase(rec, 1) + 12'(((rot >> 2) & 3) << 10), rec_phase(rec, 2) + 12'(((rot >> 4) & 3) << 10), ok);
    end
    tab_rec[c] = rec;
    sb_crot[id][0] = rot;
  endtask

  // RACE CANDIDATES

  function automatic void race_candidates(input int id);
    sb_crec[id][0] = race_rec[race_committed];
    sb_crot[id][0] = race_rot[race_committed];
    sb_ncand[id] = 1;
    sb_alive[id] = 2'b01;
    if (race_pending >= 0) begin
      sb_crec[id][1] = race_rec[race_pending];
      sb_crot[id][1] = race_rot[race_pending];
      sb_ncand[id] = 2;
      sb_alive[id] = 2'b11;
    end
  endfunction

  // DESCRIPTORS

  int desc_gap_max = 0;
  bit desc_programming = 1'b0;
  int desc_long_gap = 0;                       // chance of a long gap, out of 256
  bit desc_hold = 1'b0;                        // no descriptor is sent while set
  int flush_gen = 0;

  task automatic desc_engine();
    forever begin
      int gen;
      int id;
      int gap;
      bit moved;
      gen = flush_gen;
      while (dl_cur >= dl_n || ch_hold_off || desc_hold)
        @(posedge clk);
      id = dl_sb[dl_cur];
      while (sb_after_bursts[id] && !bursts_done(id) && gen == flush_gen)
        @(posedge clk);
      if (gen != flush_gen)
        continue;
      desc_programming = 1'b1;
      ensure_cluster(id);
      desc_programming = 1'b0;
      gap = desc_gap_max > 0 ? urange(R_DESC, 0, desc_gap_max) : 0;
      if (desc_long_gap > 0 && chance(R_DESC, desc_long_gap))
        gap += urange(R_DESC, 200, 800);
      for (int n = 0; n < gap && gen == flush_gen; n++)
        @(posedge clk);
      while (ch_hold_off)
        @(posedge clk);
      @(negedge clk);
      if (gen != flush_gen || ch_hold_off)
        continue;
      if (sb_race[id])
        race_candidates(id);
      desc_cur_id = id;
      desc_valid = 1'b1;
      desc_data = {junk_on ? 23'(urand(R_JUNK)) : 23'h0, 5'(sb_cluster[id]), 4'(sb_slot[id])};
      moved = 1'b0;
      while (!moved) begin
        @(posedge clk);
        if (gen != flush_gen || ch_hold_off)
          break;
        if (sb_race[id] && race_pending >= 0 && sb_ncand[id] == 1)
          race_candidates(id);
        if (desc_ready)
          moved = 1'b1;
      end
      if (moved) begin
        on_desc_sent(id);
        dl_cur++;
      end
      @(negedge clk);
      desc_valid = 1'b0;
      if (junk_on)
        desc_data = urand(R_JUNK);
    end
  endtask

  // RESETS

  function automatic void flush_core();
    flush_gen++;
    for (int p = 0; p < 3; p++) begin
      it_cur[p] = it_n[p];
      order_ptr[p] = it_n[p];
      it_base[p] = it_n[p];
      it_beat[p] = 0;
      cur_id[p] = -1;
      ord_n[p] = 0;
      m_frame[p] = 0;
    end
    dl_cur = dl_n;
    for (int s = 0; s < 16; s++) begin
      sq_base[s] = sq_tail[s];
      for (int p = 0; p < 3; p++)
        sq_head[p][s] = sq_tail[s];
    end
    outstanding = 0;
    sent_count = 0;
    sent_pivot = 0;
    m_completed = 0;
    m_pivot = 0;
    m_framing = 0;
  endfunction

  // A cluster write takes longer than a reset and holds up the next descriptor, so a reset that
  // must find a descriptor waiting across its end starts when no cluster write is under way.
  task automatic core_reset_start(input bit wait_for_descriptors);
    do
      @(negedge clk);
    while (wait_for_descriptors && desc_programming);
    rst_n = 1'b0;
    ch_hold_off = 1'b1;
    wt_ignore = 1'b1;
    flush_core();
  endtask

  // Core reset of the given length in clk cycles. The streams stop at once and may present new
  // traffic from the fifth edge on, so that it waits across the end of the reset.
  task automatic core_reset(input int length, input bit refill, input int refill_count);
    int saved_rate [3];
    int saved_gap;
    core_reset_start(refill);
    repeat (5)
      @(posedge clk);
    ch_hold_off = 1'b0;
    saved_gap = desc_gap_max;
    for (int p = 0; p < 3; p++)
      saved_rate[p] = ch_rate[p];
    if (refill) begin
      int first;
      int c;

      // the first new subband uses a cluster that already fits, so its descriptor goes at once
      c = urange(R_MAIN, 0, 31);
      for (int n = 0; n < 32 && (!tab_known[c] || tab_rec[c] < 0 || cluster_reserved[c]); n++)
        c = (c + 1) % 32;
      if (!tab_known[c] || tab_rec[c] < 0)
        fatal("no programmed cluster for the traffic across a core reset");
      first = plan_subband(tab_rec[c], urange(R_MAIN, 0, 15), c, -1);
      sb_after_bursts[first] = 1'b0;
      plan_random(refill_count - 1, 1'b0);
      desc_gap_max = 0;
      for (int p = 0; p < 3; p++)
        ch_rate[p] = 256;
    end
    @(negedge clk);
    repeat (length - 5)
      @(negedge clk);
    if (refill && (ch_valid != 3'b111 || !desc_valid))
      fail($sformatf("bench did not present traffic across the end of a core reset (ch_valid %b, desc_valid %b)", ch_valid, desc_valid));
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    for (int p = 0; p < 3; p++) begin
      cur_id[p] = -1;
      ch_rate[p] = saved_rate[p];
    end
    desc_gap_max = saved_gap;
    wt_ignore = 1'b0;
  endtask

  // Register port reset of the given length in reg_clk cycles, starting now.
  task automatic reg_reset(input int length);
    reg_rst_n = 1'b0;
    reg_gen++;
    reg_req = 1'b0;
    repeat (length)
      @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // PLANNING

  int corner_share = 0;                        // out of 256
  bit rot_random = 1'b1;
  int after_bursts_share = 128;

  function automatic int pick_record();
    if (n_corner > 0 && chance(R_MAIN, corner_share))
      return CORNER + urange(R_MAIN, 0, n_corner - 1);
    return urange(R_MAIN, 0, n_rand - 1);
  endfunction

  function automatic int pick_cluster();
    int c;
    c = urange(R_MAIN, 0, 31);
    while (cluster_reserved[c])
      c = (c + 1) % 32;
    return c;
  endfunction

  function automatic void plan_random(input int count, input bit round_robin);
    for (int n = 0; n < count; n++) begin
      int rec;
      int slot;
      int id;
      rec = pick_record();
      slot = round_robin ? (sb_n % 16) : urange(R_MAIN, 0, 15);
      id = plan_subband(rec, slot, pick_cluster(), rot_random ? -1 : 0);
      sb_after_bursts[id] = chance(R_MAIN, after_bursts_share);
    end
  endfunction

  // WAITING

  function automatic bit drained();
    if (dl_cur < dl_n || outstanding != 0)
      return 1'b0;
    for (int p = 0; p < 3; p++)
      if (it_cur[p] < it_n[p] || cur_id[p] >= 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void show_state();
    $display("state: descriptors %0d of %0d sent, %0d subbands outstanding, bursts %0d/%0d %0d/%0d %0d/%0d (beat %0d %0d %0d), pending descriptor %0d",
             dl_cur, dl_n, outstanding, it_cur[0], it_n[0], it_cur[1], it_n[1], it_cur[2], it_n[2],
             it_beat[0], it_beat[1], it_beat[2], pend_id);
    $display("state: ch_valid %b ch_ready %b desc_valid %b desc_ready %b wt_valid %b wt_ready %b, streams in subbands %0d %0d %0d",
             ch_valid, ch_ready, desc_valid, desc_ready, wt_valid, wt_ready, cur_id[0], cur_id[1], cur_id[2]);
    for (int s = 0; s < 16; s++)
      if (sq_tail[s] != sq_head[0][s] || sq_tail[s] != sq_head[1][s] || sq_tail[s] != sq_head[2][s])
        $display("state: slot %0d waits for subband %0d on stream 0, %0d on 1, %0d on 2", s,
                 sq_head[0][s] < sq_tail[s] ? sq_id[s][sq_head[0][s] % RING] : -1,
                 sq_head[1][s] < sq_tail[s] ? sq_id[s][sq_head[1][s] % RING] : -1,
                 sq_head[2][s] < sq_tail[s] ? sq_id[s][sq_head[2][s] % RING] : -1);
  endfunction

  task automatic wait_drain(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - start > limit)
        report_hang(limit, what);
    end
    repeat (300)
      @(posedge clk);
  endtask

  task automatic wait_cycles(input int n);
    repeat (n)
      @(posedge clk);
  endtask

  // Progress watchdog for every wait in the tests.
  longint idle_since = 0;

  always @(posedge clk)
    if (drained() || wt_ignore)
      idle_since <= cycle;
    else if (cycle - last_progress > 40000 && cycle - idle_since > 40000) begin
      show_state();
      fatal("hang: no transfer on any port for 40000 cycles while work is outstanding");
    end

  // CHECKS OVER REGISTERS

  task automatic run_counters(input string what);
    run_expect(12'h001, 32'h0, {what, ", status"});
    run_expect(12'h002, 32'(m_completed), {what, ", subbands completed"});
    run_expect(12'h003, 32'(m_pivot), {what, ", subbands failed by a pivot"});
    run_expect(12'h004, 32'(m_framing), {what, ", subbands failed by framing"});
    for (int p = 0; p < 3; p++)
      run_expect(12'h005 + 12'(p), 32'(m_frame[p]), $sformatf("%s, framing errors on stream %0d", what, p));
  endtask

  task automatic run_table(input string what);
    for (int c = 0; c < 32; c++) begin
      if (tab_known[c]) begin
        run_expect(12'h100 + 12'(4 * c), tab_sigma[c], what);
        run_expect(12'h101 + 12'(4 * c), phases01(tab_phase[c][0], tab_phase[c][1]), what);
        run_expect(12'h102 + 12'(4 * c), {20'h0, tab_phase[c][2]}, what);
      end
    end
  endtask

  // SERVICE

  // The long tasks that the tests call again and again run in this one process, and the tests
  // hand it requests, because Verilator copies a timed task into every place that calls it.
  localparam int JOB_HANG = 1;
  localparam int JOB_COUNTERS = 2;
  localparam int JOB_TABLE = 3;
  localparam int JOB_EXPECT = 4;

  int job = 0;                                 // request to the service, 0 when it is idle
  string job_what = "";
  longint job_limit = 0;
  logic [11:0] job_addr = '0;
  logic [31:0] job_want = '0;

  always begin : service
    wait (job != 0);
    case (job)
      JOB_HANG: begin
        show_state();
        fatal($sformatf("hang: %s did not drain within %0d cycles", job_what, job_limit));
      end
      JOB_COUNTERS: run_counters(job_what);
      JOB_TABLE: run_table(job_what);
      default: run_expect(job_addr, job_want, job_what);
    endcase
    job = 0;
  end

  task automatic serve(input int request);
    if (job != 0)
      fatal("service called while busy");
    job = request;
    wait (job == 0);
  endtask

  task automatic report_hang(input longint limit, input string what);
    job_limit = limit;
    job_what = what;
    serve(JOB_HANG);
  endtask

  task automatic check_counters(input string what);
    job_what = what;
    serve(JOB_COUNTERS);
  endtask

  task automatic check_table(input string what);
    job_what = what;
    serve(JOB_TABLE);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] want, input string what);
    job_addr = addr;
    job_want = want;
    job_what = what;
    serve(JOB_EXPECT);
  endtask

  // Reads ID, status and counters while traffic runs, and holds each counter between the
  // subbands delivered before the request and those sent by the acknowledge.
  bit reader_on = 1'b0;
  int reader_reads = 0;

  task automatic reader();
    while (reader_on) begin
      logic [31:0] value;
      logic [11:0] addr;
      int low;
      int low_pivot;
      int high;
      int high_pivot;
      int pick;
      int gen;
      bit ok;
      pick = urange(R_READER, 0, 5);
      addr = pick == 0 ? 12'h000 : pick == 1 ? 12'h001 : pick < 4 ? 12'h002 : 12'h003;
      gen = flush_gen;
      low = m_completed;
      low_pivot = m_pivot;
      reg_read_ok(addr, value, ok);
      high = sent_count;
      high_pivot = sent_pivot;
      reader_reads++;
      if (ok && gen == flush_gen) begin
        case (addr)
          12'h000: if (value != ID_VALUE) fail($sformatf("identification reads 0x%08h", value));
          12'h001: if (value[31:5] != 0 || value[0] != (value[4:2] != 0)) fail($sformatf("status reads 0x%08h", value));
          12'h002: if (int'(value) < low || int'(value) > high)
            fail($sformatf("subbands completed reads %0d, expected %0d to %0d", value, low, high));
          default: if (int'(value) < low_pivot || int'(value) > high_pivot)
            fail($sformatf("subbands failed by a pivot reads %0d, expected %0d to %0d", value, low_pivot, high_pivot));
        endcase
      end
      repeat (urange(R_READER, 0, 60))
        @(posedge reg_clk);
    end
  endtask

  // TRAFFIC KNOBS

  bit knobs_on = 1'b0;

  task automatic knobs(input bit long_stalls);
    while (knobs_on) begin
      for (int p = 0; p < 3; p++) begin
        case (urange(R_KNOB, 0, 3))
          0: ch_rate[p] = 256;
          1: ch_rate[p] = 200;
          2: ch_rate[p] = 100;
          default: ch_rate[p] = 30;
        endcase
        case (urange(R_KNOB, 0, 3))
          0: wt_rate[p] = 256;
          1: wt_rate[p] = 180;
          2: wt_rate[p] = 90;
          default: wt_rate[p] = 25;
        endcase
      end
      desc_gap_max = urange(R_KNOB, 0, 3) == 0 ? 100 : 10;
      if (long_stalls && chance(R_KNOB, 90))
        wt_stall_until[urange(R_KNOB, 0, 2)] = cycle + urange(R_KNOB, 300, 3000);
      wait_cycles(urange(R_KNOB, 500, 2500));
    end
  endtask

  function automatic void full_rate();
    for (int p = 0; p < 3; p++) begin
      ch_rate[p] = 256;
      wt_rate[p] = 256;
      wt_stall_until[p] = 0;
    end
    desc_gap_max = 0;
    desc_long_gap = 0;
  endfunction

  // TESTS

  // Sustained load: bursts ahead of descriptors, weight streams always ready.
  task automatic test_workload();
    int count;
    int ids [128];
    longint first;
    longint final_cycle;
    real per_subband;
    real t_start;
    real t_end;
    count = 64;
    void'($value$plusargs("subbands=%d", count));
    if (count < 49 || count > 128)
      fatal("workload needs 49 to 128 subbands");
    full_rate();
    rot_random = 1'b0;
    for (int n = 0; n < 32; n++) begin
      bit ok;
      int rec;
      rec = n % n_rand;
      program_cluster(n, rec_sigma(rec), rec_phase(rec, 0), rec_phase(rec, 1), rec_phase(rec, 2), ok);
    end
    for (int n = 0; n < count; n++) begin
      ids[n] = plan_subband(n % n_rand, n % 16, n % 32, 0);
      sb_after_bursts[ids[n]] = 1'b1;
    end
    wait_drain(400 * count + 20000, "workload");
    first = sb_done_cycle[ids[16]];
    final_cycle = sb_done_cycle[ids[48]];
    per_subband = real'(final_cycle - first) / 32.0;
    t_start = real'(first) * period_ns;
    t_end = real'(final_cycle) * period_ns;
    $display("FIGURE subband_cycles %0.1f", per_subband);
    $display("FIGURE workload_start_ns %0.1f", t_start);
    $display("FIGURE workload_end_ns %0.1f", t_end);
    if (per_subband > 384.0)
      fail($sformatf("sustained throughput is one subband per %0.1f cycles, the limit is 384", per_subband));
    check_counters("after the workload");
  endtask

  // One subband per 1,536 cycles.
  task automatic test_quarter();
    int count;
    int ids [16];
    longint start;
    count = 10;
    full_rate();
    rot_random = 1'b0;
    for (int n = 0; n < count; n++) begin
      int rec;
      rec = n % n_rand;
      ids[n] = new_subband(rec, n % 16, n % 32, 0, 1'b0);
      sb_after_bursts[ids[n]] = 1'b1;
      ensure_cluster(ids[n]);
    end
    wait_cycles(100);
    start = cycle;
    for (int n = 0; n < count; n++) begin
      while (cycle < start + 1536 * n)
        @(posedge clk);
      if (n == 1)
        $display("FIGURE quarter_start_ns %0.1f", real'(cycle) * period_ns);
      if (n == 9)
        $display("FIGURE quarter_end_ns %0.1f", real'(cycle) * period_ns);
      for (int p = 0; p < 3; p++)
        add_item(p, ids[n], n % 16, 0, 0, 0);
      add_desc(ids[n]);
    end
    wait_drain(4000, "quarter load");
    check_counters("after the quarter load");
  endtask

  // Clock running with no traffic: nothing at the outputs may move.
  task automatic test_idle();
    logic [191:0] data0;
    logic [2:0] ready0;
    logic [78:0] side0;
    bit ok;
    full_rate();
    for (int c = 0; c < 4; c++) begin
      program_cluster(c, urand(R_MAIN), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), ok);
    end
    reg_expect(12'h000, ID_VALUE, "idle, identification");
    wait_cycles(200);
    data0 = wt_data;
    ready0 = ch_ready;
    side0 = {wt_valid, wt_slot, wt_exp, wt_err, wt_last, desc_ready, reg_ack, reg_rdata};
    if (wt_valid != 0)
      fail("idle: weight valid high");
    $display("FIGURE idle_start_ns %0.1f", real'(cycle) * period_ns);
    for (int n = 0; n < 10000; n++) begin
      @(posedge clk);
      if (wt_data != data0 || ch_ready != ready0 ||
          {wt_valid, wt_slot, wt_exp, wt_err, wt_last, desc_ready, reg_ack, reg_rdata} != side0) begin
        fail($sformatf("idle: an output moved in cycle %0d of the idle window", n));
        break;
      end
    end
    $display("FIGURE idle_end_ns %0.1f", real'(cycle) * period_ns);
    check_counters("after idle");
  endtask

  // Random gaps, backpressure with long stalls, random slots and clusters.
  task automatic test_random();
    int count;
    count = 96;
    void'($value$plusargs("subbands=%d", count));
    junk_on = 1'b1;
    corner_share = 40;
    full_rate();
    desc_long_gap = 3;
    knobs_on = 1'b1;
    fork
      knobs(1'b1);
    join_none
    reader_on = 1'b1;
    fork
      reader();
    join_none
    plan_random(count, 1'b0);
    wait_drain(1500 * count + 40000, "random traffic");
    knobs_on = 1'b0;
    reader_on = 1'b0;
    full_rate();
    wait_cycles(3000);
    if (reader_reads < 10)
      fail("random: too few register reads during traffic");
    check_counters("after random traffic");
  endtask

  // Long stalls of one weight stream at a time while the others keep going.
  task automatic test_backpressure();
    int count;
    count = 64;
    junk_on = 1'b1;
    full_rate();
    after_bursts_share = 256;
    plan_random(count, 1'b1);
    for (int p = 0; p < 3; p++) begin
      int beats_before [3];
      int waiting;
      wait_cycles(1500);
      waiting = dl_n - done_count;
      for (int q = 0; q < 3; q++)
        beats_before[q] = beats_out[q];
      wt_stall_until[p] = cycle + 3000;
      wait_cycles(3000);
      if (waiting > 8)
        for (int q = 0; q < 3; q++)
          if (q != p && beats_out[q] - beats_before[q] < 32)
            fail($sformatf("stream %0d sent %0d beats while stream %0d stalled for 3000 cycles", q, beats_out[q] - beats_before[q], p));
      for (int q = 0; q < 3; q++)
        wt_rate[q] = 60 + 60 * q;
      wait_cycles(800);
      full_rate();
    end
    wait_drain(1000 * count + 20000, "backpressure");
    check_counters("after backpressure");
  endtask

  // Same slot back to back while a weight stream stalls.
  task automatic test_slotreuse();
    int ids [8];
    logic [31:0] status;
    junk_on = 1'b1;
    full_rate();
    for (int round = 0; round < 3; round++) begin
      int stalled;
      int slot;
      stalled = (round + 1) % 3;
      slot = 5 + round;
      wt_stall_until[stalled] = cycle + 100000;
      ids[0] = plan_subband(urange(R_MAIN, 0, n_rand - 1), slot, 3, -1);
      ids[1] = plan_subband(urange(R_MAIN, 0, n_rand - 1), slot, 4, -1);
      ids[2] = plan_subband(urange(R_MAIN, 0, n_rand - 1), slot, 3, -1);
      ids[3] = plan_subband(urange(R_MAIN, 0, n_rand - 1), (slot + 1) % 16, 5, -1);
      ids[4] = plan_subband(urange(R_MAIN, 0, n_rand - 1), slot, 6, -1);
      wait_cycles(3000);
      if ((sb_done[ids[0]] | (3'b001 << stalled)) != 3'b111)
        fail($sformatf("slot reuse: the first subband did not reach the streams other than stream %0d", stalled));
      if (sb_done[ids[1]] != 0)
        fail("slot reuse: the second subband left before the first one's weight slots were empty");
      reg_read(12'h001, status);
      if (status != 32'h2)
        fail($sformatf("slot reuse: status reads 0x%08h with one descriptor held and no subband in flight, expected 0x00000002", status));
      wt_stall_until[stalled] = 0;
      wait_drain(20000, "slot reuse");
    end
    for (int n = 0; n < 6; n++)
      void'(plan_subband(urange(R_MAIN, 0, n_rand - 1), 9, n % 2, -1));
    wait_drain(20000, "slot reuse without stalls");
    check_counters("after slot reuse");
  endtask

  // Every corner record, first as recorded and then with the phases turned.
  task automatic test_numeric();
    int failures;
    full_rate();
    failures = 0;
    for (int pass = 0; pass < 2; pass++) begin
      for (int r = 0; r < n_corner; r++) begin
        int id;
        id = plan_subband(CORNER + r, sb_n % 16, rec_cluster(CORNER + r), pass == 0 ? 0 : -1);
        sb_after_bursts[id] = 1'b1;
        if (rec_err(CORNER + r))
          failures++;
      end
      wait_drain(1000 * n_corner + 20000, "corner records");
    end
    if (failures == 0)
      fail("corners.hex holds no pivot failure, so that case goes unchecked");
    check_counters("after the corner records");
    if (m_pivot != failures)
      fail($sformatf("bench counted %0d pivot failures, corners.hex holds %0d", m_pivot, failures));
  endtask

  function automatic int plan_failed(input int slot, input int bad_point, input int kind, input int arg, input int slot2);
    int id;
    id = new_subband(urange(R_MAIN, 0, n_rand - 1), slot, 7, -1, 1'b1);
    for (int p = 0; p < 3; p++)
      add_item(p, id, slot, p == bad_point ? kind : 0, arg, slot2);
    add_desc(id);
    return id;
  endfunction

  // Failed subband whose burst on bad_point is listed beats, good bursts on the other streams.
  function automatic int plan_failed_beats(input int slot, input int bad_point, input int length,
                                           input logic [BEATMAX-1:0] lasts, input int change_from = BEATMAX,
                                           input int change_to = BEATMAX, input int slot2 = 0);
    int id;
    id = new_subband(random_record(), slot, random_cluster(), -1, 1'b1);
    for (int p = 0; p < 3; p++)
      if (p == bad_point)
        add_beats(p, id, slot, length, lasts, change_from, change_to, slot2);
      else
        add_item(p, id, slot, 0, 0, 0);
    add_desc(id);
    return id;
  endfunction

  task automatic framing_good(input int count);
    for (int n = 0; n < count; n++)
      void'(plan_subband(urange(R_MAIN, 0, n_rand - 1), urange(R_MAIN, 0, 15), urange(R_MAIN, 0, 31), -1));
  endtask

  function automatic int random_record();
    return urange(R_MAIN, 0, n_rand - 1);
  endfunction

  function automatic int random_cluster();
    return urange(R_MAIN, 0, 30);
  endfunction

  // Records of one case that have weights of their own, so that a subband computed from
  // another subband's burst cannot pass.
  int case_rec [16];
  int case_rec_n = 0;

  function automatic int own_record();
    for (int n = 0; n < 1000; n++) begin
      int rec;
      bit clash;
      rec = random_record();
      clash = !telling(rec);
      for (int i = 0; i < case_rec_n; i++)
        if (same_channel(rec, case_rec[i]) || same_weights(rec, case_rec[i]))
          clash = 1'b1;
      if (!clash) begin
        if (case_rec_n < 16) begin
          case_rec[case_rec_n] = rec;
          case_rec_n++;
        end
        return rec;
      end
    end
    fatal("random.hex has too few records with weights of their own");
    return 0;
  endfunction

  function automatic int own_subband(input int slot);
    return plan_subband(own_record(), slot, random_cluster(), -1);
  endfunction

  // CASES

  // A failed check names the case that was running.
  task automatic begin_case(input string what);
    case_label = what;
    case_rec_n = 0;
    step(what);
  endtask

  task automatic end_case();
    wait_drain(20000, case_label);
    check_counters({"after ", case_label});
    case_label = "";
  endtask

  // Waits until stream p has sent its burst k.
  task automatic wait_burst_sent(input int p, input int k, input int limit);
    for (int n = 0; n < limit && it_cur[p] <= k; n++)
      @(posedge clk);
    if (it_cur[p] <= k)
      fail($sformatf("%s: stream %0d did not send its burst %0d within %0d cycles (at burst %0d beat %0d)",
                     case_label, p, k, limit, it_cur[p], it_beat[p]));
  endtask

  // Waits until stream p stands at its stop with valid low.
  task automatic wait_stopped(input int p);
    for (int n = 0; n < 20000 && !(stopped(p) && !ch_valid[p]); n++)
      @(posedge clk);
    if (!stopped(p))
      fatal($sformatf("%s: stream %0d never reached beat %0d of burst %0d", case_label, p, stop_beat[p], stop_item[p]));
  endtask

  task automatic test_framing();
    int a;
    int b;
    int refill;
    int length;
    junk_on = 1'b1;
    full_rate();

    // The first burst after a reset may end early without an error, so every stream starts good.
    framing_good(3);
    wait_drain(20000, "traffic before the framing cases");

    if (case_on("mixed")) begin
      // early last on beat 9, then a good burst for the same slot
      begin_case("an early last");
      void'(plan_failed(2, 0, 1, 9, 0));
      m_frame[0]++;
      void'(own_subband(2));
      framing_good(2);
      end_case();

      // early last on beat 0, then a good burst for the same slot
      begin_case("a single-beat burst");
      void'(plan_failed(9, 2, 1, 0, 0));
      m_frame[2]++;
      void'(own_subband(9));
      framing_good(2);
      end_case();

      // missing last on slot 3: the good burst for slot 4 behind it is its own
      begin_case("a missing last");
      void'(plan_failed(3, 1, 2, 0, 0));
      m_frame[1]++;
      void'(own_subband(4));
      void'(own_subband(3));
      void'(own_subband(4));
      end_case();

      // slot change from 5 to 6 on beat 7, up to beat 15: only slot 5 is marked
      begin_case("a slot change");
      void'(plan_failed(5, 2, 3, 7, 6));
      m_frame[2]++;
      void'(own_subband(6));
      void'(own_subband(5));
      void'(own_subband(6));
      end_case();

      // slot change from 7 to 8 and back, last on beat 15 names slot 7: slot 8 is untouched
      begin_case("a slot change and return");
      a = new_subband(random_record(), 7, 17, -1, 1'b1);
      for (int p = 0; p < 3; p++)
        add_item(p, a, 7, p == 0 ? 4 : 0, 5, 8);
      add_desc(a);
      m_frame[0]++;
      void'(own_subband(8));
      void'(own_subband(7));
      end_case();

      // two streams in error on one subband count once as a failed subband
      begin_case("errors on two streams");
      a = new_subband(random_record(), 10, 20, -1, 1'b1);
      add_item(0, a, 10, 1, 12, 0);
      add_item(1, a, 10, 0, 0, 0);
      add_item(2, a, 10, 1, 5, 0);
      add_desc(a);
      m_frame[0]++;
      m_frame[2]++;
      framing_good(4);
      end_case();
    end

    for (int p = 0; p < 3; p++)
      framing_on_stream(p);

    // last on beat k and on beat 15 of one burst for slot 3, slot 4's descriptor first
    if (case_on("early_last_desc_first"))
      for (int k = 0; k < 15; k++)
        if (case_value < 0 || case_value == k) begin
          begin_case($sformatf("a last on beats %0d and 15 for slot 3, slot 4's descriptor first", k));
          descriptor_first(16, last_on(k, 15));
        end

    // burst of 16 + m beats for slot 3, slot 4's descriptor first
    if (case_on("long_burst_desc_first"))
      for (int m = 1; m < 16; m++)
        if (case_value < 0 || case_value == m) begin
          begin_case($sformatf("a burst of %0d beats for slot 3, slot 4's descriptor first", 16 + m));
          descriptor_first(16 + m, last_on(15 + m));
        end

    // Good burst for slot 3 after an early last, ahead of slot 4's burst on stream 0 only. It
    // is taken at once and kept as a refill, so slot 4's descriptor may go ahead of its own.
    if (case_on("refill_same_slot")) begin
      begin_case("a good burst for slot 3 after an early last, slot 4's descriptor ahead of it");
      a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      add_beats(0, a, 3, 10, last_on(9));
      for (int p = 1; p < 3; p++)
        add_item(p, a, 3, 0, 0, 0);
      add_desc(a);
      m_frame[0]++;
      refill = new_subband(own_record(), 3, random_cluster(), -1, 1'b0);
      add_item(0, refill, 3, 0, 0, 0);
      add_desc(refill);
      b = own_subband(4);
      for (int p = 1; p < 3; p++)
        add_item(p, refill, 3, 0, 0, 0);
      send_before(b, refill);
      end_case();
    end

    // Early lasts on all three streams, each followed by a good burst for slot 3, which is kept
    // as a refill on every stream. Slot 4's descriptor goes first.
    if (case_on("refill_every_stream")) begin
      begin_case("early lasts on every stream, refills for slot 3, slot 4's descriptor first");
      a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      for (int p = 0; p < 3; p++) begin
        add_beats(p, a, 3, 10 - 3 * p, last_on(9 - 3 * p));
        m_frame[p]++;
      end
      add_desc(a);
      void'(own_subband(3));
      b = own_subband(4);
      send_before(b, a);
      end_case();
    end

    // An early last, then a burst of 20 beats for the same slot, which is a burst of its own
    // with a missing last and is kept as a failed refill. Its last 4 beats are its end.
    if (case_on("refill_failed")) begin
      begin_case("a burst of 20 beats kept as a failed refill for slot 3, slot 4's descriptor first");
      a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      add_beats(0, a, 3, 10, last_on(9));
      for (int p = 1; p < 3; p++)
        add_item(p, a, 3, 0, 0, 0);
      add_desc(a);
      refill = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      add_beats(0, refill, 3, 20, last_on(19));
      add_desc(refill);
      m_frame[0] += 2;
      b = own_subband(4);
      for (int p = 1; p < 3; p++)
        add_item(p, refill, 3, 0, 0, 0);
      send_before(b, a);
      end_case();
    end

    // A failed refill, then a good burst for slot 3 taken at once. Its mark finds a refill
    // already kept, so it waits with the stream until the first subband's release.
    if (case_on("refill_waits")) begin
      begin_case("a good burst for slot 3 behind a failed refill, waiting at its mark");
      a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      add_beats(0, a, 3, 10, last_on(9));
      for (int p = 1; p < 3; p++)
        add_item(p, a, 3, 0, 0, 0);
      add_desc(a);
      refill = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
      add_item(0, refill, 3, 2, 0, 0);
      for (int p = 1; p < 3; p++)
        add_item(p, refill, 3, 0, 0, 0);
      add_desc(refill);
      m_frame[0] += 2;
      void'(own_subband(3));
      void'(own_subband(4));
      end_case();
    end

    // Bursts long by 17 to 31 beats fill slot 3 twice, the second time as a failed refill, and
    // never hold the stream, so slot 4's descriptor may go first.
    if (case_on("long_burst_twice_desc_first"))
      for (int n = 0; n < 3; n++) begin
        length = n == 0 ? 33 : n == 1 ? 40 : 47;
        begin_case($sformatf("a burst of %0d beats for slot 3, slot 4's descriptor first", length));
        a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
        add_beats(0, a, 3, length, last_on(length - 1));
        for (int p = 1; p < 3; p++)
          add_item(p, a, 3, 0, 0, 0);
        add_desc(a);
        refill = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
        share_burst(0, a, refill);
        add_desc(refill);
        m_frame[0] += 2;
        b = own_subband(4);
        for (int p = 1; p < 3; p++)
          add_item(p, refill, 3, 0, 0, 0);
        send_before(b, a);
        end_case();
      end

    // A missing last on a record whose pivot fails writes every word of the record, so both
    // causes meet. The subband counts as failed by framing only.
    if (case_on("framing_and_pivot")) begin
      int rec;
      rec = -1;
      for (int r = 0; r < n_corner && rec < 0; r++)
        if (rec_err(CORNER + r))
          rec = CORNER + r;
      if (rec < 0)
        fatal("corners.hex holds no pivot failure for the framing case");
      begin_case("a missing last on a subband whose pivot fails");
      a = new_subband(rec, 6, random_cluster(), -1, 1'b1);
      add_item(0, a, 6, 2, 0, 0);
      for (int p = 1; p < 3; p++)
        add_item(p, a, 6, 0, 0, 0);
      add_desc(a);
      m_frame[0]++;
      void'(own_subband(7));
      end_case();
    end
  endtask

  // Subband A on slot 3 with the given burst on stream 0, then B on slot 4 on every stream,
  // and B's descriptor ahead of A's. The burst after A's error is taken at once, so B's burst
  // never waits behind it. A fails and B keeps its own weights.
  task automatic descriptor_first(input int length, input logic [BEATMAX-1:0] lasts);
    int a;
    int b;
    a = new_subband(own_record(), 3, random_cluster(), -1, 1'b1);
    add_beats(0, a, 3, length, lasts);
    for (int p = 1; p < 3; p++)
      add_item(p, a, 3, 0, 0, 0);
    add_desc(a);
    m_frame[0]++;
    b = own_subband(4);
    send_before(b, a);
    end_case();
  endtask

  // Early last positions inside a burst, and lengths of long bursts, by stream
  int early_beat [3][3] = '{'{11, 2, 14}, '{7, 12, 0}, '{5, 9, 1}};
  int long_length [3][2] = '{'{20, 36}, '{17, 33}, '{29, 47}};

  // Every framing case on stream p, on slots that move with the stream.
  task automatic framing_on_stream(input int p);
    int first;
    int second;
    int third;
    int slot;
    int slot2;
    int length;
    int a;
    int b;
    int after;
    string where;
    first = (11 + 5 * p) % 16;
    second = (12 + 5 * p) % 16;
    third = (13 + 5 * p) % 16;
    where = $sformatf(" on stream %0d", p);

    // early last on beat 9, then a good burst for the same slot
    if (case_on("early_last")) begin
      begin_case({"an early last", where});
      void'(plan_failed(first, p, 1, 9, 0));
      m_frame[p]++;
      void'(own_subband(first));
      framing_good(2);
      end_case();
    end

    // a single beat, then a good burst for the same slot
    if (case_on("single_beat")) begin
      begin_case({"a single-beat burst", where});
      void'(plan_failed(second, p, 1, 0, 0));
      m_frame[p]++;
      void'(own_subband(second));
      framing_good(2);
      end_case();
    end

    // A last early inside a burst of 16 beats on consecutive cycles. The beats after it end
    // the burst with the 16th beat, so they mark nothing.
    if (case_on("early_last_inside")) begin
      slot = (3 + 5 * p) % 16;
      for (int n = 0; n < 3; n++) begin
        int k;
        k = early_beat[p][n];
        begin_case($sformatf("a last on beats %0d and 15 of one burst%s", k, where));
        void'(plan_failed_beats(slot, p, 16, last_on(k, 15)));
        m_frame[p]++;
        for (int m = 0; m < 3; m++)
          void'(own_subband(slot));
        end_case();
      end
    end

    // two short bursts for one slot that add up to 16 beats: the second fills nothing
    if (case_on("short_pair")) begin
      begin_case({"two short bursts that add up to 16 beats", where});
      a = plan_failed_beats(second, p, 6, last_on(5));
      add_beats(p, a, second, 10, last_on(9), BEATMAX, BEATMAX, 0, 1'b1);
      stop_item[p] = it_n[p] - 1;
      stop_beat[p] = 0;
      m_frame[p]++;
      void'(own_subband(second));
      wait_stopped(p);
      wait_cycles(40);
      stop_item[p] = -1;
      end_case();
    end

    // a short burst that does not complete the 16 beats is a burst of its own
    if (case_on("short_other")) begin
      begin_case({"a short burst of another length after an early last", where});
      void'(plan_failed_beats(first, p, 10, last_on(9)));
      void'(plan_failed_beats(first, p, 3, last_on(2)));
      m_frame[p] += 2;
      void'(own_subband(first));
      end_case();

      begin_case({"a short burst for another slot after an early last", where});
      void'(plan_failed_beats(first, p, 10, last_on(9)));
      void'(plan_failed_beats(second, p, 6, last_on(5)));
      m_frame[p] += 2;
      void'(own_subband(first));
      void'(own_subband(second));
      end_case();
    end

    // missing last, then a good burst for another slot, which is its own
    if (case_on("missing_last")) begin
      begin_case({"a missing last", where});
      void'(plan_failed(first, p, 2, 0, 0));
      m_frame[p]++;
      void'(own_subband(second));
      void'(own_subband(first));
      void'(own_subband(second));
      end_case();

      // a short burst for another slot after a missing last is a burst of its own
      begin_case({"a short burst for another slot after a missing last", where});
      void'(plan_failed(first, p, 2, 0, 0));
      void'(plan_failed_beats(second, p, 4, last_on(3)));
      m_frame[p] += 2;
      void'(own_subband(first));
      void'(own_subband(second));
      end_case();
    end

    // missing last, then a good burst for the same slot
    if (case_on("missing_last_same_slot")) begin
      begin_case({"a missing last before a burst for the same slot", where});
      slot = (11 + 5 * p) % 16;
      void'(plan_failed(slot, p, 2, 0, 0));
      m_frame[p]++;
      void'(own_subband(slot));
      framing_good(1);
      end_case();
    end

    // A burst long by fewer than 16 beats fills once. One long by 17 to 31 fills twice, both
    // failed, and its second fill has no burst of its own on stream p.
    if (case_on("long_burst")) begin
      length = long_length[p][0];
      begin_case($sformatf("a burst of %0d beats%s", length, where));
      void'(plan_failed_beats(first, p, length, last_on(length - 1)));
      m_frame[p]++;
      void'(own_subband(first));
      end_case();

      length = long_length[p][1];
      begin_case($sformatf("a burst of %0d beats%s", length, where));
      a = plan_failed_beats(second, p, length, last_on(length - 1));
      b = new_subband(random_record(), second, random_cluster(), -1, 1'b1);
      for (int q = 0; q < 3; q++)
        if (q != p)
          add_item(q, b, second, 0, 0, 0);
      share_burst(p, a, b);
      add_desc(b);
      m_frame[p] += 2;
      void'(own_subband(second));
      end_case();
    end

    // Slot change on beat 7 to a full slot up to beat 15. The dropped beats must not wait for
    // the full slot, write it or mark it, so descriptors are held until the burst behind has gone.
    if (case_on("slot_change")) begin
      begin_case({"a slot change to a full slot", where});
      desc_hold = 1'b1;
      void'(own_subband(second));
      void'(plan_failed(first, p, 3, 7, second));
      m_frame[p]++;
      after = own_subband(third);
      void'(own_subband(second));
      void'(own_subband(first));
      wait_burst_sent(p, sb_item[p][after], 3000);
      desc_hold = 1'b0;
      end_case();

      // beats 7 to 14 on the third slot and beat 15 on the second, which is full
      begin_case({"a last beat on a full slot after a slot change", where});
      desc_hold = 1'b1;
      void'(own_subband(second));
      a = new_subband(random_record(), first, random_cluster(), -1, 1'b1);
      for (int q = 0; q < 3; q++)
        add_item(q, a, first, q == p ? 5 : 0, 7, third, second);
      add_desc(a);
      m_frame[p]++;
      after = own_subband((14 + 5 * p) % 16);
      void'(own_subband(first));
      void'(own_subband(second));
      void'(own_subband(third));
      wait_burst_sent(p, sb_item[p][after], 3000);
      desc_hold = 1'b0;
      end_case();

      // change to the second slot and back, which leaves the second slot untouched
      begin_case({"a slot change and return", where});
      a = new_subband(random_record(), first, random_cluster(), -1, 1'b1);
      for (int q = 0; q < 3; q++)
        add_item(q, a, first, q == p ? 4 : 0, 5, second);
      add_desc(a);
      m_frame[p]++;
      void'(own_subband(second));
      void'(own_subband(first));
      end_case();
    end

    // slot change on beat 5 ended by a last on beat 9, then the rest of the burst
    if (case_on("slot_change_last")) begin
      begin_case({"a slot change ended by a last", where});
      a = plan_failed_beats(first, p, 10, last_on(9), 5, 10, third);
      add_beats(p, a, first, 6, last_on(5), BEATMAX, BEATMAX, 0, 1'b1);
      m_frame[p]++;
      void'(own_subband(first));
      void'(own_subband(third));
      end_case();
    end

    // only beat 15 names another slot: the first slot fails, the other is untouched
    if (case_on("last_beat_slot")) begin
      begin_case({"a wrong slot on beat 15", where});
      slot = (5 + 5 * p) % 16;
      slot2 = (10 + 5 * p) % 16;
      void'(plan_failed_beats(slot, p, 16, last_on(15), 15, 16, slot2));
      m_frame[p]++;
      for (int m = 0; m < 3; m++)
        void'(own_subband(slot2));
      end_case();
    end
  endtask

  // Staging and commits while descriptors for the cluster are in flight.
  bit race_on = 1'b0;
  int race_commits = 0;

  task automatic race_thread();
    bit ok;
    int held;
    logic [31:0] unused;
    while (race_on) begin
      int next;
      int rec;
      int rot;
      repeat (urange(R_RACE, 20, 150))
        @(posedge reg_clk);

      // staged words alone must never reach a descriptor
      reg_acquire();
      reg_raw(1'b1, 12'h100 + 12'(4 * race_c), urand(R_RACE) | 32'h4000_0000, unused, ok);
      reg_raw(1'b1, 12'h101 + 12'(4 * race_c), phases01(12'(urand(R_RACE)), 12'(urand(R_RACE))), unused, ok);
      reg_release();
      repeat (urange(R_RACE, 20, 150))
        @(posedge reg_clk);

      next = 1 - race_committed;
      rec = race_rec[next];
      rot = race_rot[next];
      reg_acquire();
      reg_raw(1'b1, 12'h100 + 12'(4 * race_c), rec_sigma(rec), unused, ok);
      reg_raw(1'b1, 12'h101 + 12'(4 * race_c), phases01(rec_phase(rec, 0) + 12'((rot & 3) << 10),
                                                        rec_phase(rec, 1) + 12'(((rot >> 2) & 3) << 10)), unused, ok);
      race_pending = next;
      if (held_descriptor(held) && sb_race[held] && sb_ncand[held] == 1)
        race_candidates(held);
      reg_raw(1'b1, 12'h102 + 12'(4 * race_c), {20'h0, rec_phase(rec, 2) + 12'(((rot >> 4) & 3) << 10)}, unused, ok);
      race_committed = next;
      race_pending = -1;
      race_commits++;
      reg_release();
    end
  endtask

  function automatic bit same_channel(input int a, input int b);
    for (int w = 2; w < 50; w++)
      if (vw(a, w) != vw(b, w))
        return 1'b0;
    return 1'b1;
  endfunction

  // A record whose weights tell its sigma^2 and phases apart: no failure and no zero point.
  function automatic bit telling(input int rec);
    if (rec_err(rec))
      return 1'b0;
    for (int p = 0; p < 3; p++) begin
      bit nonzero;
      nonzero = 1'b0;
      for (int b = 0; b < 16; b++)
        if (vw(rec, 50 + 16 * p + b) != 0)
          nonzero = 1'b1;
      if (!nonzero)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit same_weights(input int a, input int b);
    for (int w = 50; w < 99; w++)
      if (vw(a, w) != vw(b, w))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic test_regs();
    logic [31:0] value;
    logic [31:0] sigma_a;
    logic [31:0] phases_a;
    logic [11:0] phase2_a;
    logic [11:0] unlisted [14];
    bit ok;
    bit pair;
    junk_on = 1'b1;
    full_rate();

    // after reset
    reg_expect(12'h000, ID_VALUE, "identification");
    for (int a = 1; a < 8; a++)
      reg_expect(12'(a), 32'h0, "register after reset");
    reg_expect(12'h010, 32'h0, "staged sigma^2 after reset");
    reg_expect(12'h011, 32'h0, "staged phases after reset");

    // whole table
    for (int c = 0; c < 32; c++)
      program_cluster(c, urand(R_MAIN), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), ok);
    check_table("table read-back");
    for (int c = 0; c < 32; c++)
      reg_expect(12'h103 + 12'(4 * c), 32'h0, "unlisted word of the table");

    // staging through 0x010 and 0x011, commit to any cluster
    sigma_a = urand(R_MAIN);
    phases_a = phases01(12'(urand(R_MAIN)), 12'(urand(R_MAIN)));
    phase2_a = 12'(urand(R_MAIN));
    reg_write(12'h010, sigma_a);
    reg_write(12'h011, phases_a);
    reg_expect(12'h010, sigma_a, "staged sigma^2");
    reg_expect(12'h011, phases_a, "staged phases");
    reg_write(12'h102 + 12'(4 * 9), {20'h0, phase2_a});
    tab_sigma[9] = sigma_a;
    tab_phase[9][0] = phases_a[11:0];
    tab_phase[9][1] = phases_a[27:16];
    tab_phase[9][2] = phase2_a;

    // staging through one cluster's words, commit to another
    sigma_a = urand(R_MAIN);
    phases_a = phases01(12'(urand(R_MAIN)), 12'(urand(R_MAIN)));
    phase2_a = 12'(urand(R_MAIN));
    reg_write(12'h100 + 12'(4 * 12), sigma_a);
    reg_write(12'h101 + 12'(4 * 12), phases_a);
    reg_expect(12'h010, sigma_a, "staged sigma^2 through a cluster word");
    reg_expect(12'h011, phases_a, "staged phases through a cluster word");
    reg_write(12'h102 + 12'(4 * 20), {20'h0, phase2_a});
    tab_sigma[20] = sigma_a;
    tab_phase[20][0] = phases_a[11:0];
    tab_phase[20][1] = phases_a[27:16];
    tab_phase[20][2] = phase2_a;
    check_table("table after staged commits");

    // unlisted addresses and read-only registers ignore writes
    unlisted = '{12'h008, 12'h00F, 12'h012, 12'h01F, 12'h020, 12'h0FF, 12'h103, 12'h17F,
                 12'h180, 12'h1FF, 12'h200, 12'h555, 12'h800, 12'hFFF};
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    for (int a = 0; a < 8; a++)
      reg_write(12'(a), 32'hFFFF_FFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 32'h0, "unlisted address");
    reg_expect(12'h000, ID_VALUE, "identification after a write");
    for (int a = 1; a < 8; a++)
      reg_expect(12'(a), 32'h0, "read-only register after a write");
    reg_expect(12'h010, sigma_a, "staged sigma^2 after unlisted writes");
    reg_expect(12'h011, phases_a, "staged phases after unlisted writes");
    check_table("table after unlisted writes");

    // race entries: one record, every point turned differently, or a record with the same channel
    race_rec[0] = 0;
    race_rec[1] = 0;
    pair = 0;
    for (int a = 0; a < n_rand + n_corner && !pair; a++) begin
      int ra;
      ra = a < n_rand ? a : CORNER + a - n_rand;
      if (!telling(ra))
        continue;
      for (int b = a + 1; b < n_rand + n_corner; b++) begin
        int rb;
        rb = b < n_rand ? b : CORNER + b - n_rand;
        if (telling(rb) && rec_sigma(ra) != rec_sigma(rb) && same_channel(ra, rb) && !same_weights(ra, rb)) begin
          race_rec[0] = ra;
          race_rec[1] = rb;
          pair = 1;
          break;
        end
      end
    end
    if (!pair) begin
      for (int r = 0; r < n_rand; r++)
        if (telling(r)) begin
          race_rec[0] = r;
          race_rec[1] = r;
          break;
        end
      $display("note: no two records share channel data with different sigma^2, so the entry race changes phases only");
    end else
      $display("entry race between %s and %s", rec_name(race_rec[0]), rec_name(race_rec[1]));
    race_rot[0] = urange(R_MAIN, 0, 63);
    race_rot[1] = race_rot[0] ^ 32'b01_01_01;
    cluster_reserved[race_c] = 1'b1;
    program_cluster(race_c, rec_sigma(race_rec[0]), rec_phase(race_rec[0], 0) + 12'((race_rot[0] & 3) << 10),
                    rec_phase(race_rec[0], 1) + 12'(((race_rot[0] >> 2) & 3) << 10),
                    rec_phase(race_rec[0], 2) + 12'(((race_rot[0] >> 4) & 3) << 10), ok);
    tab_known[race_c] = 1'b0;
    race_committed = 0;

    // traffic with reads and entry commits in flight
    corner_share = 30;
    desc_gap_max = 40;
    for (int n = 0; n < 40; n++) begin
      int id;
      if (n % 3 == 1) begin
        id = plan_subband(race_rec[0], urange(R_MAIN, 0, 15), race_c, -1);
        sb_race[id] = 1'b1;
      end else
        plan_random(1, 1'b0);
    end
    race_on = 1'b1;
    reader_on = 1'b1;
    fork
      race_thread();
      reader();
    join_none
    wait_drain(40 * 1500 + 20000, "register traffic");
    race_on = 1'b0;
    reader_on = 1'b0;
    wait_cycles(3000);
    $display("entry race: %0d commits, subbands on the first entry %0d, on the second %0d, on either %0d",
             race_commits, race_used[0], race_used[1], race_used[2]);
    if (race_commits < 3 || race_used[0] == 0 || race_used[1] == 0)
      fail("the entry race did not use both entries");
    check_counters("after register traffic");
    check_table("table after traffic");
    reg_expect(12'h100 + 12'(4 * race_c), rec_sigma(race_rec[race_committed]), "race cluster sigma^2");
  endtask

  // Resets alone and together, from traffic and across register accesses.
  task automatic traffic_for(input int count, input int cycles);
    plan_random(count, 1'b0);
    wait_cycles(cycles);
  endtask

  function automatic void step(input string what);
    $display("%0.1f ns: %s", $realtime, what);
  endfunction

  task automatic after_reset_checks(input string what);
    wait_drain(60000, what);
    check_counters(what);
    check_table(what);
  endtask

  // Stops for a later beat, inside a pause and with the beat presented, by stream
  int reset_beat [3][3] = '{'{12, 6, 9}, '{15, 3, 15}, '{8, 10, 4}};

  // Core reset inside a burst on stream p, which the sender finishes after the reset. The
  // stream stops before beat `beat`. Mode 0 resets at once and resumes at once, mode 1 resets
  // inside a pause of 120 cycles, and mode 2 presents the beat as the reset starts and holds it
  // across the reset. The rest of the burst must fill nothing, so the subband sent again and
  // the two after it carry their own weights.
  task automatic reset_in_burst(input int p, input int beat, input int mode);
    int slot;
    int rec;
    int a;
    int k;
    string how;
    slot = 5;
    case (mode)
      0: how = "paused";
      1: how = "inside a pause";
      default: how = "beat presented";
    endcase
    begin_case($sformatf("a core reset before beat %0d of a burst on stream %0d (%s)", beat, p, how));
    rec = own_record();
    a = new_subband(rec, slot, random_cluster(), -1, 1'b0);
    for (int q = 0; q < 3; q++)
      add_item(q, a, slot, 0, 0, 0);
    k = sb_item[p][a];
    stop_item[p] = k;
    stop_beat[p] = beat;
    wait_stopped(p);
    for (int q = 0; q < 3; q++)
      if (q != p)
        wait_burst_sent(q, sb_item[q][a], 3000);
    wait_cycles(mode == 1 ? 60 : 10);

    // reset of 8 cycles, stream p kept where it stands
    @(negedge clk);
    rst_n = 1'b0;
    wt_ignore = 1'b1;
    flush_core();
    it_cur[p] = k;
    it_beat[p] = beat;
    if (mode == 2)
      stop_item[p] = -1;
    repeat (8)
      @(negedge clk);
    rst_n = 1'b1;
    repeat (4)
      @(posedge clk);
    @(negedge clk);
    for (int q = 0; q < 3; q++)
      cur_id[q] = -1;
    wt_ignore = 1'b0;
    if (mode == 1)
      wait_cycles(60);
    stop_item[p] = -1;

    // the subband again, then two more on its slot
    void'(plan_subband(rec, slot, random_cluster(), -1));
    void'(own_subband(slot));
    void'(own_subband(slot));
    end_case();
  endtask

  // After a core reset the first burst on stream p ends early on a slot of its own and fills
  // nothing, and the short burst after it is framed as usual.
  task automatic reset_first_burst(input int p);
    int slot;
    int a;
    slot = (2 + 5 * p) % 16;
    begin_case($sformatf("short bursts first after a core reset on stream %0d", p));
    core_reset(8, 1'b0, 0);
    a = new_subband(random_record(), slot, random_cluster(), -1, 1'b1);
    add_beats(p, a, (slot + 7) % 16, 5, last_on(4), BEATMAX, BEATMAX, 0, 1'b1);
    for (int q = 0; q < 3; q++)
      if (q == p)
        add_beats(q, a, slot, 4, last_on(3));
      else
        add_item(q, a, slot, 0, 0, 0);
    add_desc(a);
    m_frame[p]++;
    void'(own_subband(slot));
    end_case();
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic [31:0] got;
    bit ok;
    int c;
    junk_on = 1'b1;
    corner_share = 20;
    full_rate();
    for (int p = 0; p < 3; p++)
      wt_rate[p] = 200;
    ch_rate[1] = 150;
    desc_gap_max = 20;

    if (case_on("traffic")) begin
      // core reset from random traffic states, new traffic held across its end
      for (int n = 0; n < 3; n++) begin
        traffic_for(12, urange(R_MAIN, 200, 3000));
        core_reset(8, 1'b1, 6);
        after_reset_checks($sformatf("after core reset %0d", n));
      end

      // core reset in the middle of a channel burst
      step("core reset mid-burst");
      plan_random(6, 1'b0);
      while (!(ch_valid[1] && it_beat[1] == 7))
        @(posedge clk);
      core_reset(8, 1'b1, 4);
      after_reset_checks("after a core reset mid-burst");

      // core reset while a subband is being computed
      step("core reset mid-subband");
      plan_random(6, 1'b0);
      while (dl_cur < 2)
        @(posedge clk);
      wait_cycles(150);
      core_reset(8, 1'b1, 4);
      after_reset_checks("after a core reset mid-subband");

      // core reset while a weight burst is on its way out
      step("core reset mid-readout");
      plan_random(6, 1'b0);
      while (!(cur_id[0] >= 0 && cur_beat[0] == 6))
        @(posedge clk);
      core_reset(8, 1'b1, 4);
      after_reset_checks("after a core reset mid-readout");

      // register port reset alone: traffic goes on untouched
      step("register port resets during traffic");
      reader_on = 1'b1;
      fork
        reader();
      join_none
      for (int n = 0; n < 3; n++) begin
        plan_random(6, 1'b0);
        wait_cycles(urange(R_MAIN, 100, 1500));
        @(negedge clk);
        reg_reset(8);
        wait_cycles(urange(R_MAIN, 50, 400));
      end
      reader_on = 1'b0;
      wait_drain(60000, "traffic across register port resets");
      check_counters("after register port resets");
      check_table("after register port resets");

      // both together
      step("both resets");
      for (int n = 0; n < 2; n++) begin
        traffic_for(10, urange(R_MAIN, 200, 2500));
        fork
          core_reset(8, 1'b1, 4);
          reg_reset(8);
        join
        after_reset_checks($sformatf("after both resets %0d", n));
      end
    end

    // core reset inside a burst that the sender finishes, on each stream in turn
    if (case_on("reset_in_burst")) begin
      full_rate();
      reset_in_burst(1, 1, 0);
      for (int p = 0; p < 3; p++) begin
        if (p != 1)
          reset_in_burst(p, 1, 0);
        reset_in_burst(p, reset_beat[p][0], 0);
        reset_in_burst(p, reset_beat[p][1], 1);
        reset_in_burst(p, reset_beat[p][2], 2);
      end
    end

    // short bursts first after a core reset
    if (case_on("reset_first_burst")) begin
      full_rate();
      for (int p = 0; p < 3; p++)
        reset_first_burst(p);
    end

    // rates of this run again
    for (int p = 0; p < 3; p++)
      wt_rate[p] = 200;
    ch_rate[1] = 150;
    desc_gap_max = 20;

    if (case_on("accesses")) begin
      // core reset in every cycle of a register read and of a register write
      step("core reset across register accesses");
      c = 17;
      program_cluster(c, urand(R_MAIN), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), 12'(urand(R_MAIN)), ok);
      for (bit [1:0] pass = 0; pass < 2; pass++) begin
        bit we;
        we = pass[0];
        for (int offset = 0; offset < 36; offset++) begin
          logic [31:0] sigma2;
          logic [31:0] phases;
          logic [11:0] phase2;
          logic [11:0] phase2_next;
          sigma2 = urand(R_MAIN);
          phases = phases01(12'(urand(R_MAIN)), 12'(urand(R_MAIN)));
          phase2 = 12'(urand(R_MAIN));
          phase2_next = phase2 ^ 12'h5A5;
          if (we) begin
            reg_write(12'h010, sigma2);
            reg_write(12'h011, phases);
          end
          reg_acquire();
          fork
            begin
              reg_raw(we, we ? 12'h102 + 12'(4 * c) : 12'h100 + 12'(4 * c), {20'h0, phase2}, got, ok);
            end
            begin
              @(posedge reg_clk);
              repeat (offset)
                @(posedge clk);
              core_reset(8, 1'b0, 0);
            end
          join
          reg_release();
          if (!ok)
            fail("register access lost across a core reset");
          if (!we) begin
            if (tab_known[c] && got != tab_sigma[c])
              fail($sformatf("read across a core reset (offset %0d) returned 0x%08h, expected 0x%08h", offset, got, tab_sigma[c]));
          end else begin
            wait_cycles(40);
            reg_expect(12'h100 + 12'(4 * c), sigma2, $sformatf("sigma^2 committed across a core reset, offset %0d", offset));
            reg_expect(12'h101 + 12'(4 * c), phases, $sformatf("phases committed across a core reset, offset %0d", offset));
            reg_expect(12'h102 + 12'(4 * c), {20'h0, phase2}, $sformatf("write across a core reset, offset %0d", offset));
            reg_expect(12'h010, sigma2, $sformatf("staged sigma^2 after a core reset, offset %0d", offset));
            reg_expect(12'h011, phases, $sformatf("staged phases after a core reset, offset %0d", offset));
            reg_write(12'h102 + 12'(4 * c), {20'h0, phase2_next});
            wait_cycles(40);
            reg_expect(12'h102 + 12'(4 * c), {20'h0, phase2_next}, $sformatf("write after a core reset, offset %0d", offset));
            reg_write(12'h010, sigma2);
            reg_write(12'h011, phases);
            reg_write(12'h102 + 12'(4 * c), {20'h0, phase2});
            tab_known[c] = 1'b1;
            tab_rec[c] = -1;
            tab_sigma[c] = sigma2;
            tab_phase[c][0] = phases[11:0];
            tab_phase[c][1] = phases[27:16];
            tab_phase[c][2] = phase2;
          end
        end
      end
      check_table("after core resets across register accesses");

      step("register port reset across register accesses");

      // register port reset in every cycle of a register read and of a register write; the next
      // access is raised in the first cycle after the reset ends
      c = 18;
      for (bit [1:0] pass = 0; pass < 2; pass++) begin
        bit we;
        we = pass[0];
        for (int offset = 0; offset < 40; offset++) begin
          logic [31:0] sigma2;
          logic [31:0] phases;
          logic [11:0] phase2_old;
          logic [11:0] phase2;
          sigma2 = urand(R_MAIN);
          phases = phases01(12'(urand(R_MAIN)), 12'(urand(R_MAIN)));
          phase2 = 12'(urand(R_MAIN));
          reg_read(12'h102 + 12'(4 * c), got);
          phase2_old = got[11:0];
          reg_acquire();
          fork
            begin
              reg_raw(we, we ? 12'h102 + 12'(4 * c) : 12'h100 + 12'(4 * c), {20'h0, phase2}, got, ok);
            end
            begin
              @(posedge reg_clk);
              repeat (offset)
                @(posedge clk);
              @(negedge clk);
              fork
                reg_reset(8);
                begin
                  repeat (5)
                    @(posedge reg_clk);
                  wait (reg_rst_n);
                  if (we)
                    reg_raw(1'b1, 12'h010, sigma2, value, ok);
                  else
                    reg_raw(1'b0, 12'h000, 32'h0, value, ok);
                  if (!ok)
                    fail("access held across the end of a register port reset was lost");
                  if (!we && value != ID_VALUE)
                    fail($sformatf("first read after a register port reset (offset %0d) returned 0x%08h", offset, value));
                end
              join
            end
          join
          reg_release();
          if (!we) begin
            reg_expect(12'h010, 32'h0, $sformatf("staged sigma^2 after a register port reset, offset %0d", offset));
            reg_expect(12'h011, 32'h0, $sformatf("staged phases after a register port reset, offset %0d", offset));
          end else begin
            reg_read(12'h102 + 12'(4 * c), got);
            if (got[11:0] != phase2_old && got[11:0] != phase2)
              fail($sformatf("write cut by a register port reset (offset %0d) left 0x%08h", offset, got));
            reg_expect(12'h011, 32'h0, $sformatf("staged phases after a register port reset, offset %0d", offset));
            reg_write(12'h011, phases);
            reg_write(12'h102 + 12'(4 * c), {20'h0, phase2 ^ 12'hFFF});
            wait_cycles(60);
            reg_expect(12'h100 + 12'(4 * c), sigma2, $sformatf("sigma^2 after a register port reset, offset %0d", offset));
            reg_expect(12'h101 + 12'(4 * c), phases, $sformatf("phases after a register port reset, offset %0d", offset));
            reg_expect(12'h102 + 12'(4 * c), {20'h0, phase2 ^ 12'hFFF}, $sformatf("phase 2 after a register port reset, offset %0d", offset));
            tab_known[c] = 1'b1;
            tab_rec[c] = -1;
            tab_sigma[c] = sigma2;
            tab_phase[c][0] = phases[11:0];
            tab_phase[c][1] = phases[27:16];
            tab_phase[c][2] = phase2 ^ 12'hFFF;
          end
        end
      end
      check_table("after register port resets across accesses");
    end

    // traffic after all of it
    step("traffic after the resets");
    plan_random(8, 1'b0);
    after_reset_checks("at the end");
  endtask

  // MAIN

  bit started = 1'b0;

  initial begin : main
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("case_value=%d", case_value));
    for (int i = 0; i < 16; i++)
      rng[i] = (64'h9E37_79B9_7F4A_7C15 * longint'(seed * 16 + i + 1)) ^ 64'h2545_F491_4F6C_DD1D;
    for (int p = 0; p < 3; p++) begin
      it_n[p] = 0;
      it_cur[p] = 0;
      order_ptr[p] = 0;
      it_base[p] = 0;
      it_beat[p] = 0;
      cur_id[p] = -1;
      cur_beat[p] = 0;
      ord_n[p] = 0;
      m_frame[p] = 0;
      beats_out[p] = 0;
      wt_rate[p] = 256;
      ch_rate[p] = 256;
      wt_stall_until[p] = 0;
    end
    for (int s = 0; s < 16; s++) begin
      sq_tail[s] = 0;
      sq_base[s] = 0;
      for (int p = 0; p < 3; p++)
        sq_head[p][s] = 0;
    end
    for (int n = 0; n < 3; n++)
      race_used[n] = 0;
    for (int c = 0; c < 32; c++) begin
      tab_known[c] = 1'b0;
      tab_rec[c] = -1;
      cluster_reserved[c] = 1'b0;
    end
    load_vectors();

    // both resets, then every check on
    repeat (40)
      @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (5)
      @(posedge clk);
    @(posedge reg_clk);
    @(posedge reg_clk);
    @(negedge clk);
    ch_hold_off = 1'b0;
    wt_ignore = 1'b0;
    reg_checks_on = 1'b1;
    last_progress = cycle;

    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    if (case_name != "")
      $display("cases %s only", case_name);
    case (test_name)
      "workload", "quarter", "idle", "random", "backpressure", "slotreuse", "numeric", "framing", "regs", "resets":
        started = 1'b1;
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  end

  function automatic void finish_test();
    $display("test %s done at cycle %0d, %0d subbands", test_name, cycle, sb_n);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  endfunction

  // Every test has its own process, so that no function in the C++ of the bench grows too large
  // to compile quickly. The descriptor thread comes last, so that it starts after the test has
  // planned its first subbands.
  initial begin : workload
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_test();
    end
  end

  initial begin : quarter
    wait (started);
    if (test_name == "quarter") begin
      test_quarter();
      finish_test();
    end
  end

  initial begin : idle
    wait (started);
    if (test_name == "idle") begin
      test_idle();
      finish_test();
    end
  end

  initial begin : random
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_test();
    end
  end

  initial begin : backpressure
    wait (started);
    if (test_name == "backpressure") begin
      test_backpressure();
      finish_test();
    end
  end

  initial begin : slotreuse
    wait (started);
    if (test_name == "slotreuse") begin
      test_slotreuse();
      finish_test();
    end
  end

  initial begin : numeric
    wait (started);
    if (test_name == "numeric") begin
      test_numeric();
      finish_test();
    end
  end

  initial begin : framing
    wait (started);
    if (test_name == "framing") begin
      test_framing();
      finish_test();
    end
  end

  initial begin : regs
    wait (started);
    if (test_name == "regs") begin
      test_regs();
      finish_test();
    end
  end

  initial begin : resets
    wait (started);
    if (test_name == "resets") begin
      test_resets();
      finish_test();
    end
  end

  initial begin : descriptors
    wait (started);
    desc_engine();
  end

  // Hard limit on simulated time.
  initial begin : watchdog
    #(1_000_000.0 * period_ns);
    fatal("watchdog: simulated time limit reached");
  end

endmodule
