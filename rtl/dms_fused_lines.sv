module dms_fused_lines (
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

    // control delay, index is the rank
    logic [21:6] delayed_active;
    logic [21:6] delayed_pixel_valid;
    logic [21:6] delayed_pixel_sof;
    logic [21:6] delayed_pixel_eol;
    logic        s20_fused_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            delayed_active <= '0;
            delayed_pixel_valid <= '0;
            delayed_pixel_sof <= '0;
            delayed_pixel_eol <= '0;
            s20_fused_active <= 1'b0;
        end else begin
            delayed_active <= {delayed_active[20:6], in_active};
            delayed_pixel_valid <= {delayed_pixel_valid[20:6], d_pixel_valid};
            delayed_pixel_sof <= {delayed_pixel_sof[20:6], d_pixel_sof};
            delayed_pixel_eol <= {delayed_pixel_eol[20:6], d_pixel_eol};
            s20_fused_active <= fused_active;
        end
    end

    // clock gate
    logic       gated_clk;
    logic [3:0] queue_busy;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(in_active | (|delayed_active[20:6]) | fused_active | (|queue_busy)),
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

    // macro ports
    logic [11:0] read_column;
    logic [11:0] write_column;
    logic [10:0] read_address;
    logic [10:0] write_address;
    logic [31:0] write_word [2];
    logic [3:0]  chip_enable;
    logic [3:0]  write_enable;
    logic [1:0]  forwarded;
    logic [31:0] forward_data [2];
    logic [10:0] address [4];
    logic [31:0] pin_data [4];
    logic [38:0] read_data [4];

    assign read_column = delayed_column[17];
    assign write_column = delayed_column[20];
    assign read_address = read_column[11:1];
    assign write_address = write_column[11:1];

    for (genvar m = 0; m < 4; m++) begin : port
        logic        port_forwarded;
        logic [31:0] forward_word;

        dms_line_port #(
            .WIDTH(32),
            .EVEN(m % 2 == 0)
        ) u_port (
            .clk(clk),
            .gated_clk(gated_clk),
            .rst_n(rst_n),
            .read_request(delayed_active[17] & (read_column[0] == m[0])),
            .read_address(read_address),
            .write_request(s20_fused_active & (write_column[0] == m[0])),
            .write_address(write_address),
            .write_word(write_word[m / 2]),
            .busy(queue_busy[m]),
            .forwarded(port_forwarded),
            .forward_data(forward_word),
            .chip_enable(chip_enable[m]),
            .write_enable(write_enable[m]),
            .address(address[m]),
            .write_data(pin_data[m])
        );

        if (m % 2 == 0) begin : forward
            assign forwarded[m / 2] = port_forwarded;
            assign forward_data[m / 2] = forward_word;
        end else begin : no_forward
            logic unused_forward;
            assign unused_forward = ^{port_forwarded, forward_word};
        end
    end

    dms_sram u_pair0_even (
        .clk(clk),
        .chip_enable(chip_enable[0]),
        .write_enable(write_enable[0]),
        .address(address[0]),
        .write_data({7'd0, pin_data[0]}),
        .read_data(read_data[0])
    );

    dms_sram u_pair0_odd (
        .clk(clk),
        .chip_enable(chip_enable[1]),
        .write_enable(write_enable[1]),
        .address(address[1]),
        .write_data({7'd0, pin_data[1]}),
        .read_data(read_data[1])
    );

    dms_sram u_pair1_even (
        .clk(clk),
        .chip_enable(chip_enable[2]),
        .write_enable(write_enable[2]),
        .address(address[2]),
        .write_data({7'd0, pin_data[2]}),
        .read_data(read_data[2])
    );

    dms_sram u_pair1_odd (
        .clk(clk),
        .chip_enable(chip_enable[3]),
        .write_enable(write_enable[3]),
        .address(address[3]),
        .write_data({7'd0, pin_data[3]}),
        .read_data(read_data[3])
    );

    // queued words taken by a read, carried beside the macro access
    logic [1:0]  s18_forwarded;
    logic [31:0] s18_forward_word0;
    logic [31:0] s18_forward_word1;
    logic [1:0]  s19_forwarded;
    logic [31:0] s19_forward_word0;
    logic [31:0] s19_forward_word1;

    always_ff @(posedge gated_clk) begin
        s18_forwarded <= forwarded;
        s18_forward_word0 <= forward_data[0];
        s18_forward_word1 <= forward_data[1];
        s19_forwarded <= s18_forwarded;
        s19_forward_word0 <= s18_forward_word0;
        s19_forward_word1 <= s18_forward_word1;
    end

    // read registers
    // pair 0 holds F of rows j-1 and j-2, pair 1 holds j-3 and j-4, each
    // with the older row in the upper bits
    logic [31:0] s20_word0;
    logic [31:0] s20_word1;
    logic [15:0] s20_fused;

    always_ff @(posedge gated_clk) begin
        if (s19_forwarded[0]) begin
            s20_word0 <= s19_forward_word0;
        end else begin
            s20_word0 <= delayed_column[19][0] ? read_data[1][31:0] : read_data[0][31:0];
        end
        if (s19_forwarded[1]) begin
            s20_word1 <= s19_forward_word1;
        end else begin
            s20_word1 <= delayed_column[19][0] ? read_data[3][31:0] : read_data[2][31:0];
        end
        s20_fused <= fused;
    end

    // write-back words, moved down one row with row j added
    assign write_word[0] = {s20_word0[15:0], s20_fused};
    assign write_word[1] = {s20_word1[15:0], s20_word0[31:16]};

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

    assign row_above2 = s20_word1[31:16];
    assign row_above1 = s20_word1[15:0];
    assign row_center = s20_word0[31:16];
    assign row_below1 = s20_word0[15:0];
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

    logic unused_read_bits;
    assign unused_read_bits = ^{read_data[0][38:32], read_data[1][38:32], read_data[2][38:32], read_data[3][38:32]};

endmodule
