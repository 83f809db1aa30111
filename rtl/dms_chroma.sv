module dms_chroma #(
  parameter int N_GREEN = 5
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic [16*(N_GREEN-1)-1:0] estimates,
  input  logic [15:0]               center_green,
  input  logic [15:0]               center,
  input  logic [16:0]               sum_west_east,
  input  logic [16:0]               sum_north_south,
  input  logic [17:0]               sum_diagonal,
  input  logic                      active,
  input  logic                      pixel_valid,
  input  logic                      pixel_sof,
  input  logic                      pixel_eol,
  input  logic [1:0]                color,
  output logic [15:0]               red,
  output logic [15:0]               green,
  output logic [15:0]               blue,
  output logic                      pixel_valid_out,
  output logic                      pixel_sof_out,
  output logic                      pixel_eol_out
);

  // estimated neighbors per group; the others take the center green, which
  // cancels against the group's share of the center term
  localparam int NORTH_SOUTH_COUNT = N_GREEN > 4 ? 2 : N_GREEN - 3;
  localparam int DIAGONAL_COUNT = N_GREEN > 5 ? N_GREEN - 5 : 0;

  function automatic logic [15:0] clamp16(logic signed [17:0] value);
    if (value[17])
      return '0;
    if (value[16])
      return '1;
    return value[15:0];
  endfunction

  logic               s29_active;
  logic               s30_active;
  logic               s29_pixel_valid;
  logic               s30_pixel_valid;
  logic               s29_pixel_sof;
  logic               s30_pixel_sof;
  logic               s29_pixel_eol;
  logic               s30_pixel_eol;
  logic [1:0]         s29_color;

  logic               gate_enable;
  logic               gated_clk;
  logic [15:0]        estimate [8];
  logic [16:0]        estimated_west_east;
  logic [16:0]        estimated_north_south;
  logic [17:0]        estimated_diagonal;
  logic signed [17:0] s29_difference_h;
  logic signed [17:0] s29_difference_v;
  logic signed [18:0] s29_difference_d;
  logic [15:0]        s29_center_green;
  logic [15:0]        s29_center;

  logic signed [16:0] green_value;
  logic signed [18:0] numerator_h;
  logic signed [18:0] numerator_v;
  logic signed [19:0] numerator_d;
  logic [15:0]        fill_h;
  logic [15:0]        fill_v;
  logic [15:0]        fill_d;
  logic [15:0]        s30_red;
  logic [15:0]        s30_green;
  logic [15:0]        s30_blue;

  // controls
  always_ff @(posedge clk)
    if (!rst_n) begin
      s29_active      <= 1'b0;
      s30_active      <= 1'b0;
      s29_pixel_valid <= 1'b0;
      s30_pixel_valid <= 1'b0;
      s29_pixel_sof   <= 1'b0;
      s30_pixel_sof   <= 1'b0;
      s29_pixel_eol   <= 1'b0;
      s30_pixel_eol   <= 1'b0;
      s29_color       <= '0;
    end else begin
      s29_active      <= active;
      s30_active      <= s29_active;
      s29_pixel_valid <= pixel_valid;
      s30_pixel_valid <= s29_pixel_valid;
      s29_pixel_sof   <= pixel_sof;
      s30_pixel_sof   <= s29_pixel_sof;
      s29_pixel_eol   <= pixel_eol;
      s30_pixel_eol   <= s29_pixel_eol;
      s29_color       <= color;
    end

  // clock gate
  assign gate_enable = active || s29_active || s30_active;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // color differences of each group, less the center term
  for (genvar neighbor = 0; neighbor < 8; neighbor++) begin : g_estimate
    if (neighbor < N_GREEN - 1) begin : g_own
      assign estimate[neighbor] = estimates[16*neighbor +: 16];
    end else begin : g_none
      assign estimate[neighbor] = '0;
    end
  end

  assign estimated_west_east   = 17'(estimate[0]) + 17'(estimate[1]);
  assign estimated_north_south = 17'(estimate[2]) + 17'(estimate[3]);
  assign estimated_diagonal    = 18'(17'(estimate[4]) + 17'(estimate[5])) + 18'(17'(estimate[6]) + 17'(estimate[7]));

  always_ff @(posedge gated_clk) begin
    s29_difference_h <= 18'(sum_west_east) - 18'(estimated_west_east);
    s29_difference_v <= 18'(sum_north_south) - 18'(estimated_north_south);
    s29_difference_d <= 19'(sum_diagonal) - 19'(estimated_diagonal);
    s29_center_green <= center_green;
    s29_center       <= center;
  end

  // sums, rounding and clamp
  assign green_value = {1'b0, s29_center_green};
  assign numerator_h = 19'(s29_difference_h) + 19'sd2 * green_value + 19'sd1;
  assign numerator_v = 19'(s29_difference_v) + 19'(NORTH_SOUTH_COUNT) * green_value + 19'sd1;
  assign numerator_d = 20'(s29_difference_d) + 20'(DIAGONAL_COUNT) * green_value + 20'sd2;

  assign fill_h = clamp16(18'(numerator_h >>> 1));
  assign fill_v = clamp16(18'(numerator_v >>> 1));
  assign fill_d = clamp16(18'(numerator_d >>> 2));

  // channels by color code
  always_ff @(posedge gated_clk) begin
    case (s29_color)
      2'd0: begin
        s30_red  <= s29_center;
        s30_blue <= fill_d;
      end
      2'd1: begin
        s30_red  <= fill_h;
        s30_blue <= fill_v;
      end
      2'd2: begin
        s30_red  <= fill_v;
        s30_blue <= fill_h;
      end
      default: begin
        s30_red  <= fill_d;
        s30_blue <= s29_center;
      end
    endcase
    s30_green <= s29_center_green;
  end

  assign red             = s30_red;
  assign green           = s30_green;
  assign blue            = s30_blue;
  assign pixel_valid_out = s30_pixel_valid;
  assign pixel_sof_out   = s30_pixel_sof;
  assign pixel_eol_out   = s30_pixel_eol;

endmodule
