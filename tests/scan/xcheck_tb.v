// ----------------------------------------------------------------------
// xcheck_tb.v  Four-state reset check in func mode
// ----------------------------------------------------------------------

`timescale 1ns/10ps

module xcheck_tb;

    localparam real CORE_PERIOD = 7.299;
    localparam real BCLK_PERIOD = 40.69;
    localparam real DSD_PERIOD  = 81.38;
    localparam real RESET_TIME  = 500.0;
    localparam real SETTLE_TIME = 2000.0;

    reg        core_clk = 1'b0;
    reg        dsd_clk = 1'b0;
    reg  [3:0] bclk = 4'b0000;
    reg        rst_n = 1'b0;
    wire [2:0] scan_out;
    wire [15:0] dsd_data;
    wire       spi_miso;

    leyburn_chip dut (
        .core_clk(core_clk), .dsd_clk(dsd_clk), .rst_n(rst_n),
        .scan_en(1'b0), .test_mode(1'b0),
        .scan_in(3'b000), .scan_out(scan_out),
        .spi_cs_n(1'b1), .spi_sclk(1'b0), .spi_mosi(1'b0), .spi_miso(spi_miso),
        .tdm0_bclk(bclk[0]), .tdm0_fsync(1'b0), .tdm0_data(1'b0),
        .tdm1_bclk(bclk[1]), .tdm1_fsync(1'b0), .tdm1_data(1'b0),
        .tdm2_bclk(bclk[2]), .tdm2_fsync(1'b0), .tdm2_data(1'b0),
        .tdm3_bclk(bclk[3]), .tdm3_fsync(1'b0), .tdm3_data(1'b0),
        .dsd_data(dsd_data)
    );

    // ==================================================================
    // Clocks
    // ==================================================================
    // The ports start at spread phases so that no two clocks share edges.
    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(DSD_PERIOD / 2) dsd_clk = ~dsd_clk;
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_bclk
            initial begin
                #(3.1 + 9.7 * port);
                forever #(BCLK_PERIOD / 2) bclk[port] = ~bclk[port];
            end
        end
    endgenerate

    // ==================================================================
    // Checks
    // ==================================================================
    integer unknown = 0;
    integer checked = 0;

    task check_bit(input [8 * 96 - 1:0] name, input value);
        begin
            checked = checked + 1;
            if (value !== 1'b0 && value !== 1'b1) begin
                unknown = unknown + 1;
                if (unknown <= 10)
                    $display("X at %0t: %0s", $time, name);
            end
        end
    endtask

    task check_all;
        integer index;
        begin
            for (index = 0; index < 16; index = index + 1)
                check_bit("dsd_data", dsd_data[index]);
            check_bit("spi_miso", spi_miso);
            for (index = 0; index < 3; index = index + 1)
                check_bit("scan_out", scan_out[index]);
`include "xcheck_watch.vh"
        end
    endtask

    integer unknown_in_reset;

    initial begin
        $timeformat(-9, 1, " ns", 0);
        #(RESET_TIME);
        check_all;
        unknown_in_reset = unknown;
        $display("%0d of %0d bits unknown at the end of reset", unknown, checked);
        rst_n = 1'b1;

        #(SETTLE_TIME);
        unknown = 0;
        checked = 0;
        check_all;
        $display("%0d of %0d bits unknown %0.0f ns after release", unknown, checked, SETTLE_TIME);
        if (unknown == 0 && unknown_in_reset == 0)
            $display("XCHECK PASS");
        else
            $display("XCHECK FAIL");
        $finish;
    end

endmodule
