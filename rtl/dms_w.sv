module dms #(
    parameter int N_GREEN = 9
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_eol,
    input  logic [39:0] in_px,
    output logic        out_valid,
    output logic        out_sof,
    output logic        out_eol,
    output logic [15:0] out_r,
    output logic [15:0] out_g,
    output logic [15:0] out_b,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_sdi,
    input  logic        ring_shift,
    input  logic        ring_update,
    output logic        ring_sdo,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int WINDOW_SITES = N_GREEN > 5 ? 2 * N_GREEN + 3 : 13;
    localparam int STENCIL_SITES = N_GREEN > 8 ? 21 : N_GREEN > 5 ? 3 * N_GREEN - 5 : N_GREEN + 4;

    // resets
    logic core_rst_n;
    logic ring_sync_rst_n;

    dms_reset_sync u_core_reset_sync (
        .clk(clk),
        .reset_n_in(rst_n),
        .test_mode(test_mode),
        .reset_n_out(core_rst_n)
    );

    dms_reset_sync u_ring_reset_sync (
        .clk(ring_clk),
        .reset_n_in(ring_rst_n),
        .test_mode(test_mode),
        .reset_n_out(ring_sync_rst_n)
    );

    // configuration ring and settings
    logic         settings_request;
    logic         ring_acknowledge;
    logic         ring_new_data;
    logic [170:0] holding;
    logic         holding_loaded;
    logic         frame_load;
    logic         frame_load_tag;
    logic [170:0] settings0;
    logic [170:0] settings1;

    dms_ring u_ring (
        .clk(ring_clk),
        .rst_n(ring_sync_rst_n),
        .scan_en(scan_en),
        .sdi(ring_sdi),
        .shift(ring_shift),
        .update(ring_update),
        .sdo(ring_sdo),
        .request(settings_request),
        .acknowledge(ring_acknowledge),
        .new_data(ring_new_data),
        .holding(holding),
        .holding_loaded(holding_loaded)
    );

    dms_settings u_settings (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .acknowledge(ring_acknowledge),
        .new_data(ring_new_data),
        .request(settings_request),
        .holding(holding),
        .holding_loaded(holding_loaded),
        .frame_load(frame_load),
        .frame_load_tag(frame_load_tag),
        .settings0(settings0),
        .settings1(settings1)
    );

    // input stage
    logic        in_active;
    logic [11:0] in_column;
    logic [39:0] in_pixels;
    logic        in_tag;
    logic        c_active;
    logic [1:0]  c_left_distance;
    logic        c_span_last;
    logic        c_tag;
    logic        c_top0;
    logic        c_top1;
    logic        c_bottom0;
    logic        c_bottom1;
    logic [1:0]  d_left_distance;
    logic        d_span_last;
    logic        d_top0;
    logic        d_top1;
    logic        d_bottom0;
    logic        d_bottom1;
    logic        d_pixel_valid;
    logic        d_pixel_sof;
    logic        d_pixel_eol;
    logic [1:0]  d_color;

    dms_in u_in (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .settings0(settings0),
        .settings1(settings1),
        .in_valid(in_valid),
        .in_sof(in_sof),
        .in_eol(in_eol),
        .in_px(in_px),
        .in_active(in_active),
        .in_column(in_column),
        .in_pixels(in_pixels),
        .in_tag(in_tag),
        .frame_load(frame_load),
        .frame_load_tag(frame_load_tag),
        .c_active(c_active),
        .c_left_distance(c_left_distance),
        .c_span_last(c_span_last),
        .c_tag(c_tag),
        .c_top0(c_top0),
        .c_top1(c_top1),
        .c_bottom0(c_bottom0),
        .c_bottom1(c_bottom1),
        .d_left_distance(d_left_distance),
        .d_span_last(d_span_last),
        .d_top0(d_top0),
        .d_top1(d_top1),
        .d_bottom0(d_bottom0),
        .d_bottom1(d_bottom1),
        .d_pixel_valid(d_pixel_valid),
        .d_pixel_sof(d_pixel_sof),
        .d_pixel_eol(d_pixel_eol),
        .d_color(d_color)
    );

    // pass 1
    logic [10:0] long_sum;
    logic [10:0] short_sum;

    dms_bin u_bin (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .settings0(settings0),
        .settings1(settings1),
        .pixels(in_pixels),
        .tag(in_tag),
        .active(in_active),
        .long_sum(long_sum),
        .short_sum(short_sum)
    );

    logic [65:0] raw_rows;
    logic        raw_active;
    logic [1:0]  raw_left_distance;
    logic        raw_span_last;
    logic        raw_tag;

    dms_w_raw_lines u_raw_lines (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_active(c_active),
        .in_column(in_column),
        .c_left_distance(c_left_distance),
        .c_span_last(c_span_last),
        .c_tag(c_tag),
        .c_top0(c_top0),
        .c_top1(c_top1),
        .c_bottom0(c_bottom0),
        .c_bottom1(c_bottom1),
        .long_sum(long_sum),
        .short_sum(short_sum),
        .rows(raw_rows),
        .active(raw_active),
        .left_distance(raw_left_distance),
        .span_last(raw_span_last),
        .tag(raw_tag)
    );

    logic [10:0] long_center;
    logic [10:0] short_center;
    logic        center_active;
    logic [1:0]  center_left_distance;
    logic        center_span_last;
    logic        center_tag;
    logic        center_row_saturated;

    dms_vresample u_vresample (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .rows(raw_rows),
        .active(raw_active),
        .left_distance(raw_left_distance),
        .span_last(raw_span_last),
        .tag(raw_tag),
        .saturation_level0(settings0[28:18]),
        .saturation_level1(settings1[28:18]),
        .long_center(long_center),
        .short_center(short_center),
        .active_out(center_active),
        .left_distance_out(center_left_distance),
        .span_last_out(center_span_last),
        .tag_out(center_tag),
        .row_saturated_out(center_row_saturated)
    );

    logic [7:0]  weight;
    logic [10:0] long_sample;
    logic [15:0] short_scaled;
    logic        motion_active;
    logic        unused_motion_tag;

    dms_motion u_motion (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .settings0(settings0),
        .settings1(settings1),
        .long_center(long_center),
        .short_center(short_center),
        .active(center_active),
        .left_distance(center_left_distance),
        .span_last(center_span_last),
        .tag(center_tag),
        .row_saturated(center_row_saturated),
        .weight(weight),
        .long_sample(long_sample),
        .short_scaled(short_scaled),
        .active_out(motion_active),
        .tag_out(unused_motion_tag)
    );

    logic [15:0] fused;
    logic        fused_active;

    dms_blend u_blend (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .weight(weight),
        .long_sample(long_sample),
        .short_scaled(short_scaled),
        .active(motion_active),
        .fused(fused),
        .active_out(fused_active)
    );

    // pass 2
    logic [79:0] fused_column;
    logic        column_active;
    logic [1:0]  column_left_distance;
    logic        column_span_last;
    logic        column_pixel_valid;
    logic        column_pixel_sof;
    logic        column_pixel_eol;
    logic [1:0]  column_color;

    dms_w_fused_lines u_fused_lines (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .in_active(in_active),
        .in_column(in_column),
        .d_left_distance(d_left_distance),
        .d_span_last(d_span_last),
        .d_top0(d_top0),
        .d_top1(d_top1),
        .d_bottom0(d_bottom0),
        .d_bottom1(d_bottom1),
        .d_pixel_valid(d_pixel_valid),
        .d_pixel_sof(d_pixel_sof),
        .d_pixel_eol(d_pixel_eol),
        .d_color(d_color),
        .fused(fused),
        .fused_active(fused_active),
        .column(fused_column),
        .active(column_active),
        .left_distance(column_left_distance),
        .span_last(column_span_last),
        .pixel_valid(column_pixel_valid),
        .pixel_sof(column_pixel_sof),
        .pixel_eol(column_pixel_eol),
        .color(column_color)
    );

    logic [16*WINDOW_SITES-1:0] window_sites;
    logic                       window_active;
    logic                       window_pixel_valid;
    logic                       window_pixel_sof;
    logic                       window_pixel_eol;
    logic [1:0]                 window_color;

    dms_window #(
        .N_GREEN(N_GREEN)
    ) u_window (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .column(fused_column),
        .active(column_active),
        .left_distance(column_left_distance),
        .span_last(column_span_last),
        .pixel_valid(column_pixel_valid),
        .pixel_sof(column_pixel_sof),
        .pixel_eol(column_pixel_eol),
        .color(column_color),
        .window_sites(window_sites),
        .active_out(window_active),
        .pixel_valid_out(window_pixel_valid),
        .pixel_sof_out(window_pixel_sof),
        .pixel_eol_out(window_pixel_eol),
        .color_out(window_color)
    );

    logic [16*STENCIL_SITES-1:0] stencil_sites;
    logic [15:0]                 direction_green;
    logic [16:0]                 direction_west_east;
    logic [16:0]                 direction_north_south;
    logic                        direction_active;
    logic                        direction_pixel_valid;
    logic                        direction_pixel_sof;
    logic                        direction_pixel_eol;
    logic [1:0]                  direction_color;

    dms_direction #(
        .N_GREEN(N_GREEN)
    ) u_direction (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .window_sites(window_sites),
        .active(window_active),
        .pixel_valid(window_pixel_valid),
        .pixel_sof(window_pixel_sof),
        .pixel_eol(window_pixel_eol),
        .color(window_color),
        .stencil_sites(stencil_sites),
        .center_green(direction_green),
        .sum_west_east(direction_west_east),
        .sum_north_south(direction_north_south),
        .active_out(direction_active),
        .pixel_valid_out(direction_pixel_valid),
        .pixel_sof_out(direction_pixel_sof),
        .pixel_eol_out(direction_pixel_eol),
        .color_out(direction_color)
    );

    logic [16*(N_GREEN-1)-1:0] estimates;
    logic [15:0]               green_center_green;
    logic [15:0]               green_center;
    logic [16:0]               green_west_east;
    logic [16:0]               green_north_south;
    logic [17:0]               green_diagonal;
    logic                      green_active;
    logic                      green_pixel_valid;
    logic                      green_pixel_sof;
    logic                      green_pixel_eol;
    logic [1:0]                green_color;

    dms_green #(
        .N_GREEN(N_GREEN)
    ) u_green (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .stencil_sites(stencil_sites),
        .center_green(direction_green),
        .sum_west_east(direction_west_east),
        .sum_north_south(direction_north_south),
        .active(direction_active),
        .pixel_valid(direction_pixel_valid),
        .pixel_sof(direction_pixel_sof),
        .pixel_eol(direction_pixel_eol),
        .color(direction_color),
        .estimates(estimates),
        .center_green_out(green_center_green),
        .center_out(green_center),
        .sum_west_east_out(green_west_east),
        .sum_north_south_out(green_north_south),
        .sum_diagonal(green_diagonal),
        .active_out(green_active),
        .pixel_valid_out(green_pixel_valid),
        .pixel_sof_out(green_pixel_sof),
        .pixel_eol_out(green_pixel_eol),
        .color_out(green_color)
    );

    logic [15:0] red;
    logic [15:0] green;
    logic [15:0] blue;
    logic        chroma_pixel_valid;
    logic        chroma_pixel_sof;
    logic        chroma_pixel_eol;

    dms_chroma #(
        .N_GREEN(N_GREEN)
    ) u_chroma (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .estimates(estimates),
        .center_green(green_center_green),
        .center(green_center),
        .sum_west_east(green_west_east),
        .sum_north_south(green_north_south),
        .sum_diagonal(green_diagonal),
        .active(green_active),
        .pixel_valid(green_pixel_valid),
        .pixel_sof(green_pixel_sof),
        .pixel_eol(green_pixel_eol),
        .color(green_color),
        .red(red),
        .green(green),
        .blue(blue),
        .pixel_valid_out(chroma_pixel_valid),
        .pixel_sof_out(chroma_pixel_sof),
        .pixel_eol_out(chroma_pixel_eol)
    );

    dms_out u_out (
        .clk(clk),
        .rst_n(core_rst_n),
        .scan_en(scan_en),
        .red(red),
        .green(green),
        .blue(blue),
        .pixel_valid(chroma_pixel_valid),
        .pixel_sof(chroma_pixel_sof),
        .pixel_eol(chroma_pixel_eol),
        .out_valid(out_valid),
        .out_sof(out_sof),
        .out_eol(out_eol),
        .out_r(out_r),
        .out_g(out_g),
        .out_b(out_b)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

    logic unused_scan;
    assign unused_scan = ^scan_in;

endmodule
