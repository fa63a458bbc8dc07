// Four-phase crossing of register requests between ring_clk and clk.
module ring_cdc (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // synchronized ring reset
  input  logic        ring_request,    // held until ring_done
  input  logic        ring_we,
  input  logic [23:0] ring_addr,
  input  logic [31:0] ring_wdata,
  output logic        ring_done,
  output logic        ring_error,
  output logic [31:0] ring_rdata,
  input  logic        clk,
  input  logic        rst_n,           // synchronized core reset
  output logic        core_start,
  output logic        core_we,
  output logic [23:0] core_addr,
  output logic [31:0] core_wdata,
  input  logic        core_done,
  input  logic [31:0] core_rdata       // still from core_done to the next start
);

  logic        request_level;
  logic        ack_seen;
  logic        flag_seen;
  logic        flag_ack;

  logic        request_seen;
  logic        ring_live;
  logic        flag_ack_seen;
  logic        reset_flag;
  logic        reset_pending;
  logic        armed;
  logic        busy;
  logic        dropped;
  logic        ack_level;

  // RING SIDE
  sync2 u_ack_sync (
    .clk (ring_clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync2 u_flag_sync (
    .clk (ring_clk),
    .d   (reset_flag),
    .q   (flag_seen)
  );

  // A request is started only when both levels are low. While the core's
  // reset flag is seen, a waiting or crossing request ends with an error.
  // The flag is acknowledged only once the request level is low, so the
  // core never sees the flag withdrawn while an errored request stands.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request_level <= 1'b0;
      flag_ack <= 1'b0;
    end else begin
      flag_ack <= flag_seen && !request_level;
      if (request_level) begin
        if (flag_seen || ack_seen)
          request_level <= 1'b0;
      end else if (ring_request && !ack_seen && !flag_seen) begin
        request_level <= 1'b1;
      end
    end
  end

  assign ring_done = ring_request && (flag_seen || (request_level && ack_seen));
  assign ring_error = flag_seen;
  assign ring_rdata = core_rdata;

  // Request words stay still while the request level is high, and the
  // response word from core_done until the next start.
  assign core_we = ring_we;
  assign core_addr = ring_addr;
  assign core_wdata = ring_wdata;

  // CORE SIDE
  sync2 u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_seen)
  );

  sync2 u_ring_live_sync (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_live)
  );

  sync2 u_flag_ack_sync (
    .clk (clk),
    .d   (flag_ack),
    .q   (flag_ack_seen)
  );

  // Core reset flag
  // The flag is held until the ring side has acknowledged it, so that a
  // reset shorter than a ring_clk cycle is still seen there. It is a
  // four-phase level of its own and rises only while its acknowledge is
  // low, so a reset that meets the tail of an earlier acknowledge waits in
  // reset_pending instead of being cleared by it.
  always_ff @(posedge clk) begin
    if (reset_flag)
      reset_pending <= 1'b0;
    else if (!rst_n)
      reset_pending <= 1'b1;

    if (reset_flag) begin
      if (rst_n && flag_ack_seen)
        reset_flag <= 1'b0;
    end else if ((reset_pending || !rst_n) && !flag_ack_seen) begin
      reset_flag <= 1'b1;
    end
  end

  // Requests
  // A request is performed only if it rose after the core reset and after
  // any ring reset, and never while the ring side may still answer it with
  // an error.
  assign core_start = !busy && !ack_level && armed && request_seen && ring_live && !reset_flag && !reset_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      busy <= 1'b0;
      dropped <= 1'b0;
      ack_level <= 1'b0;
    end else begin
      if (core_start)
        armed <= 1'b0;
      else if (!request_seen && ring_live)
        armed <= 1'b1;

      if (core_start) begin
        busy <= 1'b1;
        dropped <= 1'b0;
      end else if (busy) begin
        if (core_done)
          busy <= 1'b0;
        if (!request_seen || !ring_live)
          dropped <= 1'b1;
      end

      // Answer unless dropped
      if (busy && core_done && !dropped && request_seen && ring_live)
        ack_level <= 1'b1;
      else if (!request_seen)
        ack_level <= 1'b0;
    end
  end

endmodule
