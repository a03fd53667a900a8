`timescale 1ns/1ps

module scan_shift_tb;

  localparam int MAXSHIFTS = 65536;

  // PORTS
  // Every functional input stays low. The resets are held on, which shift ignores because every
  // flop takes SI while scan_en is high.

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  nannygai dut (
    .clk       (clk),
    .rst_n     (1'b0),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b0),
    .ch0_valid (1'b0),
    .ch0_ready (),
    .ch0_data  (64'd0),
    .ch0_slot  (4'd0),
    .ch0_last  (1'b0),
    .ch1_valid (1'b0),
    .ch1_ready (),
    .ch1_data  (64'd0),
    .ch1_slot  (4'd0),
    .ch1_last  (1'b0),
    .ch2_valid (1'b0),
    .ch2_ready (),
    .ch2_data  (64'd0),
    .ch2_slot  (4'd0),
    .ch2_last  (1'b0),
    .desc_valid(1'b0),
    .desc_ready(),
    .desc_data (32'd0),
    .wt0_valid (),
    .wt0_ready (1'b0),
    .wt0_data  (),
    .wt0_slot  (),
    .wt0_exp   (),
    .wt0_err   (),
    .wt0_last  (),
    .wt1_valid (),
    .wt1_ready (1'b0),
    .wt1_data  (),
    .wt1_slot  (),
    .wt1_exp   (),
    .wt1_err   (),
    .wt1_last  (),
    .wt2_valid (),
    .wt2_ready (1'b0),
    .wt2_data  (),
    .wt2_slot  (),
    .wt2_exp   (),
    .wt2_err   (),
    .wt2_last  (),
    .reg_req   (1'b0),
    .reg_ack   (),
    .reg_we    (1'b0),
    .reg_addr  (12'd0),
    .reg_wdata (32'd0),
    .reg_rdata (),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // EDGE COUNTS

  int clk_edges = 0;
  int reg_clk_edges = 0;

  always @(posedge clk)
    clk_edges <= clk_edges + 1;

  always @(posedge reg_clk)
    reg_clk_edges <= reg_clk_edges + 1;

  // SHIFT
  // One shift every 10 ns (100 MHz) on both clocks. scan_in changes with both clocks low, reg_clk
  // rises 2 ns after clk, and scan_out is sampled after both have fallen.

  logic [7:0] pattern [MAXSHIFTS];
  string stimulus_path;
  string response_path;
  int shifts;
  int response;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("response=%s", response_path) ||
        !$value$plusargs("shifts=%d", shifts)) begin
      $display("SCAN FAIL +stimulus=, +response= and +shifts= are required");
      $finish;
    end
    if (shifts < 1 || shifts > MAXSHIFTS) begin
      $display("SCAN FAIL %0d shifts, at most %0d", shifts, MAXSHIFTS);
      $finish;
    end
    $readmemh(stimulus_path, pattern, 0, shifts - 1);
    response = $fopen(response_path, "w");
    if (response == 0) begin
      $display("SCAN FAIL cannot write %s", response_path);
      $finish;
    end

    for (int shift = 0; shift < shifts; shift++) begin
      scan_in = pattern[shift];
      #3 clk = 1'b1;
      #2 reg_clk = 1'b1;
      #3 clk = 1'b0;
      #1 reg_clk = 1'b0;
      $fwrite(response, "%02h\n", scan_out);
      #1;
    end

    $fclose(response);
    $display("SCAN shifts %0d clk_edges %0d reg_clk_edges %0d", shifts, clk_edges, reg_clk_edges);
    $finish;
  end

endmodule
