module dms_motion (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [170:0] settings0,
    input  logic [170:0] settings1,
    input  logic [10:0]  long_center,
    input  logic [10:0]  short_center,
    input  logic         active,
    input  logic [1:0]   left_distance,
    input  logic         span_last,
    input  logic         tag,
    output logic [7:0]   weight,
    output logic [10:0]  long_sample,
    output logic [15:0]  short_scaled,
    output logic         active_out,
    output logic         tag_out
);

    // controls, never gated
    logic       s12_active;
    logic [1:0] s12_left_distance;
    logic       s12_span_last;
    logic       s12_tag;
    logic       s13_active;
    logic [1:0] s13_left_distance;
    logic       s13_span_last;
    logic       s13_tag;
    logic       s14_active;
    logic       s14_tag;
    logic       s15_active;
    logic       s15_tag;
    logic       s16_active;
    logic       s16_tag;
    logic       s17_active;
    logic       s17_tag;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s12_active <= 1'b0;
            s12_left_distance <= 2'd0;
            s12_span_last <= 1'b0;
            s12_tag <= 1'b0;
            s13_active <= 1'b0;
            s13_left_distance <= 2'd0;
            s13_span_last <= 1'b0;
            s13_tag <= 1'b0;
            s14_active <= 1'b0;
            s14_tag <= 1'b0;
            s15_active <= 1'b0;
            s15_tag <= 1'b0;
            s16_active <= 1'b0;
            s16_tag <= 1'b0;
            s17_active <= 1'b0;
            s17_tag <= 1'b0;
        end else begin
            s12_active <= active;
            s12_left_distance <= left_distance;
            s12_span_last <= span_last;
            s12_tag <= tag;
            s13_active <= s12_active;
            s13_left_distance <= s12_left_distance;
            s13_span_last <= s12_span_last;
            s13_tag <= s12_tag;
            s14_active <= s13_active;
            s14_tag <= s13_tag;
            s15_active <= s14_active;
            s15_tag <= s14_tag;
            s16_active <= s15_active;
            s16_tag <= s15_tag;
            s17_active <= s16_active;
            s17_tag <= s16_tag;
        end
    end

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(active | s12_active | s13_active | s14_active | s15_active | s16_active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // horizontal window
    // The input is the east tap (x+2). The two west taps keep stale data
    // across an idle gap, which the mirror never selects.
    logic [10:0] s12_long;
    logic [10:0] s12_short;
    logic [10:0] s13_long;
    logic [10:0] s13_short;
    logic [10:0] s13_long_west1;
    logic [10:0] s13_short_west1;
    logic [10:0] s13_long_west2;
    logic [10:0] s13_short_west2;

    always_ff @(posedge gated_clk) begin
        s12_long <= long_center;
        s12_short <= short_center;
        s13_long <= s12_long;
        s13_short <= s12_short;
        s13_long_west1 <= s13_long;
        s13_short_west1 <= s13_short;
        s13_long_west2 <= s13_long_west1;
        s13_short_west2 <= s13_short_west1;
    end

    // mirror offsets of the sites x-2 and x+2
    logic [1:0] east_distance;
    logic       left_one;
    logic       left_two;
    logic [4:0] west_select;
    logic [4:0] east_select;

    assign east_distance = s13_span_last ? 2'd0 : (s12_span_last ? 2'd1 : 2'd2);
    assign left_one = s13_left_distance == 2'd1;
    assign left_two = s13_left_distance[1];

    // One-hot over the offsets -2, -1, 0, +1, +2 (bits 0 to 4). A reflected
    // offset is clamped into the span, never reflected at the other edge, so
    // at x = 0 of a two-site span the site x-2 reads x+1.
    always_comb begin
        if (left_two) begin
            west_select = 5'b00001;
        end else if (left_one) begin
            west_select = 5'b00100;
        end else begin
            case (east_distance)
                2'd0: west_select = 5'b00100;
                2'd1: west_select = 5'b01000;
                default: west_select = 5'b10000;
            endcase
        end

        case (east_distance)
            2'd2: east_select = 5'b10000;
            2'd1: east_select = 5'b00100;
            default: begin
                if (left_two) begin
                    east_select = 5'b00001;
                end else if (left_one) begin
                    east_select = 5'b00010;
                end else begin
                    east_select = 5'b00100;
                end
            end
        endcase
    end

    logic [21:0] taps [5];
    logic [21:0] west_site;
    logic [21:0] east_site;

    assign taps[0] = {s13_long_west2, s13_short_west2};
    assign taps[1] = {s13_long_west1, s13_short_west1};
    assign taps[2] = {s13_long, s13_short};
    assign taps[3] = {s12_long, s12_short};
    assign taps[4] = {long_center, short_center};

    always_comb begin
        west_site = '0;
        east_site = '0;
        for (int k = 0; k < 5; k++) begin
            west_site = west_site | (taps[k] & {22{west_select[k]}});
            east_site = east_site | (taps[k] & {22{east_select[k]}});
        end
    end

    // mirrored sites, index 0 is x-2, 1 is x, 2 is x+2
    logic [10:0] s14_long [3];
    logic [10:0] s14_short [3];
    logic [7:0]  s14_ratio;

    always_ff @(posedge gated_clk) begin
        s14_long[0] <= west_site[21:11];
        s14_short[0] <= west_site[10:0];
        s14_long[1] <= s13_long;
        s14_short[1] <= s13_short;
        s14_long[2] <= east_site[21:11];
        s14_short[2] <= east_site[10:0];
        s14_ratio <= s13_tag ? settings1[17:10] : settings0[17:10];
    end

    // scaled short samples
    logic [15:0] short_product [3];
    logic [10:0] s15_long [3];
    logic [15:0] s15_short_scaled [3];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            short_product[k] = 16'((s14_short[k] * s14_ratio + 19'd4) >> 3);
        end
    end

    always_ff @(posedge gated_clk) begin
        for (int k = 0; k < 3; k++) begin
            s15_long[k] <= s14_long[k];
            s15_short_scaled[k] <= short_product[k];
        end
    end

    // difference sum, shift and limit
    logic [3:0]  motion_shift;
    logic [15:0] difference [3];
    logic [17:0] difference_sum;
    logic [17:0] shifted_sum;
    logic [7:0]  s16_motion;
    logic [10:0] s16_long;
    logic [15:0] s16_short_scaled;

    assign motion_shift = s15_tag ? settings1[32:29] : settings0[32:29];

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (s15_short_scaled[k] >= {5'd0, s15_long[k]}) begin
                difference[k] = s15_short_scaled[k] - {5'd0, s15_long[k]};
            end else begin
                difference[k] = {5'd0, s15_long[k]} - s15_short_scaled[k];
            end
        end
    end

    assign difference_sum = {2'd0, difference[0]} + {2'd0, difference[1]} + {2'd0, difference[2]};
    assign shifted_sum = difference_sum >> motion_shift;

    always_ff @(posedge gated_clk) begin
        s16_motion <= (|shifted_sum[17:8]) ? 8'd255 : shifted_sum[7:0];
        s16_long <= s15_long[1];
        s16_short_scaled <= s15_short_scaled[1];
    end

    // table interpolation
    logic [10:0]  saturation_level;
    logic [3:0]   index;
    logic [3:0]   fraction;
    logic [7:0]   entry_low;
    logic [7:0]   entry_high;
    logic [4:0]   low_share;
    logic [7:0]   interpolated;
    logic [7:0]   s17_weight;
    logic [10:0]  s17_long;
    logic [15:0]  s17_short_scaled;

    assign saturation_level = s16_tag ? settings1[28:18] : settings0[28:18];
    assign index = s16_motion[7:4];
    assign fraction = s16_motion[3:0];

    // The entries are picked from both banks before the bank select, so the
    // tag drives 16 muxes instead of the whole table.
    assign entry_low = s16_tag ? settings1[33 + 8 * index +: 8] : settings0[33 + 8 * index +: 8];
    assign entry_high = s16_tag ? settings1[41 + 8 * index +: 8] : settings0[41 + 8 * index +: 8];
    assign low_share = 5'd16 - {1'b0, fraction};
    assign interpolated = 8'((entry_low * low_share + entry_high * fraction + 12'd8) >> 4);

    always_ff @(posedge gated_clk) begin
        s17_weight <= (s16_long >= saturation_level) ? 8'd0 : interpolated;
        s17_long <= s16_long;
        s17_short_scaled <= s16_short_scaled;
    end

    assign weight = s17_weight;
    assign long_sample = s17_long;
    assign short_scaled = s17_short_scaled;
    assign active_out = s17_active;
    assign tag_out = s17_tag;

    logic unused_settings;
    assign unused_settings = ^{settings0[170:169], settings0[9:0], settings1[170:169], settings1[9:0]};

endmodule
