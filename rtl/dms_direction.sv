module dms_direction #(
  parameter int N_GREEN = 5,
  localparam int WINDOW_SITES = N_GREEN > 5 ? 2 * N_GREEN + 3 : 13,
  localparam int STENCIL_SITES = N_GREEN > 8 ? 21 : N_GREEN > 5 ? 3 * N_GREEN - 5 : N_GREEN + 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [16*WINDOW_SITES-1:0]  window_sites,
  input  logic                        active,
  input  logic                        pixel_valid,
  input  logic                        pixel_sof,
  input  logic                        pixel_eol,
  input  logic [1:0]                  color,
  output logic [16*STENCIL_SITES-1:0] stencil_sites,
  output logic [15:0]                 center_green,
  output logic [16:0]                 sum_west_east,
  output logic [16:0]                 sum_north_south,
  output logic                        active_out,
  output logic                        pixel_valid_out,
  output logic                        pixel_sof_out,
  output logic                        pixel_eol_out,
  output logic [1:0]                  color_out
);

  // window port order, as dms_window writes it
  function automatic int window_row(int site);
    case (site)
      5, 14, 16: return -2;
      6, 9, 10, 13, 15: return -1;
      7, 11, 12, 17, 19: return 1;
      8, 18, 20: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int window_column(int site);
    case (site)
      0, 13, 17: return -2;
      1, 9, 11, 14, 18: return -1;
      3, 10, 12, 16, 20: return 1;
      4, 15, 19: return 2;
      default: return 0;
    endcase
  endfunction

  // stencil port order: center, diagonals, far sites of W, E, N and S, then
  // the sites that the NW, NE, SW and SE estimates add in turn
  function automatic int stencil_row(int site);
    case (site)
      7, 12, 15: return -2;
      1, 2, 10, 11, 14: return -1;
      3, 4, 16, 17, 19: return 1;
      8, 18, 20: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int stencil_column(int site);
    case (site)
      5, 11, 17: return -2;
      1, 3, 9, 12, 18: return -1;
      2, 4, 13, 15, 20: return 1;
      6, 14, 19: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int window_slot(int row, int column);
    int slot;
    slot = 0;
    for (int site = 0; site < WINDOW_SITES; site++)
      if (window_row(site) == row && window_column(site) == column)
        slot = site;
    return slot;
  endfunction

  localparam int FAR_WEST   = window_slot(0, -2);
  localparam int WEST       = window_slot(0, -1);
  localparam int CENTER     = window_slot(0, 0);
  localparam int EAST       = window_slot(0, 1);
  localparam int FAR_EAST   = window_slot(0, 2);
  localparam int FAR_NORTH  = window_slot(-2, 0);
  localparam int NORTH      = window_slot(-1, 0);
  localparam int SOUTH      = window_slot(1, 0);
  localparam int FAR_SOUTH  = window_slot(2, 0);

  logic signed [16:0] far_west;
  logic signed [16:0] west;
  logic signed [16:0] center;
  logic signed [16:0] east;
  logic signed [16:0] far_east;
  logic signed [16:0] far_north;
  logic signed [16:0] north;
  logic signed [16:0] south;
  logic signed [16:0] far_south;

  logic signed [16:0] step_horizontal;
  logic signed [16:0] step_vertical;
  logic signed [17:0] curve_horizontal;
  logic signed [17:0] curve_vertical;
  logic [15:0]        step_horizontal_magnitude;
  logic [15:0]        step_vertical_magnitude;
  logic [16:0]        curve_horizontal_magnitude;
  logic [16:0]        curve_vertical_magnitude;
  logic signed [17:0] pair_horizontal;
  logic signed [17:0] pair_vertical;
  logic signed [19:0] green_horizontal_total;
  logic signed [19:0] green_vertical_total;

  logic               s25_active;
  logic               s26_active;
  logic               s25_pixel_valid;
  logic               s26_pixel_valid;
  logic               s25_pixel_sof;
  logic               s26_pixel_sof;
  logic               s25_pixel_eol;
  logic               s26_pixel_eol;
  logic [1:0]         s25_color;
  logic [1:0]         s26_color;

  logic               gate_enable;
  logic               gated_clk;
  logic [17:0]        s25_gradient_h;
  logic [17:0]        s25_gradient_v;
  logic signed [17:0] s25_green_h;
  logic signed [17:0] s25_green_v;
  logic [16:0]        s25_sum_west_east;
  logic [16:0]        s25_sum_north_south;
  logic [15:0]        s25_sites [STENCIL_SITES];
  logic [15:0]        s26_center_green;
  logic [16:0]        s26_sum_west_east;
  logic [16:0]        s26_sum_north_south;
  logic [15:0]        s26_sites [STENCIL_SITES];

  logic [15:0]        green_horizontal;
  logic [15:0]        green_vertical;
  logic               horizontal;
  logic               green_site;

  // controls
  always_ff @(posedge clk)
    if (!rst_n) begin
      s25_active      <= 1'b0;
      s26_active      <= 1'b0;
      s25_pixel_valid <= 1'b0;
      s26_pixel_valid <= 1'b0;
      s25_pixel_sof   <= 1'b0;
      s26_pixel_sof   <= 1'b0;
      s25_pixel_eol   <= 1'b0;
      s26_pixel_eol   <= 1'b0;
      s25_color       <= '0;
      s26_color       <= '0;
    end else begin
      s25_active      <= active;
      s26_active      <= s25_active;
      s25_pixel_valid <= pixel_valid;
      s26_pixel_valid <= s25_pixel_valid;
      s25_pixel_sof   <= pixel_sof;
      s26_pixel_sof   <= s25_pixel_sof;
      s25_pixel_eol   <= pixel_eol;
      s26_pixel_eol   <= s25_pixel_eol;
      s25_color       <= color;
      s26_color       <= s25_color;
    end

  // clock gate
  assign gate_enable = active || s25_active || s26_active;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // cross of the window
  assign far_west  = {1'b0, window_sites[16*FAR_WEST +: 16]};
  assign west      = {1'b0, window_sites[16*WEST +: 16]};
  assign center    = {1'b0, window_sites[16*CENTER +: 16]};
  assign east      = {1'b0, window_sites[16*EAST +: 16]};
  assign far_east  = {1'b0, window_sites[16*FAR_EAST +: 16]};
  assign far_north = {1'b0, window_sites[16*FAR_NORTH +: 16]};
  assign north     = {1'b0, window_sites[16*NORTH +: 16]};
  assign south     = {1'b0, window_sites[16*SOUTH +: 16]};
  assign far_south = {1'b0, window_sites[16*FAR_SOUTH +: 16]};

  // gradients
  assign step_horizontal  = west - east;
  assign step_vertical    = north - south;
  assign curve_horizontal = 18'sd2 * center - far_west - far_east;
  assign curve_vertical   = 18'sd2 * center - far_north - far_south;

  assign step_horizontal_magnitude  = step_horizontal[16] ? 16'(-step_horizontal) : 16'(step_horizontal);
  assign step_vertical_magnitude    = step_vertical[16] ? 16'(-step_vertical) : 16'(step_vertical);
  assign curve_horizontal_magnitude = curve_horizontal[17] ? 17'(-curve_horizontal) : 17'(curve_horizontal);
  assign curve_vertical_magnitude   = curve_vertical[17] ? 17'(-curve_vertical) : 17'(curve_vertical);

  // interpolation sums, kept as the floor of a quarter
  assign pair_horizontal        = west + east;
  assign pair_vertical          = north + south;
  assign green_horizontal_total = 20'sd2 * pair_horizontal + 20'(curve_horizontal) + 20'sd2;
  assign green_vertical_total   = 20'sd2 * pair_vertical + 20'(curve_vertical) + 20'sd2;

  always_ff @(posedge gated_clk) begin
    s25_gradient_h      <= 18'(step_horizontal_magnitude) + 18'(curve_horizontal_magnitude);
    s25_gradient_v      <= 18'(step_vertical_magnitude) + 18'(curve_vertical_magnitude);
    s25_green_h         <= 18'(green_horizontal_total >>> 2);
    s25_green_v         <= 18'(green_vertical_total >>> 2);
    s25_sum_west_east   <= pair_horizontal[16:0];
    s25_sum_north_south <= pair_vertical[16:0];
  end

  // sites that the neighbor estimates and chroma still read
  for (genvar site = 0; site < STENCIL_SITES; site++) begin : g_site
    localparam int SLOT = window_slot(stencil_row(site), stencil_column(site));

    always_ff @(posedge gated_clk) begin
      s25_sites[site] <= window_sites[16*SLOT +: 16];
      s26_sites[site] <= s25_sites[site];
    end

    assign stencil_sites[16*site +: 16] = s26_sites[site];
  end

  // direction and center green
  always_comb begin
    if (s25_green_h[17])
      green_horizontal = '0;
    else if (s25_green_h[16])
      green_horizontal = '1;
    else
      green_horizontal = s25_green_h[15:0];

    if (s25_green_v[17])
      green_vertical = '0;
    else if (s25_green_v[16])
      green_vertical = '1;
    else
      green_vertical = s25_green_v[15:0];
  end

  assign horizontal = s25_gradient_h <= s25_gradient_v;
  assign green_site = s25_color[0] ^ s25_color[1];

  always_ff @(posedge gated_clk) begin
    if (green_site)
      s26_center_green <= s25_sites[0];
    else if (horizontal)
      s26_center_green <= green_horizontal;
    else
      s26_center_green <= green_vertical;
    s26_sum_west_east   <= s25_sum_west_east;
    s26_sum_north_south <= s25_sum_north_south;
  end

  assign center_green    = s26_center_green;
  assign sum_west_east   = s26_sum_west_east;
  assign sum_north_south = s26_sum_north_south;
  assign active_out      = s26_active;
  assign pixel_valid_out = s26_pixel_valid;
  assign pixel_sof_out   = s26_pixel_sof;
  assign pixel_eol_out   = s26_pixel_eol;
  assign color_out       = s26_color;

endmodule
