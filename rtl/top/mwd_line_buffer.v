// Line buffer of the last 16 rows of digests.
// Row y lives in slot y mod 16, and SRAM m holds slots 2m and 2m+1 at word
// addresses {slot bit 0, word index}. Every complete word of 8 digests starts
// a job of two SRAM cycles. In the first every SRAM reaches its even slot and
// in the second its odd slot, reading the older rows, except that the slot of
// the current row is written with the new word. Jobs come at most once in 4
// cycles, so no access collides.
module mwd_line_buffer (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         hand_beat,
    input  wire [9:0]   hand_column,
    input  wire [10:0]  hand_row,
    input  wire [1:0]   hand_gen,
    input  wire [15:0]  digests,
    output reg  [63:0]  job_word,
    output reg  [7:0]   job_index,
    output reg  [10:0]  job_row,
    output reg  [1:0]   job_gen,
    output reg  [15:0]  job_slot,
    output wire         even_held,
    output wire         odd_held,
    output wire [511:0] read_words,
    output reg          busy
);

    // beat stage, beside the digest register
    reg        beat_valid;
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
            beat_column <= 10'd0;
            beat_row <= 11'd0;
            beat_gen <= 2'd0;
        end else begin
            beat_valid <= hand_beat;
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

    // job register and its four cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_word <= 64'd0;
            job_index <= 8'd0;
            job_row <= 11'd0;
            job_gen <= 2'd0;
            job_read <= 1'b0;
            job_slot <= 16'd0;
            job_phase <= 4'd0;
        end else begin
            job_phase <= {job_phase[2:0], word_done};
            if (word_done) begin
                job_word <= {digests, word_start};
                job_index <= beat_column[9:2];
                job_row <= beat_row;
                job_gen <= beat_gen;
                job_read <= beat_row >= 11'd15;
                job_slot <= 16'd1 << beat_row[3:0];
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
            busy <= hand_beat | word_done | (|job_phase[2:0]);
        end
    end

endmodule
