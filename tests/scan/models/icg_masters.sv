// simulation models only, the library ships none for the lvt cells; the clock tree copies the
// gates as these masters, whose function is ICGx1's
`define ICG_MODEL(name) \
module name ( \
    input  logic CLK, \
    input  logic ENA, \
    input  logic SE, \
    output logic GCLK \
); \
    logic enable_latched; \
    always_latch begin \
        if (!CLK) begin \
            enable_latched = ENA | SE; \
        end \
    end \
    assign GCLK = CLK & enable_latched; \
endmodule

`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_L)

`undef ICG_MODEL
