// ============================================================================
// leyburn_core.sv  Core: units, clock roots and resets
// ============================================================================

module leyburn_core #(
    parameter int INTEGRATOR_WIDTH = leyburn_pkg::INTEGRATOR_WIDTH
) (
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

    // Scan chains are stitched by the flow, which drives scan_out.
    assign scan_out = '0;

    // ------------------------------------------------------------------------
    // Clock roots
    // ------------------------------------------------------------------------

    logic [3:0] bclk_pin;
    logic [3:0] bclk;
    logic       dsd_clk_root;

    assign bclk_pin = {tdm3_bclk, tdm2_bclk, tdm1_bclk, tdm0_bclk};

    clock_mux u_bclk0_mux (
        .clk_func  (bclk_pin[0]),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (bclk[0])
    );

    clock_mux u_bclk1_mux (
        .clk_func  (bclk_pin[1]),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (bclk[1])
    );

    clock_mux u_bclk2_mux (
        .clk_func  (bclk_pin[2]),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (bclk[2])
    );

    clock_mux u_bclk3_mux (
        .clk_func  (bclk_pin[3]),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (bclk[3])
    );

    clock_mux u_dsd_mux (
        .clk_func  (dsd_clk),
        .clk_test  (core_clk),
        .test_mode (test_mode),
        .clk_out   (dsd_clk_root)
    );

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic       por_n;
    logic       dsd_por_n;
    logic       output_rst_n;
    logic       dsd_rst_n;
    logic       datapath_rst_n;
    logic [3:0] port_rst_n;
    logic [3:0] bclk_rst_n;

    logic       run;
    logic       dsd_mode;
    logic [3:0] port_reset;
    logic       output_reset;
    logic       datapath_reset;
    logic       output_stopped;

    // Soft reset requests come from one flop each, so that no glitch of the
    // decode reaches an asynchronous clear.
    logic       output_release;
    logic       datapath_release;
    logic [3:0] port_release;

    always_ff @(posedge core_clk or negedge por_n) begin
        if (!por_n) begin
            output_release   <= 1'b0;
            datapath_release <= 1'b0;
            port_release     <= '0;
        end else begin
            output_release   <= !output_reset;
            datapath_release <= !datapath_reset;
            for (int p = 0; p < 4; p++) begin
                port_release[p] <= !(port_reset[p] || datapath_reset || output_reset || !run || output_stopped);
            end
        end
    end

    // rst_n only
    reset_sync u_por_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (por_n)
    );

    reset_sync u_dsd_por_sync (
        .clk         (dsd_clk_root),
        .rst_n_async (rst_n),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (dsd_por_n)
    );

    // Output side
    reset_sync u_output_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && output_release),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (output_rst_n)
    );

    reset_sync u_dsd_output_sync (
        .clk         (dsd_clk_root),
        .rst_n_async (rst_n && output_release),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (dsd_rst_n)
    );

    // Datapath
    reset_sync u_datapath_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && datapath_release),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (datapath_rst_n)
    );

    // Ports, both ends of each elastic buffer
    reset_sync u_port0_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && port_release[0]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (port_rst_n[0])
    );

    reset_sync u_bclk0_sync (
        .clk         (bclk[0]),
        .rst_n_async (rst_n && port_release[0]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (bclk_rst_n[0])
    );

    reset_sync u_port1_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && port_release[1]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (port_rst_n[1])
    );

    reset_sync u_bclk1_sync (
        .clk         (bclk[1]),
        .rst_n_async (rst_n && port_release[1]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (bclk_rst_n[1])
    );

    reset_sync u_port2_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && port_release[2]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (port_rst_n[2])
    );

    reset_sync u_bclk2_sync (
        .clk         (bclk[2]),
        .rst_n_async (rst_n && port_release[2]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (bclk_rst_n[2])
    );

    reset_sync u_port3_sync (
        .clk         (core_clk),
        .rst_n_async (rst_n && port_release[3]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (port_rst_n[3])
    );

    reset_sync u_bclk3_sync (
        .clk         (bclk[3]),
        .rst_n_async (rst_n && port_release[3]),
        .test_mode   (test_mode),
        .rst_n_test  (rst_n),
        .rst_n_out   (bclk_rst_n[3])
    );

    // DSD mode is taken only while the output side is in reset, so that the
    // DSD clock domain sees a static value.
    logic dsd_mode_held;

    always_ff @(posedge core_clk or negedge por_n) begin
        if (!por_n) begin
            dsd_mode_held <= 1'b0;
        end else if (!output_rst_n) begin
            dsd_mode_held <= dsd_mode;
        end
    end

    // ------------------------------------------------------------------------
    // Input ports and elastic buffers
    // ------------------------------------------------------------------------

    logic [3:0]  fsync_pin;
    logic [3:0]  data_pin;
    logic [3:0]  frame_valid;
    logic [95:0] frame_samples [4];
    logic [8:0]  write_pointer [4];
    logic [8:0]  read_pointer [4];
    logic        read_enable [4];
    logic [7:0]  read_address [4];
    logic [23:0] read_sample [4];
    logic [3:0]  overflow_event;

    assign fsync_pin = {tdm3_fsync, tdm2_fsync, tdm1_fsync, tdm0_fsync};
    assign data_pin  = {tdm3_data, tdm2_data, tdm1_data, tdm0_data};

    tdm_port u_tdm0 (
        .bclk          (bclk[0]),
        .rst_n         (bclk_rst_n[0]),
        .fsync         (fsync_pin[0]),
        .data          (data_pin[0]),
        .frame_valid   (frame_valid[0]),
        .frame_samples (frame_samples[0])
    );

    elastic_buffer u_eb0 (
        .write_clk       (bclk[0]),
        .write_rst_n     (bclk_rst_n[0]),
        .frame_valid     (frame_valid[0]),
        .frame_samples   (frame_samples[0]),
        .overflow_toggle (),
        .read_clk        (core_clk),
        .read_rst_n      (port_rst_n[0]),
        .write_pointer   (write_pointer[0]),
        .read_pointer    (read_pointer[0]),
        .read_enable     (read_enable[0]),
        .read_address    (read_address[0]),
        .read_sample     (read_sample[0]),
        .overflow_event  (overflow_event[0])
    );

    tdm_port u_tdm1 (
        .bclk          (bclk[1]),
        .rst_n         (bclk_rst_n[1]),
        .fsync         (fsync_pin[1]),
        .data          (data_pin[1]),
        .frame_valid   (frame_valid[1]),
        .frame_samples (frame_samples[1])
    );

    elastic_buffer u_eb1 (
        .write_clk       (bclk[1]),
        .write_rst_n     (bclk_rst_n[1]),
        .frame_valid     (frame_valid[1]),
        .frame_samples   (frame_samples[1]),
        .overflow_toggle (),
        .read_clk        (core_clk),
        .read_rst_n      (port_rst_n[1]),
        .write_pointer   (write_pointer[1]),
        .read_pointer    (read_pointer[1]),
        .read_enable     (read_enable[1]),
        .read_address    (read_address[1]),
        .read_sample     (read_sample[1]),
        .overflow_event  (overflow_event[1])
    );

    tdm_port u_tdm2 (
        .bclk          (bclk[2]),
        .rst_n         (bclk_rst_n[2]),
        .fsync         (fsync_pin[2]),
        .data          (data_pin[2]),
        .frame_valid   (frame_valid[2]),
        .frame_samples (frame_samples[2])
    );

    elastic_buffer u_eb2 (
        .write_clk       (bclk[2]),
        .write_rst_n     (bclk_rst_n[2]),
        .frame_valid     (frame_valid[2]),
        .frame_samples   (frame_samples[2]),
        .overflow_toggle (),
        .read_clk        (core_clk),
        .read_rst_n      (port_rst_n[2]),
        .write_pointer   (write_pointer[2]),
        .read_pointer    (read_pointer[2]),
        .read_enable     (read_enable[2]),
        .read_address    (read_address[2]),
        .read_sample     (read_sample[2]),
        .overflow_event  (overflow_event[2])
    );

    tdm_port u_tdm3 (
        .bclk          (bclk[3]),
        .rst_n         (bclk_rst_n[3]),
        .fsync         (fsync_pin[3]),
        .data          (data_pin[3]),
        .frame_valid   (frame_valid[3]),
        .frame_samples (frame_samples[3])
    );

    elastic_buffer u_eb3 (
        .write_clk       (bclk[3]),
        .write_rst_n     (bclk_rst_n[3]),
        .frame_valid     (frame_valid[3]),
        .frame_samples   (frame_samples[3]),
        .overflow_toggle (),
        .read_clk        (core_clk),
        .read_rst_n      (port_rst_n[3]),
        .write_pointer   (write_pointer[3]),
        .read_pointer    (read_pointer[3]),
        .read_enable     (read_enable[3]),
        .read_address    (read_address[3]),
        .read_sample     (read_sample[3]),
        .overflow_event  (overflow_event[3])
    );

    // ------------------------------------------------------------------------
    // Scheduler and ratio trackers
    // ------------------------------------------------------------------------

    logic [7:0]  group_of_port;
    logic [3:0]  override;
    logic [31:0] step_override [4];
    logic [15:0] phase [4];
    logic signed [15:0] trim;
    logic [3:0]  tracker_valid;
    logic [3:0]  group_ready;
    logic [1:0]  reference [4];
    logic [3:0]  reference_frame_event;
    logic [3:0]  reference_changed;
    logic [8:0]  reference_fill [4];
    logic [3:0]  live;
    logic [3:0]  lost_event;
    logic [3:0]  underflow_event;
    logic [8:0]  fill [4];
    logic [3:0]  pull_request;
    logic [3:0]  pull_start;
    logic        pull_done;
    logic [23:0] staged_sample [16];
    logic [1:0]  frac_top [4];
    logic [31:0] step_used [4];
    logic        output_frame_event;

    input_scheduler u_scheduler (
        .clk                   (core_clk),
        .rst_n                 (datapath_rst_n),
        .scan_en               (scan_en),
        .port_rst_n            (port_rst_n),
        .group_of_port         (group_of_port),
        .write_pointer         (write_pointer),
        .overflow_event        (overflow_event),
        .read_pointer          (read_pointer),
        .read_enable           (read_enable),
        .read_address          (read_address),
        .read_sample           (read_sample),
        .tracker_valid         (tracker_valid),
        .group_ready           (group_ready),
        .reference             (reference),
        .reference_frame_event (reference_frame_event),
        .reference_changed     (reference_changed),
        .reference_fill        (reference_fill),
        .live                  (live),
        .lost_event            (lost_event),
        .underflow_event       (underflow_event),
        .fill                  (fill),
        .pull_request          (pull_request),
        .pull_start            (pull_start),
        .pull_done             (pull_done),
        .staged_sample         (staged_sample)
    );

    ratio_tracker u_tracker0 (
        .clk                (core_clk),
        .rst_n              (datapath_rst_n),
        .scan_en            (scan_en),
        .input_frame_event  (reference_frame_event[0]),
        .reference_changed  (reference_changed[0]),
        .output_frame_event (output_frame_event),
        .reference_fill     (reference_fill[0]),
        .frac_top           (frac_top[0]),
        .override           (override[0]),
        .step_override      (step_override[0]),
        .trim               (trim),
        .valid              (tracker_valid[0]),
        .step_used          (step_used[0])
    );

    ratio_tracker u_tracker1 (
        .clk                (core_clk),
        .rst_n              (datapath_rst_n),
        .scan_en            (scan_en),
        .input_frame_event  (reference_frame_event[1]),
        .reference_changed  (reference_changed[1]),
        .output_frame_event (output_frame_event),
        .reference_fill     (reference_fill[1]),
        .frac_top           (frac_top[1]),
        .override           (override[1]),
        .step_override      (step_override[1]),
        .trim               (trim),
        .valid              (tracker_valid[1]),
        .step_used          (step_used[1])
    );

    ratio_tracker u_tracker2 (
        .clk                (core_clk),
        .rst_n              (datapath_rst_n),
        .scan_en            (scan_en),
        .input_frame_event  (reference_frame_event[2]),
        .reference_changed  (reference_changed[2]),
        .output_frame_event (output_frame_event),
        .reference_fill     (reference_fill[2]),
        .frac_top           (frac_top[2]),
        .override           (override[2]),
        .step_override      (step_override[2]),
        .trim               (trim),
        .valid              (tracker_valid[2]),
        .step_used          (step_used[2])
    );

    ratio_tracker u_tracker3 (
        .clk                (core_clk),
        .rst_n              (datapath_rst_n),
        .scan_en            (scan_en),
        .input_frame_event  (reference_frame_event[3]),
        .reference_changed  (reference_changed[3]),
        .output_frame_event (output_frame_event),
        .reference_fill     (reference_fill[3]),
        .frac_top           (frac_top[3]),
        .override           (override[3]),
        .step_override      (step_override[3]),
        .trim               (trim),
        .valid              (tracker_valid[3]),
        .step_used          (step_used[3])
    );

    // ------------------------------------------------------------------------
    // Resampler and interpolator
    // ------------------------------------------------------------------------

    logic        round_start;
    logic        round_done;
    logic [3:0]  group_running;
    logic        next_write;
    logic [2:0]  next_pair;
    logic [47:0] next_data;
    logic        resampler_busy;
    logic        table_write;
    logic        table_fetch;
    logic [9:0]  table_address;
    logic [47:0] table_write_data;
    logic [47:0] table_read_data;
    logic        table_busy;
    logic        table_refused;
    logic        clear_busy;

    resampler u_resampler (
        .clk              (core_clk),
        .rst_n            (datapath_rst_n),
        .por_n            (por_n),
        .scan_en          (scan_en),
        .round_start      (round_start),
        .round_done       (round_done),
        .group_ready      (group_ready),
        .step             (step_used),
        .phase            (phase),
        .override         (override),
        .pull_request     (pull_request),
        .pull_start       (pull_start),
        .pull_done        (pull_done),
        .staged_sample    (staged_sample),
        .frac_top         (frac_top),
        .group_running    (group_running),
        .group_of_port    (group_of_port),
        .next_write       (next_write),
        .next_pair        (next_pair),
        .next_data        (next_data),
        .busy             (resampler_busy),
        .table_write      (table_write),
        .table_address    (table_address),
        .table_write_data (table_write_data),
        .table_fetch      (table_fetch),
        .table_read_data  (table_read_data),
        .table_busy       (table_busy),
        .table_refused    (table_refused),
        .run              (run),
        .clear_busy       (clear_busy)
    );

    // Channel c belongs to port c/4
    logic [15:0] channel_running;

    always_comb begin
        for (int c = 0; c < 16; c++) begin
            channel_running[c] = group_running[group_of_port[2 * (c / 4) +: 2]];
        end
    end

    logic               room;
    logic               issue_valid;
    logic [2:0]         issue_channel;
    logic signed [23:0] issue_input [2];
    logic [1:0]         issue_active;
    logic               silence_bit;

    linear_interpolator u_interpolator (
        .clk             (core_clk),
        .rst_n           (datapath_rst_n),
        .out_rst_n       (output_rst_n),
        .scan_en         (scan_en),
        .dsd_mode        (dsd_mode_held),
        .next_write      (next_write),
        .next_pair       (next_pair),
        .next_data       (next_data),
        .round_done      (round_done),
        .round_start     (round_start),
        .channel_running (channel_running),
        .room            (room),
        .issue_valid     (issue_valid),
        .issue_channel   (issue_channel),
        .issue_input     (issue_input),
        .issue_active    (issue_active),
        .silence_bit     (silence_bit),
        .word_issued     ()
    );

    // ------------------------------------------------------------------------
    // Modulator engines
    // ------------------------------------------------------------------------

    logic [1:0] bit_valid;
    logic [2:0] bit_channel [2];
    logic [1:0] bit_value;
    logic [1:0] instability_event;

    modulator_engine #(
        .INTEGRATOR_WIDTH (INTEGRATOR_WIDTH)
    ) u_engine0 (
        .clk               (core_clk),
        .rst_n             (datapath_rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_channel     (issue_channel),
        .issue_input       (issue_input[0]),
        .issue_active      (issue_active[0]),
        .issue_silence     (silence_bit),
        .bit_valid         (bit_valid[0]),
        .bit_channel       (bit_channel[0]),
        .bit_value         (bit_value[0]),
        .instability_event (instability_event[0])
    );

    modulator_engine #(
        .INTEGRATOR_WIDTH (INTEGRATOR_WIDTH)
    ) u_engine1 (
        .clk               (core_clk),
        .rst_n             (datapath_rst_n),
        .scan_en           (scan_en),
        .issue_valid       (issue_valid),
        .issue_channel     (issue_channel),
        .issue_input       (issue_input[1]),
        .issue_active      (issue_active[1]),
        .issue_silence     (silence_bit),
        .bit_valid         (bit_valid[1]),
        .bit_channel       (bit_channel[1]),
        .bit_value         (bit_value[1]),
        .instability_event (instability_event[1])
    );

    // ------------------------------------------------------------------------
    // Output buffer
    // ------------------------------------------------------------------------

    logic underrun_event;

    output_buffer u_output (
        .core_clk           (core_clk),
        .core_rst_n         (output_rst_n),
        .scan_en            (scan_en),
        .bit_valid          (bit_valid),
        .bit_channel        (bit_channel[0]),
        .bit_value          (bit_value),
        .room               (room),
        .output_frame_event (output_frame_event),
        .underrun_event     (underrun_event),
        .stopped            (output_stopped),
        .dsd_clk            (dsd_clk_root),
        .dsd_rst_n          (dsd_rst_n),
        .dsd_por_n          (dsd_por_n),
        .dsd_mode_dsd       (dsd_mode_held),
        .dsd_data           (dsd_data)
    );

    // ------------------------------------------------------------------------
    // SPI and registers
    // ------------------------------------------------------------------------

    logic        reg_write;
    logic        reg_read;
    logic        reg_read_done;
    logic [6:0]  reg_address;
    logic [15:0] reg_write_data;
    logic [15:0] reg_read_data;

    spi_target u_spi (
        .clk            (core_clk),
        .rst_n          (por_n),
        .sclk           (spi_sclk),
        .cs_n           (spi_cs_n),
        .mosi           (spi_mosi),
        .miso           (spi_miso),
        .reg_write      (reg_write),
        .reg_read       (reg_read),
        .reg_read_done  (reg_read_done),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_read_data  (reg_read_data)
    );

    register_file u_registers (
        .clk               (core_clk),
        .rst_n             (por_n),
        .scan_en           (scan_en),
        .reg_write         (reg_write),
        .reg_read          (reg_read),
        .reg_read_done     (reg_read_done),
        .reg_address       (reg_address),
        .reg_write_data    (reg_write_data),
        .reg_read_data     (reg_read_data),
        .dsd_mode          (dsd_mode),
        .run               (run),
        .port_reset        (port_reset),
        .output_reset      (output_reset),
        .datapath_reset    (datapath_reset),
        .group_of_port     (group_of_port),
        .override          (override),
        .step_override     (step_override),
        .phase             (phase),
        .trim              (trim),
        .datapath_rst_n    (datapath_rst_n),
        .clear_busy        (clear_busy),
        .table_write       (table_write),
        .table_fetch       (table_fetch),
        .table_address     (table_address),
        .table_write_data  (table_write_data),
        .table_read_data   (table_read_data),
        .table_busy        (table_busy),
        .table_refused     (table_refused),
        .underrun_event    (underrun_event),
        .instability_event (instability_event),
        .output_stopped    (output_stopped),
        .live              (live),
        .overflow_event    (overflow_event),
        .underflow_event   (underflow_event),
        .lost_event        (lost_event),
        .group_running     (group_running),
        .reference         (reference),
        .fill              (fill),
        .step_used         (step_used),
        .engine_busy       (bit_valid[0]),
        .resampler_busy    (resampler_busy)
    );

endmodule
