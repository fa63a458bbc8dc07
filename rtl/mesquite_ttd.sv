// Top level of Mesquite-TTD: the spine and eight partitions.
module mesquite_ttd (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic [51:0]  scan_in,
  output logic [51:0]  scan_out,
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
  output logic         ring_out_sop
);

  logic [7:0]   part_rst_n;
  logic [383:0] part_smp;
  logic [7:0]   part_pt_valid;
  logic [255:0] part_pt_data;
  logic [7:0]   part_pt_apply;
  logic [7:0]   part_cfg_sel;
  logic [7:0]   part_cfg_we;
  logic [95:0]  part_cfg_addr;
  logic [255:0] part_cfg_wdata;
  logic [255:0] part_cfg_rdata;
  logic [7:0]   part_cfg_ack;
  logic [79:0]  part_pbeam_i;
  logic [79:0]  part_pbeam_q;

  // SPINE
  // Chains 48 to 50 are the spine's clk chains and 51 its ring_clk chain
  ttd_spine u_spine (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in[51:48]),
    .scan_out       (scan_out[51:48]),
    .smp_in         (smp_in),
    .casc_in_i      (casc_in_i),
    .casc_in_q      (casc_in_q),
    .casc_in_valid  (casc_in_valid),
    .beam_out_i     (beam_out_i),
    .beam_out_q     (beam_out_q),
    .beam_out_valid (beam_out_valid),
    .pnt_valid      (pnt_valid),
    .pnt_data       (pnt_data),
    .pnt_ready      (pnt_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .part_rst_n     (part_rst_n),
    .part_smp       (part_smp),
    .part_pt_valid  (part_pt_valid),
    .part_pt_data   (part_pt_data),
    .part_pt_apply  (part_pt_apply),
    .part_cfg_sel   (part_cfg_sel),
    .part_cfg_we    (part_cfg_we),
    .part_cfg_addr  (part_cfg_addr),
    .part_cfg_wdata (part_cfg_wdata),
    .part_cfg_rdata (part_cfg_rdata),
    .part_cfg_ack   (part_cfg_ack),
    .part_pbeam_i   (part_pbeam_i),
    .part_pbeam_q   (part_pbeam_q)
  );

  // PARTITIONS
  // Partition p sits in row p / 2, west for even p and east for odd p.

  ttd_part u_part0 (
    .clk       (clk),
    .rst_n     (part_rst_n[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[5:0]),
    .scan_out  (scan_out[5:0]),
    .smp_in    (part_smp[47:0]),
    .pt_valid  (part_pt_valid[0]),
    .pt_data   (part_pt_data[31:0]),
    .pt_apply  (part_pt_apply[0]),
    .cfg_sel   (part_cfg_sel[0]),
    .cfg_we    (part_cfg_we[0]),
    .cfg_addr  (part_cfg_addr[11:0]),
    .cfg_wdata (part_cfg_wdata[31:0]),
    .cfg_rdata (part_cfg_rdata[31:0]),
    .cfg_ack   (part_cfg_ack[0]),
    .pbeam_i   (part_pbeam_i[9:0]),
    .pbeam_q   (part_pbeam_q[9:0])
  );

  ttd_part u_part1 (
    .clk       (clk),
    .rst_n     (part_rst_n[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:6]),
    .scan_out  (scan_out[11:6]),
    .smp_in    (part_smp[95:48]),
    .pt_valid  (part_pt_valid[1]),
    .pt_data   (part_pt_data[63:32]),
    .pt_apply  (part_pt_apply[1]),
    .cfg_sel   (part_cfg_sel[1]),
    .cfg_we    (part_cfg_we[1]),
    .cfg_addr  (part_cfg_addr[23:12]),
    .cfg_wdata (part_cfg_wdata[63:32]),
    .cfg_rdata (part_cfg_rdata[63:32]),
    .cfg_ack   (part_cfg_ack[1]),
    .pbeam_i   (part_pbeam_i[19:10]),
    .pbeam_q   (part_pbeam_q[19:10])
  );

  ttd_part u_part2 (
    .clk       (clk),
    .rst_n     (part_rst_n[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[17:12]),
    .scan_out  (scan_out[17:12]),
    .smp_in    (part_smp[143:96]),
    .pt_valid  (part_pt_valid[2]),
    .pt_data   (part_pt_data[95:64]),
    .pt_apply  (part_pt_apply[2]),
    .cfg_sel   (part_cfg_sel[2]),
    .cfg_we    (part_cfg_we[2]),
    .cfg_addr  (part_cfg_addr[35:24]),
    .cfg_wdata (part_cfg_wdata[95:64]),
    .cfg_rdata (part_cfg_rdata[95:64]),
    .cfg_ack   (part_cfg_ack[2]),
    .pbeam_i   (part_pbeam_i[29:20]),
    .pbeam_q   (part_pbeam_q[29:20])
  );

  ttd_part u_part3 (
    .clk       (clk),
    .rst_n     (part_rst_n[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[23:18]),
    .scan_out  (scan_out[23:18]),
    .smp_in    (part_smp[191:144]),
    .pt_valid  (part_pt_valid[3]),
    .pt_data   (part_pt_data[127:96]),
    .pt_apply  (part_pt_apply[3]),
    .cfg_sel   (part_cfg_sel[3]),
    .cfg_we    (part_cfg_we[3]),
    .cfg_addr  (part_cfg_addr[47:36]),
    .cfg_wdata (part_cfg_wdata[127:96]),
    .cfg_rdata (part_cfg_rdata[127:96]),
    .cfg_ack   (part_cfg_ack[3]),
    .pbeam_i   (part_pbeam_i[39:30]),
    .pbeam_q   (part_pbeam_q[39:30])
  );

  ttd_part u_part4 (
    .clk       (clk),
    .rst_n     (part_rst_n[4]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[29:24]),
    .scan_out  (scan_out[29:24]),
    .smp_in    (part_smp[239:192]),
    .pt_valid  (part_pt_valid[4]),
    .pt_data   (part_pt_data[159:128]),
    .pt_apply  (part_pt_apply[4]),
    .cfg_sel   (part_cfg_sel[4]),
    .cfg_we    (part_cfg_we[4]),
    .cfg_addr  (part_cfg_addr[59:48]),
    .cfg_wdata (part_cfg_wdata[159:128]),
    .cfg_rdata (part_cfg_rdata[159:128]),
    .cfg_ack   (part_cfg_ack[4]),
    .pbeam_i   (part_pbeam_i[49:40]),
    .pbeam_q   (part_pbeam_q[49:40])
  );

  ttd_part u_part5 (
    .clk       (clk),
    .rst_n     (part_rst_n[5]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[35:30]),
    .scan_out  (scan_out[35:30]),
    .smp_in    (part_smp[287:240]),
    .pt_valid  (part_pt_valid[5]),
    .pt_data   (part_pt_data[191:160]),
    .pt_apply  (part_pt_apply[5]),
    .cfg_sel   (part_cfg_sel[5]),
    .cfg_we    (part_cfg_we[5]),
    .cfg_addr  (part_cfg_addr[71:60]),
    .cfg_wdata (part_cfg_wdata[191:160]),
    .cfg_rdata (part_cfg_rdata[191:160]),
    .cfg_ack   (part_cfg_ack[5]),
    .pbeam_i   (part_pbeam_i[59:50]),
    .pbeam_q   (part_pbeam_q[59:50])
  );

  ttd_part u_part6 (
    .clk       (clk),
    .rst_n     (part_rst_n[6]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[41:36]),
    .scan_out  (scan_out[41:36]),
    .smp_in    (part_smp[335:288]),
    .pt_valid  (part_pt_valid[6]),
    .pt_data   (part_pt_data[223:192]),
    .pt_apply  (part_pt_apply[6]),
    .cfg_sel   (part_cfg_sel[6]),
    .cfg_we    (part_cfg_we[6]),
    .cfg_addr  (part_cfg_addr[83:72]),
    .cfg_wdata (part_cfg_wdata[223:192]),
    .cfg_rdata (part_cfg_rdata[223:192]),
    .cfg_ack   (part_cfg_ack[6]),
    .pbeam_i   (part_pbeam_i[69:60]),
    .pbeam_q   (part_pbeam_q[69:60])
  );

  ttd_part u_part7 (
    .clk       (clk),
    .rst_n     (part_rst_n[7]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[47:42]),
    .scan_out  (scan_out[47:42]),
    .smp_in    (part_smp[383:336]),
    .pt_valid  (part_pt_valid[7]),
    .pt_data   (part_pt_data[255:224]),
    .pt_apply  (part_pt_apply[7]),
    .cfg_sel   (part_cfg_sel[7]),
    .cfg_we    (part_cfg_we[7]),
    .cfg_addr  (part_cfg_addr[95:84]),
    .cfg_wdata (part_cfg_wdata[255:224]),
    .cfg_rdata (part_cfg_rdata[255:224]),
    .cfg_ack   (part_cfg_ack[7]),
    .pbeam_i   (part_pbeam_i[79:70]),
    .pbeam_q   (part_pbeam_q[79:70])
  );

endmodule
