// ============================================================================
// output_delay.sv  Hold delay chain before the DSD pads
// ============================================================================

module output_delay #(
    parameter int WIDTH  = 16,
    parameter int STAGES = 6
) (
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    // Six sg13g2_dlygate4sd3_1 hold the DAC's 3 ns hold time at the fast
    // corner. Four, about 1.2 ns, left the placed output hold 0.41 ns short.
    // The flow must keep these cells (dont_touch), because buffer removal
    // would take them out.
    logic [WIDTH-1:0] tap [STAGES+1];

    assign tap[0] = d;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
            (* keep *)
            sg13g2_dlygate4sd3_1 u_cell (
                .A (tap[stage][bit_index]),
                .X (tap[stage+1][bit_index])
            );
        end
    end

    assign q = tap[STAGES];

endmodule
