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
    input  logic         row_saturated,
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

    // exposure scaling, once per column
    // The unregistered product is also the east tap (x+2) of the mirror, so
    // the multiply and the tap mux lie on one path into s14.
    logic [7:0]  exposure_ratio;
    logic [15:0] entering_short_scaled;

    assign exposure_ratio = tag ? settings1[17:10] : settings0[17:10];
    assign entering_short_scaled = 16'((short_center * exposure_ratio + 19'd4) >> 3);

    // horizontal window
    // The two west taps keep stale data across an idle gap, which the mirror
    // never selects.
    logic [10:0] s12_long;
    logic [15:0] s12_short_scaled;
    logic [10:0] s13_long;
    logic [15:0] s13_short_scaled;
    logic [10:0] s13_long_west1;
    logic [15:0] s13_short_scaled_west1;
    logic [10:0] s13_long_west2;
    logic [15:0] s13_short_scaled_west2;

    always_ff @(posedge gated_clk) begin
        s12_long <= long_center;
        s12_short_scaled <= entering_short_scaled;
        s13_long <= s12_long;
        s13_short_scaled <= s12_short_scaled;
        s13_long_west1 <= s13_long;
        s13_short_scaled_west1 <= s13_short_scaled;
        s13_long_west2 <= s13_long_west1;
        s13_short_scaled_west2 <= s13_short_scaled_west1;
    end

    // row saturation flag of the center site x, which is never mirrored
    logic s12_row_saturated;
    logic s13_row_saturated;
    logic s14_row_saturated;
    logic s15_row_saturated;

    always_ff @(posedge gated_clk) begin
        s12_row_saturated <= row_saturated;
        s13_row_saturated <= s12_row_saturated;
        s14_row_saturated <= s13_row_saturated;
        s15_row_saturated <= s14_row_saturated;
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

    logic [26:0] taps [5];
    logic [26:0] west_site;
    logic [26:0] east_site;

    assign taps[0] = {s13_long_west2, s13_short_scaled_west2};
    assign taps[1] = {s13_long_west1, s13_short_scaled_west1};
    assign taps[2] = {s13_long, s13_short_scaled};
    assign taps[3] = {s12_long, s12_short_scaled};
    assign taps[4] = {long_center, entering_short_scaled};

    always_comb begin
        west_site = '0;
        east_site = '0;
        for (int k = 0; k < 5; k++) begin
            west_site = west_site | (taps[k] & {27{west_select[k]}});
            east_site = east_site | (taps[k] & {27{east_select[k]}});
        end
    end

    // mirrored sites, index 0 is x-2, 1 is x, 2 is x+2
    logic [10:0] s14_long [3];
    logic [15:0] s14_short_scaled [3];

    always_ff @(posedge gated_clk) begin
        s14_long[0] <= west_site[26:16];
        s14_short_scaled[0] <= west_site[15:0];
        s14_long[1] <= s13_long;
        s14_short_scaled[1] <= s13_short_scaled;
        s14_long[2] <= east_site[26:16];
        s14_short_scaled[2] <= east_site[15:0];
    end

    // difference sum
    logic [15:0] difference [3];
    logic [17:0] s15_difference_sum;
    logic [3:0]  s15_motion_shift;
    logic [10:0] s15_long;
    logic [15:0] s15_short_scaled;

    always_comb begin
        for (int k = 0; k < 3; k++) begin
            if (s14_short_scaled[k] >= {5'd0, s14_long[k]}) begin
                difference[k] = s14_short_scaled[k] - {5'd0, s14_long[k]};
            end else begin
                difference[k] = {5'd0, s14_long[k]} - s14_short_scaled[k];
            end
        end
    end

    always_ff @(posedge gated_clk) begin
        s15_difference_sum <= {2'd0, difference[0]} + {2'd0, difference[1]} + {2'd0, difference[2]};
        s15_motion_shift <= s14_tag ? settings1[32:29] : settings0[32:29];
        s15_long <= s14_long[1];
        s15_short_scaled <= s14_short_scaled[1];
    end

    // shift, limit and table entries
    logic [10:0]  saturation_level;
    logic [135:0] motion_table;
    logic [17:0]  shifted_sum;
    logic [7:0]   motion;
    logic [15:0]  index;
    logic [7:0]   entry_low;
    logic [7:0]   entry_high;
    logic [7:0]   s16_entry_low;
    logic [7:0]   s16_entry_high;
    logic [3:0]   s16_fraction;
    logic         s16_saturated;
    logic [10:0]  s16_long;
    logic [15:0]  s16_short_scaled;

    assign saturation_level = s15_tag ? settings1[28:18] : settings0[28:18];
    assign motion_table = s15_tag ? settings1[168:33] : settings0[168:33];
    assign shifted_sum = s15_difference_sum >> s15_motion_shift;
    assign motion = (|shifted_sum[17:8]) ? 8'd255 : shifted_sum[7:0];
    assign index = 16'd1 << motion[7:4];

    // The table lies in the settings registers along the north edge. Its
    // entries are picked and registered here, so that the long wires end in
    // this rank and s17 keeps only the arithmetic. The bank is chosen first
    // because the tag is known at the start of the cycle and the index late.
    always_comb begin
        entry_low = '0;
        entry_high = '0;
        for (int i = 0; i < 16; i++) begin
            entry_low = entry_low | (motion_table[8 * i +: 8] & {8{index[i]}});
            entry_high = entry_high | (motion_table[8 * i + 8 +: 8] & {8{index[i]}});
        end
    end

    always_ff @(posedge gated_clk) begin
        s16_entry_low <= entry_low;
        s16_entry_high <= entry_high;
        s16_fraction <= motion[3:0];
        s16_saturated <= (s15_long >= saturation_level) | s15_row_saturated;
        s16_long <= s15_long;
        s16_short_scaled <= s15_short_scaled;
    end

    // interpolation
    // 16 T[i] has no bits below the rounding point, so T[i] is added after the
    // shift and the result equals (T[i] (16 - f) + T[i+1] f + 8) >> 4.
    logic signed [8:0]  step;
    logic signed [13:0] step_product;
    logic [7:0]         rounded_step;
    logic [7:0]         interpolated;
    logic [7:0]         s17_weight;
    logic [10:0]        s17_long;
    logic [15:0]        s17_short_scaled;

    assign step = $signed({1'b0, s16_entry_high}) - $signed({1'b0, s16_entry_low});
    assign step_product = step * $signed({1'b0, s16_fraction});
    assign rounded_step = 8'((step_product + 14'sd8) >>> 4);
    assign interpolated = s16_entry_low + rounded_step;

    always_ff @(posedge gated_clk) begin
        s17_weight <= s16_saturated ? 8'd0 : interpolated;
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
