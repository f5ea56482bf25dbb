// Line buffer clock gate and SRAM enables off while no pixel is offered
module mwd_idle_probe;
    localparam int QUIET_CYCLES = 256;
    int quiet = 0;
    int faults = 0;
    wire gate = ketch_mwd_tb.dut.u_front_end.u_pipe_gate.u_cell.GATE;
    wire [7:0] enables = {ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[7].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[6].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[5].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[4].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[3].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[2].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[1].u_sram.u_macro.A_MEN,
                          ketch_mwd_tb.dut.u_front_end.u_line_buffer.g_sram[0].u_sram.u_macro.A_MEN};

    // cycles since a pixel beat was last offered, with the core out of reset
    always @(posedge ketch_mwd_tb.clk) begin
        if (!ketch_mwd_tb.rst_n || ketch_mwd_tb.pix_tvalid) quiet <= 0;
        else if (quiet < QUIET_CYCLES) quiet <= quiet + 1;
        if (quiet == QUIET_CYCLES && (gate !== 1'b0 || enables !== 8'h00)) begin
            faults <= faults + 1;
            if (faults == 0)
                $error("idle probe: line buffer gate %b, SRAM enables %b with no pixel for %0d cycles", gate, enables, QUIET_CYCLES);
        end
    end
endmodule

bind ketch_mwd_tb mwd_idle_probe u_idle_probe ();
