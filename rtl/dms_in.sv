module dms_in (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [170:0] settings0,
    input  logic [170:0] settings1,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_eol,
    input  logic [39:0]  in_px,
    output logic         in_active,
    output logic [11:0]  in_column,
    output logic [39:0]  in_pixels,
    output logic         in_tag,
    output logic         frame_load,
    output logic         frame_load_tag,
    output logic         c_active,
    output logic [1:0]   c_left_distance,
    output logic         c_span_last,
    output logic         c_tag,
    output logic         c_top0,
    output logic         c_top1,
    output logic         c_bottom0,
    output logic         c_bottom1,
    output logic [1:0]   d_left_distance,
    output logic         d_span_last,
    output logic         d_top0,
    output logic         d_top1,
    output logic         d_bottom0,
    output logic         d_bottom1,
    output logic         d_pixel_valid,
    output logic         d_pixel_sof,
    output logic         d_pixel_eol,
    output logic [1:0]   d_color
);

    // accept window
    // the synchronized reset is released one edge after E0, so the count
    // reaches 125 just before edge E0 + 127 and the first cluster taken is
    // the one sampled at edge E0 + 128
    logic [6:0] accept_count;
    logic       port_open;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            accept_count <= 7'd0;
            port_open <= 1'b0;
        end else if (!port_open) begin
            accept_count <= accept_count + 7'd1;
            port_open <= accept_count == 7'd125;
        end
    end

    // input registers
    logic s1_valid;
    logic s1_sof;
    logic s1_eol;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s1_sof <= 1'b0;
            s1_eol <= 1'b0;
        end else begin
            s1_valid <= in_valid & port_open;
            s1_sof <= in_sof;
            s1_eol <= in_eol;
        end
    end

    // look-ahead flags, never gated
    logic s2_valid;
    logic s2_first;
    logic s2_closes;
    logic s2_sof;
    logic s2_long;
    logic s3_valid;
    logic s3_first;
    logic s3_last;
    logic s3_sof;
    logic s3_long;
    logic s4_valid;
    logic s4_first;
    logic s4_last;
    logic s4_sof;
    logic s4_long;

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(in_valid | s1_valid | s2_valid | s3_valid | s4_valid),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // line parse
    // a cluster opens a line unless the previous cycle held an open line
    // that did not close there. position 3 arriving in s1 marks its line as
    // long while the line's first cluster is still in s4.
    logic [39:0] s1_pixels;
    logic [11:0] s2_position;
    logic        s1_first;
    logic [11:0] s1_position;
    logic        line_marked_long;

    always_ff @(posedge gated_clk) begin
        s1_pixels <= in_px;
    end

    assign s1_first = s1_valid & ~(s2_valid & ~s2_closes);
    assign s1_position = s1_first ? 12'd0 : s2_position + 12'd1;
    assign line_marked_long = s1_valid & ~s1_first & (s2_position == 12'd2);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s2_valid <= 1'b0;
            s2_first <= 1'b0;
            s2_closes <= 1'b0;
            s2_sof <= 1'b0;
            s2_long <= 1'b0;
            s3_valid <= 1'b0;
            s3_first <= 1'b0;
            s3_last <= 1'b0;
            s3_sof <= 1'b0;
            s3_long <= 1'b0;
            s4_valid <= 1'b0;
            s4_first <= 1'b0;
            s4_last <= 1'b0;
            s4_sof <= 1'b0;
            s4_long <= 1'b0;
        end else begin
            s2_valid <= s1_valid;
            s2_first <= s1_first;
            s2_closes <= s1_eol | (s1_position == 12'd4095);
            s2_sof <= s1_sof;
            s2_long <= s1_valid & (s1_position >= 12'd3);
            s3_valid <= s2_valid;
            s3_first <= s2_first;
            s3_last <= s2_closes | ~s1_valid;
            s3_sof <= s2_sof;
            s3_long <= s2_long | line_marked_long;
            s4_valid <= s3_valid;
            s4_first <= s3_first;
            s4_last <= s3_last;
            s4_sof <= s3_sof;
            s4_long <= s3_long | line_marked_long;
        end
    end

    logic [39:0] s2_pixels;
    logic [11:0] s3_position;
    logic [39:0] s3_pixels;
    logic [11:0] s4_position;
    logic [39:0] s4_pixels;

    always_ff @(posedge gated_clk) begin
        s2_position <= s1_position;
        s2_pixels <= s1_pixels;
        s3_position <= s2_position;
        s3_pixels <= s2_pixels;
        s4_position <= s3_position;
        s4_pixels <= s3_pixels;
    end

    // frame acceptance
    // the decision is taken while the line's first cluster is in s4, so the
    // bank load lands on the edge at which that cluster enters s5
    logic       frame_open;
    logic [3:0] frame_rows;
    logic       frame_tag;
    logic       line_kept;
    logic       line_start;
    logic       frame_start;
    logic       new_row;
    logic       next_active;

    assign line_start = s4_valid & s4_first & (s4_long | line_marked_long);
    assign frame_start = line_start & s4_sof & (~frame_open | frame_rows[3]);
    assign new_row = frame_start | (line_start & frame_open);
    assign next_active = s4_valid & (s4_first ? new_row : line_kept);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            frame_open <= 1'b0;
            frame_rows <= 4'd0;
            frame_tag <= 1'b1;
            line_kept <= 1'b0;
        end else begin
            if (s4_valid & s4_first) begin
                line_kept <= new_row;
            end
            if (frame_start) begin
                frame_open <= 1'b1;
                frame_rows <= 4'd1;
                frame_tag <= ~frame_tag;
            end else if (new_row & ~frame_rows[3]) begin
                frame_rows <= frame_rows + 4'd1;
            end
        end
    end

    assign frame_load = frame_start;
    assign frame_load_tag = ~frame_tag;

    // row tags, index k is row g-k
    logic [4:0]  row_exists;
    logic [5:0]  row_first;
    logic [4:0]  row_tag;
    logic [4:0]  row_parity;
    logic [11:0] row_last_column [5];

    logic [4:0]  next_exists;
    logic [5:0]  next_first;
    logic [4:0]  next_tag;
    logic [4:0]  next_parity;
    logic [11:0] next_last_column [5];

    always_comb begin
        if (new_row) begin
            next_exists = {row_exists[3:0], 1'b1};
            next_first = {row_first[4:0], frame_start};
            next_tag = {row_tag[3:0], frame_start ^ frame_tag};
            next_parity = {row_parity[3:0], ~frame_start & ~row_parity[0]};
            next_last_column[0] = s4_position;
            for (int k = 1; k < 5; k++) begin
                next_last_column[k] = row_last_column[k - 1];
            end
        end else begin
            next_exists = row_exists;
            next_first = row_first;
            next_tag = row_tag;
            next_parity = row_parity;
            next_last_column[0] = next_active ? s4_position : row_last_column[0];
            for (int k = 1; k < 5; k++) begin
                next_last_column[k] = row_last_column[k];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            row_exists <= 5'd0;
            row_first <= 6'd0;
            row_tag <= 5'd0;
            row_parity <= 5'd0;
        end else begin
            row_exists <= next_exists;
            row_first <= next_first;
            row_tag <= next_tag;
            row_parity <= next_parity;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (next_active) begin
            row_last_column <= next_last_column;
        end
    end

    // per-cluster controls
    // the column compares use the tags both as held and as shifted, so the
    // row start only selects between them. a row starts at column 0.
    logic [1:0] bayer_phase;
    logic       c_at_last;
    logic       d_at_last;
    logic       d_inside;
    logic       pixel_valid;

    assign c_at_last = new_row ? (row_last_column[1] == 12'd0) : (s4_position == row_last_column[2]);
    assign d_at_last = new_row ? (row_last_column[3] == 12'd0) : (s4_position == row_last_column[4]);
    assign d_inside = new_row ? row_exists[3] : (row_exists[4] & (s4_position <= row_last_column[4]));
    assign pixel_valid = next_active & d_inside;
    assign bayer_phase = next_tag[4] ? settings1[170:169] : settings0[170:169];

    logic s5_active;
    logic s5_pixel_valid;
    logic s5_pixel_sof;
    logic s5_pixel_eol;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s5_active <= 1'b0;
            s5_pixel_valid <= 1'b0;
            s5_pixel_sof <= 1'b0;
            s5_pixel_eol <= 1'b0;
        end else begin
            s5_active <= next_active;
            s5_pixel_valid <= pixel_valid;
            s5_pixel_sof <= pixel_valid & next_first[4] & (s4_position == 12'd0);
            s5_pixel_eol <= pixel_valid & (d_at_last | s4_last);
        end
    end

    logic [11:0] s5_column;
    logic [39:0] s5_pixels;
    logic        s5_tag;
    logic [1:0]  s5_left_distance;
    logic        s5_c_span_last;
    logic        s5_c_tag;
    logic [3:0]  s5_c_edges;
    logic        s5_d_span_last;
    logic [3:0]  s5_d_edges;
    logic [1:0]  s5_d_color;

    always_ff @(posedge gated_clk) begin
        s5_column <= s4_position;
        s5_pixels <= s4_pixels;
        s5_tag <= next_tag[0];
        s5_left_distance <= (s4_position >= 12'd2) ? 2'd2 : s4_position[1:0];
        s5_c_span_last <= s4_last | c_at_last;
        s5_c_tag <= next_tag[2];
        s5_c_edges <= {next_first[0], next_first[1], next_first[3], next_first[2]};
        s5_d_span_last <= s4_last | d_at_last;
        s5_d_edges <= {next_first[2], next_first[3], next_first[5], next_first[4]};
        s5_d_color <= bayer_phase ^ {next_parity[4], s4_position[0]};
    end

    assign in_active = s5_active;
    assign in_column = s5_column;
    assign in_pixels = s5_pixels;
    assign in_tag = s5_tag;

    // pass 1, row c = g-2
    assign c_active = s5_active;
    assign c_left_distance = s5_left_distance;
    assign c_span_last = s5_c_span_last;
    assign c_tag = s5_c_tag;
    assign c_top0 = s5_c_edges[0];
    assign c_top1 = s5_c_edges[1];
    assign c_bottom0 = s5_c_edges[2];
    assign c_bottom1 = s5_c_edges[3];

    // pass 2, row d = g-4
    assign d_left_distance = s5_left_distance;
    assign d_span_last = s5_d_span_last;
    assign d_top0 = s5_d_edges[0];
    assign d_top1 = s5_d_edges[1];
    assign d_bottom0 = s5_d_edges[2];
    assign d_bottom1 = s5_d_edges[3];
    assign d_pixel_valid = s5_pixel_valid;
    assign d_pixel_sof = s5_pixel_sof;
    assign d_pixel_eol = s5_pixel_eol;
    assign d_color = s5_d_color;

    logic unused_settings;
    assign unused_settings = ^{settings0[168:0], settings1[168:0]};

endmodule
