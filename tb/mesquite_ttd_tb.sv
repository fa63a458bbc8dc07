// Self-checking testbench of the beamformer, replaying one case of tests/cases/top.
module mesquite_ttd_tb;

  localparam int MAX_LINES = 65536;
  localparam int MAX_OPERATIONS = 4096;
  localparam int PRE_CYCLES = 112;         // core cycles before cycle 0
  localparam real RING_PERIOD_NS = 8.0;
  localparam real RING_PHASE_NS = 3.301;   // odd picoseconds, so no ring edge meets a clk edge
  localparam int RING_RELEASE_CYCLE = 4;
  localparam int RESPONSE_TIMEOUT = 2000;  // ring cycles
  localparam int GLOBAL_ACCESS_MIN = 63;   // clk cycles of a ring access on an idle core, global register
  localparam int GLOBAL_ACCESS_MAX = 64;
  localparam int WINDOW_ACCESS_MIN = 72;   // and partition window
  localparam int WINDOW_ACCESS_MAX = 73;
  localparam int QUIET_CYCLES = 24;
  localparam int CASCADE_LATENCY = 3;
  localparam int LATENCY_LIMIT = 28;
  localparam int BUFFER_SAMPLES = 256;
  localparam int IMPULSE_WINDOW = 64;
  localparam int SHOWN = 20;
  localparam logic [31:0] ID_VALUE = 32'h4D545444;

  // Register offsets of the global space
  localparam logic [23:0] ID = 24'h000000;
  localparam logic [23:0] CASC_OFFSET = 24'h000004;
  localparam logic [23:0] FCAR_BASE = 24'h000008;
  localparam logic [23:0] FCAR_STEP = 24'h00000C;
  localparam logic [23:0] CTRL = 24'h000010;
  localparam logic [23:0] SLEW_LIMIT = 24'h000014;
  localparam logic [23:0] STATUS = 24'h000018;
  localparam logic [23:0] LATE_COUNT = 24'h00001C;
  localparam logic [23:0] SLEW_COUNT = 24'h000020;
  localparam logic [23:0] TIMEBASE = 24'h000024;
  localparam logic [23:0] PNT_COUNT = 24'h000028;

  // Ring operation codes
  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_DONE = 2'd2;
  localparam logic [1:0] OP_ERROR = 2'd3;

  // CLOCKS AND RESETS
  real period_ns = 0.888889;
  logic clk = 1'b1;
  logic ring_clk = 1'b0;
  logic line_rst_n = 1'b0;                 // from the case
  logic extra_rst_n = 1'b1;                // from the procedural checks
  logic ring_rst_n = 1'b0;
  wire rst_n = line_rst_n & extra_rst_n;

  // DUT PORTS
  logic [383:0] smp_in = '0;
  logic casc_in_valid = 1'b0;
  logic [15:0] casc_in_i = '0;
  logic [15:0] casc_in_q = '0;
  wire beam_out_valid;
  wire [15:0] beam_out_i;
  wire [15:0] beam_out_q;
  logic pnt_valid = 1'b0;
  logic [63:0] pnt_data = '0;
  wire pnt_ready;
  logic ring_in_valid = 1'b0;
  logic ring_in_sop = 1'b0;
  logic [31:0] ring_in_data = '0;
  wire ring_out_valid;
  wire ring_out_sop;
  wire [31:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [51:0] scan_in = '0;
  wire [51:0] scan_out;

  mesquite_ttd dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_in         (smp_in),
    .casc_in_valid  (casc_in_valid),
    .casc_in_i      (casc_in_i),
    .casc_in_q      (casc_in_q),
    .beam_out_valid (beam_out_valid),
    .beam_out_i     (beam_out_i),
    .beam_out_q     (beam_out_q),
    .pnt_valid      (pnt_valid),
    .pnt_data       (pnt_data),
    .pnt_ready      (pnt_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sop    (ring_in_sop),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sop   (ring_out_sop),
    .ring_out_data  (ring_out_data)
  );

  // CASE FILES
  string test = "";
  logic [483:0] stimulus [0:MAX_LINES-1];
  logic [35:0] expected [0:MAX_LINES-1];
  logic [63:0] operations [0:MAX_OPERATIONS-1];
  logic [31:0] meta [0:1];
  int lines = 0;

  // VERDICT
  int errors = 0;
  int mismatches = 0;

  task automatic report_error(input string text);
    errors++;
    if (errors <= SHOWN)
      $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  task automatic step(input string text);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, text);
  endtask

  // CORE SIDE STATE
  int cycle = -PRE_CYCLES - 1;             // counted at each clk falling edge
  logic [1:0] reset_sync = 2'b00;          // the synchronizer of the specification
  logic running = 1'b0;
  logic running_before = 1'b0;
  int model_time = 0;
  int valid_time = -1;                     // timebase at which beam_out_valid first rose
  int core_resets = 0;
  int fall_cycle = -PRE_CYCLES;            // core cycle in which rst_n last fell
  int release_cycle = -PRE_CYCLES - 2;     // first core cycle after the last release
  realtime ready_changes [$];              // times at which pnt_ready changed
  int rise_ring_cycle = 0;                 // ring cycle in which rst_n last rose
  int fall_ring_cycle = 0;
  logic random_traffic = 1'b0;
  logic zero_delay = 1'b0;                 // no update since the bench's own reset
  logic [383:0] traffic [0:1023];          // random samples after the case, by cycle
  int zero_delay_checks = 0;
  logic steering = 1'b0;                   // an update of the bench's own has been accepted
  int steer_epoch = 0;
  logic offer_update = 1'b0;
  logic [63:0] offered = '0;
  int lane_delay [0:31];                   // u16.8 samples
  int lane_phase [0:31];                   // rotator address
  int sine [0:64];
  int steered_checks = 0;

  // LATENCY AND THROUGHPUT
  int impulse_cycle [0:255];
  int impulse_lane [0:255];
  int impulses = 0;
  int impulse_next = 0;
  int lane_latency [0:31];
  int latency_low = 1 << 30;
  int latency_high = -1;
  int first_valid_cycle = -1;
  int valid_cycles = 0;

  // RING SIDE STATE
  typedef struct packed {
    logic valid;
    logic sop;
    logic [31:0] data;
    logic forward;
    logic [31:0] forward_data;
  } ring_beat;

  typedef struct packed {
    logic sop;
    logic [31:0] data;
    int cycle;
  } seen_beat;

  int ring_cycle = 0;                      // counted at each ring_clk falling edge
  ring_beat send_queue [$];
  seen_beat node_beats [$];
  logic [32:0] forward_expected [int];
  int last_sent_cycle = 0;
  int quiet_from = 1 << 30;
  int quiet_to = -1;
  logic ring_reset_hold = 1'b0;            // set by the master, applied between edges
  int ring_fall_cycle = 0;
  int ring_rise_cycle = 0;
  int ring_resets = 0;

  // Ring access durations; index 0 counts global registers, 1 partition windows
  int ring_edge_cycle [0:4095];            // cycle at the ring_clk rising edge of each ring cycle
  int response_ring_cycle = 0;             // ring cycle in which the last response's header was seen
  logic update_offered = 1'b0;             // pnt_valid was high since the core was last in reset
  int access_count [0:1] = '{0, 0};
  int access_low [0:1] = '{1 << 30, 1 << 30};
  int access_high [0:1] = '{-1, -1};

  // CLOCK REFERENCE OF THE RESET SYNCHRONIZER
  always @(posedge clk) begin
    reset_sync <= {reset_sync[0], rst_n};
  end

  always @(negedge rst_n) begin
    core_resets++;
    fall_cycle = cycle;
    fall_ring_cycle = ring_cycle;
  end

  always @(posedge rst_n) begin
    rise_ring_cycle = ring_cycle;
  end

  always @(pnt_ready) begin
    ready_changes.push_back($realtime);
  end

  // STIMULUS FIELDS
  function automatic logic [11:0] lane_of(input logic [383:0] samples, input int lane);
    return samples[12 * lane +: 12];
  endfunction

  function automatic logic background(input int at);
    logic [483:0] line;
    if (beam_out_i == 16'd0 && beam_out_q == 16'd0)
      return 1'b1;
    if (at < CASCADE_LATENCY)
      return 1'b0;
    line = stimulus[at - CASCADE_LATENCY];
    return line[416] && beam_out_i == line[415:400] && beam_out_q == line[399:384];
  endfunction

  // BEAM AT ZERO DELAY
  // With no update since reset the fraction and phase are 0, so a channel passes its sample times 127 / 128
  function automatic int channel_output(input logic [5:0] sample);
    int rounded = ($signed(sample) * 256 * 127 + 8192) >>> 14;
    if (rounded > 127)
      return 127;
    if (rounded < -128)
      return -128;
    return rounded;
  endfunction

  // STEERED BEAM
  // Calibration words with x = y = 0 and a zero carrier give each lane a constant delay and phase,
  // so its output follows from the four-tap Farrow table and the rotator table alone.
  function automatic int farrow(input int x0, input int x1, input int x2, input int x3, input int fraction);
    int c0 = 256 * x2;
    int c1 = -107 * x0 + 323 * x1 - 16 * x2 - 200 * x3;
    int c2 = 6 * x0 + 209 * x1 - 501 * x2 + 286 * x3;
    int c3 = 102 * x0 - 233 * x1 + 217 * x2 - 86 * x3;
    int v2 = c2 + ((fraction * c3) >>> 8);
    int v1 = c1 + ((fraction * v2) >>> 8);
    return c0 + ((fraction * v1) >>> 8);
  endfunction

  function automatic int saturate8(input int value);
    int rounded = (value + 8192) >>> 14;
    if (rounded > 127)
      return 127;
    if (rounded < -128)
      return -128;
    return rounded;
  endfunction

  function automatic int sample_of(input int at, input int lane, input logic quadrature);
    logic [383:0] samples = traffic[at % 1024];
    return quadrature ? int'($signed(samples[12 * lane +: 6])) : int'($signed(samples[12 * lane + 6 +: 6]));
  endfunction

  // Output of one lane for the sample of cycle at, in I (quadrature 0) or Q
  function automatic int steered_output(input int at, input int lane, input logic quadrature);
    int whole = lane_delay[lane] >> 8;
    int fraction = lane_delay[lane] & 255;
    int base = at - whole;
    int y [0:1];
    int quadrant = lane_phase[lane] >> 6;
    int step_in = lane_phase[lane] & 63;
    int sin_value;
    int cos_value;
    for (int part = 0; part < 2; part++)
      y[part] = farrow(sample_of(base - 2, lane, part[0]), sample_of(base - 1, lane, part[0]),
                       sample_of(base, lane, part[0]), sample_of(base + 1, lane, part[0]), fraction);
    case (quadrant)
      0: begin
        sin_value = sine[step_in];
        cos_value = sine[64 - step_in];
      end
      1: begin
        sin_value = sine[64 - step_in];
        cos_value = -sine[step_in];
      end
      2: begin
        sin_value = -sine[step_in];
        cos_value = -sine[64 - step_in];
      end
      default: begin
        sin_value = -sine[64 - step_in];
        cos_value = sine[step_in];
      end
    endcase
    if (quadrature)
      return saturate8(y[1] * cos_value - y[0] * sin_value);
    return saturate8(y[0] * cos_value + y[1] * sin_value);
  endfunction

  task automatic check_zero_delay_beam();
    int latency = valid_time - BUFFER_SAMPLES;
    logic [383:0] samples = traffic[(cycle - latency) % 1024];
    logic steered = steering && model_time - latency >= steer_epoch;
    int sum_i = 0;
    int sum_q = 0;
    for (int k = 0; k < 32; k++) begin
      if (steered) begin
        sum_i += steered_output(cycle - latency, k, 1'b0);
        sum_q += steered_output(cycle - latency, k, 1'b1);
      end else begin
        sum_i += channel_output(samples[12 * k + 6 +: 6]);
        sum_q += channel_output(samples[12 * k +: 6]);
      end
    end
    if (steered)
      steered_checks++;
    else
      zero_delay_checks++;
    if (beam_out_i != 16'(sum_i) || beam_out_q != 16'(sum_q))
      report_error($sformatf("MISMATCH cycle %0d after the bench's own reset: expected beam %0d %0d, got %0d %0d",
                             cycle, sum_i, sum_q, $signed(beam_out_i), $signed(beam_out_q)));
  endtask

  // IMPULSE PREAMBLE
  task automatic find_impulses();
    for (int line = 0; line < lines; line++) begin
      int nonzero = 0;
      int lane = 0;
      for (int k = 0; k < 32; k++) begin
        if (lane_of(stimulus[line][383:0], k) != 12'd0) begin
          nonzero++;
          lane = k;
        end
      end
      // The preamble runs from the first line with one lane until the next line with several
      if (nonzero > 1 && impulses > 0)
        break;
      if (nonzero == 1 && impulses < 256) begin
        impulse_cycle[impulses] = line;
        impulse_lane[impulses] = lane;
        impulses++;
      end
    end
    for (int k = 0; k < 32; k++)
      lane_latency[k] = -1;
  endtask

  task automatic measure_latency();
    int start;
    if (impulse_next >= impulses)
      return;
    start = impulse_cycle[impulse_next];
    if (cycle <= start)
      return;
    if (beam_out_valid && !background(cycle)) begin
      int latency = cycle - start;
      int lane = impulse_lane[impulse_next];
      if (latency > lane_latency[lane])
        lane_latency[lane] = latency;
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      impulse_next++;
    end else if (cycle - start > IMPULSE_WINDOW) begin
      // An impulse that leaves before beam_out_valid rises is not measured
      if (first_valid_cycle >= 0 && first_valid_cycle <= start + 1)
        report_error($sformatf("no beam response to the impulse on lane %0d at cycle %0d", impulse_lane[impulse_next], start));
      impulse_next++;
    end
  endtask

  // CORE CYCLE
  task automatic apply_line(input logic [483:0] line);
    line_rst_n = line[482];
    pnt_valid = line[481];
    pnt_data = line[480:417];
    casc_in_valid = line[416];
    casc_in_i = line[415:400];
    casc_in_q = line[399:384];
    smp_in = line[383:0];
  endtask

  task automatic apply_idle();
    pnt_valid = offer_update;
    pnt_data = offer_update ? offered : '0;
    if (offer_update && pnt_ready && running) begin
      offer_update = 1'b0;
      steering = 1'b1;
    end
    casc_in_valid = 1'b0;
    casc_in_i = '0;
    casc_in_q = '0;
    if (random_traffic) begin
      for (int word = 0; word < 12; word++)
        smp_in[32 * word +: 32] = $urandom;
      traffic[cycle % 1024] = smp_in;
    end else begin
      smp_in = '0;
    end
  endtask

  task automatic compare_line(input int at);
    logic [35:0] line = expected[at];
    logic wrong;
    if (!line[35])
      return;
    wrong = beam_out_valid != line[34] || pnt_ready != line[33];
    if (line[34])
      wrong = wrong || beam_out_i != line[31:16] || beam_out_q != line[15:0];
    if (!wrong)
      return;
    mismatches++;
    report_error($sformatf("MISMATCH cycle %0d: expected valid %0d ready %0d beam %0d %0d, got valid %0d ready %0d beam %0d %0d",
                           at, line[34], line[33], $signed(line[31:16]), $signed(line[15:0]),
                           beam_out_valid, pnt_ready, $signed(beam_out_i), $signed(beam_out_q)));
  endtask

  // Reset behaviour that holds in every run, taken from the specification alone.
  // The cycles after a fall are skipped here; core_reset_checks times the fall of pnt_ready.
  // The port leaves reset one cycle after the core, and its queued slot is then empty.
  task automatic check_reset_rules();
    if (!running && !running_before) begin
      if (pnt_ready)
        report_error($sformatf("pnt_ready is high in cycle %0d while the core is in reset", cycle));
      if (beam_out_valid)
        report_error($sformatf("beam_out_valid is high in cycle %0d while the core is in reset", cycle));
    end
    if (running && !running_before) begin
      if (pnt_ready)
        report_error($sformatf("pnt_ready is high in the first cycle after a core reset (cycle %0d)", cycle));
      if (beam_out_valid)
        report_error($sformatf("beam_out_valid is high in the first cycle after a core reset (cycle %0d)", cycle));
    end
    if (running && running_before && cycle == release_cycle + 1 && fall_cycle < release_cycle && !pnt_ready)
      report_error($sformatf("pnt_ready is low in the second cycle after a core reset (cycle %0d)", cycle));
    if (running && running_before && cycle > fall_cycle + 3 && valid_time >= 0 && beam_out_valid != (model_time >= valid_time))
      report_error($sformatf("beam_out_valid is %0d at timebase %0d (cycle %0d); it rose at timebase %0d after the first reset",
                             beam_out_valid, model_time, cycle, valid_time));
  endtask

  task automatic core_step();
    cycle++;
    running_before = running;
    running = reset_sync[1];
    if (running && !running_before)
      release_cycle = cycle;
    if (!running || !running_before)
      model_time = 0;
    else
      model_time = (model_time + 1) % (1 << 22);

    // SAMPLE
    if (cycle >= 0 && $isunknown({beam_out_valid, pnt_ready}))
      report_error($sformatf("a control output is unknown in cycle %0d", cycle));
    if (cycle == 0 && !(running && !running_before))
      report_error("the bench's cycle 0 is not the first cycle after the reset");
    if (running && beam_out_valid && valid_time < 0) begin
      valid_time = model_time;
      if (valid_time < BUFFER_SAMPLES)
        report_error($sformatf("beam_out_valid rose at timebase %0d, before the buffers can be full", valid_time));
    end
    if (cycle >= 0)
      check_reset_rules();
    if (random_traffic && !running)
      zero_delay = 1'b1;
    if (zero_delay && running && beam_out_valid && model_time >= valid_time)
      check_zero_delay_beam();
    if (cycle >= 0 && cycle < lines) begin
      compare_line(cycle);
      measure_latency();
      if (beam_out_valid && first_valid_cycle < 0)
        first_valid_cycle = cycle;
      if (beam_out_valid)
        valid_cycles++;
    end

    // DRIVE
    if (cycle < -2) begin
      line_rst_n = 1'b0;
      apply_idle();
    end else if (cycle < 0) begin
      line_rst_n = 1'b1;
      apply_idle();
    end else if (cycle < lines) begin
      apply_line(stimulus[cycle]);
    end else begin
      line_rst_n = 1'b1;
      apply_idle();
    end

    // A geometry computation follows only an update offered since the core was last in reset
    if (pnt_valid)
      update_offered = 1'b1;
    else if (!running)
      update_offered = 1'b0;
  endtask

  // RING CYCLE
  // Nothing is judged before the first ring reset has acted
  task automatic monitor_ring();
    seen_beat seen;
    if (ring_cycle <= RING_RELEASE_CYCLE)
      return;
    if ($isunknown({ring_out_valid, ring_out_sop}))
      report_error($sformatf("a ring control output is unknown in ring cycle %0d", ring_cycle));
    if (ring_cycle >= quiet_from && ring_cycle <= quiet_to && ring_out_valid)
      report_error($sformatf("ring_out_valid is high in ring cycle %0d, during a ring reset", ring_cycle));
    if (forward_expected.exists(ring_cycle)) begin
      logic [32:0] wanted = forward_expected[ring_cycle];
      forward_expected.delete(ring_cycle);
      if (!ring_out_valid || ring_out_sop != wanted[32] || ring_out_data != wanted[31:0])
        report_error($sformatf("ring cycle %0d: expected the forwarded beat sop %0d data %08h, got valid %0d sop %0d data %08h",
                               ring_cycle, wanted[32], wanted[31:0], ring_out_valid, ring_out_sop, ring_out_data));
    end else if (ring_out_valid) begin
      seen.sop = ring_out_sop;
      seen.data = ring_out_data;
      seen.cycle = ring_cycle;
      node_beats.push_back(seen);
    end
  endtask

  task automatic ring_step();
    ring_beat beat;
    ring_cycle++;
    monitor_ring();

    // DRIVE
    if (send_queue.size() > 0) begin
      beat = send_queue.pop_front();
      ring_in_valid = beat.valid;
      ring_in_sop = beat.sop;
      ring_in_data = beat.data;
      if (beat.forward)
        forward_expected[ring_cycle + 2] = {beat.sop, beat.forward_data};
      last_sent_cycle = ring_cycle;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_sop = 1'b0;
      ring_in_data = '0;
    end

    // RING RESET
    if (ring_cycle >= RING_RELEASE_CYCLE && !ring_reset_hold && !ring_rst_n) begin
      ring_rst_n = 1'b1;
      ring_rise_cycle = ring_cycle;
      quiet_to = ring_cycle + 3;
    end else if (ring_reset_hold && ring_rst_n) begin
      ring_rst_n = 1'b0;
      ring_resets++;
      ring_fall_cycle = ring_cycle;
      quiet_from = ring_cycle + 3;
      quiet_to = 1 << 30;
    end
  endtask

  always @(negedge clk) begin
    core_step();
  end

  always @(negedge ring_clk) begin
    ring_step();
  end

  // No ring_clk edge meets a clk edge, so cycle is settled at each one
  always @(posedge ring_clk) begin
    ring_edge_cycle[ring_cycle % 4096] = cycle;
  end

  // RING MASTER
  function automatic logic [31:0] header(input logic [1:0] op, input logic [5:0] hop, input logic [23:0] address);
    return {op, hop, address};
  endfunction

  // Queue one two-beat packet; a packet for another node is expected back two cycles later
  task automatic queue_packet(input logic [31:0] head, input logic [31:0] data, input logic forwarded);
    ring_beat beat;
    logic [31:0] passed_head = head;
    if (head[31:30] <= OP_WRITE)
      passed_head[29:24] = head[29:24] - 6'd1;
    beat.valid = 1'b1;
    beat.sop = 1'b1;
    beat.data = head;
    beat.forward = forwarded;
    beat.forward_data = passed_head;
    send_queue.push_back(beat);
    beat.sop = 1'b0;
    beat.data = data;
    beat.forward_data = data;
    send_queue.push_back(beat);
  endtask

  task automatic queue_gap(input int count);
    ring_beat beat;
    beat = '0;
    repeat (count)
      send_queue.push_back(beat);
  endtask

  task automatic wait_sent();
    while (send_queue.size() > 0)
      @(posedge ring_clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count)
      @(posedge ring_clk);
  endtask

  task automatic wait_core_cycle(input int target);
    while (cycle < target)
      @(posedge ring_clk);
  endtask

  task automatic expect_no_node_beat(input string when);
    while (node_beats.size() > 0) begin
      seen_beat seen = node_beats.pop_front();
      report_error($sformatf("unexpected beat from the node in ring cycle %0d (sop %0d data %08h) %s",
                             seen.cycle, seen.sop, seen.data, when));
    end
  endtask

  // Wait for the node's own response to a request for address
  task automatic await_response(input logic [23:0] address, output logic [1:0] op, output logic [31:0] data, output logic answered);
    seen_beat first;
    seen_beat second;
    int waited = 0;
    answered = 1'b0;
    op = OP_ERROR;
    data = '0;
    while (node_beats.size() < 2 && waited < RESPONSE_TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    if (node_beats.size() < 2) begin
      report_error($sformatf("no response to the request for %06h within %0d ring cycles", address, RESPONSE_TIMEOUT));
      expect_no_node_beat("after a timeout");
      return;
    end
    first = node_beats.pop_front();
    second = node_beats.pop_front();
    response_ring_cycle = first.cycle;
    op = first.data[31:30];
    data = second.data;
    answered = 1'b1;
    if (!first.sop || second.sop)
      report_error($sformatf("response beats in ring cycles %0d and %0d have sop %0d and %0d", first.cycle, second.cycle, first.sop, second.sop));
    if (first.data[31:30] < OP_DONE)
      report_error($sformatf("the node sent a request (%08h) in ring cycle %0d, not a response", first.data, first.cycle));
    if (first.data[29:24] != 6'd0)
      report_error($sformatf("response hop is %0d, not 0", first.data[29:24]));
    if (first.data[23:0] != address)
      report_error($sformatf("response address is %06h, not %06h", first.data[23:0], address));
    if (op == OP_ERROR && data != 32'd0)
      report_error($sformatf("error response to %06h carries data %08h", address, data));
  endtask

  // One access of this node; taken is the ring cycle whose closing edge took the data beat
  task automatic access(input logic write, input logic [23:0] address, input logic [31:0] value,
                        output logic [1:0] op, output logic [31:0] data, output int taken);
    logic answered;
    int sent_resets = core_resets;
    int sent_ring_resets = ring_resets;
    int sent_time;
    expect_no_node_beat("before a request");
    sent_time = model_time;
    queue_packet(header(write ? OP_WRITE : OP_READ, 6'd0, address), write ? value : 32'd0, 1'b0);
    wait_sent();
    taken = last_sent_cycle;
    await_response(address, op, data, answered);
    if (answered && op == OP_DONE && write && data != 32'd0)
      report_error($sformatf("write response for %06h carries data %08h", address, data));
    if (answered && op == OP_DONE)
      measure_access(address, taken, sent_resets, sent_ring_resets);
    // TIMEBASE is read between the request and the response
    if (answered && op == OP_DONE && !write && address == TIMEBASE && core_resets == sent_resets
        && running && (data[21:0] < sent_time || data[21:0] > model_time))
      report_error($sformatf("TIMEBASE read %0d, outside the timebase span %0d to %0d of the access", data[21:0], sent_time, model_time));
  endtask

  task automatic access_expect(input logic write, input logic [23:0] address, input logic [31:0] value,
                               input logic [1:0] wanted_op, input logic check_data, input logic [31:0] wanted_data);
    logic [1:0] op;
    logic [31:0] data;
    int taken;
    access(write, address, value, op, data, taken);
    if (op != wanted_op)
      report_error($sformatf("%s of %06h answered with op %0d, expected %0d", write ? "write" : "read", address, op, wanted_op));
    else if (check_data && data != wanted_data)
      report_error($sformatf("read of %06h returned %08h, expected %08h", address, data, wanted_data));
  endtask

  // OPERATIONS FROM THE CASE
  task automatic run_operations();
    for (int index = 0; index < MAX_OPERATIONS; index++) begin
      logic [63:0] operation = operations[index];
      logic [7:0] kind = operation[63:56];
      logic [23:0] address = operation[55:32];
      logic [31:0] value = operation[31:0];
      case (kind)
        8'h00: return;
        8'h01: access_expect(1'b1, address, value, OP_DONE, 1'b0, 32'd0);
        8'h02: access_expect(1'b0, address, 32'd0, OP_DONE, 1'b1, value);
        8'h03: access_expect(1'b0, address, 32'd0, OP_ERROR, 1'b0, 32'd0);
        8'h04: access_expect(1'b1, address, value, OP_ERROR, 1'b0, 32'd0);
        8'h05: begin
          if (cycle > int'(value))
            report_error($sformatf("ring operation %0d waits for cycle %0d, but the ring reached it at cycle %0d", index, value, cycle));
          wait_core_cycle(int'(value));
        end
        8'h06: access_expect(1'b0, address, 32'd0, OP_DONE, 1'b0, 32'd0);
        default: begin
          report_error($sformatf("ring operation %0d has the unknown kind %02h", index, kind));
          return;
        end
      endcase
    end
    report_error("the ring operation list has no end");
  endtask

  // CORE RESET ALONE
  // A request taken more than five ring edges after the core reset ends must be served. The
  // edges are counted from rst_n rising, one earlier than the synchronized release at worst.
  localparam int CORE_WINDOW_EDGES = 7;

  task automatic start_core_reset(input int length);
    fork
      begin
        @(negedge clk);
        extra_rst_n = 1'b0;
        repeat (length)
          @(negedge clk);
        extra_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic wait_core_running();
    while (!running)
      @(posedge ring_clk);
  endtask

  // Reissue an access until it is served; errors are allowed only inside the window after rst_n rose
  task automatic access_after_core_reset(input logic write, input logic [23:0] address, input logic [31:0] value,
                                         input logic check_data, input logic [31:0] wanted_data);
    logic [1:0] op;
    logic [31:0] data;
    int taken;
    for (int attempt = 0; attempt < 8; attempt++) begin
      access(write, address, value, op, data, taken);
      if (op == OP_DONE) begin
        step($sformatf("served after %0d error responses, taken %0d ring edges after rst_n rose", attempt, taken + 1 - rise_ring_cycle));
        if (check_data && data != wanted_data)
          report_error($sformatf("read of %06h after a core reset returned %08h, expected %08h", address, data, wanted_data));
        return;
      end
      if (taken + 1 - rise_ring_cycle >= CORE_WINDOW_EDGES)
        report_error($sformatf("error response to a request taken %0d ring edges after the core reset ended", taken + 1 - rise_ring_cycle));
    end
    report_error("a request after a core reset was never served");
  endtask

  // PNT_READY AT THE EDGES OF A CORE RESET
  // rst_n falls 300 ps after a rising edge of clk, where zero-delay RTL takes it at the next
  // edge, and rises in mid-cycle. pnt_ready may change only at those edges.
  localparam real FALL_AFTER_EDGE_NS = 0.3;
  localparam real RISE_AFTER_EDGE_NS = 0.5;
  localparam int READY_WAIT = 64;          // clk cycles
  localparam int HELD_CYCLES = 10;

  task automatic ready_edge_checks();
    realtime clock_edge;
    realtime fall_time;
    realtime rise_time;
    int waited = 0;
    step("pnt_ready at the edges of a core reset");
    do begin
      @(posedge clk);
      clock_edge = $realtime;
      #(FALL_AFTER_EDGE_NS);
      waited++;
    end while (!pnt_ready && waited < READY_WAIT);
    if (!pnt_ready) begin
      report_error($sformatf("pnt_ready stayed low for %0d cycles before the reset at the clk edges", READY_WAIT));
      return;
    end

    // Fall
    ready_changes.delete();
    extra_rst_n = 1'b0;
    fall_time = $realtime;
    @(posedge clk);
    clock_edge = $realtime;
    #(period_ns / 4.0);
    foreach (ready_changes[index])
      if (ready_changes[index] < clock_edge)
        report_error($sformatf("pnt_ready changed at %0.3f ns, %0.0f ps after rst_n fell and before the next rising edge of clk at %0.3f ns",
                               ready_changes[index], 1000.0 * (ready_changes[index] - fall_time), clock_edge));
    if (pnt_ready !== 1'b0)
      report_error($sformatf("pnt_ready is %b after the first rising edge of clk after rst_n fell", pnt_ready));

    // Release in mid-cycle
    repeat (HELD_CYCLES - 1)
      @(posedge clk);
    #(RISE_AFTER_EDGE_NS);
    foreach (ready_changes[index])
      if (ready_changes[index] > clock_edge)
        report_error($sformatf("pnt_ready changed at %0.3f ns while rst_n was low", ready_changes[index]));
    ready_changes.delete();
    extra_rst_n = 1'b1;
    rise_time = $realtime;
    for (int count = 1; count <= 3; count++) begin
      @(posedge clk);
      clock_edge = $realtime;
      #(period_ns / 4.0);
      if (pnt_ready !== (count == 3))
        report_error($sformatf("pnt_ready is %b after rising edge %0d of clk after rst_n rose; it must rise at the third", pnt_ready, count));
    end
    foreach (ready_changes[index])
      if (ready_changes[index] != clock_edge)
        report_error($sformatf("pnt_ready changed at %0.3f ns, %0.0f ps after rst_n rose, not at the third rising edge of clk at %0.3f ns",
                               ready_changes[index], 1000.0 * (ready_changes[index] - rise_time), clock_edge));

    // The ring side withdraws the core's reset flag
    wait_core_running();
    access_after_core_reset(1'b0, ID, 32'd0, 1'b1, ID_VALUE);
    wait_ring_cycles(QUIET_CYCLES);
    expect_no_node_beat("after the core reset at the clk edges");
  endtask

  task automatic core_reset_checks();
    logic [1:0] op;
    logic [31:0] data;
    logic answered;
    logic in_reset;
    int taken;

    // The beam checks of the case are over; reset in mid-traffic of random samples
    wait_core_cycle(lines);
    random_traffic = 1'b1;
    wait_core_running();
    access_expect(1'b1, FCAR_BASE, 32'h00A5A5A5, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, FCAR_BASE, 32'd0, OP_DONE, 1'b1, 32'h00A5A5A5);

    // LONG RESET WITH A WRITE OUTSTANDING
    // rst_n falls in the cycle of the header, so the core cannot have taken the write
    step("core reset with a write outstanding");
    expect_no_node_beat("before the core reset");
    @(posedge ring_clk);
    queue_packet(header(OP_WRITE, 6'd0, FCAR_BASE), 32'h00123456, 1'b0);
    #(0.5 * RING_PERIOD_NS);
    start_core_reset(200);
    wait_sent();
    await_response(FCAR_BASE, op, data, answered);
    if (op != OP_ERROR)
      report_error($sformatf("a write outstanding at a core reset was answered with op %0d, not an error", op));

    // Other traffic passes and requests for this node fail while the core is in reset
    if (!extra_rst_n) begin
      queue_packet(header(OP_WRITE, 6'd2, FCAR_BASE), 32'h00654321, 1'b1);
      wait_sent();
      expect_no_node_beat("before a request during the core reset");
      queue_packet(header(OP_READ, 6'd0, ID), 32'd0, 1'b0);
      wait_sent();
      taken = last_sent_cycle;
      in_reset = !extra_rst_n;
      await_response(ID, op, data, answered);
      if (in_reset && taken + 1 - fall_ring_cycle >= 4 && op != OP_ERROR)
        report_error($sformatf("a read taken %0d ring edges after rst_n fell, with rst_n still low, was answered with op %0d", taken + 1 - fall_ring_cycle, op));
    end
    wait_core_running();
    access_after_core_reset(1'b0, FCAR_BASE, 32'd0, 1'b1, 32'd0);
    wait_ring_cycles(QUIET_CYCLES);
    expect_no_node_beat("after the long core reset");

    // ACCESS IN THE FIRST RING CYCLE AFTER A CORE RESET
    step("access in the first ring cycle after a core reset");
    start_core_reset(40);
    wait_ring_cycles(1);
    wait_core_running();
    access_after_core_reset(1'b1, FCAR_BASE, 32'h00000077, 1'b0, 32'd0);
    access_expect(1'b0, FCAR_BASE, 32'd0, OP_DONE, 1'b1, 32'h00000077);

    // SHORT RESET WHILE A READ CROSSES
    // rst_n falls about four clk cycles before the edge that takes the data beat
    step("core reset of four cycles while a read crosses");
    expect_no_node_beat("before the short core reset");
    @(posedge ring_clk);
    queue_packet(header(OP_READ, 6'd0, ID), 32'd0, 1'b0);
    #(2.0 * RING_PERIOD_NS - 5.0 * period_ns);
    start_core_reset(4);
    wait_sent();
    await_response(ID, op, data, answered);
    if (op != OP_ERROR)
      report_error($sformatf("a read crossing at a short core reset was answered with op %0d, not an error", op));
    wait_ring_cycles(QUIET_CYCLES);
    expect_no_node_beat("after the short core reset: a request gets exactly one response");
    ready_edge_checks();
    reset_value_checks();
    steering_checks();
  endtask

  // RING ACCESS DURATION
  // An access lasts the clk cycles (cycle, counted at clk falling edges) from the ring_clk rising
  // edge that takes its header beat from ring_in to the one that puts its response's header beat
  // on ring_out. An access answered as done is held to the bound of an idle core when no reset of
  // either domain falls between its request and its response, its data beat is taken after the
  // window in which a core reset may still answer with an error (which also covers the
  // partitions' first 16 cycles), and, for a partition window, no pointing update was offered
  // since the core was last in reset, so that no geometry computation can run.
  task automatic measure_access(input logic [23:0] address, input int taken, input int sent_core_resets,
                                input int sent_ring_resets);
    int window = int'(address[16]);
    int duration = ring_edge_cycle[(response_ring_cycle - 1) % 4096] - ring_edge_cycle[(taken - 1) % 4096];
    int low = window ? WINDOW_ACCESS_MIN : GLOBAL_ACCESS_MIN;
    int high = window ? WINDOW_ACCESS_MAX : GLOBAL_ACCESS_MAX;
    if (core_resets != sent_core_resets || ring_resets != sent_ring_resets || !rst_n || !ring_rst_n
        || taken + 1 - rise_ring_cycle < CORE_WINDOW_EDGES || (window && update_offered))
      return;
    access_count[window]++;
    if (duration < access_low[window])
      access_low[window] = duration;
    if (duration > access_high[window])
      access_high[window] = duration;
    if (duration < low || duration > high)
      report_error($sformatf("ring access to %06h took %0d clk cycles from the header beat to the response, outside %0d to %0d",
                             address, duration, low, high));
  endtask

  // RING RESET ALONE
  task automatic ring_reset_checks();
    logic [1:0] op;
    logic [31:0] data;
    logic answered;
    access_expect(1'b1, FCAR_BASE, 32'h001111AA, OP_DONE, 1'b0, 32'd0);

    // A write outstanding: the node is reset in the cycle after it took the data beat
    step("ring reset with a write outstanding");
    expect_no_node_beat("before the ring reset");
    @(posedge ring_clk);
    queue_packet(header(OP_WRITE, 6'd0, FCAR_BASE), 32'h002222BB, 1'b0);
    wait_sent();
    ring_reset_hold = 1'b1;

    // Beats during the reset are ignored, requests for this node too
    wait_ring_cycles(3);
    queue_packet(header(OP_WRITE, 6'd3, FCAR_BASE), 32'h00333333, 1'b0);
    queue_packet(header(OP_READ, 6'd0, ID), 32'd0, 1'b0);
    wait_sent();
    while (ring_cycle < ring_fall_cycle + 6)
      @(posedge ring_clk);
    ring_reset_hold = 1'b0;

    // The first beat is taken at the third rising edge after the release
    step("access in the first cycle after the ring reset");
    wait_ring_cycles(2);
    queue_packet(header(OP_READ, 6'd0, FCAR_BASE), 32'd0, 1'b0);
    wait_sent();
    if (last_sent_cycle != ring_rise_cycle + 3)
      report_error($sformatf("bench: the first request after the ring reset left in ring cycle %0d, not %0d", last_sent_cycle, ring_rise_cycle + 3));
    await_response(FCAR_BASE, op, data, answered);
    if (op != OP_DONE)
      report_error($sformatf("the read in the first cycle after the ring reset was answered with op %0d", op));
    else if (data != 32'h001111AA && data != 32'h002222BB)
      report_error($sformatf("FCAR_BASE reads %08h after the ring reset; neither the old nor the dropped value", data));

    // The master reissues the dropped write
    wait_ring_cycles(QUIET_CYCLES);
    expect_no_node_beat("after the ring reset: the dropped request got a response");
    access_expect(1'b1, FCAR_BASE, 32'h002222BB, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, FCAR_BASE, 32'd0, OP_DONE, 1'b1, 32'h002222BB);
    access_expect(1'b0, ID, 32'd0, OP_DONE, 1'b1, ID_VALUE);
  endtask

  // STEERED LANES
  task automatic steering_checks();
    step("every lane steered to its own delay and phase");
    for (int k = 0; k < 32; k++) begin
      logic [23:0] window = 24'h010000 | (24'(k % 8) << 12);
      logic [23:0] word = 24'(8 * (k / 8));
      lane_delay[k] = ((3 + 37 * k) % 200) * 256 + (17 + 53 * k) % 256;
      lane_phase[k] = (5 + 71 * k) % 256;
      access_expect(1'b1, window | word, 32'd0, OP_DONE, 1'b0, 32'd0);
      access_expect(1'b1, window | word | 24'h4, {8'(lane_phase[k]), 8'(k * 13), 16'(lane_delay[k])}, OP_DONE, 1'b0, 32'd0);
    end
    for (int k = 0; k <= 64; k++)
      sine[k] = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * k / 256.0) + 0.5));

    // Bin 0 and u = v = 0, switching 700 samples ahead. The check runs on past the 1,024 steps
    // after the switch, so that a rate which should be zero shows in the delay or the phase.
    @(posedge ring_clk);
    steer_epoch = (model_time + 700) % (1 << 22);
    offered = {22'(steer_epoch), 6'd0, 18'd0, 18'd0};
    offer_update = 1'b1;
    while (model_time < steer_epoch + 1200)
      @(posedge ring_clk);
    if (offer_update)
      report_error("the update of the bench's own was never accepted");

    // The first update after a reset has no predecessor
    access_expect(1'b0, STATUS, 32'd0, OP_DONE, 1'b1, 32'd1);
    access_expect(1'b0, PNT_COUNT, 32'd0, OP_DONE, 1'b1, 32'd1);
  endtask

  // REGISTER MAP
  // Read and write registers keep only their own bits and alias no other register
  task automatic register_checks();
    logic [23:0] writable [0:4];
    logic [31:0] widths [0:4];
    writable[0] = CASC_OFFSET;
    writable[1] = FCAR_BASE;
    writable[2] = FCAR_STEP;
    writable[3] = CTRL;
    writable[4] = SLEW_LIMIT;
    widths[0] = 32'h0000FFFF;
    widths[1] = 32'h00FFFFFF;
    widths[2] = 32'h00FFFFFF;
    widths[3] = 32'h00000001;
    widths[4] = 32'h0003FFFF;

    // The case's beam checks are over, so registers that steer may change
    wait_core_cycle(lines);
    step("register map");
    for (int index = 0; index < 5; index++) begin
      access_expect(1'b1, writable[index], 32'hFFFFFFFF, OP_DONE, 1'b0, 32'd0);
      access_expect(1'b0, writable[index], 32'd0, OP_DONE, 1'b1, widths[index]);
    end
    for (int index = 0; index < 5; index++)
      access_expect(1'b1, writable[index], 32'h5A5A5A5A ^ (32'h01010101 * index), OP_DONE, 1'b0, 32'd0);
    for (int index = 0; index < 5; index++)
      access_expect(1'b0, writable[index], 32'd0, OP_DONE, 1'b1, (32'h5A5A5A5A ^ (32'h01010101 * index)) & widths[index]);

    // Read-only registers, unmapped offsets and the ignored address bits
    access_expect(1'b1, ID, 32'h00000000, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, ID, 32'd0, OP_DONE, 1'b1, ID_VALUE);
    access_expect(1'b1, 24'h00002C, 32'hFFFFFFFF, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, 24'h00002C, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, 24'h00FFFC, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, 24'h000003, 32'd0, OP_DONE, 1'b1, ID_VALUE);
    access_expect(1'b1, 24'h000006, 32'h00004321, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, CASC_OFFSET, 32'd0, OP_DONE, 1'b1, 32'h00004321);
    access_expect(1'b1, LATE_COUNT, 32'hFFFFFFFF, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, LATE_COUNT, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b1, SLEW_COUNT, 32'hFFFFFFFF, OP_DONE, 1'b0, 32'd0);
    access_expect(1'b0, SLEW_COUNT, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, TIMEBASE, 32'd0, OP_DONE, 1'b0, 32'd0);

    // Addresses outside the map
    access_expect(1'b0, 24'h020000, 32'd0, OP_ERROR, 1'b0, 32'd0);
    access_expect(1'b1, 24'h800004, 32'h1, OP_ERROR, 1'b0, 32'd0);
    access_expect(1'b0, 24'hFF0000, 32'd0, OP_ERROR, 1'b0, 32'd0);

    // Each partition's window answers for itself alone
    for (int part = 0; part < 8; part++) begin
      logic [23:0] window = 24'h010000 | (24'(part) << 12);
      access_expect(1'b1, window | 24'h7F0, 32'hC0DE0000 | part, OP_DONE, 1'b0, 32'd0);
      access_expect(1'b1, window | 24'h7F4, 32'hBEEF0000 | (part << 4), OP_DONE, 1'b0, 32'd0);
    end
    for (int part = 0; part < 8; part++) begin
      logic [23:0] window = 24'h010000 | (24'(part) << 12);
      access_expect(1'b0, window | 24'h7F0, 32'd0, OP_DONE, 1'b1, 32'hC0DE0000 | part);
      access_expect(1'b0, window | 24'h7F4, 32'd0, OP_DONE, 1'b1, 32'hBEEF0000 | (part << 4));
      access_expect(1'b0, window | 24'h900, 32'd0, OP_DONE, 1'b1, 32'd0);
    end
    access_expect(1'b0, 24'h018000, 32'd0, OP_ERROR, 1'b0, 32'd0);
  endtask

  // Every register at its reset value
  task automatic reset_value_checks();
    step("registers at their reset values");
    access_expect(1'b0, ID, 32'd0, OP_DONE, 1'b1, ID_VALUE);
    access_expect(1'b0, CASC_OFFSET, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, FCAR_BASE, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, FCAR_STEP, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, CTRL, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, SLEW_LIMIT, 32'd0, OP_DONE, 1'b1, 32'h0003FFFF);
    access_expect(1'b0, STATUS, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, LATE_COUNT, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, SLEW_COUNT, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, PNT_COUNT, 32'd0, OP_DONE, 1'b1, 32'd0);
    access_expect(1'b0, TIMEBASE, 32'd0, OP_DONE, 1'b0, 32'd0);
  endtask

  // FORWARDING OF OTHER TRAFFIC
  task automatic forwarding_checks();
    logic [1:0] op;
    logic [31:0] data;
    logic [31:0] original;
    logic answered;
    int taken;
    access(1'b0, FCAR_BASE, 32'd0, op, original, taken);

    // Requests for other nodes lose one hop
    step("traffic for other nodes");
    @(posedge ring_clk);
    queue_packet(header(OP_READ, 6'd1, ID), 32'd0, 1'b1);
    queue_packet(header(OP_WRITE, 6'd5, 24'h000008), 32'hDEADBEEF, 1'b1);
    queue_gap(1);
    queue_packet(header(OP_WRITE, 6'd63, 24'h013804), 32'h12345678, 1'b1);
    queue_packet(header(OP_WRITE, 6'd1, FCAR_BASE), 32'h00ABCDEF, 1'b1);

    // Responses pass unchanged, whatever their hop
    queue_packet(header(OP_DONE, 6'd0, ID), ID_VALUE, 1'b1);
    queue_gap(2);
    queue_packet(header(OP_ERROR, 6'd9, 24'h01F000), 32'd0, 1'b1);
    queue_packet(header(OP_DONE, 6'd63, 24'hFFFFFC), 32'hA5A5A5A5, 1'b1);
    wait_sent();
    wait_ring_cycles(4);
    expect_no_node_beat("while forwarding");

    // Other traffic keeps its two cycles while a request of this node is in progress
    step("traffic for other nodes during a request of this node");
    @(posedge ring_clk);
    queue_packet(header(OP_READ, 6'd0, FCAR_BASE), 32'd0, 1'b0);
    queue_gap(1);
    queue_packet(header(OP_DONE, 6'd4, 24'h012010), 32'h0BADF00D, 1'b1);
    wait_sent();
    await_response(FCAR_BASE, op, data, answered);
    if (op != OP_DONE || data != original)
      report_error($sformatf("FCAR_BASE reads op %0d data %08h, expected %08h: a forwarded write reached this node", op, data, original));
    access_expect(1'b0, ID, 32'd0, OP_DONE, 1'b1, ID_VALUE);
  endtask

  // MAIN
  function automatic int count_lines(input string path);
    int file = $fopen(path, "r");
    int count = 0;
    string text;
    if (file == 0)
      return -1;
    while ($fgets(text, file) > 0)
      if (text.len() > 1)
        count++;
    $fclose(file);
    return count;
  endfunction

  initial begin
    string folder;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.888889;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    folder = {"tests/cases/top/", test, "/"};
    meta[0] = '0;
    meta[1] = '0;
    $readmemh({folder, "meta.hex"}, meta);
    lines = int'(meta[0]);
    if (lines < 1 || lines > MAX_LINES || count_lines({folder, "stim.hex"}) != lines || count_lines({folder, "expect.hex"}) != lines) begin
      $display("ERROR: case %s is unreadable, or its files do not hold the %0d lines that meta.hex gives", folder, lines);
      $display("BENCH FAIL");
      $finish;
    end else begin
      for (int index = 0; index < MAX_OPERATIONS; index++)
        operations[index] = '0;
      $readmemh({folder, "stim.hex"}, stimulus, 0, lines - 1);
      $readmemh({folder, "expect.hex"}, expected, 0, lines - 1);
      $readmemh({folder, "ring.hex"}, operations);
      $display("case %s (number %0d), %0d cycles", test, meta[1], lines);
      find_impulses();

      fork
        forever #(period_ns / 2.0) clk = ~clk;
        begin
          #(RING_PHASE_NS);
          forever begin
            ring_clk = ~ring_clk;
            #(RING_PERIOD_NS / 2.0);
          end
        end
        begin
          #(lines * period_ns + 60000.0);
          report_error("watchdog: the run did not finish");
          finish_run();
        end
      join_none

      // The ring leaves reset first, so the core's reset flag has been acknowledged when the core starts
      while (ring_cycle < RING_RELEASE_CYCLE + 1)
        @(posedge ring_clk);
      run_operations();
      step("ring operations of the case done");
      wait_core_cycle(40);
      case (test)
        "reset_core": core_reset_checks();
        "reset_ring": ring_reset_checks();
        "ring_fwd": begin
          forwarding_checks();
          register_checks();
        end
        default: ;
      endcase
      access_expect(1'b0, ID, 32'd0, OP_DONE, 1'b1, ID_VALUE);
      wait_ring_cycles(4);
      expect_no_node_beat("at the end");
      wait_core_cycle(lines + 8);
      finish_run();
    end
  end

  // VERDICT
  task automatic finish_run();
    if (impulses > 0 && (test == "workload" || test == "impulse")) begin
      int missing = 0;
      for (int k = 0; k < 32; k++)
        if (lane_latency[k] < 0)
          missing++;
      if (missing > 0) begin
        report_error($sformatf("%0d lanes have no latency measurement", missing));
      end else begin
        for (int k = 0; k < 32; k++)
          $display("lane %0d latency %0d cycles", k, lane_latency[k]);
        $display("FIGURE latency_cycles %0d", latency_high);
        $display("FIGURE latency_spread_cycles %0d", latency_high - latency_low);
        if (latency_high - latency_low != 0)
          report_error($sformatf("lane latencies range from %0d to %0d cycles", latency_low, latency_high));
        if (latency_high > LATENCY_LIMIT)
          report_error($sformatf("latency %0d cycles is over the limit of %0d", latency_high, LATENCY_LIMIT));
        if (valid_time != BUFFER_SAMPLES + latency_high)
          report_error($sformatf("beam_out_valid rose at timebase %0d, not %0d", valid_time, BUFFER_SAMPLES + latency_high));
      end
    end
    for (int window = 0; window < 2; window++) begin
      string space = window ? "partition-window" : "global-register";
      if (access_count[window] > 0)
        $display("%0d %s ring accesses on an idle core took %0d to %0d clk cycles from the header beat to the response",
                 access_count[window], space, access_low[window], access_high[window]);
      else
        $display("no %s ring access on an idle core", space);
    end
    if (zero_delay_checks > 0)
      $display("%0d beam samples checked at zero delay after the bench's own resets", zero_delay_checks);
    if (steered_checks > 0)
      $display("%0d beam samples checked with every lane steered", steered_checks);
    if (test == "workload") begin
      if (first_valid_cycle < 0)
        report_error("beam_out_valid never rose");
      else
        $display("FIGURE beam_per_cycle %0.6f", real'(valid_cycles) / real'(lines - first_valid_cycle));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of them beam or pnt_ready mismatches", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
