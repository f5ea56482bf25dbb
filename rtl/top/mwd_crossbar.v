// Request lanes from the window-hash output to the four partitions.
// Lane 0 carries the even window or a frame's end marker and lane 1 the odd
// window, each registered once and shared by all partitions, with a valid
// bit per partition decoded from the hash. The lanes take the window-hash
// output only in a cycle in which every partition is ready, so a request is
// neither presented twice nor lost. The top gates the lanes' clock at the
// root and opens it while a window or end marker is offered, and while busy
// shows a valid lane or a row or setting still to be copied.
module mwd_crossbar (
    input  wire        clk,
    input  wire        rst_n,

    // window-hash output
    input  wire        win0_valid,
    input  wire        win0_lookup,
    input  wire        win0_insert,
    input  wire [31:0] win0_hash,
    input  wire [10:0] win0_x,
    input  wire [10:0] win0_y,
    input  wire        win1_valid,
    input  wire        win1_lookup,
    input  wire        win1_insert,
    input  wire [31:0] win1_hash,
    input  wire [10:0] win1_x,
    input  wire [10:0] win1_y,
    input  wire        win_end,
    input  wire [1:0]  win_gen,
    input  wire [10:0] win_raster_y,
    input  wire [7:0]  win_close_rows,
    input  wire [7:0]  win_join_gap,

    // partitions
    input  wire [3:0]  req_ready,
    output wire        advance,
    output reg  [3:0]  lane0_valid,
    output reg  [52:0] lane0_data,
    output reg  [3:0]  lane1_valid,
    output reg  [52:0] lane1_data,
    output reg  [10:0] raster_y,
    output reg  [7:0]  close_rows,
    output reg  [7:0]  join_gap,
    output wire        busy
);

    // Lane valids depend on advance, which arrives late from the partitions'
    // ready registers. The data registers load on the front end's own valids
    // instead, because the front end holds its output while advance is low.
    assign advance = &req_ready;

    // bank field, W[2:0] folded with W[13:11]; the same on both lanes, so
    // that an insert and a later lookup of one window meet in one bank
    wire [2:0] win0_bank = win0_hash[2:0] ^ win0_hash[13:11];
    wire [2:0] win1_bank = win1_hash[2:0] ^ win1_hash[13:11];

    // partition targets
    wire [3:0] win0_target;
    wire [3:0] win1_target;

    assign win0_target = {4{win_end}} | ({4{win0_valid}} & (4'b0001 << win0_bank[2:1]));
    assign win1_target = {4{win1_valid}} & (4'b0001 << win1_bank[2:1]);

    // request words
    wire [52:0] win0_request;
    wire [52:0] win1_request;

    assign win0_request = {win0_y, win0_x, win_gen, win0_hash[27:12], win0_hash[11:3], win0_bank[0],
                           win_end, win0_valid & win0_insert, win0_valid & win0_lookup};
    assign win1_request = {win1_y, win1_x, win_gen, win1_hash[27:12], win1_hash[11:3], win1_bank[0],
                           1'b0, win1_insert, win1_lookup};

    // lane valids
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_valid <= 4'd0;
            lane1_valid <= 4'd0;
        end else begin
            lane0_valid <= win0_target & {4{advance}};
            lane1_valid <= win1_target & {4{advance}};
        end
    end

    // lane data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane0_data <= 53'd0;
        end else if (win0_valid | win_end) begin
            lane0_data <= win0_request;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lane1_data <= 53'd0;
        end else if (win1_valid) begin
            lane1_data <= win1_request;
        end
    end

    // The row and settings are copied in every clocked cycle, so the clock
    // must also run while they differ from the window-hash outputs.
    assign busy = (|lane0_valid) | (|lane1_valid) | (raster_y != win_raster_y) | (close_rows != win_close_rows) |
                  (join_gap != win_join_gap);

    // raster row and tracking settings
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            raster_y <= 11'd0;
            close_rows <= 8'd0;
            join_gap <= 8'd0;
        end else begin
            raster_y <= win_raster_y;
            close_rows <= win_close_rows;
            join_gap <= win_join_gap;
        end
    end

endmodule
