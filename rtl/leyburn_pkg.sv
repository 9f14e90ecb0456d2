// ============================================================================
// leyburn_pkg.sv  Chip parameters and modulator loop constants
// ============================================================================

package leyburn_pkg;

    localparam int INTEGRATOR_WIDTH = 24;

    // ------------------------------------------------------------------------
    // Modulator loop
    // ------------------------------------------------------------------------

    localparam int STAGES = 5;

    // Feedback level of stage i is 2**(INTEGRATOR_WIDTH - FEEDBACK_DROP[i])
    localparam int FEEDBACK_DROP   [STAGES]   = '{6, 5, 5, 4, 4};

    // Stage i+1 adds stage i shifted right by STAGE_SHIFT[i]
    localparam int STAGE_SHIFT     [STAGES-1] = '{3, 3, 2, 1};

    // Stages 1 and 3 subtract the next stage shifted right (0 means none)
    localparam int RESONATOR_SHIFT [STAGES]   = '{0, 7, 0, 8, 0};

    // Input term is the 24-bit input shifted left by INTEGRATOR_WIDTH - INPUT_DROP
    localparam int INPUT_DROP = 29;

    // Instability reset after 2**RUN_BITS repeats of the output bit
    localparam int RUN_BITS = 6;

endpackage
