module dms_bin (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [170:0] settings0,
    input  logic [170:0] settings1,
    input  logic [39:0]  pixels,
    input  logic         tag,
    input  logic         active,
    output logic [10:0]  long_sum,
    output logic [10:0]  short_sum
);

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // black level
    logic [9:0] black_level;
    logic [9:0] level [4];

    assign black_level = tag ? settings1[9:0] : settings0[9:0];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            level[k] = (pixels[10 * k +: 10] > black_level) ? pixels[10 * k +: 10] - black_level : 10'd0;
        end
    end

    // pair sums
    logic [10:0] s6_long_sum;
    logic [10:0] s6_short_sum;

    always_ff @(posedge gated_clk) begin
        s6_long_sum <= {1'b0, level[0]} + {1'b0, level[1]};
        s6_short_sum <= {1'b0, level[2]} + {1'b0, level[3]};
    end

    assign long_sum = s6_long_sum;
    assign short_sum = s6_short_sum;

    // the unit holds no control flag, so the reset is not used
    logic unused_inputs;
    assign unused_inputs = ^{rst_n, settings0[170:10], settings1[170:10]};

endmodule
