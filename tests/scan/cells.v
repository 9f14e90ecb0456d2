// ----------------------------------------------------------------------
// cells.v  Scan flop wrappers and bond pad stub for Icarus
// ----------------------------------------------------------------------

`timescale 1ns/10ps

// The kit models give Q no delay, so a flop behind a clock gate or mux
// samples its neighbour's new value in Icarus. Q is delayed by 0.1 ns here.
// Under SHIFT_MONITOR every clear seen during the shift is counted.

module scan_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   q_flop;

    sg13g2_sdfrbpq_1 flop (.Q(q_flop), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q_flop;

`ifdef SHIFT_MONITOR
    always @(negedge RESET_B) if (`SHIFT_MONITOR.shifting) `SHIFT_MONITOR.count_clear(RESET_B);
    always @(posedge CLK) if (`SHIFT_MONITOR.shifting && RESET_B !== 1'b1) `SHIFT_MONITOR.count_clear(RESET_B);
`endif
endmodule

module scan_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input  CLK, D, RESET_B, SCD, SCE;
    wire   q_flop;

    sg13g2_sdfrbpq_2 flop (.Q(q_flop), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign #0.1 Q = q_flop;

`ifdef SHIFT_MONITOR
    always @(negedge RESET_B) if (`SHIFT_MONITOR.shifting) `SHIFT_MONITOR.count_clear(RESET_B);
    always @(posedge CLK) if (`SHIFT_MONITOR.shifting && RESET_B !== 1'b1) `SHIFT_MONITOR.count_clear(RESET_B);
`endif
endmodule

// Bond pads carry no logic
module bondpad_70x70 (pad);
    inout pad;
endmodule
