// Front-end requests of frames ended by framing errors, against the reference model's
`timescale 1ns/1ps

module mwd_word_cut_tb;

    localparam real PERIOD_NS     = 8.333;
    localparam int  MAX_FRAMES    = 128;
    localparam int  MAX_REQUESTS  = 16384;
    localparam int  HEADER_WORDS  = 4;
    localparam int  FRAME_WORDS   = 7;
    localparam int  REQUEST_WORDS = 4;
    localparam int  PASSES        = 2;
    localparam int  DRAIN_CYCLES  = 2000;

    localparam int  CLEAN = 0;
    localparam int  USER  = 1;
    localparam int  SHORT = 2;
    localparam int  LONG  = 3;

    typedef struct {
        bit          valid;
        bit          user;
        bit          last;
        logic [47:0] data;
        int          frame;
    } item_t;

    // DUT ports
    logic         clk;
    logic         rst_n;
    logic [47:0]  pix_tdata;
    logic         pix_tvalid;
    wire          pix_tready;
    logic         pix_tuser;
    logic         pix_tlast;
    logic         advance;
    wire          frame_start;
    wire  [10:0]  frame_number;
    wire          frame_done;
    wire          frame_error;
    wire          win0_valid;
    wire          win0_lookup;
    wire          win0_insert;
    wire  [31:0]  win0_hash;
    wire  [10:0]  win0_x;
    wire  [10:0]  win0_y;
    wire          win1_valid;
    wire          win1_lookup;
    wire          win1_insert;
    wire  [31:0]  win1_hash;
    wire  [10:0]  win1_x;
    wire  [10:0]  win1_y;
    wire          win_end;
    wire  [1:0]   win_gen;
    wire  [10:0]  raster_y;
    wire  [7:0]   close_rows;
    wire  [7:0]   join_gap;
    wire          framing_error_event;
    wire          dropped_beat_event;
    wire          stall_event;

    // Case data
    string        data_dir;
    logic [31:0]  frame_words [0:HEADER_WORDS + FRAME_WORDS * MAX_FRAMES - 1];
    logic [31:0]  request_words [0:REQUEST_WORDS * MAX_REQUESTS - 1];
    int           width;
    int           height;
    int           frame_count;
    int           request_total;
    logic [31:0]  content [MAX_FRAMES];
    int           kind [MAX_FRAMES];
    int           cut_row [MAX_FRAMES];
    int           cut_beat [MAX_FRAMES];
    int           idle_after [MAX_FRAMES];
    int           dropped_after [MAX_FRAMES];
    int           expected [MAX_FRAMES];
    int           first_request [MAX_FRAMES];

    // Source
    item_t        items [$];
    int           pass_start [PASSES];
    int           head;
    bit           shown;
    int           stretch;

    // Results of every frame of both passes
    int           stalls [PASSES * MAX_FRAMES];
    int           matched [PASSES * MAX_FRAMES];
    int           cut_matched [PASSES * MAX_FRAMES];
    int           missing [PASSES * MAX_FRAMES];
    int           cut_missing [PASSES * MAX_FRAMES];
    int           extra [PASSES * MAX_FRAMES];
    int           wrong [PASSES * MAX_FRAMES];
    int           received [PASSES * MAX_FRAMES];
    int           flagged [PASSES * MAX_FRAMES];

    // Requests of the open output frame, by position
    logic [33:0]  seen [int];
    int           out_frame;
    int           started;
    int           order_errors;
    int           failures;
    longint       cycle;
    bit           running;

    mwd_front_end_proof dut (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .test_mode           (1'b0),
        .pix_tdata           (pix_tdata),
        .pix_tvalid          (pix_tvalid),
        .pix_tready          (pix_tready),
        .pix_tuser           (pix_tuser),
        .pix_tlast           (pix_tlast),
        .cfg_enable          (1'b1),
        .cfg_width_tiles     (7'(width / 16)),
        .cfg_height          (11'(height)),
        .cfg_close_rows      (8'h30),
        .cfg_join_gap        (8'h20),
        .context_free        (1'b1),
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
        .raster_y            (raster_y),
        .close_rows          (close_rows),
        .join_gap            (join_gap),
        .framing_error_event (framing_error_event),
        .dropped_beat_event  (dropped_beat_event),
        .stall_event         (stall_event)
    );

    initial begin
        clk = 1'b0;
        forever #(PERIOD_NS / 2.0) clk = ~clk;
    end

    // ------------------------------------------------------------------
    // Reports

    function automatic void fail(input string reason);
        failures++;
        $display("ERROR %s (cycle %0d)", reason, cycle);
    endfunction

    task automatic stop(input string reason);
        fail(reason);
        $display("RESULT FAIL");
        $error("word cut: %s", reason);
        $finish;
    endtask

    function automatic int row_beats();
        return width / 2;
    endfunction

    // Beats of the offending row that a cut frame takes
    function automatic int taken(input int k);
        return kind[k] == LONG ? row_beats() - 1 : cut_beat[k];
    endfunction

    function automatic bit in_cut_word(input int k, input int x, input int y);
        return kind[k] != CLEAN && taken(k) % 4 != 0 && y == cut_row[k] && x >= 8 * (taken(k) / 4);
    endfunction

    function automatic string frame_name(input int k);
        string text;
        if (kind[k] == CLEAN) return "clean";
        case (kind[k])
            USER:    text = "pix_tuser";
            SHORT:   text = "short line";
            default: text = "long line";
        endcase
        text = $sformatf("%s at row %0d beat %0d (lane %0d, %s)", text, cut_row[k], cut_beat[k], cut_beat[k] % 4,
                         cut_beat[k] >= row_beats() - 4 ? "last word" : "mid-row");
        if (idle_after[k] > 0) return $sformatf("%s, %0d idle cycles after", text, idle_after[k]);
        if (dropped_after[k] > 0) return $sformatf("%s, %0d beats dropped after", text, dropped_after[k]);
        return {text, ", next start at once"};
    endfunction

    // ------------------------------------------------------------------
    // Case data

    task automatic load_case();
        int sum;
        $readmemh({data_dir, "/frames.hex"}, frame_words);
        $readmemh({data_dir, "/requests.hex"}, request_words);

        for (int i = 0; i < HEADER_WORDS; i++)
            if ($isunknown(frame_words[i])) stop($sformatf("%s/frames.hex is missing or has no header", data_dir));
        width = int'(frame_words[0]);
        height = int'(frame_words[1]);
        frame_count = int'(frame_words[2]);
        request_total = int'(frame_words[3]);
        if (width < 16 || width > 1920 || width % 16 != 0 || height < 16 || height > 1200)
            stop($sformatf("frame size %0d x %0d out of range", width, height));
        if (frame_count < 1 || frame_count > MAX_FRAMES || request_total < 1 || request_total > MAX_REQUESTS)
            stop($sformatf("%0d frames and %0d requests do not fit the bench", frame_count, request_total));

        sum = 0;
        for (int k = 0; k < frame_count; k++) begin
            int base;
            base = HEADER_WORDS + FRAME_WORDS * k;
            for (int i = 0; i < FRAME_WORDS; i++)
                if ($isunknown(frame_words[base + i])) stop($sformatf("frames.hex ends before frame %0d", k));
            content[k] = frame_words[base];
            kind[k] = int'(frame_words[base + 1]);
            cut_row[k] = int'(frame_words[base + 2]);
            cut_beat[k] = int'(frame_words[base + 3]);
            idle_after[k] = int'(frame_words[base + 4]);
            dropped_after[k] = int'(frame_words[base + 5]);
            expected[k] = int'(frame_words[base + 6]);
            first_request[k] = sum;
            sum += expected[k];
            if (kind[k] > LONG || cut_row[k] >= height || cut_beat[k] >= row_beats() || expected[k] == 0)
                stop($sformatf("frame %0d of frames.hex is unusable", k));
            if (kind[k] == USER && dropped_after[k] != 0)
                stop($sformatf("frame %0d drops beats after a pix_tuser cut, which would be taken", k));
        end
        if ($isunknown(frame_words[HEADER_WORDS + FRAME_WORDS * frame_count - 1]) ||
            (frame_count < MAX_FRAMES && !$isunknown(frame_words[HEADER_WORDS + FRAME_WORDS * frame_count])))
            stop("frames.hex does not hold the number of frames that its header gives");
        if (sum != request_total)
            stop($sformatf("frames.hex lists %0d requests by frame and %0d in all", sum, request_total));
        if ($isunknown(request_words[REQUEST_WORDS * request_total - 1]) ||
            (request_total < MAX_REQUESTS && !$isunknown(request_words[REQUEST_WORDS * request_total])))
            stop($sformatf("%s/requests.hex does not hold %0d requests", data_dir, request_total));
    endtask

    // ------------------------------------------------------------------
    // Stream

    // The same pixel hash as the case generator's
    function automatic logic [31:0] mix(input logic [31:0] value);
        logic [31:0] h;
        h = value ^ (value >> 16);
        h = h * 32'h7FEB352D;
        h = h ^ (h >> 15);
        h = h * 32'h846CA68B;
        return h ^ (h >> 16);
    endfunction

    function automatic logic [23:0] pixel(input logic [31:0] seed, input int x, input int y);
        return 24'(mix(mix(seed) + (32'(y) << 11) + 32'(x)));
    endfunction

    function automatic void add_beat(input int n, input int y, input int b, input bit user, input bit last);
        item_t item;
        int k;
        k = n % frame_count;
        item.valid = 1'b1;
        item.user = user;
        item.last = last;
        item.data = {pixel(content[k], 2 * b + 1, y), pixel(content[k], 2 * b, y)};
        item.frame = n;
        items.push_back(item);
    endfunction

    function automatic void add_idle(input int n);
        item_t item;
        item.valid = 1'b0;
        item.user = 1'b0;
        item.last = 1'b0;
        item.data = '0;
        item.frame = n;
        items.push_back(item);
    endfunction

    // A pix_tuser cut offers no offending beat of its own, since the next
    // frame's first beat is that beat.
    function automatic void add_frame(input int n);
        int k;
        int y;
        int b;
        bit cut;
        k = n % frame_count;
        cut = 1'b0;
        for (y = 0; y < height && !cut; y++)
            for (b = 0; b < row_beats() && !cut; b++) begin
                if (kind[k] != CLEAN && y == cut_row[k] && b == cut_beat[k]) begin
                    cut = 1'b1;
                    if (kind[k] == SHORT) add_beat(n, y, b, 1'b0, 1'b1);
                    if (kind[k] == LONG) add_beat(n, y, b, 1'b0, 1'b0);
                end else begin
                    add_beat(n, y, b, y == 0 && b == 0, b == row_beats() - 1);
                end
            end

        // beats after the offending one, as the source goes on with the frame
        y = cut_row[k];
        b = cut_beat[k];
        for (int i = 0; i < dropped_after[k]; i++) begin
            b++;
            if (b == row_beats()) begin
                b = 0;
                y++;
            end
            add_beat(n, y, b, 1'b0, b == row_beats() - 1);
        end
        for (int i = 0; i < idle_after[k]; i++) add_idle(n);
    endfunction

    task automatic source_step();
        if (shown) begin
            if (!items[head].valid || pix_tready === 1'b1) head++;
            else stalls[items[head].frame]++;
        end
        shown = head < items.size();
        if (shown) begin
            pix_tvalid <= items[head].valid;
            pix_tdata <= items[head].data;
            pix_tuser <= items[head].user;
            pix_tlast <= items[head].last;
        end else begin
            pix_tvalid <= 1'b0;
            pix_tuser <= 1'b0;
            pix_tlast <= 1'b0;
        end
    endtask

    // In the second pass advance drops for stretches of one to six cycles,
    // about once in 16 cycles.
    task automatic advance_step();
        logic [31:0] draw;
        if (head < pass_start[1]) begin
            advance <= 1'b1;
            return;
        end
        draw = mix(32'(cycle) ^ 32'h5EED_0A0B);
        if (stretch == 0 && draw[3:0] == 4'd0) stretch = 1 + int'(draw[15:8]) % 6;
        advance <= stretch == 0;
        if (stretch > 0) stretch--;
    endtask

    // ------------------------------------------------------------------
    // Requests

    function automatic void take_request(input int lane, input logic [10:0] x, input logic [10:0] y,
                                         input logic lookup, input logic insert, input logic [31:0] hash);
        int key;
        if ($isunknown({x, y, lookup, insert, hash, win_gen})) begin
            fail($sformatf("lane %0d request with unknown bits", lane));
            return;
        end
        if (out_frame >= PASSES * frame_count) begin
            fail($sformatf("lane %0d request for window (%0d, %0d) after the last end marker", lane, x, y));
            return;
        end
        received[out_frame]++;
        if (win_gen != 2'(out_frame)) begin
            order_errors++;
            fail($sformatf("lane %0d request for window (%0d, %0d) of generation %0d while frame %0d of generation %0d is open",
                           lane, x, y, win_gen, out_frame, out_frame % 4));
            return;
        end
        key = 2048 * int'(y) + int'(x);
        if (seen.exists(key)) begin
            wrong[out_frame]++;
            fail($sformatf("frame %0d: window (%0d, %0d) requested twice", out_frame, x, y));
            return;
        end
        seen[key] = {lookup, insert, hash};
    endfunction

    function automatic void close_frame();
        int n;
        int k;
        n = out_frame;
        k = n % frame_count;
        for (int i = first_request[k]; i < first_request[k] + expected[k]; i++) begin
            int y;
            int x;
            logic [33:0] want;
            y = int'(request_words[REQUEST_WORDS * i]);
            x = int'(request_words[REQUEST_WORDS * i + 1]);
            want = {request_words[REQUEST_WORDS * i + 2][0], request_words[REQUEST_WORDS * i + 2][1],
                    request_words[REQUEST_WORDS * i + 3]};
            if (!seen.exists(2048 * y + x)) begin
                missing[n]++;
                if (in_cut_word(k, x, y)) cut_missing[n]++;
                fail($sformatf("frame %0d (%s): no request for window (%0d, %0d)%s", n, frame_name(k), x, y,
                               in_cut_word(k, x, y) ? " in the cut word" : ""));
            end else begin
                if (seen[2048 * y + x] !== want) begin
                    wrong[n]++;
                    fail($sformatf("frame %0d: window (%0d, %0d) lookup %b insert %b hash %08h, expected %b %b %08h",
                                   n, x, y, seen[2048 * y + x][33], seen[2048 * y + x][32], seen[2048 * y + x][31:0],
                                   want[33], want[32], want[31:0]));
                end else begin
                    matched[n]++;
                    if (in_cut_word(k, x, y)) cut_matched[n]++;
                end
                seen.delete(2048 * y + x);
            end
        end
        foreach (seen[key]) begin
            extra[n]++;
            fail($sformatf("frame %0d (%s): request for window (%0d, %0d), which is not a real request", n,
                           frame_name(k), key % 2048, key / 2048));
        end
        seen.delete();
        out_frame++;
    endfunction

    // DUT outputs as they were in the cycle before this edge
    task automatic monitor_step();
        if ($isunknown({win0_valid, win1_valid, win_end, frame_start, frame_error}))
            fail("unknown request valid, end marker or frame event");
        if (frame_start === 1'b1) begin
            if (frame_number !== 11'(started))
                fail($sformatf("frame_number %0d at the start of frame %0d", frame_number, started));
            started++;
        end
        if (frame_error === 1'b1) begin
            if (started == 0) fail("frame_error before any start of frame");
            else flagged[started - 1]++;
        end
        if (advance !== 1'b1) return;
        if (win_end === 1'b1 && (win0_valid === 1'b1 || win1_valid === 1'b1)) begin
            order_errors++;
            fail($sformatf("request in the cycle of the end marker of frame %0d", out_frame));
        end
        if (win0_valid === 1'b1) take_request(0, win0_x, win0_y, win0_lookup, win0_insert, win0_hash);
        if (win1_valid === 1'b1) take_request(1, win1_x, win1_y, win1_lookup, win1_insert, win1_hash);
        if (win_end === 1'b1) begin
            if (out_frame >= PASSES * frame_count) begin
                order_errors++;
                fail("end marker after the last frame's");
            end else begin
                if (win_gen !== 2'(out_frame)) begin
                    order_errors++;
                    fail($sformatf("end marker of generation %0d for frame %0d", win_gen, out_frame));
                end
                close_frame();
            end
        end
    endtask

    always @(posedge clk) begin
        if (running) begin
            monitor_step();
            source_step();
            advance_step();
            cycle++;
        end
    end

    // ------------------------------------------------------------------
    // Results

    // In the first pass a frame's start may cost one cycle without a beat,
    // and two after a pix_tuser cut, whose offending beat waits at the head
    // for the tick that ends the cut frame.
    function automatic int stall_limit(input int n);
        return (n % frame_count > 0 && kind[n % frame_count - 1] == USER) ? 2 : 1;
    endfunction

    task automatic report();
        int total;
        int cut_total;
        int pass_compared [PASSES];
        for (int n = 0; n < PASSES * frame_count; n++) begin
            int k;
            int compared;
            k = n % frame_count;
            compared = matched[n] + wrong[n];
            pass_compared[n / frame_count] += compared;
            $display("FRAME %0d pass %0d %s: compared %0d of %0d expected (%0d in the cut word), received %0d, missing %0d (%0d in the cut word), extra %0d, wrong %0d, stall cycles %0d",
                     n, n / frame_count + 1, frame_name(k), compared, expected[k], cut_matched[n], received[n],
                     missing[n], cut_missing[n], extra[n], wrong[n], stalls[n]);
            if (compared == 0) fail($sformatf("frame %0d compared no request", n));
            if (flagged[n] != (kind[k] != CLEAN))
                fail($sformatf("frame %0d (%s): %0d frame_error pulses", n, frame_name(k), flagged[n]));
            if (n < frame_count && stalls[n] > stall_limit(n))
                fail($sformatf("frame %0d (%s): %0d stall cycles, at most %0d", n, frame_name(k), stalls[n],
                               stall_limit(n)));
            total += compared;
            cut_total += cut_matched[n];
        end
        for (int p = 0; p < PASSES; p++) $display("PASS %0d compared %0d requests", p + 1, pass_compared[p]);
        $display("SUMMARY frames=%0d compared=%0d cut_word=%0d order_errors=%0d cycles=%0d", out_frame, total,
                 cut_total, order_errors, cycle);
    endtask

    initial begin
        longint limit;

        if (!$value$plusargs("word_cut_dir=%s", data_dir)) data_dir = "tests/word_cut";
        failures = 0;
        cycle = 0;
        running = 1'b0;
        rst_n = 1'b0;
        pix_tvalid = 1'b0;
        pix_tdata = '0;
        pix_tuser = 1'b0;
        pix_tlast = 1'b0;
        advance = 1'b1;

        load_case();
        for (int p = 0; p < PASSES; p++) begin
            pass_start[p] = items.size();
            for (int k = 0; k < frame_count; k++) add_frame(p * frame_count + k);
        end
        $display("RUN %0d frames of %0d x %0d in %0d passes, %0d requests a pass, %0d stream cycles, data from %s",
                 frame_count, width, height, PASSES, request_total, items.size(), data_dir);

        repeat (8) @(posedge clk);
        rst_n <= 1'b1;
        limit = 0;
        while (pix_tready !== 1'b1) begin
            @(posedge clk);
            if (++limit > 64) stop("pix_tready stays low after reset");
        end
        running = 1'b1;

        // the stream, then the last end markers
        limit = 2 * items.size() + DRAIN_CYCLES;
        wait (head >= items.size() || cycle > limit);
        limit = cycle + DRAIN_CYCLES;
        wait (out_frame >= PASSES * frame_count || cycle > limit);
        repeat (16) @(posedge clk);
        running = 1'b0;
        if (head < items.size()) fail($sformatf("time-out with %0d of %0d stream cycles offered", head, items.size()));
        if (out_frame < PASSES * frame_count)
            fail($sformatf("%0d of %0d end markers", out_frame, PASSES * frame_count));
        if (started != PASSES * frame_count) fail($sformatf("%0d of %0d frames started", started, PASSES * frame_count));

        report();
        if (failures != 0) begin
            $display("RESULT FAIL");
            $error("word cut: %0d failures", failures);
        end else begin
            $display("RESULT DONE");
        end
        $finish;
    end

endmodule
