module dms_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first_stage;
    logic second_stage;
    logic test_mode_n;
    logic bypass;
    logic synchronized;

    // asynchronous assert, synchronous release
    always_ff @(posedge clk or negedge reset_n_in) begin
        if (!reset_n_in) begin
            first_stage <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // test mode bypass
    // Built from kit cells so that synthesis cannot fold the raw reset into
    // one gate with the synchronized one. With test_mode held low the bypass
    // gate's output is a constant, which cuts the raw reset from every
    // register behind it in functional mode.
    INVx1_ASAP7_75t_L u_test_mode_inverter (
        .A(test_mode),
        .Y(test_mode_n)
    );

    AND2x2_ASAP7_75t_L u_bypass_gate (
        .A(test_mode),
        .B(reset_n_in),
        .Y(bypass)
    );

    AND2x2_ASAP7_75t_L u_synchronized_gate (
        .A(test_mode_n),
        .B(second_stage),
        .Y(synchronized)
    );

    OR2x2_ASAP7_75t_L u_reset_gate (
        .A(bypass),
        .B(synchronized),
        .Y(reset_n_out)
    );

endmodule
