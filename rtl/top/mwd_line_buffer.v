// Line buffer of the last 16 rows of digests.
// Row y lives in slot y mod 16, and SRAM m holds slots 2m and 2m+1 at word
// addresses {slot bit 0, word index}. Every complete word of 8 digests starts
// a job of two SRAM cycles. In the first every SRAM reaches its even slot and
// in the second its odd slot, reading the older rows, except that the slot of
// the current row is written with the new word. Jobs come at most once in 4
// cycles, so no access collides.
// A framing error inside a word leaves a partial word, whose job waits until
// the last job is 4 cycles old and carries the number of its last lane, so
// that only the windows of taken pixels are hashed. The next frame's first
// word may then come 3 cycles after it, and waits one more cycle.
module mwd_line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         hand_beat,
    input  wire         hand_end,
    input  wire [9:0]   hand_column,
    input  wire [10:0]  hand_row,
    input  wire [1:0]   hand_gen,
    input  wire [15:0]  digests,
    output reg  [63:0]  job_word,
    output reg  [7:0]   job_index,
    output reg  [10:0]  job_row,
    output reg  [1:0]   job_gen,
    output reg  [15:0]  job_slot,
    output reg  [1:0]   job_last,
    output wire         even_held,
    output wire         odd_held,
    output wire [511:0] read_words,
    output reg          busy
);

    // beat stage, beside the digest register
    reg        beat_valid;
    reg        beat_end;
    reg [9:0]  beat_column;
    reg [10:0] beat_row;
    reg [1:0]  beat_gen;
    reg [47:0] word_start;

    reg  [3:0] job_phase;
    reg        job_read;

    wire [1:0] lane = beat_column[1:0];
    wire word_done = beat_valid & (lane == 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_end <= 1'b0;
            beat_column <= 10'd0;
            beat_row <= 11'd0;
            beat_gen <= 2'd0;
        end else begin
            beat_valid <= hand_beat;
            beat_end <= hand_end;
            beat_column <= hand_column;
            beat_row <= hand_row;
            beat_gen <= hand_gen;
        end
    end

    // word assembly
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_start <= 48'd0;
        end else begin
            if (beat_valid & (lane == 2'd0)) begin
                word_start[15:0] <= digests;
            end
            if (beat_valid & (lane == 2'd1)) begin
                word_start[31:16] <= digests;
            end
            if (beat_valid & (lane == 2'd2)) begin
                word_start[47:32] <= digests;
            end
        end
    end

    // waiting job: a partial word, or a word too close behind one
    reg        held_valid;
    reg [15:0] held_top;
    reg [7:0]  held_index;
    reg [10:0] held_row;
    reg [1:0]  held_gen;
    reg [1:0]  held_last;

    // The offending beat of an error end is not taken, so its lane is the
    // number of lanes that were.
    wire partial_end = beat_end & ~beat_valid & (lane != 2'd0);
    wire recent = |job_phase[2:0];
    wire word_held = word_done & recent & job_read;
    wire word_start_job = word_done & ~word_held;
    wire held_start = held_valid & ~recent;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_top <= 16'd0;
            held_index <= 8'd0;
            held_row <= 11'd0;
            held_gen <= 2'd0;
            held_last <= 2'd0;
        end else begin
            if (partial_end | word_held) begin
                held_valid <= 1'b1;
                held_top <= digests;
                held_index <= beat_column[9:2];
                held_row <= beat_row;
                held_gen <= beat_gen;
                held_last <= word_done ? 2'd3 : lane - 2'd1;
            end else if (held_start) begin
                held_valid <= 1'b0;
            end
        end
    end

    // job register and its four cycles
    wire [10:0] start_row = held_start ? held_row : beat_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_word <= 64'd0;
            job_index <= 8'd0;
            job_row <= 11'd0;
            job_gen <= 2'd0;
            job_read <= 1'b0;
            job_slot <= 16'd0;
            job_last <= 2'd0;
            job_phase <= 4'd0;
        end else begin
            job_phase <= {job_phase[2:0], word_start_job | held_start};
            if (word_start_job | held_start) begin
                job_word <= {held_start ? held_top : digests, word_start};
                job_index <= held_start ? held_index : beat_column[9:2];
                job_row <= start_row;
                job_gen <= held_start ? held_gen : beat_gen;
                job_last <= held_start ? held_last : 2'd3;
                job_read <= start_row >= 11'd15;
                job_slot <= 16'd1 << start_row[3:0];
            end
        end
    end

    // SRAMs and their read registers
    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_sram
            wire write = (job_phase[0] & job_slot[2 * m]) | (job_phase[1] & job_slot[2 * m + 1]);
            wire enable = write | ((job_phase[0] | job_phase[1]) & job_read);
            wire [63:0] read_data;
            reg  [63:0] captured;

            mwd_sram_512x64 u_sram (
                .clk        (clk),
                .test_mode  (test_mode),
                .enable     (enable),
                .write      (write),
                .address    ({job_phase[1], job_index}),
                .write_data (job_word),
                .read_data  (read_data)
            );

            // The macro holds its read data until the next read, so the
            // register can take it in every tick.
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    captured <= 64'd0;
                end else begin
                    captured <= read_data;
                end
            end

            assign read_words[64 * m +: 64] = captured;
        end
    endgenerate

    // The read registers hold the even slots in the third cycle of a job and
    // the odd slots in the fourth.
    assign even_held = job_phase[2] & job_read;
    assign odd_held = job_phase[3] & job_read;

    // work in flight after this tick
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= hand_beat | hand_end | word_done | partial_end | held_valid | (|job_phase[2:0]);
        end
    end

endmodule
