// ============================================================================
// leyburn_chip.sv  Chip top: pad ring and core
// ============================================================================

module leyburn_chip (
    input  logic        tdm0_bclk,
    input  logic        tdm0_fsync,
    input  logic        tdm0_data,
    input  logic        tdm1_bclk,
    input  logic        tdm1_fsync,
    input  logic        tdm1_data,
    input  logic        tdm2_bclk,
    input  logic        tdm2_fsync,
    input  logic        tdm2_data,
    input  logic        tdm3_bclk,
    input  logic        tdm3_fsync,
    input  logic        tdm3_data,
    input  logic        dsd_clk,
    output logic [15:0] dsd_data,
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        spi_sclk,
    input  logic        spi_cs_n,
    input  logic        spi_mosi,
    output logic        spi_miso,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [2:0]  scan_in,
    output logic [2:0]  scan_out
);

    // Pad supply pins are left open here, and the flow connects the rings.
    logic [15:0] dsd_data_core;
    logic [2:0]  scan_in_core;
    logic [2:0]  scan_out_core;
    logic        tdm0_bclk_core;
    logic        tdm0_fsync_core;
    logic        tdm0_data_core;
    logic        tdm1_bclk_core;
    logic        tdm1_fsync_core;
    logic        tdm1_data_core;
    logic        tdm2_bclk_core;
    logic        tdm2_fsync_core;
    logic        tdm2_data_core;
    logic        tdm3_bclk_core;
    logic        tdm3_fsync_core;
    logic        tdm3_data_core;
    logic        dsd_clk_core;
    logic        core_clk_core;
    logic        rst_n_core;
    logic        spi_sclk_core;
    logic        spi_cs_n_core;
    logic        spi_mosi_core;
    logic        test_mode_core;
    logic        scan_en_core;
    logic        spi_miso_core;

    // ------------------------------------------------------------------------
    // West side
    // ------------------------------------------------------------------------

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w0 ();

    sg13g2_IOPadIn u_pad_tdm0_bclk (
        .pad (tdm0_bclk),
        .p2c (tdm0_bclk_core)
    );

    sg13g2_IOPadIn u_pad_tdm0_fsync (
        .pad (tdm0_fsync),
        .p2c (tdm0_fsync_core)
    );

    sg13g2_IOPadIn u_pad_tdm0_data (
        .pad (tdm0_data),
        .p2c (tdm0_data_core)
    );

    sg13g2_IOPadIn u_pad_tdm1_bclk (
        .pad (tdm1_bclk),
        .p2c (tdm1_bclk_core)
    );

    sg13g2_IOPadIn u_pad_tdm1_fsync (
        .pad (tdm1_fsync),
        .p2c (tdm1_fsync_core)
    );

    sg13g2_IOPadIn u_pad_tdm1_data (
        .pad (tdm1_data),
        .p2c (tdm1_data_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_w ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_w ();

    sg13g2_IOPadIn u_pad_tdm2_bclk (
        .pad (tdm2_bclk),
        .p2c (tdm2_bclk_core)
    );

    sg13g2_IOPadIn u_pad_tdm2_fsync (
        .pad (tdm2_fsync),
        .p2c (tdm2_fsync_core)
    );

    sg13g2_IOPadIn u_pad_tdm2_data (
        .pad (tdm2_data),
        .p2c (tdm2_data_core)
    );

    sg13g2_IOPadIn u_pad_tdm3_bclk (
        .pad (tdm3_bclk),
        .p2c (tdm3_bclk_core)
    );

    sg13g2_IOPadIn u_pad_tdm3_fsync (
        .pad (tdm3_fsync),
        .p2c (tdm3_fsync_core)
    );

    sg13g2_IOPadIn u_pad_tdm3_data (
        .pad (tdm3_data),
        .p2c (tdm3_data_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_w1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_w1 ();

    // ------------------------------------------------------------------------
    // East side
    // ------------------------------------------------------------------------

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e0 ();

    sg13g2_IOPadIn u_pad_dsd_clk (
        .pad (dsd_clk),
        .p2c (dsd_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data0 (
        .pad (dsd_data[0]),
        .c2p (dsd_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data1 (
        .pad (dsd_data[1]),
        .c2p (dsd_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data2 (
        .pad (dsd_data[2]),
        .c2p (dsd_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data3 (
        .pad (dsd_data[3]),
        .c2p (dsd_data_core[3])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_e ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_e ();

    sg13g2_IOPadOut16mA u_pad_dsd_data4 (
        .pad (dsd_data[4]),
        .c2p (dsd_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data5 (
        .pad (dsd_data[5]),
        .c2p (dsd_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data6 (
        .pad (dsd_data[6]),
        .c2p (dsd_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data7 (
        .pad (dsd_data[7]),
        .c2p (dsd_data_core[7])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_e1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_e1 ();

    // ------------------------------------------------------------------------
    // North side
    // ------------------------------------------------------------------------

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n0 ();

    sg13g2_IOPadOut16mA u_pad_dsd_data8 (
        .pad (dsd_data[8]),
        .c2p (dsd_data_core[8])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data9 (
        .pad (dsd_data[9]),
        .c2p (dsd_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data10 (
        .pad (dsd_data[10]),
        .c2p (dsd_data_core[10])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data11 (
        .pad (dsd_data[11]),
        .c2p (dsd_data_core[11])
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_n ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_n ();

    sg13g2_IOPadOut16mA u_pad_dsd_data12 (
        .pad (dsd_data[12]),
        .c2p (dsd_data_core[12])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data13 (
        .pad (dsd_data[13]),
        .c2p (dsd_data_core[13])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data14 (
        .pad (dsd_data[14]),
        .c2p (dsd_data_core[14])
    );

    sg13g2_IOPadOut16mA u_pad_dsd_data15 (
        .pad (dsd_data[15]),
        .c2p (dsd_data_core[15])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_n1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_n1 ();

    // ------------------------------------------------------------------------
    // South side
    // ------------------------------------------------------------------------

    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk),
        .p2c (core_clk_core)
    );

    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n),
        .p2c (rst_n_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_s ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_s ();

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk),
        .p2c (spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_cs_n (
        .pad (spi_cs_n),
        .p2c (spi_cs_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut4mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_s ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_s ();

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en),
        .p2c (scan_en_core)
    );

    // The scan inputs have no reader until the chains are stitched, so
    // their pads are kept through synthesis
    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in0 (
        .pad (scan_in[0]),
        .p2c (scan_in_core[0])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in1 (
        .pad (scan_in[1]),
        .p2c (scan_in_core[1])
    );

    (* keep *)
    sg13g2_IOPadIn u_pad_scan_in2 (
        .pad (scan_in[2]),
        .p2c (scan_in_core[2])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out0 (
        .pad (scan_out[0]),
        .c2p (scan_out_core[0])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out1 (
        .pad (scan_out[1]),
        .c2p (scan_out_core[1])
    );

    sg13g2_IOPadOut4mA u_pad_scan_out2 (
        .pad (scan_out[2]),
        .c2p (scan_out_core[2])
    );

    // ------------------------------------------------------------------------
    // Core
    // ------------------------------------------------------------------------

    leyburn_core u_core (
        .tdm0_bclk  (tdm0_bclk_core),
        .tdm0_fsync (tdm0_fsync_core),
        .tdm0_data  (tdm0_data_core),
        .tdm1_bclk  (tdm1_bclk_core),
        .tdm1_fsync (tdm1_fsync_core),
        .tdm1_data  (tdm1_data_core),
        .tdm2_bclk  (tdm2_bclk_core),
        .tdm2_fsync (tdm2_fsync_core),
        .tdm2_data  (tdm2_data_core),
        .tdm3_bclk  (tdm3_bclk_core),
        .tdm3_fsync (tdm3_fsync_core),
        .tdm3_data  (tdm3_data_core),
        .dsd_clk    (dsd_clk_core),
        .dsd_data   (dsd_data_core),
        .core_clk   (core_clk_core),
        .rst_n      (rst_n_core),
        .spi_sclk   (spi_sclk_core),
        .spi_cs_n   (spi_cs_n_core),
        .spi_mosi   (spi_mosi_core),
        .spi_miso   (spi_miso_core),
        .test_mode  (test_mode_core),
        .scan_en    (scan_en_core),
        .scan_in    (scan_in_core),
        .scan_out   (scan_out_core)
    );

endmodule
