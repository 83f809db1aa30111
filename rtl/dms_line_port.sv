module dms_line_port #(
    parameter int WIDTH = 32,
    parameter bit EVEN = 1'b1
) (
    input  logic             clk,
    input  logic             gated_clk,
    input  logic             rst_n,
    input  logic             read_request,
    input  logic [10:0]      read_address,
    input  logic             write_request,
    input  logic [10:0]      write_address,
    input  logic [WIDTH-1:0] write_word,
    output logic             busy,
    output logic             forwarded,
    output logic [WIDTH-1:0] forward_data,
    output logic             chip_enable,
    output logic             write_enable,
    output logic [10:0]      address,
    output logic [WIDTH-1:0] write_data
);

    // a read always takes the port, and a write that meets it waits. a line
    // starts on an even column, so only the even macro can see two reads in a
    // row (after a line of odd length), and only its queue needs a second
    // place. a read of a word that is still in that queue takes it from
    // there and leaves the port to the queue.
    logic             port_read;
    logic             issue_queued;
    logic             issue_new;
    logic [10:0]      head_address;
    logic [WIDTH-1:0] head_data;

    assign port_read = read_request & ~forwarded;
    assign issue_queued = ~port_read & busy;
    assign issue_new = ~port_read & ~busy & write_request;

    if (EVEN) begin : even
        logic [1:0]       queued;
        logic [10:0]      queue_address [2];
        logic [WIDTH-1:0] queue_data [2];

        assign busy = queued[0];
        assign head_address = queue_address[0];
        assign head_data = queue_data[0];

        always_comb begin
            forwarded = 1'b0;
            forward_data = queue_data[0];
            for (int k = 0; k < 2; k++) begin
                if (queued[k] && queue_address[k] == read_address) begin
                    forwarded = read_request;
                    forward_data = queue_data[k];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                queued <= 2'b00;
            end else if (issue_queued) begin
                queued <= {queued[1] & write_request, queued[1] | write_request};
            end else if (port_read && write_request) begin
                queued <= {queued[0], 1'b1};
            end
        end

        // a new write on a full queue pushes out the oldest one
        always_ff @(posedge gated_clk) begin
            if (issue_queued) begin
                queue_address[0] <= queued[1] ? queue_address[1] : write_address;
                queue_data[0] <= queued[1] ? queue_data[1] : write_word;
                queue_address[1] <= write_address;
                queue_data[1] <= write_word;
            end else if (port_read && write_request) begin
                if (!queued[0]) begin
                    queue_address[0] <= write_address;
                    queue_data[0] <= write_word;
                end else begin
                    if (queued[1]) begin
                        queue_address[0] <= queue_address[1];
                        queue_data[0] <= queue_data[1];
                    end
                    queue_address[1] <= write_address;
                    queue_data[1] <= write_word;
                end
            end
        end
    end else begin : odd
        logic             waiting;
        logic [10:0]      waiting_address;
        logic [WIDTH-1:0] waiting_data;

        assign busy = waiting;
        assign head_address = waiting_address;
        assign head_data = waiting_data;
        assign forwarded = 1'b0;
        assign forward_data = '0;

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                waiting <= 1'b0;
            end else if (port_read) begin
                waiting <= waiting | write_request;
            end else begin
                waiting <= waiting & write_request;
            end
        end

        always_ff @(posedge gated_clk) begin
            if (write_request & (port_read | waiting)) begin
                waiting_address <= write_address;
                waiting_data <= write_word;
            end
        end
    end

    // launch registers
    always_ff @(posedge gated_clk) begin
        if (port_read) begin
            address <= read_address;
        end else if (issue_queued) begin
            address <= head_address;
            write_data <= head_data;
        end else if (issue_new) begin
            address <= write_address;
            write_data <= write_word;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            chip_enable <= 1'b0;
            write_enable <= 1'b0;
        end else begin
            chip_enable <= port_read | issue_queued | issue_new;
            write_enable <= issue_queued | issue_new;
        end
    end

endmodule
