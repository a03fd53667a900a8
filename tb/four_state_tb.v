`timescale 1ns/1ps

module four_state_tb;

  // CLOCKS AND RESETS

  reg clk = 1'b0;
  reg reg_clk = 1'b0;
  reg rst_n = 1'b0;
  reg reg_rst_n = 1'b0;

  integer reset_cycles = 8;
  integer reg_reset_cycles = 8;
  integer check_cycles = 300;

  always #0.5 clk = ~clk;

  // The 1.37 ns offset keeps reg_clk edges off those of clk.
  initial begin
    #1.37;
    forever #2.0 reg_clk = ~reg_clk;
  end

  initial begin
    if ($value$plusargs("reset_cycles=%d", reset_cycles) && reset_cycles == 0)
      rst_n = 1'b1;
    repeat (reset_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    if ($value$plusargs("reg_reset_cycles=%d", reg_reset_cycles) && reg_reset_cycles == 0)
      reg_rst_n = 1'b1;
    repeat (reg_reset_cycles) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  end

  // IDLE INPUTS

  reg [2:0] ch_valid = 3'b000;
  reg [63:0] ch_data = 64'd0;
  reg [3:0] ch_slot = 4'd0;
  reg ch_last = 1'b0;
  reg desc_valid = 1'b0;
  reg [31:0] desc_data = 32'd0;
  reg [2:0] wt_ready = 3'b111;
  reg reg_req = 1'b0;
  reg reg_we = 1'b0;
  reg [11:0] reg_addr = 12'd0;
  reg [31:0] reg_wdata = 32'd0;
  reg scan_en = 1'b0;
  reg [7:0] scan_in = 8'd0;

  // DUT

  wire [2:0] ch_ready;
  wire desc_ready;
  wire [2:0] wt_valid;
  wire [63:0] wt0_data, wt1_data, wt2_data;
  wire [3:0] wt0_slot, wt1_slot, wt2_slot;
  wire [7:0] wt0_exp, wt1_exp, wt2_exp;
  wire [2:0] wt_err;
  wire [2:0] wt_last;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  nannygai dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .ch0_valid  (ch_valid[0]),
    .ch0_ready  (ch_ready[0]),
    .ch0_data   (ch_data),
    .ch0_slot   (ch_slot),
    .ch0_last   (ch_last),
    .ch1_valid  (ch_valid[1]),
    .ch1_ready  (ch_ready[1]),
    .ch1_data   (ch_data),
    .ch1_slot   (ch_slot),
    .ch1_last   (ch_last),
    .ch2_valid  (ch_valid[2]),
    .ch2_ready  (ch_ready[2]),
    .ch2_data   (ch_data),
    .ch2_slot   (ch_slot),
    .ch2_last   (ch_last),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .wt0_valid  (wt_valid[0]),
    .wt0_ready  (wt_ready[0]),
    .wt0_data   (wt0_data),
    .wt0_slot   (wt0_slot),
    .wt0_exp    (wt0_exp),
    .wt0_err    (wt_err[0]),
    .wt0_last   (wt_last[0]),
    .wt1_valid  (wt_valid[1]),
    .wt1_ready  (wt_ready[1]),
    .wt1_data   (wt1_data),
    .wt1_slot   (wt1_slot),
    .wt1_exp    (wt1_exp),
    .wt1_err    (wt_err[1]),
    .wt1_last   (wt_last[1]),
    .wt2_valid  (wt_valid[2]),
    .wt2_ready  (wt_ready[2]),
    .wt2_data   (wt2_data),
    .wt2_slot   (wt2_slot),
    .wt2_exp    (wt2_exp),
    .wt2_err    (wt_err[2]),
    .wt2_last   (wt_last[2]),
    .reg_req    (reg_req),
    .reg_ack    (reg_ack),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // NETLIST PROBES
  // The run script writes these from the netlist, so the bench names no netlist instance.
  `include "four_state_probes.vh"

  // OUTPUT GROUPS

  localparam CORE_OUTPUTS = 19;
  localparam DATA_OUTPUTS = 5;

  function [8*12-1:0] core_name(input integer index);
    case (index)
      0: core_name = "ch0_ready";
      1: core_name = "ch1_ready";
      2: core_name = "ch2_ready";
      3: core_name = "desc_ready";
      4: core_name = "wt0_valid";
      5: core_name = "wt1_valid";
      6: core_name = "wt2_valid";
      7: core_name = "wt0_err";
      8: core_name = "wt1_err";
      9: core_name = "wt2_err";
      10: core_name = "wt0_last";
      11: core_name = "wt1_last";
      12: core_name = "wt2_last";
      13: core_name = "wt0_slot";
      14: core_name = "wt1_slot";
      15: core_name = "wt2_slot";
      16: core_name = "wt0_exp";
      17: core_name = "wt1_exp";
      18: core_name = "wt2_exp";
      default: core_name = "?";
    endcase
  endfunction

  function [63:0] core_value(input integer index);
    case (index)
      0: core_value = ch_ready[0];
      1: core_value = ch_ready[1];
      2: core_value = ch_ready[2];
      3: core_value = desc_ready;
      4: core_value = wt_valid[0];
      5: core_value = wt_valid[1];
      6: core_value = wt_valid[2];
      7: core_value = wt_err[0];
      8: core_value = wt_err[1];
      9: core_value = wt_err[2];
      10: core_value = wt_last[0];
      11: core_value = wt_last[1];
      12: core_value = wt_last[2];
      13: core_value = wt0_slot;
      14: core_value = wt1_slot;
      15: core_value = wt2_slot;
      16: core_value = wt0_exp;
      17: core_value = wt1_exp;
      18: core_value = wt2_exp;
      default: core_value = 64'bx;
    endcase
  endfunction

  function [63:0] data_value(input integer index);
    case (index)
      0: data_value = wt0_data;
      1: data_value = wt1_data;
      2: data_value = wt2_data;
      3: data_value = reg_rdata;
      4: data_value = scan_out;
      default: data_value = 64'bx;
    endcase
  endfunction

  function [8*10-1:0] data_name(input integer index);
    case (index)
      0: data_name = "wt0_data";
      1: data_name = "wt1_data";
      2: data_name = "wt2_data";
      3: data_name = "reg_rdata";
      4: data_name = "scan_out";
      default: data_name = "?";
    endcase
  endfunction

  // CHECK STATE

  integer core_samples = 0;
  integer port_samples = 0;
  integer core_unknown = 0;
  integer ack_unknown = 0;
  integer probe_unknown = 0;
  integer data_samples = 0;
  integer data_unknown [0:DATA_OUTPUTS-1];
  reg [CORE_OUTPUTS-1:0] core_reported = 0;
  reg ack_reported = 1'b0;
  reg core_window = 1'b0;
  reg port_window = 1'b0;
  integer index;

  initial
    for (index = 0; index < DATA_OUTPUTS; index = index + 1)
      data_unknown[index] = 0;

  // WINDOWS
  // Checks open on the fourth edge after the first edge that samples a reset high, which
  // covers the three synchronizer stages and the clock gate enable register.

  initial begin
    @(posedge clk);
    while (rst_n !== 1'b1)
      @(posedge clk);
    repeat (3) @(posedge clk);
    core_window = 1'b1;
    $display("FOUR_STATE core window opens at %0.2f ns", $realtime);
  end

  initial begin
    fork
      begin
        @(posedge reg_clk);
        while (reg_rst_n !== 1'b1)
          @(posedge reg_clk);
        repeat (3) @(posedge reg_clk);
      end
      begin
        @(posedge clk);
        while (reg_rst_n !== 1'b1)
          @(posedge clk);
        repeat (3) @(posedge clk);
      end
    join
    @(posedge clk);
    port_window = 1'b1;
    $display("FOUR_STATE port window opens at %0.2f ns", $realtime);
  end

  // SAMPLES
  // Sampled a quarter period after each rising edge, with clk high, so that a gated clock shows
  // its latch state.

  always @(posedge clk) begin
    #0.25;
    if (core_window) begin
      core_samples = core_samples + 1;
      for (index = 0; index < CORE_OUTPUTS; index = index + 1)
        if (^core_value(index) === 1'bx) begin
          core_unknown = core_unknown + 1;
          if (!core_reported[index]) begin
            core_reported[index] = 1'b1;
            $display("FOUR_STATE unknown %0s = %0b at %0.2f ns", core_name(index), core_value(index), $realtime);
          end
        end
      data_samples = data_samples + 1;
      for (index = 0; index < 3; index = index + 1)
        if (^data_value(index) === 1'bx)
          data_unknown[index] = data_unknown[index] + 1;
      if (^scan_out === 1'bx)
        data_unknown[4] = data_unknown[4] + 1;
    end
    if (core_window && port_window)
      probe_core(probe_unknown);
    else
      track_gates;
  end

  always @(posedge reg_clk) begin
    #0.25;
    if (port_window) begin
      port_samples = port_samples + 1;
      if (^reg_ack === 1'bx) begin
        ack_unknown = ack_unknown + 1;
        if (!ack_reported) begin
          ack_reported = 1'b1;
          $display("FOUR_STATE unknown reg_ack = %b at %0.2f ns", reg_ack, $realtime);
        end
      end
      if (^reg_rdata === 1'bx)
        data_unknown[3] = data_unknown[3] + 1;
      probe_port(probe_unknown);
    end
    if (!(core_window && port_window))
      track_gates;
  end

  // FAULT

  initial
    if ($test$plusargs("fault_ready_x")) begin
      wait (core_window);
      #20;
      $display("FOUR_STATE fault: ready flop of ch0 forced to X at %0.2f ns", $realtime);
      fault_ready_x;
    end

  // VERDICT

  integer failures;

  // A reset that never ends keeps the windows shut, so the run stops itself and fails.
  initial begin
    #0.1;
    #(1.0 * (reset_cycles + 4 * reg_reset_cycles + check_cycles + 100));
    $fatal(1, "FOUR_STATE FAIL: checks not finished at %0.2f ns", $realtime);
  end

  initial begin
    if ($value$plusargs("check_cycles=%d", check_cycles)) ;
    $display("FOUR_STATE reset %0d clk cycles, register port reset %0d reg_clk cycles, %0d checked cycles",
             reset_cycles, reg_reset_cycles, check_cycles);
    wait (core_window && port_window);
    repeat (check_cycles) @(posedge clk);
    #0.5;

    $display("FOUR_STATE values at %0.2f ns", $realtime);
    for (index = 0; index < CORE_OUTPUTS; index = index + 1)
      $display("FOUR_STATE   %-10s %0b", core_name(index), core_value(index));
    $display("FOUR_STATE   %-10s %b", "reg_ack", reg_ack);
    for (index = 0; index < DATA_OUTPUTS; index = index + 1)
      $display("FOUR_STATE   %-10s %0h", data_name(index), data_value(index));
    census;
    report_gates;

    failures = 0;
    $display("FOUR_STATE control outputs: %0d core samples with %0d unknown values, %0d reg_clk samples with %0d unknown reg_ack",
             core_samples, core_unknown, port_samples, ack_unknown);
    $display("FOUR_STATE internal probes: %0d unknown values", probe_unknown);
    for (index = 0; index < DATA_OUTPUTS; index = index + 1)
      $display("FOUR_STATE data output %-10s unknown in %0d of %0d samples (reported, not failed)",
               data_name(index), data_unknown[index], index == 3 ? port_samples : data_samples);
    if (core_samples < check_cycles || port_samples < check_cycles / 4 - 2) begin
      $display("FOUR_STATE FAIL: only %0d core and %0d reg_clk samples", core_samples, port_samples);
      failures = failures + 1;
    end
    if (core_unknown != 0 || ack_unknown != 0) begin
      $display("FOUR_STATE FAIL: control outputs unknown after reset");
      failures = failures + 1;
    end
    if (probe_unknown != 0) begin
      $display("FOUR_STATE FAIL: internal control state unknown after reset");
      failures = failures + 1;
    end
    if (failures != 0)
      $fatal(1, "FOUR_STATE FAIL");
    $display("FOUR_STATE PASS");
    $finish;
  end

endmodule
