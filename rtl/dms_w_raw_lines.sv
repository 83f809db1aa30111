module dms_w_raw_lines (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_active,
    input  logic [11:0] in_column,
    input  logic [1:0]  c_left_distance,
    input  logic        c_span_last,
    input  logic        c_tag,
    input  logic        c_top0,
    input  logic        c_top1,
    input  logic        c_bottom0,
    input  logic        c_bottom1,
    input  logic [10:0] long_sum,
    input  logic [10:0] short_sum,
    output logic [65:0] rows,
    output logic        active,
    output logic [1:0]  left_distance,
    output logic        span_last,
    output logic        tag
);

    localparam int SITES = 11;
    localparam int LANE = 22;
    localparam int UPPER_BASE = 256;
    localparam int UPPER_SLOT_WORDS = 117;

    // controls, never gated
    logic s6_active;
    logic s7_active;
    logic s8_active;
    logic s9_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s6_active <= 1'b0;
            s7_active <= 1'b0;
            s8_active <= 1'b0;
            s9_active <= 1'b0;
        end else begin
            s6_active <= in_active;
            s7_active <= s6_active;
            s8_active <= s7_active;
            s9_active <= s8_active;
        end
    end

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(in_active | s6_active | s7_active | s8_active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // site, word and row slot of the entering column
    // each row takes the slot of the row four lines before it, so the slots rotate with the rows
    logic       line_start;
    logic [1:0] line_slot;
    logic [1:0] slot;
    logic [3:0] last_site;
    logic [8:0] last_word;
    logic [3:0] site;
    logic [8:0] word;

    assign line_start = in_active & (in_column == 12'd0);
    assign slot = line_start ? line_slot + 2'd1 : line_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_slot <= 2'd0;
        end else begin
            line_slot <= slot;
        end
    end

    always_comb begin
        if (line_start) begin
            site = 4'd0;
            word = 9'd0;
        end else if (last_site == 4'(SITES - 1)) begin
            site = 4'd0;
            word = last_word + 9'd1;
        end else begin
            site = last_site + 4'd1;
            word = last_word;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (in_active) begin
            last_site <= site;
            last_word <= word;
        end
    end

    // control delay
    logic [3:0] s6_site;
    logic [3:0] s7_site;
    logic [3:0] s8_site;
    logic [8:0] s6_word;
    logic [8:0] s7_word;
    logic [8:0] s8_word;
    logic [1:0] s6_slot;
    logic [1:0] s7_slot;
    logic [1:0] s8_slot;
    logic [1:0] s6_left_distance;
    logic [1:0] s7_left_distance;
    logic [1:0] s8_left_distance;
    logic       s6_span_last;
    logic       s7_span_last;
    logic       s8_span_last;
    logic       s6_tag;
    logic       s7_tag;
    logic       s8_tag;
    logic [3:0] s6_edges;
    logic [3:0] s7_edges;
    logic [3:0] s8_edges;

    always_ff @(posedge gated_clk) begin
        s6_site <= site;
        s7_site <= s6_site;
        s8_site <= s7_site;
        s6_word <= word;
        s7_word <= s6_word;
        s8_word <= s7_word;
        s6_slot <= slot;
        s7_slot <= s6_slot;
        s8_slot <= s7_slot;
        s6_left_distance <= c_left_distance;
        s7_left_distance <= s6_left_distance;
        s8_left_distance <= s7_left_distance;
        s6_span_last <= c_span_last;
        s7_span_last <= s6_span_last;
        s8_span_last <= s7_span_last;
        s6_tag <= c_tag;
        s7_tag <= s6_tag;
        s8_tag <= s7_tag;
        s6_edges <= {c_bottom1, c_bottom0, c_top1, c_top0};
        s7_edges <= s6_edges;
        s8_edges <= s7_edges;
    end

    // binned row y
    logic [10:0] s7_long;
    logic [10:0] s7_short;
    logic [10:0] s8_long;
    logic [10:0] s8_short;

    always_ff @(posedge gated_clk) begin
        s7_long <= long_sum;
        s7_short <= short_sum;
        s8_long <= s7_long;
        s8_short <= s7_short;
    end

    // reads of rows y-4 and y-2
    // slots s and s+2 have the same parity, so below word 256 the two macros of that parity are
    // read, and above it R4 and R5, at the same address
    logic       read_request;
    logic       read_upper;
    logic [7:0] read_address;

    assign read_request = in_active & (site == 4'd0);
    assign read_upper = word >= 9'(UPPER_BASE);
    assign read_address = word[7:0] + ((read_upper & slot[0]) ? 8'(UPPER_SLOT_WORDS) : 8'd0);

    // write of row y into its slot, launched with the last site of each word
    logic       s8_last;
    logic       s8_upper;
    logic [2:0] s8_macro;
    logic [7:0] s8_address;
    logic       write_request;

    assign s8_last = ~s7_active | ((s7_site == 4'd0) & (s7_word == 9'd0));
    assign s8_upper = s8_word >= 9'(UPPER_BASE);
    assign s8_macro = s8_upper ? {2'b10, s8_slot[1]} : {1'b0, s8_slot};
    assign s8_address = s8_word[7:0] + ((s8_upper & s8_slot[0]) ? 8'(UPPER_SLOT_WORDS) : 8'd0);
    assign write_request = s8_active & ((s8_site == 4'(SITES - 1)) | s8_last);

    // macros with their word registers
    logic [LANE-1:0] read_lane [6];

    for (genvar m = 0; m < 6; m++) begin : macro
        logic         macro_read;
        logic         macro_write;
        logic         chip_enable;
        logic         write_enable;
        logic [7:0]   address;
        logic         read_done;
        logic [255:0] read_data;
        logic [241:0] read_word;
        logic [241:0] write_word;

        if (m < 4) begin : lower
            assign macro_read = read_request & ~read_upper & (slot[0] == m[0]);
        end else begin : upper
            assign macro_read = read_request & read_upper;
        end

        // rows two lines apart never meet in one macro at one cycle, so a write never waits
        assign macro_write = write_request & (s8_macro == 3'(m));

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                chip_enable <= 1'b0;
                write_enable <= 1'b0;
                read_done <= 1'b0;
            end else begin
                chip_enable <= macro_read | macro_write;
                write_enable <= macro_write & ~macro_read;
                read_done <= chip_enable & ~write_enable;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (macro_read) begin
                address <= read_address;
            end else if (macro_write) begin
                address <= s8_address;
            end
        end

        dms_w_sram u_sram (
            .clk(clk),
            .chip_enable(chip_enable),
            .write_enable(write_enable),
            .address(address),
            .write_data({14'd0, write_word}),
            .read_data(read_data)
        );

        // read word, captured beside the macro
        logic read_clk;

        dms_clock_gate u_read_gate (
            .clk(clk),
            .enable(read_done),
            .test_enable(scan_en),
            .gated_clk(read_clk)
        );

        always_ff @(posedge read_clk) begin
            read_word <= read_data[241:0];
        end

        // the site count never passes 10, and the unused lanes read zero so that no select
        // reaches past the word
        logic [16*LANE-1:0] read_lanes;

        assign read_lanes = {{((16 - SITES) * LANE){1'b0}}, read_word};
        assign read_lane[m] = read_lanes[LANE * s8_site +: LANE];

        // write word, one gated slice per site
        for (genvar k = 0; k < SITES; k++) begin : slice
            logic slice_clk;

            dms_clock_gate u_slice_gate (
                .clk(clk),
                .enable(s8_active & (s8_macro == 3'(m)) & (s8_site == 4'(k))),
                .test_enable(scan_en),
                .gated_clk(slice_clk)
            );

            logic [LANE-1:0] sample;

            always_ff @(posedge slice_clk) begin
                sample <= {s8_short, s8_long};
            end

            assign write_word[LANE * k +: LANE] = sample;
        end

        logic unused_read;
        assign unused_read = ^read_data[255:242];
    end

    // slots to rows
    logic [2:0]  oldest_macro;
    logic [2:0]  center_macro;
    logic [21:0] previous_row;
    logic [21:0] center_row;
    logic [21:0] next_row;
    logic [21:0] mirrored_previous;
    logic [21:0] mirrored_next;

    assign oldest_macro = s8_upper ? {2'b10, s8_slot[1]} : {1'b0, s8_slot};
    assign center_macro = s8_upper ? {2'b10, ~s8_slot[1]} : {1'b0, ~s8_slot[1], s8_slot[0]};
    assign previous_row = read_lane[oldest_macro];
    assign center_row = read_lane[center_macro];
    assign next_row = {s8_short, s8_long};

    // same-color rows c-2, c and c+2, mirrored at the frame edges
    always_comb begin
        if (s8_edges[0]) begin
            mirrored_previous = next_row;
        end else if (s8_edges[1]) begin
            mirrored_previous = center_row;
        end else begin
            mirrored_previous = previous_row;
        end

        if (s8_edges[2]) begin
            mirrored_next = previous_row;
        end else if (s8_edges[3]) begin
            mirrored_next = center_row;
        end else begin
            mirrored_next = next_row;
        end
    end

    logic [65:0] s9_rows;
    logic [1:0]  s9_left_distance;
    logic        s9_span_last;
    logic        s9_tag;

    always_ff @(posedge gated_clk) begin
        s9_rows <= {mirrored_next, center_row, mirrored_previous};
        s9_left_distance <= s8_left_distance;
        s9_span_last <= s8_span_last;
        s9_tag <= s8_tag;
    end

    assign rows = s9_rows;
    assign active = s9_active;
    assign left_distance = s9_left_distance;
    assign span_last = s9_span_last;
    assign tag = s9_tag;

endmodule
