// Timing of a pointing switch in the channels, from the registered pt_apply pulse on.
module switch_ctrl #(
  parameter int LOOKAHEAD = 1
) (
  input  logic clk,
  input  logic reset,
  input  logic apply,
  input  logic results_ready,
  output logic shadow_arm,
  output logic delay_load,
  output logic delay_step,
  output logic fetch_hold,
  output logic window_swap,
  output logic phase_load,
  output logic phase_step
);

  // ARMING
  // A pt_apply counts only once the geometry of a new update is in the channels.
  logic armed;
  logic accepted;

  assign accepted = apply && armed;
  assign shadow_arm = results_ready;

  always_ff @(posedge clk) begin
    if (reset)
      armed <= 1'b0;
    else
      armed <= results_ready || (armed && !apply);
  end

  // DELAY LOAD
  // The switch sample stands in the input register with the registered pulse.
  // Its delay is loaded LOOKAHEAD - 1 cycles later, once its newest tap is in.
  if (LOOKAHEAD > 1) begin : late_load
    logic [LOOKAHEAD-2:0] accept_line;

    always_ff @(posedge clk) begin
      if (reset)
        accept_line <= '0;
      else
        accept_line <= (LOOKAHEAD-1)'({accept_line, accepted});
    end

    assign delay_load = accept_line[LOOKAHEAD-2];
  end else begin : early_load
    assign delay_load = accepted;
  end

  // WINDOW SWAP AND PHASE LOAD
  logic [8:0] load_line;

  always_ff @(posedge clk) begin
    if (reset)
      load_line <= '0;
    else
      load_line <= {load_line[7:0], delay_load};
  end

  assign fetch_hold = |load_line[4:1];
  assign window_swap = load_line[4];
  assign phase_load = load_line[8];

  // STEPPING SPAN
  // 1,024 steps, then hold
  logic [9:0] steps_left;
  logic [8:0] step_line;

  always_ff @(posedge clk) begin
    if (reset)
      delay_step <= 1'b0;
    else if (delay_load)
      delay_step <= 1'b1;
    else if (steps_left == 10'd0)
      delay_step <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (delay_load)
      steps_left <= 10'd1023;
    else if (delay_step)
      steps_left <= steps_left - 10'd1;
  end

  always_ff @(posedge clk) begin
    if (reset)
      step_line <= '0;
    else
      step_line <= {step_line[7:0], delay_step};
  end

  assign phase_step = step_line[8];

endmodule
