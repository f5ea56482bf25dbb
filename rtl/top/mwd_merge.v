// Merge of the partitions' closed records. Records are taken one a cycle
// from the four partitions in turn and joined into up to SLOTS slots under
// the tracker's rule, or sent on unmerged when no slot is free. Slots leave
// for the verify queue when the raster has passed them, or all at once after
// the four end markers, and the frame's end entry follows the last of them.
module mwd_merge #(
    parameter SLOTS = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [3:0]   part_valid,
    input  wire [3:0]   part_end,
    input  wire [271:0] part_data,
    output wire [3:0]   part_ready,
    input  wire [10:0]  raster_y,
    input  wire [7:0]   close_rows,
    input  wire [7:0]   join_gap,
    output wire         push_valid,
    output wire         push_end,
    output wire [67:0]  push_data,
    output wire [1:0]   push_context,
    output wire         bypass_event,
    output wire         busy
);

    // OR of all lower bits
    function [SLOTS-1:0] lower_or;
        input [SLOTS-1:0] value;
        integer step;
        reg [SLOTS-1:0] spread;
        begin
            spread = value << 1;
            for (step = 1; step < SLOTS; step = step * 2)
                spread = spread | (spread << step);
            lower_or = spread;
        end
    endfunction

    reg  [3:0]  grant;
    reg  [1:0]  last_granted;
    reg         ending;
    reg         take_valid;
    reg         take_end;
    reg  [67:0] take_data;

    reg         in_valid;
    reg         in_end;
    reg  [67:0] in_data;
    reg  [9:0]  in_reach_x0;
    reg  [9:0]  in_reach_x1;
    reg  [9:0]  in_reach_y0;
    reg  [9:0]  in_reach_y1;

    reg         flush;
    reg  [1:0]  context_count;
    reg  [11:0] close_limit;
    reg         push_valid_q;
    reg         push_end_q;
    reg  [67:0] push_data_q;
    reg  [1:0]  push_context_q;
    reg         bypass_q;

    wire [SLOTS-1:0] slot_open;
    wire [SLOTS-1:0] slot_closing;
    wire [SLOTS-1:0] slot_match;
    wire [SLOTS*68-1:0] slot_word;

    // Grants
    // The ready outputs are registers, so a partition is granted only while
    // its offer is known to stand in the next cycle: one whose record is
    // taken now may show an end marker next, and is passed over until then.
    wire [3:0] taken = part_valid & grant;
    wire [3:0] eligible = part_valid & ~part_end & ~taken;
    wire all_ends = &(part_valid & part_end) & ~|taken;

    reg  [3:0] next_grant;
    reg  [1:0] next_index;
    reg        found;
    reg  [1:0] probe;
    integer n;

    always @* begin
        next_grant = 4'd0;
        next_index = last_granted;
        found = 1'b0;
        for (n = 1; n <= 4; n = n + 1) begin
            probe = last_granted + n[1:0];
            if (!found && eligible[probe]) begin
                found = 1'b1;
                next_index = probe;
            end
        end
        if (ending) begin
            next_grant = 4'd0;
        end else if (all_ends) begin
            next_grant = 4'b1111;
        end else if (found) begin
            next_grant[next_index] = 1'b1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= 4'd0;
            last_granted <= 2'd3;
        end else begin
            grant <= next_grant;
            if (!ending && !all_ends && found) begin
                last_granted <= next_index;
            end
        end
    end

    // Capture register
    wire [67:0] offered = ({68{grant[0]}} & part_data[67:0])
                        | ({68{grant[1]}} & part_data[135:68])
                        | ({68{grant[2]}} & part_data[203:136])
                        | ({68{grant[3]}} & part_data[271:204]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_valid <= 1'b0;
            take_end <= 1'b0;
        end else begin
            take_valid <= |taken;
            take_end <= |(taken & part_end);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_data <= 68'd0;
        end else if (|taken) begin
            take_data <= offered;
        end
    end

    // Join reach
    wire [8:0]  gap_edge = {1'b0, join_gap} + 9'd1;
    wire [10:0] reach_left_x = {1'b0, take_data[9:0]} - {2'b00, gap_edge};
    wire [10:0] reach_right_x = {1'b0, take_data[31:22]} + {2'b00, gap_edge};
    wire [10:0] reach_left_y = {1'b0, take_data[20:11]} - {2'b00, gap_edge};
    wire [10:0] reach_right_y = {1'b0, take_data[42:33]} + {2'b00, gap_edge};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end <= 1'b0;
        end else begin
            in_valid <= take_valid;
            in_end <= take_end;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_data <= 68'd0;
            in_reach_x0 <= 10'd0;
            in_reach_x1 <= 10'd0;
            in_reach_y0 <= 10'd0;
            in_reach_y1 <= 10'd0;
        end else if (take_valid) begin
            in_data <= take_data;
            in_reach_x0 <= reach_left_x[10] ? 10'd0 : reach_left_x[9:0];
            in_reach_x1 <= reach_right_x[10] ? 10'd1023 : reach_right_x[9:0];
            in_reach_y0 <= reach_left_y[10] ? 10'd0 : reach_left_y[9:0];
            in_reach_y1 <= reach_right_y[10] ? 10'd1023 : reach_right_y[9:0];
        end
    end

    // Raster closing threshold
    // Slots wait 32 rows longer than the trackers' records, so the parts of
    // one motion closed in different partitions still meet here. As in the
    // tracker, the limit is registered and lags raster_y by one cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_limit <= 12'd0;
        end else begin
            close_limit <= {1'b0, raster_y} - {4'd0, close_rows} - 12'd32;
        end
    end

    // Picks over the slots
    wire in_live = in_valid & ~in_end;
    wire end_now = in_valid & in_end;
    wire any_match = |slot_match;
    wire any_open = |slot_open;
    wire any_free = ~&slot_open;
    wire any_closing = |slot_closing;
    wire bypass = in_live & ~any_match & ~any_free;
    wire send_end = flush & ~any_open;

    wire [SLOTS-1:0] join_pick = slot_match & ~lower_or(slot_match);
    wire [SLOTS-1:0] free_pick = ~slot_open & ~lower_or(~slot_open);
    wire [SLOTS-1:0] start_pick = free_pick & {SLOTS{in_live & ~any_match}};
    wire [SLOTS-1:0] send_pick = slot_closing & ~lower_or(slot_closing) & {SLOTS{~bypass}};

    // Nothing is granted from the grant of the end markers until the
    // frame's end entry has been pushed.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ending <= 1'b0;
        end else if (!ending && all_ends) begin
            ending <= 1'b1;
        end else if (send_end) begin
            ending <= 1'b0;
        end
    end

    // Slots
    wire        in_cell_x = in_data[10];
    wire        in_cell_y = in_data[21];
    wire [9:0]  in_x0 = in_data[9:0];
    wire [9:0]  in_y0 = in_data[20:11];
    wire [9:0]  in_x1 = in_data[31:22];
    wire [9:0]  in_y1 = in_data[42:33];
    wire [11:0] in_dx = in_data[55:44];
    wire [11:0] in_dy = in_data[67:56];

    genvar i;
    generate
        for (i = 0; i < SLOTS; i = i + 1) begin : g_slot
            reg        open;
            reg        closing;
            reg        cell_x;
            reg        cell_y;
            reg  [9:0] x0;
            reg  [9:0] x1;
            reg  [9:0] y0;
            reg  [9:0] y1;
            reg [11:0] dx;
            reg [11:0] dy;

            wire passed = ~close_limit[11] & ({cell_y, y1} < close_limit[10:0]);
            wire same = (cell_x == in_cell_x) & (cell_y == in_cell_y) & (dx == in_dx) & (dy == in_dy);
            wire near = (x1 >= in_reach_x0) & (x0 <= in_reach_x1) & (y1 >= in_reach_y0) & (y0 <= in_reach_y1);

            assign slot_open[i] = open;
            assign slot_closing[i] = closing;
            assign slot_match[i] = in_live & open & ~closing & ~passed & same & near;
            assign slot_word[i*68 +: 68] = {dy, dx, cell_y, y1, cell_x, x1, cell_y, y0, cell_x, x0};

            // Grown box
            wire [9:0] grown_x0 = (in_x0 < x0) ? in_x0 : x0;
            wire [9:0] grown_x1 = (in_x1 > x1) ? in_x1 : x1;
            wire [9:0] grown_y0 = (in_y0 < y0) ? in_y0 : y0;
            wire [9:0] grown_y1 = (in_y1 > y1) ? in_y1 : y1;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    open <= 1'b0;
                    closing <= 1'b0;
                end else if (start_pick[i]) begin
                    open <= 1'b1;
                end else if (send_pick[i]) begin
                    open <= 1'b0;
                    closing <= 1'b0;
                end else if (open & (passed | end_now)) begin
                    closing <= 1'b1;
                end
            end

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    cell_x <= 1'b0;
                    cell_y <= 1'b0;
                    x0 <= 10'd0;
                    x1 <= 10'd0;
                    y0 <= 10'd0;
                    y1 <= 10'd0;
                    dx <= 12'd0;
                    dy <= 12'd0;
                end else if (start_pick[i]) begin
                    cell_x <= in_cell_x;
                    cell_y <= in_cell_y;
                    x0 <= in_x0;
                    x1 <= in_x1;
                    y0 <= in_y0;
                    y1 <= in_y1;
                    dx <= in_dx;
                    dy <= in_dy;
                end else if (join_pick[i]) begin
                    x0 <= grown_x0;
                    x1 <= grown_x1;
                    y0 <= grown_y0;
                    y1 <= grown_y1;
                end
            end
        end
    endgenerate

    // Push register
    reg [67:0] send_word;
    integer k;

    always @* begin
        send_word = bypass ? in_data : 68'd0;
        for (k = 0; k < SLOTS; k = k + 1)
            send_word = send_word | ({68{send_pick[k]}} & slot_word[k*68 +: 68]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_valid_q <= 1'b0;
            push_end_q <= 1'b0;
            bypass_q <= 1'b0;
        end else begin
            push_valid_q <= bypass | any_closing | send_end;
            push_end_q <= send_end;
            bypass_q <= bypass;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_data_q <= 68'd0;
            push_context_q <= 2'd0;
        end else if (bypass | any_closing | send_end) begin
            push_data_q <= send_word;
            push_context_q <= context_count;
        end
    end

    // Frame end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
            context_count <= 2'd0;
        end else if (end_now) begin
            flush <= 1'b1;
        end else if (send_end) begin
            flush <= 1'b0;
            context_count <= context_count + 2'd1;
        end
    end

    assign part_ready = grant;
    assign push_valid = push_valid_q;
    assign push_end = push_end_q;
    assign push_data = push_data_q;
    assign push_context = push_context_q;
    assign bypass_event = bypass_q;
    assign busy = any_open | take_valid | in_valid | flush | push_valid_q | (|part_valid);

endmodule
