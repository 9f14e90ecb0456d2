// ============================================================================
// input_unit_tb.sv  Input side unit testbench
// ============================================================================

`timescale 1ns/1ps

module input_unit_tb;

    // ------------------------------------------------------------------------
    // Run settings
    // ------------------------------------------------------------------------

    localparam real CORE_PERIOD = 7.299;

    string       test;
    int          lead_bits [4];
    real         bclk_period;
    real         bclk_phase [4];
    real         segment_ns;
    int          errors;
    int          trim_value;
    logic        start_allowed;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "deskew";
        end
        bclk_period   = 1.0e9 / (192000.0 * 128.0);
        segment_ns    = 32.0 * CORE_PERIOD;
        bclk_phase    = '{3.1, 11.7, 23.9, 35.3};
        lead_bits     = '{0, 63, -63, 20};
        start_allowed = 1'b1;
        trim_value    = 0;
        errors        = 0;
        case (test)
            "deskew2": begin
                lead_bits  = '{0, -63, 40, 63};
                bclk_phase = '{37.0, 0.4, 19.0, 28.2};
            end
            "lost":     lead_bits = '{0, 30, -30, 10};
            "overflow": begin
                lead_bits     = '{0, 10, -10, 5};
                start_allowed = 1'b0;
            end
            "tracker", "restart": begin
                bclk_period = bclk_period * (1.0 + 50.0e-6);
                segment_ns  = 1.0e9 / (8.0 * 48000.0);
            end
            "tracker_low": begin
                bclk_period = 1.0e9 / (48000.0 * 128.0) * (1.0 - 80.0e-6);
                segment_ns  = 1.0e9 / (8.0 * 44100.0);
            end
            default: ;
        endcase
    end

    // ------------------------------------------------------------------------
    // Clocks and sources
    // ------------------------------------------------------------------------

    logic core_clk = 1'b0;
    always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

    logic       rst_n = 1'b0;
    logic [3:0] port_enable = 4'hF;
    logic [3:0] bclk_run = 4'hF;
    logic [3:0] bclk_raw;
    logic [3:0] bclk_gated;
    logic [3:0] bclk;
    logic [3:0] fsync;
    logic [3:0] data;
    int         frames_sent [4];

    function automatic logic [23:0] sample_of(int port, int slot, int frame);
        return {1'b1, port[1:0], slot[1:0], frame[18:0]};
    endfunction

    for (genvar p = 0; p < 4; p++) begin : g_source
        int position;

        initial begin
            bclk_raw[p] = 1'b0;
            fsync[p]    = 1'b0;
            data[p]     = 1'b0;
            position    = 8 * 128 + lead_bits[p] - 1;
            #(bclk_phase[p] + 0.01);
            forever begin
                #(bclk_period / 2.0);
                bclk_raw[p] = ~bclk_raw[p];
            end
        end

        // The source keeps its own timing while the chip loses its clock.
        always @(posedge bclk_raw[p]) begin
            int bit_in_frame;
            int slot;
            int bit_in_slot;
            logic [23:0] word;
            position     = position + 1;
            bit_in_frame = position % 128;
            slot         = bit_in_frame / 32;
            bit_in_slot  = bit_in_frame % 32;
            word         = sample_of(p, slot, position / 128);
            #1;
            fsync[p] = (bit_in_frame == 0);
            data[p]  = (bit_in_slot < 24) ? word[23 - bit_in_slot] : 1'b0;
        end

        always @(negedge bclk_raw[p]) begin
            bclk_gated[p] <= bclk_run[p];
        end

        assign bclk[p] = bclk_raw[p] & bclk_gated[p];
    end

    // ------------------------------------------------------------------------
    // Design under test
    // ------------------------------------------------------------------------

    logic [3:0]  port_clk;
    logic [3:0]  write_rst_n;
    logic [3:0]  port_rst_n;
    logic        datapath_rst_n;
    logic [3:0]  frame_valid;
    logic [95:0] frame_samples [4];
    logic [3:0]  overflow_toggle;
    logic [8:0]  write_pointer [4];
    logic [8:0]  read_pointer [4];
    logic        read_enable [4];
    logic [7:0]  read_address [4];
    logic [23:0] read_sample [4];
    logic [3:0]  overflow_event;

    reset_sync u_datapath_reset (
        .clk         (core_clk),
        .rst_n_async (rst_n),
        .test_mode   (1'b0),
        .rst_n_test  (rst_n),
        .rst_n_out   (datapath_rst_n)
    );

    for (genvar p = 0; p < 4; p++) begin : g_port
        clock_mux u_bclk_mux (
            .clk_func  (bclk[p]),
            .clk_test  (core_clk),
            .test_mode (1'b0),
            .clk_out   (port_clk[p])
        );

        reset_sync u_write_reset (
            .clk         (port_clk[p]),
            .rst_n_async (rst_n & port_enable[p]),
            .test_mode   (1'b0),
            .rst_n_test  (rst_n),
            .rst_n_out   (write_rst_n[p])
        );

        reset_sync u_read_reset (
            .clk         (core_clk),
            .rst_n_async (rst_n & port_enable[p]),
            .test_mode   (1'b0),
            .rst_n_test  (rst_n),
            .rst_n_out   (port_rst_n[p])
        );

        tdm_port u_tdm (
            .bclk          (port_clk[p]),
            .rst_n         (write_rst_n[p]),
            .fsync         (fsync[p]),
            .data          (data[p]),
            .frame_valid   (frame_valid[p]),
            .frame_samples (frame_samples[p])
        );

        elastic_buffer u_eb (
            .write_clk       (port_clk[p]),
            .write_rst_n     (write_rst_n[p]),
            .frame_valid     (frame_valid[p]),
            .frame_samples   (frame_samples[p]),
            .overflow_toggle (overflow_toggle[p]),
            .read_clk        (core_clk),
            .read_rst_n      (port_rst_n[p]),
            .write_pointer   (write_pointer[p]),
            .read_pointer    (read_pointer[p]),
            .read_enable     (read_enable[p]),
            .read_address    (read_address[p]),
            .read_sample     (read_sample[p]),
            .overflow_event  (overflow_event[p])
        );
    end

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

    input_scheduler u_scheduler (
        .clk                   (core_clk),
        .rst_n                 (datapath_rst_n),
        .scan_en               (1'b0),
        .port_rst_n            (port_rst_n),
        .group_of_port         (8'h00),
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

    logic        output_frame_event;
    logic [31:0] frac;
    logic [31:0] step_used;

    ratio_tracker u_tracker (
        .clk                (core_clk),
        .rst_n              (datapath_rst_n),
        .scan_en            (1'b0),
        .input_frame_event  (reference_frame_event[0]),
        .reference_changed  (reference_changed[0]),
        .output_frame_event (output_frame_event),
        .reference_fill     (reference_fill[0]),
        .frac_top           (frac[31:30]),
        .override           (1'b0),
        .step_override      (32'd0),
        .trim               (16'(trim_value)),
        .valid              (tracker_valid[0]),
        .step_used          (step_used)
    );

    assign tracker_valid[3:1] = 3'b111;

    // ------------------------------------------------------------------------
    // Resampler stand-in
    // ------------------------------------------------------------------------

    real  next_segment;
    int   segment_count;
    logic running;
    logic pull_pending;
    logic [32:0] advanced;

    initial next_segment = 1000.0;

    assign advanced = {1'b0, frac} + {1'b0, step_used};

    always @(posedge core_clk) begin
        pull_request       <= 4'd0;
        pull_start         <= 4'd0;
        output_frame_event <= 1'b0;
        if (!datapath_rst_n) begin
            running       <= 1'b0;
            pull_pending  <= 1'b0;
            frac          <= 32'd0;
            segment_count <= 0;
        end else begin
            if (pull_done) begin
                pull_pending <= 1'b0;
            end
            if ($realtime >= next_segment) begin
                next_segment  = next_segment + segment_ns;
                segment_count <= segment_count + 1;
                if (segment_count % 8 == 7) begin
                    output_frame_event <= 1'b1;
                end
                if (pull_pending) begin
                    report_error("segment boundary reached with a pull outstanding");
                end
                if (running) begin
                    frac <= advanced[31:0];
                    if (advanced[32]) begin
                        pull_request <= 4'b0001;
                        pull_pending <= 1'b1;
                    end
                end else if (group_ready[0] && start_allowed) begin
                    running      <= 1'b1;
                    frac         <= 32'd0;
                    pull_request <= 4'b0001;
                    pull_start   <= 4'b0001;
                    pull_pending <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    task automatic report_error(string message);
        errors = errors + 1;
        if (errors <= 20) begin
            $display("ERROR %0.1f ns: %s", $realtime, message);
        end
    endtask

    // First frame written after each port reset
    int   first_frame [4];
    logic first_seen [4];
    int   overflows [4];
    int   underflows [4];
    int   losts [4];

    logic [8:0] words_written [4];

    for (genvar p = 0; p < 4; p++) begin : g_watch
        assign words_written[p] = g_port[p].u_eb.write_count;

        always @(posedge port_clk[p] or negedge write_rst_n[p]) begin
            if (!write_rst_n[p]) begin
                first_seen[p] <= 1'b0;
            end else if (frame_valid[p]) begin
                frames_sent[p] <= frames_sent[p] + 1;
                if (!first_seen[p]) begin
                    first_seen[p]  <= 1'b1;
                    first_frame[p] <= int'(frame_samples[p][18:0]);
                end
            end
        end

        always @(posedge core_clk) begin
            if (overflow_event[p]) overflows[p] <= overflows[p] + 1;
            if (underflow_event[p]) underflows[p] <= underflows[p] + 1;
            if (lost_event[p]) losts[p] <= losts[p] + 1;
        end
    end

    initial begin
        for (int p = 0; p < 4; p++) begin
            frames_sent[p] = 0;
            overflows[p]   = 0;
            underflows[p]  = 0;
            losts[p]       = 0;
        end
    end

    // Pulled frames: whole, in order and aligned across the group
    int   pulls;
    int   expected_frame;
    logic check_alignment;
    int   last_port_frame [4];
    int   delivered [4];
    logic [3:0] live_at_request;
    logic [3:0] underflow_in_pull;
    logic [3:0] allow_missing;

    initial begin
        pulls           = 0;
        check_alignment = 1'b1;
        allow_missing   = 4'b0000;
        for (int p = 0; p < 4; p++) begin
            last_port_frame[p] = -1;
            delivered[p]       = 0;
        end
    end

    always @(posedge core_clk) begin
        if (pull_request[0]) begin
            live_at_request   <= live;
            underflow_in_pull <= 4'b0000;
            if (pull_start[0]) begin
                expected_frame = first_frame[reference[0]];
            end
        end
        if (|underflow_event) begin
            underflow_in_pull <= underflow_in_pull | underflow_event;
        end
        if (pull_done) begin
            check_pull();
        end
    end

    task automatic check_pull();
        int frame_of_port [4];
        pulls = pulls + 1;
        for (int p = 0; p < 4; p++) begin
            logic [23:0] word;
            frame_of_port[p] = -1;
            for (int s = 0; s < 4; s++) begin
                word = staged_sample[4*p+s];
                if (word == 24'd0) begin
                    if (s != 0 && frame_of_port[p] != -1) begin
                        report_error($sformatf("port %0d slot %0d empty inside a frame", p, s));
                    end
                end else begin
                    if (word[23] != 1'b1 || word[22:21] != p[1:0] || word[20:19] != s[1:0]) begin
                        report_error($sformatf("port %0d slot %0d holds %h", p, s, word));
                    end
                    if (s == 0) begin
                        frame_of_port[p] = int'(word[18:0]);
                    end else if (int'(word[18:0]) != frame_of_port[p]) begin
                        report_error($sformatf("port %0d frame split: slot %0d has frame %0d, slot 0 %0d",
                                               p, s, word[18:0], frame_of_port[p]));
                    end
                end
            end
            if (frame_of_port[p] != -1) begin
                if (!live_at_request[p]) begin
                    report_error($sformatf("port %0d delivered data while not live", p));
                end
                if (frame_of_port[p] <= last_port_frame[p]) begin
                    report_error($sformatf("port %0d frame %0d after %0d", p, frame_of_port[p], last_port_frame[p]));
                end
                if (check_alignment && frame_of_port[p] != expected_frame) begin
                    report_error($sformatf("pull %0d port %0d frame %0d, group frame %0d",
                                           pulls, p, frame_of_port[p], expected_frame));
                end
                last_port_frame[p] = frame_of_port[p];
                delivered[p]       = delivered[p] + 1;
            end else if (live_at_request[p] && delivered[p] > 0 && !allow_missing[p]) begin
                report_error($sformatf("pull %0d port %0d live but silent", pulls, p));
            end
            if (underflow_in_pull[p] && !allow_missing[p]) begin
                report_error($sformatf("pull %0d port %0d underflow", pulls, p));
            end
        end
        expected_frame = expected_frame + 1;
    endtask

    // ------------------------------------------------------------------------
    // Sequences
    // ------------------------------------------------------------------------

    task automatic wait_core(int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_pulls(int count);
        int target;
        target = pulls + count;
        while (pulls < target) @(posedge core_clk);
    endtask

    task automatic expect_all_live(string where);
        if (live != 4'hF) begin
            report_error($sformatf("%s: live %b", where, live));
        end
        for (int p = 0; p < 4; p++) begin
            if (delivered[p] == 0) begin
                report_error($sformatf("%s: port %0d delivered nothing", where, p));
            end
        end
    endtask

    task automatic run_deskew();
        wait_pulls(200);
        expect_all_live("deskew");
        if (pulls == 0 || reference[0] != 2'd0) begin
            report_error("reference is not port 0");
        end
    endtask

    // Core cycle of the last frame completion on port 0
    longint     core_cycle = 0;
    longint     last_frame_cycle = 0;
    logic [6:0] frames_seen_0 = '0;

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
        frames_seen_0 <= write_pointer[0][8:2];
        if (write_pointer[0][8:2] != frames_seen_0) begin
            last_frame_cycle <= core_cycle;
        end
    end

    task automatic run_lost();
        longint gap;
        wait_pulls(60);
        expect_all_live("before loss");

        // Clock loss on the reference
        allow_missing = 4'b0001;
        @(negedge bclk_raw[0]);
        bclk_run[0] = 1'b0;
        while (live[0] && core_cycle - last_frame_cycle < 20000) begin
            @(posedge core_clk);
        end
        gap = core_cycle - last_frame_cycle;
        $display("INFO port 0 not live %0d cycles after its last frame", gap);
        if (gap < 8192 || gap > 8195) begin
            report_error($sformatf("loss detected after %0d cycles", gap));
        end
        wait_core(4);
        if (losts[0] != 1) report_error("no lost event on port 0");
        if (reference[0] != 2'd1) report_error($sformatf("reference %0d after loss", reference[0]));
        wait_pulls(40);

        // Clock returns: readmission against port 1
        @(negedge bclk_raw[0]);
        bclk_run[0] = 1'b1;
        wait_core(2000);
        delivered[0] = 0;
        wait_pulls(60);
        if (!live[0] || delivered[0] == 0) report_error("port 0 not readmitted after its clock returned");
        if (reference[0] != 2'd0) report_error("reference did not return to port 0");
        allow_missing = 4'b0000;

        // Member reset in mid-traffic
        port_enable[2] = 1'b0;
        wait_core(300);
        if (live[2]) report_error("port 2 live in reset");
        port_enable[2] = 1'b1;
        delivered[2] = 0;
        last_port_frame[2] = -1;
        wait_pulls(60);
        if (!live[2] || delivered[2] == 0) report_error("port 2 not readmitted after reset");

        // Reference reset in mid-traffic
        port_enable[0] = 1'b0;
        wait_core(3);
        if (reference[0] != 2'd1) report_error("reference did not move during port 0 reset");
        wait_core(3000);
        port_enable[0] = 1'b1;
        delivered[0] = 0;
        last_port_frame[0] = -1;
        wait_pulls(60);
        if (!live[0] || delivered[0] == 0) report_error("port 0 not readmitted after reset");
        if (reference[0] != 2'd0) report_error("reference did not return to port 0 after reset");
        expect_all_live("after resets");
        $display("INFO underflows on port 0 while its clock was lost: %0d", underflows[0]);
    endtask

    task automatic run_overflow();
        int written;
        // Drops shift each port's frame count, so alignment and gaps are not
        // checked once the buffers have overflowed.
        check_alignment = 1'b0;
        allow_missing   = 4'b1111;
        wait_core(100 * 714);
        for (int p = 0; p < 4; p++) begin
            if (overflows[p] == 0) report_error($sformatf("port %0d never overflowed", p));
        end
        start_allowed = 1'b1;
        wait_pulls(150);
        for (int p = 0; p < 4; p++) begin
            written = int'(words_written[p]);
            $display("INFO port %0d frames sent %0d overflows %0d words written %0d",
                     p, frames_sent[p], overflows[p], written);
        end
        // Count after the write side is idle
        @(posedge frame_valid[0]);
        wait_core(200);
        for (int p = 0; p < 4; p++) begin
            written = int'(words_written[p]);
            if (written % 4 != 0) report_error($sformatf("port %0d wrote part of a frame", p));
            if ((frames_sent[p] - overflows[p]) % 128 != written / 4) begin
                report_error($sformatf("port %0d: %0d sent, %0d dropped, %0d written",
                                       p, frames_sent[p], overflows[p], written / 4));
            end
        end
    endtask

    task automatic run_tracker();
        real fs_in;
        real fs_out;
        real step_true;
        real input_cycles;
        real output_cycles;
        real tolerance;
        real measured;
        real worst;
        int  checked;
        fs_in         = 1.0e9 / (bclk_period * 128.0);
        fs_out        = 1.0e9 / (8.0 * segment_ns);
        step_true     = fs_in / (8.0 * fs_out);
        input_cycles  = 16.0e9 / fs_in / CORE_PERIOD;
        output_cycles = 2.0e9 / fs_out / CORE_PERIOD;
        tolerance     = step_true * (2.0 / input_cycles + 2.0 / output_cycles) + 1.0 / 4294967296.0;
        worst         = 0.0;
        checked       = 0;
        while (checked < 12) begin
            @(posedge core_clk);
            if (u_tracker.dividing && u_tracker.bit_count == 5'd0) begin
                @(posedge core_clk);
                measured = real'(u_tracker.step_measured) / 4294967296.0;
                if ((measured - step_true > tolerance) || (step_true - measured > tolerance)) begin
                    report_error($sformatf("step %.9f, true %.9f", measured, step_true));
                end
                if ((measured - step_true) > worst) worst = measured - step_true;
                if ((step_true - measured) > worst) worst = step_true - measured;
                checked = checked + 1;
            end
        end
        $display("INFO step true %.9f tolerance %.3e worst error %.3e", step_true, tolerance, worst);
        $display("FIGURE step_error_max %.3e", worst);
    endtask

    // Valid may rise only when a window has been measured since the reset.
    // These checks sample at the falling edge, because the divider runs on a
    // gated clock and its rising edge comes a delta after core_clk's.
    logic watch_valid = 1'b0;
    int   early_valid = 0;

    always @(negedge core_clk) begin
        if (watch_valid && tracker_valid[0]) begin
            if (early_valid == 0) begin
                report_error($sformatf("tracker valid %0s the reset, with no window measured since",
                                       datapath_rst_n ? "after" : "during"));
            end
            early_valid = early_valid + 1;
        end
        if (u_tracker.dividing && u_tracker.bit_count == 5'd0) begin
            watch_valid = 1'b0;
        end
    end

    task automatic next_step(output real measured);
        do begin
            @(negedge core_clk);
        end while (!(u_tracker.dividing && u_tracker.bit_count == 5'd0));
        @(negedge core_clk);
        measured = real'(u_tracker.step_measured) / 4294967296.0;
    endtask

    task automatic run_restart();
        real fs_in;
        real fs_out;
        real step_true;
        real tolerance;
        real measured;
        fs_in     = 1.0e9 / (bclk_period * 128.0);
        fs_out    = 1.0e9 / (8.0 * segment_ns);
        step_true = fs_in / (8.0 * fs_out);
        tolerance = step_true * (2.0 * fs_in * CORE_PERIOD / 16.0e9 + 2.0 * fs_out * CORE_PERIOD / 2.0e9)
                    + 1.0 / 4294967296.0;

        // Two windows, then a reset with the tracker valid
        next_step(measured);
        next_step(measured);
        if (!tracker_valid[0]) begin
            report_error("tracker not valid after two windows");
        end
        rst_n = 1'b0;
        #1;
        early_valid = 0;
        watch_valid = 1'b1;
        #199;
        rst_n = 1'b1;

        // The first window after the reset starts at the first frame
        next_step(measured);
        if ((measured - step_true > tolerance) || (step_true - measured > tolerance)) begin
            report_error($sformatf("first step after the reset %.9f, true %.9f", measured, step_true));
        end
        $display("INFO first step after the reset %.9f, true %.9f, tolerance %.3e", measured, step_true, tolerance);
        $display("INFO tracker valid in %0d cycles before that window", early_valid);
    endtask

    task automatic average_error(int segments, output real average, output int low, output int high);
        real sum;
        int  value;
        sum  = 0.0;
        low  = 1000;
        high = -1000;
        for (int i = 0; i < segments; i++) begin
            value = int'(reference_fill[0]) - 64 - int'(frac[31:30]);
            sum   = sum + real'(value);
            if (value < low) low = value;
            if (value > high) high = value;
            wait_core(32);
        end
        average = sum / real'(segments);
    endtask

    task automatic run_trim();
        real base;
        real trimmed;
        real released;
        int  low;
        int  high;
        wait_pulls(20);
        average_error(20000, base, low, high);
        $display("INFO fill error without trim: mean %.2f words, range %0d to %0d", base, low, high);
        trim_value = 8192;
        wait_core(32 * 16384 * 3);
        average_error(20000, trimmed, low, high);
        $display("INFO fill error with trim 8192: mean %.2f words, range %0d to %0d", trimmed, low, high);
        if (trimmed - base > -28.0 || trimmed - base < -36.0) begin
            report_error($sformatf("trim moved the fill by %.2f words, expected -32", trimmed - base));
        end
        if (low < -48) report_error("fill fell too far under trim");
        trim_value = 0;
        wait_core(32 * 16384 * 3);
        average_error(20000, released, low, high);
        $display("INFO fill error after trim removed: mean %.2f words, range %0d to %0d", released, low, high);
        if (released - base > 4.0 || released - base < -4.0) begin
            report_error($sformatf("fill did not return: %.2f against %.2f", released, base));
        end
        for (int p = 0; p < 4; p++) begin
            if (overflows[p] != 0 || underflows[p] != 0) begin
                report_error($sformatf("port %0d: %0d overflows, %0d underflows", p, overflows[p], underflows[p]));
            end
        end
    endtask

    initial begin
        #1;
        rst_n = 1'b0;
        #200;
        rst_n = 1'b1;
        case (test)
            "deskew", "deskew2": run_deskew();
            "lost":              run_lost();
            "overflow":          run_overflow();
            "tracker", "tracker_low": run_tracker();
            "restart":           run_restart();
            "trim":              run_trim();
            default:             report_error({"unknown test ", test});
        endcase
        $display("INFO %0d pulls, overflows %0d %0d %0d %0d, underflows %0d %0d %0d %0d", pulls,
                 overflows[0], overflows[1], overflows[2], overflows[3],
                 underflows[0], underflows[1], underflows[2], underflows[3]);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL (%0d errors)", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #400_000_000;
        $display("BENCH FAIL (watchdog)");
        $finish;
    end

endmodule
