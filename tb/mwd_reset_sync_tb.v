// Reset synchronizer: assertion and release two clock edges late, bypass in test mode
`timescale 1ns/1ps

module mwd_reset_sync_tb;

    reg  clk = 1'b0;
    reg  rst_n = 1'b0;
    reg  test_mode = 1'b0;
    wire rst_sync_n;
    integer errors = 0;
    integer checks = 0;

    mwd_reset_sync dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (rst_sync_n)
    );

    always #5 clk = ~clk;

    task expect_level(input value, input [8*48-1:0] what);
        begin
            checks = checks + 1;
            if (rst_sync_n !== value) begin
                errors = errors + 1;
                $display("ERROR %0t: rst_sync_n is %b %0s", $time, rst_sync_n, what);
            end
        end
    endtask

    // rst_n changes 3 ns after an edge, and the output is read 1 ns after
    // each later edge
    task edges(input integer count);
        begin
            repeat (count) @(posedge clk);
            #1;
        end
    endtask

    initial begin
        // reset held over four edges
        edges(4);
        expect_level(1'b0, "after four edges of reset");

        // release
        @(posedge clk);
        #3 rst_n = 1'b1;
        #1 expect_level(1'b0, "right after the release");
        edges(1);
        expect_level(1'b0, "one edge after the release");
        edges(1);
        expect_level(1'b1, "two edges after the release");

        // assertion
        edges(3);
        #2 rst_n = 1'b0;
        #1 expect_level(1'b1, "right after the assertion");
        edges(1);
        expect_level(1'b1, "one edge after the assertion");
        edges(1);
        expect_level(1'b0, "two edges after the assertion");

        // a pulse between two edges is taken at the next one
        rst_n = 1'b1;
        edges(3);
        expect_level(1'b1, "three edges after the second release");
        #2 rst_n = 1'b0;
        @(posedge clk);
        #2 rst_n = 1'b1;
        #1 expect_level(1'b1, "during the pulse's first edge");
        edges(1);
        expect_level(1'b0, "one edge after the pulse");
        edges(1);
        expect_level(1'b1, "two edges after the pulse");

        // test mode passes the pin through
        test_mode = 1'b1;
        #1 rst_n = 1'b0;
        #1 expect_level(1'b0, "in test mode, reset asserted");
        #1 rst_n = 1'b1;
        #1 expect_level(1'b1, "in test mode, reset released");

        if (errors == 0 && checks == 13) begin
            $display("PASS reset synchronizer: %0d checks", checks);
            $display("RESULT DONE");
        end else begin
            $display("RESULT FAIL: %0d errors in %0d checks", errors, checks);
        end
        $finish;
    end

    initial begin
        #2000;
        $display("RESULT FAIL: time-out");
        $finish;
    end

endmodule
