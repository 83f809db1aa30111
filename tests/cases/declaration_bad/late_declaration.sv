module late_declaration (
    input  logic clk,
    input  logic scan_en,
    input  logic request,
    output logic gated_clk
);

    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(request | busy),
        .test_enable(scan_en),
        .gated_clk(gated_clk)
    );

    logic busy;

    always_ff @(posedge clk) begin
        busy <= request;
    end

endmodule
