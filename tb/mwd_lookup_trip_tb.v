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
        .close_rows     (8'd48),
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

    initial begin
        failures = 0;
        cycle = 0;
        worst = 0;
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
        lookup_trip(1'b1, 11'd47, 11'd79, 12'd0, 12'd16);
        if (trip > worst) worst = trip;
        if (trip < 0) worst = trip;

        $display("WORST partition_cycles=%0d", worst);
        if (failures != 0) $display("RESULT FAIL");
        else $display("RESULT DONE");
        $finish;
    end

    initial begin
        #2000000;
        $display("ERROR time-out");
        $display("RESULT FAIL");
        $finish;
    end

endmodule
