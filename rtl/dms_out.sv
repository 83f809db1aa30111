module dms_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] red,
  input  logic [15:0] green,
  input  logic [15:0] blue,
  input  logic        pixel_valid,
  input  logic        pixel_sof,
  input  logic        pixel_eol,
  output logic        out_valid,
  output logic        out_sof,
  output logic        out_eol,
  output logic [15:0] out_r,
  output logic [15:0] out_g,
  output logic [15:0] out_b
);

  logic        s31_valid;
  logic        s31_sof;
  logic        s31_eol;
  logic [15:0] s31_red;
  logic [15:0] s31_green;
  logic [15:0] s31_blue;
  logic        gate_enable;
  logic        gated_clk;
  logic        load;

  always_ff @(posedge clk)
    if (!rst_n) begin
      s31_valid <= 1'b0;
      s31_sof   <= 1'b0;
      s31_eol   <= 1'b0;
    end else begin
      s31_valid <= pixel_valid;
      s31_sof   <= pixel_valid && pixel_sof;
      s31_eol   <= pixel_valid && pixel_eol;
    end

  // the channels load only a valid pixel or the zeros that follow one; the
  // gate stays open in reset so that they clear from the first edge, even at
  // power-up
  assign gate_enable = !rst_n || pixel_valid || s31_valid;
  assign load        = rst_n && pixel_valid;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    s31_red   <= load ? red : '0;
    s31_green <= load ? green : '0;
    s31_blue  <= load ? blue : '0;
  end

  assign out_valid = s31_valid;
  assign out_sof   = s31_sof;
  assign out_eol   = s31_eol;
  assign out_r     = s31_red;
  assign out_g     = s31_green;
  assign out_b     = s31_blue;

endmodule
