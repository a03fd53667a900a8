// Index of the highest set bit of a power-of-two-wide vector, with a nonzero flag.
module ngi_gj_msb #(
  parameter int WIDTH = 64,
  parameter int BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] value,
  output logic [BITS-1:0]  index,
  output logic             nonzero
);

  if (WIDTH == 2) begin : leaf
    assign index = value[1];
    assign nonzero = value[1] | value[0];
  end else begin : split
    logic [BITS-2:0] high_index;
    logic [BITS-2:0] low_index;
    logic            high_nonzero;
    logic            low_nonzero;

    ngi_gj_msb #(
      .WIDTH(WIDTH / 2)
    ) u_high (
      .value(value[WIDTH-1:WIDTH/2]),
      .index(high_index),
      .nonzero(high_nonzero)
    );

    ngi_gj_msb #(
      .WIDTH(WIDTH / 2)
    ) u_low (
      .value(value[WIDTH/2-1:0]),
      .index(low_index),
      .nonzero(low_nonzero)
    );

    assign index = high_nonzero ? {1'b1, high_index} : {1'b0, low_index};
    assign nonzero = high_nonzero | low_nonzero;
  end

endmodule
