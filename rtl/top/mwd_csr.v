// Control registers behind the AXI4-Lite port.
// Each channel takes one transfer at a time: an address or data half is
// captured at the port, the register is written in the cycle after both
// halves are in, and a read returns the value sampled in the cycle after its
// address was taken. The per-frame settings go to the core as plain registers,
// and the counters and status are read straight from the core. Everything
// that only a write changes runs on write_clk, which the top gates at the
// root of clk_ctl and opens while write_busy is high.
module mwd_csr (
    input  wire        clk_ctl,
    input  wire        write_clk,
    input  wire        rst_ctl_n,
    output wire        write_busy,

    // AXI4-Lite slave
    input  wire [11:0] csr_awaddr,
    input  wire        csr_awvalid,
    output reg         csr_awready,
    input  wire [31:0] csr_wdata,
    input  wire [3:0]  csr_wstrb,
    input  wire        csr_wvalid,
    output reg         csr_wready,
    output reg  [1:0]  csr_bresp,
    output reg         csr_bvalid,
    input  wire        csr_bready,
    input  wire [11:0] csr_araddr,
    input  wire        csr_arvalid,
    output reg         csr_arready,
    output reg  [31:0] csr_rdata,
    output reg  [1:0]  csr_rresp,
    output reg         csr_rvalid,
    input  wire        csr_rready,

    // per-frame settings
    output reg         cfg_enable,
    output reg  [6:0]  cfg_width_tiles,
    output reg  [10:0] cfg_height,
    output reg  [7:0]  cfg_close_rows,
    output reg  [7:0]  cfg_join_gap,
    output reg  [11:0] cfg_stride,
    output reg         cfg_four_buffers,
    output wire [79:0] cfg_bases,

    // core state
    input  wire [10:0] status_frame,
    input  wire        status_held,
    input  wire        status_in_flight,
    input  wire [31:0] frames,
    input  wire [31:0] framing_errors,
    input  wire [31:0] dropped_beats,
    input  wire [31:0] insert_drops,
    input  wire [31:0] candidate_drops,
    input  wire [31:0] merge_bypasses,
    input  wire [31:0] record_drops,
    input  wire [31:0] records_sent,
    input  wire [31:0] records_rejected,
    input  wire [31:0] memory_errors,
    input  wire [31:0] stall_cycles
);

    localparam [1:0] OKAY = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    // register indexes (byte offset / 4)
    localparam [9:0] ID = 10'h000;
    localparam [9:0] CTRL = 10'h001;
    localparam [9:0] FRAME_SIZE = 10'h002;
    localparam [9:0] TRACK = 10'h003;
    localparam [9:0] FB_STRIDE = 10'h004;
    localparam [9:0] FB_COUNT = 10'h005;
    localparam [9:0] FB_BASE0 = 10'h008;
    localparam [9:0] FB_BASE1 = 10'h009;
    localparam [9:0] FB_BASE2 = 10'h00A;
    localparam [9:0] FB_BASE3 = 10'h00B;
    localparam [9:0] STATUS = 10'h010;
    localparam [9:0] FRAMES = 10'h011;
    localparam [9:0] FRAMING_ERRORS = 10'h012;
    localparam [9:0] DROPPED_BEATS = 10'h013;
    localparam [9:0] INSERT_DROPS = 10'h014;
    localparam [9:0] CANDIDATE_DROPS = 10'h015;
    localparam [9:0] MERGE_BYPASSES = 10'h016;
    localparam [9:0] RECORD_DROPS = 10'h017;
    localparam [9:0] RECORDS_SENT = 10'h018;
    localparam [9:0] RECORDS_REJECTED = 10'h019;
    localparam [9:0] MEMORY_ERRORS = 10'h01A;
    localparam [9:0] STALL_CYCLES = 10'h01B;

    localparam [31:0] ID_VALUE = 32'h4B4D5744;

    // buffer bases
    reg [19:0] fb_base0;
    reg [19:0] fb_base1;
    reg [19:0] fb_base2;
    reg [19:0] fb_base3;

    assign cfg_bases = {fb_base3, fb_base2, fb_base1, fb_base0};

    // register words as read
    wire [31:0] ctrl_word;
    wire [31:0] frame_size_word;
    wire [31:0] track_word;
    wire [31:0] fb_stride_word;
    wire [31:0] fb_count_word;
    wire [31:0] fb_base0_word;
    wire [31:0] fb_base1_word;
    wire [31:0] fb_base2_word;
    wire [31:0] fb_base3_word;
    wire [31:0] status_word;

    assign ctrl_word = {31'd0, cfg_enable};
    assign frame_size_word = {5'd0, cfg_height, 9'd0, cfg_width_tiles};
    assign track_word = {16'd0, cfg_join_gap, cfg_close_rows};
    assign fb_stride_word = {16'd0, cfg_stride, 4'd0};
    assign fb_count_word = {31'd0, cfg_four_buffers};
    assign fb_base0_word = {fb_base0, 12'd0};
    assign fb_base1_word = {fb_base1, 12'd0};
    assign fb_base2_word = {fb_base2, 12'd0};
    assign fb_base3_word = {fb_base3, 12'd0};
    assign status_word = {14'd0, status_in_flight, status_held, 5'd0, status_frame};

    // write channel
    reg        aw_full;
    reg [9:0]  aw_index;
    reg        w_full;
    reg [31:0] w_data;
    reg [3:0]  w_strobe;

    wire aw_take;
    wire w_take;
    wire write_now;
    wire aw_full_next;
    wire w_full_next;
    wire bvalid_next;

    assign aw_take = csr_awvalid & csr_awready;
    assign w_take = csr_wvalid & csr_wready;
    assign write_now = aw_full & w_full;
    assign aw_full_next = ~write_now & (aw_full | aw_take);
    assign w_full_next = ~write_now & (w_full | w_take);
    assign bvalid_next = write_now | (csr_bvalid & ~csr_bready);
    assign write_busy = aw_take | w_take | write_now;

    always @(posedge clk_ctl or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            csr_awready <= 1'b0;
            csr_wready <= 1'b0;
            csr_bvalid <= 1'b0;
        end else begin
            aw_full <= aw_full_next;
            w_full <= w_full_next;
            csr_awready <= ~aw_full_next & ~bvalid_next;
            csr_wready <= ~w_full_next & ~bvalid_next;
            csr_bvalid <= bvalid_next;
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            aw_index <= 10'd0;
        end else if (aw_take) begin
            aw_index <= csr_awaddr[11:2];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            w_data <= 32'd0;
            w_strobe <= 4'd0;
        end else if (w_take) begin
            w_data <= csr_wdata;
            w_strobe <= csr_wstrb;
        end
    end

    // write response
    reg writable;

    always @(*) begin
        case (aw_index)
            CTRL, FRAME_SIZE, TRACK, FB_STRIDE, FB_COUNT,
            FB_BASE0, FB_BASE1, FB_BASE2, FB_BASE3: writable = 1'b1;
            default: writable = 1'b0;
        endcase
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            csr_bresp <= OKAY;
        end else if (write_now) begin
            csr_bresp <= writable ? OKAY : SLVERR;
        end
    end

    // byte-enabled write values
    wire [31:0] strobe_mask;
    wire [31:0] ctrl_new;
    wire [31:0] frame_size_new;
    wire [31:0] track_new;
    wire [31:0] fb_stride_new;
    wire [31:0] fb_count_new;
    wire [31:0] fb_base0_new;
    wire [31:0] fb_base1_new;
    wire [31:0] fb_base2_new;
    wire [31:0] fb_base3_new;

    assign strobe_mask = {{8{w_strobe[3]}}, {8{w_strobe[2]}}, {8{w_strobe[1]}}, {8{w_strobe[0]}}};
    assign ctrl_new = (w_data & strobe_mask) | (ctrl_word & ~strobe_mask);
    assign frame_size_new = (w_data & strobe_mask) | (frame_size_word & ~strobe_mask);
    assign track_new = (w_data & strobe_mask) | (track_word & ~strobe_mask);
    assign fb_stride_new = (w_data & strobe_mask) | (fb_stride_word & ~strobe_mask);
    assign fb_count_new = (w_data & strobe_mask) | (fb_count_word & ~strobe_mask);
    assign fb_base0_new = (w_data & strobe_mask) | (fb_base0_word & ~strobe_mask);
    assign fb_base1_new = (w_data & strobe_mask) | (fb_base1_word & ~strobe_mask);
    assign fb_base2_new = (w_data & strobe_mask) | (fb_base2_word & ~strobe_mask);
    assign fb_base3_new = (w_data & strobe_mask) | (fb_base3_word & ~strobe_mask);

    // read-write registers
    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            cfg_enable <= 1'b0;
        end else if (write_now && aw_index == CTRL) begin
            cfg_enable <= ctrl_new[0];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            cfg_width_tiles <= 7'd120;
            cfg_height <= 11'd1200;
        end else if (write_now && aw_index == FRAME_SIZE) begin
            cfg_width_tiles <= frame_size_new[6:0];
            cfg_height <= frame_size_new[26:16];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            cfg_close_rows <= 8'h30;
            cfg_join_gap <= 8'h20;
        end else if (write_now && aw_index == TRACK) begin
            cfg_close_rows <= track_new[7:0];
            cfg_join_gap <= track_new[15:8];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            cfg_stride <= 12'h1E0;
        end else if (write_now && aw_index == FB_STRIDE) begin
            cfg_stride <= fb_stride_new[15:4];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            cfg_four_buffers <= 1'b0;
        end else if (write_now && aw_index == FB_COUNT) begin
            cfg_four_buffers <= fb_count_new[0];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            fb_base0 <= 20'd0;
        end else if (write_now && aw_index == FB_BASE0) begin
            fb_base0 <= fb_base0_new[31:12];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            fb_base1 <= 20'd0;
        end else if (write_now && aw_index == FB_BASE1) begin
            fb_base1 <= fb_base1_new[31:12];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            fb_base2 <= 20'd0;
        end else if (write_now && aw_index == FB_BASE2) begin
            fb_base2 <= fb_base2_new[31:12];
        end
    end

    always @(posedge write_clk or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            fb_base3 <= 20'd0;
        end else if (write_now && aw_index == FB_BASE3) begin
            fb_base3 <= fb_base3_new[31:12];
        end
    end

    // read channel
    reg       ar_full;
    reg [9:0] ar_index;

    wire ar_take;
    wire rvalid_next;

    assign ar_take = csr_arvalid & csr_arready;
    assign rvalid_next = ar_full | (csr_rvalid & ~csr_rready);

    always @(posedge clk_ctl or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            ar_full <= 1'b0;
            csr_arready <= 1'b0;
            csr_rvalid <= 1'b0;
        end else begin
            ar_full <= ar_take;
            csr_arready <= ~ar_take & ~rvalid_next;
            csr_rvalid <= rvalid_next;
        end
    end

    always @(posedge clk_ctl or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            ar_index <= 10'd0;
        end else if (ar_take) begin
            ar_index <= csr_araddr[11:2];
        end
    end

    // read data
    reg [31:0] read_word;
    reg        read_mapped;

    always @(*) begin
        read_mapped = 1'b1;
        case (ar_index)
            ID: read_word = ID_VALUE;
            CTRL: read_word = ctrl_word;
            FRAME_SIZE: read_word = frame_size_word;
            TRACK: read_word = track_word;
            FB_STRIDE: read_word = fb_stride_word;
            FB_COUNT: read_word = fb_count_word;
            FB_BASE0: read_word = fb_base0_word;
            FB_BASE1: read_word = fb_base1_word;
            FB_BASE2: read_word = fb_base2_word;
            FB_BASE3: read_word = fb_base3_word;
            STATUS: read_word = status_word;
            FRAMES: read_word = frames;
            FRAMING_ERRORS: read_word = framing_errors;
            DROPPED_BEATS: read_word = dropped_beats;
            INSERT_DROPS: read_word = insert_drops;
            CANDIDATE_DROPS: read_word = candidate_drops;
            MERGE_BYPASSES: read_word = merge_bypasses;
            RECORD_DROPS: read_word = record_drops;
            RECORDS_SENT: read_word = records_sent;
            RECORDS_REJECTED: read_word = records_rejected;
            MEMORY_ERRORS: read_word = memory_errors;
            STALL_CYCLES: read_word = stall_cycles;
            default: begin
                read_word = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always @(posedge clk_ctl or negedge rst_ctl_n) begin
        if (!rst_ctl_n) begin
            csr_rdata <= 32'd0;
            csr_rresp <= OKAY;
        end else if (ar_full) begin
            csr_rdata <= read_word;
            csr_rresp <= read_mapped ? OKAY : SLVERR;
        end
    end

endmodule
