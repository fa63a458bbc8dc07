// Lossless sum of the four channel outputs of a partition.
module psum (
  input  logic              clk,
  input  logic [31:0]       channel_i,
  input  logic [31:0]       channel_q,
  output logic signed [9:0] sum_i,
  output logic signed [9:0] sum_q
);

  logic signed [9:0] total_i;
  logic signed [9:0] total_q;

  always_comb begin
    total_i = '0;
    total_q = '0;
    for (int channel = 0; channel < 4; channel++) begin
      total_i = total_i + 10'($signed(channel_i[8*channel +: 8]));
      total_q = total_q + 10'($signed(channel_q[8*channel +: 8]));
    end
  end

  always_ff @(posedge clk) begin
    sum_i <= total_i;
    sum_q <= total_q;
  end

endmodule
