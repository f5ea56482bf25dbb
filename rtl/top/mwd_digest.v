// Digests of one beat: the substitution step of both pixels
module mwd_digest (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] mixed,
    output reg  [15:0] digests
);

    wire [7:0] digest_even;
    wire [7:0] digest_odd;

    mwd_sbox u_sbox_even (
        .data_in  (mixed[7:0]),
        .data_out (digest_even)
    );

    mwd_sbox u_sbox_odd (
        .data_in  (mixed[15:8]),
        .data_out (digest_odd)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            digests <= 16'd0;
        end else begin
            digests <= {digest_odd, digest_even};
        end
    end

endmodule
