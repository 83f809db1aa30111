module dms_window #(
  parameter int N_GREEN = 5,
  localparam int WINDOW_SITES = N_GREEN > 5 ? 2 * N_GREEN + 3 : 13
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [79:0]                column,
  input  logic                       active,
  input  logic [1:0]                 left_distance,
  input  logic                       span_last,
  input  logic                       pixel_valid,
  input  logic                       pixel_sof,
  input  logic                       pixel_eol,
  input  logic [1:0]                 color,
  output logic [16*WINDOW_SITES-1:0] window_sites,
  output logic                       active_out,
  output logic                       pixel_valid_out,
  output logic                       pixel_sof_out,
  output logic                       pixel_eol_out,
  output logic [1:0]                 color_out
);

  // window sites in port order: center row, center column, diagonals,
  // then the outer pairs of the NW, NE, SW and SE estimates
  function automatic int site_row(int site);
    case (site)
      5, 14, 16: return -2;
      6, 9, 10, 13, 15: return -1;
      7, 11, 12, 17, 19: return 1;
      8, 18, 20: return 2;
      default: return 0;
    endcase
  endfunction

  function automatic int site_column(int site);
    case (site)
      0, 13, 17: return -2;
      1, 9, 11, 14, 18: return -1;
      3, 10, 12, 16, 20: return 1;
      4, 15, 19: return 2;
      default: return 0;
    endcase
  endfunction

  // column offset that offset k reads, for b = low and e = high
  function automatic int reflect(int offset, int low, int high);
    int source;
    source = offset;
    if (source < -low)
      source = -2 * low - source;
    else if (source > high)
      source = 2 * high - source;
    if (source < -low)
      source = -low;
    if (source > high)
      source = high;
    return source;
  endfunction

  function automatic logic reachable(int offset, int source);
    logic found;
    found = 1'b0;
    for (int low = 0; low < 3; low++)
      for (int high = 0; high < 3; high++)
        if (reflect(offset, low, high) == source)
          found = 1'b1;
    return found;
  endfunction

  function automatic logic [4:0] rows_read(int source);
    logic [4:0] rows;
    rows = '0;
    for (int site = 0; site < WINDOW_SITES; site++)
      if (reachable(site_column(site), source))
        rows[site_row(site) + 2] = 1'b1;
    return rows;
  endfunction

  // a column register keeps the rows that it or a later register supplies
  function automatic logic [4:0] rows_held(int index);
    logic [4:0] rows;
    rows = '0;
    for (int later = index; later < 4; later++)
      rows |= rows_read(1 - later);
    return rows;
  endfunction

  logic        s22_active;
  logic        s23_active;
  logic        s24_active;
  logic [1:0]  s22_left_distance;
  logic [1:0]  s23_left_distance;
  logic        s22_span_last;
  logic        s23_span_last;
  logic        s22_pixel_valid;
  logic        s23_pixel_valid;
  logic        s24_pixel_valid;
  logic        s22_pixel_sof;
  logic        s23_pixel_sof;
  logic        s24_pixel_sof;
  logic        s22_pixel_eol;
  logic        s23_pixel_eol;
  logic        s24_pixel_eol;
  logic [1:0]  s22_color;
  logic [1:0]  s23_color;
  logic [1:0]  s24_color;

  logic        gate_enable;
  logic        gated_clk;
  logic [15:0] s23_column [4][5];
  logic [15:0] s24_sites [WINDOW_SITES];
  logic [2:0]  low_is;
  logic [2:0]  high_is;
  logic [4:0]  source_select [5];

  // controls
  always_ff @(posedge clk)
    if (!rst_n) begin
      s22_active        <= 1'b0;
      s23_active        <= 1'b0;
      s24_active        <= 1'b0;
      s22_left_distance <= '0;
      s23_left_distance <= '0;
      s22_span_last     <= 1'b0;
      s23_span_last     <= 1'b0;
      s22_pixel_valid   <= 1'b0;
      s23_pixel_valid   <= 1'b0;
      s24_pixel_valid   <= 1'b0;
      s22_pixel_sof     <= 1'b0;
      s23_pixel_sof     <= 1'b0;
      s24_pixel_sof     <= 1'b0;
      s22_pixel_eol     <= 1'b0;
      s23_pixel_eol     <= 1'b0;
      s24_pixel_eol     <= 1'b0;
      s22_color         <= '0;
      s23_color         <= '0;
      s24_color         <= '0;
    end else begin
      s22_active        <= active;
      s23_active        <= s22_active;
      s24_active        <= s23_active;
      s22_left_distance <= left_distance;
      s23_left_distance <= s22_left_distance;
      s22_span_last     <= span_last;
      s23_span_last     <= s22_span_last;
      s22_pixel_valid   <= pixel_valid;
      s23_pixel_valid   <= s22_pixel_valid;
      s24_pixel_valid   <= s23_pixel_valid;
      s22_pixel_sof     <= pixel_sof;
      s23_pixel_sof     <= s22_pixel_sof;
      s24_pixel_sof     <= s23_pixel_sof;
      s22_pixel_eol     <= pixel_eol;
      s23_pixel_eol     <= s22_pixel_eol;
      s24_pixel_eol     <= s23_pixel_eol;
      s22_color         <= color;
      s23_color         <= s22_color;
      s24_color         <= s23_color;
    end

  // clock gate
  assign gate_enable = active || s22_active || s23_active || s24_active;

  dms_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // columns x+1, x, x-1 and x-2 while the center x is at s23
  for (genvar index = 0; index < 4; index++) begin : g_held
    localparam logic [4:0] HELD = rows_held(index);
    for (genvar row = 0; row < 5; row++) begin : g_row
      if (HELD[row] && index == 0) begin : g_first
        always_ff @(posedge gated_clk)
          s23_column[0][row] <= column[16*row +: 16];
      end else if (HELD[row]) begin : g_shift
        always_ff @(posedge gated_clk)
          s23_column[index][row] <= s23_column[index-1][row];
      end
    end
  end

  // mirror selects
  assign low_is[0]  = s23_left_distance == 2'd0;
  assign low_is[1]  = s23_left_distance == 2'd1;
  assign low_is[2]  = s23_left_distance[1];
  assign high_is[0] = s23_span_last;
  assign high_is[1] = !s23_span_last && s22_span_last;
  assign high_is[2] = !s23_span_last && !s22_span_last;

  always_comb
    for (int offset = -2; offset <= 2; offset++) begin
      source_select[offset + 2] = '0;
      for (int source = -2; source <= 2; source++)
        for (int low = 0; low < 3; low++)
          for (int high = 0; high < 3; high++)
            if (reflect(offset, low, high) == source)
              source_select[offset + 2][source + 2] |= low_is[low] && high_is[high];
    end

  // mirrored window, column x+2 straight from the s21 input
  for (genvar site = 0; site < WINDOW_SITES; site++) begin : g_site
    localparam int ROW = site_row(site) + 2;
    localparam int OFFSET = site_column(site);
    logic [15:0] value;

    always_comb begin
      value = '0;
      if (reachable(OFFSET, 2))
        value |= {16{source_select[OFFSET + 2][4]}} & column[16*ROW +: 16];
      for (int source = -2; source <= 1; source++)
        if (reachable(OFFSET, source))
          value |= {16{source_select[OFFSET + 2][source + 2]}} & s23_column[1 - source][ROW];
    end

    always_ff @(posedge gated_clk)
      s24_sites[site] <= value;

    assign window_sites[16*site +: 16] = s24_sites[site];
  end

  assign active_out      = s24_active;
  assign pixel_valid_out = s24_pixel_valid;
  assign pixel_sof_out   = s24_pixel_sof;
  assign pixel_eol_out   = s24_pixel_eol;
  assign color_out       = s24_color;

endmodule
