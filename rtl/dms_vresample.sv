module dms_vresample (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [65:0] rows,
    input  logic        active,
    input  logic [1:0]  left_distance,
    input  logic        span_last,
    input  logic        tag,
    input  logic [10:0] saturation_level0,
    input  logic [10:0] saturation_level1,
    output logic [10:0] long_center,
    output logic [10:0] short_center,
    output logic        active_out,
    output logic [1:0]  left_distance_out,
    output logic        span_last_out,
    output logic        tag_out,
    output logic        row_saturated_out
);

    // controls, never gated
    logic       s10_active;
    logic [1:0] s10_left_distance;
    logic       s10_span_last;
    logic       s10_tag;
    logic       s11_active;
    logic [1:0] s11_left_distance;
    logic       s11_span_last;
    logic       s11_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s10_active <= 1'b0;
            s10_left_distance <= 2'd0;
            s10_span_last <= 1'b0;
            s10_tag <= 1'b0;
            s11_active <= 1'b0;
            s11_left_distance <= 2'd0;
            s11_span_last <= 1'b0;
            s11_tag <= 1'b0;
        end else begin
            s10_active <= active;
            s10_left_distance <= left_distance;
            s10_span_last <= span_last;
            s10_tag <= tag;
            s11_active <= s10_active;
            s11_left_distance <= s10_left_distance;
            s11_span_last <= s10_span_last;
            s11_tag <= s10_tag;
        end
    end

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(active | s10_active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // same-color rows c-2, c and c+2
    logic [10:0] long_previous;
    logic [10:0] short_previous;
    logic [10:0] long_current;
    logic [10:0] short_current;
    logic [10:0] long_next;
    logic [10:0] short_next;

    assign {short_next, long_next, short_current, long_current, short_previous, long_previous} = rows;

    // weighted terms, long 1 5 2 and short 2 5 1 from the top
    logic [12:0] s10_long_outer;
    logic [13:0] s10_long_middle;
    logic [12:0] s10_short_outer;
    logic [13:0] s10_short_middle;

    always_ff @(posedge gated_clk) begin
        s10_long_outer <= {2'd0, long_previous} + {1'b0, long_next, 1'b0};
        s10_long_middle <= {3'd0, long_current} + {1'b0, long_current, 2'd0};
        s10_short_outer <= {1'b0, short_previous, 1'b0} + {2'd0, short_next};
        s10_short_middle <= {3'd0, short_current} + {1'b0, short_current, 2'd0};
    end

    // saturation of each row, against its own frame's level
    // Each row's compare is registered at s10 and the three are ORed at s11,
    // which keeps the bank select and the compares alone between s9 and s10
    // at 833.3 ps.
    logic [10:0] saturation_level;
    logic [2:0]  s10_row_saturated;
    logic        s11_row_saturated;

    assign saturation_level = tag ? saturation_level1 : saturation_level0;

    always_ff @(posedge gated_clk) begin
        s10_row_saturated[0] <= long_previous >= saturation_level;
        s10_row_saturated[1] <= long_current >= saturation_level;
        s10_row_saturated[2] <= long_next >= saturation_level;
        s11_row_saturated <= |s10_row_saturated;
    end

    // sums and rounding
    // Eight times an 11-bit sample plus the rounding fits 14 bits, so the
    // sums are taken at that width.
    logic [13:0] long_total;
    logic [13:0] short_total;
    logic [10:0] s11_long_center;
    logic [10:0] s11_short_center;

    assign long_total = {1'b0, s10_long_outer} + s10_long_middle + 14'd4;
    assign short_total = {1'b0, s10_short_outer} + s10_short_middle + 14'd4;

    always_ff @(posedge gated_clk) begin
        s11_long_center <= 11'(long_total >> 3);
        s11_short_center <= 11'(short_total >> 3);
    end

    assign long_center = s11_long_center;
    assign short_center = s11_short_center;
    assign active_out = s11_active;
    assign left_distance_out = s11_left_distance;
    assign span_last_out = s11_span_last;
    assign tag_out = s11_tag;
    assign row_saturated_out = s11_row_saturated;

endmodule
