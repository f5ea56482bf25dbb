// Verify queue, frame-buffer read master and pixel compare.
// Records wait in a queue of 16 and move in order into one of two slots,
// where the read master walks each rectangle row by row and the compare
// checks the returning beats. We read a row in groups of three destination
// beats, four when source and destination share their alignment, each group
// after the source beats it needs. Those wait in a ring of four beats, so the
// compare takes a beat every cycle and a burst never waits for room.
module mwd_verify (
    input  wire          clk,
    input  wire          rst_n,
    input  wire          frame_start,
    input  wire [10:0]   frame_number,
    input  wire          frame_done,
    input  wire          frame_error,
    input  wire [79:0]   cfg_bases,
    input  wire          cfg_four_buffers,
    input  wire [11:0]   cfg_stride,
    output wire          context_free,
    output wire          frame_in_flight,
    input  wire          push_valid,
    input  wire          push_end,
    input  wire [67:0]   push_data,
    input  wire [1:0]    push_context,
    output wire [31:0]   mem_araddr,
    output wire [7:0]    mem_arlen,
    output wire          mem_arvalid,
    input  wire          mem_arready,
    input  wire [127:0]  mem_rdata,
    input  wire [1:0]    mem_rresp,
    input  wire          mem_rlast,
    input  wire          mem_rvalid,
    output wire          mem_rready,
    output wire          out_valid,
    output wire [63:0]   out_data,
    output wire          out_last,
    input  wire          out_ready,
    input  wire          end_accepted,
    output wire          record_drop_event,
    output wire          rejected_event,
    output wire          memory_error_event,
    output wire          busy
);

    integer k;

    // Frame contexts
    wire [1:0]  issue_context;
    wire [19:0] current_base;
    wire [19:0] previous_base;
    wire [11:0] stride;
    wire [1:0]  retire_context;
    wire        retire_end_pushed;
    wire [63:0] end_record;
    wire [2:0]  unsent;
    wire        record_passed;
    wire        record_rejected;
    wire        record_memory_error;
    wire        end_sent;
    wire        push_record;
    wire        record_drop;

    mwd_frame_table u_frame_table (
        .clk                 (clk),
        .rst_n               (rst_n),
        .frame_start         (frame_start),
        .frame_number        (frame_number),
        .frame_done          (frame_done),
        .frame_error         (frame_error),
        .cfg_bases           (cfg_bases),
        .cfg_four_buffers    (cfg_four_buffers),
        .cfg_stride          (cfg_stride),
        .end_pushed          (push_valid & push_end),
        .record_dropped      (record_drop),
        .dropped_context     (push_context),
        .read_context        (issue_context),
        .current_base        (current_base),
        .previous_base       (previous_base),
        .stride              (stride),
        .retire_context      (retire_context),
        .retire_end_pushed   (retire_end_pushed),
        .end_record          (end_record),
        .record_passed       (record_passed),
        .record_rejected     (record_rejected),
        .record_memory_error (record_memory_error),
        .end_sent            (end_sent),
        .end_accepted        (end_accepted),
        .unsent              (unsent),
        .context_free        (context_free),
        .frame_in_flight     (frame_in_flight)
    );

    // Queue and slots
    // An entry holds the record in the output format and its context. The
    // issue side moves the head into a free slot, where it stays until it
    // is retired, so the 16 places count the queue and both slots.
    reg  [65:0] entry [0:15];
    reg  [4:0]  write_pointer;
    reg  [4:0]  read_pointer;

    reg  [63:0] slot_record [0:1];
    reg  [1:0]  slot_context [0:1];
    reg  [1:0]  slot_shift [0:1];
    reg  [1:0]  slot_last_lane [0:1];
    reg         slot_head_extra [0:1];
    reg  [8:0]  slot_dst_last [0:1];
    reg  [8:0]  slot_src_last [0:1];
    reg  [1:0]  slot_result [0:1];
    reg  [1:0]  fill_pointer;
    reg  [1:0]  check_pointer;
    reg  [1:0]  retire_pointer;

    wire        queue_empty = (write_pointer == read_pointer);
    wire [1:0]  slots_used = fill_pointer - retire_pointer;

    // Admission
    // Frame ends are kept by the contexts and take no place here. Every frame
    // whose frame-end record has not been handed on still holds one place
    // back, so records are dropped as the queue rule says.
    wire [4:0]  queued = write_pointer - read_pointer;
    wire [5:0]  held = {1'b0, queued} + {4'd0, slots_used} + {3'd0, unsent};
    wire        room = (held < 6'd16);
    wire        admit = push_record & room;

    assign push_record = push_valid & ~push_end;
    assign record_drop = push_record & ~room;

    // Record format
    wire [10:0] push_x0 = push_data[10:0];
    wire [10:0] push_y0 = push_data[21:11];
    wire [9:0]  push_x1 = push_data[31:22];
    wire [9:0]  push_y1 = push_data[42:33];
    wire [10:0] push_dx = push_data[54:44];
    wire [10:0] push_dy = push_data[66:56];
    wire [10:0] push_src_x = push_x0 - push_dx;
    wire [10:0] push_src_y = push_y0 - push_dy;
    wire [9:0]  push_width_m1 = push_x1 - push_x0[9:0];
    wire [9:0]  push_height_m1 = push_y1 - push_y0[9:0];
    wire [63:0] push_record_data = {push_height_m1, push_width_m1, push_y0, push_x0, push_src_y, push_src_x};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 16; k = k + 1) begin
                entry[k] <= 66'd0;
            end
        end else if (admit) begin
            entry[write_pointer[3:0]] <= {push_context, push_record_data};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
        end else if (admit) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    // Row geometry of the head record
    // When the row's first source beat feeds only the lanes below the shift
    // (head_extra), the first group reads one source beat more. When the
    // last destination beat takes all its pixels from the beat before
    // (tail_short), the row has one source beat less.
    wire [65:0] head = entry[read_pointer[3:0]];
    wire [1:0]  head_first_lane = head[23:22];
    wire [9:0]  head_width_m1 = head[53:44];
    wire [1:0]  head_shift = head_first_lane - head[1:0];
    wire [1:0]  head_last_lane = head_first_lane + head_width_m1[1:0];
    wire        head_extra = (head_first_lane < head_shift);
    wire        head_tail_short = (head_last_lane < head_shift);
    wire [10:0] head_span = {1'b0, head_width_m1} + {9'd0, head_first_lane};
    wire [8:0]  head_dst_last = head_span[10:2];
    wire [8:0]  head_src_last = head_dst_last + {8'd0, head_extra} - {8'd0, head_tail_short};

    // Issue state
    reg         issue_active;
    reg         issue_slot;
    reg  [3:0]  setup_step;
    reg  [27:0] src_row;
    reg  [27:0] dst_row;
    reg  [9:0]  issue_row;
    reg  [8:0]  src_count;
    reg  [8:0]  dst_count;
    reg  [1:0]  issue_group;
    reg         issue_source;
    reg         issue_source_all;
    reg         ar_valid;
    reg  [27:0] ar_address;
    reg  [3:0]  ar_length;
    reg  [5:0]  bursts_in_flight;
    reg         read_last;
    reg         read_valid;

    wire        issue_start = ~issue_active & ~queue_empty & (slots_used != 2'd2);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 5'd0;
            fill_pointer <= 2'd0;
        end else if (issue_start) begin
            read_pointer <= read_pointer + 5'd1;
            fill_pointer <= fill_pointer + 2'd1;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 2; k = k + 1) begin
                slot_record[k] <= 64'd0;
                slot_context[k] <= 2'd0;
                slot_shift[k] <= 2'd0;
                slot_last_lane[k] <= 2'd0;
                slot_head_extra[k] <= 1'b0;
                slot_dst_last[k] <= 9'd0;
                slot_src_last[k] <= 9'd0;
            end
        end else if (issue_start) begin
            slot_record[fill_pointer[0]] <= head[63:0];
            slot_context[fill_pointer[0]] <= head[65:64];
            slot_shift[fill_pointer[0]] <= head_shift;
            slot_last_lane[fill_pointer[0]] <= head_last_lane;
            slot_head_extra[fill_pointer[0]] <= head_extra;
            slot_dst_last[fill_pointer[0]] <= head_dst_last;
            slot_src_last[fill_pointer[0]] <= head_src_last;
        end
    end

    // Issue side geometry
    wire [63:0] issue_record = slot_record[issue_slot];
    wire [10:0] issue_src_x = issue_record[10:0];
    wire [10:0] issue_src_y = issue_record[21:11];
    wire [10:0] issue_dst_x = issue_record[32:22];
    wire [10:0] issue_dst_y = issue_record[43:33];
    wire [9:0]  issue_height_m1 = issue_record[63:54];
    wire        issue_head_extra = slot_head_extra[issue_slot];
    wire [8:0]  issue_dst_last = slot_dst_last[issue_slot];
    wire [8:0]  issue_src_last = slot_src_last[issue_slot];
    wire [1:0]  issue_group_last = (slot_shift[issue_slot] == 2'd0) ? 2'd3 : 2'd2;

    assign issue_context = slot_context[issue_slot];

    // At most 48 bursts are in flight, enough to cover 100 cycles of
    // latency with bursts of three beats without flooding the fabric.
    wire        burst_room = ~(bursts_in_flight[5] & bursts_in_flight[4]);
    wire        ar_free = ~ar_valid | mem_arready;
    wire        multiply_step = issue_active & (setup_step < 4'd11);
    wire        base_step = issue_active & (setup_step == 4'd11);
    wire        issue_running = issue_active & (setup_step == 4'd12);
    wire        issue_send = issue_running & burst_room;
    wire        issue_go = issue_send & ar_free;

    // Row addresses in 16-byte units
    // y * stride is built one bit a cycle, most significant first, and the
    // base is added in a last step, so each row register needs one adder.
    wire [3:0]  bit_index = 4'd10 - setup_step;
    wire [15:0] src_y_bits = {5'd0, issue_src_y};
    wire [15:0] dst_y_bits = {5'd0, issue_dst_y};
    wire [27:0] stride_wide = {16'd0, stride};
    wire [27:0] src_row_start = multiply_step ? {src_row[26:0], 1'b0} : src_row;
    wire [27:0] dst_row_start = multiply_step ? {dst_row[26:0], 1'b0} : dst_row;
    wire [27:0] src_row_term = multiply_step ? (src_y_bits[bit_index] ? stride_wide : 28'd0) : (base_step ? {previous_base, 8'd0} : stride_wide);
    wire [27:0] dst_row_term = multiply_step ? (dst_y_bits[bit_index] ? stride_wide : 28'd0) : (base_step ? {current_base, 8'd0} : stride_wide);
    wire [27:0] src_row_sum = src_row_start + src_row_term;
    wire [27:0] dst_row_sum = dst_row_start + dst_row_term;

    // Next burst
    wire [9:0]  group_src_last = {1'b0, dst_count} + {8'd0, issue_group_last} + {9'd0, issue_head_extra};
    wire        src_limit_row = ({1'b0, issue_src_last} <= group_src_last);
    wire [2:0]  src_limit = src_limit_row ? issue_src_last[2:0] : group_src_last[2:0];
    wire [2:0]  src_remaining = src_limit - src_count[2:0] + 3'd1;
    wire [8:0]  dst_to_row_end = issue_dst_last - dst_count;
    wire [1:0]  dst_to_group_end = issue_group_last - issue_group;
    wire        dst_limit_row = (dst_to_row_end <= {7'd0, dst_to_group_end});
    wire [2:0]  dst_remaining = (dst_limit_row ? dst_to_row_end[2:0] : {1'b0, dst_to_group_end}) + 3'd1;
    wire [2:0]  remaining = issue_source ? src_remaining : dst_remaining;
    wire [8:0]  burst_base = issue_source ? issue_src_x[10:2] : issue_dst_x[10:2];
    wire [8:0]  burst_count = issue_source ? src_count : dst_count;
    wire [9:0]  burst_offset = {1'b0, burst_base} + {1'b0, burst_count};
    wire [27:0] burst_row = issue_source ? src_row : dst_row;
    wire [27:0] burst_address = burst_row + {18'd0, burst_offset};

    // A burst stops at the next 4 KiB boundary (256 beats)
    wire        near_boundary = (burst_address[7:2] == 6'h3f);
    wire [2:0]  boundary_beats = 3'd4 - {1'b0, burst_address[1:0]};
    wire [2:0]  burst_length = (near_boundary & (boundary_beats < remaining)) ? boundary_beats : remaining;
    wire        phase_done = (burst_length == remaining);
    wire        row_done = ~issue_source & phase_done & dst_limit_row;
    wire        record_issued = row_done & (issue_row == issue_height_m1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_slot <= 1'b0;
            setup_step <= 4'd0;
        end else if (issue_start) begin
            issue_active <= 1'b1;
            issue_slot <= fill_pointer[0];
            setup_step <= 4'd0;
        end else if (issue_active & ~issue_running) begin
            setup_step <= setup_step + 4'd1;
        end else if (issue_go & record_issued) begin
            issue_active <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            src_row <= 28'd0;
            dst_row <= 28'd0;
        end else if (!issue_active) begin
            src_row <= 28'd0;
            dst_row <= 28'd0;
        end else if (!issue_running | (issue_go & row_done)) begin
            src_row <= src_row_sum;
            dst_row <= dst_row_sum;
        end
    end

    // Group and row counters
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_row <= 10'd0;
            src_count <= 9'd0;
            dst_count <= 9'd0;
            issue_group <= 2'd0;
            issue_source <= 1'b1;
            issue_source_all <= 1'b0;
        end else if (!issue_active | (issue_go & row_done)) begin
            issue_row <= issue_active ? issue_row + 10'd1 : 10'd0;
            src_count <= 9'd0;
            dst_count <= 9'd0;
            issue_group <= 2'd0;
            issue_source <= 1'b1;
            issue_source_all <= 1'b0;
        end else if (issue_go & issue_source) begin
            src_count <= src_count + {6'd0, burst_length};
            if (phase_done) begin
                issue_source <= 1'b0;
                issue_source_all <= src_limit_row;
            end
        end else if (issue_go) begin
            dst_count <= dst_count + {6'd0, burst_length};
            issue_group <= issue_group + burst_length[1:0];
            if (phase_done) begin
                issue_group <= 2'd0;
                issue_source <= ~issue_source_all;
            end
        end
    end

    // Address channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_valid <= 1'b0;
            ar_address <= 28'd0;
            ar_length <= 4'd0;
        end else if (ar_free) begin
            ar_valid <= issue_send;
            if (issue_send) begin
                ar_address <= burst_address;
                ar_length <= {1'b0, burst_length - 3'd1};
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bursts_in_flight <= 6'd0;
        end else if (issue_go & ~(read_valid & read_last)) begin
            bursts_in_flight <= bursts_in_flight + 6'd1;
        end else if (~issue_go & read_valid & read_last) begin
            bursts_in_flight <= bursts_in_flight - 6'd1;
        end
    end

    assign mem_araddr = {ar_address, 4'd0};
    assign mem_arlen = {4'd0, ar_length};
    assign mem_arvalid = ar_valid;

    // Read data, captured at the pins
    // Only the 24 colour bits of each pixel are kept. The compare takes a
    // beat every cycle, so mem_rready stays high.
    reg         read_ready;
    reg  [1:0]  read_response;
    reg  [95:0] read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ready <= 1'b0;
            read_valid <= 1'b0;
            read_response <= 2'd0;
            read_last <= 1'b0;
        end else begin
            read_ready <= 1'b1;
            read_valid <= mem_rvalid & read_ready;
            read_response <= mem_rresp;
            read_last <= mem_rlast;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 96'd0;
        end else if (mem_rvalid) begin
            read_data <= {mem_rdata[119:96], mem_rdata[87:64], mem_rdata[55:32], mem_rdata[23:0]};
        end
    end

    assign mem_rready = read_ready;

    // Compare side geometry
    wire [63:0] check_record = slot_record[check_pointer[0]];
    wire [1:0]  check_first_lane = check_record[23:22];
    wire [9:0]  check_height_m1 = check_record[63:54];
    wire [1:0]  check_shift = slot_shift[check_pointer[0]];
    wire [1:0]  check_last_lane = slot_last_lane[check_pointer[0]];
    wire        check_head_extra = slot_head_extra[check_pointer[0]];
    wire [8:0]  check_dst_last = slot_dst_last[check_pointer[0]];
    wire [8:0]  check_src_last = slot_src_last[check_pointer[0]];
    wire [1:0]  check_group_last = (check_shift == 2'd0) ? 2'd3 : 2'd2;

    // Compare state
    reg  [95:0] ring [0:3];
    reg  [8:0]  check_src;
    reg  [8:0]  check_dst;
    reg  [1:0]  check_group;
    reg  [9:0]  check_row;
    reg         check_source;
    reg         check_source_all;
    reg         check_fail;
    reg         check_error;

    // Source beat k of a row goes to ring place k mod 4, its lanes rotated
    // up by the shift. Destination beat j then finds each pixel in its own
    // lane, of source beat j + head_extra for the lanes from the shift up
    // and of the beat before for the lanes below.
    wire [95:0] rotated = check_shift[1] ? (check_shift[0] ? {read_data[23:0], read_data[95:24]} : {read_data[47:0], read_data[95:48]}) : (check_shift[0] ? {read_data[71:0], read_data[95:72]} : read_data);
    wire [1:0]  high_place = check_dst[1:0] + {1'b0, check_head_extra};
    wire [1:0]  low_place = high_place - 2'd1;

    // Lanes inside the rectangle
    wire        first_beat = (check_dst == 9'd0);
    wire        last_beat = (check_dst == check_dst_last);
    wire [3:0]  lane_after_first = {1'b1, check_first_lane != 2'd3, ~check_first_lane[1], check_first_lane == 2'd0};
    wire [3:0]  lane_before_last = {check_last_lane == 2'd3, check_last_lane[1], check_last_lane != 2'd0, 1'b1};
    wire [3:0]  lane_valid = (first_beat ? lane_after_first : 4'hf) & (last_beat ? lane_before_last : 4'hf);
    wire [3:0]  lane_differs;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            wire [1:0]  place = (lane >= check_shift) ? high_place : low_place;
            wire [95:0] source_beat = ring[place];
            assign lane_differs[lane] = (source_beat[lane * 24 +: 24] != read_data[lane * 24 +: 24]);
        end
    endgenerate

    wire        beat_source = read_valid & check_source;
    wire        beat_destination = read_valid & ~check_source;
    wire        beat_mismatch = beat_destination & |(lane_differs & lane_valid);
    wire        beat_error = read_valid & (read_response != 2'd0);
    wire        source_last = (check_src == check_src_last);
    wire        source_group_last = ({1'b0, check_src} == {1'b0, check_dst} + {8'd0, check_group_last} + {9'd0, check_head_extra});
    wire        check_row_done = beat_destination & last_beat;
    wire        check_record_done = check_row_done & (check_row == check_height_m1);
    wire        record_error = check_error | beat_error;
    wire        record_fail = check_fail | beat_mismatch | record_error;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                ring[k] <= 96'd0;
            end
        end else if (beat_source) begin
            ring[check_src[1:0]] <= rotated;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_src <= 9'd0;
            check_dst <= 9'd0;
            check_group <= 2'd0;
            check_row <= 10'd0;
            check_source <= 1'b1;
            check_source_all <= 1'b0;
        end else if (check_row_done) begin
            check_src <= 9'd0;
            check_dst <= 9'd0;
            check_group <= 2'd0;
            check_row <= check_record_done ? 10'd0 : check_row + 10'd1;
            check_source <= 1'b1;
            check_source_all <= 1'b0;
        end else if (beat_source) begin
            check_src <= check_src + 9'd1;
            if (source_last | source_group_last) begin
                check_source <= 1'b0;
                check_source_all <= source_last;
            end
        end else if (beat_destination) begin
            check_dst <= check_dst + 9'd1;
            check_group <= check_group + 2'd1;
            if (check_group == check_group_last) begin
                check_group <= 2'd0;
                check_source <= ~check_source_all;
            end
        end
    end

    // Result of each record
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_fail <= 1'b0;
            check_error <= 1'b0;
            check_pointer <= 2'd0;
            for (k = 0; k < 2; k = k + 1) begin
                slot_result[k] <= 2'd0;
            end
        end else if (check_record_done) begin
            check_fail <= 1'b0;
            check_error <= 1'b0;
            check_pointer <= check_pointer + 2'd1;
            slot_result[check_pointer[0]] <= {record_error, record_fail};
        end else if (read_valid) begin
            check_fail <= record_fail;
            check_error <= record_error;
        end
    end

    // Retire in queue order
    // The oldest record sits in the retire slot, or at the queue head when
    // both slots are empty. Once no record of the oldest unsent frame is
    // left and that frame's end has arrived, its frame-end record goes out.
    wire        slots_empty = (slots_used == 2'd0);
    wire [1:0]  oldest_context = slots_empty ? head[65:64] : slot_context[retire_pointer[0]];
    wire        oldest_in_frame = ~(slots_empty & queue_empty) & (oldest_context == retire_context);
    wire        oldest_checked = (retire_pointer != check_pointer);
    wire [1:0]  oldest_result = slot_result[retire_pointer[0]];
    wire        send_record = oldest_in_frame & oldest_checked & ~oldest_result[0];
    wire        send_end = ~oldest_in_frame & retire_end_pushed;

    assign record_passed = send_record & out_ready;
    assign record_rejected = oldest_in_frame & oldest_checked & oldest_result[0];
    assign record_memory_error = record_rejected & oldest_result[1];
    assign end_sent = send_end & out_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_pointer <= 2'd0;
        end else if (record_passed | record_rejected) begin
            retire_pointer <= retire_pointer + 2'd1;
        end
    end

    // Events
    reg         drop_pulse;
    reg         rejected_pulse;
    reg         memory_error_pulse;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_pulse <= 1'b0;
            rejected_pulse <= 1'b0;
            memory_error_pulse <= 1'b0;
        end else begin
            drop_pulse <= record_drop;
            rejected_pulse <= record_rejected;
            memory_error_pulse <= record_memory_error;
        end
    end

    assign out_valid = send_record | send_end;
    assign out_data = send_record ? slot_record[retire_pointer[0]] : end_record;
    assign out_last = ~send_record;
    assign record_drop_event = drop_pulse;
    assign rejected_event = rejected_pulse;
    assign memory_error_event = memory_error_pulse;
    assign busy = ~queue_empty | ~slots_empty | retire_end_pushed | ar_valid | read_valid | ~read_ready | drop_pulse | rejected_pulse | memory_error_pulse;

endmodule
