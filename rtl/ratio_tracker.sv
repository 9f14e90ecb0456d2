// ============================================================================
// ratio_tracker.sv  Input to output rate ratio and fill correction
// ============================================================================

module ratio_tracker (
    input  logic               clk,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               input_frame_event,
    input  logic               reference_changed,
    input  logic               output_frame_event,
    input  logic [8:0]         reference_fill,
    input  logic [1:0]         frac_top,
    input  logic               override,
    input  logic [31:0]        step_override,
    input  logic signed [15:0] trim,
    output logic               valid,
    output logic [31:0]        step_used
);

    localparam int          COUNT_WIDTH   = 18;
    localparam logic [3:0]  INPUT_FRAMES  = 4'd15;
    localparam logic        OUTPUT_FRAMES = 1'b1;
    localparam logic [10:0] TARGET_WORDS  = 11'd64;
    localparam int          CORRECTION_LIMIT = 64;

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    // The window state loads only on a frame event or a reference change, and
    // the divider only while it runs or as it starts.
    logic window_clk;
    logic window_enable;
    logic divider_clk;
    logic divider_enable;
    logic dividing;
    logic input_new;
    logic output_known;

    assign window_enable  = input_frame_event | output_frame_event | reference_changed | ~rst_n;
    assign divider_enable = dividing | (input_new & output_known) | ~rst_n;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (window_enable),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    clock_gate u_divider_gate (
        .clk         (clk),
        .enable      (divider_enable),
        .test_enable (scan_en),
        .gated_clk   (divider_clk)
    );

    // ------------------------------------------------------------------------
    // Period windows
    // ------------------------------------------------------------------------

    // Windows run back to back from one event to the next, so no core cycle
    // is lost between measurements and the quantization error does not add up.
    // A new reference port has its own frame phase, so the window in progress
    // is dropped.
    logic                   input_started;
    logic [3:0]             input_frames;
    logic [COUNT_WIDTH-1:0] input_cycles;
    logic [COUNT_WIDTH-1:0] input_period;
    logic                   input_end;

    assign input_end = !reference_changed && input_frame_event && (!input_started || input_frames == INPUT_FRAMES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_cycles <= '0;
            input_new    <= 1'b0;
        end else begin
            input_new <= input_end && input_started && !(&input_cycles);
            if (input_end) begin
                input_cycles <= COUNT_WIDTH'(1);
            end else if (!reference_changed && !(&input_cycles)) begin
                input_cycles <= input_cycles + COUNT_WIDTH'(1);
            end
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            input_started <= 1'b0;
            input_frames  <= '0;
            input_period  <= '0;
        end else if (reference_changed) begin
            input_started <= 1'b0;
            input_frames  <= '0;
        end else if (input_end) begin
            input_started <= 1'b1;
            input_frames  <= '0;
            if (input_started) begin
                input_period <= input_cycles;
            end
        end else if (input_frame_event) begin
            input_frames <= input_frames + 4'd1;
        end
    end

    logic                   output_started;
    logic                   output_frames;
    logic [COUNT_WIDTH-1:0] output_cycles;
    logic [COUNT_WIDTH-1:0] output_period;
    logic                   output_end;

    assign output_end = output_frame_event && (!output_started || output_frames == OUTPUT_FRAMES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_cycles <= '0;
        end else if (output_end) begin
            output_cycles <= COUNT_WIDTH'(1);
        end else if (!(&output_cycles)) begin
            output_cycles <= output_cycles + COUNT_WIDTH'(1);
        end
    end

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            output_started <= 1'b0;
            output_frames  <= 1'b0;
            output_period  <= '0;
            output_known   <= 1'b0;
        end else if (output_end) begin
            output_started <= 1'b1;
            output_frames  <= 1'b0;
            if (output_started && !(&output_cycles)) begin
                output_period <= output_cycles;
                output_known  <= 1'b1;
            end
        end else if (output_frame_event) begin
            output_frames <= !output_frames;
        end
    end

    // ------------------------------------------------------------------------
    // Serial divider
    // ------------------------------------------------------------------------

    // One quotient bit per cycle, started by each new input window.
    logic [4:0]             bit_count;
    logic [COUNT_WIDTH-1:0] divisor;
    logic [COUNT_WIDTH:0]   remainder;
    logic [31:0]            quotient;
    logic [COUNT_WIDTH:0]   shifted;
    logic                   fits;
    logic [31:0]            step_measured;
    logic                   measured;

    assign shifted = {remainder[COUNT_WIDTH-1:0], 1'b0};
    assign fits    = (shifted >= {1'b0, divisor});

    always_ff @(posedge divider_clk or negedge rst_n) begin
        if (!rst_n) begin
            dividing      <= 1'b0;
            bit_count     <= '0;
            divisor       <= '0;
            remainder     <= '0;
            quotient      <= '0;
            step_measured <= '0;
            measured      <= 1'b0;
        end else if (!dividing) begin
            dividing  <= 1'b1;
            bit_count <= 5'd31;
            divisor   <= input_period;
            remainder <= {1'b0, output_period};
        end else begin
            remainder <= fits ? shifted - {1'b0, divisor} : shifted;
            quotient  <= {quotient[30:0], fits};
            bit_count <= bit_count - 5'd1;
            if (bit_count == 5'd0) begin
                dividing <= 1'b0;
                measured <= 1'b1;
                // A step of one or more cannot occur, and saturates.
                step_measured <= (output_period >= divisor) ? 32'hFFFF_FFFF
                                                            : {quotient[30:0], fits};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill correction
    // ------------------------------------------------------------------------

    logic signed [10:0] fill_error;
    logic signed [7:0]  error_clipped;
    logic signed [33:0] step_trimmed;
    logic signed [33:0] step_sum;
    logic [31:0]        step_corrected;

    assign fill_error = $signed({2'b00, reference_fill}) - $signed(TARGET_WORDS) - $signed({9'd0, frac_top});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_clipped <= '0;
            step_trimmed  <= '0;
        end else begin
            if (fill_error > CORRECTION_LIMIT) begin
                error_clipped <= 8'sd64;
            end else if (fill_error < -CORRECTION_LIMIT) begin
                error_clipped <= -8'sd64;
            end else begin
                error_clipped <= fill_error[7:0];
            end
            step_trimmed <= $signed({2'b00, step_measured}) + ($signed(trim) <<< 8);
        end
    end

    // Correction is error * 2^-16 of a step, and the clip holds it to 2^-10.
    assign step_sum = step_trimmed + ($signed(error_clipped) <<< 16);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_corrected <= '0;
        end else if (step_sum < 0) begin
            step_corrected <= '0;
        end else if (step_sum > 34'sh0_FFFF_FFFF) begin
            step_corrected <= 32'hFFFF_FFFF;
        end else begin
            step_corrected <= step_sum[31:0];
        end
    end

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    assign valid     = override | measured;
    assign step_used = override ? step_override : step_corrected;

endmodule
