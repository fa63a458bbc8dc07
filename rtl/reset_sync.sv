// Reset synchronizer: asserts at once, releases on the second clock edge.
module reset_sync (
  input  logic clk,
  input  logic rst_n,      // asynchronous, active low
  output logic sync_rst_n
);

  logic meta;

  // The only asynchronous flops of the design
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_rst_n <= meta;
    end
  end

endmodule
