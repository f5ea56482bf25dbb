// Two-stage reset synchronizer, bypassed in test mode
module mwd_reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire rst_sync_n
);

    // Both edges of the reset pass the two stages, so every register that
    // this output resets changes only on an edge of clk.
    reg [1:0] stage;

    always @(posedge clk) begin
        stage <= {stage[0], rst_n};
    end

    // A kit multiplexer for the bypass. Mapped as logic it can gain a term of
    // rst_n and the second stage alone, which case analysis on test_mode
    // does not cut, and the reset pin then times to every register.
    sg13g2_mux2_1 u_bypass (
        .A0 (stage[1]),
        .A1 (rst_n),
        .S  (test_mode),
        .X  (rst_sync_n)
    );

endmodule
