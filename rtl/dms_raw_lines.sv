module dms_raw_lines (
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

    // controls, never gated
    logic       s6_active;
    logic       s7_active;
    logic       s8_active;
    logic       s9_active;
    logic [5:0] queue_busy;

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(in_active | s6_active | s7_active | s8_active | (|queue_busy)),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // control delay
    logic [11:0] s6_column;
    logic [11:0] s7_column;
    logic [11:0] s8_column;
    logic [1:0]  s6_left_distance;
    logic [1:0]  s7_left_distance;
    logic [1:0]  s8_left_distance;
    logic        s6_span_last;
    logic        s7_span_last;
    logic        s8_span_last;
    logic        s6_tag;
    logic        s7_tag;
    logic        s8_tag;
    logic [3:0]  s6_edges;
    logic [3:0]  s7_edges;
    logic [3:0]  s8_edges;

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

    always_ff @(posedge gated_clk) begin
        s6_column <= in_column;
        s7_column <= s6_column;
        s8_column <= s7_column;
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

    // binned row g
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

    // macro ports
    logic [10:0] read_address;
    logic [10:0] write_address;
    logic [38:0] write_word [3];
    logic [5:0]  chip_enable;
    logic [5:0]  write_enable;
    logic [2:0]  forwarded;
    logic [32:0] forward_data [3];
    logic [10:0] address [6];
    logic [38:0] write_data [6];
    logic [38:0] read_data [6];

    assign read_address = in_column[11:1];
    assign write_address = s8_column[11:1];

    for (genvar m = 0; m < 6; m++) begin : port
        localparam int BITS = m < 4 ? 33 : 22;

        logic            port_forwarded;
        logic [BITS-1:0] forward_word;
        logic [BITS-1:0] pin_data;

        dms_line_port #(
            .WIDTH(BITS),
            .EVEN(m % 2 == 0)
        ) u_port (
            .clk(clk),
            .gated_clk(gated_clk),
            .rst_n(rst_n),
            .read_request(in_active & (in_column[0] == m[0])),
            .read_address(read_address),
            .write_request(s8_active & (s8_column[0] == m[0])),
            .write_address(write_address),
            .write_word(write_word[m / 2][BITS-1:0]),
            .busy(queue_busy[m]),
            .forwarded(port_forwarded),
            .forward_data(forward_word),
            .chip_enable(chip_enable[m]),
            .write_enable(write_enable[m]),
            .address(address[m]),
            .write_data(pin_data)
        );

        assign write_data[m] = 39'(pin_data);

        if (m % 2 == 0) begin : forward
            assign forwarded[m / 2] = port_forwarded;
            assign forward_data[m / 2] = 33'(forward_word);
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
        .write_data(write_data[0]),
        .read_data(read_data[0])
    );

    dms_sram u_pair0_odd (
        .clk(clk),
        .chip_enable(chip_enable[1]),
        .write_enable(write_enable[1]),
        .address(address[1]),
        .write_data(write_data[1]),
        .read_data(read_data[1])
    );

    dms_sram u_pair1_even (
        .clk(clk),
        .chip_enable(chip_enable[2]),
        .write_enable(write_enable[2]),
        .address(address[2]),
        .write_data(write_data[2]),
        .read_data(read_data[2])
    );

    dms_sram u_pair1_odd (
        .clk(clk),
        .chip_enable(chip_enable[3]),
        .write_enable(write_enable[3]),
        .address(address[3]),
        .write_data(write_data[3]),
        .read_data(read_data[3])
    );

    dms_sram u_pair2_even (
        .clk(clk),
        .chip_enable(chip_enable[4]),
        .write_enable(write_enable[4]),
        .address(address[4]),
        .write_data(write_data[4]),
        .read_data(read_data[4])
    );

    dms_sram u_pair2_odd (
        .clk(clk),
        .chip_enable(chip_enable[5]),
        .write_enable(write_enable[5]),
        .address(address[5]),
        .write_data(write_data[5]),
        .read_data(read_data[5])
    );

    // queued words taken by a read, carried beside the macro access
    logic [2:0]  s6_forwarded;
    logic [32:0] s6_forward_word0;
    logic [32:0] s6_forward_word1;
    logic [21:0] s6_forward_word2;
    logic [2:0]  s7_forwarded;
    logic [32:0] s7_forward_word0;
    logic [32:0] s7_forward_word1;
    logic [21:0] s7_forward_word2;

    always_ff @(posedge gated_clk) begin
        s6_forwarded <= forwarded;
        s6_forward_word0 <= forward_data[0];
        s6_forward_word1 <= forward_data[1];
        s6_forward_word2 <= forward_data[2][21:0];
        s7_forwarded <= s6_forwarded;
        s7_forward_word0 <= s6_forward_word0;
        s7_forward_word1 <= s6_forward_word1;
        s7_forward_word2 <= s6_forward_word2;
    end

    // read registers
    // pair 0 holds L, S of row g-1 and L of g-2, pair 1 holds S of g-2 and
    // L, S of g-3, pair 2 holds L, S of g-4, each with the older row in the
    // upper bits
    logic [32:0] s8_word0;
    logic [32:0] s8_word1;
    logic [21:0] s8_word2;

    always_ff @(posedge gated_clk) begin
        if (s7_forwarded[0]) begin
            s8_word0 <= s7_forward_word0;
        end else begin
            s8_word0 <= s7_column[0] ? read_data[1][32:0] : read_data[0][32:0];
        end
        if (s7_forwarded[1]) begin
            s8_word1 <= s7_forward_word1;
        end else begin
            s8_word1 <= s7_column[0] ? read_data[3][32:0] : read_data[2][32:0];
        end
        if (s7_forwarded[2]) begin
            s8_word2 <= s7_forward_word2;
        end else begin
            s8_word2 <= s7_column[0] ? read_data[5][21:0] : read_data[4][21:0];
        end
    end

    // write-back words, moved down one row with row g added
    assign write_word[0] = {6'd0, s8_word0[10:0], s8_short, s8_long};
    assign write_word[1] = {6'd0, s8_word1[10:0], s8_word0[32:22], s8_word0[21:11]};
    assign write_word[2] = {17'd0, s8_word1[32:22], s8_word1[21:11]};

    // same-color rows c-2, c and c+2, mirrored at the frame edges
    logic [21:0] previous_row;
    logic [21:0] center_row;
    logic [21:0] next_row;
    logic [21:0] mirrored_previous;
    logic [21:0] mirrored_next;

    assign previous_row = s8_word2;
    assign center_row = {s8_word1[10:0], s8_word0[32:22]};
    assign next_row = {s8_short, s8_long};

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

    logic unused_bits;
    assign unused_bits = ^{read_data[0][38:33], read_data[1][38:33], read_data[2][38:33], read_data[3][38:33],
                           read_data[4][38:22], read_data[5][38:22], forward_data[2][32:22], write_word[2][38:22]};

endmodule
