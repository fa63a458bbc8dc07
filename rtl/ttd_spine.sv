// Spine of Mesquite-TTD between the pins and the eight partitions.
module ttd_spine #(
  parameter int FARROW_TAPS = 4       // must match the partitions
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // Top ports
  input  logic [383:0] smp_in,
  input  logic [15:0]  casc_in_i,
  input  logic [15:0]  casc_in_q,
  input  logic         casc_in_valid,
  output logic [15:0]  beam_out_i,
  output logic [15:0]  beam_out_q,
  output logic         beam_out_valid,
  input  logic         pnt_valid,
  input  logic [63:0]  pnt_data,
  output logic         pnt_ready,
  input  logic [31:0]  ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_sop,
  output logic [31:0]  ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_sop,

  // Partitions, p at the p-th slice
  output logic [7:0]   part_rst_n,
  output logic [383:0] part_smp,
  output logic [7:0]   part_pt_valid,
  output logic [255:0] part_pt_data,
  output logic [7:0]   part_pt_apply,
  output logic [7:0]   part_cfg_sel,
  output logic [7:0]   part_cfg_we,
  output logic [95:0]  part_cfg_addr,
  output logic [255:0] part_cfg_wdata,
  input  logic [255:0] part_cfg_rdata,
  input  logic [7:0]   part_cfg_ack,
  input  logic [79:0]  part_pbeam_i,
  input  logic [79:0]  part_pbeam_q
);

  // Partition latency is 16 cycles up to five taps and 17 at six
  localparam int LATENCY = (FARROW_TAPS > 5) ? 26 : 25;

  logic        core_rst_n;
  logic        ring_sync_rst_n;
  logic [21:0] timebase;

  logic [15:0] casc_offset;
  logic        casc_enable;
  logic [17:0] slew_limit;
  logic [23:0] fcar_base;
  logic [23:0] fcar_step;
  logic        event_moved;
  logic        event_norate;
  logic        event_late;
  logic        event_slew;

  logic        pt_valid;
  logic [31:0] pt_data;
  logic        pt_apply;
  logic [7:0]  cfg_sel;
  logic        cfg_we;
  logic [11:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [3:0]  row_ack;
  logic [127:0] row_rdata;

  logic        ring_request;
  logic        ring_we;
  logic [23:0] ring_addr;
  logic [31:0] ring_data;
  logic        ring_done;
  logic        ring_error;
  logic [31:0] ring_rdata;
  logic        core_start;
  logic        core_we;
  logic [23:0] core_addr;
  logic [31:0] core_wdata;
  logic        core_done;
  logic [31:0] core_rdata;

  // Scan chains are stitched in the layout flow
  assign scan_out = 4'd0;

  // RESETS AND TIMEBASE
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .sync_rst_n (ring_sync_rst_n)
  );

  timebase u_timebase (
    .clk   (clk),
    .rst_n (core_rst_n),
    .count (timebase)
  );

  // SAMPLE PATH
  smp_fanout u_smp_fanout (
    .clk      (clk),
    .smp_in   (smp_in),
    .part_smp (part_smp)
  );

  beam_sum #(
    .LATENCY (LATENCY)
  ) u_beam_sum (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .timebase       (timebase),
    .casc_enable    (casc_enable),
    .part_pbeam_i   (part_pbeam_i),
    .part_pbeam_q   (part_pbeam_q),
    .casc_in_i      (casc_in_i),
    .casc_in_q      (casc_in_q),
    .casc_in_valid  (casc_in_valid),
    .beam_out_i     (beam_out_i),
    .beam_out_q     (beam_out_q),
    .beam_out_valid (beam_out_valid)
  );

  // POINTING
  pnt_ctrl u_pnt_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .timebase     (timebase),
    .pnt_valid    (pnt_valid),
    .pnt_data     (pnt_data),
    .pnt_ready    (pnt_ready),
    .casc_offset  (casc_offset),
    .slew_limit   (slew_limit),
    .fcar_base    (fcar_base),
    .fcar_step    (fcar_step),
    .pt_valid     (pt_valid),
    .pt_data      (pt_data),
    .pt_apply     (pt_apply),
    .event_moved  (event_moved),
    .event_norate (event_norate),
    .event_late   (event_late),
    .event_slew   (event_slew)
  );

  // REGISTERS AND PARTITION BUS
  cfg_ctrl u_cfg_ctrl (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .timebase     (timebase),
    .req_start    (core_start),
    .req_we       (core_we),
    .req_addr     (core_addr),
    .req_wdata    (core_wdata),
    .req_done     (core_done),
    .req_rdata    (core_rdata),
    .casc_offset  (casc_offset),
    .casc_enable  (casc_enable),
    .slew_limit   (slew_limit),
    .fcar_base    (fcar_base),
    .fcar_step    (fcar_step),
    .event_moved  (event_moved),
    .event_norate (event_norate),
    .event_late   (event_late),
    .event_slew   (event_slew),
    .cfg_sel      (cfg_sel),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .row_ack      (row_ack),
    .row_rdata    (row_rdata)
  );

  part_bus u_part_bus (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .pt_valid       (pt_valid),
    .pt_data        (pt_data),
    .pt_apply       (pt_apply),
    .cfg_sel        (cfg_sel),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .row_ack        (row_ack),
    .row_rdata      (row_rdata),
    .part_rst_n     (part_rst_n),
    .part_pt_valid  (part_pt_valid),
    .part_pt_data   (part_pt_data),
    .part_pt_apply  (part_pt_apply),
    .part_cfg_sel   (part_cfg_sel),
    .part_cfg_we    (part_cfg_we),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_wdata (part_cfg_wdata),
    .part_cfg_rdata (part_cfg_rdata),
    .part_cfg_ack   (part_cfg_ack)
  );

  // REGISTER RING
  ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_sync_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .request        (ring_request),
    .request_we     (ring_we),
    .request_addr   (ring_addr),
    .request_data   (ring_data),
    .done           (ring_done),
    .error          (ring_error),
    .rdata          (ring_rdata)
  );

  ring_cdc u_ring_cdc (
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_sync_rst_n),
    .ring_request (ring_request),
    .ring_we      (ring_we),
    .ring_addr    (ring_addr),
    .ring_wdata   (ring_data),
    .ring_done    (ring_done),
    .ring_error   (ring_error),
    .ring_rdata   (ring_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .core_start   (core_start),
    .core_we      (core_we),
    .core_addr    (core_addr),
    .core_wdata   (core_wdata),
    .core_done    (core_done),
    .core_rdata   (core_rdata)
  );

endmodule
