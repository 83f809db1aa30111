`timescale 1ns/1ps

// the derivative's line units: every macro clock and read word gate of the raw lines within the
// unit's window, and the fused ones also while a fused write waits
module dms_w_gate_checks;

  localparam int UNITS = 32;
  localparam int HISTORY = 32;
  localparam int REPORT_LIMIT = 10;

  typedef struct {
    string name;
    int    newest;
    int    oldest;
    bit    queue;
    bit    reset;
  } unit_t;

  // cycles before the edge in which a processed sample was at s5 (in_active); the macros are
  // judged as the unit that holds them
  unit_t units [UNITS] = '{
    '{"u_raw_lines.macro[0].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[1].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[2].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[3].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[4].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[5].u_sram", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[0] read word", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[1] read word", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[2] read word", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[3] read word", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[4] read word", 0, 5, 1'b0, 1'b0},
    '{"u_raw_lines.macro[5] read word", 0, 5, 1'b0, 1'b0},
    '{"u_fused_lines.macro[0].u_sram", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[1].u_sram", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[2].u_sram", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[3].u_sram", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[0] read word", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[1] read word", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[2] read word", 0, 17, 1'b1, 1'b0},
    '{"u_fused_lines.macro[3] read word", 0, 17, 1'b1, 1'b0},
    '{"u_bin", 0, 2, 1'b0, 1'b0},
    '{"u_raw_lines", 0, 5, 1'b0, 1'b0},
    '{"u_vresample", 3, 7, 1'b0, 1'b0},
    '{"u_motion", 5, 13, 1'b0, 1'b0},
    '{"u_blend", 11, 15, 1'b0, 1'b0},
    '{"u_fused_lines", 0, 17, 1'b1, 1'b0},
    '{"u_window", 15, 20, 1'b0, 1'b0},
    '{"u_direction", 18, 22, 1'b0, 1'b0},
    '{"u_green", 20, 24, 1'b0, 1'b0},
    '{"u_chroma", 22, 26, 1'b0, 1'b0},
    '{"u_out", 24, 27, 1'b0, 1'b1},
    '{"u_in", 0, 5, 1'b0, 1'b0}
  };

  // gated clocks, the last unit first
  wire [UNITS-1:0] gated = {
    dms_tb.dut.u_in.gated_clk,
    dms_tb.dut.u_out.gated_clk,
    dms_tb.dut.u_chroma.gated_clk,
    dms_tb.dut.u_green.gated_clk,
    dms_tb.dut.u_direction.gated_clk,
    dms_tb.dut.u_window.gated_clk,
    dms_tb.dut.u_fused_lines.gated_clk,
    dms_tb.dut.u_blend.gated_clk,
    dms_tb.dut.u_motion.gated_clk,
    dms_tb.dut.u_vresample.gated_clk,
    dms_tb.dut.u_raw_lines.gated_clk,
    dms_tb.dut.u_bin.gated_clk,
    dms_tb.dut.u_fused_lines.macro[3].read_clk,
    dms_tb.dut.u_fused_lines.macro[2].read_clk,
    dms_tb.dut.u_fused_lines.macro[1].read_clk,
    dms_tb.dut.u_fused_lines.macro[0].read_clk,
    dms_tb.dut.u_fused_lines.macro[3].u_sram.macro_clk,
    dms_tb.dut.u_fused_lines.macro[2].u_sram.macro_clk,
    dms_tb.dut.u_fused_lines.macro[1].u_sram.macro_clk,
    dms_tb.dut.u_fused_lines.macro[0].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[5].read_clk,
    dms_tb.dut.u_raw_lines.macro[4].read_clk,
    dms_tb.dut.u_raw_lines.macro[3].read_clk,
    dms_tb.dut.u_raw_lines.macro[2].read_clk,
    dms_tb.dut.u_raw_lines.macro[1].read_clk,
    dms_tb.dut.u_raw_lines.macro[0].read_clk,
    dms_tb.dut.u_raw_lines.macro[5].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[4].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[3].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[2].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[1].u_sram.macro_clk,
    dms_tb.dut.u_raw_lines.macro[0].u_sram.macro_clk
  };

  int pulses [UNITS];
  int judged [UNITS];

  for (genvar k = 0; k < UNITS; k++) begin : count
    initial pulses[k] = 0;
    always @(posedge gated[k]) pulses[k] <= pulses[k] + 1;
  end

  // values of the cycle that each clk edge ends, taken before the edge's updates
  logic [HISTORY-1:0] processed = '0;
  logic [HISTORY-1:0] port_valid = '0;
  logic               queue_busy = 1'b0;
  logic               in_reset = 1'b0;
  logic               bank0_load = 1'b0;
  logic               bank1_load = 1'b0;
  bit                 armed = 1'b0;
  int                 cycle = 0;
  int                 errors = 0;
  int                 bank_pulses [2] = '{0, 0};
  int                 bank_seen [2] = '{0, 0};

  always @(posedge dms_tb.dut.u_settings.bank0_clk) bank_pulses[0] <= bank_pulses[0] + 1;
  always @(posedge dms_tb.dut.u_settings.bank1_clk) bank_pulses[1] <= bank_pulses[1] + 1;

  always @(posedge dms_tb.clk) begin
    processed <= {processed[HISTORY-2:0], dms_tb.dut.in_active === 1'b1};
    port_valid <= {port_valid[HISTORY-2:0], dms_tb.in_valid === 1'b1};
    queue_busy <= |dms_tb.dut.u_fused_lines.waiting;
    in_reset <= dms_tb.dut.core_rst_n !== 1'b1;
    bank0_load <= dms_tb.dut.frame_load === 1'b1 && dms_tb.dut.frame_load_tag === 1'b0;
    bank1_load <= dms_tb.dut.frame_load === 1'b1 && dms_tb.dut.frame_load_tag === 1'b1;
    cycle <= cycle + 1;
  end

  function automatic void report(string text);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("cycle %0d: %s", cycle - 1, text);
  endfunction

  // judged between edges, after every pulse of the edge has been counted
  always @(negedge dms_tb.clk) begin
    if (!armed) begin
      armed = dms_tb.rst_n === 1'b0;
      for (int k = 0; k < UNITS; k++)
        judged[k] = pulses[k];
      bank_seen = bank_pulses;
    end else begin
      for (int k = 0; k < UNITS; k++) begin
        if (pulses[k] != judged[k]) begin
          bit allowed;
          allowed = 1'b0;
          for (int back = units[k].newest; back <= units[k].oldest; back++)
            allowed |= units[k].name == "u_in" ? port_valid[back] : processed[back];
          allowed |= units[k].queue && queue_busy;
          allowed |= units[k].reset && in_reset;
          if (!allowed)
            report($sformatf("%s's gated clock pulses with no processed sample in its ranks", units[k].name));
          judged[k] = pulses[k];
        end
      end
      if (bank_pulses[0] != bank_seen[0] && !(bank0_load || in_reset))
        report("settings bank 0's gated clock pulses without a frame load of tag 0 or a core reset");
      if (bank_pulses[1] != bank_seen[1] && !(bank1_load || in_reset))
        report("settings bank 1's gated clock pulses without a frame load of tag 1 or a core reset");
      bank_seen = bank_pulses;
    end
  end

  final begin
    int total;
    total = 0;
    for (int k = 0; k < UNITS; k++)
      total += pulses[k];
    $display("gate checks: %0d unit and macro clock pulses, %0d bank pulses, %0d errors", total,
             bank_pulses[0] + bank_pulses[1], errors);
  end

endmodule

bind dms_tb dms_w_gate_checks u_gate_checks ();
