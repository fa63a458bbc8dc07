// Self-checking testbench of one partition, replaying one case of tests/cases/part.
module ttd_part_tb;

  localparam int MAX_LINES = 65536;
  localparam int MAX_OPERATIONS = 4096;
  localparam int ACK_TIMEOUT = 2000;
  localparam int ACK_EARLIEST = 2;         // cycles from cfg_sel to cfg_ack
  localparam int IMPULSE_WINDOW = 48;
  localparam int RESET_AT = 40;            // own reset, in cycles after the case
  localparam int RESET_CYCLES = 4;
  localparam int OWN_CYCLES = 160;
  localparam logic [11:0] CLAMP_COUNT = 12'h800;
  localparam int SHOWN = 20;

  // CLOCK
  real period_ns = 0.888889;
  logic clk = 1'b1;

  // DUT PORTS
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [5:0] scan_in = '0;
  wire [5:0] scan_out;
  logic [47:0] smp_in = '0;
  logic pt_valid = 1'b0;
  logic [31:0] pt_data = '0;
  logic pt_apply = 1'b0;
  logic cfg_sel = 1'b0;
  logic cfg_we = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire [31:0] cfg_rdata;
  wire cfg_ack;
  wire [9:0] pbeam_i;
  wire [9:0] pbeam_q;

  ttd_part dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .smp_in    (smp_in),
    .pt_valid  (pt_valid),
    .pt_data   (pt_data),
    .pt_apply  (pt_apply),
    .cfg_sel   (cfg_sel),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .cfg_ack   (cfg_ack),
    .pbeam_i   (pbeam_i),
    .pbeam_q   (pbeam_q)
  );

  // CASE FILES
  string test = "";
  logic [83:0] stimulus [0:MAX_LINES-1];
  logic [23:0] expected [0:MAX_LINES-1];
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

  // STATE
  int cycle = -1;                          // counted at each clk falling edge
  int operation_index = 0;
  logic operations_done = 1'b0;
  logic wait_checked = 1'b0;
  logic pending = 1'b0;
  logic [63:0] current = '0;
  int select_cycle = 0;
  int ready_cycle = 0;
  int accesses = 0;
  int ack_wait_max = 0;
  int reset_cycles = 0;                    // outputs are judged once reset has acted

  // IMPULSE LATENCY
  int impulse_cycle [0:255];
  int impulse_channel [0:255];
  int impulses = 0;
  int impulse_next = 0;
  int channel_seen [0:3];
  int latency_low = 1 << 30;
  int latency_high = -1;

  task automatic find_impulses();
    for (int line = 0; line < lines; line++) begin
      int nonzero = 0;
      int channel = 0;
      for (int j = 0; j < 4; j++) begin
        if (stimulus[line][12 * j +: 12] != 12'd0) begin
          nonzero++;
          channel = j;
        end
      end
      // The preamble runs from the first line with one channel until the next line with several
      if (nonzero > 1 && impulses > 0)
        break;
      if (nonzero == 1 && impulses < 256) begin
        impulse_cycle[impulses] = line;
        impulse_channel[impulses] = channel;
        impulses++;
      end
    end
    for (int j = 0; j < 4; j++)
      channel_seen[j] = 0;
  endtask

  // Only outputs that the case checks count, since the buffers fill first
  task automatic measure_latency(input logic checked);
    int start;
    if (impulse_next >= impulses)
      return;
    start = impulse_cycle[impulse_next];
    if (cycle <= start)
      return;
    if (checked && (pbeam_i != 10'd0 || pbeam_q != 10'd0)) begin
      int latency = cycle - start;
      channel_seen[impulse_channel[impulse_next]] = 1;
      if (latency < latency_low)
        latency_low = latency;
      if (latency > latency_high)
        latency_high = latency;
      impulse_next++;
    end else if (cycle - start > IMPULSE_WINDOW) begin
      impulse_next++;
    end
  endtask

  // OWN RESET
  // After the impulse case: a reset in mid-traffic, a cfg_sel while in reset that must get no
  // acknowledge, and a read in the first cycle after the reset; then the output at zero delay.
  logic [47:0] traffic [0:OWN_CYCLES-1];
  int own_cycles = 0;
  int zero_delay_checks = 0;
  int sweep_start = 0;
  int sweep_end = 0;
  logic sweep_started = 1'b0;

  function automatic int channel_output(input logic [5:0] sample);
    int rounded = ($signed(sample) * 256 * 127 + 8192) >>> 14;
    if (rounded > 127)
      return 127;
    if (rounded < -128)
      return -128;
    return rounded;
  endfunction

  task automatic check_zero_delay();
    int offset = cycle - lines;
    int sum_i = 0;
    int sum_q = 0;
    if (latency_high < 0 || offset - latency_high < RESET_AT + RESET_CYCLES + 4 || offset >= own_cycles)
      return;
    for (int j = 0; j < 4; j++) begin
      sum_i += channel_output(traffic[offset - latency_high][12 * j + 6 +: 6]);
      sum_q += channel_output(traffic[offset - latency_high][12 * j +: 6]);
    end
    zero_delay_checks++;
    if (pbeam_i != 10'(sum_i) || pbeam_q != 10'(sum_q))
      report_error($sformatf("MISMATCH cycle %0d after the bench's own reset: expected pbeam %0d %0d, got %0d %0d",
                             cycle, sum_i, sum_q, $signed(pbeam_i), $signed(pbeam_q)));
  endtask

  task automatic drive_own();
    int offset = cycle - lines;
    rst_n = !(offset >= RESET_AT && offset < RESET_AT + RESET_CYCLES);
    smp_in = {$urandom, $urandom};
    traffic[offset] = smp_in;
    if (offset == RESET_AT + 1) begin
      cfg_sel = 1'b1;
      cfg_addr = CLAMP_COUNT;
    end
    if (offset == RESET_AT + RESET_CYCLES) begin
      cfg_sel = 1'b1;
      cfg_addr = CLAMP_COUNT;
      current = {8'h02, 12'h000, CLAMP_COUNT, 32'd0};
      pending = 1'b1;
      select_cycle = cycle;
    end
  endtask

  // CALIBRATION SWEEP
  // Every word of the window through the holding register, then every half read back
  function automatic logic [31:0] low_word(input logic [7:0] word);
    return {word, ~word, 8'h5A, word ^ 8'h3C};
  endfunction

  function automatic logic [31:0] high_word(input logic [7:0] word);
    return {~word, 8'hC3, word, word + 8'd1};
  endfunction

  task automatic add_operation(input logic [7:0] kind, input logic [11:0] address, input logic [31:0] data);
    operations[sweep_end] = {kind, 12'h000, address, data};
    sweep_end++;
  endtask

  task automatic plan_sweep();
    sweep_start = 0;
    while (operations[sweep_start][63:56] != 8'h00 && sweep_start < MAX_OPERATIONS - 1100)
      sweep_start++;
    sweep_end = sweep_start + 1;
    for (int word = 0; word < 256; word++) begin
      add_operation(8'h01, 12'(8 * word), low_word(8'(word)));
      add_operation(8'h01, 12'(8 * word + 4), high_word(8'(word)));
    end

    // A read returns the macro's word, never the holding register, which the next CAL_HI commits
    add_operation(8'h01, 12'h028, 32'h12345678);
    add_operation(8'h02, 12'h028, low_word(8'd5));
    add_operation(8'h02, 12'h02C, high_word(8'd5));
    add_operation(8'h01, 12'h03C, 32'h9ABCDEF0);
    for (int word = 0; word < 256; word++) begin
      add_operation(8'h02, 12'(8 * word), word == 7 ? 32'h12345678 : low_word(8'(word)));
      add_operation(8'h02, 12'(8 * word + 4), word == 7 ? 32'h9ABCDEF0 : high_word(8'(word)));
    end

    // Address bits 1:0 are ignored, other offsets read 0 and take no write
    add_operation(8'h02, 12'h003, low_word(8'd0));
    add_operation(8'h02, 12'h7FF, high_word(8'd255));
    add_operation(8'h01, 12'h900, 32'hFFFFFFFF);
    add_operation(8'h02, 12'h900, 32'd0);
    add_operation(8'h02, 12'hFFC, 32'd0);
    add_operation(8'h02, 12'h804, 32'd0);
    add_operation(8'h02, 12'h010, low_word(8'd2));
    add_operation(8'h02, CLAMP_COUNT, 32'd0);
    add_operation(8'h01, CLAMP_COUNT, 32'hFFFFFFFF);
    add_operation(8'h02, CLAMP_COUNT, 32'd0);
    add_operation(8'h00, 12'h000, 32'd0);
  endtask

  task automatic start_sweep();
    $display("cycle %0d: calibration sweep of %0d accesses", cycle, sweep_end - sweep_start - 2);
    operation_index = sweep_start + 1;
    operations_done = 1'b0;
    ready_cycle = cycle + 1;
    sweep_started = 1'b1;
  endtask

  // CLAMP COUNT PAST BIT 14
  // After the clamp case the count is cleared, and every update that follows clamps the delay
  // of all four channels (u = v = 0 and the largest cascade offset), so it adds four.
  localparam int COUNT_UPDATES = 4097;
  localparam int COUNT_PERIOD = 227;       // six beats, pt_apply 221 cycles after the last, one more
  localparam int COUNT_APPLY = 226;
  localparam int COUNT_LEAD = 20;
  localparam logic [5:0] COUNT_BIN = 6'd60;
  logic count_planned = 1'b0;
  int count_start = 1 << 30;

  task automatic plan_count();
    sweep_start = 0;
    while (operations[sweep_start][63:56] != 8'h00 && sweep_start < MAX_OPERATIONS - 4)
      sweep_start++;
    sweep_end = sweep_start + 1;
    add_operation(8'h01, CLAMP_COUNT, 32'd0);
    add_operation(8'h05, 12'h000, 32'd0);
    add_operation(8'h02, CLAMP_COUNT, 32'(16'(4 * COUNT_UPDATES)));
    add_operation(8'h00, 12'h000, 32'd0);
    count_planned = 1'b1;
  endtask

  task automatic start_count();
    $display("cycle %0d: %0d updates that clamp every channel", cycle, COUNT_UPDATES);
    count_start = cycle + COUNT_LEAD;
    operations[sweep_start + 2][31:0] = 32'(count_start + COUNT_UPDATES * COUNT_PERIOD + COUNT_LEAD);
    operation_index = sweep_start + 1;
    operations_done = 1'b0;
    ready_cycle = cycle + 1;
    sweep_started = 1'b1;
  endtask

  task automatic drive_count();
    int offset = cycle - count_start;
    int phase = offset % COUNT_PERIOD;
    if (offset < 0 || offset >= COUNT_UPDATES * COUNT_PERIOD)
      return;
    pt_valid = phase < 6;
    pt_apply = phase == COUNT_APPLY;
    pt_data = phase == 5 ? {10'd0, COUNT_BIN, 16'hFFFF} : 32'd0;
  endtask

  // OUTPUT CHECK
  task automatic compare_line(input int at);
    logic [23:0] line = expected[at];
    if (!line[23])
      return;
    if (pbeam_i == line[19:10] && pbeam_q == line[9:0])
      return;
    mismatches++;
    report_error($sformatf("MISMATCH cycle %0d: expected pbeam %0d %0d, got %0d %0d",
                           at, $signed(line[19:10]), $signed(line[9:0]), $signed(pbeam_i), $signed(pbeam_q)));
  endtask

  // CONFIGURATION ACCESSES
  task automatic sample_configuration();
    if (reset_cycles < 3)
      return;
    if (cfg_ack && !pending) begin
      report_error($sformatf("cfg_ack in cycle %0d with no access in flight", cycle));
    end else if (cfg_ack && cycle - select_cycle < ACK_EARLIEST) begin
      report_error($sformatf("cfg_ack in cycle %0d, %0d cycles after cfg_sel", cycle, cycle - select_cycle));
      pending = 1'b0;
      ready_cycle = cycle + 1;
    end else if (cfg_ack) begin
      if (current[63:56] == 8'h02 && cfg_rdata != current[31:0])
        report_error($sformatf("cfg read of %03h acknowledged in cycle %0d returned %08h, expected %08h",
                               current[43:32], cycle, cfg_rdata, current[31:0]));
      if (cycle - select_cycle > ack_wait_max)
        ack_wait_max = cycle - select_cycle;
      pending = 1'b0;
      ready_cycle = cycle + 1;
    end else if (pending && cycle - select_cycle > ACK_TIMEOUT) begin
      report_error($sformatf("no cfg_ack within %0d cycles of the access to %03h in cycle %0d", ACK_TIMEOUT, current[43:32], select_cycle));
      pending = 1'b0;
      operations_done = 1'b1;
    end
  endtask

  // An access goes out in the cycle after the last acknowledge, or in the cycle that a wait names
  task automatic drive_configuration();
    cfg_sel = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    while (!pending && !operations_done && cycle >= ready_cycle) begin
      logic [63:0] operation;
      logic [7:0] kind;
      if (operation_index >= MAX_OPERATIONS) begin
        report_error("the cfg operation list has no end");
        operations_done = 1'b1;
        break;
      end
      operation = operations[operation_index];
      kind = operation[63:56];
      if (kind == 8'h00) begin
        operations_done = 1'b1;
      end else if (kind == 8'h05) begin
        if (!wait_checked && int'(operation[31:0]) < cycle)
          report_error($sformatf("cfg operation %0d waits for cycle %0d, reached in cycle %0d", operation_index, operation[31:0], cycle));
        wait_checked = 1'b1;
        if (int'(operation[31:0]) > cycle)
          break;
        wait_checked = 1'b0;
        operation_index++;
      end else if (kind == 8'h01 || kind == 8'h02 || kind == 8'h06) begin
        cfg_sel = 1'b1;
        cfg_we = kind == 8'h01;
        cfg_addr = operation[43:32];
        cfg_wdata = kind == 8'h01 ? operation[31:0] : 32'd0;
        current = operation;
        pending = 1'b1;
        select_cycle = cycle;
        accesses++;
        operation_index++;
      end else begin
        report_error($sformatf("cfg operation %0d has the unknown kind %02h", operation_index, kind));
        operations_done = 1'b1;
      end
    end
  endtask

  // CYCLE
  // Outputs of a cycle are sampled and its inputs applied at the falling edge, away from the edge that the design uses
  always @(negedge clk) begin
    cycle++;

    // SAMPLE
    if (reset_cycles >= 3 && $isunknown(cfg_ack))
      report_error($sformatf("cfg_ack is unknown in cycle %0d", cycle));
    if (cycle < lines) begin
      compare_line(cycle);
      measure_latency(expected[cycle][23]);
    end else begin
      check_zero_delay();
    end
    sample_configuration();

    // DRIVE
    if (cycle < lines) begin
      rst_n = stimulus[cycle][82];
      pt_valid = stimulus[cycle][81];
      pt_apply = stimulus[cycle][80];
      pt_data = stimulus[cycle][79:48];
      smp_in = stimulus[cycle][47:0];
    end else begin
      rst_n = 1'b1;
      pt_valid = 1'b0;
      pt_apply = 1'b0;
      pt_data = '0;
      smp_in = '0;
    end
    if (!rst_n && reset_cycles < 3)
      reset_cycles++;
    drive_count();
    drive_configuration();
    if (cycle >= lines && cycle - lines < own_cycles && operations_done)
      drive_own();
    if (cycle >= lines + own_cycles && own_cycles > 0 && operations_done && !pending && !sweep_started)
      start_sweep();
    else if (cycle >= lines && count_planned && operations_done && !pending && !sweep_started)
      start_count();
    else if (cycle >= lines + own_cycles && operations_done && !pending)
      finish_run();
  end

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
    folder = {"tests/cases/part/", test, "/"};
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
      $readmemh({folder, "cfg.hex"}, operations);
      $display("case %s (number %0d), %0d cycles", test, meta[1], lines);
      find_impulses();
      if (test == "impulse") begin
        own_cycles = OWN_CYCLES;
        plan_sweep();
      end
      if (test == "clamp")
        plan_count();

      fork
        forever #(period_ns / 2.0) clk = ~clk;
        begin
          #((lines + (count_planned ? COUNT_UPDATES * COUNT_PERIOD : 0)) * period_ns + 20000.0);
          report_error("watchdog: the run did not finish");
          finish_run();
        end
      join_none
    end
  end

  // VERDICT
  task automatic finish_run();
    if (impulses > 0 && test == "impulse") begin
      if (channel_seen[0] + channel_seen[1] + channel_seen[2] + channel_seen[3] != 4) begin
        report_error("not every channel has a latency measurement");
      end else begin
        $display("FIGURE part_latency_cycles %0d", latency_high);
        $display("FIGURE part_latency_spread_cycles %0d", latency_high - latency_low);
        if (latency_high != latency_low)
          report_error($sformatf("channel latencies range from %0d to %0d cycles", latency_low, latency_high));
      end
    end
    if (zero_delay_checks > 0)
      $display("%0d pbeam samples checked at zero delay after the bench's own reset", zero_delay_checks);
    if (accesses > 0)
      $display("%0d cfg accesses in %0d cycles", accesses, cycle);
    if (accesses > 0)
      $display("FIGURE cfg_ack_max_cycles %0d", ack_wait_max);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d of them pbeam mismatches", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
