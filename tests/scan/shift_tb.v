// ----------------------------------------------------------------------
// shift_tb.v  Scan shift through all three chains
// ----------------------------------------------------------------------

`timescale 1ns/10ps
`include "shift_params.vh"

module shift_tb;

    localparam real PERIOD = 40.0;
    localparam integer CHAINS = 3;

    reg        core_clk = 1'b0;
    reg        test_mode = 1'b1;
    reg        scan_en = 1'b1;
    reg        rst_n = 1'b1;
    reg  [2:0] scan_in = 3'b000;
    wire [2:0] scan_out;
    wire [15:0] dsd_data;
    wire       spi_miso;

    reg        shifting = 1'b0;
    integer    clears = 0;

    leyburn_chip dut (
        .core_clk(core_clk), .dsd_clk(1'b0), .rst_n(rst_n),
        .scan_en(scan_en), .test_mode(test_mode),
        .scan_in(scan_in), .scan_out(scan_out),
        .spi_cs_n(1'b1), .spi_sclk(1'b0), .spi_mosi(1'b0), .spi_miso(spi_miso),
        .tdm0_bclk(1'b0), .tdm0_fsync(1'b0), .tdm0_data(1'b0),
        .tdm1_bclk(1'b0), .tdm1_fsync(1'b0), .tdm1_data(1'b0),
        .tdm2_bclk(1'b0), .tdm2_fsync(1'b0), .tdm2_data(1'b0),
        .tdm3_bclk(1'b0), .tdm3_fsync(1'b0), .tdm3_data(1'b0),
        .dsd_data(dsd_data)
    );

    always #(PERIOD / 2) core_clk = ~core_clk;

    // Called from every flop wrapper
    integer unknown_resets = 0;

    task count_clear(input reset_n);
        begin
            if (reset_n === 1'b0) begin
                clears = clears + 1;
                if (clears <= 5)
                    $display("clear during shift at %0t", $time);
            end else begin
                unknown_resets = unknown_resets + 1;
                if (unknown_resets <= 5)
                    $display("RESET_B unknown during shift at %0t", $time);
            end
        end
    endtask

    // ==================================================================
    // Patterns
    // ==================================================================
    reg pattern0 [0:`CYCLES - 1];
    reg pattern1 [0:`CYCLES - 1];
    reg pattern2 [0:`CYCLES - 1];

    integer lengths [0:CHAINS - 1];
    reg     inverted [0:CHAINS - 1];
    integer misses [0:CHAINS - 1];
    integer checked [0:CHAINS - 1];

    function expected(input integer chain, input integer cycle);
        integer source;
        begin
            source = cycle - lengths[chain];
            case (chain)
                0: expected = pattern0[source] ^ inverted[chain];
                1: expected = pattern1[source] ^ inverted[chain];
                default: expected = pattern2[source] ^ inverted[chain];
            endcase
        end
    endfunction

    // ==================================================================
    // Shift
    // ==================================================================
    integer cycle, chain, soft_all_set, failures;
    reg [5:0] soft_bits;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        $readmemb("pattern0.mem", pattern0);
        $readmemb("pattern1.mem", pattern1);
        $readmemb("pattern2.mem", pattern2);
        lengths[0] = `CHAIN0_LENGTH;
        lengths[1] = `CHAIN1_LENGTH;
        lengths[2] = `CHAIN2_LENGTH;
        inverted[0] = `CHAIN0_INVERTED;
        inverted[1] = `CHAIN1_INVERTED;
        inverted[2] = `CHAIN2_INVERTED;
        soft_all_set = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            misses[chain] = 0;
            checked[chain] = 0;
        end

        shifting = 1'b1;
        for (cycle = 0; cycle < `CYCLES; cycle = cycle + 1) begin
            scan_in = {pattern2[cycle], pattern1[cycle], pattern0[cycle]};
            if (cycle % 500 == 0)
                begin $display("cycle %0d", cycle); $fflush; end
            #(PERIOD / 2 - 1);

            // State after `cycle` rising edges
            soft_bits = `SOFT_RESET_BITS;
            if (soft_bits === 6'b111111)
                soft_all_set = soft_all_set + 1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (cycle >= lengths[chain]) begin
                    checked[chain] = checked[chain] + 1;
                    if (scan_out[chain] !== expected(chain, cycle)) begin
                        misses[chain] = misses[chain] + 1;
                        if (misses[chain] <= 3)
                            $display("chain %0d: cycle %0d scan_out %b, expected %b",
                                     chain, cycle, scan_out[chain], expected(chain, cycle));
                    end
                end
            end
            #(PERIOD / 2 + 1);
        end
        shifting = 1'b0;

        // ==============================================================
        // Verdict
        // ==============================================================
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            $display("chain %0d: length %0d, %0d bits compared, %0d misses",
                     chain, lengths[chain], checked[chain], misses[chain]);
            if (misses[chain] != 0 || checked[chain] < lengths[chain])
                failures = failures + 1;
        end
        $display("soft reset bits all 1 after %0d edges, %0d clears and %0d unknown resets during shift",
                 soft_all_set, clears, unknown_resets);
        if (soft_all_set < `HOLD_CYCLES || clears != 0 || unknown_resets != 0)
            failures = failures + 1;
        if (failures == 0)
            $display("SHIFT PASS");
        else
            $display("SHIFT FAIL");
        $finish;
    end

endmodule
