// Four-state check that the control output of ttd_part is never unknown after reset.
`timescale 1ns/1ps
module four_state_part_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [5:0]  scan_out;
  logic [47:0] smp_in = '0;
  logic [31:0] cfg_rdata;
  logic        cfg_ack;
  logic [9:0]  pbeam_i;
  logic [9:0]  pbeam_q;
  int          unknown = 0;
  int          checked = 0;

  always #0.444 clk = ~clk;

  ttd_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   (6'd0),
    .scan_out  (scan_out),
    .smp_in    (smp_in),
    .pt_valid  (1'b0),
    .pt_data   (32'd0),
    .pt_apply  (1'b0),
    .cfg_sel   (1'b0),
    .cfg_we    (1'b0),
    .cfg_addr  (12'd0),
    .cfg_wdata (32'd0),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .pbeam_i   (pbeam_i),
    .pbeam_q   (pbeam_q)
  );

  // RANDOM SAMPLES
  always @(posedge clk)
    smp_in <= {$urandom, $urandom};

  // CHECK
  // The reset is synchronous and registered at the pin, so judging starts two cycles after it is applied
  initial begin
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (400) begin
      @(negedge clk);
      checked++;
      if (cfg_ack === 1'bx || cfg_ack === 1'bz) begin
        unknown++;
        if (unknown <= 5)
          $display("unknown control output at %0t: cfg_ack %b", $time, cfg_ack);
      end
    end
    if (unknown == 0)
      $display("FOUR-STATE PASS ttd_part: %0d cycles checked", checked);
    else
      $display("FOUR-STATE FAIL ttd_part: %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule
