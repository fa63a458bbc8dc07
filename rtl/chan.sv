// One receive channel: delay and phase tracks, sample buffer, interpolator and rotator.
module chan #(
  parameter int FARROW_TAPS = 4
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [11:0]       sample,
  input  logic [8:0]        sample_index,
  input  logic [31:0]       geometry_delay,
  input  logic [31:0]       geometry_rate,
  input  logic [31:0]       geometry_phase,
  input  logic              store_delay,
  input  logic              store_phase,
  input  logic              store_phase_rate,
  input  logic              shadow_arm,
  input  logic              delay_load,
  input  logic              delay_step,
  input  logic              fetch_hold,
  input  logic              window_swap,
  input  logic              phase_load,
  input  logic              phase_step,
  output logic signed [7:0] out_i,
  output logic signed [7:0] out_q
);

  localparam int HALF = (FARROW_TAPS + 1) / 2;
  localparam int LOOKAHEAD = FARROW_TAPS - HALF - 1;

  // PENDING SWITCH
  // Values of the next switch
  logic [31:0] pending_delay;
  logic [31:0] pending_rate;
  logic [31:0] pending_phase;
  logic [31:0] pending_phase_rate;

  always_ff @(posedge clk) begin
    if (store_delay) begin
      pending_delay <= geometry_delay;
      pending_rate <= geometry_rate;
    end
    if (store_phase)
      pending_phase <= geometry_phase;
    if (store_phase_rate)
      pending_phase_rate <= geometry_phase;
  end

  // DELAY TRACK
  // Only the add and its load mux are in this loop, and delay_step comes from a register.
  logic [31:0] delay;
  logic [31:0] delay_rate;

  always_ff @(posedge clk) begin
    if (reset)
      delay <= '0;
    else if (delay_load)
      delay <= pending_delay;
    else if (delay_step)
      delay <= delay + delay_rate;
  end

  always_ff @(posedge clk) begin
    if (delay_load)
      delay_rate <= pending_rate;
  end

  // PHASE TRACK
  // Loaded nine cycles after the delay track, the depth from the read position
  // to the rotator, so that both switch on the same output sample.
  logic [31:0] phase;
  logic [31:0] phase_rate;

  always_ff @(posedge clk) begin
    if (reset)
      phase <= '0;
    else if (phase_load)
      phase <= pending_phase;
    else if (phase_step)
      phase <= phase + phase_rate;
  end

  always_ff @(posedge clk) begin
    if (phase_load)
      phase_rate <= pending_phase_rate;
  end

  // READ POSITION
  // position[0] leads the tap window by four samples and steers the word fetches.
  logic [4:0][8:0] position;
  logic [4:0][7:0] fraction;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage < 5; stage++)
        position[stage] <= '0;
    end else begin
      position[0] <= sample_index - 9'(LOOKAHEAD + HALF) - {1'b0, delay[31:24]};
      for (int stage = 1; stage < 5; stage++)
        position[stage] <= position[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    fraction[0] <= delay[23:16];
    for (int stage = 1; stage < 5; stage++)
      fraction[stage] <= fraction[stage-1];
  end

  // SAMPLE BUFFER
  logic        read_enable;
  logic [6:0]  read_word;
  logic [47:0] read_data;
  logic [47:0] newest_word;

  sample_buffer u_buffer (
    .clk           (clk),
    .reset         (reset),
    .sample        (sample),
    .sample_index  (sample_index[7:0]),
    .read_enable   (read_enable),
    .read_word     (read_word[5:0]),
    .read_data     (read_data),
    .newest_word   (newest_word)
  );

  // TAP WINDOW
  logic [12*FARROW_TAPS-1:0] taps;
  logic [7:0]                tap_fraction;

  tap_window #(
    .FARROW_TAPS (FARROW_TAPS)
  ) u_window (
    .clk           (clk),
    .reset         (reset),
    .sample_index  (sample_index),
    .lead_position (position[0]),
    .position      (position[4]),
    .fraction      (fraction[4]),
    .pending_delay (pending_delay[31:24]),
    .shadow_arm    (shadow_arm),
    .fetch_hold    (fetch_hold),
    .window_swap   (window_swap),
    .newest_word   (newest_word),
    .read_data     (read_data),
    .read_enable   (read_enable),
    .read_word     (read_word),
    .taps          (taps),
    .tap_fraction  (tap_fraction)
  );

  // INTERPOLATOR AND ROTATOR
  logic signed [17:0] interpolated_i;
  logic signed [17:0] interpolated_q;

  farrow #(
    .FARROW_TAPS (FARROW_TAPS)
  ) u_farrow (
    .clk      (clk),
    .taps     (taps),
    .fraction (tap_fraction),
    .out_i    (interpolated_i),
    .out_q    (interpolated_q)
  );

  rotator u_rotator (
    .clk   (clk),
    .angle (phase[31:24]),
    .in_i  (interpolated_i),
    .in_q  (interpolated_q),
    .out_i (out_i),
    .out_q (out_q)
  );

endmodule
