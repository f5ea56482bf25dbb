// One-line scroll of a 1920x1080 text screen at the 120 Hz frame cadence, against a memory of limited rate
`timescale 1ns/1ps

module mwd_scroll_tb;

    // Screen and cadence of the 133.33 MHz grade
    localparam real    PERIOD_NS       = 7.5;
    localparam int     WIDTH           = 1920;
    localparam int     HEIGHT          = 1080;
    localparam int     ROW_BEATS       = WIDTH / 2;
    localparam int     FRAME_BEATS     = ROW_BEATS * HEIGHT;
    localparam longint CADENCE         = 1111111;
    localparam int     LINE_ROWS       = 16;

    // A frame boundary may stall the input for two cycles. A start that
    // waits for a frame context shows as a longer stall before the beat
    // after the two that the input buffer takes.
    localparam int     BOUNDARY_STALLS = 2;
    localparam int     START_BEATS     = 3;

    // Memory
    localparam int     BUFFERS         = 4;
    localparam int     STRIDE          = WIDTH * 4;
    localparam int     REGION          = STRIDE * HEIGHT;
    localparam longint RATE_ONE        = 1000000;

    // Registers
    localparam logic [11:0] REG_CTRL       = 12'h004;
    localparam logic [11:0] REG_FRAME_SIZE = 12'h008;
    localparam logic [11:0] REG_TRACK      = 12'h00C;
    localparam logic [11:0] REG_FB_STRIDE  = 12'h010;
    localparam logic [11:0] REG_FB_COUNT   = 12'h014;
    localparam logic [11:0] REG_FB_BASE0   = 12'h020;
    localparam logic [11:0] REG_STATUS     = 12'h040;
    localparam logic [11:0] REG_COUNTERS   = 12'h044;

    localparam logic [23:0] PAPER = 24'hFAFAF6;

    typedef struct {
        logic [31:0] address;
        int          beats;
        longint      due;
    } burst_t;

    // DUT ports
    logic         clk;
    logic         rst_n;
    logic         clk_ctl;
    logic         rst_ctl_n;
    logic         scan_en;
    logic         test_mode;
    logic [20:0]  scan_in;
    wire  [20:0]  scan_out;

    logic [47:0]  pix_tdata;
    logic         pix_tvalid;
    wire          pix_tready;
    logic         pix_tuser;
    logic         pix_tlast;

    wire  [63:0]  rec_tdata;
    wire          rec_tvalid;
    logic         rec_tready;
    wire          rec_tlast;

    wire  [31:0]  mem_araddr;
    wire  [7:0]   mem_arlen;
    wire          mem_arvalid;
    logic         mem_arready;
    logic [127:0] mem_rdata;
    logic [1:0]   mem_rresp;
    logic         mem_rlast;
    logic         mem_rvalid;
    wire          mem_rready;

    logic [11:0]  csr_awaddr;
    logic         csr_awvalid;
    wire          csr_awready;
    logic [31:0]  csr_wdata;
    logic [3:0]   csr_wstrb;
    logic         csr_wvalid;
    wire          csr_wready;
    wire  [1:0]   csr_bresp;
    wire          csr_bvalid;
    logic         csr_bready;
    logic [11:0]  csr_araddr;
    logic         csr_arvalid;
    wire          csr_arready;
    wire  [31:0]  csr_rdata;
    wire  [1:0]   csr_rresp;
    wire          csr_rvalid;
    logic         csr_rready;

    ketch_mwd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_ctl     (clk_ctl),
        .rst_ctl_n   (rst_ctl_n),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tready  (pix_tready),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
        .rec_tdata   (rec_tdata),
        .rec_tvalid  (rec_tvalid),
        .rec_tready  (rec_tready),
        .rec_tlast   (rec_tlast),
        .mem_araddr  (mem_araddr),
        .mem_arlen   (mem_arlen),
        .mem_arvalid (mem_arvalid),
        .mem_arready (mem_arready),
        .mem_rdata   (mem_rdata),
        .mem_rresp   (mem_rresp),
        .mem_rlast   (mem_rlast),
        .mem_rvalid  (mem_rvalid),
        .mem_rready  (mem_rready),
        .csr_awaddr  (csr_awaddr),
        .csr_awvalid (csr_awvalid),
        .csr_awready (csr_awready),
        .csr_wdata   (csr_wdata),
        .csr_wstrb   (csr_wstrb),
        .csr_wvalid  (csr_wvalid),
        .csr_wready  (csr_wready),
        .csr_bresp   (csr_bresp),
        .csr_bvalid  (csr_bvalid),
        .csr_bready  (csr_bready),
        .csr_araddr  (csr_araddr),
        .csr_arvalid (csr_arvalid),
        .csr_arready (csr_arready),
        .csr_rdata   (csr_rdata),
        .csr_rresp   (csr_rresp),
        .csr_rvalid  (csr_rvalid),
        .csr_rready  (csr_rready)
    );

    // Run settings
    int          frame_count;
    bit          grain;
    logic [15:0] track;
    real         mem_rate;
    longint      rate_ppm;
    int          mem_latency;
    int          mem_outstanding;

    longint      cycle;
    bit          running;
    bit          failed;
    bit          stopped;
    int          failures;

    // Pixel source
    int          src_frame;
    bit          src_active;
    int          src_row;
    int          src_beat;
    longint      next_cadence;

    // Frames as the ports see them
    int          frames_started;
    int          frames_ended;
    longint      taken_in_frame;
    int          most_in_flight;
    longint      start_cycle [$];
    longint      last_beat_cycle [$];
    int          start_stalls [$];
    int          frame_stalls [$];
    int          in_flight_at_start [$];
    longint      end_lag [$];
    longint      verify_beats [$];
    int          end_flags [$];
    int          buffer_frame [0:BUFFERS-1];
    logic [31:0] buffer_base [0:BUFFERS-1];

    // Memory model
    burst_t      bursts [$];
    int          burst_beat;
    longint      credit;
    longint      beats_total;
    longint      due_cycles;
    longint      beats_since_end;
    int          normal_records;

    logic [21:0] strokes_at [0:8][0:6];
    logic [23:0] inks [0:5];

    // Clocks, clk_ctl at half the rate with coinciding rising edges
    initial begin
        clk = 1'b0;
        clk_ctl = 1'b0;
        forever begin
            #(PERIOD_NS / 2.0);
            clk = 1'b1;
            clk_ctl = ~clk_ctl;
            #(PERIOD_NS / 2.0);
            clk = 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Text

    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] h;
        h = value ^ (value >> 16);
        h = h * 32'h7FEB352D;
        h = h ^ (h >> 15);
        h = h * 32'h846CA68B;
        return h ^ (h >> 16);
    endfunction

    // Glyphs are drawn from up to 22 strokes between nodes three columns and
    // two rows apart, in columns 0 to 6 and rows 3 to 11 of an 8x16 cell, so
    // one blank column separates two glyphs.
    function automatic void build_font();
        for (int y = 0; y < 9; y++)
            for (int x = 0; x < 7; x++) begin
                int i;
                int j;
                logic [21:0] strokes;
                i = x / 3;
                j = y / 2;
                strokes = '0;
                if (y % 2 == 0 && x % 3 != 0) strokes[2 * j + i] = 1'b1;
                if (x % 3 == 0 && y % 2 != 0) strokes[10 + 4 * i + j] = 1'b1;
                if (x % 3 == 0 && y % 2 == 0) begin
                    if (i > 0) strokes[2 * j + i - 1] = 1'b1;
                    if (i < 2) strokes[2 * j + i] = 1'b1;
                    if (j > 0) strokes[10 + 4 * i + j - 1] = 1'b1;
                    if (j < 4) strokes[10 + 4 * i + j] = 1'b1;
                end
                strokes_at[y][x] = strokes;
            end
        inks = '{24'h181818, 24'h181818, 24'h181818, 24'h143CA0, 24'h961E28, 24'h146E32};
    endfunction

    // One glyph in eight is a space
    function automatic logic [23:0] page_pixel(input int x, input int page_row);
        int line;
        int cell_x;
        int cell_y;
        logic [31:0] h;
        logic [21:0] strokes;
        line = page_row / LINE_ROWS;
        cell_x = x % 8;
        cell_y = page_row % LINE_ROWS - 3;
        if (cell_x > 6 || cell_y < 0 || cell_y > 8) return PAPER;
        h = mix(32'(line) * 32'h9E3779B1 + 32'(x / 8) * 32'h85EBCA77 + 32'h1234);
        if (h[2:0] == 3'd0) return PAPER;
        strokes = 22'(mix(h) & mix(h ^ 32'h5BD1E995));
        return |(strokes & strokes_at[cell_y][cell_x]) ? inks[(h >> 3) % 6] : PAPER;
    endfunction

    // Frame N shows the page from line N on, so every frame is the one
    // before it scrolled up by a line of text. With +grain the paper's low
    // colour bits vary from pixel to pixel, which keeps marks on it from
    // hashing alike at the shifts the window hash cannot tell apart.
    function automatic logic [23:0] frame_pixel(input int frame, input int x, input int y);
        logic [23:0] pixel;
        int page_row;
        page_row = y + LINE_ROWS * frame;
        pixel = page_pixel(x, page_row);
        if (grain && pixel == PAPER)
            pixel = PAPER ^ 24'(mix(32'(page_row) * 32'h9E3779B1 + 32'(x) * 32'h85EBCA77 + 32'h77) & 32'h030303);
        return pixel;
    endfunction

    // ------------------------------------------------------------------
    // Reports

    function automatic void fail(input string reason);
        failures++;
        failed = 1'b1;
        $display("FAIL %s (cycle %0d)", reason, cycle);
    endfunction

    // ------------------------------------------------------------------
    // Every model steps in this block, in a fixed order

    always @(posedge clk) begin
        if (running) begin
            source_step();
            sink_step();
            memory_step();
            cycle++;
        end
    end

    // ------------------------------------------------------------------
    // Pixel source: a frame every CADENCE cycles, a beat every cycle within it

    task automatic source_step();
        int f;
        f = src_frame - (src_active ? 0 : 1);
        if (pix_tvalid && pix_tready) beat_taken();
        else if (pix_tvalid) begin
            frame_stalls[f]++;
            if (taken_in_frame < START_BEATS) start_stalls[f]++;
        end
        if (!pix_tvalid || pix_tready) present_beat();
    endtask

    function automatic void beat_taken();
        int f;
        f = src_frame - (src_active ? 0 : 1);
        if (taken_in_frame == 0) begin
            in_flight_at_start[f] = frames_started - frames_ended;
            if (in_flight_at_start[f] > most_in_flight) most_in_flight = in_flight_at_start[f];
            frames_started++;
        end
        taken_in_frame++;
        if (taken_in_frame == START_BEATS && start_stalls[f] > BOUNDARY_STALLS) begin
            fail($sformatf("start of frame %0d held for %0d cycles with %0d frames in flight", f,
                           start_stalls[f], in_flight_at_start[f]));
            stopped = 1'b1;
        end
        if (taken_in_frame == FRAME_BEATS) last_beat_cycle[f] = cycle;
    endfunction

    task automatic present_beat();
        int x;
        if (!src_active && src_frame < frame_count && cycle >= next_cadence) start_frame();
        if (!src_active) begin
            pix_tvalid <= 1'b0;
            return;
        end
        x = 2 * src_beat;
        pix_tvalid <= 1'b1;
        pix_tdata <= {frame_pixel(src_frame, x + 1, src_row), frame_pixel(src_frame, x, src_row)};
        pix_tuser <= src_row == 0 && src_beat == 0;
        pix_tlast <= src_beat == ROW_BEATS - 1;
        src_beat++;
        if (src_beat == ROW_BEATS) begin
            src_beat = 0;
            src_row++;
        end
        if (src_row == HEIGHT) begin
            src_active = 1'b0;
            src_frame++;
        end
    endtask

    // Capture writes the frame into its buffer from its start on. The two
    // frames that read that buffer must have sent their frame-end records.
    function automatic void start_frame();
        int k;
        k = src_frame % BUFFERS;
        if (cycle > next_cadence)
            fail($sformatf("start of frame %0d offered %0d cycles after its cadence cycle, behind frame %0d",
                           src_frame, cycle - next_cadence, src_frame - 1));
        if (src_frame >= BUFFERS && frames_ended <= src_frame - BUFFERS + 1)
            fail($sformatf("frame %0d overwrites buffer %0d, which frames %0d and %0d read, with frames %0d to %0d in flight",
                           src_frame, k, src_frame - BUFFERS, src_frame - BUFFERS + 1, frames_ended, src_frame - 1));
        buffer_frame[k] = src_frame;
        start_cycle.push_back(cycle);
        last_beat_cycle.push_back(-1);
        start_stalls.push_back(0);
        frame_stalls.push_back(0);
        in_flight_at_start.push_back(0);
        src_active = 1'b1;
        src_row = 0;
        src_beat = 0;
        taken_in_frame = 0;
        next_cadence += CADENCE;
    endfunction

    // ------------------------------------------------------------------
    // Record sink, always ready

    task automatic sink_step();
        int number;
        if (rst_n && rec_tvalid && rec_tready) begin
            if (!rec_tlast) begin
                normal_records++;
            end else begin
                number = int'(rec_tdata[10:0]);
                if (number != frames_ended % 2048)
                    fail($sformatf("frame-end record of frame %0d where frame %0d was due", number, frames_ended));
                end_lag.push_back(cycle - last_beat_cycle[frames_ended]);
                verify_beats.push_back(beats_since_end);
                end_flags.push_back(int'(rec_tdata[21:11]));
                $display("FRAME %0d start %0d in_flight %0d start_stalls %0d stalls %0d end_lag %0d verify_beats %0d sent %0d rejected %0d flags %0d",
                         frames_ended, start_cycle[frames_ended], in_flight_at_start[frames_ended],
                         start_stalls[frames_ended], frame_stalls[frames_ended], end_lag[frames_ended],
                         beats_since_end, rec_tdata[53:44], rec_tdata[63:54], rec_tdata[21:11]);
                beats_since_end = 0;
                frames_ended++;
            end
        end
        rec_tready <= 1'b1;
    endtask

    // ------------------------------------------------------------------
    // Memory: AXI4 read slave with a fixed latency, in order, whose data
    // channel gives a beat only while it has a beat of credit. The credit
    // grows by the rate every cycle and is cut to one beat after the
    // cycle's beat has taken its share, so that an idle memory saves no
    // more than one beat.

    function automatic bit locate(input logic [31:0] address, output int k, output int x, output int y);
        longint offset;
        for (int i = 0; i < BUFFERS; i++) begin
            offset = longint'(address) - longint'(buffer_base[i]);
            if (offset >= 0 && offset < REGION) begin
                k = i;
                y = int'(offset / STRIDE);
                x = int'((offset % STRIDE) / 4);
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic logic [31:0] memory_word(input logic [31:0] address);
        int k;
        int x;
        int y;
        if (!locate(address, k, x, y) || buffer_frame[k] < 0) return 32'hDEAD_0000 ^ address;
        return {8'(x) ^ 8'hA7, frame_pixel(buffer_frame[k], x, y)};
    endfunction

    task automatic memory_step();
        burst_t b;
        int k;
        int x;
        int y;
        logic [127:0] data;

        if (mem_arvalid && mem_arready) begin
            b.address = mem_araddr;
            b.beats = int'(mem_arlen) + 1;
            b.due = cycle + mem_latency;
            if (!locate(mem_araddr, k, x, y) || x + 4 * b.beats > WIDTH)
                fail($sformatf("burst of %0d beats at %h outside every frame", b.beats, mem_araddr));
            else if (buffer_frame[k] < 0)
                fail($sformatf("burst at %h reads buffer %0d, which holds no frame", mem_araddr, k));
            bursts.push_back(b);
        end
        mem_arready <= bursts.size() < mem_outstanding;

        if (mem_rvalid && !mem_rready) fail("mem_rready low with read data waiting");
        if (mem_rvalid && mem_rready) begin
            beats_total++;
            beats_since_end++;
            burst_beat++;
            if (burst_beat == bursts[0].beats) begin
                void'(bursts.pop_front());
                burst_beat = 0;
            end
        end

        credit += rate_ppm;
        if (bursts.size() > 0 && bursts[0].due <= cycle) due_cycles++;
        if (!mem_rvalid || mem_rready) begin
            if (bursts.size() > 0 && bursts[0].due <= cycle && credit >= RATE_ONE) begin
                b = bursts[0];
                for (int j = 0; j < 4; j++) data[32 * j +: 32] = memory_word(b.address + 32'(16 * burst_beat + 4 * j));
                credit -= RATE_ONE;
                mem_rvalid <= 1'b1;
                mem_rdata <= data;
                mem_rresp <= 2'b00;
                mem_rlast <= burst_beat == b.beats - 1;
            end else begin
                mem_rvalid <= 1'b0;
                mem_rlast <= 1'b0;
            end
        end
        if (credit > RATE_ONE) credit = RATE_ONE;
    endtask

    // ------------------------------------------------------------------
    // Control port, one transfer at a time

    task automatic csr_write(input logic [11:0] address, input logic [31:0] data);
        bit address_taken;
        bit data_taken;
        @(posedge clk_ctl);
        csr_awaddr <= address;
        csr_awvalid <= 1'b1;
        csr_wdata <= data;
        csr_wstrb <= 4'hF;
        csr_wvalid <= 1'b1;
        csr_bready <= 1'b1;
        address_taken = 1'b0;
        data_taken = 1'b0;
        while (!(address_taken && data_taken)) begin
            @(posedge clk_ctl);
            if (csr_awvalid && csr_awready) begin
                address_taken = 1'b1;
                csr_awvalid <= 1'b0;
            end
            if (csr_wvalid && csr_wready) begin
                data_taken = 1'b1;
                csr_wvalid <= 1'b0;
            end
        end
        do @(posedge clk_ctl); while (!csr_bvalid);
        csr_bready <= 1'b0;
        if (csr_bresp != 2'b00) fail($sformatf("write to 0x%03h answered %0d", address, csr_bresp));
    endtask

    task automatic csr_read(input logic [11:0] address, output logic [31:0] data);
        @(posedge clk_ctl);
        csr_araddr <= address;
        csr_arvalid <= 1'b1;
        csr_rready <= 1'b1;
        do @(posedge clk_ctl); while (!csr_arready);
        csr_arvalid <= 1'b0;
        do @(posedge clk_ctl); while (!csr_rvalid);
        csr_rready <= 1'b0;
        data = csr_rdata;
    endtask

    // ------------------------------------------------------------------
    // Results

    task automatic report();
        longint beats_sum;
        longint beats_least;
        longint beats_most;
        longint lag_most;
        int lag_frame;
        int measured;
        int dropping;
        real growth;
        int half;
        logic [31:0] counters [0:10];
        string names [0:10] = '{"FRAMES", "FRAMING_ERRORS", "DROPPED_BEATS", "INSERT_DROPS", "CANDIDATE_DROPS",
                                "MERGE_BYPASSES", "RECORD_DROPS", "RECORDS_SENT", "RECORDS_REJECTED",
                                "MEMORY_ERRORS", "STALL_CYCLES"};

        // The first frame has no previous one and verifies nothing
        beats_sum = 0;
        beats_least = -1;
        beats_most = 0;
        measured = 0;
        for (int f = 1; f < verify_beats.size(); f++) begin
            beats_sum += verify_beats[f];
            if (beats_least < 0 || verify_beats[f] < beats_least) beats_least = verify_beats[f];
            if (verify_beats[f] > beats_most) beats_most = verify_beats[f];
            measured++;
        end
        dropping = 0;
        foreach (end_flags[f]) if (end_flags[f] & 2) dropping++;
        lag_most = 0;
        lag_frame = 0;
        foreach (end_lag[f])
            if (end_lag[f] > lag_most) begin
                lag_most = end_lag[f];
                lag_frame = f;
            end

        // Growth of the lag, the mean of the second half against the first
        // half's after frame 1
        growth = 0.0;
        half = (end_lag.size() - 1) / 2;
        if (half >= 2) begin
            real early;
            real late;
            early = 0.0;
            late = 0.0;
            for (int f = 1; f < 1 + half; f++) early += real'(end_lag[f]);
            for (int f = end_lag.size() - half; f < end_lag.size(); f++) late += real'(end_lag[f]);
            growth = (late - early) / real'(half) / real'(end_lag.size() - half - 1);
        end

        for (int i = 0; i < 11; i++) csr_read(12'(REG_COUNTERS + 4 * i), counters[i]);
        for (int i = 0; i < 11; i++) $display("COUNTER %s %0d", names[i], counters[i]);

        $display("FIGURE mem_rate %0.4f", mem_rate);
        $display("FIGURE frames %0d of %0d ended", frames_ended, frame_count);
        if (measured > 0)
            $display("FIGURE verify_beats_per_frame %0d (frames 1 to %0d, least %0d, most %0d)",
                     beats_sum / measured, measured, beats_least, beats_most);
        if (measured > 0)
            $display("FIGURE verify_beats_per_cadence %0.4f", real'(beats_sum) / real'(measured) / real'(CADENCE));
        $display("FIGURE worst_backlog %0d cycles from the last beat of frame %0d to its frame-end record (%0.3f frames)",
                 lag_most, lag_frame, real'(lag_most) / real'(CADENCE));
        $display("FIGURE backlog_growth %0.0f cycles a frame", growth);
        $display("FIGURE most_frames_in_flight %0d at a start of frame", most_in_flight);
        $display("FIGURE frames_with_record_drops %0d of %0d", dropping, end_flags.size());
        $display("FIGURE read_beats %0d in %0d cycles with a beat due (%0.4f a cycle), normal records %0d",
                 beats_total, due_cycles, real'(beats_total) / real'(due_cycles > 0 ? due_cycles : 1), normal_records);
    endtask

    // ------------------------------------------------------------------
    // Main sequence

    initial begin
        logic [31:0] status;

        if (!$value$plusargs("frames=%d", frame_count)) frame_count = 40;
        if (!$value$plusargs("track=%h", track)) track = 16'h2040;
        grain = $test$plusargs("grain");
        if (!$value$plusargs("mem_rate=%f", mem_rate)) mem_rate = 1.0;
        if (!$value$plusargs("mem_latency=%d", mem_latency)) mem_latency = 40;
        if (!$value$plusargs("mem_outstanding=%d", mem_outstanding)) mem_outstanding = 16;
        rate_ppm = longint'(mem_rate * real'(RATE_ONE));
        if (rate_ppm <= 0 || rate_ppm > RATE_ONE || frame_count < 2) begin
            $display("FAIL unusable +mem_rate=%0.4f or +frames=%0d", mem_rate, frame_count);
            $error("unusable plusargs");
            $finish;
        end
        $display("RUN %0dx%0d one-line scroll of text on %s paper, TRACK %04h, %0d frames every %0d cycles of %0.1f ns, memory %0.4f beats a cycle, latency %0d, %0d bursts outstanding",
                 WIDTH, HEIGHT, grain ? "grained" : "plain", track, frame_count, CADENCE, PERIOD_NS, mem_rate,
                 mem_latency, mem_outstanding);

        build_font();
        buffer_base = '{32'h1000_0000, 32'h1200_0000, 32'h1400_0000, 32'h1600_0000};
        for (int k = 0; k < BUFFERS; k++) buffer_frame[k] = -1;
        credit = RATE_ONE;

        rst_n = 1'b0;
        rst_ctl_n = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        pix_tvalid = 1'b0;
        pix_tdata = '0;
        pix_tuser = 1'b0;
        pix_tlast = 1'b0;
        rec_tready = 1'b0;
        mem_arready = 1'b0;
        mem_rvalid = 1'b0;
        mem_rdata = '0;
        mem_rresp = 2'b00;
        mem_rlast = 1'b0;
        csr_awvalid = 1'b0;
        csr_wvalid = 1'b0;
        csr_bready = 1'b0;
        csr_arvalid = 1'b0;
        csr_rready = 1'b0;
        csr_awaddr = '0;
        csr_wdata = '0;
        csr_wstrb = '0;
        csr_araddr = '0;

        // Both resets released together, on a cycle in which clk_ctl is low
        repeat (16) @(posedge clk);
        @(negedge clk);
        while (clk_ctl != 1'b0) @(negedge clk);
        rst_n = 1'b1;
        rst_ctl_n = 1'b1;

        csr_write(REG_FRAME_SIZE, {5'd0, 11'(HEIGHT), 9'd0, 7'(WIDTH / 16)});
        csr_write(REG_TRACK, {16'd0, track});
        csr_write(REG_FB_STRIDE, 32'(STRIDE));
        csr_write(REG_FB_COUNT, 32'h1);
        for (int k = 0; k < BUFFERS; k++) csr_write(12'(REG_FB_BASE0 + 4 * k), buffer_base[k]);
        csr_write(REG_CTRL, 32'h1);

        // The input buffer takes beats during the table clear, so wait for STATUS[16]
        do csr_read(REG_STATUS, status); while (status[16]);

        @(negedge clk);
        cycle = 0;
        next_cadence = 0;
        running = 1'b1;

        // Every frame at its cadence, then the last frame-end record
        wait (stopped || frames_ended == frame_count || cycle > longint'(frame_count + 8) * CADENCE);
        if (!stopped && frames_ended < frame_count)
            fail($sformatf("%0d of %0d frame-end records after %0d cycles", frames_ended, frame_count, cycle));
        if (!stopped && src_frame > 0 && taken_in_frame < START_BEATS && start_stalls[src_frame - 1] > BOUNDARY_STALLS)
            fail($sformatf("start of frame %0d still held after %0d cycles", src_frame - 1, start_stalls[src_frame - 1]));
        if (!stopped && last_beat_cycle[frame_count - 1] - start_cycle[frame_count - 1] >= CADENCE)
            fail($sformatf("frame %0d took %0d cycles", frame_count - 1, last_beat_cycle[frame_count - 1] - start_cycle[frame_count - 1]));
        running = 1'b0;
        report();
        if (failed) begin
            $display("RESULT FAIL: %0d failures at %0.4f beats a cycle", failures, mem_rate);
            $error("scroll run failed");
        end else begin
            $display("RESULT PASS: every start of frame on its cadence cycle at %0.4f beats a cycle", mem_rate);
        end
        $finish;
    end

endmodule
