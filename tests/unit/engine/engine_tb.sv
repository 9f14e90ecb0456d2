// ============================================================================
// engine_tb.sv  Modulator engine against model vectors
// ============================================================================

`timescale 1ns / 1ps

module engine_tb;

    localparam int  VECTOR_LIMIT = 65536;
    localparam real PERIOD_NS    = 7.299;

    logic               clk = 1'b0;
    logic               rst_n = 1'b0;
    logic               scan_en = 1'b0;
    logic               issue_valid = 1'b0;
    logic [2:0]         issue_channel = '0;
    logic signed [23:0] issue_input = '0;
    logic               issue_active = 1'b0;
    logic               issue_silence = 1'b0;
    logic               bit_valid;
    logic [2:0]         bit_channel;
    logic               bit_value;
    logic               instability_event;

    modulator_engine dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_channel     (issue_channel),
        .issue_input       (issue_input),
        .issue_active      (issue_active),
        .issue_silence     (issue_silence),
        .bit_valid         (bit_valid),
        .bit_channel       (bit_channel),
        .bit_value         (bit_value),
        .instability_event (instability_event)
    );

    always #(PERIOD_NS / 2.0) clk = ~clk;

    // Bank registers, read through the hierarchy for the reset check
    localparam int STAGES = leyburn_pkg::STAGES;

    logic [leyburn_pkg::INTEGRATOR_WIDTH-1:0] bank_state [8][STAGES];
    logic [leyburn_pkg::RUN_BITS-1:0]         bank_run [8];
    logic                                     bank_last [8];

    for (genvar c = 0; c < 8; c++) begin : g_peek
        for (genvar i = 0; i < STAGES; i++) begin : g_stage
            assign bank_state[c][i] = dut.g_bank[c].state_register[i];
        end
        assign bank_run[c]  = dut.g_bank[c].run_register;
        assign bank_last[c] = dut.g_bank[c].last_register;
    end

    logic [47:0] vectors [VECTOR_LIMIT];
    string       vector_file;
    int          cycles;
    int          errors;
    int          events;
    int          bits;
    int          loaded;
    int          cleared;

    initial begin
        for (int n = 0; n < VECTOR_LIMIT; n++) begin
            vectors[n] = '0;
        end
        if (!$value$plusargs("vectors=%s", vector_file)) begin
            vector_file = "tests/unit/engine/vectors.hex";
        end
        $readmemh(vector_file, vectors);

        // Header word: cycle count above the integrator width
        if (vectors[0][7:0] != 8'(leyburn_pkg::INTEGRATOR_WIDTH)) begin
            $display("BENCH FAIL vectors for width %0d, package width %0d",
                     vectors[0][7:0], leyburn_pkg::INTEGRATOR_WIDTH);
            $finish;
        end
        cycles = int'(vectors[0][39:8]);
        if (cycles == 0 || cycles >= VECTOR_LIMIT) begin
            $display("BENCH FAIL no usable vectors in %s", vector_file);
            $finish;
        end

        // Reset
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;

        errors = 0;
        events = 0;
        bits   = 0;
        for (int n = 1; n <= cycles; n++) begin
            logic [47:0] word;
            word = vectors[n];
            rst_n         = !word[30];
            issue_valid   = word[0];
            issue_channel = word[3:1];
            issue_input   = word[27:4];
            issue_active  = word[28];
            issue_silence = word[29];
            @(posedge clk);
            #1;
            if (bit_valid !== word[40] || instability_event !== word[45]
                || (word[40] && (bit_channel !== word[43:41] || bit_value !== word[44]))) begin
                errors++;
                if (errors <= 10) begin
                    $display("mismatch at cycle %0d: valid %b channel %0d bit %b event %b, expected %b %0d %b %b",
                             n, bit_valid, bit_channel, bit_value, instability_event,
                             word[40], word[43:41], word[44], word[45]);
                end
            end
            bits   += int'(word[40]);
            events += int'(word[45]);
        end

        $display("checked %0d cycles, %0d channel-bits, %0d instability resets", cycles, bits, events);

        // Reset after activity
        // A bank loads only on its own issue, so a register that missed the
        // reset would keep its old state until then. Every channel is driven
        // away from zero first, the reset comes with no issue pending, and
        // every bank register must then read zero.
        for (int n = 0; n < 8 * 40; n++) begin
            issue_valid   = 1'b1;
            issue_channel = 3'(n % 8);
            issue_input   = 24'sh5A0000 - 24'(n * 4099);
            issue_active  = 1'b1;
            issue_silence = 1'b0;
            @(posedge clk);
            #1;
        end
        issue_valid = 1'b0;
        repeat (2) @(posedge clk);
        #1;
        loaded = 0;
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < STAGES; i++) begin
                loaded += int'(bank_state[c][i] != '0);
            end
        end
        rst_n = 1'b0;
        repeat (3) @(posedge clk);
        #1 rst_n = 1'b1;
        @(posedge clk);
        #1;
        cleared = 0;
        for (int c = 0; c < 8; c++) begin
            for (int i = 0; i < STAGES; i++) begin
                if (bank_state[c][i] !== '0) begin
                    errors++;
                    $display("ERROR bank %0d stage %0d reads %06h after a reset", c, i, bank_state[c][i]);
                end else begin
                    cleared++;
                end
            end
            if (bank_run[c] !== '0 || bank_last[c] !== 1'b0) begin
                errors++;
                $display("ERROR bank %0d run count %0d, last bit %b after a reset", c, bank_run[c], bank_last[c]);
            end
        end
        $display("reset after activity: %0d of %0d integrators held data, %0d read zero after it",
                 loaded, 8 * STAGES, cleared);
        if (loaded < 8 * STAGES) begin
            errors++;
            $display("ERROR only %0d integrators held data before the reset", loaded);
        end

        if (errors == 0 && events > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d mismatches", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD_NS * (VECTOR_LIMIT + 100));
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
