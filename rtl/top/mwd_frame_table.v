// Frame contexts of the verifier and the fields of each frame-end record
module mwd_frame_table (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        frame_start,
    input  wire [10:0] frame_number,
    input  wire        frame_done,
    input  wire        frame_error,
    input  wire [79:0] cfg_bases,
    input  wire        cfg_four_buffers,
    input  wire [11:0] cfg_stride,
    input  wire        end_pushed,
    input  wire        record_dropped,
    input  wire [1:0]  dropped_context,
    input  wire [1:0]  read_context,
    output wire [19:0] current_base,
    output wire [19:0] previous_base,
    output wire [11:0] stride,
    output wire [1:0]  retire_context,
    output wire        retire_end_pushed,
    output wire [63:0] end_record,
    input  wire        record_passed,
    input  wire        record_rejected,
    input  wire        record_memory_error,
    input  wire        end_sent,
    input  wire        end_accepted,
    output wire [2:0]  unsent,
    output wire        context_free,
    output wire        frame_in_flight
);

    // Contexts move through four pointers in the same order: allocated at
    // the frame start, ended when the merge pushes the frame's end, sent
    // when the frame-end record is handed on, and freed when rec_ took it.
    reg  [2:0]  allocate_pointer;
    reg  [2:0]  end_pointer;
    reg  [2:0]  retire_pointer;
    reg  [2:0]  free_pointer;
    reg  [1:0]  buffer_third;
    reg         free_flag;
    reg         flight_flag;

    reg  [10:0] number [0:3];
    reg  [19:0] current [0:3];
    reg  [19:0] previous [0:3];
    reg  [11:0] pitch [0:3];
    reg         framing_error [0:3];
    reg         dropped [0:3];

    // Records retire in frame order, so only the frame being retired
    // needs its counts and memory-error flag.
    reg         memory_error;
    reg  [9:0]  sent_count;
    reg  [9:0]  rejected_count;

    integer k;

    // Buffer choice
    // The frame number wraps at 2048, which is not a multiple of three, so
    // we count frame starts modulo three to follow buffer N mod 3 for ever.
    wire [1:0]  newest = allocate_pointer[1:0];
    wire [1:0]  third_before = (buffer_third == 2'd0) ? 2'd2 : buffer_third - 2'd1;
    wire [1:0]  quarter_before = frame_number[1:0] - 2'd1;
    wire [1:0]  current_index = cfg_four_buffers ? frame_number[1:0] : buffer_third;
    wire [1:0]  previous_index = cfg_four_buffers ? quarter_before : third_before;
    wire [19:0] current_select = cfg_bases[current_index * 20 +: 20];
    wire [19:0] previous_select = cfg_bases[previous_index * 20 +: 20];

    // Occupancy
    wire [2:0]  allocate_next = allocate_pointer + {2'd0, frame_start};
    wire [2:0]  free_next = free_pointer + {2'd0, end_accepted};
    wire [2:0]  in_use_next = allocate_next - free_next;
    wire [1:0]  last_started = allocate_pointer[1:0] - 2'd1;
    wire [1:0]  retiring = retire_pointer[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_pointer <= 3'd0;
            end_pointer <= 3'd0;
            retire_pointer <= 3'd0;
            free_pointer <= 3'd0;
            buffer_third <= 2'd0;
            free_flag <= 1'b1;
            flight_flag <= 1'b0;
        end else begin
            allocate_pointer <= allocate_next;
            free_pointer <= free_next;
            free_flag <= (in_use_next != 3'd4);
            flight_flag <= (in_use_next != 3'd0);
            if (end_pushed) begin
                end_pointer <= end_pointer + 3'd1;
            end
            if (end_sent) begin
                retire_pointer <= retire_pointer + 3'd1;
            end
            if (frame_start) begin
                buffer_third <= (buffer_third == 2'd2) ? 2'd0 : buffer_third + 2'd1;
            end
        end
    end

    // Frame fields, copied at the start
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                number[k] <= 11'd0;
                current[k] <= 20'd0;
                previous[k] <= 20'd0;
                pitch[k] <= 12'd0;
            end
        end else if (frame_start) begin
            number[newest] <= frame_number;
            current[newest] <= current_select;
            previous[newest] <= previous_select;
            pitch[newest] <= cfg_stride;
        end
    end

    // Flags
    // A framing error arrives with the end of the newest frame, which may
    // coincide with the start of the next one, so it goes to the context
    // allocated before this cycle.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (k = 0; k < 4; k = k + 1) begin
                framing_error[k] <= 1'b0;
                dropped[k] <= 1'b0;
            end
        end else begin
            if (frame_start) begin
                framing_error[newest] <= 1'b0;
                dropped[newest] <= 1'b0;
            end
            if (frame_done & frame_error) begin
                framing_error[last_started] <= 1'b1;
            end
            if (record_dropped) begin
                dropped[dropped_context] <= 1'b1;
            end
        end
    end

    // Counts of the frame being retired, saturating
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_error <= 1'b0;
            sent_count <= 10'd0;
            rejected_count <= 10'd0;
        end else if (end_sent) begin
            memory_error <= 1'b0;
            sent_count <= 10'd0;
            rejected_count <= 10'd0;
        end else begin
            if (record_memory_error) begin
                memory_error <= 1'b1;
            end
            if (record_passed & (sent_count != 10'h3ff)) begin
                sent_count <= sent_count + 10'd1;
            end
            if (record_rejected & (rejected_count != 10'h3ff)) begin
                rejected_count <= rejected_count + 10'd1;
            end
        end
    end

    // Read ports
    wire [10:0] end_flags = {8'd0, memory_error, dropped[retiring], framing_error[retiring]};

    assign current_base = current[read_context];
    assign previous_base = previous[read_context];
    assign stride = pitch[read_context];
    assign retire_context = retiring;
    assign retire_end_pushed = (end_pointer != retire_pointer);
    assign end_record = {rejected_count, sent_count, end_flags, number[retiring], end_flags, number[retiring]};
    assign unsent = allocate_pointer - retire_pointer;
    assign context_free = free_flag;
    assign frame_in_flight = flight_flag;

endmodule
