// Geometry unit: turns each pointing update into the delay and phase tracks of the four channels.
module geom (
  input  logic        clk,
  input  logic        reset,
  input  logic        update_valid,
  input  logic [31:0] update_data,
  input  logic        config_select,
  input  logic        config_write,
  input  logic [11:2] config_address,
  input  logic [31:0] config_data,
  output logic        config_done,
  output logic [31:0] config_read_data,
  output logic [31:0] result_delay,
  output logic [31:0] result_rate,
  output logic [31:0] result_phase,
  output logic [3:0]  store_delay,
  output logic [3:0]  store_phase,
  output logic [3:0]  store_phase_rate,
  output logic        results_ready
);

  localparam logic [31:0] DELAY_MAX = 32'hE000_0000;

  // UPDATE BEATS
  logic [2:0]         beat;
  logic signed [17:0] u;
  logic signed [17:0] v;
  logic signed [18:0] du;
  logic signed [18:0] dv;
  logic [23:0]        carrier;
  logic [5:0]         bin;
  logic [15:0]        cascade;
  logic               start;

  always_ff @(posedge clk) begin
    if (reset || !update_valid || beat == 3'd5)
      beat <= '0;
    else
      beat <= beat + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      case (beat)
        3'd0: u <= update_data[17:0];
        3'd1: v <= update_data[17:0];
        3'd2: du <= update_data[18:0];
        3'd3: dv <= update_data[18:0];
        3'd4: carrier <= update_data[23:0];
        default: begin
          bin <= update_data[21:16];
          cascade <= update_data[15:0];
        end
      endcase
    end
  end

  assign start = update_valid && beat == 3'd5 && !reset;

  // SEQUENCE
  // Each channel: read its calibration word, x*u + y*v, clamp the delay,
  // x*du + y*dv, clamp the rate, then the phase and phase rate products.
  typedef enum logic [3:0] {
    IDLE,
    READ,
    WAIT_MACRO,
    WAIT_DATA,
    FETCH,
    MUL_XU,
    MUL_YV,
    CLAMP_DELAY,
    MUL_XDU,
    MUL_YDV,
    END_POINT,
    CLAMP_RATE,
    MUL_PHASE,
    STORE_PHASE,
    MUL_PHASE_RATE,
    STORE_PHASE_RATE
  } step_t;

  step_t      step;
  logic [1:0] channel;
  logic [2:0] digits_left;
  logic       last_digit;
  logic       last_channel;
  logic       reads_pending;

  assign last_digit = digits_left == 3'd1;
  assign last_channel = channel == 2'd3;

  always_ff @(posedge clk) begin
    if (reset) begin
      step <= IDLE;
    end else if (start) begin
      step <= READ;
    end else begin
      case (step)
        IDLE:
          step <= IDLE;
        READ:
          step <= WAIT_MACRO;
        WAIT_MACRO:
          step <= WAIT_DATA;
        WAIT_DATA:
          step <= FETCH;
        FETCH:
          step <= MUL_XU;
        MUL_XU:
          if (last_digit)
            step <= MUL_YV;
        MUL_YV:
          if (last_digit)
            step <= CLAMP_DELAY;
        CLAMP_DELAY:
          step <= MUL_XDU;
        MUL_XDU:
          if (last_digit)
            step <= MUL_YDV;
        MUL_YDV:
          if (last_digit)
            step <= END_POINT;
        END_POINT:
          step <= CLAMP_RATE;
        CLAMP_RATE:
          step <= MUL_PHASE;
        MUL_PHASE:
          if (last_digit)
            step <= STORE_PHASE;
        STORE_PHASE:
          step <= MUL_PHASE_RATE;
        MUL_PHASE_RATE:
          if (last_digit)
            step <= STORE_PHASE_RATE;
        default:
          if (last_channel)
            step <= IDLE;
          else
            step <= READ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      channel <= '0;
    else if (step == STORE_PHASE_RATE)
      channel <= channel + 2'd1;
  end

  // The macro belongs to the geometry unit from the last beat until the
  // fourth calibration word has been read.
  always_ff @(posedge clk) begin
    if (reset)
      reads_pending <= 1'b0;
    else if (start)
      reads_pending <= 1'b1;
    else if (step == READ && last_channel)
      reads_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reset)
      results_ready <= 1'b0;
    else
      results_ready <= step == STORE_PHASE_RATE && last_channel && !start;
  end

  // CALIBRATION WORD
  logic [63:0]        calibration;
  logic signed [15:0] position_x;
  logic signed [15:0] position_y;
  logic [15:0]        phase_offset;

  always_ff @(posedge clk) begin
    if (step == FETCH) begin
      position_x <= calibration[15:0];
      position_y <= calibration[31:16];
      phase_offset <= calibration[63:48];
    end
  end

  // MULTIPLIER
  // One radix-16 digit of the serial operand per cycle, least significant
  // first, into a 40-bit accumulator. The phase products are needed only
  // modulo 2^40, so their high bits are dropped.
  logic signed [39:0] accumulator;
  logic [39:0]        multiplicand;
  logic [23:0]        multiplier;
  logic               signed_operand;
  logic signed [4:0]  digit;
  logic signed [39:0] product_sum;
  logic               multiplying;

  assign digit = {signed_operand && last_digit && multiplier[3], multiplier[3:0]};
  assign product_sum = accumulator + $signed(multiplicand) * digit;
  assign multiplying = step == MUL_XU || step == MUL_YV || step == MUL_XDU || step == MUL_YDV
                       || step == MUL_PHASE || step == MUL_PHASE_RATE;

  logic        load_operands;
  logic [39:0] next_multiplicand;
  logic [23:0] next_multiplier;
  logic [2:0]  next_digits;
  logic        next_signed;
  logic        preload;
  logic [39:0] next_accumulator;
  logic [16:0] offset_sum;
  logic [31:0] delay;
  logic [31:0] rate;

  assign offset_sum = {1'b0, calibration[47:32]} + {1'b0, cascade};

  always_comb begin
    load_operands = 1'b0;
    next_multiplicand = '0;
    next_multiplier = '0;
    next_digits = 3'd4;
    next_signed = 1'b1;
    preload = 1'b0;
    next_accumulator = '0;
    case (step)
      FETCH: begin
        load_operands = 1'b1;
        next_multiplicand = 40'(u);
        next_multiplier = {8'd0, calibration[15:0]};
        preload = 1'b1;
        next_accumulator = {6'd0, offset_sum, 17'd0};
      end
      MUL_XU: begin
        load_operands = last_digit;
        next_multiplicand = 40'(v);
        next_multiplier = {8'd0, position_y};
      end
      CLAMP_DELAY: begin
        load_operands = 1'b1;
        next_multiplicand = 40'(du);
        next_multiplier = {8'd0, position_x};
        preload = 1'b1;
      end
      MUL_XDU: begin
        load_operands = last_digit;
        next_multiplicand = 40'(dv);
        next_multiplier = {8'd0, position_y};
      end
      CLAMP_RATE: begin
        load_operands = 1'b1;
        next_multiplicand = {8'd0, delay} - {8'd0, cascade, 16'd0};
        next_multiplier = carrier;
        next_digits = 3'd6;
        next_signed = 1'b0;
        preload = 1'b1;
        next_accumulator = {phase_offset, 24'd0};
      end
      STORE_PHASE: begin
        load_operands = 1'b1;
        next_multiplicand = 40'($signed(rate));
        next_multiplier = carrier;
        next_digits = 3'd6;
        next_signed = 1'b0;
        preload = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (multiplying) begin
      accumulator <= product_sum;
      multiplicand <= multiplicand << 4;
      multiplier <= multiplier >> 4;
      digits_left <= digits_left - 3'd1;
    end
    if (load_operands) begin
      multiplicand <= next_multiplicand;
      multiplier <= next_multiplier;
      digits_left <= next_digits;
      signed_operand <= next_signed;
    end
    if (preload)
      accumulator <= next_accumulator;
  end

  // CLAMPS
  // The accumulator holds 2*d_raw after MUL_YV and r_raw << 11 after MUL_YDV.
  logic               delay_low;
  logic               delay_high;
  logic signed [28:0] raw_rate;
  logic signed [39:0] end_point;
  logic               end_low;
  logic               end_high;
  logic               delay_clamped;
  logic               rate_low;
  logic               rate_high;

  assign delay_low = accumulator[39];
  assign delay_high = !accumulator[39] && accumulator[38:1] > 38'(DELAY_MAX);
  assign raw_rate = accumulator[39:11];
  assign end_point = $signed({8'd0, delay}) + (40'(raw_rate) <<< 10);
  assign end_low = end_point[39];
  assign end_high = !end_point[39] && end_point[38:0] > 39'(DELAY_MAX);

  always_ff @(posedge clk) begin
    case (step)
      CLAMP_DELAY: begin
        if (delay_low)
          delay <= '0;
        else if (delay_high)
          delay <= DELAY_MAX;
        else
          delay <= accumulator[32:1];
        delay_clamped <= delay_low || delay_high;
      end
      END_POINT: begin
        rate <= 32'(raw_rate);
        rate_low <= end_low;
        rate_high <= end_high;
      end
      CLAMP_RATE: begin
        if (rate_high)
          rate <= (DELAY_MAX - delay) >> 10;
        else if (rate_low)
          rate <= -(delay >> 10);
      end
      default: begin
      end
    endcase
  end

  // RESULTS
  assign result_delay = delay;
  assign result_rate = rate;
  assign result_phase = accumulator[39:8];

  always_comb begin
    store_delay = '0;
    store_phase = '0;
    store_phase_rate = '0;
    store_delay[channel] = step == STORE_PHASE;
    store_phase[channel] = step == STORE_PHASE;
    store_phase_rate[channel] = step == STORE_PHASE_RATE;
  end

  // CONFIGURATION REQUESTS
  // CAL_HI writes and calibration reads wait for the macro. Everything else
  // is answered in the cycle after the select.
  logic       accept;
  logic       calibration_access;
  logic       count_access;
  logic       high_half;
  logic       needs_macro;
  logic       request_pending;
  logic       request_write;
  logic       request_high;
  logic [7:0] request_word;
  logic       config_grant;
  logic [3:1] read_wait;

  assign accept = config_select && !reset;
  assign calibration_access = !config_address[11];
  assign count_access = config_address == 10'h200;
  assign high_half = config_address[2];
  assign needs_macro = calibration_access && (high_half || !config_write);
  assign config_grant = request_pending && !reads_pending;

  always_ff @(posedge clk) begin
    if (reset)
      request_pending <= 1'b0;
    else if (accept && needs_macro)
      request_pending <= 1'b1;
    else if (config_grant)
      request_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      request_write <= config_write;
      request_high <= high_half;
      request_word <= config_address[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      read_wait <= '0;
    else
      read_wait <= {read_wait[2:1], config_grant && !request_write};
  end

  // CLAMP COUNT
  // A clear and an increment in one cycle leave the count at one.
  logic [15:0] clamp_count;
  logic [15:0] clamp_base;
  logic        clamp_increment;

  assign clamp_base = (accept && count_access && config_write) ? 16'd0 : clamp_count;
  assign clamp_increment = step == CLAMP_RATE && (delay_clamped || rate_low || rate_high);

  always_ff @(posedge clk) begin
    if (reset)
      clamp_count <= '0;
    else if (clamp_increment && clamp_base != 16'hFFFF)
      clamp_count <= clamp_base + 16'd1;
    else
      clamp_count <= clamp_base;
  end

  // RESPONSE
  assign config_done = (accept && !needs_macro) || (config_grant && request_write) || read_wait[3];

  always_comb begin
    if (read_wait[3])
      config_read_data = request_high ? calibration[63:32] : calibration[31:0];
    else if (accept && count_access && !config_write)
      config_read_data = {16'd0, clamp_count};
    else
      config_read_data = '0;
  end

  // CALIBRATION MACRO
  logic       macro_access;
  logic [7:0] macro_address;

  assign macro_access = step == READ || config_grant;
  assign macro_address = config_grant ? request_word : {bin, channel};

  cal_ram u_calibration (
    .clk       (clk),
    .reset     (reset),
    .access    (macro_access),
    .write     (config_grant && request_write),
    .address   (macro_address),
    .load_low  (accept && calibration_access && config_write && !high_half),
    .load_high (accept && calibration_access && config_write && high_half),
    .half_word (config_data),
    .read_data (calibration)
  );

endmodule
