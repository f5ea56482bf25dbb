// Pixel stream input, with its skid buffer on the free clock and the framing on the pipeline clock.
// The beat at the head of the skid buffer is looked at in every pipeline
// clock tick: inside a frame it goes to the hash pipeline or ends the frame
// with an error, outside one it is dropped, starts a frame or is skipped with
// an ignored frame. Starting and ending a frame take a tick of their own that
// consumes no beat, which keeps the end marker clear of the next frame.
module mwd_pixel_in (
    input  wire        clk,
    input  wire        pipe_clk,
    input  wire        rst_n,
    input  wire [47:0] pix_tdata,
    input  wire        pix_tvalid,
    output wire        pix_tready,
    input  wire        pix_tuser,
    input  wire        pix_tlast,
    input  wire        cfg_enable,
    input  wire [6:0]  cfg_width_tiles,
    input  wire [10:0] cfg_height,
    input  wire [7:0]  cfg_close_rows,
    input  wire [7:0]  cfg_join_gap,
    input  wire        context_free,
    input  wire        advance,
    output wire        head_work,
    output wire        hand_beat,
    output wire        hand_end,
    output wire [15:0] hand_mixed,
    output wire [9:0]  hand_column,
    output wire [10:0] hand_row,
    output wire [1:0]  hand_gen,
    output reg  [31:0] close_rows_table,
    output reg  [31:0] join_gap_table,
    output reg         frame_start,
    output reg  [10:0] frame_number,
    output reg         frame_done,
    output reg         frame_error,
    output reg         framing_error_event,
    output reg         dropped_beat_event,
    output reg         stall_event
);

    localparam WAIT  = 2'd0;
    localparam FRAME = 2'd1;
    localparam SKIP  = 2'd2;

    // skid buffer
    reg        ready;
    reg        head_valid;
    reg [17:0] head;
    reg        skid_valid;
    reg [17:0] skid;

    // framing state, pipeline clock
    reg [1:0]  state;
    reg [9:0]  last_column;
    reg [10:0] last_row;
    reg [9:0]  column;
    reg [10:0] row;
    reg        first_beat;
    reg        numbered;

    reg        start_recent;

    // The linear part of the digest, R ^ rotl8(G, 3) ^ rotl8(B, 6), is taken
    // at the pins, so the buffer holds 16 bits of a beat instead of 48.
    wire [7:0] mixed_even = pix_tdata[23:16] ^ {pix_tdata[12:8], pix_tdata[15:13]} ^ {pix_tdata[1:0], pix_tdata[7:2]};
    wire [7:0] mixed_odd = pix_tdata[47:40] ^ {pix_tdata[36:32], pix_tdata[39:37]} ^ {pix_tdata[25:24], pix_tdata[31:26]};
    wire [17:0] beat_in = {pix_tlast, pix_tuser, mixed_odd, mixed_even};

    wire take;
    wire accept = pix_tvalid & ready;
    wire head_open = ~head_valid | take;
    wire skid_valid_next = ~head_open & (skid_valid | accept);
    wire head_user = head[16];
    wire head_last = head[17];

    assign pix_tready = ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 1'b0;
            head_valid <= 1'b0;
            head <= 18'd0;
            skid_valid <= 1'b0;
            skid <= 18'd0;
        end else begin
            ready <= ~skid_valid_next;
            skid_valid <= skid_valid_next;
            if (head_open) begin
                head_valid <= skid_valid | accept;
                head <= skid_valid ? skid : beat_in;
            end
            // An empty skid entry follows the pins, so that pix_tvalid, which
            // comes late, does not reach its enable.
            if (~skid_valid) begin
                skid <= beat_in;
            end
        end
    end

    // decisions on the head beat
    wire waiting = state == WAIT;
    wire in_frame = state == FRAME;
    wire skipping = state == SKIP;
    wire width_ok = (cfg_width_tiles != 7'd0) & (cfg_width_tiles <= 7'd120);
    wire height_ok = (cfg_height >= 11'd16) & (cfg_height <= 11'd1200);
    wire size_ok = width_ok & height_ok;
    wire wanted = cfg_enable & size_ok;
    wire line_end = column == last_column;
    wire frame_end = line_end & (row == last_row);
    wire start_error = head_user & ~first_beat;
    wire line_error = head_last ^ line_end;

    // The frame table may see frame_start a cycle late, so a second start
    // waits one more cycle before it trusts context_free.
    wire context_ready = context_free & ~start_recent;
    wire start_ready = head_valid & waiting & head_user & context_ready;
    wire held = waiting & head_user & wanted & ~context_ready;
    wire starting = start_ready & wanted;
    wire consume = (waiting & ~(head_user & wanted)) | (in_frame & ~start_error) | (skipping & ~head_user);
    wire hand_valid = head_valid & in_frame;
    wire [10:0] next_number = numbered ? frame_number + 11'd1 : 11'd0;

    // The settings tables are written through a byte mask. A variable
    // part-select on the left becomes a select at a negative offset in the
    // Verilog that Yosys writes, and Verilator evaluates that wrongly.
    wire [31:0] table_mask = 32'h000000ff << {next_number[1:0], 3'b000};

    assign take = advance & head_valid & consume;
    assign head_work = head_valid & ~held;
    assign hand_beat = hand_valid & ~start_error & ~line_error;
    assign hand_end = hand_valid & (start_error | line_error | frame_end);
    assign hand_mixed = head[15:0];
    assign hand_column = column;
    assign hand_row = row;
    assign hand_gen = frame_number[1:0];

    always @(posedge pipe_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= WAIT;
            last_column <= 10'd0;
            last_row <= 11'd0;
            column <= 10'd0;
            row <= 11'd0;
            first_beat <= 1'b0;
            numbered <= 1'b0;
            frame_number <= 11'd0;
            close_rows_table <= 32'd0;
            join_gap_table <= 32'd0;
        end else begin
            // A start that turns out to be ignored writes these copies too.
            // That does no harm, because with a context free no frame in
            // flight has the next generation.
            if (start_ready) begin
                last_column <= {cfg_width_tiles, 3'b000} - 10'd1;
                last_row <= cfg_height - 11'd1;
                column <= 10'd0;
                row <= 11'd0;
                first_beat <= 1'b1;
                close_rows_table <= (close_rows_table & ~table_mask) | ({4{cfg_close_rows}} & table_mask);
                join_gap_table <= (join_gap_table & ~table_mask) | ({4{cfg_join_gap}} & table_mask);
            end

            if (starting) begin
                state <= FRAME;
                numbered <= 1'b1;
                frame_number <= next_number;
            end

            if (head_valid & waiting & head_user & ~wanted) begin
                state <= SKIP;
            end

            if (head_valid & skipping & head_user) begin
                state <= WAIT;
            end

            if (hand_end) begin
                state <= WAIT;
            end

            if (hand_beat) begin
                first_beat <= 1'b0;
                column <= line_end ? 10'd0 : column + 10'd1;
            end

            if (hand_beat & line_end) begin
                row <= row + 11'd1;
            end
        end
    end

    // events, on the free clock so that each lasts one cycle
    wire step = advance & head_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_recent <= 1'b0;
            frame_start <= 1'b0;
            frame_done <= 1'b0;
            frame_error <= 1'b0;
            framing_error_event <= 1'b0;
            dropped_beat_event <= 1'b0;
            stall_event <= 1'b0;
        end else begin
            start_recent <= frame_start;
            frame_start <= step & starting;
            frame_done <= step & hand_end;
            frame_error <= step & hand_valid & (start_error | line_error);
            framing_error_event <= step & ((hand_valid & (start_error | line_error)) | (waiting & head_user & ~size_ok));
            dropped_beat_event <= step & waiting & ~head_user;
            stall_event <= pix_tvalid & ~ready;
        end
    end

endmodule
