// Column and window hashes, request rules and the window-hash output register.
// The partials of a word are taken two columns a cycle, up to the word's last
// taken lane. Their XOR is rotated by 2 (y mod 16) and shifted into a history
// of the last 17 columns, from which the windows ending at x0 and x0+1 are
// hashed in the next cycle and judged in the one after. End markers run
// beside the windows on a fixed delay that lets them out after every window
// of their frame.
module mwd_window_hash (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         partial_load,
    input  wire [447:0] partials,
    input  wire [7:0]   job_index,
    input  wire [10:0]  job_row,
    input  wire [1:0]   job_gen,
    input  wire [1:0]   job_last,
    input  wire         hand_end,
    input  wire [1:0]   hand_gen,
    input  wire [31:0]  close_rows_table,
    input  wire [31:0]  join_gap_table,
    output reg          win0_valid,
    output reg          win1_valid,
    output reg          win1_insert,
    output reg  [31:0]  win0_hash,
    output reg  [31:0]  win1_hash,
    output reg  [9:0]   win_pair,
    output reg  [10:0]  win_row,
    output reg          win_end,
    output reg  [1:0]   win_gen,
    output reg  [7:0]   close_rows,
    output reg  [7:0]   join_gap,
    output reg          busy
);

    genvar p;
    genvar c;
    genvar b;
    genvar i;

    // column stage, two columns of the word a tick
    reg  [3:0]  column_phase;
    reg         column_step;
    reg  [7:0]  column_index;
    reg  [10:0] column_row;
    reg  [1:0]  column_gen;
    reg  [1:0]  column_last;

    wire [1:0]  column_lane = {column_phase[3] | column_phase[2], column_phase[3] | column_phase[1]};
    wire [111:0] selected;
    wire [63:0] column_hash;
    wire [1:0]  degenerate;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_phase <= 4'd0;
            column_step <= 1'b0;
            column_index <= 8'd0;
            column_row <= 11'd0;
            column_gen <= 2'd0;
            column_last <= 2'd0;
        end else begin
            column_phase <= {column_phase[2:0], partial_load};
            column_step <= partial_load | (column_phase[0] & (column_last != 2'd0))
                         | (column_phase[1] & column_last[1]) | (column_phase[2] & (&column_last));
            if (partial_load) begin
                column_index <= job_index;
                column_row <= job_row;
                column_gen <= job_gen;
                column_last <= job_last;
            end
        end
    end

    generate
        for (p = 0; p < 4; p = p + 1) begin : g_select
            assign selected[28 * p +: 28] = ({28{column_phase[0]}} & partials[112 * p +: 28])
                                          | ({28{column_phase[1]}} & partials[112 * p + 28 +: 28])
                                          | ({28{column_phase[2]}} & partials[112 * p + 56 +: 28])
                                          | ({28{column_phase[3]}} & partials[112 * p + 84 +: 28]);
        end

        for (c = 0; c < 2; c = c + 1) begin : g_column
            wire [31:0] placed [0:3];
            wire [31:0] raw;
            wire [31:0] turn_2;
            wire [31:0] turn_4;
            wire [31:0] turn_8;
            wire [31:0] turn_16;

            for (p = 0; p < 4; p = p + 1) begin : g_pair
                localparam SHIFT = 26 - 8 * p;
                wire [31:0] wide = {18'd0, selected[28 * p + 14 * c +: 14]};
                assign placed[p] = {wide[31 - SHIFT:0], wide[31:32 - SHIFT]};
            end

            assign raw = placed[0] ^ placed[1] ^ placed[2] ^ placed[3];

            // rotate left by 2 (y mod 16)
            assign turn_2 = column_row[0] ? {raw[29:0], raw[31:30]} : raw;
            assign turn_4 = column_row[1] ? {turn_2[27:0], turn_2[31:28]} : turn_2;
            assign turn_8 = column_row[2] ? {turn_4[23:0], turn_4[31:24]} : turn_4;
            assign turn_16 = column_row[3] ? {turn_8[15:0], turn_8[31:16]} : turn_8;

            // C = rotl32(C, 8) holds before the row rotation as well as after
            assign degenerate[c] = (raw[31:24] == raw[23:16]) & (raw[23:16] == raw[15:8]) & (raw[15:8] == raw[7:0]);
            assign column_hash[32 * c +: 32] = turn_16;
        end
    endgenerate

    // column history, newest first: entry 0 is x0+1, entry 1 is x0
    reg  [543:0] history;
    reg  [16:0]  history_flat;
    reg          history_valid;
    reg  [9:0]   history_pair;
    reg  [10:0]  history_row;
    reg  [1:0]   history_gen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            history <= 544'd0;
            history_flat <= 17'd0;
            history_valid <= 1'b0;
            history_pair <= 10'd0;
            history_row <= 11'd0;
            history_gen <= 2'd0;
        end else begin
            history_valid <= column_step;
            if (column_step) begin
                history <= {history[479:0], column_hash[31:0], column_hash[63:32]};
                history_flat <= {history_flat[14:0], degenerate[0], degenerate[1]};
                history_pair <= {column_index, column_lane};
                history_row <= column_row;
                history_gen <= column_gen;
            end
        end
    end

    // window hashes: W(x) = XOR over i of rotl32(C(x - i), i)
    wire [511:0] terms;
    wire [31:0]  window_even;
    wire [31:0]  window_odd;

    generate
        for (b = 0; b < 32; b = b + 1) begin : g_bit
            for (i = 0; i < 16; i = i + 1) begin : g_term
                assign terms[16 * b + i] = history[32 * (i + 1) + (b - i + 32) % 32];
            end
            assign window_even[b] = ^terms[16 * b +: 16];
        end
    endgenerate

    // W(x0+1) is W(x0) rotated by one, with column x0+1 taken in and x0-15 dropped
    assign window_odd = history[31:0] ^ {window_even[30:0], window_even[31]} ^ {history[527:512], history[543:528]};

    // The hash stage follows the history, which only moves with a new pair,
    // so it needs no enable. Only the left neighbour waits for the pair.
    reg        hash_valid;
    reg [31:0] hash_even;
    reg [31:0] hash_odd;
    reg [31:0] hash_left;
    reg        flat_even;
    reg        flat_odd;
    reg [9:0]  hash_pair;
    reg [10:0] hash_row;
    reg [1:0]  hash_gen;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hash_valid <= 1'b0;
            hash_even <= 32'd0;
            hash_odd <= 32'd0;
            hash_left <= 32'd0;
            flat_even <= 1'b0;
            flat_odd <= 1'b0;
            hash_pair <= 10'd0;
            hash_row <= 11'd0;
            hash_gen <= 2'd0;
        end else begin
            hash_valid <= history_valid;
            hash_even <= window_even;
            hash_odd <= window_odd;
            flat_even <= &history_flat[16:1];
            flat_odd <= &history_flat[15:0];
            hash_pair <= history_pair;
            hash_row <= history_row;
            hash_gen <= history_gen;
            if (history_valid) begin
                hash_left <= hash_odd;
            end
        end
    end

    // request rules
    wire past_first = |hash_pair[9:3];
    wire reaches_first = past_first | (hash_pair[2:0] == 3'b111);
    // The anchor field folds in W[20:19], so that texture in a window's
    // bottom rows alone still decides the anchor test.
    wire [1:0] anchor_field_even = hash_even[31:30] ^ hash_even[20:19];
    wire [1:0] anchor_field_odd = hash_odd[31:30] ^ hash_odd[20:19];
    wire anchor_even = ~flat_even & (anchor_field_even == 2'b00);
    wire anchor_odd = ~flat_odd & (anchor_field_odd == 2'b00);
    wire repeat_even = hash_even == hash_left;
    wire repeat_odd = hash_odd == hash_even;
    wire lookup_even = hash_valid & past_first & anchor_even & ~repeat_even;
    wire lookup_odd = hash_valid & reaches_first & anchor_odd & ~(past_first & repeat_odd);
    wire on_grid = (hash_pair[2:0] == 3'b111) & (hash_row[3:0] == 4'hF);

    // End markers leave 12 ticks after their beat stage. The last window of
    // a frame leaves at most 11 ticks after its last beat, or after the
    // offending beat that ends it inside a word, and the first window of the
    // next frame 13 ticks or more after the marker, because the start of a
    // frame takes a tick of its own.
    reg [11:0] end_delay;
    reg [23:0] end_gen_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            end_delay <= 12'd0;
            end_gen_delay <= 24'd0;
        end else begin
            end_delay <= {end_delay[10:0], hand_end};
            end_gen_delay <= {end_gen_delay[21:0], hand_gen};
        end
    end

    wire       end_out = end_delay[11];
    wire [1:0] end_gen = end_gen_delay[23:22];
    wire [1:0] out_gen = end_out ? end_gen : hash_gen;

    // output register
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win0_valid <= 1'b0;
            win1_valid <= 1'b0;
            win1_insert <= 1'b0;
            win0_hash <= 32'd0;
            win1_hash <= 32'd0;
            win_pair <= 10'd0;
            win_row <= 11'd0;
            win_end <= 1'b0;
            win_gen <= 2'd0;
            close_rows <= 8'd0;
            join_gap <= 8'd0;
        end else begin
            win0_valid <= lookup_even;
            win1_valid <= lookup_odd;
            win1_insert <= lookup_odd & on_grid;
            win_end <= end_out;
            win0_hash <= hash_even;
            win1_hash <= hash_odd;
            win_pair <= hash_pair;
            win_row <= hash_row;
            if (hash_valid | end_out) begin
                win_gen <= out_gen;
                close_rows <= close_rows_table[{out_gen, 3'b000} +: 8];
                join_gap <= join_gap_table[{out_gen, 3'b000} +: 8];
            end
        end
    end

    // work in flight after this tick, including the tick that clears the output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
        end else begin
            busy <= partial_load | (|column_phase[2:0]) | column_step | history_valid | hash_valid | hand_end | (|end_delay);
        end
    end

endmodule
