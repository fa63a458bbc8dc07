// Lossless sum of the eight partial beams and the cascade beam.
module beam_sum #(
  parameter int LATENCY = 25          // sample in to beam out
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] timebase,
  input  logic        casc_enable,
  input  logic [79:0] part_pbeam_i,   // s10.1, partition p at 10p+9:10p
  input  logic [79:0] part_pbeam_q,
  input  logic [15:0] casc_in_i,      // s16.1
  input  logic [15:0] casc_in_q,
  input  logic        casc_in_valid,
  output logic [15:0] beam_out_i,
  output logic [15:0] beam_out_q,
  output logic        beam_out_valid
);

  localparam logic [21:0] VALID_START = 22'(256 + LATENCY - 1);

  logic signed [10:0] row_sum_i [4];
  logic signed [10:0] row_sum_q [4];
  logic signed [10:0] mid_row_i [4];
  logic signed [10:0] mid_row_q [4];
  logic signed [10:0] band_row_i [4];
  logic signed [10:0] band_row_q [4];
  logic signed [12:0] chip_sum_i;
  logic signed [12:0] chip_sum_q;
  logic signed [15:0] casc_i;
  logic signed [15:0] casc_q;
  logic               casc_valid;
  logic signed [16:0] total_i;
  logic signed [16:0] total_q;
  logic signed [15:0] casc_term_i;
  logic signed [15:0] casc_term_q;

  for (genvar row = 0; row < 4; row++) begin : g_row

    // Row station
    always_ff @(posedge clk) begin
      row_sum_i[row] <= 11'($signed(part_pbeam_i[20*row +: 10])) + 11'($signed(part_pbeam_i[20*row + 10 +: 10]));
      row_sum_q[row] <= 11'($signed(part_pbeam_q[20*row +: 10])) + 11'($signed(part_pbeam_q[20*row + 10 +: 10]));
    end

    // Mid-spine station
    // The hop from the north row to the band took the whole cycle, so every
    // row's sum stops halfway down the spine.
    always_ff @(posedge clk) begin
      mid_row_i[row] <= row_sum_i[row];
      mid_row_q[row] <= row_sum_q[row];
    end

    // Landing in the south band
    // The row sums land in registers and the four-way add follows in the
    // next stage.
    always_ff @(posedge clk) begin
      band_row_i[row] <= mid_row_i[row];
      band_row_q[row] <= mid_row_q[row];
    end

  end

  // SOUTH BAND TREE
  always_ff @(posedge clk) begin
    chip_sum_i <= 13'(band_row_i[0]) + 13'(band_row_i[1]) + 13'(band_row_i[2]) + 13'(band_row_i[3]);
    chip_sum_q <= 13'(band_row_q[0]) + 13'(band_row_q[1]) + 13'(band_row_q[2]) + 13'(band_row_q[3]);
  end

  // CASCADE INPUT
  always_ff @(posedge clk) begin
    casc_i <= casc_in_i;
    casc_q <= casc_in_q;
    casc_valid <= casc_in_valid;
  end

  assign casc_term_i = (casc_valid && casc_enable) ? casc_i : 16'sd0;
  assign casc_term_q = (casc_valid && casc_enable) ? casc_q : 16'sd0;

  // CASCADE ADD
  always_ff @(posedge clk) begin
    total_i <= 17'(chip_sum_i) + 17'(casc_term_i);
    total_q <= 17'(chip_sum_q) + 17'(casc_term_q);
  end

  // SATURATION AND OUTPUT
  always_ff @(posedge clk) begin
    if (total_i[16] != total_i[15])
      beam_out_i <= {total_i[16], {15{~total_i[16]}}};
    else
      beam_out_i <= total_i[15:0];

    if (total_q[16] != total_q[15])
      beam_out_q <= {total_q[16], {15{~total_q[16]}}};
    else
      beam_out_q <= total_q[15:0];
  end

  // Valid after the buffers fill
  always_ff @(posedge clk) begin
    if (!rst_n)
      beam_out_valid <= 1'b0;
    else if (timebase == VALID_START)
      beam_out_valid <= 1'b1;
  end

endmodule
