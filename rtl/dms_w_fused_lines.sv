module dms_w_fused_lines (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        in_active,
    input  logic [11:0] in_column,
    input  logic [1:0]  d_left_distance,
    input  logic        d_span_last,
    input  logic        d_top0,
    input  logic        d_top1,
    input  logic        d_bottom0,
    input  logic        d_bottom1,
    input  logic        d_pixel_valid,
    input  logic        d_pixel_sof,
    input  logic        d_pixel_eol,
    input  logic [1:0]  d_color,
    input  logic [15:0] fused,
    input  logic        fused_active,
    output logic [79:0] column,
    output logic        active,
    output logic [1:0]  left_distance,
    output logic        span_last,
    output logic        pixel_valid,
    output logic        pixel_sof,
    output logic        pixel_eol,
    output logic [1:0]  color
);

    localparam int LANE = 16;

    // control delay, index is the rank
    logic [21:6] delayed_active;
    logic [21:6] delayed_pixel_valid;
    logic [21:6] delayed_pixel_sof;
    logic [21:6] delayed_pixel_eol;
    logic [3:0]  waiting;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delayed_active <= '0;
            delayed_pixel_valid <= '0;
            delayed_pixel_sof <= '0;
            delayed_pixel_eol <= '0;
        end else begin
            delayed_active <= {delayed_active[20:6], in_active};
            delayed_pixel_valid <= {delayed_pixel_valid[20:6], d_pixel_valid};
            delayed_pixel_sof <= {delayed_pixel_sof[20:6], d_pixel_sof};
            delayed_pixel_eol <= {delayed_pixel_eol[20:6], d_pixel_eol};
        end
    end

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(in_active | (|delayed_active[20:6]) | fused_active | (|waiting)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    logic [11:0] delayed_column [6:20];
    logic [8:0]  delayed_controls [6:20];

    always_ff @(posedge gated_clk) begin
        delayed_column[6] <= in_column;
        delayed_controls[6] <= {d_color, d_bottom1, d_bottom0, d_top1, d_top0, d_span_last, d_left_distance};
        for (int k = 7; k <= 20; k++) begin
            delayed_column[k] <= delayed_column[k - 1];
            delayed_controls[k] <= delayed_controls[k - 1];
        end
    end

    // row slot of each rank
    // fused row j takes the slot, and so the macro, of row j-4
    logic       line_start;
    logic [1:0] line_slot;
    logic [1:0] s17_slot;
    logic [1:0] s18_slot;
    logic [1:0] s19_slot;
    logic [1:0] s20_slot;

    assign line_start = delayed_active[17] & (delayed_column[17] == 12'd0);
    assign s17_slot = line_start ? line_slot + 2'd1 : line_slot;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            line_slot <= 2'd0;
        end else begin
            line_slot <= s17_slot;
        end
    end

    always_ff @(posedge gated_clk) begin
        s18_slot <= s17_slot;
        s19_slot <= s18_slot;
        s20_slot <= s19_slot;
    end

    // reads, one word of 16 sites from every macro
    logic       read_request;
    logic [7:0] read_word_address;
    logic [7:0] s19_word_address;
    logic       s20_parity;
    logic [3:0] s20_site;

    assign read_request = delayed_active[17] & (delayed_column[17][3:0] == 4'd0);
    assign read_word_address = delayed_column[17][11:4];
    assign s19_word_address = delayed_column[19][11:4];
    assign s20_parity = delayed_column[20][4];
    assign s20_site = delayed_column[20][3:0];

    // writes of row j, launched with the last site of each word
    logic [3:0] s19_site;
    logic       s19_last;
    logic       write_request;

    assign s19_site = delayed_column[19][3:0];
    assign s19_last = ~delayed_active[18] | (delayed_column[18] == 12'd0);
    assign write_request = fused_active & ((s19_site == 4'd15) | s19_last);

    // read word sources, decided with the read and applied while its sites pass s20
    logic [3:0] bypass;
    logic [3:0] s18_bypass;
    logic [3:0] s19_bypass;
    logic [3:0] s20_bypass;
    logic       s18_read;
    logic       s19_read;

    always_ff @(posedge gated_clk) begin
        s18_read <= read_request;
        s19_read <= s18_read;
        s18_bypass <= bypass;
        s19_bypass <= s18_bypass;
        if (s19_read) begin
            s20_bypass <= s19_bypass;
        end
    end

    logic [LANE-1:0] read_lane [4];
    logic [LANE-1:0] write_lane [4];

    for (genvar m = 0; m < 4; m++) begin : macro
        logic         macro_read;
        logic         macro_write;
        logic         issue_waiting;
        logic         issue_new;
        logic         write_waiting;
        logic [7:0]   waiting_address;
        logic         waiting_parity;
        logic         chip_enable;
        logic         write_enable;
        logic [7:0]   address;
        logic         write_parity;
        logic         read_done;
        logic [255:0] read_data;
        logic [255:0] read_word;
        logic [255:16] write_word;
        logic [15:0]  first_site [2];

        // a read of a word whose last sites have not reached the macro takes them from the write
        // word instead, so the macro never returns a word older than its write. only word 0 of the
        // previous row can be caught so, and its rank s19 always holds one of its sites then,
        // because lines have at least four sites
        assign bypass[m] = fused_active & (s19_slot == 2'(m)) & (s19_word_address == read_word_address);

        // a read wins, and a write that meets it waits one cycle, because reads are never
        // two cycles apart on one macro and at most one write can wait
        assign waiting[m] = write_waiting;
        assign macro_read = read_request & ~bypass[m];
        assign macro_write = write_request & (s19_slot == 2'(m));
        assign issue_waiting = ~macro_read & waiting[m];
        assign issue_new = ~macro_read & ~waiting[m] & macro_write;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                write_waiting <= 1'b0;
                chip_enable <= 1'b0;
                write_enable <= 1'b0;
                read_done <= 1'b0;
            end else begin
                write_waiting <= macro_write & (macro_read | write_waiting) | macro_read & write_waiting;
                chip_enable <= macro_read | issue_waiting | issue_new;
                write_enable <= issue_waiting | issue_new;
                read_done <= chip_enable & ~write_enable;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (macro_write & (macro_read | waiting[m])) begin
                waiting_address <= s19_word_address;
                waiting_parity <= s19_word_address[0];
            end
        end

        always_ff @(posedge gated_clk) begin
            if (macro_read) begin
                address <= read_word_address;
            end else if (issue_waiting) begin
                address <= waiting_address;
                write_parity <= waiting_parity;
            end else if (issue_new) begin
                address <= s19_word_address;
                write_parity <= s19_word_address[0];
            end
        end

        dms_w_sram u_sram (
            .clk(clk),
            .chip_enable(chip_enable),
            .write_enable(write_enable),
            .address(address),
            .write_data({write_word, first_site[write_parity]}),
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
            read_word <= read_data;
        end

        assign read_lane[m] = read_word[LANE * s20_site +: LANE];

        // write word, one gated slice per site
        // site 0 alternates between two slices by word, because the first site of the next word
        // arrives in the cycle in which a waiting word is written
        for (genvar k = 0; k < 16; k++) begin : slice
            if (k == 0) begin : first
                for (genvar p = 0; p < 2; p++) begin : parity
                    logic slice_clk;

                    dms_clock_gate u_slice_gate (
                        .clk(clk),
                        .enable(fused_active & (s19_slot == 2'(m)) & (s19_site == 4'd0)
                                & (s19_word_address[0] == p[0])),
                        .test_enable(scan_en),
                        .gated_clk(slice_clk)
                    );

                    logic [LANE-1:0] sample;

                    always_ff @(posedge slice_clk) begin
                        sample <= fused;
                    end

                    assign first_site[p] = sample;
                end
            end else begin : later
                logic slice_clk;

                dms_clock_gate u_slice_gate (
                    .clk(clk),
                    .enable(fused_active & (s19_slot == 2'(m)) & (s19_site == 4'(k))),
                    .test_enable(scan_en),
                    .gated_clk(slice_clk)
                );

                logic [LANE-1:0] sample;

                always_ff @(posedge slice_clk) begin
                    sample <= fused;
                end

                assign write_word[LANE * k +: LANE] = sample;
            end
        end

        logic [255:0] write_lanes;

        assign write_lanes = {write_word, first_site[s20_parity]};
        assign write_lane[m] = write_lanes[LANE * s20_site +: LANE];
    end

    // slots to rows, row j-k lies in the macro of slot j-k
    logic [15:0] s20_fused;
    logic [15:0] row_lane [1:4];

    always_ff @(posedge gated_clk) begin
        s20_fused <= fused;
    end

    for (genvar k = 1; k <= 4; k++) begin : row
        logic [1:0] row_macro;

        assign row_macro = s20_slot - 2'(k);
        assign row_lane[k] = s20_bypass[row_macro] ? write_lane[row_macro] : read_lane[row_macro];
    end

    // five-row column d-2 to d+2, mirrored at the frame edges
    logic [15:0] row_above2;
    logic [15:0] row_above1;
    logic [15:0] row_center;
    logic [15:0] row_below1;
    logic [15:0] row_below2;
    logic [15:0] mirrored_above2;
    logic [15:0] mirrored_above1;
    logic [15:0] mirrored_below1;
    logic [15:0] mirrored_below2;
    logic [8:0]  s20_controls;

    assign row_above2 = row_lane[4];
    assign row_above1 = row_lane[3];
    assign row_center = row_lane[2];
    assign row_below1 = row_lane[1];
    assign row_below2 = s20_fused;
    assign s20_controls = delayed_controls[20];

    always_comb begin
        if (s20_controls[3]) begin
            mirrored_above1 = row_below1;
            mirrored_above2 = row_below2;
        end else if (s20_controls[4]) begin
            mirrored_above1 = row_above1;
            mirrored_above2 = row_center;
        end else begin
            mirrored_above1 = row_above1;
            mirrored_above2 = row_above2;
        end

        if (s20_controls[5]) begin
            mirrored_below1 = row_above1;
            mirrored_below2 = row_above2;
        end else if (s20_controls[6]) begin
            mirrored_below1 = row_below1;
            mirrored_below2 = row_center;
        end else begin
            mirrored_below1 = row_below1;
            mirrored_below2 = row_below2;
        end
    end

    logic [79:0] s21_column;
    logic [1:0]  s21_left_distance;
    logic        s21_span_last;
    logic [1:0]  s21_color;

    always_ff @(posedge gated_clk) begin
        s21_column <= {mirrored_below2, mirrored_below1, row_center, mirrored_above1, mirrored_above2};
        s21_left_distance <= s20_controls[1:0];
        s21_span_last <= s20_controls[2];
        s21_color <= s20_controls[8:7];
    end

    assign column = s21_column;
    assign active = delayed_active[21];
    assign left_distance = s21_left_distance;
    assign span_last = s21_span_last;
    assign pixel_valid = delayed_pixel_valid[21];
    assign pixel_sof = delayed_pixel_sof[21];
    assign pixel_eol = delayed_pixel_eol[21];
    assign color = s21_color;

endmodule
