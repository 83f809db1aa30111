module dms_w_sram (
    input  logic         clk,
    input  logic         chip_enable,
    input  logic         write_enable,
    input  logic [7:0]   address,
    input  logic [255:0] write_data,
    output logic [255:0] read_data
);

    logic macro_clk;

    // the macro's clock pin draws its energy on every edge whatever ce_in says, so the clock
    // runs only in the cycles of an access; test_enable stays low in scan shift as well
    dms_clock_gate u_clock_gate (
        .clk(clk),
        .enable(chip_enable),
        .test_enable(1'b0),
        .gated_clk(macro_clk)
    );

    fakeram7_256x256 u_macro (
        .clk(macro_clk),
        .ce_in(chip_enable),
        .we_in(write_enable),
        .addr_in(address),
        .wd_in(write_data),
        .rd_out(read_data)
    );

endmodule
