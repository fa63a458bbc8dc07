// Beamformer partition: four delay-and-rotate channels, their geometry unit and their sum.
module ttd_part #(
  parameter int FARROW_TAPS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [5:0]  scan_in,
  output logic [5:0]  scan_out,
  input  logic [47:0] smp_in,
  input  logic        pt_valid,
  input  logic [31:0] pt_data,
  input  logic        pt_apply,
  input  logic        cfg_sel,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        cfg_ack,
  output logic [9:0]  pbeam_i,
  output logic [9:0]  pbeam_q
);

  localparam int HALF = (FARROW_TAPS + 1) / 2;
  localparam int LOOKAHEAD = FARROW_TAPS - HALF - 1;

  // Chains are stitched in the layout flow
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        reset;
  logic [47:0] samples;
  logic        update_valid;
  logic [31:0] update_data;
  logic        apply;
  logic        config_select;
  logic        config_write;
  logic [11:2] config_address;
  logic [31:0] config_data;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
    samples <= smp_in;
    update_valid <= pt_valid;
    update_data <= pt_data;
    apply <= pt_apply;
    config_select <= cfg_sel;
    config_write <= cfg_we;
    config_address <= cfg_addr[11:2];
    config_data <= cfg_wdata;
  end

  // SAMPLE INDEX
  // Index of the sample in the input register, modulo twice the buffer length
  logic [8:0] sample_index;

  always_ff @(posedge clk) begin
    if (reset)
      sample_index <= '0;
    else
      sample_index <= sample_index + 9'd1;
  end

  // GEOMETRY
  logic        config_done;
  logic [31:0] config_read_data;
  logic [31:0] geometry_delay;
  logic [31:0] geometry_rate;
  logic [31:0] geometry_phase;
  logic [3:0]  store_delay;
  logic [3:0]  store_phase;
  logic [3:0]  store_phase_rate;
  logic        results_ready;

  geom u_geom (
    .clk              (clk),
    .reset            (reset),
    .update_valid     (update_valid),
    .update_data      (update_data),
    .config_select    (config_select),
    .config_write     (config_write),
    .config_address   (config_address),
    .config_data      (config_data),
    .config_done      (config_done),
    .config_read_data (config_read_data),
    .result_delay     (geometry_delay),
    .result_rate      (geometry_rate),
    .result_phase     (geometry_phase),
    .store_delay      (store_delay),
    .store_phase      (store_phase),
    .store_phase_rate (store_phase_rate),
    .results_ready    (results_ready)
  );

  // SWITCH TIMING
  logic shadow_arm;
  logic delay_load;
  logic delay_step;
  logic fetch_hold;
  logic window_swap;
  logic phase_load;
  logic phase_step;

  switch_ctrl #(
    .LOOKAHEAD (LOOKAHEAD)
  ) u_switch (
    .clk           (clk),
    .reset         (reset),
    .apply         (apply),
    .results_ready (results_ready),
    .shadow_arm    (shadow_arm),
    .delay_load    (delay_load),
    .delay_step    (delay_step),
    .fetch_hold    (fetch_hold),
    .window_swap   (window_swap),
    .phase_load    (phase_load),
    .phase_step    (phase_step)
  );

  // CHANNELS
  logic [31:0] channel_i;
  logic [31:0] channel_q;

  for (genvar channel = 0; channel < 4; channel++) begin : lane
    chan #(
      .FARROW_TAPS (FARROW_TAPS)
    ) u_chan (
      .clk              (clk),
      .reset            (reset),
      .sample           (samples[12*channel +: 12]),
      .sample_index     (sample_index),
      .geometry_delay   (geometry_delay),
      .geometry_rate    (geometry_rate),
      .geometry_phase   (geometry_phase),
      .store_delay      (store_delay[channel]),
      .store_phase      (store_phase[channel]),
      .store_phase_rate (store_phase_rate[channel]),
      .shadow_arm       (shadow_arm),
      .delay_load       (delay_load),
      .delay_step       (delay_step),
      .fetch_hold       (fetch_hold),
      .window_swap      (window_swap),
      .phase_load       (phase_load),
      .phase_step       (phase_step),
      .out_i            (channel_i[8*channel +: 8]),
      .out_q            (channel_q[8*channel +: 8])
    );
  end

  // CHANNEL SUM
  logic signed [9:0] sum_i;
  logic signed [9:0] sum_q;

  psum u_sum (
    .clk       (clk),
    .channel_i (channel_i),
    .channel_q (channel_q),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    pbeam_i <= sum_i;
    pbeam_q <= sum_q;
    cfg_rdata <= config_read_data;
  end

  always_ff @(posedge clk) begin
    if (reset)
      cfg_ack <= 1'b0;
    else
      cfg_ack <= config_done;
  end

endmodule
