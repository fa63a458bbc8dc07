// Global registers and the configuration bus to the partitions.
module cfg_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [21:0]  timebase,
  input  logic         req_start,
  input  logic         req_we,
  input  logic [23:0]  req_addr,     // decoded by the ring node
  input  logic [31:0]  req_wdata,
  output logic         req_done,
  output logic [31:0]  req_rdata,
  output logic [15:0]  casc_offset,
  output logic         casc_enable,
  output logic [17:0]  slew_limit,
  output logic [23:0]  fcar_base,    // committed pair
  output logic [23:0]  fcar_step,
  input  logic         event_moved,
  input  logic         event_norate,
  input  logic         event_late,
  input  logic         event_slew,
  output logic [7:0]   cfg_sel,
  output logic         cfg_we,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   row_ack,
  input  logic [127:0] row_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D545444;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] DECODE = 2'd1;
  localparam logic [1:0] ACCESS = 2'd2;

  localparam logic [3:0] REG_ID = 4'h0;
  localparam logic [3:0] REG_CASC_OFFSET = 4'h1;
  localparam logic [3:0] REG_FCAR_BASE = 4'h2;
  localparam logic [3:0] REG_FCAR_STEP = 4'h3;
  localparam logic [3:0] REG_CTRL = 4'h4;
  localparam logic [3:0] REG_SLEW_LIMIT = 4'h5;
  localparam logic [3:0] REG_STATUS = 4'h6;
  localparam logic [3:0] REG_LATE_COUNT = 4'h7;
  localparam logic [3:0] REG_SLEW_COUNT = 4'h8;
  localparam logic [3:0] REG_TIMEBASE = 4'h9;
  localparam logic [3:0] REG_PNT_COUNT = 4'hA;

  logic [1:0]  state;
  logic        space;          // 0 global, 1 partition window
  logic [15:0] offset;
  logic        partitions_live;
  logic [2:0]  part;
  logic [1:0]  row;
  logic        global_hit;
  logic [3:0]  index;
  logic        global_write;
  logic [31:0] global_rdata;
  logic [31:0] part_rdata;
  logic        finish;

  logic [23:0] fcar_base_staged;
  logic [2:0]  status;
  logic [15:0] late_count;
  logic [15:0] slew_count;
  logic [15:0] pnt_count;

  // REQUEST CAPTURE
  // The request words belong to the ring clock and are still only while
  // the crossing holds its request, so they are copied at the start.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_start) begin
      space <= req_addr[16];
      offset <= req_addr[15:0];
      cfg_we <= req_we;
      cfg_wdata <= req_wdata;
    end
  end

  assign cfg_addr = offset[11:0];
  assign part = offset[14:12];
  assign row = offset[14:13];

  // The partitions leave reset four cycles after the spine, so their
  // window stays closed for the first 16 cycles.
  always_ff @(posedge clk) begin
    if (!rst_n)
      partitions_live <= 1'b0;
    else if (timebase[4])
      partitions_live <= 1'b1;
  end

  // ACCESS SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      cfg_sel <= 8'd0;
    end else begin
      cfg_sel <= 8'd0;
      case (state)
        IDLE: begin
          if (req_start)
            state <= DECODE;
        end
        DECODE: begin
          if (!space) begin
            state <= IDLE;
          end else if (partitions_live) begin
            cfg_sel[part] <= 1'b1;
            state <= ACCESS;
          end
        end
        ACCESS: begin
          if (row_ack[row])
            state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign part_rdata = row_rdata[32*row +: 32];

  // RESPONSE
  // The response word stays still until the next request, so the crossing
  // holds it from here.
  assign finish = (state == DECODE && !space) || (state == ACCESS && row_ack[row]);

  always_ff @(posedge clk) begin
    if (!rst_n)
      req_done <= 1'b0;
    else
      req_done <= finish;
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      if (cfg_we)
        req_rdata <= 32'd0;
      else if (space)
        req_rdata <= part_rdata;
      else
        req_rdata <= global_rdata;
    end
  end

  // GLOBAL DECODE
  assign global_hit = (offset[15:6] == 10'd0);
  assign index = offset[5:2];
  assign global_write = (state == DECODE) && !space && cfg_we && global_hit;

  always_comb begin
    global_rdata = 32'd0;
    if (global_hit) begin
      case (index)
        REG_ID:          global_rdata = ID_VALUE;
        REG_CASC_OFFSET: global_rdata = {16'd0, casc_offset};
        REG_FCAR_BASE:   global_rdata = {8'd0, fcar_base_staged};
        REG_FCAR_STEP:   global_rdata = {8'd0, fcar_step};
        REG_CTRL:        global_rdata = {31'd0, casc_enable};
        REG_SLEW_LIMIT:  global_rdata = {14'd0, slew_limit};
        REG_STATUS:      global_rdata = {29'd0, status};
        REG_LATE_COUNT:  global_rdata = {16'd0, late_count};
        REG_SLEW_COUNT:  global_rdata = {16'd0, slew_count};
        REG_TIMEBASE:    global_rdata = {10'd0, timebase};
        REG_PNT_COUNT:   global_rdata = {16'd0, pnt_count};
        default:         global_rdata = 32'd0;
      endcase
    end
  end

  // WRITABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      casc_offset <= 16'd0;
      fcar_base_staged <= 24'd0;
      fcar_base <= 24'd0;
      fcar_step <= 24'd0;
      casc_enable <= 1'b0;
      slew_limit <= 18'h3FFFF;
    end else if (global_write) begin
      case (index)
        REG_CASC_OFFSET: casc_offset <= cfg_wdata[15:0];
        REG_FCAR_BASE:   fcar_base_staged <= cfg_wdata[23:0];
        REG_CTRL:        casc_enable <= cfg_wdata[0];
        REG_SLEW_LIMIT:  slew_limit <= cfg_wdata[17:0];
        REG_FCAR_STEP: begin
          fcar_step <= cfg_wdata[23:0];
          fcar_base <= fcar_base_staged;
        end
        default: ;
      endcase
    end
  end

  // STATUS AND COUNTERS
  // An event in the cycle of a clearing write is kept, so no event is lost.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 3'd0;
      late_count <= 16'd0;
      slew_count <= 16'd0;
      pnt_count <= 16'd0;
    end else begin
      if (global_write && index == REG_STATUS)
        status <= (status & ~cfg_wdata[2:0]) | {event_slew, event_late, event_norate};
      else
        status <= status | {event_slew, event_late, event_norate};

      if (global_write && index == REG_LATE_COUNT)
        late_count <= {15'd0, event_late};
      else if (event_late && late_count != 16'hFFFF)
        late_count <= late_count + 16'd1;

      if (global_write && index == REG_SLEW_COUNT)
        slew_count <= {15'd0, event_slew};
      else if (event_slew && slew_count != 16'hFFFF)
        slew_count <= slew_count + 16'd1;

      if (event_moved)
        pnt_count <= pnt_count + 16'd1;
    end
  end

endmodule
