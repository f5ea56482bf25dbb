// Rectangle tracker of one partition. The arbiter takes one candidate a
// cycle from the two banks into the input register, and there the candidate
// meets every open record at once. Each record works out its own match and
// its own grown box, and a one-hot pick (lowest number first) decides which
// record joins, or which free record opens. Records close when the raster
// has passed them, or all at once after both banks' end markers, and leave
// one a cycle through the output register.
module mwd_tracker #(
    parameter RECORDS = 16
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        cand0_valid,
    input  wire        cand0_end,
    input  wire [45:0] cand0_data,
    output wire        cand0_ready,
    input  wire        cand1_valid,
    input  wire        cand1_end,
    input  wire [45:0] cand1_data,
    output wire        cand1_ready,
    input  wire [10:0] raster_y,
    input  wire [7:0]  close_rows,
    input  wire [7:0]  join_gap,
    output wire        out_valid,
    output wire        out_end,
    output wire [67:0] out_data,
    input  wire        out_ready,
    output wire        candidate_drop,
    output wire        busy
);

    // Bit i of the result is the OR of bits 0 to i-1 of the value, built as
    // a log-depth prefix so that the pick over 24 records stays shallow.
    function [RECORDS-1:0] lower_or;
        input [RECORDS-1:0] value;
        integer step;
        reg [RECORDS-1:0] spread;
        begin
            spread = value << 1;
            for (step = 1; step < RECORDS; step = step * 2)
                spread = spread | (spread << step);
            lower_or = spread;
        end
    endfunction

    // Span of a window along one axis, in the coordinates of its cell: the
    // window's first pixel, and how far a record may reach on either side
    // and still be joined.
    function [29:0] span;
        input [9:0] position;
        input [8:0] below;
        input [8:0] above;
        reg  [10:0] first;
        reg  [10:0] low;
        reg  [10:0] high;
        begin
            first = {1'b0, position} - 11'd15;
            low = {1'b0, position} - {2'b00, below};
            high = {1'b0, position} + {2'b00, above};
            span[9:0] = first[10] ? 10'd0 : first[9:0];
            span[19:10] = low[10] ? 10'd0 : low[9:0];
            span[29:20] = high[10] ? 10'd1023 : high[9:0];
        end
    endfunction

    reg         in_valid;
    reg         in_end;
    reg         in_cell_x;
    reg         in_cell_y;
    reg  [9:0]  in_x0;
    reg  [9:0]  in_x1;
    reg  [9:0]  in_y0;
    reg  [9:0]  in_y1;
    reg  [9:0]  in_reach_x0;
    reg  [9:0]  in_reach_x1;
    reg  [9:0]  in_reach_y0;
    reg  [9:0]  in_reach_y1;
    reg  [11:0] in_dx;
    reg  [11:0] in_dy;

    reg         flush;
    reg  [11:0] close_limit;
    reg         out_valid_q;
    reg         out_end_q;
    reg  [67:0] out_data_q;
    reg         drop_q;

    wire [RECORDS-1:0] record_open;
    wire [RECORDS-1:0] record_closing;
    wire [RECORDS-1:0] record_match;
    wire [RECORDS*68-1:0] record_word;

    // Arbiter
    wire accept = ~flush & ~(in_valid & in_end);
    wire offer0 = cand0_valid & ~cand0_end;
    wire offer1 = cand1_valid & ~cand1_end;
    wire both_ends = cand0_valid & cand0_end & cand1_valid & cand1_end;
    wire take_candidate = accept & (offer0 | offer1);
    wire take_ends = accept & both_ends;

    assign cand0_ready = accept & (offer0 | both_ends);
    assign cand1_ready = accept & ((offer1 & ~offer0) | both_ends);

    // Candidate box and join reach
    // Both banks' spans are worked out before the arbiter's choice, which
    // keeps the select off the adders.
    wire [8:0]  gap_window = {1'b0, join_gap} + 9'd16;
    wire [8:0]  gap_edge = {1'b0, join_gap} + 9'd1;

    wire [29:0] bank0_span_x = span(cand0_data[9:0], gap_window, gap_edge);
    wire [29:0] bank0_span_y = span(cand0_data[20:11], gap_window, gap_edge);
    wire [29:0] bank1_span_x = span(cand1_data[9:0], gap_window, gap_edge);
    wire [29:0] bank1_span_y = span(cand1_data[20:11], gap_window, gap_edge);

    wire [45:0] chosen = offer0 ? cand0_data : cand1_data;
    wire [29:0] span_x = offer0 ? bank0_span_x : bank1_span_x;
    wire [29:0] span_y = offer0 ? bank0_span_y : bank1_span_y;

    // Input register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
            in_end <= 1'b0;
        end else begin
            in_valid <= take_candidate | take_ends;
            in_end <= take_ends;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_cell_x <= 1'b0;
            in_cell_y <= 1'b0;
            in_x0 <= 10'd0;
            in_x1 <= 10'd0;
            in_y0 <= 10'd0;
            in_y1 <= 10'd0;
            in_reach_x0 <= 10'd0;
            in_reach_x1 <= 10'd0;
            in_reach_y0 <= 10'd0;
            in_reach_y1 <= 10'd0;
            in_dx <= 12'd0;
            in_dy <= 12'd0;
        end else if (take_candidate) begin
            in_cell_x <= chosen[10];
            in_cell_y <= chosen[21];
            in_x0 <= span_x[9:0];
            in_x1 <= chosen[9:0];
            in_y0 <= span_y[9:0];
            in_y1 <= chosen[20:11];
            in_reach_x0 <= span_x[19:10];
            in_reach_x1 <= span_x[29:20];
            in_reach_y0 <= span_y[19:10];
            in_reach_y1 <= span_y[29:20];
            in_dx <= chosen[33:22];
            in_dy <= chosen[45:34];
        end
    end

    // Raster closing threshold
    // A record has been passed once its bottom row lies below this limit.
    // The limit is registered to keep the subtraction out of the match
    // cycle, so records see a new raster_y one cycle late.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            close_limit <= 12'd0;
        end else begin
            close_limit <= {1'b0, raster_y} - {4'd0, close_rows};
        end
    end

    // Picks over the records
    wire in_live = in_valid & ~in_end;
    wire end_now = in_valid & in_end;
    wire any_match = |record_match;
    wire any_open = |record_open;
    wire any_free = ~&record_open;
    wire any_closing = |record_closing;
    wire out_free = ~out_valid_q | out_ready;
    wire send_end = out_free & flush & ~any_open;

    wire [RECORDS-1:0] join_pick = record_match & ~lower_or(record_match);
    wire [RECORDS-1:0] free_pick = ~record_open & ~lower_or(~record_open);
    wire [RECORDS-1:0] start_pick = free_pick & {RECORDS{in_live & ~any_match}};
    wire [RECORDS-1:0] send_first = record_closing & ~lower_or(record_closing);
    wire [RECORDS-1:0] send_pick = send_first & {RECORDS{out_free}};

    // Records
    genvar i;
    generate
        for (i = 0; i < RECORDS; i = i + 1) begin : g_record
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

            assign record_open[i] = open;
            assign record_closing[i] = closing;
            assign record_match[i] = in_live & open & ~closing & ~passed & same & near;
            assign record_word[i*68 +: 68] = {dy, dx, cell_y, y1, cell_x, x1, cell_y, y0, cell_x, x0};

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

    // Output register
    reg [67:0] send_word;
    integer k;

    always @* begin
        send_word = 68'd0;
        for (k = 0; k < RECORDS; k = k + 1)
            send_word = send_word | ({68{send_first[k]}} & record_word[k*68 +: 68]);
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_end_q <= 1'b0;
            out_data_q <= 68'd0;
        end else if (out_free) begin
            out_valid_q <= any_closing | send_end;
            out_end_q <= send_end;
            out_data_q <= send_word;
        end
    end

    // Frame end
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flush <= 1'b0;
        end else if (end_now) begin
            flush <= 1'b1;
        end else if (send_end) begin
            flush <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_q <= 1'b0;
        end else begin
            drop_q <= in_live & ~any_match & ~any_free;
        end
    end

    assign out_valid = out_valid_q;
    assign out_end = out_end_q;
    assign out_data = out_data_q;
    assign candidate_drop = drop_q;
    assign busy = any_open | in_valid | flush | out_valid_q;

endmodule
