// One bank of the hash table, with a request queue in front of a 512x64 SRAM
// whose words are buckets of two entries. A lookup reads its bucket and we
// compare tag and generation on the captured word. An insert reads, decides
// and writes the bucket back, holding the bank for four cycles. In cycles
// without requests the bank scrubs stale entries, one pass per frame, and an
// end marker leaves behind its frame's candidates and the pass.
module mwd_bank (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,

    input  wire        in0_valid,
    input  wire [51:0] in0_request,
    input  wire        in1_valid,
    input  wire [51:0] in1_request,
    output wire        request_hold,

    output wire        cand_valid,
    output wire        cand_end,
    output wire [45:0] cand_data,
    input  wire        cand_ready,

    output reg         insert_drop,
    output wire        busy
);

    localparam [31:0] EMPTY_ENTRY = {7'd127, 7'd127, 2'd0, 16'd0};
    localparam [6:0]  AMBIGUOUS_TX = 7'd126;

    // The bank keeps the generation itself, so queue entries leave it out.
    // An end marker brings its own in the two low bucket bits.
    wire [49:0] in0_entry;
    wire [49:0] in1_entry;

    assign in0_entry = {in0_request[51:30], in0_request[27:5],
                        in0_request[2] ? in0_request[29:28] : in0_request[4:3], in0_request[2:0]};
    assign in1_entry = {in1_request[51:30], in1_request[27:5],
                        in1_request[2] ? in1_request[29:28] : in1_request[4:3], in1_request[2:0]};

    // Every request is written into the queue, even one that bypasses it by
    // leaving in the same cycle. The places then load without waiting for
    // the issue decision, which comes late in the cycle.
    wire        queue_empty;
    wire [49:0] queue_head;
    wire [4:0]  queue_count;
    wire        issue;

    mwd_request_queue #(.WIDTH(50)) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .push_first  (in0_valid),
        .first_data  (in0_entry),
        .push_second (in1_valid),
        .second_data (in1_entry),
        .pop         (issue),
        .empty       (queue_empty),
        .head        (queue_head),
        .count       (queue_count)
    );

    // The lanes stop one register after the hold, so up to six requests
    // still arrive behind the ten that the queue may hold when it rises.
    reg clearing;

    assign request_hold = clearing | (queue_count > 5'd8);

    // request to issue
    wire        request_valid;
    wire [49:0] request;

    assign request_valid = ~queue_empty | in0_valid | in1_valid;
    assign request = ~queue_empty ? queue_head : (in0_valid ? in0_entry : in1_entry);

    wire        request_lookup = request[0];
    wire        request_insert = request[1];
    wire        request_end = request[2];
    wire [8:0]  request_bucket = request[11:3];
    wire [15:0] request_tag = request[27:12];
    wire [10:0] request_x = request[38:28];
    wire [10:0] request_y = request[49:39];

    // pipeline registers
    reg        access_lookup;
    reg        access_insert;
    reg        access_marker;
    reg        access_scrub;
    reg [8:0]  access_bucket;
    reg [15:0] access_tag;
    reg [10:0] access_x;
    reg [10:0] access_y;

    reg        capture_lookup;
    reg        capture_insert;
    reg        capture_marker;
    reg        capture_scrub;
    reg [8:0]  capture_bucket;
    reg [15:0] capture_tag;
    reg [10:0] capture_x;
    reg [10:0] capture_y;
    reg [63:0] read_word;

    reg        update_insert;
    reg [1:0]  update_mark;
    reg [1:0]  update_fill;

    reg [1:0]  generation;
    reg [2:0]  output_count;

    // bucket compare on the captured word
    wire [15:0] entry0_tag = read_word[15:0];
    wire [1:0]  entry0_gen = read_word[17:16];
    wire [6:0]  entry0_tx = read_word[24:18];
    wire [6:0]  entry0_ty = read_word[31:25];
    wire [15:0] entry1_tag = read_word[47:32];
    wire [1:0]  entry1_gen = read_word[49:48];
    wire [6:0]  entry1_tx = read_word[56:50];
    wire [6:0]  entry1_ty = read_word[63:57];

    wire [1:0] previous_generation;
    wire [1:0] live;
    wire [1:0] current;
    wire [1:0] previous;
    wire [1:0] stale;
    wire [1:0] tag_match;
    wire [1:0] hit;
    wire [1:0] same;

    assign previous_generation = generation - 2'd1;
    assign live[0] = (entry0_tx != 7'd127);
    assign live[1] = (entry1_tx != 7'd127);
    assign current[0] = (entry0_gen == generation);
    assign current[1] = (entry1_gen == generation);
    assign previous[0] = (entry0_gen == previous_generation);
    assign previous[1] = (entry1_gen == previous_generation);
    assign stale = live & ~current & ~previous;
    assign tag_match[0] = (entry0_tag == capture_tag);
    assign tag_match[1] = (entry1_tag == capture_tag);
    assign hit = live & previous & tag_match;
    assign same = live & current & tag_match;

    // lookup result
    wire [1:0] usable;
    wire [6:0] hit_tx;
    wire [6:0] hit_ty;
    wire       candidate;
    wire       output_push;

    assign usable[0] = (entry0_tx != AMBIGUOUS_TX)
                     & ~((capture_x == {entry0_tx, 4'hf}) & (capture_y == {entry0_ty, 4'hf}));
    assign usable[1] = (entry1_tx != AMBIGUOUS_TX)
                     & ~((capture_x == {entry1_tx, 4'hf}) & (capture_y == {entry1_ty, 4'hf}));
    assign hit_tx = hit[0] ? entry0_tx : entry1_tx;
    assign hit_ty = hit[0] ? entry0_ty : entry1_ty;
    assign candidate = capture_lookup & (hit[0] ? usable[0] : (hit[1] & usable[1]));
    assign output_push = candidate | capture_marker;

    // insert decision
    wire       claim;
    wire [1:0] taken;
    wire [1:0] insert_mark;
    wire [1:0] insert_fill;
    wire       insert_full;

    assign claim = capture_insert & ~(|same);
    assign taken = live & (current | previous);
    assign insert_mark[0] = capture_insert & same[0];
    assign insert_mark[1] = capture_insert & ~same[0] & same[1];
    assign insert_fill[0] = claim & ~taken[0];
    assign insert_fill[1] = claim & taken[0] & ~taken[1];
    assign insert_full = claim & (&taken);

    // SRAM slot
    reg       scrub_active;
    reg [8:0] scrub_address;
    reg [8:0] clear_address;

    wire insert_pending;
    wire update_write;
    wire scrub_write;
    wire bank_free;
    wire output_room;
    wire pass_done;
    wire marker_issue;
    wire request_read;
    wire scrub_read;

    assign insert_pending = access_insert | capture_insert | update_insert;
    assign update_write = (|update_mark) | (|update_fill);
    assign scrub_write = capture_scrub & (|stale);
    assign bank_free = ~clearing & ~insert_pending & ~scrub_write;

    // A lookup in flight counts against the output buffer until its compare.
    assign output_room = ({1'b0, output_count} + {3'd0, access_lookup | access_marker}
                          + {3'd0, capture_lookup | capture_marker}) < 4'd4;
    assign pass_done = ~scrub_active & ~access_scrub & ~capture_scrub;

    assign issue = request_valid & bank_free
                 & (request_end ? (pass_done & output_room) : (~request_lookup | output_room));
    assign marker_issue = issue & request_end;
    assign request_read = issue & ~request_end;
    assign scrub_read = scrub_active & bank_free & (~request_valid | request_end);

    // An insert writes three cycles after its read. Nothing is read in
    // between, so read_word and the capture registers still hold its bucket
    // and its request when the write word is built.
    wire [31:0] new_entry;
    wire [1:0]  word_empty;
    wire [31:0] word_entry0;
    wire [31:0] word_entry1;

    assign new_entry = {capture_y[10:4], capture_x[10:4], generation, capture_tag};
    assign word_empty = clearing ? 2'b11 : stale;

    assign word_entry0 = update_mark[0] ? {entry0_ty, AMBIGUOUS_TX, entry0_gen, entry0_tag}
                       : update_fill[0] ? new_entry
                       : word_empty[0] ? EMPTY_ENTRY
                       : read_word[31:0];
    assign word_entry1 = update_mark[1] ? {entry1_ty, AMBIGUOUS_TX, entry1_gen, entry1_tag}
                       : update_fill[1] ? new_entry
                       : word_empty[1] ? EMPTY_ENTRY
                       : read_word[63:32];

    // SRAM
    wire        sram_write;
    wire        sram_enable;
    wire [8:0]  sram_address;
    wire [63:0] sram_read_data;

    assign sram_write = clearing | update_write | scrub_write;
    assign sram_enable = sram_write | request_read | scrub_read;
    assign sram_address = clearing ? clear_address
                        : (update_insert | scrub_write) ? capture_bucket
                        : request_read ? request_bucket
                        : scrub_address;

    mwd_sram_512x64 u_sram (
        .clk        (clk),
        .test_mode  (test_mode),
        .enable     (sram_enable),
        .write      (sram_write),
        .address    (sram_address),
        .write_data ({word_entry1, word_entry0}),
        .read_data  (sram_read_data)
    );

    // clear after reset
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clearing <= 1'b1;
            clear_address <= 9'd0;
        end else if (clearing) begin
            clearing <= ~(&clear_address);
            clear_address <= clear_address + 9'd1;
        end
    end

    // The clear stands in for the first frame's scrub pass.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_active <= 1'b0;
            scrub_address <= 9'd0;
        end else if (marker_issue) begin
            scrub_active <= 1'b1;
        end else if (scrub_read) begin
            scrub_active <= ~(&scrub_address);
            scrub_address <= scrub_address + 9'd1;
        end
    end

    // The generation moves on when the end marker reaches the compare, which
    // is after every compare of its frame and before any of the next.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            generation <= 2'd0;
        end else if (capture_marker) begin
            generation <= capture_bucket[1:0] + 2'd1;
        end
    end

    // access cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_lookup <= 1'b0;
            access_insert <= 1'b0;
            access_marker <= 1'b0;
            access_scrub <= 1'b0;
        end else begin
            access_lookup <= request_read & request_lookup;
            access_insert <= request_read & request_insert;
            access_marker <= marker_issue;
            access_scrub <= scrub_read;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_bucket <= 9'd0;
        end else if (issue | scrub_read) begin
            access_bucket <= issue ? request_bucket : scrub_address;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            access_tag <= 16'd0;
            access_x <= 11'd0;
            access_y <= 11'd0;
        end else if (request_read) begin
            access_tag <= request_tag;
            access_x <= request_x;
            access_y <= request_y;
        end
    end

    // capture cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_word <= 64'd0;
        end else begin
            read_word <= sram_read_data;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_lookup <= 1'b0;
            capture_insert <= 1'b0;
            capture_marker <= 1'b0;
            capture_scrub <= 1'b0;
        end else begin
            capture_lookup <= access_lookup;
            capture_insert <= access_insert;
            capture_marker <= access_marker;
            capture_scrub <= access_scrub;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_bucket <= 9'd0;
        end else if (access_lookup | access_insert | access_marker | access_scrub) begin
            capture_bucket <= access_bucket;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_tag <= 16'd0;
            capture_x <= 11'd0;
            capture_y <= 11'd0;
        end else if (access_lookup | access_insert) begin
            capture_tag <= access_tag;
            capture_x <= access_x;
            capture_y <= access_y;
        end
    end

    // insert write cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_insert <= 1'b0;
            update_mark <= 2'b00;
            update_fill <= 2'b00;
            insert_drop <= 1'b0;
        end else begin
            update_insert <= capture_insert;
            update_mark <= insert_mark;
            update_fill <= insert_fill;
            insert_drop <= insert_full;
        end
    end

    // output buffer, shifting towards place 0
    reg  [36:0] output_place0;
    reg  [36:0] output_place1;
    reg  [36:0] output_place2;
    reg  [36:0] output_place3;
    wire [36:0] output_entry;
    wire        output_pop;
    wire [2:0]  output_fill;

    assign output_entry = {capture_marker, hit_ty, hit_tx, capture_y, capture_x};
    assign output_pop = cand_valid & cand_ready;
    assign output_fill = output_count - {2'd0, output_pop};

    // cand_valid gets its own register because the tracker steers its input
    // multiplexers with it.
    reg output_valid;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_count <= 3'd0;
            output_valid <= 1'b0;
        end else begin
            output_count <= output_fill + {2'd0, output_push};
            output_valid <= (output_fill != 3'd0) | output_push;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_place0 <= 37'd0;
        end else if ((output_push & (output_fill == 3'd0)) | (output_pop & (output_count > 3'd1))) begin
            output_place0 <= (output_fill == 3'd0) ? output_entry : output_place1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_place1 <= 37'd0;
        end else if ((output_push & (output_fill == 3'd1)) | (output_pop & (output_count > 3'd2))) begin
            output_place1 <= (output_fill == 3'd1) ? output_entry : output_place2;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_place2 <= 37'd0;
        end else if ((output_push & (output_fill == 3'd2)) | (output_pop & (output_count > 3'd3))) begin
            output_place2 <= (output_fill == 3'd2) ? output_entry : output_place3;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_place3 <= 37'd0;
        end else if (output_push & (output_fill == 3'd3)) begin
            output_place3 <= output_entry;
        end
    end

    // displacement from the tile
    wire [10:0] head_x = output_place0[10:0];
    wire [10:0] head_y = output_place0[21:11];
    wire [6:0]  head_tx = output_place0[28:22];
    wire [6:0]  head_ty = output_place0[35:29];
    wire [11:0] head_dx = {1'b0, head_x} - {1'b0, head_tx, 4'hf};
    wire [11:0] head_dy = {1'b0, head_y} - {1'b0, head_ty, 4'hf};

    assign cand_valid = output_valid;
    assign cand_end = output_place0[36];
    assign cand_data = {head_dy, head_dx, head_y, head_x};

    assign busy = clearing | ~queue_empty | scrub_active
                | access_lookup | access_insert | access_marker | access_scrub
                | capture_lookup | capture_insert | capture_marker | capture_scrub
                | update_insert | cand_valid;

endmodule
