// ----------------------------------------------------------------------
// bench_cells.sv  Behavioural pad, mux and delay cells for Verilator
// ----------------------------------------------------------------------

module sg13g2_IOPadIn (output wire p2c, input wire pad);
    assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadOut4mA (output wire pad, input wire c2p);
    assign pad = c2p;
endmodule

module sg13g2_IOPadVdd ();
endmodule

module sg13g2_IOPadVss ();
endmodule

module sg13g2_IOPadIOVdd ();
endmodule

module sg13g2_IOPadIOVss ();
endmodule

module sg13g2_mux2_2 (output wire X, input wire A0, input wire A1, input wire S);
    assign X = S ? A1 : A0;
endmodule

module sg13g2_dlygate4sd3_1 (output wire X, input wire A);
    assign X = A;
endmodule
