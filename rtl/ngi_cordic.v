// Cosine and sine of a first-quadrant angle by CORDIC, one iteration a cycle.
module ngi_cordic (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        load,
  input  logic [9:0]  angle,          // theta[9:0]
  output logic        done,           // result valid this cycle
  output logic [15:0] cosine,         // c0
  output logic [15:0] sine            // s0
);

  // ITERATION CONTROL
  // The iteration index is kept one-hot so that the shifts and the angle
  // table are a single AND-OR level ahead of the adders.
  logic        run;
  logic [15:2] step;                  // one-hot iteration index i

  always_ff @(posedge clk) begin
    if (rst) begin
      run  <= 1'b0;
      step <= '0;
      done <= 1'b0;
    end else begin
      done <= run & step[15];
      if (load) begin
        run  <= 1'b1;
        step <= 14'd1;
      end else if (run) begin
        run  <= ~step[15];
        step <= step << 1;
      end
    end
  end

  // ANGLE TABLE
  logic [19:0] alpha;

  always_comb begin
    alpha = ({20{step[2]}}  & 20'd40884) | ({20{step[3]}}  & 20'd20753) | ({20{step[4]}}  & 20'd10417)
          | ({20{step[5]}}  & 20'd5213)  | ({20{step[6]}}  & 20'd2607)  | ({20{step[7]}}  & 20'd1304)
          | ({20{step[8]}}  & 20'd652)   | ({20{step[9]}}  & 20'd326)   | ({20{step[10]}} & 20'd163)
          | ({20{step[11]}} & 20'd81)    | ({20{step[12]}} & 20'd41)    | ({20{step[13]}} & 20'd20)
          | ({20{step[14]}} & 20'd10)    | ({20{step[15]}} & 20'd5);
  end

  // DATAPATH
  // Iterations 0 and 1 are folded into the load: iteration 0 always turns
  // by +45 degrees and iteration 1 turns by the sign of theta[9].
  // Both directions are added in parallel and the sign of z picks the
  // result after the adders.
  logic               engine_clk;
  logic signed [19:0] x;
  logic signed [19:0] y;
  logic signed [19:0] z;
  logic signed [19:0] x_shifted;
  logic signed [19:0] y_shifted;
  logic signed [19:0] x_plus;
  logic signed [19:0] x_minus;
  logic signed [19:0] y_plus;
  logic signed [19:0] y_minus;
  logic signed [19:0] z_plus;
  logic signed [19:0] z_minus;
  logic signed [19:0] x_next;
  logic signed [19:0] y_next;
  logic signed [19:0] z_next;
  logic signed [19:0] z_load;

  ngi_icg u_icg_engine (
    .clk     (clk),
    .en      (load | run),
    .test_en (scan_en),
    .gclk    (engine_clk)
  );

  always_comb begin
    z_load    = $signed({2'b00, angle, 8'd0}) - (angle[9] ? 20'sd208448 : 20'sd53696);
    x_shifted = '0;
    y_shifted = '0;
    for (int i = 2; i < 16; i++) begin
      x_shifted = x_shifted | ({20{step[i]}} & 20'(x >>> i));
      y_shifted = y_shifted | ({20{step[i]}} & 20'(y >>> i));
    end
    x_plus  = x + y_shifted;
    x_minus = x - y_shifted;
    y_plus  = y + x_shifted;
    y_minus = y - x_shifted;
    z_plus  = z + $signed(alpha);
    z_minus = z - $signed(alpha);
    x_next  = z[19] ? x_plus : x_minus;
    y_next  = z[19] ? y_minus : y_plus;
    z_next  = z[19] ? z_plus : z_minus;
  end

  always_ff @(posedge engine_clk) begin
    if (load) begin
      x <= angle[9] ? 20'sd79594 : 20'sd238782;
      y <= angle[9] ? 20'sd238782 : 20'sd79594;
      z <= z_load;
    end else begin
      x <= x_next;
      y <= y_next;
      z <= z_next;
    end
  end

  // OUTPUT ROUNDING
  logic signed [16:0] x_round;
  logic signed [16:0] y_round;

  always_comb begin
    x_round = 17'((x + 20'sd4 - (x[19] ? 20'sd1 : 20'sd0)) >>> 3);
    y_round = 17'((y + 20'sd4 - (y[19] ? 20'sd1 : 20'sd0)) >>> 3);
    cosine = (x_round > 17'sd32767) ? 16'h7FFF : (x_round < -17'sd32768) ? 16'h8000 : x_round[15:0];
    sine   = (y_round > 17'sd32767) ? 16'h7FFF : (y_round < -17'sd32768) ? 16'h8000 : y_round[15:0];
  end

endmodule
