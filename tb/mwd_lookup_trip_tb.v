// Lookup round trip of mwd_partition, from the lane pins to the tracker input
`timescale 1ns/1ps

// A netlist keeps the register names as escaped flat names; the RTL has hierarchy.
`ifdef RTL_NAMES
`define TRACKER_VALID dut.u_tracker.in_valid
`define TRACKER_END dut.u_tracker.in_end
`define TRACKER_DX dut.u_tracker.in_dx
`define TRACKER_DY dut.u_tracker.in_dy
`else
`define TRACKER_VALID dut.\u_tracker.in_valid
`define TRACKER_END dut.\u_tracker.in_end
`define TRACKER_DX {dut.\u_tracker.in_dx[11] , dut.\u_tracker.in_dx[10] , dut.\u_tracker.in_dx[9] , dut.\u_tracker.in_dx[8] , dut.\u_tracker.in_dx[7] , dut.\u_tracker.in_dx[6] , dut.\u_tracker.in_dx[5] , dut.\u_tracker.in_dx[4] , dut.\u_tracker.in_dx[3] , dut.\u_tracker.in_dx[2] , dut.\u_tracker.in_dx[1] , dut.\u_tracker.in_dx[0] }
`define TRACKER_DY {dut.\u_tracker.in_dy[11] , dut.\u_tracker.in_dy[10] , dut.\u_tracker.in_dy[9] , dut.\u_tracker.in_dy[8] , dut.\u_tracker.in_dy[7] , dut.\u_tracker.in_dy[6] , dut.\u_tracker.in_dy[5] , dut.\u_tracker.in_dy[4] , dut.\u_tracker.in_dy[3] , dut.\u_tracker.in_dy[2] , dut.\u_tracker.in_dy[1] , dut.\u_tracker.in_dy[0] }
`endif

