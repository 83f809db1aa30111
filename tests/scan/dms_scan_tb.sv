`timescale 1ns/1ps

module dms_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int EXTRA_SHIFTS = 128;
  localparam real HALF_PERIOD_NS = 2.0;
  localparam int REPORT_LIMIT = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire out_valid;
  wire out_sof;
  wire out_eol;
  wire [15:0] out_r;
  wire [15:0] out_g;
  wire [15:0] out_b;
  wire ring_sdo;

  // shift mode with both resets released and the functional inputs idle
  dms dut (
    .clk(clk),
    .rst_n(1'b1),
    .in_valid(1'b0),
    .in_sof(1'b0),
    .in_eol(1'b0),
    .in_px(40'd0),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_eol(out_eol),
    .out_r(out_r),
    .out_g(out_g),
    .out_b(out_b),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .ring_sdi(1'b0),
    .ring_shift(1'b0),
    .ring_update(1'b0),
    .ring_sdo(ring_sdo),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // both clocks in phase at 4 ns
  always #(HALF_PERIOD_NS) clk = ~clk;
  always #(HALF_PERIOD_NS) ring_clk = ~ring_clk;

  int length [CHAINS];
  bit invert [CHAINS];
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][MAX_LENGTH + EXTRA_SHIFTS + 1];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int shifts;
  int edges = 0;
  int longest = 0;
  int failed = 0;

  function automatic bit next_bit(int chain);
    bit [31:0] value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  always @(posedge clk) edges <= edges + 1;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int parity;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), length[chain]) || length[chain] < 1
          || length[chain] > MAX_LENGTH) begin
        $fatal(1, "FAIL no usable length for chain %0d (+chain%0d=N)", chain, chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), parity)) begin
        $fatal(1, "FAIL no inversion for chain %0d (+invert%0d=0 or 1)", chain, chain);
      end
      invert[chain] = parity[0];
      state[chain] = 32'h9e3779b9 * (chain + 1);
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + EXTRA_SHIFTS;

    // a new bit goes in at every falling edge; the bit that left scan_in n edges ago is seen
    // at scan_out after the rising edge n, where n is the chain's length
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][0] = next_bit(chain);
      scan_in[chain] = sent[chain][0];
    end
    while (edges < shifts) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges >= length[chain]) begin
          automatic bit expected = sent[chain][edges - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORT_LIMIT) begin
              $display("chain %0d shift %0d: scan_out %b, expected %b", chain, edges, scan_out[chain], expected);
            end
          end
        end
        sent[chain][edges] = next_bit(chain);
        scan_in[chain] = sent[chain][edges];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: %4d flops, %0d inverting, %4d bits checked, %0d wrong", chain, length[chain],
               invert[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < EXTRA_SHIFTS) begin
        $display("FAIL chain %0d", chain);
        failed++;
      end
    end
    if (failed != 0) begin
      $fatal(1, "FAIL scan shift: %0d of %0d chains wrong after %0d shifts", failed, CHAINS, shifts);
    end
    $display("PASS scan shift: %0d chains, %0d shifts, longest chain %0d", CHAINS, shifts, longest);
    $finish;
  end

endmodule
