// Three-stage reset synchronizer with an early clear for ready and acknowledge flops.
module ngi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst,
  output logic rdy_clr
);

  logic run1;   // stage 1, reads the pin
  logic run2;
  logic run3;

  always_ff @(posedge clk) begin
    run1 <= rst_n;
    run2 <= run1;
    run3 <= run2;
  end

  assign rst = !run3;
  assign rdy_clr = !(run2 & run3);

endmodule
