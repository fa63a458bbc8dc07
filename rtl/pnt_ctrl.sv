// Pointing control: queues updates, derives rates and times each switch.
module pnt_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [21:0] timebase,
  input  logic        pnt_valid,
  input  logic [63:0] pnt_data,        // {epoch, bin, v, u}
  output logic        pnt_ready,
  input  logic [15:0] casc_offset,     // u16.8 samples
  input  logic [17:0] slew_limit,
  input  logic [23:0] fcar_base,       // committed pair
  input  logic [23:0] fcar_step,
  output logic        pt_valid,
  output logic [31:0] pt_data,
  output logic        pt_apply,
  output logic        event_moved,
  output logic        event_norate,
  output logic        event_late,
  output logic        event_slew
);

  localparam logic [21:0] T_LEAD = 22'd256;
  localparam logic [21:0] INTERVAL = 22'd1024;

  logic        queue_full;
  logic        queue_free;
  logic [63:0] queue;
  logic [21:0] queue_epoch;
  logic [5:0]  queue_bin;
  logic [17:0] queue_v;
  logic [17:0] queue_u;
  logic        accept;
  logic        port_live;
  logic        move;

  logic [21:0] move_time;
  logic [21:0] ahead;
  logic        late;

  logic        wait_full;
  logic [17:0] wait_u;
  logic [17:0] wait_v;
  logic [5:0]  wait_bin;
  logic [15:0] wait_casc;
  logic        wait_late;
  logic [21:0] switch_sample;
  logic [18:0] delta_u;
  logic [18:0] delta_v;
  logic        spaced;
  logic        rate_ok;
  logic [23:0] carrier;
  logic [23:0] carrier_addend;
  logic [3:0]  step;

  logic [17:0] prev_u;
  logic [17:0] prev_v;
  logic [21:0] epoch_next;       // previous epoch plus 1,024
  logic        prev_valid;

  logic signed [19:0] limit;
  logic signed [19:0] delta_u_wide;
  logic signed [19:0] delta_v_wide;
  logic               delta_u_ok;
  logic               delta_v_ok;
  logic               slew_ok;
  logic               apply_hit;
  logic [31:0]        beat_u;
  logic [31:0]        beat_v;
  logic [31:0]        beat_du;
  logic [31:0]        beat_dv;
  logic [31:0]        beat;

  // QUEUED SLOT
  assign queue_epoch = queue[63:42];
  assign queue_bin = queue[41:36];
  assign queue_v = queue[35:18];
  assign queue_u = queue[17:0];

  assign accept = pnt_valid && pnt_ready;
  assign move = queue_full && !wait_full;

  // An empty slot may load whatever the port carries, so the wide load
  // enable comes from a flop and not from pnt_valid.
  always_ff @(posedge clk) begin
    if (queue_free)
      queue <= pnt_data;
  end

  // The port's own reset is the core reset taken by one clk flop, which
  // both clears the slot and gates ready: ready falls at the edge at which
  // the port stops taking updates, and rises at the edge after which it
  // takes them again, so it changes only after a rising edge of clk.
  always_ff @(posedge clk) begin
    port_live <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!port_live) begin
      queue_full <= 1'b0;
      queue_free <= 1'b1;
    end else begin
      queue_full <= accept || (queue_full && !move);
      queue_free <= !(accept || (queue_full && !move));
    end
  end

  assign pnt_ready = queue_free && port_live;

  // MOVE TO THE WAITING SLOT
  // The queued slot takes a new update at the end of step 1 at the
  // earliest, so the move is spread over the move cycle and step 1. Only
  // what may change meanwhile is sampled in the move cycle itself.
  always_ff @(posedge clk) begin
    if (move) begin
      move_time <= timebase;
      wait_casc <= casc_offset;
      spaced <= prev_valid && (queue_epoch == epoch_next);
    end
  end

  // LATENESS
  assign ahead = queue_epoch - move_time;
  assign late = ahead[21] || (ahead[20:8] == 13'd0);

  always_ff @(posedge clk) begin
    if (step == 4'd1) begin
      wait_u <= queue_u;
      wait_v <= queue_v;
      wait_bin <= queue_bin;
      wait_late <= late;
      delta_u <= {queue_u[17], queue_u} - {prev_u[17], prev_u};
      delta_v <= {queue_v[17], queue_v} - {prev_v[17], prev_v};
      prev_u <= queue_u;
      prev_v <= queue_v;
      epoch_next <= queue_epoch + INTERVAL;
    end
  end

  // Previous-update valid bit
  // Written in step 2 for the update that moved. A timeout of the older
  // epoch between the move and step 2 only clears it early.
  always_ff @(posedge clk) begin
    if (!rst_n)
      prev_valid <= 1'b0;
    else if (step == 4'd2)
      prev_valid <= !wait_late;
    else if (timebase == epoch_next)
      prev_valid <= 1'b0;
  end

  // SWITCH SAMPLE
  // Built over steps 1 to 3 and compared from step 9 on, long before the
  // earliest match 256 cycles after the move.
  always_ff @(posedge clk) begin
    if (step == 4'd1)
      switch_sample <= queue_epoch;
    else if (step == 4'd2 && wait_late)
      switch_sample <= move_time + T_LEAD;
    else if (step == 4'd3)
      switch_sample <= switch_sample + {14'd0, wait_casc[15:8]};
  end

  // SEQUENCE AFTER THE MOVE
  always_ff @(posedge clk) begin
    if (!rst_n)
      step <= 4'd0;
    else if (move)
      step <= 4'd1;
    else if (step == 4'd9)
      step <= 4'd0;
    else if (step != 4'd0)
      step <= step + 4'd1;
  end

  // RATE AND SLEW LIMIT
  assign limit = {2'b00, slew_limit};
  assign delta_u_wide = {delta_u[18], delta_u};
  assign delta_v_wide = {delta_v[18], delta_v};
  assign delta_u_ok = (delta_u_wide <= limit) && (delta_u_wide + limit >= 20'sd0);
  assign delta_v_ok = (delta_v_wide <= limit) && (delta_v_wide + limit >= 20'sd0);
  assign slew_ok = delta_u_ok && delta_v_ok;

  always_ff @(posedge clk) begin
    if (step == 4'd2)
      rate_ok <= spaced && !wait_late && slew_ok;
  end

  // STATUS EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_moved <= 1'b0;
      event_norate <= 1'b0;
      event_late <= 1'b0;
      event_slew <= 1'b0;
    end else begin
      event_moved <= (step == 4'd2);
      event_norate <= (step == 4'd2) && !spaced;
      event_late <= (step == 4'd2) && wait_late;
      event_slew <= (step == 4'd2) && spaced && !wait_late && !slew_ok;
    end
  end

  // CARRIER
  // fcar_base + bin * fcar_step, one bit of bin a cycle in steps 2 to 7
  always_ff @(posedge clk) begin
    if (move) begin
      carrier <= fcar_base;
      carrier_addend <= fcar_step;
    end else if (step >= 4'd2 && step <= 4'd7) begin
      if (wait_bin[step[2:0] - 3'd2])
        carrier <= carrier + carrier_addend;
      carrier_addend <= {carrier_addend[22:0], 1'b0};
    end
  end

  // BROADCAST BEATS
  assign beat_u = {{14{wait_u[17]}}, wait_u};
  assign beat_v = {{14{wait_v[17]}}, wait_v};
  assign beat_du = rate_ok ? {{13{delta_u[18]}}, delta_u} : 32'd0;
  assign beat_dv = rate_ok ? {{13{delta_v[18]}}, delta_v} : 32'd0;

  always_comb begin
    case (step)
      4'd4:    beat = beat_u;
      4'd5:    beat = beat_v;
      4'd6:    beat = beat_du;
      4'd7:    beat = beat_dv;
      4'd8:    beat = {8'd0, carrier};
      default: beat = {10'd0, wait_bin, wait_casc};
    endcase
  end

  always_ff @(posedge clk) begin
    if (step >= 4'd4)
      pt_data <= beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pt_valid <= 1'b0;
    else
      pt_valid <= (step >= 4'd4);
  end

  // APPLY
  assign apply_hit = wait_full && (step == 4'd0) && (timebase == switch_sample);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_full <= 1'b0;
      pt_apply <= 1'b0;
    end else begin
      pt_apply <= apply_hit;
      if (move)
        wait_full <= 1'b1;
      else if (apply_hit)
        wait_full <= 1'b0;
    end
  end

endmodule
