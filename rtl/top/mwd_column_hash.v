// Partial column hash of one facing SRAM pair, which holds slots 4p to 4p+3.
// Slot 4p+k is shifted left by 6-2k, so the four slots of a column fold into
// 14 bits. The window hash places these at bit 26-8p (mod 32), which gives
// the slots their fixed rotations by -2s. The even slots are folded in the
// cycle after their read, the odd ones a cycle later.
module mwd_column_hash (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         even_held,
    input  wire [3:0]   current,
    input  wire [63:0]  job_word,
    input  wire [63:0]  near_word,
    input  wire [63:0]  far_word,
    output reg  [111:0] partial
);

    // the current row's slot was written, not read
    wire [63:0] row_0 = current[0] ? job_word : near_word;
    wire [63:0] row_1 = current[1] ? job_word : near_word;
    wire [63:0] row_2 = current[2] ? job_word : far_word;
    wire [63:0] row_3 = current[3] ? job_word : far_word;

    reg  [1:0]   load_odd;
    reg  [95:0]  even_part;
    wire [95:0]  even_fold;
    wire [111:0] partial_fold;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_column
            assign even_fold[12 * i +: 12] = {row_0[8 * i +: 8], 4'd0} ^ {4'd0, row_2[8 * i +: 8]};
            assign partial_fold[14 * i +: 14] = {even_part[12 * i +: 12], 2'd0} ^ {2'd0, row_1[8 * i +: 8], 4'd0} ^ {6'd0, row_3[8 * i +: 8]};
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_odd <= 2'd0;
            even_part <= 96'd0;
            partial <= 112'd0;
        end else begin
            // one copy of the enable for each half of the word, for fanout
            load_odd <= {even_held, even_held};
            even_part <= even_fold;
            if (load_odd[0]) begin
                partial[55:0] <= partial_fold[55:0];
            end
            if (load_odd[1]) begin
                partial[111:56] <= partial_fold[111:56];
            end
        end
    end

endmodule
