// Sample counter that numbers every cycle after the core reset.
module timebase (
  input  logic        clk,
  input  logic        rst_n,
  output logic [21:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= count + 22'd1;
  end

endmodule