module mwd_lookup_trip_tb;

    localparam [15:0] TAG = 16'h5A3C;
    localparam [8:0] BUCKET = 9'd37;
    localparam integer TIMEOUT = 64;
    // the bound of 8 cycles less the top's lane register
    localparam integer LIMIT = 7;
    localparam integer CLOSE_ROWS = 48;
    // raster port register, closing limit, closing flag and output register
    localparam integer CLOSE_LIMIT = 4;

    reg clk;
    reg rst_n;
    reg lane0_valid;
    reg [52:0] lane0_data;
    reg [10:0] raster_y;
    wire req_ready;
    wire out_valid;
    wire out_end;
    wire [67:0] out_data;
    wire [1:0] insert_drop;
    wire candidate_drop;
    wire [3:0] scan_out;

    integer failures;
    integer cycle;
    integer trip;
    integer worst;
    integer close_worst;

    mwd_partition dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (4'd0),
        .scan_out       (scan_out),
        .lane0_valid    (lane0_valid),
        .lane0_data     (lane0_data),
        .lane1_valid    (1'b0),
        .lane1_data     (53'd0),
        .req_ready      (req_ready),
        .raster_y       (raster_y),
        .close_rows     (CLOSE_ROWS[7:0]),
        .join_gap       (8'd32),
        .out_valid      (out_valid),
        .out_end        (out_end),
        .out_data       (out_data),
        .out_ready      (1'b1),
        .insert_drop    (insert_drop),
        .candidate_drop (candidate_drop)
    );

    initial begin
        clk = 1'b0;
        forever #4.1665 clk = ~clk;
    end

    always @(posedge clk) cycle <= cycle + 1;

    // request word as the interface lays it out
    function [52:0] request;
        input lookup;
        input insert;
        input marker;
        input bank;
        input [1:0] generation;
        input [10:0] x;
        input [10:0] y;
        begin
            request = {y, x, generation, TAG, BUCKET, bank, marker, insert, lookup};
        end
    endfunction

    // Present one request for one cycle, as the top's lane register does
    task present;
        input [52:0] word;
        begin
            while (req_ready !== 1'b1) @(posedge clk);
            #1;
            lane0_valid = 1'b1;
            lane0_data = word;
            @(posedge clk);
            #1;
            lane0_valid = 1'b0;
        end
    endtask

    task idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) @(posedge clk);
        end
    endtask

    // Count the edges from the lane pins to the candidate in the tracker input register
    task lookup_trip;
        input bank;
        input [10:0] x;
        input [10:0] y;
        input [11:0] dx;
        input [11:0] dy;
        integer edges;
        reg found;
        begin
            while (req_ready !== 1'b1) @(posedge clk);
            #1;
            lane0_valid = 1'b1;
            lane0_data = request(1'b1, 1'b0, 1'b0, bank, 2'd1, x, y);
            edges = 0;
            found = 1'b0;
            while (!found && edges < TIMEOUT) begin
                @(posedge clk);
                #1;
                lane0_valid = 1'b0;
                edges = edges + 1;
                if (`TRACKER_VALID === 1'b1 && `TRACKER_END === 1'b0) begin
                    found = 1'b1;
                    if (`TRACKER_DX !== dx || `TRACKER_DY !== dy) begin
                        $display("ERROR bank %0d candidate (%0d, %0d), expected (%0d, %0d)",
                                 bank, $signed(`TRACKER_DX), $signed(`TRACKER_DY), $signed(dx), $signed(dy));
                        failures = failures + 1;
                    end
                end
            end
            if (!found) begin
                $display("ERROR bank %0d no candidate within %0d cycles", bank, TIMEOUT);
                failures = failures + 1;
                edges = -1;
            end
            $display("TRIP bank=%0d partition_cycles=%0d", bank, edges);
            trip = edges;
        end
    endtask

    // The candidate of an isolated lookup must open a record at once, with
    // no other request behind it. Once raster_y passes the record by
    // CLOSE_ROWS it closes and leaves on the output port, and nothing else
    // reaches the partition meanwhile.
    task record_close;
        input bank;
        input [10:0] x;
        input [10:0] y;
        input [11:0] dx;
        input [11:0] dy;
        integer edges;
        reg found;
        reg [67:0] want;
        begin
            want = {dy, dx, y, x, y - 11'd15, x - 11'd15};
            @(posedge clk);
            #1;
            raster_y = y + CLOSE_ROWS + 1;
            edges = 0;
            found = 1'b0;
            while (!found && edges < TIMEOUT) begin
                @(posedge clk);
                #1;
                edges = edges + 1;
                if (out_valid === 1'b1) begin
                    found = 1'b1;
                    if (out_end !== 1'b0 || out_data !== want) begin
                        $display("ERROR bank %0d record %h end %b, expected %h", bank, out_data, out_end, want);
                        failures = failures + 1;
                    end
                end
            end
            if (!found) begin
                $display("ERROR bank %0d no record within %0d cycles of the raster passing it", bank, TIMEOUT);
                failures = failures + 1;
                edges = TIMEOUT;
            end
            $display("CLOSE bank=%0d partition_cycles=%0d", bank, edges);
            if (edges > close_worst) close_worst = edges;
        end
    endtask

    initial begin
        failures = 0;
        cycle = 0;
        worst = 0;
        close_worst = 0;
        rst_n = 1'b0;
        lane0_valid = 1'b0;
        lane0_data = 53'd0;
        raster_y = 11'd63;
        idle(8);
        #1;
        rst_n = 1'b1;

        // frame 0: tile (2, 3) inserted in both banks, then its end marker
        present(request(1'b0, 1'b1, 1'b0, 1'b0, 2'd0, 11'd47, 11'd63));
        present(request(1'b0, 1'b1, 1'b0, 1'b1, 2'd0, 11'd47, 11'd63));
        present(request(1'b0, 1'b0, 1'b1, 1'b0, 2'd0, 11'd0, 11'd0));

        // Let the next frame's scrub pass finish, so that nothing contends
        idle(3000);

        // frame 1: the same content 16 pixels right, then 16 rows down
        lookup_trip(1'b0, 11'd63, 11'd63, 12'd16, 12'd0);
        if (trip > worst) worst = trip;
        idle(16);
        record_close(1'b0, 11'd63, 11'd63, 12'd16, 12'd0);
        idle(16);
        lookup_trip(1'b1, 11'd47, 11'd79, 12'd0, 12'd16);
        if (trip > worst) worst = trip;
        if (trip < 0) worst = trip;
        idle(16);
        record_close(1'b1, 11'd47, 11'd79, 12'd0, 12'd16);

        $display("WORST partition_cycles=%0d", worst);
        if (worst > LIMIT) begin
            $display("ERROR partition part of the trip is %0d cycles, more than %0d", worst, LIMIT);
            failures = failures + 1;
        end
        $display("WORST close_cycles=%0d", close_worst);
        if (close_worst > CLOSE_LIMIT) begin
            $display("ERROR a passed record took %0d cycles to leave, more than %0d", close_worst, CLOSE_LIMIT);
            failures = failures + 1;
        end
        if (failures != 0) begin
            $display("RESULT FAIL");
            $error("lookup round trip: %0d failures", failures);
        end else begin
            $display("RESULT DONE");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR time-out");
        $display("RESULT FAIL");
        $error("lookup round trip: time-out");
        $finish;
    end

endmodule

// Lookup round trip of ketch_mwd, from the window-hash output register to the
// tracker input of each partition, on the RTL or on the netlists. The output
// register is forced, so that requests are placed exactly, and everything
// after it is the design's own. Every window hash has its own W[13:11], so a
// lookup must reach the partition and bank that the fold gives
// (W[2:0] XOR W[13:11]) as well as come back within the bound.
module mwd_lookup_trip_top_tb;

    localparam [15:0] TAG = 16'h5A3C;
    localparam [8:0] BUCKET = 9'd37;
    localparam integer TIMEOUT = 64;
    localparam integer LIMIT = 8;

    reg clk;
    reg clk_ctl;
    reg rst_n;
    reg rst_ctl_n;

    wire pix_tready;
    wire [63:0] rec_tdata;
    wire rec_tvalid;
    wire rec_tlast;
    wire [31:0] mem_araddr;
    wire [7:0] mem_arlen;
    wire mem_arvalid;
    wire mem_rready;
    wire csr_awready;
    wire csr_wready;
    wire [1:0] csr_bresp;
    wire csr_bvalid;
    wire csr_arready;
    wire [31:0] csr_rdata;
    wire [1:0] csr_rresp;
    wire csr_rvalid;
    wire [20:0] scan_out;

    // window-hash output register, as forced
    reg win0_valid;
    reg win1_valid;
    reg win1_insert;
    reg win_end;
    reg [27:0] win0_hash;
    reg [27:0] win1_hash;
    reg [9:0] win_pair;
    reg [10:0] win_row;
    reg [1:0] win_gen;
    reg [7:0] close_rows;
    reg [7:0] join_gap;

    integer failures;
    integer worst;
    integer index;

    ketch_mwd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_ctl     (clk_ctl),
        .rst_ctl_n   (rst_ctl_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (21'd0),
        .scan_out    (scan_out),
        .pix_tdata   (48'd0),
        .pix_tvalid  (1'b0),
        .pix_tready  (pix_tready),
        .pix_tuser   (1'b0),
        .pix_tlast   (1'b0),
        .rec_tdata   (rec_tdata),
        .rec_tvalid  (rec_tvalid),
        .rec_tready  (1'b1),
        .rec_tlast   (rec_tlast),
        .mem_araddr  (mem_araddr),
        .mem_arlen   (mem_arlen),
        .mem_arvalid (mem_arvalid),
        .mem_arready (1'b1),
        .mem_rdata   (128'd0),
        .mem_rresp   (2'd0),
        .mem_rlast   (1'b0),
        .mem_rvalid  (1'b0),
        .mem_rready  (mem_rready),
        .csr_awaddr  (12'd0),
        .csr_awvalid (1'b0),
        .csr_awready (csr_awready),
        .csr_wdata   (32'd0),
        .csr_wstrb   (4'h0),
        .csr_wvalid  (1'b0),
        .csr_wready  (csr_wready),
        .csr_bresp   (csr_bresp),
        .csr_bvalid  (csr_bvalid),
        .csr_bready  (1'b0),
        .csr_araddr  (12'd0),
        .csr_arvalid (1'b0),
        .csr_arready (csr_arready),
        .csr_rdata   (csr_rdata),
        .csr_rresp   (csr_rresp),
        .csr_rvalid  (csr_rvalid),
        .csr_rready  (1'b0)
    );

    initial begin
        clk = 1'b0;
        clk_ctl = 1'b0;
        forever begin
            #4.1665;
            clk = 1'b1;
            clk_ctl = ~clk_ctl;
            #4.1665;
            clk = 1'b0;
        end
    end

    wire [3:0] ready = {dut.u_part3.req_ready, dut.u_part2.req_ready, dut.u_part1.req_ready, dut.u_part0.req_ready};

    // tracker inputs, as in the partition's own bench
    wire [3:0] tracker_valid;
    wire [11:0] tracker_dx [0:3];
    wire [11:0] tracker_dy [0:3];

`ifdef RTL_NAMES
    assign tracker_valid[0] = dut.u_part0.u_tracker.in_valid === 1'b1 && dut.u_part0.u_tracker.in_end === 1'b0;
    assign tracker_dx[0] = dut.u_part0.u_tracker.in_dx;
    assign tracker_dy[0] = dut.u_part0.u_tracker.in_dy;
    assign tracker_valid[1] = dut.u_part1.u_tracker.in_valid === 1'b1 && dut.u_part1.u_tracker.in_end === 1'b0;
    assign tracker_dx[1] = dut.u_part1.u_tracker.in_dx;
    assign tracker_dy[1] = dut.u_part1.u_tracker.in_dy;
    assign tracker_valid[2] = dut.u_part2.u_tracker.in_valid === 1'b1 && dut.u_part2.u_tracker.in_end === 1'b0;
    assign tracker_dx[2] = dut.u_part2.u_tracker.in_dx;
    assign tracker_dy[2] = dut.u_part2.u_tracker.in_dy;
    assign tracker_valid[3] = dut.u_part3.u_tracker.in_valid === 1'b1 && dut.u_part3.u_tracker.in_end === 1'b0;
    assign tracker_dx[3] = dut.u_part3.u_tracker.in_dx;
    assign tracker_dy[3] = dut.u_part3.u_tracker.in_dy;
`else
    assign tracker_valid[0] = dut.u_part0.\u_tracker.in_valid  === 1'b1 && dut.u_part0.\u_tracker.in_end  === 1'b0;
    assign tracker_dx[0] = {dut.u_part0.\u_tracker.in_dx[11] , dut.u_part0.\u_tracker.in_dx[10] , dut.u_part0.\u_tracker.in_dx[9] , dut.u_part0.\u_tracker.in_dx[8] , dut.u_part0.\u_tracker.in_dx[7] , dut.u_part0.\u_tracker.in_dx[6] , dut.u_part0.\u_tracker.in_dx[5] , dut.u_part0.\u_tracker.in_dx[4] , dut.u_part0.\u_tracker.in_dx[3] , dut.u_part0.\u_tracker.in_dx[2] , dut.u_part0.\u_tracker.in_dx[1] , dut.u_part0.\u_tracker.in_dx[0] };
    assign tracker_dy[0] = {dut.u_part0.\u_tracker.in_dy[11] , dut.u_part0.\u_tracker.in_dy[10] , dut.u_part0.\u_tracker.in_dy[9] , dut.u_part0.\u_tracker.in_dy[8] , dut.u_part0.\u_tracker.in_dy[7] , dut.u_part0.\u_tracker.in_dy[6] , dut.u_part0.\u_tracker.in_dy[5] , dut.u_part0.\u_tracker.in_dy[4] , dut.u_part0.\u_tracker.in_dy[3] , dut.u_part0.\u_tracker.in_dy[2] , dut.u_part0.\u_tracker.in_dy[1] , dut.u_part0.\u_tracker.in_dy[0] };
    assign tracker_valid[1] = dut.u_part1.\u_tracker.in_valid  === 1'b1 && dut.u_part1.\u_tracker.in_end  === 1'b0;
    assign tracker_dx[1] = {dut.u_part1.\u_tracker.in_dx[11] , dut.u_part1.\u_tracker.in_dx[10] , dut.u_part1.\u_tracker.in_dx[9] , dut.u_part1.\u_tracker.in_dx[8] , dut.u_part1.\u_tracker.in_dx[7] , dut.u_part1.\u_tracker.in_dx[6] , dut.u_part1.\u_tracker.in_dx[5] , dut.u_part1.\u_tracker.in_dx[4] , dut.u_part1.\u_tracker.in_dx[3] , dut.u_part1.\u_tracker.in_dx[2] , dut.u_part1.\u_tracker.in_dx[1] , dut.u_part1.\u_tracker.in_dx[0] };
    assign tracker_dy[1] = {dut.u_part1.\u_tracker.in_dy[11] , dut.u_part1.\u_tracker.in_dy[10] , dut.u_part1.\u_tracker.in_dy[9] , dut.u_part1.\u_tracker.in_dy[8] , dut.u_part1.\u_tracker.in_dy[7] , dut.u_part1.\u_tracker.in_dy[6] , dut.u_part1.\u_tracker.in_dy[5] , dut.u_part1.\u_tracker.in_dy[4] , dut.u_part1.\u_tracker.in_dy[3] , dut.u_part1.\u_tracker.in_dy[2] , dut.u_part1.\u_tracker.in_dy[1] , dut.u_part1.\u_tracker.in_dy[0] };
    assign tracker_valid[2] = dut.u_part2.\u_tracker.in_valid  === 1'b1 && dut.u_part2.\u_tracker.in_end  === 1'b0;
    assign tracker_dx[2] = {dut.u_part2.\u_tracker.in_dx[11] , dut.u_part2.\u_tracker.in_dx[10] , dut.u_part2.\u_tracker.in_dx[9] , dut.u_part2.\u_tracker.in_dx[8] , dut.u_part2.\u_tracker.in_dx[7] , dut.u_part2.\u_tracker.in_dx[6] , dut.u_part2.\u_tracker.in_dx[5] , dut.u_part2.\u_tracker.in_dx[4] , dut.u_part2.\u_tracker.in_dx[3] , dut.u_part2.\u_tracker.in_dx[2] , dut.u_part2.\u_tracker.in_dx[1] , dut.u_part2.\u_tracker.in_dx[0] };
    assign tracker_dy[2] = {dut.u_part2.\u_tracker.in_dy[11] , dut.u_part2.\u_tracker.in_dy[10] , dut.u_part2.\u_tracker.in_dy[9] , dut.u_part2.\u_tracker.in_dy[8] , dut.u_part2.\u_tracker.in_dy[7] , dut.u_part2.\u_tracker.in_dy[6] , dut.u_part2.\u_tracker.in_dy[5] , dut.u_part2.\u_tracker.in_dy[4] , dut.u_part2.\u_tracker.in_dy[3] , dut.u_part2.\u_tracker.in_dy[2] , dut.u_part2.\u_tracker.in_dy[1] , dut.u_part2.\u_tracker.in_dy[0] };
    assign tracker_valid[3] = dut.u_part3.\u_tracker.in_valid  === 1'b1 && dut.u_part3.\u_tracker.in_end  === 1'b0;
    assign tracker_dx[3] = {dut.u_part3.\u_tracker.in_dx[11] , dut.u_part3.\u_tracker.in_dx[10] , dut.u_part3.\u_tracker.in_dx[9] , dut.u_part3.\u_tracker.in_dx[8] , dut.u_part3.\u_tracker.in_dx[7] , dut.u_part3.\u_tracker.in_dx[6] , dut.u_part3.\u_tracker.in_dx[5] , dut.u_part3.\u_tracker.in_dx[4] , dut.u_part3.\u_tracker.in_dx[3] , dut.u_part3.\u_tracker.in_dx[2] , dut.u_part3.\u_tracker.in_dx[1] , dut.u_part3.\u_tracker.in_dx[0] };
    assign tracker_dy[3] = {dut.u_part3.\u_tracker.in_dy[11] , dut.u_part3.\u_tracker.in_dy[10] , dut.u_part3.\u_tracker.in_dy[9] , dut.u_part3.\u_tracker.in_dy[8] , dut.u_part3.\u_tracker.in_dy[7] , dut.u_part3.\u_tracker.in_dy[6] , dut.u_part3.\u_tracker.in_dy[5] , dut.u_part3.\u_tracker.in_dy[4] , dut.u_part3.\u_tracker.in_dy[3] , dut.u_part3.\u_tracker.in_dy[2] , dut.u_part3.\u_tracker.in_dy[1] , dut.u_part3.\u_tracker.in_dy[0] };
`endif

    // lookups at the partitions' lane pins, lane 0 and 1 of partition p at 2p and 2p + 1
    wire [7:0] arrive;
    wire [7:0] arrive_bank;

    assign arrive[0] = dut.u_part0.lane0_valid === 1'b1 && dut.u_part0.lane0_data[0] === 1'b1;
    assign arrive_bank[0] = dut.u_part0.lane0_data[3];
    assign arrive[1] = dut.u_part0.lane1_valid === 1'b1 && dut.u_part0.lane1_data[0] === 1'b1;
    assign arrive_bank[1] = dut.u_part0.lane1_data[3];
    assign arrive[2] = dut.u_part1.lane0_valid === 1'b1 && dut.u_part1.lane0_data[0] === 1'b1;
    assign arrive_bank[2] = dut.u_part1.lane0_data[3];
    assign arrive[3] = dut.u_part1.lane1_valid === 1'b1 && dut.u_part1.lane1_data[0] === 1'b1;
    assign arrive_bank[3] = dut.u_part1.lane1_data[3];
    assign arrive[4] = dut.u_part2.lane0_valid === 1'b1 && dut.u_part2.lane0_data[0] === 1'b1;
    assign arrive_bank[4] = dut.u_part2.lane0_data[3];
    assign arrive[5] = dut.u_part2.lane1_valid === 1'b1 && dut.u_part2.lane1_data[0] === 1'b1;
    assign arrive_bank[5] = dut.u_part2.lane1_data[3];
    assign arrive[6] = dut.u_part3.lane0_valid === 1'b1 && dut.u_part3.lane0_data[0] === 1'b1;
    assign arrive_bank[6] = dut.u_part3.lane0_data[3];
    assign arrive[7] = dut.u_part3.lane1_valid === 1'b1 && dut.u_part3.lane1_data[0] === 1'b1;
    assign arrive_bank[7] = dut.u_part3.lane1_data[3];

    // Force the output register to follow the registers above; the register
    // cells behind it no longer count.
    task take_over;
        begin
`ifdef RTL_NAMES
            force dut.u_front_end.u_window_hash.win0_valid = win0_valid;
            force dut.u_front_end.u_window_hash.win1_valid = win1_valid;
            force dut.u_front_end.u_window_hash.win1_insert = win1_insert;
            force dut.u_front_end.u_window_hash.win_end = win_end;
            force dut.u_front_end.u_window_hash.win0_hash = {4'd0, win0_hash};
            force dut.u_front_end.u_window_hash.win1_hash = {4'd0, win1_hash};
            force dut.u_front_end.u_window_hash.win_pair = win_pair;
            force dut.u_front_end.u_window_hash.win_row = win_row;
            force dut.u_front_end.u_window_hash.win_gen = win_gen;
            force dut.u_front_end.u_window_hash.close_rows = close_rows;
            force dut.u_front_end.u_window_hash.join_gap = join_gap;
`else
            force dut.\u_front_end.u_window_hash.win0_valid  = win0_valid;
            force dut.\u_front_end.u_window_hash.win1_valid  = win1_valid;
            force dut.\u_front_end.u_window_hash.win1_insert  = win1_insert;
            force dut.\u_front_end.u_window_hash.win_end  = win_end;
            force dut.\u_front_end.u_window_hash.win0_hash[0]  = win0_hash[0];
            force dut.\u_front_end.u_window_hash.win0_hash[1]  = win0_hash[1];
            force dut.\u_front_end.u_window_hash.win0_hash[2]  = win0_hash[2];
            force dut.\u_front_end.u_window_hash.win0_hash[3]  = win0_hash[3];
            force dut.\u_front_end.u_window_hash.win0_hash[4]  = win0_hash[4];
            force dut.\u_front_end.u_window_hash.win0_hash[5]  = win0_hash[5];
            force dut.\u_front_end.u_window_hash.win0_hash[6]  = win0_hash[6];
            force dut.\u_front_end.u_window_hash.win0_hash[7]  = win0_hash[7];
            force dut.\u_front_end.u_window_hash.win0_hash[8]  = win0_hash[8];
            force dut.\u_front_end.u_window_hash.win0_hash[9]  = win0_hash[9];
            force dut.\u_front_end.u_window_hash.win0_hash[10]  = win0_hash[10];
            force dut.\u_front_end.u_window_hash.win0_hash[11]  = win0_hash[11];
            force dut.\u_front_end.u_window_hash.win0_hash[12]  = win0_hash[12];
            force dut.\u_front_end.u_window_hash.win0_hash[13]  = win0_hash[13];
            force dut.\u_front_end.u_window_hash.win0_hash[14]  = win0_hash[14];
            force dut.\u_front_end.u_window_hash.win0_hash[15]  = win0_hash[15];
            force dut.\u_front_end.u_window_hash.win0_hash[16]  = win0_hash[16];
            force dut.\u_front_end.u_window_hash.win0_hash[17]  = win0_hash[17];
            force dut.\u_front_end.u_window_hash.win0_hash[18]  = win0_hash[18];
            force dut.\u_front_end.u_window_hash.win0_hash[19]  = win0_hash[19];
            force dut.\u_front_end.u_window_hash.win0_hash[20]  = win0_hash[20];
            force dut.\u_front_end.u_window_hash.win0_hash[21]  = win0_hash[21];
            force dut.\u_front_end.u_window_hash.win0_hash[22]  = win0_hash[22];
            force dut.\u_front_end.u_window_hash.win0_hash[23]  = win0_hash[23];
            force dut.\u_front_end.u_window_hash.win0_hash[24]  = win0_hash[24];
            force dut.\u_front_end.u_window_hash.win0_hash[25]  = win0_hash[25];
            force dut.\u_front_end.u_window_hash.win0_hash[26]  = win0_hash[26];
            force dut.\u_front_end.u_window_hash.win0_hash[27]  = win0_hash[27];
            force dut.\u_front_end.u_window_hash.win1_hash[0]  = win1_hash[0];
            force dut.\u_front_end.u_window_hash.win1_hash[1]  = win1_hash[1];
            force dut.\u_front_end.u_window_hash.win1_hash[2]  = win1_hash[2];
            force dut.\u_front_end.u_window_hash.win1_hash[3]  = win1_hash[3];
            force dut.\u_front_end.u_window_hash.win1_hash[4]  = win1_hash[4];
            force dut.\u_front_end.u_window_hash.win1_hash[5]  = win1_hash[5];
            force dut.\u_front_end.u_window_hash.win1_hash[6]  = win1_hash[6];
            force dut.\u_front_end.u_window_hash.win1_hash[7]  = win1_hash[7];
            force dut.\u_front_end.u_window_hash.win1_hash[8]  = win1_hash[8];
            force dut.\u_front_end.u_window_hash.win1_hash[9]  = win1_hash[9];
            force dut.\u_front_end.u_window_hash.win1_hash[10]  = win1_hash[10];
            force dut.\u_front_end.u_window_hash.win1_hash[11]  = win1_hash[11];
            force dut.\u_front_end.u_window_hash.win1_hash[12]  = win1_hash[12];
            force dut.\u_front_end.u_window_hash.win1_hash[13]  = win1_hash[13];
            force dut.\u_front_end.u_window_hash.win1_hash[14]  = win1_hash[14];
            force dut.\u_front_end.u_window_hash.win1_hash[15]  = win1_hash[15];
            force dut.\u_front_end.u_window_hash.win1_hash[16]  = win1_hash[16];
            force dut.\u_front_end.u_window_hash.win1_hash[17]  = win1_hash[17];
            force dut.\u_front_end.u_window_hash.win1_hash[18]  = win1_hash[18];
            force dut.\u_front_end.u_window_hash.win1_hash[19]  = win1_hash[19];
            force dut.\u_front_end.u_window_hash.win1_hash[20]  = win1_hash[20];
            force dut.\u_front_end.u_window_hash.win1_hash[21]  = win1_hash[21];
            force dut.\u_front_end.u_window_hash.win1_hash[22]  = win1_hash[22];
            force dut.\u_front_end.u_window_hash.win1_hash[23]  = win1_hash[23];
            force dut.\u_front_end.u_window_hash.win1_hash[24]  = win1_hash[24];
            force dut.\u_front_end.u_window_hash.win1_hash[25]  = win1_hash[25];
            force dut.\u_front_end.u_window_hash.win1_hash[26]  = win1_hash[26];
            force dut.\u_front_end.u_window_hash.win1_hash[27]  = win1_hash[27];
            force dut.\u_front_end.u_window_hash.win_pair[0]  = win_pair[0];
            force dut.\u_front_end.u_window_hash.win_pair[1]  = win_pair[1];
            force dut.\u_front_end.u_window_hash.win_pair[2]  = win_pair[2];
            force dut.\u_front_end.u_window_hash.win_pair[3]  = win_pair[3];
            force dut.\u_front_end.u_window_hash.win_pair[4]  = win_pair[4];
            force dut.\u_front_end.u_window_hash.win_pair[5]  = win_pair[5];
            force dut.\u_front_end.u_window_hash.win_pair[6]  = win_pair[6];
            force dut.\u_front_end.u_window_hash.win_pair[7]  = win_pair[7];
            force dut.\u_front_end.u_window_hash.win_pair[8]  = win_pair[8];
            force dut.\u_front_end.u_window_hash.win_pair[9]  = win_pair[9];
            force dut.\u_front_end.u_window_hash.win_row[0]  = win_row[0];
            force dut.\u_front_end.u_window_hash.win_row[1]  = win_row[1];
            force dut.\u_front_end.u_window_hash.win_row[2]  = win_row[2];
            force dut.\u_front_end.u_window_hash.win_row[3]  = win_row[3];
            force dut.\u_front_end.u_window_hash.win_row[4]  = win_row[4];
            force dut.\u_front_end.u_window_hash.win_row[5]  = win_row[5];
            force dut.\u_front_end.u_window_hash.win_row[6]  = win_row[6];
            force dut.\u_front_end.u_window_hash.win_row[7]  = win_row[7];
            force dut.\u_front_end.u_window_hash.win_row[8]  = win_row[8];
            force dut.\u_front_end.u_window_hash.win_row[9]  = win_row[9];
            force dut.\u_front_end.u_window_hash.win_row[10]  = win_row[10];
            force dut.\u_front_end.u_window_hash.win_gen[0]  = win_gen[0];
            force dut.\u_front_end.u_window_hash.win_gen[1]  = win_gen[1];
            force dut.\u_front_end.u_window_hash.close_rows[0]  = close_rows[0];
            force dut.\u_front_end.u_window_hash.close_rows[1]  = close_rows[1];
            force dut.\u_front_end.u_window_hash.close_rows[2]  = close_rows[2];
            force dut.\u_front_end.u_window_hash.close_rows[3]  = close_rows[3];
            force dut.\u_front_end.u_window_hash.close_rows[4]  = close_rows[4];
            force dut.\u_front_end.u_window_hash.close_rows[5]  = close_rows[5];
            force dut.\u_front_end.u_window_hash.close_rows[6]  = close_rows[6];
            force dut.\u_front_end.u_window_hash.close_rows[7]  = close_rows[7];
            force dut.\u_front_end.u_window_hash.join_gap[0]  = join_gap[0];
            force dut.\u_front_end.u_window_hash.join_gap[1]  = join_gap[1];
            force dut.\u_front_end.u_window_hash.join_gap[2]  = join_gap[2];
            force dut.\u_front_end.u_window_hash.join_gap[3]  = join_gap[3];
            force dut.\u_front_end.u_window_hash.join_gap[4]  = join_gap[4];
            force dut.\u_front_end.u_window_hash.join_gap[5]  = join_gap[5];
            force dut.\u_front_end.u_window_hash.join_gap[6]  = join_gap[6];
            force dut.\u_front_end.u_window_hash.join_gap[7]  = join_gap[7];
`endif
        end
    endtask

    task idle;
        input integer count;
        integer i;
        begin
            for (i = 0; i < count; i = i + 1) @(posedge clk);
        end
    endtask

    // Window hash of the i-th case: fold key W[13:11] and folded bank differ
    // from case to case, so that every key and every bank is met on both lanes.
    // The key also lands in the tag (W[13:12]) and bucket (W[11]).
    function [2:0] fold_key;
        input integer i;
        begin
            fold_key = 3 * i + 5;
        end
    endfunction

    function [27:0] hash;
        input [2:0] bank;
        input [2:0] key;
        begin
            hash = {TAG[15:2], key, BUCKET[7:0], bank ^ key};
        end
    endfunction

    // One cycle in the output register, taken only while every partition is ready
    task present;
        begin
            @(posedge clk);
            #1;
            while (ready !== 4'hF) begin
                @(posedge clk);
                #1;
            end
        end
    endtask

    task clear;
        begin
            win0_valid = 1'b0;
            win1_valid = 1'b0;
            win1_insert = 1'b0;
            win_end = 1'b0;
        end
    endtask

    // tile (47, 63) of frame 0, on lane 1
    task insert_tile;
        input [27:0] word;
        begin
            present;
            win1_valid = 1'b1;
            win1_insert = 1'b1;
            win1_hash = word;
            win_pair = 10'd23;
            win_row = 11'd63;
            win_gen = 2'd0;
            @(posedge clk);
            #1;
            clear;
        end
    endtask

    // Count the edges from the output register to the candidate in the
    // tracker input of the partition that the fold names, and see where the
    // lookup reached the partitions.
    task lookup_trip;
        input lane;
        input [27:0] word;
        input [10:0] x;
        input [10:0] y;
        input [11:0] dx;
        input [11:0] dy;
        reg [2:0] bank;
        integer part;
        integer edges;
        integer arrivals;
        integer place;
        reg found;
        begin
            bank = word[2:0] ^ word[13:11];
            part = bank[2:1];
            present;
            if (lane) begin
                win1_valid = 1'b1;
                win1_hash = word;
            end else begin
                win0_valid = 1'b1;
                win0_hash = word;
            end
            win_pair = x[10:1];
            win_row = y;
            win_gen = 2'd1;
            edges = 0;
            arrivals = 0;
            found = 1'b0;
            while (!found && edges < TIMEOUT) begin
                @(posedge clk);
                #1;
                clear;
                edges = edges + 1;
                for (place = 0; place < 8; place = place + 1) begin
                    if (arrive[place]) begin
                        arrivals = arrivals + 1;
                        if (place / 2 != part || place % 2 != lane || arrive_bank[place] !== bank[0]) begin
                            $display("ERROR W=%h lane %0d reached partition %0d lane %0d bank %b; the fold gives partition %0d bank %0d",
                                     word, lane, place / 2, place % 2, arrive_bank[place], part, bank[0]);
                            failures = failures + 1;
                        end
                    end
                end
                found = tracker_valid[part];
                if (found && (tracker_dx[part] !== dx || tracker_dy[part] !== dy)) begin
                    $display("ERROR W=%h partition %0d lane %0d candidate (%0d, %0d), expected (%0d, %0d)",
                             word, part, lane, $signed(tracker_dx[part]), $signed(tracker_dy[part]),
                             $signed(dx), $signed(dy));
                    failures = failures + 1;
                end
            end
            if (arrivals != 1) begin
                $display("ERROR W=%h lane %0d reached the partitions %0d times", word, lane, arrivals);
                failures = failures + 1;
            end
            if (!found) begin
                $display("ERROR W=%h partition %0d lane %0d no candidate within %0d cycles", word, part, lane, TIMEOUT);
                failures = failures + 1;
                edges = TIMEOUT;
            end
            $display("TRIP W=%h W[13:11]=%0d bank=%0d partition=%0d lane=%0d cycles=%0d",
                     word, word[13:11], bank, part, lane, edges);
            if (edges > worst) worst = edges;
        end
    endtask

    initial begin
        failures = 0;
        worst = 0;
        clear;
        win0_hash = 28'd0;
        win1_hash = 28'd0;
        win_pair = 10'd0;
        win_row = 11'd63;
        win_gen = 2'd0;
        close_rows = 8'd48;
        join_gap = 8'd32;
        take_over;

        rst_n = 1'b0;
        rst_ctl_n = 1'b0;
        idle(16);
        #1;
        rst_n = 1'b1;
        rst_ctl_n = 1'b1;
        idle(8);

        // frame 0: one tile in each of the eight banks, then the end marker
        for (index = 0; index < 8; index = index + 1)
            insert_tile(hash(index, fold_key(index)));
        present;
        win_end = 1'b1;
        @(posedge clk);
        #1;
        clear;

        // Let the next frame's scrub pass finish, so that nothing contends
        idle(3000);

        // frame 1: each tile 16 pixels right on lane 1, then one right and 16 down on lane 0
        for (index = 0; index < 8; index = index + 1) begin
            lookup_trip(1'b1, hash(index, fold_key(index)), 11'd63, 11'd63, 12'd16, 12'd0);
            idle(16);
            lookup_trip(1'b0, hash(index, fold_key(index)), 11'd48, 11'd79, 12'd1, 12'd16);
            idle(16);
        end

        $display("WORST cycles=%0d", worst);
        if (worst > LIMIT) begin
            $display("ERROR round trip of %0d cycles, more than %0d", worst, LIMIT);
            failures = failures + 1;
        end
        if (failures != 0) begin
            $display("RESULT FAIL");
            $error("lookup round trip: %0d failures", failures);
        end else begin
            $display("RESULT DONE");
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR time-out");
        $display("RESULT FAIL");
        $error("lookup round trip: time-out");
        $finish;
    end

endmodule
