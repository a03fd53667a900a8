// Carry-save reduction of equal-width rows to a sum and a carry row.
module ngi_gj_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (ROWS == 1) begin : single
    assign sum = rows;
    assign carry = '0;
  end else if (ROWS == 2) begin : pair
    assign sum = rows[WIDTH-1:0];
    assign carry = rows[2*WIDTH-1:WIDTH];
  end else begin : level
    logic [NEXT*WIDTH-1:0] reduced;

    // 3:2 COMPRESSORS
    for (genvar g = 0; g < GROUPS; g++) begin : group
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-1:0] majority;

      assign x = rows[(3*g)*WIDTH +: WIDTH];
      assign y = rows[(3*g+1)*WIDTH +: WIDTH];
      assign z = rows[(3*g+2)*WIDTH +: WIDTH];
      assign majority = (x & y) | (x & z) | (y & z);
      assign reduced[(2*g)*WIDTH +: WIDTH] = x ^ y ^ z;
      assign reduced[(2*g+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    if (REST > 0) begin : rest
      assign reduced[2*GROUPS*WIDTH +: REST*WIDTH] = rows[3*GROUPS*WIDTH +: REST*WIDTH];
    end

    ngi_gj_csa_tree #(
      .ROWS(NEXT),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(reduced),
      .sum(sum),
      .carry(carry)
    );
  end

endmodule
