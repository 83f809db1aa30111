`timescale 1ns/1ps

module dms_tb;

  localparam int MAX_CYCLES = 1 << 19;
  localparam int MAX_OPS = 1 << 12;
  localparam int LATENCY = 31;
  localparam int ACCEPT_DELAY = 128;
  localparam int MAX_LINE = 4096;
  localparam int MIN_LINE = 4;
  localparam int MIN_FRAME_ROWS = 8;
  localparam int RING_BITS = 171;
  localparam int NIBBLE_BITS = 4;
  localparam real RING_PERIOD_NS = 10.0;
  localparam real RING_FIRST_EDGE_NS = 5.0;
  localparam int REPORT_LIMIT = 10;
  localparam int WORKLOAD_ROWS = 16;
  localparam int WORKLOAD_WIDTH = 4096;

  // words with bits set that the case files keep at zero mark unused entries
  localparam logic [47:0] STIMULUS_UNUSED = 48'hf000_0000_0000;
  localparam logic [63:0] EXPECTED_UNUSED = 64'hf000_0000_0000_0000;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_sof = 1'b0;
  logic in_eol = 1'b0;
  logic [39:0] in_px = '0;
  wire out_valid;
  wire out_sof;
  wire out_eol;
  wire [15:0] out_r;
  wire [15:0] out_g;
  wire [15:0] out_b;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_sdi = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  wire ring_sdo;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dms dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_sof(in_sof),
    .in_eol(in_eol),
    .in_px(in_px),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .out_r(out_r),
    .out_g(out_g),
    .out_b(out_b),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_sdi(ring_sdi),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_sdo(ring_sdo),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run selection
  string test_name = "";
  real period_ns = 0.8889;

  // core clock: edge n at (n + 0.5) periods, placed from absolute times so
  // that rounding to the picosecond never accumulates
  initial begin
    real period;
    period = 0.8889;
    void'($value$plusargs("period_ns=%f", period));
    for (longint edge_index = 0; edge_index >= 0; edge_index++) begin
      #((edge_index + 0.5) * period - $realtime) clk = 1'b1;
      #((edge_index + 1.0) * period - $realtime) clk = 1'b0;
    end
  end

  // ring clock: rising edges at 5 ns + 10 ns * m
  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // case data
  logic [47:0] stimulus [MAX_CYCLES];
  logic [63:0] expected [MAX_CYCLES];
  logic [207:0] ring_ops [MAX_OPS];
  int cycle_total = 0;
  int expected_total = 0;
  int op_total = 0;
  int op_start_edge [MAX_OPS];
  int ring_end_edge = 0;
  bit case_ready = 1'b0;

  // error reporting
  int error_count = 0;
  int case_errors = 0;
  int sideband_errors = 0;
  int idle_errors = 0;
  int latency_errors = 0;
  int row_errors = 0;
  int ring_errors = 0;
  int other_errors = 0;
  bit finished = 1'b0;

  function automatic void report(string message);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("MISMATCH %s", message);
  endfunction

  function automatic bit file_exists(string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 1'b0;
    $fclose(descriptor);
    return 1'b1;
  endfunction

  function automatic int op_length(logic [3:0] op);
    case (op)
      4'd1: return RING_BITS + 1;
      4'd2: return 4;
      4'd3: return 1;
      4'd4: return RING_BITS;
      4'd5: return NIBBLE_BITS + 1;
      default: return -1;
    endcase
  endfunction

  // first ring_clk rising edge later than the clk rising edge that begins
  // the cycle (time zero for cycle 0)
  function automatic int first_ring_edge_after(int cycle);
    real begin_ns;
    begin_ns = (cycle == 0) ? 0.0 : (cycle - 0.5) * period_ns;
    if (begin_ns < RING_FIRST_EDGE_NS)
      return 0;
    return int'($floor((begin_ns - RING_FIRST_EDGE_NS) / RING_PERIOD_NS)) + 1;
  endfunction

  function automatic bit load_case();
    string folder;
    int length;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    folder = {"tests/cases/", test_name, "/"};
    if (test_name == "") begin
      $display("no run selected, give +test=NAME");
      return 1'b0;
    end
    foreach (stimulus[i])
      stimulus[i] = STIMULUS_UNUSED;
    foreach (expected[i])
      expected[i] = EXPECTED_UNUSED;
    foreach (ring_ops[i])
      ring_ops[i] = '0;
    foreach (op_start_edge[i])
      op_start_edge[i] = 0;
    if (!file_exists({folder, "stimulus.hex"}) || !file_exists({folder, "expected.hex"})
        || !file_exists({folder, "ring.hex"})) begin
      $display("case files missing in %s", folder);
      return 1'b0;
    end
    $readmemh({folder, "stimulus.hex"}, stimulus);
    $readmemh({folder, "expected.hex"}, expected);
    $readmemh({folder, "ring.hex"}, ring_ops);

    while (cycle_total < MAX_CYCLES && stimulus[cycle_total] !== STIMULUS_UNUSED)
      cycle_total++;
    while (expected_total < MAX_CYCLES && expected[expected_total] !== EXPECTED_UNUSED)
      expected_total++;
    while (op_total < MAX_OPS && ring_ops[op_total][175:172] != 4'd0)
      op_total++;
    if (cycle_total == 0 || cycle_total == MAX_CYCLES) begin
      $display("stimulus.hex holds %0d words, the bench takes 1 to %0d", cycle_total, MAX_CYCLES - 1);
      return 1'b0;
    end
    if (expected_total != cycle_total) begin
      $display("expected.hex holds %0d words for %0d stimulus cycles", expected_total, cycle_total);
      return 1'b0;
    end
    if (op_total == MAX_OPS) begin
      $display("ring.hex holds more than %0d operations", MAX_OPS - 1);
      return 1'b0;
    end

    // start edge of every ring operation
    for (int i = 0; i < op_total; i++) begin
      length = op_length(ring_ops[i][175:172]);
      if (length < 0) begin
        $display("ring.hex operation %0d has unknown code %0d", i, ring_ops[i][175:172]);
        return 1'b0;
      end
      op_start_edge[i] = first_ring_edge_after(int'(ring_ops[i][207:176]));
      if (op_start_edge[i] < ring_end_edge)
        op_start_edge[i] = ring_end_edge;
      ring_end_edge = op_start_edge[i] + length;
    end
    $display("run %s: %0d cycles, %0d ring operations, period %0.4f ns", test_name, cycle_total,
             op_total, period_ns);
    return 1'b1;
  endfunction

  // sideband from the port rules
  //
  // The input stage rules of the interface are applied to the whole stimulus
  // before the run. Every cluster of a processed line g at column x gives
  // the output slot LATENCY cycles later, which carries row g-4 when that row
  // exists. Nothing is known before the first cycle with rst_n low.
  logic [2:0] sideband_expected [MAX_CYCLES];
  int first_reset_cycle = -1;
  int pixel_input [MAX_CYCLES];
  int pixel_row [MAX_CYCLES];
  int pixel_column [MAX_CYCLES];
  int pixel_total = 0;

  bit line_open = 1'b0;
  bit line_sof = 1'b0;
  int line_length = 0;
  int line_start = 0;
  bit frame_open = 1'b0;
  int frame_rows = 0;
  int row_count = 0;
  int row_width [8];
  bit row_first [8];

  function automatic void close_line();
    bit starts_frame;
    int center;
    int width;
    int last;
    int slot;
    line_open = 1'b0;
    if (line_length < MIN_LINE)
      return;
    starts_frame = line_sof && (!frame_open || frame_rows >= MIN_FRAME_ROWS);
    if (!starts_frame && !frame_open)
      return;
    if (starts_frame) begin
      frame_open = 1'b1;
      frame_rows = 0;
    end
    frame_rows++;
    row_width[row_count % 8] = line_length;
    row_first[row_count % 8] = starts_frame;
    if (row_count >= 4) begin
      center = row_count - 4;
      width = row_width[center % 8];
      last = (line_length < width ? line_length : width) - 1;
      for (int x = 0; x <= last; x++) begin
        slot = line_start + x + LATENCY;
        if (slot < MAX_CYCLES) begin
          sideband_expected[slot] = {x == last, row_first[center % 8] && x == 0, 1'b1};
          pixel_input[pixel_total] = line_start + x;
          pixel_row[pixel_total] = center;
          pixel_column[pixel_total] = x;
          pixel_total++;
        end
      end
    end
    row_count++;
  endfunction

  function automatic void predict_sideband();
    int release_cycle;
    logic [47:0] word;
    release_cycle = 0;
    foreach (sideband_expected[i])
      sideband_expected[i] = 3'b000;
    for (int cycle = 0; cycle < cycle_total; cycle++) begin
      word = stimulus[cycle];

      // core reset: outputs low from the next cycle on, rows forgotten
      if (word[43] !== 1'b1) begin
        if (line_open)
          close_line();
        for (int slot = cycle + 1; slot <= cycle + LATENCY && slot < MAX_CYCLES; slot++)
          sideband_expected[slot] = 3'b000;
        while (pixel_total > 0 && pixel_input[pixel_total - 1] + LATENCY > cycle)
          pixel_total--;
        if (first_reset_cycle < 0)
          first_reset_cycle = cycle;
        frame_open = 1'b0;
        frame_rows = 0;
        row_count = 0;
        release_cycle = cycle + 1;
        continue;
      end
      if (first_reset_cycle < 0)
        continue;

      // idle, or not accepted yet
      if (cycle - release_cycle < ACCEPT_DELAY || word[40] !== 1'b1) begin
        if (line_open)
          close_line();
        continue;
      end

      if (!line_open) begin
        line_open = 1'b1;
        line_sof = word[41];
        line_length = 0;
        line_start = cycle;
      end
      line_length++;
      if (word[42] === 1'b1 || line_length == MAX_LINE)
        close_line();
    end

    // the port is idle after the last cycle
    if (line_open)
      close_line();
  endfunction

  // row ends from the outputs alone
  //
  // A pixel without out_eol must be followed by a pixel of the same row, so
  // every row ends with exactly one out_eol. A core reset may cut a row: rst_n
  // low in the cycle before silences the outputs, and the open row is dropped.
  bit row_open = 1'b0;
  int row_length = 0;

  function automatic void check_row_end(int cycle);
    if (stimulus[cycle - 1][43] !== 1'b1) begin
      row_open = 1'b0;
      row_length = 0;
    end

    if (out_valid !== 1'b1) begin
      if (row_open) begin
        row_errors++;
        report($sformatf("cycle %0d: no pixel after pixel %0d of a row without out_eol", cycle, row_length));
      end
      row_open = 1'b0;
      row_length = 0;
      return;
    end

    row_length++;
    if (row_open && out_sof === 1'b1) begin
      row_errors++;
      report($sformatf("cycle %0d: out_sof on pixel %0d of a row", cycle, row_length));
    end
    if (row_length == MAX_LINE + 1) begin
      row_errors++;
      report($sformatf("cycle %0d: row longer than %0d pixels", cycle, MAX_LINE));
    end
    row_open = (out_eol !== 1'b1);
    if (!row_open)
      row_length = 0;
  endfunction

  // per-cycle output checks
  int pixels_seen = 0;
  int first_output_cycle = -1;
  int rows_seen = 0;
  int row_pixels = 0;
  int short_rows = 0;
  int rows_end_cycle = -1;
  int rows_pixel_count = 0;
  int latency_min = 0;
  int latency_max = 0;

  function automatic void check_outputs(int cycle);
    logic [63:0] want;
    logic [2:0] sideband;
    logic [47:0] channels;
    int latency;
    want = expected[cycle];
    sideband = {out_eol, out_sof, out_valid};
    channels = {out_b, out_g, out_r};

    // against the case file
    if (want[52] === 1'b1 && sideband !== want[50:48]) begin
      case_errors++;
      report($sformatf("cycle %0d: valid/sof/eol %b/%b/%b, expected %b/%b/%b", cycle, out_valid, out_sof,
                       out_eol, want[48], want[49], want[50]));
    end
    if (want[51] === 1'b1 && channels !== want[47:0]) begin
      case_errors++;
      report($sformatf("cycle %0d: r/g/b %h/%h/%h, expected %h/%h/%h (valid %b)", cycle, out_r, out_g, out_b,
                       want[15:0], want[31:16], want[47:32], out_valid));
    end

    if (first_reset_cycle < 0 || cycle <= first_reset_cycle)
      return;

    // sideband from the port rules
    if (sideband !== sideband_expected[cycle]) begin
      sideband_errors++;
      report($sformatf("cycle %0d: valid/sof/eol %b/%b/%b, port rules give %b/%b/%b", cycle, out_valid,
                       out_sof, out_eol, sideband_expected[cycle][0], sideband_expected[cycle][1],
                       sideband_expected[cycle][2]));
    end

    // quiet outputs while out_valid is low
    if (out_valid !== 1'b1 && {out_sof, out_eol, channels} !== '0) begin
      idle_errors++;
      report($sformatf("cycle %0d: out_valid %b with sof/eol %b/%b r/g/b %h/%h/%h", cycle, out_valid, out_sof,
                       out_eol, out_r, out_g, out_b));
    end

    check_row_end(cycle);

    if (out_valid !== 1'b1)
      return;

    // every pixel against the cycle of its own input cluster
    if (pixels_seen >= pixel_total) begin
      latency_errors++;
      report($sformatf("cycle %0d: pixel %0d is beyond the %0d pixels that the input gives", cycle,
                       pixels_seen, pixel_total));
    end else begin
      latency = cycle - pixel_input[pixels_seen];
      if (pixels_seen == 0 || latency < latency_min)
        latency_min = latency;
      if (pixels_seen == 0 || latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY) begin
        latency_errors++;
        report($sformatf("cycle %0d: pixel of row %0d column %0d left %0d cycles after its cluster at cycle %0d",
                         cycle, pixel_row[pixels_seen], pixel_column[pixels_seen], latency,
                         pixel_input[pixels_seen]));
      end
    end
    if (pixels_seen == 0)
      first_output_cycle = cycle;
    pixels_seen++;

    // rows for the workload figures
    row_pixels++;
    if (out_eol === 1'b1) begin
      if (rows_seen < WORKLOAD_ROWS && row_pixels != WORKLOAD_WIDTH)
        short_rows++;
      rows_seen++;
      if (rows_seen == WORKLOAD_ROWS) begin
        rows_end_cycle = cycle;
        rows_pixel_count = pixels_seen;
      end
      row_pixels = 0;
    end
  endfunction

  function automatic void workload_figures();
    real pixels_per_cycle;
    int latency;
    pixels_per_cycle = 0.0;
    latency = -1;
    if (rows_end_cycle >= 0)
      pixels_per_cycle = real'(rows_pixel_count) / real'(rows_end_cycle - first_output_cycle + 1);
    if (first_output_cycle >= 0 && pixel_total > 0)
      latency = first_output_cycle - pixel_input[0];
    $display("FIGURE pixels_per_cycle %0.4f", pixels_per_cycle);
    $display("FIGURE latency_cycles %0d", latency);
    if (rows_end_cycle < 0 || short_rows != 0) begin
      other_errors++;
      report($sformatf("workload: %0d output rows seen, %0d of the first %0d not %0d pixels wide", rows_seen,
                       short_rows, WORKLOAD_ROWS, WORKLOAD_WIDTH));
    end else if (rows_pixel_count != rows_end_cycle - first_output_cycle + 1) begin
      other_errors++;
      report($sformatf("workload: %0d pixels in %0d cycles, throughput below one pixel per cycle",
                       rows_pixel_count, rows_end_cycle - first_output_cycle + 1));
    end
    if (pixel_total == 0 || pixel_row[0] != 0 || pixel_column[0] != 0 || latency != LATENCY
        || latency_min != LATENCY || latency_max != LATENCY) begin
      other_errors++;
      report($sformatf("workload: latency %0d (pixels from %0d to %0d), specified %0d", latency, latency_min,
                       latency_max, LATENCY));
    end
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (case_ready && test_name == "workload" && error_count < REPORT_LIMIT)
      workload_figures();
    if (!case_ready) begin
      $display("BENCH FAIL");
      $finish;
      return;
    end
    $display("FIGURE cycles %0d", cycle_total);
    if (error_count != 0) begin
      $display("mismatches: %0d case file, %0d sideband, %0d idle outputs, %0d latency, %0d row ends, %0d ring, %0d other",
               case_errors, sideband_errors, idle_errors, latency_errors, row_errors, ring_errors,
               other_errors);
      $display("BENCH FAIL");
    end else begin
      $display("pixels checked %0d, ring operations %0d", pixels_seen, op_total);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // ring driver and model
  //
  // Every ring step drives the inputs for one ring_clk rising edge at the
  // falling edge before it, after checking ring_sdo against the model of the
  // edge before. The ring is cleared while the synchronized reset is
  // asserted, which lasts through edge R0 + 1.
  logic [RING_BITS-1:0] ring_model = '0;
  int ring_edge = 0;
  int ring_release_edges = 0;
  bit ring_known = 1'b0;
  bit ring_model_checks = 1'b1;
  bit ring_done = 1'b0;
  bit core_done = 1'b0;

  task automatic ring_step(input logic reset_n, input logic shift, input logic update, input logic data);
    string phase;
    if (ring_known && ring_model_checks && ring_sdo !== ring_model[0]) begin
      phase = (ring_release_edges < 2) ? " in ring reset" : "";
      ring_errors++;
      report($sformatf("ring edge %0d: ring_sdo %b, expected %b%s", ring_edge - 1, ring_sdo, ring_model[0],
                       phase));
    end
    ring_rst_n = reset_n;
    ring_shift = shift;
    ring_update = update;
    ring_sdi = data;
    if (reset_n !== 1'b1) begin
      ring_model = '0;
      ring_release_edges = 0;
    end else if (ring_release_edges < 2) begin
      ring_model = '0;
      ring_release_edges++;
    end else if (shift) begin
      ring_model = {data, ring_model[RING_BITS-1:1]};
    end
    ring_known = 1'b1;
    ring_edge++;
    @(negedge ring_clk);
  endtask

  task automatic ring_operation(input int index);
    logic [170:0] value;
    value = ring_ops[index][170:0];
    case (ring_ops[index][175:172])
      4'd1: begin
        for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
          ring_step(1'b1, 1'b1, 1'b0, value[bit_index]);
        ring_step(1'b1, 1'b0, 1'b1, 1'b0);
      end
      4'd2: begin
        repeat (4)
          ring_step(1'b0, 1'b0, 1'b0, 1'b0);
      end
      4'd3: begin
        ring_step(1'b1, 1'b0, 1'b1, 1'b0);
      end
      4'd4: begin
        for (int bit_index = 0; bit_index < RING_BITS; bit_index++)
          ring_step(1'b1, 1'b1, 1'b0, value[bit_index]);
      end
      4'd5: begin
        for (int bit_index = 0; bit_index < NIBBLE_BITS; bit_index++)
          ring_step(1'b1, 1'b1, 1'b0, value[bit_index]);
        ring_step(1'b1, 1'b0, 1'b1, 1'b0);
      end
      default: ;
    endcase
  endtask

  // directed ring reset check
  //
  // The ring is filled with ones, then reset with ring_shift held high and
  // ring_sdi high up to edge R0 + 2. Only the one shifted at R0 + 2 may enter,
  // so ring_sdo is high after edge R0 + 172 and low after every other edge.
  // A shift taken at R0 + 1 shows one edge early, one lost at R0 + 2 never.
  task automatic ring_reset_check();
    int release_edge;
    logic want;
    while (ring_release_edges < 2)
      ring_step(1'b1, 1'b0, 1'b0, 1'b0);
    repeat (RING_BITS)
      ring_step(1'b1, 1'b1, 1'b0, 1'b1);
    if (ring_sdo !== 1'b1) begin
      ring_errors++;
      report($sformatf("ring edge %0d: ring_sdo %b after filling the ring with ones", ring_edge - 1,
                       ring_sdo));
    end

    ring_model_checks = 1'b0;
    release_edge = ring_edge + 4;
    while (ring_edge < release_edge + RING_BITS + 4) begin
      if (ring_edge < release_edge)
        ring_step(1'b0, 1'b1, 1'b0, 1'b1);
      else
        ring_step(1'b1, 1'b1, 1'b0, ring_edge <= release_edge + 2);
      want = (ring_edge - 1 == release_edge + RING_BITS + 1);
      if (ring_sdo !== want) begin
        ring_errors++;
        report($sformatf("ring reset check: ring_sdo %b after edge R0 + %0d, expected %b", ring_sdo,
                         ring_edge - 1 - release_edge, want));
      end
    end
    ring_model_checks = 1'b1;
    $display("ring reset check done, R0 at ring edge %0d", release_edge);
  endtask

  // The ring reset is asserted between time zero and the first ring_clk
  // edge, so the ring holds known zeros from edge 0 (R0 = 0). A first
  // operation that is a ring reset at edge 0 keeps it asserted instead.
  initial begin : ring_driver
    wait (case_ready);
    #0.1 ring_rst_n = 1'b0;
    #0.9;
    for (int i = 0; i < op_total; i++) begin
      while (ring_edge < op_start_edge[i])
        ring_step(1'b1, 1'b0, 1'b0, 1'b0);
      ring_operation(i);
    end
    if (test_name == "ring_reset") begin
      while (!core_done)
        ring_step(1'b1, 1'b0, 1'b0, 1'b0);
      ring_reset_check();
    end
    ring_done = 1'b1;
    forever
      ring_step(1'b1, 1'b0, 1'b0, 1'b0);
  end

  // core driver and checker
  task automatic run_case();
    real watchdog_ns;
    logic [47:0] word;
    if (!load_case())
      return;
    predict_sideband();
    case_ready = 1'b1;

    watchdog_ns = cycle_total * period_ns + ring_end_edge * RING_PERIOD_NS + 20000.0;
    if (test_name == "ring_reset")
      watchdog_ns += 2 * (RING_BITS + 16) * RING_PERIOD_NS;
    fork
      begin
        #(watchdog_ns);
        other_errors++;
        report($sformatf("watchdog: run not finished after %0.1f ns", watchdog_ns));
        finish_run();
      end
    join_none

    for (int cycle = 0; cycle < cycle_total; cycle++) begin
      if (cycle > 0)
        @(negedge clk);
      check_outputs(cycle);
      word = stimulus[cycle];
      in_px = word[39:0];
      in_valid = word[40];
      in_sof = word[41];
      in_eol = word[42];
      rst_n = word[43];
      if (error_count >= REPORT_LIMIT)
        return;
    end
    if (row_open) begin
      row_errors++;
      report($sformatf("cycle %0d: run ends inside a row of %0d pixels", cycle_total - 1, row_length));
    end

    @(negedge clk);
    in_valid = 1'b0;
    in_sof = 1'b0;
    in_eol = 1'b0;
    in_px = '0;
    core_done = 1'b1;
    while (!ring_done && error_count < REPORT_LIMIT)
      @(negedge clk);
  endtask

  initial begin : core_driver
    run_case();
    finish_run();
  end

endmodule
