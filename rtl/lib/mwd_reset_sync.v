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

    assign rst_sync_n = test_mode ? rst_n : stage[1];

endmodule
