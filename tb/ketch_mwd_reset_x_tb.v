// ketch_mwd from an unknown state: every control output known after reset
`timescale 1ns/1ps

module ketch_mwd_reset_x_tb;

    localparam integer RUN_CYCLES = 2500;

    reg clk;
    reg clk_ctl;
    reg rst_n;
    reg rst_ctl_n;

    reg [47:0] pix_tdata;
    reg pix_tvalid;
    reg pix_tuser;
    reg pix_tlast;
    wire pix_tready;

    wire [63:0] rec_tdata;
    wire rec_tvalid;
    wire rec_tlast;

    wire [31:0] mem_araddr;
    wire [7:0] mem_arlen;
    wire mem_arvalid;
    wire mem_rready;

    reg [11:0] csr_awaddr;
    reg csr_awvalid;
    reg [31:0] csr_wdata;
    reg csr_wvalid;
    reg csr_bready;
    reg [11:0] csr_araddr;
    reg csr_arvalid;
    reg csr_rready;
    wire csr_awready;
    wire csr_wready;
    wire [1:0] csr_bresp;
    wire csr_bvalid;
    wire csr_arready;
    wire [31:0] csr_rdata;
    wire [1:0] csr_rresp;
    wire csr_rvalid;
    wire [20:0] scan_out;

    reg checking;
    integer cycle;
    integer failures;
    integer valid_cycles;
    integer frame_ends;

    ketch_mwd dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .clk_ctl     (clk_ctl),
        .rst_ctl_n   (rst_ctl_n),
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (21'd0),
        .scan_out    (scan_out),
        .pix_tdata   (pix_tdata),
        .pix_tvalid  (pix_tvalid),
        .pix_tready  (pix_tready),
        .pix_tuser   (pix_tuser),
        .pix_tlast   (pix_tlast),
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
        .csr_awaddr  (csr_awaddr),
        .csr_awvalid (csr_awvalid),
        .csr_awready (csr_awready),
        .csr_wdata   (csr_wdata),
        .csr_wstrb   (4'hF),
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

    // clk_ctl rises with every other rising edge of clk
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

    task report;
        input [8*24-1:0] name;
        begin
            if (failures < 20) $display("ERROR cycle %0d: %0s is unknown", cycle, name);
            failures = failures + 1;
        end
    endtask

    // Outputs are sampled in the middle of every cycle once both resets are released
    always @(negedge clk) begin
        if (checking) begin
            cycle = cycle + 1;
            if (^pix_tready === 1'bx) report("pix_tready");
            if (^rec_tvalid === 1'bx) report("rec_tvalid");
            if (^mem_arvalid === 1'bx) report("mem_arvalid");
            if (^mem_rready === 1'bx) report("mem_rready");
            if (^csr_awready === 1'bx) report("csr_awready");
            if (^csr_wready === 1'bx) report("csr_wready");
            if (^csr_bvalid === 1'bx) report("csr_bvalid");
            if (^csr_bresp === 1'bx) report("csr_bresp");
            if (^csr_arready === 1'bx) report("csr_arready");
            if (^csr_rvalid === 1'bx) report("csr_rvalid");
            if (^csr_rresp === 1'bx) report("csr_rresp");
            if (rec_tvalid === 1'b1) begin
                valid_cycles = valid_cycles + 1;
                if (^rec_tlast === 1'bx) report("rec_tlast");
                if (^rec_tdata === 1'bx) report("rec_tdata");
                if (rec_tlast === 1'b1) frame_ends = frame_ends + 1;
            end
            if (mem_arvalid === 1'b1) begin
                valid_cycles = valid_cycles + 1;
                if (^mem_araddr === 1'bx) report("mem_araddr");
                if (^mem_arlen === 1'bx) report("mem_arlen");
            end
            if (csr_rvalid === 1'b1) begin
                valid_cycles = valid_cycles + 1;
                if (^csr_rdata === 1'bx) report("csr_rdata");
            end
        end
    end

    task csr_write;
        input [11:0] address;
        input [31:0] data;
        begin
            @(posedge clk_ctl);
            #1;
            csr_awaddr = address;
            csr_wdata = data;
            csr_awvalid = 1'b1;
            csr_wvalid = 1'b1;
            @(posedge clk_ctl);
            while (!(csr_awready === 1'b1 && csr_wready === 1'b1)) @(posedge clk_ctl);
            #1;
            csr_awvalid = 1'b0;
            csr_wvalid = 1'b0;
            csr_bready = 1'b1;
            @(posedge clk_ctl);
            while (csr_bvalid !== 1'b1) @(posedge clk_ctl);
            #1;
            csr_bready = 1'b0;
        end
    endtask

    task csr_read;
        input [11:0] address;
        begin
            @(posedge clk_ctl);
            #1;
            csr_araddr = address;
            csr_arvalid = 1'b1;
            @(posedge clk_ctl);
            while (csr_arready !== 1'b1) @(posedge clk_ctl);
            #1;
            csr_arvalid = 1'b0;
            csr_rready = 1'b1;
            @(posedge clk_ctl);
            while (csr_rvalid !== 1'b1) @(posedge clk_ctl);
            #1;
            csr_rready = 1'b0;
        end
    endtask

    // One beat, held until it is taken
    task beat;
        input first;
        input last;
        input [47:0] data;
        begin
            #1;
            pix_tvalid = 1'b1;
            pix_tuser = first;
            pix_tlast = last;
            pix_tdata = data;
            @(posedge clk);
            while (pix_tready !== 1'b1) @(posedge clk);
            #1;
            pix_tvalid = 1'b0;
        end
    endtask

    integer line;
    integer column;

    initial begin
        checking = 1'b0;
        cycle = 0;
        failures = 0;
        valid_cycles = 0;
        frame_ends = 0;
        pix_tdata = 48'd0;
        pix_tvalid = 1'b0;
        pix_tuser = 1'b0;
        pix_tlast = 1'b0;
        csr_awaddr = 12'd0;
        csr_awvalid = 1'b0;
        csr_wdata = 32'd0;
        csr_wvalid = 1'b0;
        csr_bready = 1'b0;
        csr_araddr = 12'd0;
        csr_arvalid = 1'b0;
        csr_rready = 1'b0;

        // unknown resets for two cycles, then asserted with the clocks running
        rst_n = 1'bx;
        rst_ctl_n = 1'bx;
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1'b0;
        rst_ctl_n = 1'b0;
        repeat (16) @(posedge clk);

        // release both just after a clk_ctl edge
        @(posedge clk_ctl);
        #1;
        rst_n = 1'b1;
        rst_ctl_n = 1'b1;
        checking = 1'b1;

        csr_read(12'h000);
        csr_read(12'h040);
        csr_write(12'h008, 32'h0010_0001);
        csr_write(12'h004, 32'h0000_0001);
        csr_read(12'h004);

        // one 16x16 frame once the table is clear
        @(posedge clk);
        while (pix_tready !== 1'b1) @(posedge clk);
        for (line = 0; line < 16; line = line + 1)
            for (column = 0; column < 8; column = column + 1)
                beat(line == 0 && column == 0, column == 7, {line[7:0], column[7:0], 8'h5A, column[7:0], line[7:0], 8'hA5});

        while (cycle < RUN_CYCLES) begin
            csr_read(12'h044);
            csr_read(12'h040);
        end

        $display("CYCLES checked=%0d valid=%0d frame_ends=%0d unknown=%0d", cycle, valid_cycles, frame_ends, failures);
        if (frame_ends != 1) $display("ERROR %0d frame-end records, expected 1", frame_ends);
        if (failures != 0 || frame_ends != 1) begin
            $display("RESULT FAIL");
            $error("reset from an unknown state: %0d unknown outputs, %0d frame ends", failures, frame_ends);
        end else begin
            $display("RESULT DONE");
        end
        $finish;
    end

    initial begin
        #200000;
        $display("ERROR time-out at cycle %0d", cycle);
        $display("RESULT FAIL");
        $error("reset from an unknown state: time-out");
        $finish;
    end

endmodule
