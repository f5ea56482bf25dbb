// Record stream master, registered at the rec_ pins
module mwd_record_out (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [63:0] in_data,
    input  wire        in_last,
    output wire        in_ready,
    output wire [63:0] rec_tdata,
    output wire        rec_tvalid,
    input  wire        rec_tready,
    output wire        rec_tlast,
    output wire        end_accepted,
    output wire        record_sent_event,
    output wire        busy
);

    reg  [63:0] data;
    reg         valid;
    reg         last;
    reg         end_pulse;
    reg         sent_pulse;

    // Output register
    // A record is taken only into an empty register. That costs a cycle
    // after each transfer, which the record rate never notices, and keeps
    // rec_tready away from the verifier.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data <= 64'd0;
            valid <= 1'b0;
            last <= 1'b0;
        end else if (!valid) begin
            valid <= in_valid;
            if (in_valid) begin
                data <= in_data;
                last <= in_last;
            end
        end else if (rec_tready) begin
            valid <= 1'b0;
        end
    end

    // Transfer events
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_pulse <= 1'b0;
            sent_pulse <= 1'b0;
        end else begin
            end_pulse <= valid & rec_tready & last;
            sent_pulse <= valid & rec_tready & ~last;
        end
    end

    assign in_ready = ~valid;
    assign rec_tdata = data;
    assign rec_tvalid = valid;
    assign rec_tlast = last;
    assign end_accepted = end_pulse;
    assign record_sent_event = sent_pulse;
    assign busy = valid | end_pulse | sent_pulse;

endmodule
