// Event counters and the frame number shown in STATUS.
// Every event pulse is registered first, and the drop pulses of the
// partitions are added up in that same cycle. Each 32-bit counter then steps
// by up to 8 a cycle. The upper half steps on a carry formed from a flag
// registered with the lower half, so no carry runs through all 32 bits in
// one cycle. The top gates this block's clock at the root and opens it on
// any event pulse, and while busy shows a pulse still to be counted.
module mwd_counters (
    input  wire        clk,
    input  wire        rst_n,

    // frame starts from the pixel path
    input  wire        frame_start,
    input  wire [10:0] frame_number,

    // event pulses
    input  wire        end_accepted,
    input  wire        framing_error_event,
    input  wire        dropped_beat_event,
    input  wire [7:0]  insert_drop,
    input  wire [3:0]  candidate_drop,
    input  wire        bypass_event,
    input  wire        record_drop_event,
    input  wire        record_sent_event,
    input  wire        rejected_event,
    input  wire        memory_error_event,
    input  wire        stall_event,

    output reg  [10:0] frame_last,
    output wire [31:0] frames,
    output wire [31:0] framing_errors,
    output wire [31:0] dropped_beats,
    output wire [31:0] insert_drops,
    output wire [31:0] candidate_drops,
    output wire [31:0] merge_bypasses,
    output wire [31:0] record_drops,
    output wire [31:0] records_sent,
    output wire [31:0] records_rejected,
    output wire [31:0] memory_errors,
    output wire [31:0] stall_cycles,

    // a registered pulse is still to be counted
    output wire        busy
);

    localparam COUNTERS = 11;

    // frame last started
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_last <= 11'd0;
        end else if (frame_start) begin
            frame_last <= frame_number;
        end
    end

    // pulse registers
    reg [3:0] insert_drop_count;
    reg [2:0] candidate_drop_count;
    reg       end_accepted_seen;
    reg       framing_error_seen;
    reg       dropped_beat_seen;
    reg       bypass_seen;
    reg       record_drop_seen;
    reg       record_sent_seen;
    reg       rejected_seen;
    reg       memory_error_seen;
    reg       stall_seen;

    wire [3:0] insert_drop_ones;
    wire [2:0] candidate_drop_ones;

    assign insert_drop_ones = {3'd0, insert_drop[0]} + {3'd0, insert_drop[1]} + {3'd0, insert_drop[2]} +
                              {3'd0, insert_drop[3]} + {3'd0, insert_drop[4]} + {3'd0, insert_drop[5]} +
                              {3'd0, insert_drop[6]} + {3'd0, insert_drop[7]};
    assign candidate_drop_ones = {2'd0, candidate_drop[0]} + {2'd0, candidate_drop[1]} +
                                 {2'd0, candidate_drop[2]} + {2'd0, candidate_drop[3]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            insert_drop_count <= 4'd0;
            candidate_drop_count <= 3'd0;
            end_accepted_seen <= 1'b0;
            framing_error_seen <= 1'b0;
            dropped_beat_seen <= 1'b0;
            bypass_seen <= 1'b0;
            record_drop_seen <= 1'b0;
            record_sent_seen <= 1'b0;
            rejected_seen <= 1'b0;
            memory_error_seen <= 1'b0;
            stall_seen <= 1'b0;
        end else begin
            insert_drop_count <= insert_drop_ones;
            candidate_drop_count <= candidate_drop_ones;
            end_accepted_seen <= end_accepted;
            framing_error_seen <= framing_error_event;
            dropped_beat_seen <= dropped_beat_event;
            bypass_seen <= bypass_event;
            record_drop_seen <= record_drop_event;
            record_sent_seen <= record_sent_event;
            rejected_seen <= rejected_event;
            memory_error_seen <= memory_error_event;
            stall_seen <= stall_event;
        end
    end

    // steps, in register map order
    wire [4*COUNTERS-1:0] steps;

    assign steps = {{3'd0, stall_seen},
                    {3'd0, memory_error_seen},
                    {3'd0, rejected_seen},
                    {3'd0, record_sent_seen},
                    {3'd0, record_drop_seen},
                    {3'd0, bypass_seen},
                    {1'b0, candidate_drop_count},
                    insert_drop_count,
                    {3'd0, dropped_beat_seen},
                    {3'd0, framing_error_seen},
                    {3'd0, end_accepted_seen}};

    assign busy = |steps;

    // next values
    // near_top means the lower half is within 15 of wrapping, so its carry
    // depends only on the low four bits and the step.
    reg  [32*COUNTERS-1:0] counts;
    reg  [COUNTERS-1:0]    near_top;
    wire [32*COUNTERS-1:0] counts_next;
    wire [COUNTERS-1:0]    near_top_next;

    genvar k;
    generate
        for (k = 0; k < COUNTERS; k = k + 1) begin : g_count
            wire [3:0]  step = steps[4*k +: 4];
            wire [15:0] lower = counts[32*k +: 16];
            wire [15:0] upper = counts[32*k+16 +: 16];
            wire [15:0] lower_next = lower + {12'd0, step};
            wire        carry = near_top[k] & ({1'b0, lower[3:0]} + {1'b0, step} > 5'd15);

            assign counts_next[32*k +: 32] = {upper + {15'd0, carry}, lower_next};
            assign near_top_next[k] = &lower_next[15:4];
        end
    endgenerate

    // counters
    integer i;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counts <= {32*COUNTERS{1'b0}};
            near_top <= {COUNTERS{1'b0}};
        end else begin
            for (i = 0; i < COUNTERS; i = i + 1) begin
                if (steps[4*i +: 4] != 4'd0) begin
                    counts[32*i +: 32] <= counts_next[32*i +: 32];
                    near_top[i] <= near_top_next[i];
                end
            end
        end
    end

    assign frames = counts[31:0];
    assign framing_errors = counts[63:32];
    assign dropped_beats = counts[95:64];
    assign insert_drops = counts[127:96];
    assign candidate_drops = counts[159:128];
    assign merge_bypasses = counts[191:160];
    assign record_drops = counts[223:192];
    assign records_sent = counts[255:224];
    assign records_rejected = counts[287:256];
    assign memory_errors = counts[319:288];
    assign stall_cycles = counts[351:320];

endmodule
