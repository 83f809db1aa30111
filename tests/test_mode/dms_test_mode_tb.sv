`timescale 1ns/1ps

// In test mode the synchronized resets follow the reset ports directly. The core is first reset and
// opened in functional mode, then test_mode rises and rst_n is pulsed. A frame right after the pulse
// must be dropped, because the pulse restarted the accept window, and a frame after the window must
// come out. The ring is filled with ones and reset in test mode, so ring_sdo must be low after the
// next ring edge. +no_test_reset leaves both resets high at the pulse, which the check must see.
module dms_test_mode_tb;

  localparam real CORE_HALF_NS = 0.44445;
  localparam real RING_HALF_NS = 5.0;
  localparam int ACCEPT_DELAY = 128;
  localparam int LATENCY = 31;
  localparam int WIDTH = 8;
  localparam int LINES = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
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
  logic ring_rst_n = 1'b0;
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

  always #(CORE_HALF_NS) clk = ~clk;

  initial begin
    #(RING_HALF_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS) ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  end

  localparam int RING_BITS = 171;

  int failures = 0;
  int valid_count = 0;
  bit core_done = 1'b0;
  bit ring_done = 1'b0;

  always @(posedge clk)
    if (out_valid === 1'b1)
      valid_count++;

  function automatic void fail(string text);
    failures++;
    $display("FAIL test mode: %s", text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic frame();
    for (int line = 0; line < LINES; line++) begin
      for (int x = 0; x < WIDTH; x++) begin
        in_valid = 1'b1;
        in_sof = line == 0 && x == 0;
        in_eol = x == WIDTH - 1;
        in_px = {4{10'(200 + 16 * x + line)}};
        @(negedge clk);
      end
      in_valid = 1'b0;
      in_sof = 1'b0;
      in_eol = 1'b0;
      @(negedge clk);
    end
  endtask

  task automatic ring_edges(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // core
  initial begin
    cycles(8);
    rst_n = 1'b1;
    cycles(ACCEPT_DELAY + 20);

    test_mode = 1'b1;
    cycles(4);
    if (!$test$plusargs("no_test_reset"))
      rst_n = 1'b0;
    cycles(3);
    rst_n = 1'b1;
    cycles(10);

    valid_count = 0;
    frame();
    cycles(LATENCY + 20);
    if (valid_count != 0)
      fail($sformatf("%0d pixels left from a frame inside the accept window after a reset in test mode",
                     valid_count));

    cycles(ACCEPT_DELAY);
    valid_count = 0;
    frame();
    cycles(LATENCY + 20);
    if (valid_count != (LINES - 4) * WIDTH)
      fail($sformatf("%0d pixels from a frame after the accept window, %0d expected", valid_count,
                     (LINES - 4) * WIDTH));
    core_done = 1'b1;
  end

  // ring
  initial begin
    ring_edges(4);
    ring_rst_n = 1'b1;
    wait (test_mode === 1'b1);
    ring_edges(1);

    ring_sdi = 1'b1;
    ring_shift = 1'b1;
    ring_edges(RING_BITS);
    ring_shift = 1'b0;
    ring_sdi = 1'b0;
    ring_edges(1);
    if (ring_sdo !== 1'b1)
      fail("ring_sdo is not high with the ring full of ones");

    if (!$test$plusargs("no_test_reset"))
      ring_rst_n = 1'b0;
    ring_edges(1);
    if (ring_sdo !== 1'b0 && !$test$plusargs("no_test_reset"))
      fail("ring_sdo is not low after a ring edge with the ring reset in test mode");
    ring_rst_n = 1'b1;
    ring_edges(2);
    ring_done = 1'b1;
  end

  initial begin
    wait (core_done && ring_done);
    if (dut.core_rst_n !== 1'b1 || dut.ring_sync_rst_n !== 1'b1)
      fail("a synchronized reset is not released");
    if (failures == 0)
      $display("PASS test mode resets");
    else
      $fatal(1, "test mode resets: %0d failures", failures);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "test mode resets: watchdog");
  end

endmodule
