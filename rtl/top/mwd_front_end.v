// Pixel input, digests, line buffer and hash pipeline.
// Everything behind the skid buffer runs on one gated clock that ticks only
// when the lanes advance and there is work in flight, which is also how the
// pipeline stalls.
module mwd_front_end (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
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
    output wire        frame_start,
    output wire [10:0] frame_number,
    output wire        frame_done,
    output wire        frame_error,
    input  wire        advance,
    output wire        win0_valid,
    output wire        win0_lookup,
    output wire        win0_insert,
    output wire [31:0] win0_hash,
    output wire [10:0] win0_x,
    output wire [10:0] win0_y,
    output wire        win1_valid,
    output wire        win1_lookup,
    output wire        win1_insert,
    output wire [31:0] win1_hash,
    output wire [10:0] win1_x,
    output wire [10:0] win1_y,
    output wire        win_end,
    output wire [1:0]  win_gen,
    output wire [10:0] raster_y,
    output wire [7:0]  close_rows,
    output wire [7:0]  join_gap,
    output wire        framing_error_event,
    output wire        dropped_beat_event,
    output wire        stall_event
);

    wire         head_work;
    wire         hand_beat;
    wire         hand_end;
    wire [15:0]  hand_mixed;
    wire [9:0]   hand_column;
    wire [10:0]  hand_row;
    wire [1:0]   hand_gen;
    wire [31:0]  close_rows_table;
    wire [31:0]  join_gap_table;
    wire         pipe_clk;
    wire         line_busy;
    wire         window_busy;
    wire [15:0]  digests;
    wire [63:0]  job_word;
    wire [7:0]   job_index;
    wire [10:0]  job_row;
    wire [1:0]   job_gen;
    wire [15:0]  job_slot;
    wire [1:0]   job_last;
    wire         even_held;
    wire         odd_held;
    wire [511:0] read_words;
    wire [447:0] partials;
    wire [9:0]   win_pair;
    wire [10:0]  win_row;

    mwd_pixel_in u_pixel_in (
        .clk                 (clk),
        .pipe_clk            (pipe_clk),
        .rst_n               (rst_n),
        .pix_tdata           (pix_tdata),
        .pix_tvalid          (pix_tvalid),
        .pix_tready          (pix_tready),
        .pix_tuser           (pix_tuser),
        .pix_tlast           (pix_tlast),
        .cfg_enable          (cfg_enable),
        .cfg_width_tiles     (cfg_width_tiles),
        .cfg_height          (cfg_height),
        .cfg_close_rows      (cfg_close_rows),
        .cfg_join_gap        (cfg_join_gap),
        .context_free        (context_free),
        .advance             (advance),
        .head_work           (head_work),
        .hand_beat           (hand_beat),
        .hand_end            (hand_end),
        .hand_mixed          (hand_mixed),
        .hand_column         (hand_column),
        .hand_row            (hand_row),
        .hand_gen            (hand_gen),
        .close_rows_table    (close_rows_table),
        .join_gap_table      (join_gap_table),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_done          (frame_done),
        .frame_error         (frame_error),
        .framing_error_event (framing_error_event),
        .dropped_beat_event  (dropped_beat_event),
        .stall_event         (stall_event)
    );

    // Pipeline clock. It also runs while rst_n is low, so that a simulation
    // that starts in reset, with no edge on rst_n, still resets the pipeline.
    mwd_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (~rst_n | (advance & (head_work | line_busy | window_busy))),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    mwd_digest u_digest (
        .clk     (pipe_clk),
        .rst_n   (rst_n),
        .mixed   (hand_mixed),
        .digests (digests)
    );

    mwd_line_buffer u_line_buffer (
        .clk         (pipe_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .hand_beat   (hand_beat),
        .hand_end    (hand_end),
        .hand_column (hand_column),
        .hand_row    (hand_row),
        .hand_gen    (hand_gen),
        .digests     (digests),
        .job_word    (job_word),
        .job_index   (job_index),
        .job_row     (job_row),
        .job_gen     (job_gen),
        .job_slot    (job_slot),
        .job_last    (job_last),
        .even_held   (even_held),
        .odd_held    (odd_held),
        .read_words  (read_words),
        .busy        (line_busy)
    );

    // one partial column hash beside each facing SRAM pair
    genvar p;
    generate
        for (p = 0; p < 4; p = p + 1) begin : g_pair
            mwd_column_hash u_column_hash (
                .clk       (pipe_clk),
                .rst_n     (rst_n),
                .even_held (even_held),
                .current   (job_slot[4 * p +: 4]),
                .job_word  (job_word),
                .near_word (read_words[128 * p +: 64]),
                .far_word  (read_words[128 * p + 64 +: 64]),
                .partial   (partials[112 * p +: 112])
            );
        end
    endgenerate

    mwd_window_hash u_window_hash (
        .clk              (pipe_clk),
        .rst_n            (rst_n),
        .partial_load     (odd_held),
        .partials         (partials),
        .job_index        (job_index),
        .job_row          (job_row),
        .job_gen          (job_gen),
        .job_last         (job_last),
        .hand_end         (hand_end),
        .hand_gen         (hand_gen),
        .close_rows_table (close_rows_table),
        .join_gap_table   (join_gap_table),
        .win0_valid       (win0_valid),
        .win1_valid       (win1_valid),
        .win1_insert      (win1_insert),
        .win0_hash        (win0_hash),
        .win1_hash        (win1_hash),
        .win_pair         (win_pair),
        .win_row          (win_row),
        .win_end          (win_end),
        .win_gen          (win_gen),
        .close_rows       (close_rows),
        .join_gap         (join_gap),
        .busy             (window_busy)
    );

    // Every request carries a lookup, and a window at an even x is never on
    // the tile grid, so only lane 1 inserts.
    assign win0_lookup = win0_valid;
    assign win0_insert = 1'b0;
    assign win1_lookup = win1_valid;
    assign win0_x = {win_pair, 1'b0};
    assign win1_x = {win_pair, 1'b1};
    assign win0_y = win_row;
    assign win1_y = win_row;
    assign raster_y = win_row;

endmodule
