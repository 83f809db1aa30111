module dms_settings (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         acknowledge,
    input  logic         new_data,
    output logic         request,
    input  logic [170:0] holding,
    input  logic         holding_loaded,
    input  logic         frame_load,
    input  logic         frame_load_tag,
    output logic [170:0] settings0,
    output logic [170:0] settings1
);

    function automatic logic [170:0] reset_settings();
        logic [170:0] value;
        value = '0;
        value[9:0] = 10'd64;
        value[17:10] = 8'd64;
        value[28:18] = 11'd1900;
        value[32:29] = 4'd2;
        // motion_table entry 16 stays zero
        for (int k = 0; k < 16; k++) begin
            value[33 + 8 * k +: 8] = 8'(255 - 16 * k);
        end
        return value;
    endfunction

    localparam logic [170:0] RESET_SETTINGS = reset_settings();

    typedef enum logic [1:0] {
        START,
        IDLE,
        FETCH,
        RELEASE
    } state_t;

    state_t       state;
    logic         acknowledge_sync;
    logic         new_data_sync;
    logic         loaded_sync;
    logic         load_staging;
    logic [170:0] staging;
    logic         bank0_clk;
    logic         bank1_clk;

    // the acknowledge synchronizer resets high so that a flushed synchronizer
    // is never taken for a fallen acknowledge after a short core reset
    dms_sync #(
        .RESET_VALUE(1'b1)
    ) u_acknowledge_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(acknowledge),
        .q(acknowledge_sync)
    );

    dms_sync u_new_data_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(new_data),
        .q(new_data_sync)
    );

    dms_sync u_loaded_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(holding_loaded),
        .q(loaded_sync)
    );

    // four-phase fetch
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= START;
            request <= 1'b0;
        end else begin
            case (state)
                START: begin
                    if (!acknowledge_sync) begin
                        state <= FETCH;
                        request <= 1'b1;
                    end
                end
                IDLE: begin
                    if (new_data_sync) begin
                        state <= FETCH;
                        request <= 1'b1;
                    end
                end
                FETCH: begin
                    if (acknowledge_sync) begin
                        state <= RELEASE;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_sync) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // staging registers, qualified by the synchronized acknowledge and flag
    assign load_staging = (state == FETCH) & acknowledge_sync & loaded_sync;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            staging <= RESET_SETTINGS;
        end else if (load_staging) begin
            staging <= holding;
        end
    end

    // settings banks
    dms_clock_gate u_bank0_gate (
        .clk(clk),
        .enable((frame_load & ~frame_load_tag) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(bank0_clk)
    );

    dms_clock_gate u_bank1_gate (
        .clk(clk),
        .enable((frame_load & frame_load_tag) | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(bank1_clk)
    );

    always_ff @(posedge bank0_clk) begin
        if (!rst_n) begin
            settings0 <= RESET_SETTINGS;
        end else begin
            settings0 <= staging;
        end
    end

    always_ff @(posedge bank1_clk) begin
        if (!rst_n) begin
            settings1 <= RESET_SETTINGS;
        end else begin
            settings1 <= staging;
        end
    end

endmodule
