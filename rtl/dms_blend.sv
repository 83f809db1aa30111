module dms_blend (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [7:0]  weight,
    input  logic [10:0] long_sample,
    input  logic [15:0] short_scaled,
    input  logic        active,
    output logic [15:0] fused,
    output logic        active_out
);

    // controls, never gated
    logic s18_active;
    logic s19_active;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            s18_active <= 1'b0;
            s19_active <= 1'b0;
        end else begin
            s18_active <= active;
            s19_active <= s18_active;
        end
    end

    // clock gate
    logic gated_clk;

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(active | s18_active),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    // products
    logic [8:0]  short_weight;
    logic [18:0] s18_long_product;
    logic [23:0] s18_short_product;

    assign short_weight = 9'd256 - {1'b0, weight};

    always_ff @(posedge gated_clk) begin
        s18_long_product <= weight * long_sample;
        s18_short_product <= short_weight * short_scaled;
    end

    // sum and rounding
    // The sum of both products stays below 256 * 65,536, so 24 bits hold it
    // and no clamp is built.
    logic [15:0] s19_fused;

    always_ff @(posedge gated_clk) begin
        s19_fused <= 16'(({5'd0, s18_long_product} + s18_short_product + 24'd128) >> 8);
    end

    assign fused = s19_fused;
    assign active_out = s19_active;

endmodule
