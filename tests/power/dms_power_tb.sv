`timescale 1ns/1ps

module dms_power_tb;

  localparam real END_TOLERANCE_NS = 0.002;

  dms_tb bench ();

  string test_name = "";
  string saif_path = "";
  real period_ns = 0.8889;
  int first_cycle = -1;
  int last_cycle = -1;
  bit window_known = 1'b0;

  // window file of the case, or +window_first and +window_last for a case without one
  function automatic bit read_window();
    string path;
    string line;
    string key;
    int value;
    int file;
    if (!$value$plusargs("window_first=%d", first_cycle) || !$value$plusargs("window_last=%d", last_cycle)) begin
      path = {"tests/cases/", test_name, "/window.txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("POWER FAIL no window file %s", path);
        return 1'b0;
      end
      while ($fgets(line, file) > 0) begin
        if (line.substr(0, 1) == "//")
          continue;
        if ($sscanf(line, "%s %d", key, value) != 2) begin
          $display("POWER FAIL cannot read '%s' in %s", line, path);
          $fclose(file);
          return 1'b0;
        end
        if (key == "first")
          first_cycle = value;
        else if (key == "last")
          last_cycle = value;
      end
      $fclose(file);
    end
    if (first_cycle < 0 || last_cycle < first_cycle) begin
      $display("POWER FAIL window from cycle %0d to %0d", first_cycle, last_cycle);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // cycle n holds the rising edge at (n + 0.5) periods and begins at the falling edge before it
  function automatic bit in_window();
    int cycle;
    cycle = int'($floor($realtime / period_ns + 0.25));
    return window_known && cycle >= first_cycle && cycle <= last_cycle;
  endfunction

  // The activity starts at the window's first cycle and ends with the run, so the case must end
  // with its window.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("saif=%s", saif_path));
    if (test_name == "" || saif_path == "") begin
      $display("POWER FAIL give +test=NAME and +saif=PATH");
      $finish;
    end else if (!read_window()) begin
      $finish;
    end else begin
      window_known = 1'b1;
      $display("power window: cycles %0d to %0d, %0.3f to %0.3f ns", first_cycle, last_cycle,
               first_cycle * period_ns, (last_cycle + 1) * period_ns);
      #(first_cycle * period_ns - $realtime);
      $dumpfile(saif_path);
      $dumpvars(0, bench.dut);
    end
  end

  final begin
    real end_ns;
    end_ns = (last_cycle + 1) * period_ns;
    if (window_known && ($realtime < end_ns - END_TOLERANCE_NS || $realtime > end_ns + END_TOLERANCE_NS))
      $display("POWER FAIL the run ends at %0.3f ns, the window at %0.3f ns", $realtime, end_ns);
    else if (window_known)
      $display("power window closed at %0.3f ns", $realtime);
  end

endmodule

// Counts for one macro within the window: rising edges on its clock pin, and the core cycles in
// which it is enabled and written.
module dms_power_macro_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  int clock_edges = 0;
  int enabled_cycles = 0;
  int write_cycles = 0;

  always @(posedge clk)
    if (dms_power_tb.in_window())
      clock_edges++;

  // the enables come from registers, so they stand still at the falling edge of the core clock
  always @(negedge dms_power_tb.bench.clk)
    if (dms_power_tb.in_window() && ce_in === 1'b1) begin
      enabled_cycles++;
      if (we_in === 1'b1)
        write_cycles++;
    end

  final
    $display("MACRO %m %0d %0d %0d", clock_edges, enabled_cycles, write_cycles);

endmodule
