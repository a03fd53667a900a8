// One multiply-accumulate lane: conj(a) x b into a small accumulator file.
module ngi_lane #(
  parameter LANES = 2
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        lane_on,
  input  logic        op_valid,
  input  logic [31:0] op_a,
  input  logic [35:0] op_b,
  input  logic [2:0]  op_entry,
  input  logic        op_first,
  input  logic        op_last,
  input  logic [6:0]  op_index,
  input  logic [2:0]  g_sel,
  output logic [39:0] g_i,
  output logic [39:0] g_q,
  output logic        w_valid,
  output logic [6:0]  w_index,
  output logic [39:0] w_i,
  output logic [39:0] w_q
);

  localparam int GRAM_ENTRIES = (10 + LANES - 1) / LANES;
  localparam int ENTRIES = GRAM_ENTRIES + 1;
  localparam int WEIGHT_ENTRY = GRAM_ENTRIES;

  // UNIT CLOCK GATE
  logic        valid0;
  logic        valid1;
  logic        valid2;
  logic [ENTRIES-1:0] write3;
  logic        unit_en;
  logic        unit_clk;

  always_ff @(posedge clk) begin
    unit_en <= rst | lane_on | op_valid | valid0 | valid1 | valid2 | (|write3) | w_valid;
  end

  ngi_icg u_icg_unit (
    .clk     (clk),
    .en      (unit_en),
    .test_en (scan_en),
    .gclk    (unit_clk)
  );

  // STAGE CONTROL
  logic       last3;

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      valid0  <= 1'b0;
      valid1  <= 1'b0;
      valid2  <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      valid0  <= op_valid;
      valid1  <= valid0;
      valid2  <= valid1;
      w_valid <= last3;
    end
  end

  // OPERAND REGISTERS
  logic        operand_clk;
  logic [15:0] a_i0;
  logic [15:0] a_q0;
  logic [17:0] b_i0;
  logic [17:0] b_q0;
  logic [2:0]  entry0;
  logic        first0;
  logic        last0;
  logic [6:0]  index0;

  ngi_icg u_icg_operand (
    .clk     (unit_clk),
    .en      (op_valid),
    .test_en (scan_en),
    .gclk    (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    a_i0   <= op_a[15:0];
    a_q0   <= op_a[31:16];
    b_i0   <= op_b[17:0];
    b_q0   <= op_b[35:18];
    entry0 <= op_entry;
    first0 <= op_first;
    last0  <= op_last;
    index0 <= op_index;
  end

  // PARTIAL PRODUCTS
  // Radix-4 Booth rows of both real products of a component are reduced to
  // four rows, and the last two carry-save steps and the carry-propagate add
  // are left to the next two stages to balance the three. A row has its sign bit
  // inverted and the product's sign extension is folded into one constant row.
  localparam int ROWS = 21;
  localparam int KEPT = 4;
  localparam int SLOTS = ROWS + 2 * (ROWS - KEPT);

  function automatic logic [34:0] booth_row(input logic [15:0] a, input logic [17:0] b, input int k,
                                            input logic negate);
    logic        low;
    logic        one;
    logic        two;
    logic        negative;
    logic [16:0] magnitude;
    logic [16:0] row;
    low = (k == 0) ? 1'b0 : b[2*k-1];
    one = b[2*k] ^ low;
    two = (b[2*k+1] & ~b[2*k] & ~low) | (~b[2*k+1] & b[2*k] & low);
    negative = b[2*k+1] ^ negate;
    magnitude = one ? {a[15], a} : (two ? {a, 1'b0} : 17'd0);
    row = negative ? ~magnitude : magnitude;
    booth_row = 35'({~row[16], row[15:0]}) << (2 * k);
  endfunction

  function automatic logic [34:0] negative_row(input logic [17:0] b, input logic negate);
    logic [34:0] bits;
    bits = '0;
    for (int k = 0; k < 9; k++) begin
      bits[2*k] = b[2*k+1] ^ negate;
    end
    negative_row = bits;
  endfunction

  function automatic logic [34:0] sign_constant();
    logic [34:0] total;
    total = '0;
    for (int k = 0; k < 9; k++) begin
      total = total - (35'd1 << (16 + 2 * k));
    end
    sign_constant = total + total;
  endfunction

  // Carry-save adders taken in order from a queue of rows
  function automatic logic [35*KEPT-1:0] compress(input logic [35*ROWS-1:0] rows);
    logic [35*SLOTS-1:0] queue;
    queue = '0;
    queue[35*ROWS-1:0] = rows;
    for (int step = 0; step < ROWS - KEPT; step++) begin
      logic [34:0] x;
      logic [34:0] y;
      logic [34:0] z;
      x = queue[35*(3*step) +: 35];
      y = queue[35*(3*step + 1) +: 35];
      z = queue[35*(3*step + 2) +: 35];
      queue[35*(ROWS + 2*step) +: 35]     = x ^ y ^ z;
      queue[35*(ROWS + 2*step + 1) +: 35] = ((x & y) | (x & z) | (y & z)) << 1;
    end
    compress = queue[35*SLOTS-1 -: 35*KEPT];
  endfunction

  logic [35*ROWS-1:0] rows_i;
  logic [35*ROWS-1:0] rows_q;

  always_comb begin
    for (int k = 0; k < 9; k++) begin
      rows_i[35*k +: 35]       = booth_row(a_i0, b_i0, k, 1'b0);
      rows_i[35*(9 + k) +: 35] = booth_row(a_q0, b_q0, k, 1'b0);
      rows_q[35*k +: 35]       = booth_row(a_i0, b_q0, k, 1'b0);
      rows_q[35*(9 + k) +: 35] = booth_row(a_q0, b_i0, k, 1'b1);
    end
    rows_i[35*18 +: 35] = negative_row(b_i0, 1'b0);
    rows_i[35*19 +: 35] = negative_row(b_q0, 1'b0);
    rows_i[35*20 +: 35] = sign_constant();
    rows_q[35*18 +: 35] = negative_row(b_q0, 1'b0);
    rows_q[35*19 +: 35] = negative_row(b_i0, 1'b1);
    rows_q[35*20 +: 35] = sign_constant();
  end

  logic        product_clk;
  logic [34:0] part_i1 [KEPT];
  logic [34:0] part_q1 [KEPT];
  logic [2:0]  entry1;
  logic        first1;
  logic        last1;
  logic [6:0]  index1;

  ngi_icg u_icg_product (
    .clk     (unit_clk),
    .en      (valid0),
    .test_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    {part_i1[3], part_i1[2], part_i1[1], part_i1[0]} <= compress(rows_i);
    {part_q1[3], part_q1[2], part_q1[1], part_q1[0]} <= compress(rows_q);
    entry1 <= entry0;
    first1 <= first0;
    last1  <= last0;
    index1 <= index0;
  end

  // PRODUCT SUMS
  // The carry-propagate add is split at bit 17 over two stages.
  localparam int LOW = 17;
  localparam int HIGH = 35 - LOW;

  logic            low_clk;
  logic [LOW-1:0]  low_i2;
  logic [LOW-1:0]  low_q2;
  logic            carry_i2;
  logic            carry_q2;
  logic [34:LOW]   high_i2 [2];
  logic [34:LOW]   high_q2 [2];
  logic [2:0]      entry2;
  logic            first2;
  logic            last2;
  logic [6:0]      index2;

  ngi_icg u_icg_low (
    .clk     (unit_clk),
    .en      (valid1),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  function automatic logic [69:0] reduce(input logic [34:0] w, input logic [34:0] x, input logic [34:0] y,
                                         input logic [34:0] z);
    logic [34:0] sum;
    logic [34:0] carry;
    sum   = w ^ x ^ y;
    carry = ((w & x) | (w & y) | (x & y)) << 1;
    reduce = {((sum & carry) | (sum & z) | (carry & z)) << 1, sum ^ carry ^ z};
  endfunction

  logic [34:0] save_i [2];
  logic [34:0] save_q [2];

  always_comb begin
    {save_i[1], save_i[0]} = reduce(part_i1[0], part_i1[1], part_i1[2], part_i1[3]);
    {save_q[1], save_q[0]} = reduce(part_q1[0], part_q1[1], part_q1[2], part_q1[3]);
  end

  always_ff @(posedge low_clk) begin
    {carry_i2, low_i2} <= {1'b0, save_i[0][LOW-1:0]} + {1'b0, save_i[1][LOW-1:0]};
    {carry_q2, low_q2} <= {1'b0, save_q[0][LOW-1:0]} + {1'b0, save_q[1][LOW-1:0]};
    high_i2[0] <= save_i[0][34:LOW];
    high_i2[1] <= save_i[1][34:LOW];
    high_q2[0] <= save_q[0][34:LOW];
    high_q2[1] <= save_q[1][34:LOW];
    entry2 <= entry1;
    first2 <= first1;
    last2  <= last1;
    index2 <= index1;
  end

  // The accumulator operand is read a stage early. An entry written in the
  // same cycle is forwarded from the adder, so the loop holds only the add
  // and one mux.
  logic        sum_clk;
  logic [34:0] prod_i3;
  logic [34:0] prod_q3;
  logic [6:0]  index3;
  logic        forward2;
  logic        keep2;
  logic [39:0] base_i3;
  logic [39:0] base_q3;
  logic [39:0] acc_i [ENTRIES];
  logic [39:0] acc_q [ENTRIES];
  logic [39:0] read_i2;
  logic [39:0] read_q2;
  logic [39:0] next_i;
  logic [39:0] next_q;

  ngi_icg u_icg_sum (
    .clk     (unit_clk),
    .en      (valid2),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_comb begin
    read_i2 = '0;
    read_q2 = '0;
    for (int m = 0; m < ENTRIES; m++) begin
      if (entry2 == 3'(m)) begin
        read_i2 = acc_i[m];
        read_q2 = acc_q[m];
      end
    end
  end

  always_ff @(posedge low_clk) begin
    forward2 <= ~first1 & valid2 & (entry2 == entry1);
    keep2    <= ~first1 & ~(valid2 & (entry2 == entry1));
  end

  always_ff @(posedge sum_clk) begin
    prod_i3 <= {high_i2[0] + high_i2[1] + HIGH'(carry_i2), low_i2};
    prod_q3 <= {high_q2[0] + high_q2[1] + HIGH'(carry_q2), low_q2};
    base_i3 <= (next_i & {40{forward2}}) | (read_i2 & {40{keep2}});
    base_q3 <= (next_q & {40{forward2}}) | (read_q2 & {40{keep2}});
    index3  <= index2;
  end

  always_ff @(posedge unit_clk) begin
    if (rst) begin
      write3 <= '0;
      last3  <= 1'b0;
    end else begin
      for (int m = 0; m < ENTRIES; m++) begin
        write3[m] <= valid2 && (entry2 == 3'(m));
      end
      last3 <= valid2 & last2;
    end
  end

  // ACCUMULATE
  assign next_i = base_i3 + {{5{prod_i3[34]}}, prod_i3};
  assign next_q = base_q3 + {{5{prod_q3[34]}}, prod_q3};

  for (genvar m = 0; m < ENTRIES; m++) begin : g_entry
    logic        entry_clk;
    logic [39:0] value_i;
    logic [39:0] value_q;

    ngi_icg u_icg_entry (
      .clk     (unit_clk),
      .en      (write3[m]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_i <= next_i;
      value_q <= next_q;
    end

    assign acc_i[m] = value_i;
    assign acc_q[m] = value_q;
  end

  // WEIGHT OUTPUT
  always_ff @(posedge unit_clk) begin
    if (last3) begin
      w_index <= index3;
    end
  end

  assign w_i = acc_i[WEIGHT_ENTRY];
  assign w_q = acc_q[WEIGHT_ENTRY];

  // GRAM READ PORT
  always_comb begin
    g_i = '0;
    g_q = '0;
    for (int m = 0; m < GRAM_ENTRIES; m++) begin
      if (g_sel == 3'(m)) begin
        g_i = acc_i[m];
        g_q = acc_q[m];
      end
    end
  end

endmodule
