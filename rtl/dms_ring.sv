module dms_ring (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         sdi,
    input  logic         shift,
    input  logic         update,
    output logic         sdo,
    input  logic         request,
    output logic         acknowledge,
    output logic         new_data,
    output logic [170:0] holding,
    output logic         holding_loaded
);

    logic [170:0] ring;
    logic [170:0] pending;
    logic         pending_full;
    logic         request_sync;
    logic         transfer_open;
    logic         move_pending;
    logic         ring_clk;
    logic         pending_clk;
    logic         holding_clk;

    dms_sync u_request_sync (
        .clk(clk),
        .rst_n(rst_n),
        .d(request),
        .q(request_sync)
    );

    assign transfer_open = request_sync | acknowledge;
    assign move_pending = pending_full & ~transfer_open;

    // shift register
    dms_clock_gate u_ring_gate (
        .clk(clk),
        .enable(shift | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(ring_clk)
    );

    always_ff @(posedge ring_clk) begin
        if (!rst_n) begin
            ring <= '0;
        end else begin
            ring <= {sdi, ring[170:1]};
        end
    end

    assign sdo = ring[0];

    // pending rank
    dms_clock_gate u_pending_gate (
        .clk(clk),
        .enable(update | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(pending_clk)
    );

    always_ff @(posedge pending_clk) begin
        if (!rst_n) begin
            pending <= '0;
        end else begin
            pending <= ring;
        end
    end

    // holding registers, read by the core only while the transfer is open
    // a ring reset does not clear them and clears only holding_loaded, so that
    // a core edge loading staging during the reset reads one whole value
    dms_clock_gate u_holding_gate (
        .clk(clk),
        .enable(move_pending),
        .test_enable(scan_en),
        .gated_clk(holding_clk)
    );

    always_ff @(posedge holding_clk) begin
        holding <= pending;
    end

    // transfer control
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pending_full <= 1'b0;
            holding_loaded <= 1'b0;
            new_data <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            if (update) begin
                pending_full <= 1'b1;
            end else if (move_pending) begin
                pending_full <= 1'b0;
            end

            if (move_pending) begin
                holding_loaded <= 1'b1;
                new_data <= 1'b1;
            end

            if (request_sync && !acknowledge) begin
                acknowledge <= 1'b1;
                new_data <= 1'b0;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

endmodule
