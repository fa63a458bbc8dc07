// Read side of one sample buffer: the running and the shadow tap windows and their word fetches.
module tap_window #(
  parameter int FARROW_TAPS = 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [8:0]                sample_index,
  input  logic [8:0]                lead_position,
  input  logic [8:0]                position,
  input  logic [7:0]                fraction,
  input  logic [7:0]                pending_delay,
  input  logic                      shadow_arm,
  input  logic                      fetch_hold,
  input  logic                      window_swap,
  input  logic [47:0]               newest_word,
  input  logic [47:0]               read_data,
  output logic                      read_enable,
  output logic [6:0]                read_word,
  output logic [12*FARROW_TAPS-1:0] taps,
  output logic [7:0]                tap_fraction
);

  localparam int HALF = (FARROW_TAPS + 1) / 2;
  localparam int LOOKAHEAD = FARROW_TAPS - HALF - 1;
  localparam int WORDS = (FARROW_TAPS + 2) / 4 + 1;

  // Word indices are kept modulo 128 (twice the buffer), so that a signed
  // 7-bit difference orders any two words that the windows can hold.
  logic [6:0] newest;

  assign newest = sample_index[8:2] - 7'd1;

  // RUNNING WINDOW FETCH
  // Words are fetched in order. A word is fetched once it is written and once
  // its slot is free four cycles on, which the lead position tells.
  logic [6:0] main_next;
  logic [6:0] main_limit;
  logic [6:0] main_written;
  logic [6:0] main_room;
  logic       main_fetch;

  assign main_limit = lead_position[8:2] + 7'd3;
  assign main_written = newest - main_next;
  assign main_room = main_limit - main_next;
  // In the four cycles before a swap the running window's reads would land
  // after it, so they are held and the shadow has the port to itself.
  assign main_fetch = !main_written[6] && !main_room[6] && !fetch_hold;

  // SHADOW WINDOW FETCH
  logic       shadow_active;
  logic [8:0] shadow_lead;
  logic [8:0] shadow_start;
  logic [8:0] shadow_trail;
  logic [6:0] shadow_next;
  logic [6:0] shadow_limit;
  logic [6:0] shadow_written;
  logic [6:0] shadow_room;
  logic       shadow_fetch;
  logic [6:0] shadow_next_value;

  assign shadow_start = sample_index - 9'(LOOKAHEAD + HALF) - {1'b0, pending_delay};
  // The running window may trail the shadow by one sample once it steps, so
  // the shadow frees a slot only when one sample less would free it too.
  assign shadow_trail = shadow_lead - 9'd1;
  assign shadow_limit = shadow_trail[8:2] + 7'd3;
  assign shadow_written = newest - shadow_next;
  assign shadow_room = shadow_limit - shadow_next;
  assign shadow_fetch = shadow_active && !shadow_written[6] && !shadow_room[6] && !main_fetch;
  assign shadow_next_value = shadow_fetch ? shadow_next + 7'd1 : shadow_next;

  always_ff @(posedge clk) begin
    if (reset)
      shadow_active <= 1'b0;
    else if (shadow_arm)
      shadow_active <= 1'b1;
    else if (window_swap)
      shadow_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shadow_lead <= '0;
      shadow_next <= '0;
    end else if (shadow_arm) begin
      shadow_lead <= shadow_start;
      shadow_next <= shadow_start[8:2] - 7'd1;
    end else if (shadow_active) begin
      shadow_lead <= shadow_lead + 9'd1;
      shadow_next <= shadow_next_value;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      main_next <= '0;
    else if (window_swap)
      main_next <= shadow_next_value;
    else if (main_fetch)
      main_next <= main_next + 7'd1;
  end

  // READ REQUEST
  assign read_enable = main_fetch || shadow_fetch;
  assign read_word = main_fetch ? main_next : shadow_next;

  // WORDS IN FLIGHT
  // A read lands three cycles after its request. At the swap the shadow's
  // reads are handed to the running window and the running window's are dropped.
  logic [3:1] land_main;
  logic [3:1] land_shadow;
  logic [3:1][1:0] land_slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      land_main <= '0;
      land_shadow <= '0;
    end else if (window_swap) begin
      land_main <= {land_shadow[2:1], shadow_fetch};
      land_shadow <= '0;
    end else begin
      land_main <= {land_main[2:1], main_fetch};
      land_shadow <= {land_shadow[2:1], shadow_fetch};
    end
  end

  always_ff @(posedge clk) begin
    land_slot[1] <= read_word[1:0];
    land_slot[2] <= land_slot[1];
    land_slot[3] <= land_slot[2];
  end

  // WORD SLOTS
  // Word w is kept in slot w mod 4. A shadow read that lands in the swap
  // cycle goes straight to the running window.
  logic [3:0][47:0] main_slot;
  logic [3:0][47:0] shadow_slot;
  logic [3:0]       main_landing;
  logic [3:0]       shadow_landing;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      main_landing[slot] = land_main[3] && land_slot[3] == 2'(slot);
      shadow_landing[slot] = land_shadow[3] && land_slot[3] == 2'(slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (shadow_landing[slot])
        shadow_slot[slot] <= read_data;
      if (window_swap && !shadow_landing[slot])
        main_slot[slot] <= shadow_slot[slot];
      else if (window_swap || main_landing[slot])
        main_slot[slot] <= read_data;
    end
  end

  // TAP SELECT
  // The newest word comes from the write register
  logic [48*WORDS-1:0]      span;
  logic [48*WORDS-1:0]      span_shifted;
  logic [6:0]               span_word;

  always_comb begin
    for (int word = 0; word < WORDS; word++) begin
      span_word = position[8:2] + 7'(word);
      if (span_word == newest)
        span[48*word +: 48] = newest_word;
      else
        span[48*word +: 48] = main_slot[span_word[1:0]];
    end
    span_shifted = span >> (12 * position[1:0]);
  end

  always_ff @(posedge clk) begin
    taps <= span_shifted[12*FARROW_TAPS-1:0];
    tap_fraction <= fraction;
  end

endmodule
