// Moved-window detector, top level
module ketch_mwd (
    // clocks, resets and test
    input  wire          clk,
    input  wire          rst_n,
    input  wire          clk_ctl,
    input  wire          rst_ctl_n,
    input  wire          scan_en,
    input  wire          test_mode,
    input  wire [20:0]   scan_in,
    output wire [20:0]   scan_out,

    // pixel stream
    input  wire [47:0]   pix_tdata,
    input  wire          pix_tvalid,
    output wire          pix_tready,
    input  wire          pix_tuser,
    input  wire          pix_tlast,

    // record stream
    output wire [63:0]   rec_tdata,
    output wire          rec_tvalid,
    input  wire          rec_tready,
    output wire          rec_tlast,

    // memory read master
    output wire [31:0]   mem_araddr,
    output wire [7:0]    mem_arlen,
    output wire          mem_arvalid,
    input  wire          mem_arready,
    input  wire [127:0]  mem_rdata,
    input  wire [1:0]    mem_rresp,
    input  wire          mem_rlast,
    input  wire          mem_rvalid,
    output wire          mem_rready,

    // control port
    input  wire [11:0]   csr_awaddr,
    input  wire          csr_awvalid,
    output wire          csr_awready,
    input  wire [31:0]   csr_wdata,
    input  wire [3:0]    csr_wstrb,
    input  wire          csr_wvalid,
    output wire          csr_wready,
    output wire [1:0]    csr_bresp,
    output wire          csr_bvalid,
    input  wire          csr_bready,
    input  wire [11:0]   csr_araddr,
    input  wire          csr_arvalid,
    output wire          csr_arready,
    output wire [31:0]   csr_rdata,
    output wire [1:0]    csr_rresp,
    output wire          csr_rvalid,
    input  wire          csr_rready
);

    // reset synchronizers
    wire core_rst_n;
    wire ctl_rst_n;

    mwd_reset_sync u_reset_core (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_n)
    );

    mwd_reset_sync u_reset_ctl (
        .clk        (clk_ctl),
        .rst_n      (rst_ctl_n),
        .test_mode  (test_mode),
        .rst_sync_n (ctl_rst_n)
    );

    // control registers
    wire         cfg_enable;
    wire [6:0]   cfg_width_tiles;
    wire [10:0]  cfg_height;
    wire [7:0]   cfg_close_rows;
    wire [7:0]   cfg_join_gap;
    wire [11:0]  cfg_stride;
    wire         cfg_four_buffers;
    wire [79:0]  cfg_bases;

    wire [10:0]  frame_last;
    wire         frame_in_flight;
    wire         advance;
    wire [31:0]  frames;
    wire [31:0]  framing_errors;
    wire [31:0]  dropped_beats;
    wire [31:0]  insert_drops;
    wire [31:0]  candidate_drops;
    wire [31:0]  merge_bypasses;
    wire [31:0]  record_drops;
    wire [31:0]  records_sent;
    wire [31:0]  records_rejected;
    wire [31:0]  memory_errors;
    wire [31:0]  stall_cycles;

    // control register write clock
    wire         csr_write_busy;
    wire         csr_write_clk;

    mwd_clock_gate u_gate_csr_write (
        .clk       (clk_ctl),
        .enable    (~ctl_rst_n | csr_write_busy),
        .scan_en   (scan_en),
        .gated_clk (csr_write_clk)
    );

    mwd_csr u_csr (
        .clk_ctl          (clk_ctl),
        .write_clk        (csr_write_clk),
        .rst_ctl_n        (ctl_rst_n),
        .write_busy       (csr_write_busy),
        .csr_awaddr       (csr_awaddr),
        .csr_awvalid      (csr_awvalid),
        .csr_awready      (csr_awready),
        .csr_wdata        (csr_wdata),
        .csr_wstrb        (csr_wstrb),
        .csr_wvalid       (csr_wvalid),
        .csr_wready       (csr_wready),
        .csr_bresp        (csr_bresp),
        .csr_bvalid       (csr_bvalid),
        .csr_bready       (csr_bready),
        .csr_araddr       (csr_araddr),
        .csr_arvalid      (csr_arvalid),
        .csr_arready      (csr_arready),
        .csr_rdata        (csr_rdata),
        .csr_rresp        (csr_rresp),
        .csr_rvalid       (csr_rvalid),
        .csr_rready       (csr_rready),
        .cfg_enable       (cfg_enable),
        .cfg_width_tiles  (cfg_width_tiles),
        .cfg_height       (cfg_height),
        .cfg_close_rows   (cfg_close_rows),
        .cfg_join_gap     (cfg_join_gap),
        .cfg_stride       (cfg_stride),
        .cfg_four_buffers (cfg_four_buffers),
        .cfg_bases        (cfg_bases),
        .status_frame     (frame_last),
        .status_held      (~advance),
        .status_in_flight (frame_in_flight),
        .frames           (frames),
        .framing_errors   (framing_errors),
        .dropped_beats    (dropped_beats),
        .insert_drops     (insert_drops),
        .candidate_drops  (candidate_drops),
        .merge_bypasses   (merge_bypasses),
        .record_drops     (record_drops),
        .records_sent     (records_sent),
        .records_rejected (records_rejected),
        .memory_errors    (memory_errors),
        .stall_cycles     (stall_cycles)
    );

    // pixel path and window hash
    wire         context_free;
    wire         frame_start;
    wire [10:0]  frame_number;
    wire         frame_done;
    wire         frame_error;
    wire         win0_valid;
    wire         win0_lookup;
    wire         win0_insert;
    wire [31:0]  win0_hash;
    wire [10:0]  win0_x;
    wire [10:0]  win0_y;
    wire         win1_valid;
    wire         win1_lookup;
    wire         win1_insert;
    wire [31:0]  win1_hash;
    wire [10:0]  win1_x;
    wire [10:0]  win1_y;
    wire         win_end;
    wire [1:0]   win_gen;
    wire [10:0]  win_raster_y;
    wire [7:0]   win_close_rows;
    wire [7:0]   win_join_gap;
    wire         framing_error_event;
    wire         dropped_beat_event;
    wire         stall_event;

    mwd_front_end u_front_end (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .test_mode           (test_mode),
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
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_done          (frame_done),
        .frame_error         (frame_error),
        .advance             (advance),
        .win0_valid          (win0_valid),
        .win0_lookup         (win0_lookup),
        .win0_insert         (win0_insert),
        .win0_hash           (win0_hash),
        .win0_x              (win0_x),
        .win0_y              (win0_y),
        .win1_valid          (win1_valid),
        .win1_lookup         (win1_lookup),
        .win1_insert         (win1_insert),
        .win1_hash           (win1_hash),
        .win1_x              (win1_x),
        .win1_y              (win1_y),
        .win_end             (win_end),
        .win_gen             (win_gen),
        .raster_y            (win_raster_y),
        .close_rows          (win_close_rows),
        .join_gap            (win_join_gap),
        .framing_error_event (framing_error_event),
        .dropped_beat_event  (dropped_beat_event),
        .stall_event         (stall_event)
    );

    // request lanes
    wire [3:0]   req_ready;
    wire [3:0]   lane0_valid;
    wire [52:0]  lane0_data;
    wire [3:0]   lane1_valid;
    wire [52:0]  lane1_data;
    wire [10:0]  raster_y;
    wire [7:0]   close_rows;
    wire [7:0]   join_gap;

    // lane clock
    wire         crossbar_busy;
    wire         crossbar_clk;

    mwd_clock_gate u_gate_crossbar (
        .clk       (clk),
        .enable    (~core_rst_n | win0_valid | win1_valid | win_end | crossbar_busy),
        .scan_en   (scan_en),
        .gated_clk (crossbar_clk)
    );

    mwd_crossbar u_crossbar (
        .clk            (crossbar_clk),
        .rst_n          (core_rst_n),
        .win0_valid     (win0_valid),
        .win0_lookup    (win0_lookup),
        .win0_insert    (win0_insert),
        .win0_hash      (win0_hash),
        .win0_x         (win0_x),
        .win0_y         (win0_y),
        .win1_valid     (win1_valid),
        .win1_lookup    (win1_lookup),
        .win1_insert    (win1_insert),
        .win1_hash      (win1_hash),
        .win1_x         (win1_x),
        .win1_y         (win1_y),
        .win_end        (win_end),
        .win_gen        (win_gen),
        .win_raster_y   (win_raster_y),
        .win_close_rows (win_close_rows),
        .win_join_gap   (win_join_gap),
        .req_ready      (req_ready),
        .advance        (advance),
        .lane0_valid    (lane0_valid),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid),
        .lane1_data     (lane1_data),
        .raster_y       (raster_y),
        .close_rows     (close_rows),
        .join_gap       (join_gap),
        .busy           (crossbar_busy)
    );

    // partitions
    wire [3:0]   part_valid;
    wire [3:0]   part_end;
    wire [271:0] part_data;
    wire [3:0]   part_ready;
    wire [7:0]   insert_drop;
    wire [3:0]   candidate_drop;

    mwd_partition u_part0 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0]),
        .lane0_valid    (lane0_valid[0]),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid[0]),
        .lane1_data     (lane1_data),
        .req_ready      (req_ready[0]),
        .raster_y       (raster_y),
        .close_rows     (close_rows),
        .join_gap       (join_gap),
        .out_valid      (part_valid[0]),
        .out_end        (part_end[0]),
        .out_data       (part_data[67:0]),
        .out_ready      (part_ready[0]),
        .insert_drop    (insert_drop[1:0]),
        .candidate_drop (candidate_drop[0])
    );

    mwd_partition u_part1 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4]),
        .lane0_valid    (lane0_valid[1]),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid[1]),
        .lane1_data     (lane1_data),
        .req_ready      (req_ready[1]),
        .raster_y       (raster_y),
        .close_rows     (close_rows),
        .join_gap       (join_gap),
        .out_valid      (part_valid[1]),
        .out_end        (part_end[1]),
        .out_data       (part_data[135:68]),
        .out_ready      (part_ready[1]),
        .insert_drop    (insert_drop[3:2]),
        .candidate_drop (candidate_drop[1])
    );

    mwd_partition u_part2 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8]),
        .lane0_valid    (lane0_valid[2]),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid[2]),
        .lane1_data     (lane1_data),
        .req_ready      (req_ready[2]),
        .raster_y       (raster_y),
        .close_rows     (close_rows),
        .join_gap       (join_gap),
        .out_valid      (part_valid[2]),
        .out_end        (part_end[2]),
        .out_data       (part_data[203:136]),
        .out_ready      (part_ready[2]),
        .insert_drop    (insert_drop[5:4]),
        .candidate_drop (candidate_drop[2])
    );

    mwd_partition u_part3 (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12]),
        .lane0_valid    (lane0_valid[3]),
        .lane0_data     (lane0_data),
        .lane1_valid    (lane1_valid[3]),
        .lane1_data     (lane1_data),
        .req_ready      (req_ready[3]),
        .raster_y       (raster_y),
        .close_rows     (close_rows),
        .join_gap       (join_gap),
        .out_valid      (part_valid[3]),
        .out_end        (part_end[3]),
        .out_data       (part_data[271:204]),
        .out_ready      (part_ready[3]),
        .insert_drop    (insert_drop[7:6]),
        .candidate_drop (candidate_drop[3])
    );

    // The top's own chains are stitched in the layout.
    assign scan_out[20:16] = 5'd0;

    // merge and verifier clock
    wire         merge_busy;
    wire         verify_busy;
    wire         bypass_event;
    wire         record_drop_event;
    wire         rejected_event;
    wire         memory_error_event;
    wire         end_accepted;
    wire         verify_clock_enable;
    wire         verify_clk;

    // The frame-end record's acceptance frees a frame context in the
    // verifier, which may have gone idle once it handed that record on. Both
    // gates stay open during reset, because a simulation that starts with the
    // reset low sees no falling edge and resets the gated registers only on
    // a clock edge.
    assign verify_clock_enable = ~core_rst_n | (|part_valid) | frame_start | frame_done | merge_busy | verify_busy |
                                 end_accepted;

    mwd_clock_gate u_gate_verify (
        .clk       (clk),
        .enable    (verify_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (verify_clk)
    );

    // merge
    wire         push_valid;
    wire         push_end;
    wire [67:0]  push_data;
    wire [1:0]   push_context;

    mwd_merge u_merge (
        .clk          (verify_clk),
        .rst_n        (core_rst_n),
        .part_valid   (part_valid),
        .part_end     (part_end),
        .part_data    (part_data),
        .part_ready   (part_ready),
        .raster_y     (raster_y),
        .close_rows   (close_rows),
        .join_gap     (join_gap),
        .push_valid   (push_valid),
        .push_end     (push_end),
        .push_data    (push_data),
        .push_context (push_context),
        .bypass_event (bypass_event),
        .busy         (merge_busy)
    );

    // verifier
    wire         out_valid;
    wire [63:0]  out_data;
    wire         out_last;
    wire         out_ready;

    mwd_verify u_verify (
        .clk                (verify_clk),
        .rst_n              (core_rst_n),
        .frame_start        (frame_start),
        .frame_number       (frame_number),
        .frame_done         (frame_done),
        .frame_error        (frame_error),
        .cfg_bases          (cfg_bases),
        .cfg_four_buffers   (cfg_four_buffers),
        .cfg_stride         (cfg_stride),
        .context_free       (context_free),
        .frame_in_flight    (frame_in_flight),
        .push_valid         (push_valid),
        .push_end           (push_end),
        .push_data          (push_data),
        .push_context       (push_context),
        .mem_araddr         (mem_araddr),
        .mem_arlen          (mem_arlen),
        .mem_arvalid        (mem_arvalid),
        .mem_arready        (mem_arready),
        .mem_rdata          (mem_rdata),
        .mem_rresp          (mem_rresp),
        .mem_rlast          (mem_rlast),
        .mem_rvalid         (mem_rvalid),
        .mem_rready         (mem_rready),
        .out_valid          (out_valid),
        .out_data           (out_data),
        .out_last           (out_last),
        .out_ready          (out_ready),
        .end_accepted       (end_accepted),
        .record_drop_event  (record_drop_event),
        .rejected_event     (rejected_event),
        .memory_error_event (memory_error_event),
        .busy               (verify_busy)
    );

    // record output clock
    wire         record_busy;
    wire         record_sent_event;
    wire         record_clock_enable;
    wire         record_clk;

    assign record_clock_enable = ~core_rst_n | out_valid | record_busy;

    mwd_clock_gate u_gate_record (
        .clk       (clk),
        .enable    (record_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (record_clk)
    );

    // record output
    mwd_record_out u_record_out (
        .clk               (record_clk),
        .rst_n             (core_rst_n),
        .in_valid          (out_valid),
        .in_data           (out_data),
        .in_last           (out_last),
        .in_ready          (out_ready),
        .rec_tdata         (rec_tdata),
        .rec_tvalid        (rec_tvalid),
        .rec_tready        (rec_tready),
        .rec_tlast         (rec_tlast),
        .end_accepted      (end_accepted),
        .record_sent_event (record_sent_event),
        .busy              (record_busy)
    );

    // counter clock
    wire         counters_busy;
    wire         counter_clock_enable;
    wire         counter_clk;

    assign counter_clock_enable = ~core_rst_n | frame_start | end_accepted | framing_error_event | dropped_beat_event |
                                  (|insert_drop) | (|candidate_drop) | bypass_event | record_drop_event |
                                  record_sent_event | rejected_event | memory_error_event | stall_event |
                                  counters_busy;

    mwd_clock_gate u_gate_counters (
        .clk       (clk),
        .enable    (counter_clock_enable),
        .scan_en   (scan_en),
        .gated_clk (counter_clk)
    );

    // counters
    mwd_counters u_counters (
        .clk                 (counter_clk),
        .rst_n               (core_rst_n),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .end_accepted        (end_accepted),
        .framing_error_event (framing_error_event),
        .dropped_beat_event  (dropped_beat_event),
        .insert_drop         (insert_drop),
        .candidate_drop      (candidate_drop),
        .bypass_event        (bypass_event),
        .record_drop_event   (record_drop_event),
        .record_sent_event   (record_sent_event),
        .rejected_event      (rejected_event),
        .memory_error_event  (memory_error_event),
        .stall_event         (stall_event),
        .frame_last          (frame_last),
        .frames              (frames),
        .framing_errors      (framing_errors),
        .dropped_beats       (dropped_beats),
        .insert_drops        (insert_drops),
        .candidate_drops     (candidate_drops),
        .merge_bypasses      (merge_bypasses),
        .record_drops        (record_drops),
        .records_sent        (records_sent),
        .records_rejected    (records_rejected),
        .memory_errors       (memory_errors),
        .stall_cycles        (stall_cycles),
        .busy                (counters_busy)
    );

endmodule
