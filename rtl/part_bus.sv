// Row stations of the update broadcast, configuration bus and reset copies,
// and their mid-spine station.
module part_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pt_valid,
  input  logic [31:0]  pt_data,
  input  logic         pt_apply,
  input  logic [7:0]   cfg_sel,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [3:0]   row_ack,
  output logic [127:0] row_rdata,
  output logic [7:0]   part_rst_n,
  output logic [7:0]   part_pt_valid,
  output logic [255:0] part_pt_data,
  output logic [7:0]   part_pt_apply,
  output logic [7:0]   part_cfg_sel,
  output logic [7:0]   part_cfg_we,
  output logic [95:0]  part_cfg_addr,
  output logic [255:0] part_cfg_wdata,
  input  logic [255:0] part_cfg_rdata,
  input  logic [7:0]   part_cfg_ack
);

  logic band_rst_n;

  // RESET, SOUTH BAND STAGE
  always_ff @(posedge clk) begin
    band_rst_n <= rst_n;
  end

  // CONFIGURATION BUS, MID-SPINE STATION
  // The configuration bus stops halfway up the spine in both directions, so
  // that no hop between the south band and a row station is longer than half
  // the spine. Every row passes the same station, so every partition's access
  // takes the same two cycles more.
  logic [7:0]   mid_cfg_sel;
  logic         mid_cfg_we;
  logic [11:0]  mid_cfg_addr;
  logic [31:0]  mid_cfg_wdata;
  logic [3:0]   mid_ack;
  logic [127:0] mid_rdata;
  logic [3:0]   station_ack_all;
  logic [127:0] station_rdata_all;

  always_ff @(posedge clk) begin
    if (!band_rst_n)
      mid_cfg_sel <= 8'd0;
    else
      mid_cfg_sel <= cfg_sel;
    mid_cfg_we <= cfg_we;
    mid_cfg_addr <= cfg_addr;
    mid_cfg_wdata <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!band_rst_n)
      mid_ack <= 4'd0;
    else
      mid_ack <= station_ack_all;
    mid_rdata <= station_rdata_all;
  end

  // UPDATE BROADCAST AND RESET, MID-SPINE STATION
  // The samples stop halfway up the spine too (smp_fanout), so the update
  // broadcast and the partitions' reset stop there with them: every partition
  // sees its samples, its updates and its reset release one cycle later
  // together, in the same relation as without the station.
  logic        mid_rst_n;
  logic        mid_pt_valid;
  logic [31:0] mid_pt_data;
  logic        mid_pt_apply;

  always_ff @(posedge clk) begin
    mid_rst_n <= band_rst_n;
    mid_pt_valid <= pt_valid;
    mid_pt_data <= pt_data;
    mid_pt_apply <= pt_apply;
  end

  // ROW STATIONS
  // The four stations carry equal copies, and so do the last reset stages of
  // a pair. They are kept apart in synthesis, because each copy is placed at
  // its own row.
  for (genvar row = 0; row < 4; row++) begin : g_row

    logic        station_rst_n;
    logic [1:0]  pair_rst_n;
    logic        station_pt_valid;
    logic [31:0] station_pt_data;
    logic        station_pt_apply;
    logic [1:0]  station_cfg_sel;
    logic        station_cfg_we;
    logic [11:0] station_cfg_addr;
    logic [31:0] station_cfg_wdata;
    logic        station_ack;
    logic [31:0] station_rdata;

    // Reset
    (* keep *)
    always_ff @(posedge clk) begin
      station_rst_n <= mid_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      pair_rst_n[0] <= station_rst_n;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      pair_rst_n[1] <= station_rst_n;
    end

    // Update broadcast and configuration request
    // The hop from the mid-spine station is long, so these stations have no
    // enable or reset in front of their flops.
    (* keep *)
    always_ff @(posedge clk) begin
      station_pt_valid <= mid_pt_valid;
      station_pt_data <= mid_pt_data;
      station_pt_apply <= mid_pt_apply;
      station_cfg_sel <= mid_cfg_sel[2*row +: 2];
      station_cfg_we <= mid_cfg_we;
      station_cfg_addr <= mid_cfg_addr;
      station_cfg_wdata <= mid_cfg_wdata;
    end

    // Configuration response, merged over the pair
    always_ff @(posedge clk) begin
      if (!station_rst_n)
        station_ack <= 1'b0;
      else
        station_ack <= part_cfg_ack[2*row] || part_cfg_ack[2*row + 1];

      if (part_cfg_ack[2*row + 1])
        station_rdata <= part_cfg_rdata[64*row + 32 +: 32];
      else if (part_cfg_ack[2*row])
        station_rdata <= part_cfg_rdata[64*row +: 32];
    end

    // Through the mid-spine station, landing in the south band
    assign station_ack_all[row] = station_ack;
    assign station_rdata_all[32*row +: 32] = station_rdata;

    always_ff @(posedge clk) begin
      row_ack[row] <= mid_ack[row];
      row_rdata[32*row +: 32] <= mid_rdata[32*row +: 32];
    end

    // Both partitions of the row share its station
    for (genvar side = 0; side < 2; side++) begin : g_side
      assign part_rst_n[2*row + side] = pair_rst_n[side];
      assign part_pt_valid[2*row + side] = station_pt_valid;
      assign part_pt_data[32*(2*row + side) +: 32] = station_pt_data;
      assign part_pt_apply[2*row + side] = station_pt_apply;
      assign part_cfg_sel[2*row + side] = station_cfg_sel[side];
      assign part_cfg_we[2*row + side] = station_cfg_we;
      assign part_cfg_addr[12*(2*row + side) +: 12] = station_cfg_addr;
      assign part_cfg_wdata[32*(2*row + side) +: 32] = station_cfg_wdata;
    end

  end

endmodule
