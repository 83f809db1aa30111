`timescale 1ns/1ps

module dms_xprop_tb;

  localparam real CORE_HALF_NS = 0.44445;
  localparam real RING_HALF_NS = 5.0;
  localparam int ACCEPT_DELAY = 128;
  localparam int LINES = 10;
  localparam int WIDTH = 8;
  localparam int REPORT_LIMIT = 10;

  // every input starts unknown, and data stays unknown whenever it is not qualified
  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic in_valid = 1'bx;
  logic in_sof = 1'bx;
  logic in_eol = 1'bx;
  logic [39:0] in_px = 'x;
  wire out_valid;
  wire out_sof;
  wire out_eol;
  wire [15:0] out_r;
  wire [15:0] out_g;
  wire [15:0] out_b;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'bx;
  logic ring_sdi = 1'bx;
  logic ring_shift = 1'bx;
  logic ring_update = 1'bx;
  wire ring_sdo;
  logic scan_en = 1'bx;
  logic test_mode = 1'bx;
  logic [15:0] scan_in = 'x;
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
  always #(RING_HALF_NS) ring_clk = ~ring_clk;

  // +no_reset leaves both resets released from the start, which this check must catch
  bit apply_reset = 1'b1;
  bit core_checked = 1'b0;
  bit ring_checked = 1'b0;
  int core_samples = 0;
  int ring_samples = 0;
  int valid_pixels = 0;
  int unknown = 0;

  // checks: from the first edge after each reset is asserted, sampled before the next edge
  always @(negedge clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown({out_valid, out_sof, out_eol, scan_out})) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $error("cycle %0d: out_valid %b out_sof %b out_eol %b scan_out %b", core_samples, out_valid, out_sof,
                 out_eol, scan_out);
        end
      end
      if (out_valid === 1'b1) begin
        valid_pixels++;
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checked) begin
      ring_samples++;
      if ($isunknown(ring_sdo)) begin
        unknown++;
        if (unknown <= REPORT_LIMIT) begin
          $error("ring cycle %0d: ring_sdo %b", ring_samples, ring_sdo);
        end
      end
    end
  end

  task automatic send_line(input bit first);
    for (int column = 0; column < WIDTH; column++) begin
      @(posedge clk);
      #0.1;
      in_valid = 1'b1;
      in_sof = first && column == 0;
      in_eol = column == WIDTH - 1;
      in_px = {10'(column * 37 + 5), 10'(column * 11 + 300), 10'(column * 53 + 90), 10'(column * 7 + 700)};
    end
    @(posedge clk);
    #0.1;
    in_valid = 1'b0;
    in_sof = 1'bx;
    in_eol = 1'bx;
    in_px = 'x;
    repeat (2) @(posedge clk);
  endtask

  initial begin
    if ($test$plusargs("no_reset")) begin
      apply_reset = 1'b0;
    end
    repeat (3) @(posedge clk);

    // both resets asserted, functional mode, no traffic
    #0.1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    rst_n = apply_reset ? 1'b0 : 1'b1;
    ring_rst_n = apply_reset ? 1'b0 : 1'b1;
    fork
      begin
        @(posedge clk);
        core_checked = 1'b1;
      end
      begin
        @(posedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (4) @(posedge ring_clk);
    #0.1;
    ring_rst_n = 1'b1;
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    // ring traffic: a few shifts with known data, the rest of the ring stays at reset
    fork
      begin
        repeat (3) @(posedge ring_clk);
        for (int bit_index = 0; bit_index < 12; bit_index++) begin
          #0.1;
          ring_shift = 1'b1;
          ring_sdi = bit_index[0];
          @(posedge ring_clk);
        end
        #0.1;
        ring_shift = 1'b0;
        ring_sdi = 1'bx;
      end
      begin
        repeat (ACCEPT_DELAY + 4) @(posedge clk);
        for (int line = 0; line < LINES; line++) begin
          send_line(line == 0);
        end
      end
    join

    // a core reset alone in mid-traffic, then one more frame
    send_line(1'b1);
    #0.1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    repeat (ACCEPT_DELAY + 4) @(posedge clk);
    for (int line = 0; line < LINES; line++) begin
      send_line(line == 0);
    end
    repeat (60) @(posedge clk);

    $display("four-state check: %0d core samples, %0d ring samples, %0d valid pixels, %0d unknown",
             core_samples, ring_samples, valid_pixels, unknown);
    if (core_samples == 0 || ring_samples == 0) begin
      $error("nothing was sampled");
    end else if (valid_pixels == 0) begin
      $error("no valid pixel left the pipe, so the run proves nothing about it");
    end else if (unknown == 0) begin
      $display("PASS four-state: no control output unknown after reset");
    end
    $finish;
  end

endmodule
