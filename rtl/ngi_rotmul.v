// Sum of two 37 x 16 bit signed products in carry-save form, from radix-4 Booth digits.
module ngi_rotmul (
  input  logic [36:0] a,
  input  logic [36:0] b,
  input  logic [23:0] p_digits,    // digit j at [3j+2:3j] as {sign, two, one}
  input  logic [23:0] q_digits,
  output logic [53:0] sum,
  output logic [53:0] carry
);

  localparam int W = 54;

  // PARTIAL PRODUCTS
  // Each row is 38 bits with its sign bit inverted, and the last row
  // carries the -2^37 of every row above the sign corrections, so no row is
  // sign-extended.
  localparam logic [W-1:0] SIGN_CONSTANT = 54'h2AAAC000000000;      // -21845 x 2^38

  logic [37:0]  a_one;
  logic [37:0]  a_two;
  logic [37:0]  b_one;
  logic [37:0]  b_two;
  logic [16:0][W-1:0] rows;

  always_comb begin
    a_one = {a[36], a};
    b_one = {b[36], b};
    a_two = {a, 1'b0};
    b_two = {b, 1'b0};
    rows[16] = SIGN_CONSTANT;
    for (int j = 0; j < 8; j++) begin
      logic [2:0]  pd;
      logic [2:0]  qd;
      logic [37:0] p_row;
      logic [37:0] q_row;
      pd = p_digits[3*j +: 3];
      qd = q_digits[3*j +: 3];
      p_row = (({38{pd[0]}} & a_one) | ({38{pd[1]}} & a_two)) ^ {38{pd[2]}};
      q_row = (({38{qd[0]}} & b_one) | ({38{qd[1]}} & b_two)) ^ {38{qd[2]}};
      p_row[37] = ~p_row[37];
      q_row[37] = ~q_row[37];
      rows[j]     = W'(p_row) << (2 * j);
      rows[j + 8] = W'(q_row) << (2 * j);
      rows[16][2*j]     = pd[2] ^ qd[2];
      rows[16][2*j + 1] = pd[2] & qd[2];
    end
  end

  // CARRY-SAVE TREE
  // 17 rows reduce to 2 in six levels: 17, 12, 8, 6, 4, 3, 2.
  logic [11:0][W-1:0] level1;
  logic [7:0][W-1:0]  level2;
  logic [5:0][W-1:0]  level3;
  logic [3:0][W-1:0]  level4;
  logic [2:0][W-1:0]  level5;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g]     = rows[3*g] ^ rows[3*g + 1] ^ rows[3*g + 2];
      level1[2*g + 1] = ((rows[3*g] & rows[3*g + 1]) | (rows[3*g] & rows[3*g + 2])
                        | (rows[3*g + 1] & rows[3*g + 2])) << 1;
    end
    level1[10] = rows[15];
    level1[11] = rows[16];

    for (int g = 0; g < 4; g++) begin
      level2[2*g]     = level1[3*g] ^ level1[3*g + 1] ^ level1[3*g + 2];
      level2[2*g + 1] = ((level1[3*g] & level1[3*g + 1]) | (level1[3*g] & level1[3*g + 2])
                        | (level1[3*g + 1] & level1[3*g + 2])) << 1;
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g]     = level2[3*g] ^ level2[3*g + 1] ^ level2[3*g + 2];
      level3[2*g + 1] = ((level2[3*g] & level2[3*g + 1]) | (level2[3*g] & level2[3*g + 2])
                        | (level2[3*g + 1] & level2[3*g + 2])) << 1;
    end
    level3[4] = level2[6];
    level3[5] = level2[7];

    for (int g = 0; g < 2; g++) begin
      level4[2*g]     = level3[3*g] ^ level3[3*g + 1] ^ level3[3*g + 2];
      level4[2*g + 1] = ((level3[3*g] & level3[3*g + 1]) | (level3[3*g] & level3[3*g + 2])
                        | (level3[3*g + 1] & level3[3*g + 2])) << 1;
    end

    level5[0] = level4[0] ^ level4[1] ^ level4[2];
    level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
    level5[2] = level4[3];

    sum   = level5[0] ^ level5[1] ^ level5[2];
    carry = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;
  end

endmodule
