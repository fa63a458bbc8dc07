// Four-state check that no control output of mesquite_ttd is unknown after reset.
`timescale 1ns/1ps
module four_state_top_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [51:0]  scan_out;
  logic [383:0] smp_in = '0;
  logic [15:0]  beam_out_i;
  logic [15:0]  beam_out_q;
  logic         beam_out_valid;
  logic         pnt_ready;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_sop;
  int           unknown = 0;
  int           checked = 0;

  always #0.444 clk = ~clk;
  always #4.0 ring_clk = ~ring_clk;

  mesquite_ttd dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_in        (52'd0),
    .scan_out       (scan_out),
    .smp_in         (smp_in),
    .casc_in_i      (16'd0),
    .casc_in_q      (16'd0),
    .casc_in_valid  (1'b0),
    .beam_out_i     (beam_out_i),
    .beam_out_q     (beam_out_q),
    .beam_out_valid (beam_out_valid),
    .pnt_valid      (1'b0),
    .pnt_data       (64'd0),
    .pnt_ready      (pnt_ready),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_in_sop    (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop)
  );

  // RANDOM SAMPLES
  always @(posedge clk) begin
    for (int lane = 0; lane < 12; lane++)
      smp_in[32*lane +: 32] <= $urandom;
  end

  // CHECK
  // Control outputs are judged from the third cycle of each clock after its reset ends
  initial begin
    repeat (8) @(posedge ring_clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge clk);
    repeat (3) @(posedge ring_clk);
    repeat (400) begin
      @(negedge clk);
      checked++;
      if ((^{beam_out_valid, pnt_ready, ring_out_valid, ring_out_sop}) === 1'bx) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown control output at %0t: beam_out_valid %b pnt_ready %b ring_out_valid %b ring_out_sop %b",
                   $time, beam_out_valid, pnt_ready, ring_out_valid, ring_out_sop);
      end
    end
    if (unknown == 0)
      $display("FOUR-STATE PASS mesquite_ttd: %0d cycles checked", checked);
    else
      $display("FOUR-STATE FAIL mesquite_ttd: %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule
