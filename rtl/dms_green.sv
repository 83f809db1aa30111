module dms_green #(
  parameter int N_GREEN = 5,
  localparam int STENCIL_SITES = N_GREEN > 8 ? 21 : N_GREEN > 5 ? 3 * N_GREEN - 5 : N_GREEN + 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [16*STENCIL_SITES-1:0] stencil_sites,
  input  logic [15:0]                 center_green,
  input  logic [16:0]                 sum_west_east,
  input  logic [16:0]                 sum_north_south,
  input  logic                        active,
  input  logic                        pixel_valid,
  input  logic                        pixel_sof,
  input  logic                        pixel_eol,
  input  logic [1:0]                  color,
  output logic [16*(N_GREEN-1)-1:0]   estimates,
  output logic [15:0]                 center_green_out,
  output logic [15:0]                 center_out,
  output logic [16:0]                 sum_west_east_out,
  output logic [16:0]                 sum_north_south_out,
  output logic [17:0]                 sum_diagonal,
  output logic                        active_out,
  output logic                        pixel_valid_out,
  output logic                        pixel_sof_out,
  output logic                        pixel_eol_out,
  output logic [1:0]                  color_out
);

  // stencil port order, as dms_direction writes it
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

  function automatic int stencil_slot(int row, int column);
    int slot;
    slot = 0;
    for (int site = 0; site < STENCIL_SITES; site++)
      if (stencil_row(site) == row && stencil_column(site) == column)
        slot = site;
    return slot;
  endfunction

  // neighbors in estimate order W, E, N, S, NW, NE, SW, SE
  function automatic int neighbor_row(int neighbor);
    case (neighbor)
      2, 4, 5: return -1;
      3, 6, 7: return 1;
      default: return 0;
    endcase
  endfunction

  function automatic int neighbor_column(int neighbor);
    case (neighbor)
      0, 4, 6: return -1;
      1, 5, 7: return 1;
      default: return 0;
    endcase
  endfunction

  localparam int CENTER     = stencil_slot(0, 0);
  localparam int NORTH_WEST = stencil_slot(-1, -1);
  localparam int NORTH_EAST = stencil_slot(-1, 1);
  localparam int SOUTH_WEST = stencil_slot(1, -1);
  localparam int SOUTH_EAST = stencil_slot(1, 1);

  logic                          s27_active;
  logic                          s28_active;
  logic                          s27_pixel_valid;
  logic                          s28_pixel_valid;
  logic                          s27_pixel_sof;
  logic                          s28_pixel_sof;
  logic                          s27_pixel_eol;
  logic                          s28_pixel_eol;
  logic [1:0]                    s27_color;
  logic [1:0]                    s28_color;

  logic                          gate_enable;
  logic                          gated_clk;
  logic [15:0]                   s27_gradient_h [N_GREEN-1];
  logic [15:0]                   s27_gradient_v [N_GREEN-1];
  logic [15:0]                   s27_average_h [N_GREEN-1];
  logic [15:0]                   s27_average_v [N_GREEN-1];
  logic [15:0]                   s27_center_green;
  logic [15:0]                   s27_center;
  logic [16:0]                   s27_sum_west_east;
  logic [16:0]                   s27_sum_north_south;
  logic [17:0]                   s27_sum_diagonal;
  logic [15:0]                   s28_estimate [N_GREEN-1];
  logic [15:0]                   s28_center_green;
  logic [15:0]                   s28_center;
  logic [16:0]                   s28_sum_west_east;
  logic [16:0]                   s28_sum_north_south;
  logic [17:0]                   s28_sum_diagonal;

  // controls
  always_ff @(posedge clk)
    if (!rst_n) begin
      s27_active      <= 1'b0;
      s28_active      <= 1'b0;
      s27_pixel_valid <= 1'b0;
      s28_pixel_valid <= 1'b0;
      s27_pixel_sof   <= 1'b0;
      s28_pixel_sof   <= 1'b0;
      s27_pixel_eol   <= 1'b0;
      s28_pixel_eol   <= 1'b0;
      s27_color       <= '0;
      s28_color       <= '0;
    end else begin
      s27_active      <= active;
      s28_active      <= s27_active;
      s27_pixel_valid <= pixel_valid;
      s28_pixel_valid <= s27_pixel_valid;
      s27_pixel_sof   <= pixel_sof;
      s28_pixel_sof   <= s27_pixel_sof;
      s27_pixel_eol   <= pixel_eol;
      s28_pixel_eol   <= s27_pixel_eol;
      s27_color       <= color;
      s28_color       <= s27_color;
    end

  // clock gate
  assign gate_enable = active || s27_active || s28_active;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // neighbor gradients and rounded pair averages
  for (genvar neighbor = 0; neighbor < N_GREEN - 1; neighbor++) begin : g_neighbor
    localparam int ROW = neighbor_row(neighbor);
    localparam int COLUMN = neighbor_column(neighbor);
    localparam int LEFT = stencil_slot(ROW, COLUMN - 1);
    localparam int RIGHT = stencil_slot(ROW, COLUMN + 1);
    localparam int UP = stencil_slot(ROW - 1, COLUMN);
    localparam int DOWN = stencil_slot(ROW + 1, COLUMN);

    logic signed [16:0] left;
    logic signed [16:0] right;
    logic signed [16:0] up;
    logic signed [16:0] down;
    logic signed [16:0] step_horizontal;
    logic signed [16:0] step_vertical;
    logic [16:0]        total_horizontal;
    logic [16:0]        total_vertical;

    assign left  = {1'b0, stencil_sites[16*LEFT +: 16]};
    assign right = {1'b0, stencil_sites[16*RIGHT +: 16]};
    assign up    = {1'b0, stencil_sites[16*UP +: 16]};
    assign down  = {1'b0, stencil_sites[16*DOWN +: 16]};

    assign step_horizontal  = left - right;
    assign step_vertical    = up - down;
    assign total_horizontal = 17'(left) + 17'(right) + 17'd1;
    assign total_vertical   = 17'(up) + 17'(down) + 17'd1;

    always_ff @(posedge gated_clk) begin
      s27_gradient_h[neighbor] <= step_horizontal[16] ? 16'(-step_horizontal) : 16'(step_horizontal);
      s27_gradient_v[neighbor] <= step_vertical[16] ? 16'(-step_vertical) : 16'(step_vertical);
      s27_average_h[neighbor]  <= 16'(total_horizontal >> 1);
      s27_average_v[neighbor]  <= 16'(total_vertical >> 1);
    end

    // estimate
    always_ff @(posedge gated_clk)
      if (s27_gradient_h[neighbor] <= s27_gradient_v[neighbor])
        s28_estimate[neighbor] <= s27_average_h[neighbor];
      else
        s28_estimate[neighbor] <= s27_average_v[neighbor];

    assign estimates[16*neighbor +: 16] = s28_estimate[neighbor];
  end

  // values that chroma reads
  always_ff @(posedge gated_clk) begin
    s27_center_green    <= center_green;
    s27_center          <= stencil_sites[16*CENTER +: 16];
    s27_sum_west_east   <= sum_west_east;
    s27_sum_north_south <= sum_north_south;
    s27_sum_diagonal    <= 18'(stencil_sites[16*NORTH_WEST +: 16]) + 18'(stencil_sites[16*NORTH_EAST +: 16])
                         + 18'(stencil_sites[16*SOUTH_WEST +: 16]) + 18'(stencil_sites[16*SOUTH_EAST +: 16]);
    s28_center_green    <= s27_center_green;
    s28_center          <= s27_center;
    s28_sum_west_east   <= s27_sum_west_east;
    s28_sum_north_south <= s27_sum_north_south;
    s28_sum_diagonal    <= s27_sum_diagonal;
  end

  assign center_green_out    = s28_center_green;
  assign center_out          = s28_center;
  assign sum_west_east_out   = s28_sum_west_east;
  assign sum_north_south_out = s28_sum_north_south;
  assign sum_diagonal        = s28_sum_diagonal;
  assign active_out          = s28_active;
  assign pixel_valid_out     = s28_pixel_valid;
  assign pixel_sof_out       = s28_pixel_sof;
  assign pixel_eol_out       = s28_pixel_eol;
  assign color_out           = s28_color;

endmodule
