// Sample fan-out from the lane-ordered pins to the row stations.
module smp_fanout (
  input  logic         clk,
  input  logic [383:0] smp_in,    // lane k at 12k+11:12k
  output logic [383:0] part_smp   // partition p at 48p+47:48p
);

  logic [383:0] band_samples;
  logic [383:0] mid_samples;
  logic [383:0] row_samples;

  // S0, SOUTH BAND, LANE ORDER
  always_ff @(posedge clk) begin
    band_samples <= smp_in;
  end

  // MID-SPINE STATION, PARTITION ORDER
  // Partition p takes lanes p, p+8, p+16 and p+24 as its channels 0 to 3.
  // The reorder is wiring only, so S0 drives the hop to the mid-spine
  // station directly. Every row's samples pass the station, so each
  // partition sees the same number of spine stages.
  for (genvar part = 0; part < 8; part++) begin : g_part
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      always_ff @(posedge clk) begin
        mid_samples[48*part + 12*channel +: 12] <= band_samples[12*(part + 8*channel) +: 12];
      end
    end
  end

  // S1, ROW STATIONS
  always_ff @(posedge clk) begin
    row_samples <= mid_samples;
  end

  assign part_smp = row_samples;

endmodule
