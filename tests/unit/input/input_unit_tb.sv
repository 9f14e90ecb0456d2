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
    logic [3:0]  port_enable = 4'hF;
    logic        override_mode;
    logic [31:0] fixed_step;
    logic [7:0]  group_setting;
    logic [3:0]  served_groups;
    int          checked_group;

    initial begin
        if (!$value$plusargs("test=%s", test)) begin
            test = "deskew";
        end
        bclk_period   = 1.0e9 / (192000.0 * 128.0);
        segment_ns    = 32.0 * CORE_PERIOD;
        bclk_phase    = '{3.1, 11.7, 23.9, 35.3};
        lead_bits     = '{0, 63, -63, 20};
        start_allowed = 1'b1;
        override_mode = 1'b0;
        fixed_step    = 32'h8000_0000;
        trim_value    = 0;
        group_setting = 8'h00;
        served_groups = 4'b0001;
        checked_group = 0;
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
            "start_lead": begin
                override_mode = 1'b1;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 40, 0, 0};
                bclk_phase    = '{3.1, 11.7, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            "pair_same", "pair_four": begin
                override_mode = 1'b1;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 0, 0, 0};
                bclk_phase    = '{3.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            "pair_lag": begin
                override_mode = 1'b1;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 0, 0, 0};
                bclk_phase    = '{3.1, 4.6, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            "pair_lead": begin
                override_mode = 1'b1;
                bclk_period   = 1.0e9 / (176400.0 * 128.0);
                segment_ns    = 1.0e9 / (8.0 * 44100.0);
                lead_bits     = '{0, 0, 0, 0};
                bclk_phase    = '{7.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            "underflow_far": begin
                override_mode = 1'b1;
                fixed_step    = 32'hA000_0000;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 0, 0, 0};
                port_enable   = 4'h1;
            end
            "drop_stall": begin
                override_mode = 1'b1;
                fixed_step    = 32'h8666_6666;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, -23, 0, 0};
                port_enable   = 4'h0;
            end
            "drop_lead": begin
                override_mode = 1'b1;
                fixed_step    = 32'h8666_6666;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 60, 0, 0};
                bclk_phase    = '{3.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            "drop_reference": begin
                override_mode = 1'b1;
                fixed_step    = 32'h8666_6666;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 63, 0, 0};
                bclk_phase    = '{3.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
            end
            // The output clock runs 1% slow, so that the pulls sweep every
            // phase of the frames, and the step is 0.75 of the true ratio.
            // The member leading by 42 is port 1 in drop_slow and port 2 in
            // the others. In drop_group ports 0 and 2 form group 1, and port
            // 1 runs alone in group 0.
            "drop_slow", "drop_slow2", "drop_group": begin
                override_mode = 1'b1;
                segment_ns    = 1.01e9 / (8.0 * 48000.0);
                fixed_step    = 32'(longint'(0.75 * segment_ns / (128.0 * bclk_period) * 4294967296.0));
                lead_bits     = '{0, 42, 0, 0};
                port_enable   = 4'h0;
                if (test != "drop_slow") begin
                    lead_bits = '{0, 0, 42, 0};
                end
                if (test == "drop_group") begin
                    group_setting = 8'h11;
                    served_groups = 4'b0011;
                    checked_group = 1;
                end
            end
            // Port 0 runs alone in group 1 and port 1 in group 0 until GROUP
            // returns port 0 to group 0. Both groups read at 1.5 times the
            // input rate in drop_return and at 1.05 times in drop_rejoin.
            "drop_return", "drop_rejoin": begin
                override_mode = 1'b1;
                fixed_step    = (test == "drop_return") ? 32'hC000_0000 : 32'h8666_6666;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 0, 0, 0};
                bclk_phase    = '{3.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
                group_setting = 8'hE1;
                served_groups = 4'b0011;
            end
            // Ports 0 and 1 share one BCLK in group 0, read at 1.5 times the
            // input rate. Ports 2 and 3 stay in reset in group 1.
            "underflow_pair", "underflow_regroup": begin
                override_mode = 1'b1;
                fixed_step    = 32'hC000_0000;
                segment_ns    = 1.0e9 / (8.0 * 48000.0);
                lead_bits     = '{0, 0, 0, 0};
                bclk_phase    = '{3.1, 3.1, 3.1, 3.1};
                port_enable   = 4'h0;
                group_setting = 8'h50;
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

    // A port's lead and phase can be moved while it is held in reset.
    int  source_position [4];
    real phase_shift [4];

    task automatic set_lead(int port, int bits);
        source_position[port] = source_position[port] + bits - lead_bits[port];
        lead_bits[port]       = bits;
    endtask

    task automatic set_phase(int port, real phase);
        phase_shift[port] = phase - bclk_phase[port];
        bclk_phase[port]  = phase;
    endtask

    for (genvar p = 0; p < 4; p++) begin : g_source
        initial begin
            bclk_raw[p]        = 1'b0;
            fsync[p]           = 1'b0;
            data[p]            = 1'b0;
            phase_shift[p]     = 0.0;
            source_position[p] = 8 * 128 + lead_bits[p] - 1;
            #(bclk_phase[p] + 0.01);
            forever begin
                #(bclk_period / 2.0 + phase_shift[p]);
                phase_shift[p] = 0.0;
                bclk_raw[p]    = ~bclk_raw[p];
            end
        end

        // The source keeps its own timing while the chip loses its clock.
        always @(posedge bclk_raw[p]) begin
            int bit_in_frame;
            int slot;
            int bit_in_slot;
            logic [23:0] word;
            source_position[p] = source_position[p] + 1;
            bit_in_frame = source_position[p] % 128;
            slot         = bit_in_frame / 32;
            bit_in_slot  = bit_in_frame % 32;
            word         = sample_of(p, slot, source_position[p] / 128);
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
        .group_of_port         (group_setting),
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
        .override           (override_mode),
        .step_override      (fixed_step),
        .trim               (16'(trim_value)),
        .valid              (tracker_valid[0]),
        .step_used          (step_used)
    );

    assign tracker_valid[3:1] = 3'b111;

    // ------------------------------------------------------------------------
    // Resampler stand-in
    // ------------------------------------------------------------------------

    // A stall stands for a DSD_CLK stop, in which no round starts. Each
    // sequence that ends a stall sets the first segment boundary after it.
    // Group 0 steps by its tracker and every other served group by
    // fixed_step, and groups due in one segment share one pull.
    real  next_segment;
    int   segment_count;
    logic [3:0]  running;
    logic        pull_pending;
    logic        stalled = 1'b0;
    logic [31:0] position [4];
    logic [32:0] advanced [4];
    int          group_pulls [4];

    initial next_segment = 1000.0;

    assign frac = position[0];

    always_comb begin
        for (int g = 0; g < 4; g++) begin
            advanced[g] = {1'b0, position[g]} + {1'b0, (g == 0) ? step_used : fixed_step};
        end
    end

    always @(posedge core_clk) begin
        pull_request       <= 4'd0;
        pull_start         <= 4'd0;
        output_frame_event <= 1'b0;
        if (!datapath_rst_n) begin
            running       <= 4'd0;
            pull_pending  <= 1'b0;
            position      <= '{default: 32'd0};
            group_pulls   <= '{default: 0};
            segment_count <= 0;
        end else begin
            if (pull_done) begin
                pull_pending <= 1'b0;
            end
            if (!stalled && $realtime >= next_segment) begin
                next_segment  = next_segment + segment_ns;
                segment_count <= segment_count + 1;
                if (segment_count % 8 == 7) begin
                    output_frame_event <= 1'b1;
                end
                if (pull_pending) begin
                    report_error("segment boundary reached with a pull outstanding");
                end
                for (int g = 0; g < 4; g++) begin
                    if (!served_groups[g]) begin
                        continue;
                    end
                    if (running[g]) begin
                        position[g] <= advanced[g][31:0];
                        if (advanced[g][32]) begin
                            pull_request[g] <= 1'b1;
                            pull_pending    <= 1'b1;
                            group_pulls[g]  <= group_pulls[g] + 1;
                        end
                    end else if (group_ready[g] && start_allowed) begin
                        running[g]      <= 1'b1;
                        position[g]     <= 32'd0;
                        pull_request[g] <= 1'b1;
                        pull_start[g]   <= 1'b1;
                        pull_pending    <= 1'b1;
                        group_pulls[g]  <= group_pulls[g] + 1;
                    end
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

    // First frame written after each port reset, and frames dropped
    int   first_frame [4];
    logic first_seen [4];
    int   newest_frame [4];
    int   last_drop_frame [4];
    int   drops [4];
    int   overflows [4];
    int   underflows [4];
    int   losts [4];

    logic [8:0] words_written [4];
    logic [3:0] frame_arriving;

    function automatic logic [8:0] binary_of(logic [8:0] gray);
        logic [8:0] value;
        value[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            value[i] = value[i+1] ^ gray[i];
        end
        return value;
    endfunction

    // A frame reaches the scheduler at the next core clock edge
    for (genvar p = 0; p < 4; p++) begin : g_watch
        assign words_written[p]  = g_port[p].u_eb.write_count;
        assign frame_arriving[p] = (binary_of(g_port[p].u_eb.write_gray_read) >> 2) != 9'(write_pointer[p][8:2]);

        always @(posedge port_clk[p] or negedge write_rst_n[p]) begin
            if (!write_rst_n[p]) begin
                first_seen[p] <= 1'b0;
            end else if (frame_valid[p]) begin
                frames_sent[p]  <= frames_sent[p] + 1;
                newest_frame[p] <= int'(frame_samples[p][18:0]);
                if (!first_seen[p]) begin
                    first_seen[p]  <= 1'b1;
                    first_frame[p] <= int'(frame_samples[p][18:0]);
                end
                if (g_port[p].u_eb.used_words > 9'd252) begin
                    drops[p]           <= drops[p] + 1;
                    last_drop_frame[p] <= int'(frame_samples[p][18:0]);
                end
            end
        end

        always @(posedge core_clk) begin
            if (overflow_event[p]) overflows[p] <= overflows[p] + 1;
            if (underflow_event[p]) underflows[p] <= underflows[p] + 1;
            if (lost_event[p]) losts[p] <= losts[p] + 1;
        end
    end

    task automatic clear_counts();
        for (int p = 0; p < 4; p++) begin
            frames_sent[p]     = 0;
            overflows[p]       = 0;
            underflows[p]      = 0;
            losts[p]           = 0;
            drops[p]           = 0;
            last_drop_frame[p] = -1000;
            newest_frame[p]    = -1;
        end
    endtask

    initial clear_counts();

    // Core cycles of each port's first frame and of its admission
    longint core_cycle = 0;
    longint first_event_cycle [4];
    longint live_cycle [4];

    always @(posedge core_clk) begin
        core_cycle <= core_cycle + 1;
    end

    for (genvar p = 0; p < 4; p++) begin : g_admission
        always @(posedge core_clk) begin
            if (!port_rst_n[p]) begin
                first_event_cycle[p] <= -1;
                live_cycle[p]        <= -1;
            end else begin
                if (first_event_cycle[p] < 0 && write_pointer[p][8:2] != 7'd0) begin
                    first_event_cycle[p] <= core_cycle;
                end
                if (live_cycle[p] < 0 && live[p]) begin
                    live_cycle[p] <= core_cycle;
                end
            end
        end
    end

    // Pulled frames: whole, in order and aligned across the group
    int   pulls;
    int   expected_frame;
    int   start_frame;
    int   start_pull;
    logic check_alignment;
    int   last_port_frame [4];
    int   delivered [4];
    logic [3:0] live_at_request;
    logic [3:0] underflow_in_pull;
    logic       start_in_pull;
    logic [3:0] allow_missing;
    logic [3:0] missing_flagged;
    logic [3:0] checked_ports;
    logic       checked_in_pull;

    // Members compared with port 0 in every pull where both deliver data.
    // Frames written three or more frames after the newest drop of either
    // port must match, and drift_limit bounds every other difference.
    logic [3:0] compared;
    int         drift_limit;
    int         paired_checks;
    int         silent_unflagged;
    int         wrong_frames;
    int         member_silent;

    initial begin
        pulls            = 0;
        start_pull       = -1;
        start_frame      = -1;
        check_alignment  = 1'b1;
        allow_missing    = 4'b0000;
        missing_flagged  = 4'b0000;
        compared         = 4'b0000;
        drift_limit      = -1;
        paired_checks    = 0;
        silent_unflagged = 0;
        wrong_frames     = 0;
        member_silent    = 0;
        for (int p = 0; p < 4; p++) begin
            last_port_frame[p] = -1;
            delivered[p]       = 0;
        end
    end

    // Only the pulls of checked_group and the ports in it are checked.
    always_comb begin
        for (int p = 0; p < 4; p++) begin
            checked_ports[p] = (group_setting[2*p +: 2] == checked_group[1:0]);
        end
    end

    // Frame 0 is the oldest frame that every live member holds at the start.
    always @(posedge core_clk) begin
        if (pull_request != 4'd0) begin
            checked_in_pull <= pull_request[checked_group];
        end
        if (pull_request[checked_group]) begin
            live_at_request   <= live & checked_ports;
            underflow_in_pull <= 4'b0000;
            start_in_pull     <= pull_start[checked_group];
            if (pull_start[checked_group]) begin
                expected_frame = -1;
                for (int p = 0; p < 4; p++) begin
                    if (live[p] && checked_ports[p] && first_frame[p] > expected_frame) begin
                        expected_frame = first_frame[p];
                    end
                end
                start_frame = expected_frame;
            end
        end
        if (|underflow_event) begin
            underflow_in_pull <= underflow_in_pull | underflow_event;
        end
        if (pull_done && checked_in_pull) begin
            check_pull();
        end
    end

    task automatic check_pull();
        int frame_of_port [4];
        pulls = pulls + 1;
        if (start_in_pull) begin
            start_pull = pulls;
        end
        for (int p = 0; p < 4; p++) begin
            logic [23:0] word;
            frame_of_port[p] = -1;
            if (!checked_ports[p]) begin
                continue;
            end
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
                    wrong_frames = wrong_frames + 1;
                    report_error($sformatf("pull %0d port %0d frame %0d, group frame %0d",
                                           pulls, p, frame_of_port[p], expected_frame));
                end
                if (missing_flagged[p] && underflow_in_pull[p]) begin
                    report_error($sformatf("pull %0d port %0d underflow with frame %0d delivered",
                                           pulls, p, frame_of_port[p]));
                end
                last_port_frame[p] = frame_of_port[p];
                delivered[p]       = delivered[p] + 1;
            end else if (live_at_request[p] && start_in_pull && !allow_missing[p]) begin
                report_error($sformatf("pull %0d port %0d live but silent at the start, frame 0 is %0d",
                                       pulls, p, expected_frame));
            end else if (live_at_request[p] && missing_flagged[p] && !underflow_in_pull[p]) begin
                silent_unflagged = silent_unflagged + 1;
                report_error($sformatf("pull %0d port %0d live and silent without underflow, group frame %0d, newest frame received %0d",
                                       pulls, p, expected_frame, newest_frame[p]));
            end else if (live_at_request[p] && delivered[p] > 0 && !allow_missing[p] && !missing_flagged[p]) begin
                report_error($sformatf("pull %0d port %0d live but silent", pulls, p));
            end
            if (underflow_in_pull[p] && !allow_missing[p] && !missing_flagged[p]) begin
                report_error($sformatf("pull %0d port %0d underflow", pulls, p));
            end
        end
        for (int p = 1; p < 4; p++) begin
            if (compared[p] && frame_of_port[0] != -1) begin
                if (frame_of_port[p] == -1) begin
                    member_silent = member_silent + 1;
                end else begin
                    check_pair(p, frame_of_port[0], frame_of_port[p]);
                end
            end
        end
        expected_frame = expected_frame + 1;
    endtask

    task automatic check_pair(int p, int reference_frame, int member_frame);
        int newest_drop;
        int oldest_read;
        newest_drop = (last_drop_frame[0] > last_drop_frame[p]) ? last_drop_frame[0] : last_drop_frame[p];
        oldest_read = (reference_frame < member_frame) ? reference_frame : member_frame;
        if (oldest_read > newest_drop + 2) begin
            paired_checks = paired_checks + 1;
            if (member_frame != reference_frame) begin
                report_error($sformatf("pull %0d port 0 frame %0d, port %0d frame %0d, newest drops %0d and %0d",
                                       pulls, reference_frame, p, member_frame, last_drop_frame[0], last_drop_frame[p]));
            end
        end
        if (drift_limit >= 0 && (member_frame - reference_frame > drift_limit
                                 || reference_frame - member_frame > drift_limit)) begin
            report_error($sformatf("pull %0d port 0 frame %0d, port %0d frame %0d, more than %0d apart",
                                   pulls, reference_frame, p, member_frame, drift_limit));
        end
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
    longint     last_frame_cycle = 0;
    logic [6:0] frames_seen_0 = '0;

    always @(posedge core_clk) begin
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

    // ------------------------------------------------------------------------
    // Releases, starts and pairing
    // ------------------------------------------------------------------------

    task automatic reset_all();
        rst_n       = 1'b0;
        port_enable = 4'h0;
        stalled     = 1'b0;
        #200;
        clear_counts();
        start_pull  = -1;
        start_frame = -1;
        for (int p = 0; p < 4; p++) begin
            last_port_frame[p] = -1;
            delivered[p]       = 0;
        end
        rst_n        = 1'b1;
        next_segment = $realtime + segment_ns;
    endtask

    task automatic wait_frames(int count);
        repeat (count) @(posedge fsync[0]);
    endtask

    task automatic wait_start(string where);
        int waited;
        waited = 0;
        while (start_pull < 0 && waited < 40) begin
            wait_frames(1);
            waited = waited + 1;
        end
        if (start_pull < 0) begin
            report_error($sformatf("%s: group did not start within 40 frames", where));
        end
    endtask

    // Pulls are counted only while the group runs, so the wait is bounded
    // in frames of port 0.
    task automatic wait_running_pulls(int count, string where);
        int target;
        int waited;
        target = pulls + count;
        waited = 0;
        while (pulls < target && waited < 4 * count + 40) begin
            wait_frames(1);
            waited = waited + 1;
        end
        if (pulls < target) begin
            report_error($sformatf("%s: %0d of %0d pulls", where, count - (target - pulls), count));
        end
    endtask

    // Ports with a skew of a few nanoseconds are released together a little
    // before port 0's frame start, so that all take the same first frame.
    task automatic release_ports(logic [3:0] mask, int frames);
        wait_frames(frames);
        repeat (100) @(posedge bclk_raw[0]);
        port_enable = mask;
    endtask

    task automatic check_admission(logic [3:0] mask, string where);
        int limit;
        limit = int'($ceil(128.0 * bclk_period / CORE_PERIOD)) + 2;
        for (int p = 0; p < 4; p++) begin
            if (!mask[p]) continue;
            if (first_event_cycle[p] < 0 || live_cycle[p] < 0) begin
                report_error($sformatf("%s: port %0d first frame at cycle %0d, live at cycle %0d",
                                       where, p, first_event_cycle[p], live_cycle[p]));
            end else if (live_cycle[p] - first_event_cycle[p] > limit) begin
                report_error($sformatf("%s: port %0d live %0d cycles after its first frame, limit %0d",
                                       where, p, live_cycle[p] - first_event_cycle[p], limit));
            end
            for (int q = p + 1; q < 4; q++) begin
                if (mask[q] && first_event_cycle[q] == first_event_cycle[p] && live_cycle[q] != live_cycle[p]) begin
                    report_error($sformatf("%s: ports %0d and %0d have their first frames in cycle %0d, live in cycles %0d and %0d",
                                           where, p, q, first_event_cycle[p], live_cycle[p], live_cycle[q]));
                end
            end
        end
    endtask

    // Every port in mask delivered data in every pull since the start
    task automatic check_delivery(logic [3:0] mask, string where);
        for (int p = 0; p < 4; p++) begin
            if (mask[p] && start_pull > 0 && delivered[p] != pulls - start_pull + 1) begin
                report_error($sformatf("%s: port %0d delivered %0d of %0d pulls",
                                       where, p, delivered[p], pulls - start_pull + 1));
            end
        end
    endtask

    // Frame 0 is the first frame after the release on every port in mask
    task automatic check_first_frames(logic [3:0] mask, string where);
        for (int p = 0; p < 4; p++) begin
            if (mask[p] && first_frame[p] != start_frame) begin
                report_error($sformatf("%s: frame 0 is %0d, first frame of port %0d is %0d",
                                       where, start_frame, p, first_frame[p]));
            end
        end
    endtask

    function automatic longint admission_delay(int port);
        if (first_event_cycle[port] < 0 || live_cycle[port] < 0) begin
            return -1;
        end
        return live_cycle[port] - first_event_cycle[port];
    endfunction

    task automatic pair_episode(logic [3:0] mask, int frames, string where);
        int errors_before;
        errors_before = errors;
        reset_all();
        release_ports(mask, frames);
        wait_start(where);
        if (start_pull > 0) begin
            wait_running_pulls(8, where);
        end
        check_admission(mask, where);
        check_first_frames(mask, where);
        check_delivery(mask, where);
        $display("INFO %s: first frames at cycles %0d %0d %0d %0d, live after %0d %0d %0d %0d, frame 0 %0d, %0d errors",
                 where, first_event_cycle[0], first_event_cycle[1], first_event_cycle[2], first_event_cycle[3],
                 admission_delay(0), admission_delay(1), admission_delay(2), admission_delay(3), start_frame,
                 errors - errors_before);
    endtask

    // Port 1 leads port 0 and is released after its own frame start, so its
    // first frame is one later than port 0's.
    task automatic run_start_lead();
        int leads [3];
        int waits [3];
        int frame;
        int errors_before;
        string where;
        leads = '{40, 63, 8};
        waits = '{20, 30, 4};
        for (int e = 0; e < 3; e++) begin
            where = $sformatf("lead %0d, release %0d after port 1's frame start", leads[e], waits[e]);
            errors_before = errors;
            reset_all();
            set_lead(1, leads[e]);
            wait_frames(2 + e);
            @(posedge fsync[1]);
            frame = source_position[1] / 128;
            repeat (waits[e]) @(posedge bclk_raw[1]);
            port_enable = 4'b0011;
            wait_start(where);
            if (start_pull > 0) begin
                wait_running_pulls(8, where);
            end
            if (first_frame[0] != frame || first_frame[1] != frame + 1) begin
                report_error($sformatf("%s: first frames %0d and %0d, not %0d and %0d",
                                       where, first_frame[0], first_frame[1], frame, frame + 1));
            end
            if (start_frame != frame + 1) begin
                report_error($sformatf("%s: frame 0 is %0d, not %0d", where, start_frame, frame + 1));
            end
            check_delivery(4'b0011, where);
            $display("INFO %s: first frames %0d %0d, frame 0 %0d, %0d errors",
                     where, first_frame[0], first_frame[1], start_frame, errors - errors_before);
        end
    endtask

    task automatic run_pair_same();
        for (int e = 0; e < 4; e++) begin
            pair_episode(4'b0011, 1 + e, $sformatf("192 kHz, episode %0d", e));
        end

        // 48 kHz into 256x
        rst_n       = 1'b0;
        bclk_period = 1.0e9 / (48000.0 * 128.0);
        fixed_step  = 32'h2000_0000;
        for (int e = 0; e < 2; e++) begin
            pair_episode(4'b0011, 1 + e, $sformatf("48 kHz, episode %0d", e));
        end
    endtask

    task automatic run_pair_four();
        for (int e = 0; e < 4; e++) begin
            pair_episode(4'b1111, 1 + e, $sformatf("four ports, episode %0d", e));
        end
    endtask

    task automatic run_pair_lag();
        real lags [6];
        lags = '{1.5, 3.0, 4.5, 6.0, 7.5, 9.0};
        for (int e = 0; e < 6; e++) begin
            // Port 1's clock moves while both ports are in reset
            rst_n       = 1'b0;
            port_enable = 4'h0;
            set_phase(1, bclk_phase[0] + lags[e]);
            pair_episode(4'b0011, 1 + e, $sformatf("port 1 lagging %.1f ns", lags[e]));
        end
    endtask

    task automatic run_pair_lead();
        for (int e = 0; e < 5; e++) begin
            pair_episode(4'b0011, 1 + e, $sformatf("176.4 kHz, port 1 leading 4 ns, episode %0d", e));
        end
    endtask

    // ------------------------------------------------------------------------
    // Missing frames and drops
    // ------------------------------------------------------------------------

    task automatic run_underflow_far();
        int ahead;
        int lost_at;
        missing_flagged = 4'b0001;
        wait_start("port 0 alone");
        lost_at = -1;
        for (int f = 0; f < 800 && start_pull > 0; f++) begin
            wait_frames(1);
            if (!live[0] && lost_at < 0) begin
                lost_at = pulls;
                report_error($sformatf("port 0 not live at pull %0d", pulls));
            end
        end
        ahead = expected_frame - newest_frame[0];
        $display("INFO group frame %0d, newest frame %0d, %0d frames ahead, fill %0d words",
                 expected_frame, newest_frame[0], ahead, fill[0]);
        $display("INFO %0d pulls, %0d underflows, %0d drops, %0d silent without underflow, %0d wrong frames",
                 pulls, underflows[0], drops[0], silent_unflagged, wrong_frames);
        if (ahead < 130) begin
            report_error($sformatf("run ended %0d frames ahead, short of the aliasing distance", ahead));
        end
        if (overflows[0] == 0) begin
            report_error("buffer never overflowed while its frames were missing");
        end
    endtask

    // The stall ends so that the first pull after it frees room between
    // port 0's free-space check and port 1's, a lag of lag_bits later. Room
    // reaches the write side about 250 ns after the segment boundary.
    task automatic resume_between_checks(int lag_bits);
        real target;
        do begin
            @(posedge port_clk[0]);
        end while (!frame_valid[0]);
        target = $realtime + bclk_period * (128.0 + lag_bits / 2.0) - 250.0;
        next_segment = advanced[0][32] ? target : target - segment_ns;
        stalled      = 1'b0;
    endtask

    task automatic stall_frames(int frames);
        stalled = 1'b1;
        wait_frames(frames);
        next_segment = $realtime + segment_ns;
        stalled      = 1'b0;
    endtask

    // In the first six episodes DSD_CLK stops for 36 frame periods before
    // the group can start, and for 28 just after the start. Both buffers then
    // drop a few frames, so the frames before the drops were written in
    // time. In the last one the group starts at 16 frames and the stalls
    // come after it, so both ports drop about 16 frames in a row.
    task automatic run_drop_stall();
        int    lags [7];
        int    differed;
        int    errors_before;
        string where;
        lags            = '{23, 34, 45, 55, 60, 62, 62};
        differed        = 0;
        check_alignment = 1'b0;
        allow_missing   = 4'b0011;
        compared        = 4'b0010;
        for (int e = 0; e < 7; e++) begin
            where = $sformatf("port 1 lagging %0d, %0s drops", lags[e], (e < 6) ? "short" : "long");
            errors_before = errors;
            reset_all();
            set_lead(1, -lags[e]);
            release_ports(4'b0011, 1 + e);
            // Stalls
            if (e < 6) begin
                wait_frames(3 + e);
                stall_frames(36);
                wait_start(where);
                if (start_pull < 0) continue;
                wait_frames(1);
            end else begin
                wait_start(where);
                if (start_pull < 0) continue;
                wait_frames(4);
                stall_frames(36);
                wait_frames(4);
            end
            stalled = 1'b1;
            wait_frames(26);
            resume_between_checks(lags[e]);
            paired_checks = 0;

            // Frames written after the drops
            for (int f = 0; f < 100 && paired_checks < 12; f++) begin
                wait_frames(1);
            end
            $display("INFO %s: drops %0d and %0d, newest dropped frames %0d and %0d, %0d pulls compared after them, %0d errors",
                     where, drops[0], drops[1], last_drop_frame[0], last_drop_frame[1], paired_checks,
                     errors - errors_before);
            if (drops[0] == 0 || drops[1] == 0) begin
                report_error($sformatf("%s: stalls did not fill both buffers", where));
            end
            if (last_drop_frame[0] != last_drop_frame[1]) begin
                differed = differed + 1;
            end
            if (paired_checks < 12) begin
                report_error($sformatf("%s: %0d pulls compared after the drops", where, paired_checks));
            end
        end
        $display("INFO %0d of 7 episodes dropped different frames on the two ports", differed);
        if (differed == 0) begin
            report_error("no episode dropped different frames on the two ports");
        end
    endtask

    // Port 1 leads by 60 to 63 BCLK periods, and each stall ends between
    // port 1's free-space check and port 0's, so port 1 drops one frame more.
    // That dropped frame then pairs port 1 at a gap within a few BCLK periods
    // of half a frame, where a drop counted early picks the wrong frame. Both
    // ports share one BCLK phase, so each lead is exact.
    task automatic run_drop_lead();
        int    leads [5];
        int    errors_before;
        string where;
        leads           = '{60, 61, 62, 63, 63};
        check_alignment = 1'b0;
        allow_missing   = 4'b0011;
        compared        = 4'b0010;
        for (int e = 0; e < 5; e++) begin
            // 48 kHz family in the last episode
            if (e == 4) begin
                rst_n       = 1'b0;
                bclk_period = 1.0e9 / (48000.0 * 128.0);
                fixed_step  = 32'h2199_9999;
            end
            where = $sformatf("%0d kHz, port 1 leading %0d", (e < 4) ? 192 : 48, leads[e]);
            errors_before = errors;
            reset_all();
            set_lead(1, leads[e]);
            release_ports(4'b0011, 1 + e);

            // Stalls before and after the start
            wait_frames(3 + e);
            stall_frames(36);
            wait_start(where);
            if (start_pull < 0) continue;
            wait_frames(1);
            stalled = 1'b1;
            wait_frames(28);
            resume_between_checks(-leads[e]);
            paired_checks = 0;

            // Frames written after the drops
            for (int f = 0; f < 100 && paired_checks < 12; f++) begin
                wait_frames(1);
            end
            $display("INFO %s: drops %0d and %0d, newest dropped frames %0d and %0d, %0d pulls compared after them, %0d errors",
                     where, drops[0], drops[1], last_drop_frame[0], last_drop_frame[1], paired_checks,
                     errors - errors_before);
            if (drops[0] == 0 || drops[1] == 0) begin
                report_error($sformatf("%s: stalls did not fill both buffers", where));
            end else if (last_drop_frame[1] != last_drop_frame[0] + 1) begin
                report_error($sformatf("%s: newest dropped frames %0d and %0d, port 1 did not drop the last one alone",
                                       where, last_drop_frame[0], last_drop_frame[1]));
            end
            if (paired_checks < 12) begin
                report_error($sformatf("%s: %0d pulls compared after the drops", where, paired_checks));
            end
        end
    endtask

    // Port 1 leads by 62 or 63 BCLK periods, and each stall ends between
    // port 0's free-space check and port 1's next one, so the last two
    // completions of port 0 before the final pairing are both drops. Port 0's
    // dropped frame then decides the pairing, with port 1 within about two
    // BCLK periods of the half-frame point, where a reference drop counted
    // late picks the earlier frame.
    task automatic run_drop_reference();
        int    leads [4];
        int    errors_before;
        string where;
        leads           = '{63, 62, 63, 62};
        check_alignment = 1'b0;
        allow_missing   = 4'b0011;
        compared        = 4'b0010;
        for (int e = 0; e < 4; e++) begin
            where = $sformatf("port 1 leading %0d, episode %0d", leads[e], e);
            errors_before = errors;
            reset_all();
            set_lead(1, leads[e]);
            release_ports(4'b0011, 1 + e);

            // Stalls before and after the start
            wait_frames(3 + e);
            stall_frames(36);
            wait_start(where);
            if (start_pull < 0) continue;
            wait_frames(1);
            stalled = 1'b1;
            wait_frames(28);
            resume_between_checks(128 - leads[e]);
            paired_checks = 0;

            // Frames written after the drops
            for (int f = 0; f < 100 && paired_checks < 12; f++) begin
                wait_frames(1);
            end
            $display("INFO %s: drops %0d and %0d, newest dropped frames %0d and %0d, %0d pulls compared after them, %0d errors",
                     where, drops[0], drops[1], last_drop_frame[0], last_drop_frame[1], paired_checks,
                     errors - errors_before);
            if (drops[0] < 2 || drops[1] == 0) begin
                report_error($sformatf("%s: stalls did not fill both buffers", where));
            end else if (last_drop_frame[0] != last_drop_frame[1]) begin
                report_error($sformatf("%s: newest dropped frames %0d and %0d, port 0 did not drop the last one",
                                       where, last_drop_frame[0], last_drop_frame[1]));
            end
            if (paired_checks < 12) begin
                report_error($sformatf("%s: %0d pulls compared after the drops", where, paired_checks));
            end
        end
    endtask

    // Frames are dropped every four frames on both ports. The pairing is
    // exact for frames written after each drop, so a frame written before it
    // is read at most one buffer frame off, which is two input frames at most.
    // In drop_group port 1 is released about 43 frames after the others, so
    // that group 0 pulls about 32 frames behind group 1. A switch frame
    // judged on the wrong group's count then falls due at the first pull
    // after each pairing.
    task automatic run_drop_slow(int member);
        int    pulls_dropping;
        int    behind;
        string where;
        where           = $sformatf("member %0d leading 42", member);
        check_alignment = 1'b0;
        allow_missing   = 4'b0001 | (4'b0001 << member);
        compared        = 4'b0001 << member;
        drift_limit     = 2;
        reset_all();
        release_ports(allow_missing, 1);
        wait_start(where);
        if (start_pull < 0) return;
        if (served_groups[0] && checked_group != 0) begin
            wait_frames(26);
            port_enable[1] = 1'b1;
        end
        for (int f = 0; f < 300 && drops[0] == 0; f++) begin
            wait_frames(1);
        end

        // Steady drops
        pulls_dropping = pulls;
        member_silent  = 0;
        while (pulls - start_pull < 260 && start_pull > 0) begin
            wait_running_pulls(1, where);
        end
        pulls_dropping = pulls - pulls_dropping;
        $display("INFO drops %0d and %0d, port %0d silent in %0d of %0d pulls since the first drop, last frames %0d and %0d",
                 drops[0], drops[member], member, member_silent, pulls_dropping,
                 last_port_frame[0], last_port_frame[member]);
        if (drops[0] < 10 || drops[member] < 10) begin
            report_error("buffers did not overflow steadily");
        end
        if (2 * member_silent > pulls_dropping) begin
            report_error($sformatf("port %0d silent in %0d of %0d pulls since the first drop",
                                   member, member_silent, pulls_dropping));
        end

        // Group 0 must run well apart from the checked group
        if (served_groups[0] && checked_group != 0) begin
            behind = group_pulls[checked_group] - group_pulls[0];
            $display("INFO group 0 pulled %0d times, %0d behind group %0d, port 1 dropped %0d frames",
                     group_pulls[0], behind, checked_group, drops[1]);
            if (behind < 16 || behind > 48) begin
                report_error($sformatf("group 0 ran %0d pulls behind group %0d, outside 16 to 48",
                                       behind, checked_group));
            end
        end
    endtask

    // Port 0 overflows in a stall while it is alone in group 1, so it waits
    // for a pairing that no reference can give. GROUP then returns it to
    // group 0, whose reference is port 1, and the write is timed to reach the
    // scheduler in the edge that brings both ports' frame completions. Port 0
    // is then paired against port 1 in the one cycle before it becomes the
    // reference. The group reads faster than frames arrive, and every silent
    // pull of port 0 must set UNDERFLOW up to the aliasing distance and beyond.
    task automatic run_drop_return();
        int    due_frame;
        int    ahead;
        int    ahead_most;
        int    delivered_before;
        int    waited;
        int    target;
        int    underflows_before;
        int    pulls_before;
        logic  returned;
        string where;
        where           = "port 0 returning to group 0";
        check_alignment = 1'b0;
        allow_missing   = 4'b0011;
        release_ports(4'b0011, 1);
        wait_start(where);
        if (start_pull < 0) return;

        // Stall until both buffers drop frames
        wait_frames(4);
        stall_frames(70);
        wait_frames(4);
        if (drops[0] == 0 || drops[1] == 0) begin
            report_error($sformatf("stall did not fill both buffers, drops %0d and %0d", drops[0], drops[1]));
        end

        // Regroup on a shared completion
        return_port_0(1'b0, returned);
        if (!returned) return;
        missing_flagged   = 4'b0001;
        allow_missing     = 4'b0010;
        underflows_before = underflows[0];
        pulls_before      = pulls;
        $display("INFO GROUP written at %0.1f ns, frames %0d and %0d", $realtime, newest_frame[0], newest_frame[1]);

        // Pull until the group is far ahead of port 0
        due_frame  = -1;
        ahead      = 0;
        ahead_most = 0;
        while (ahead < 130 && pulls - pulls_before < 1000) begin
            delivered_before = delivered[0];
            target           = pulls + 1;
            waited           = 0;
            while (pulls < target && waited < 2000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (pulls < target) begin
                report_error("pulls stopped");
                break;
            end
            if (delivered[0] != delivered_before) begin
                due_frame = last_port_frame[0];
            end else if (due_frame >= 0) begin
                due_frame = due_frame + 1;
            end
            if (due_frame >= 0) begin
                ahead = due_frame - newest_frame[0];
            end
            if (ahead > ahead_most) begin
                ahead_most = ahead;
            end
        end

        $display("INFO %0d pulls after GROUP, port 0 delivered %0d, %0d underflows, %0d silent without underflow, last frame %0d, newest frame %0d, %0d frames ahead",
                 pulls - pulls_before, delivered[0], underflows[0] - underflows_before, silent_unflagged,
                 last_port_frame[0], newest_frame[0], ahead_most);
        if (delivered[0] == 0) begin
            report_error("port 0 delivered nothing in group 0");
        end
        if (ahead_most < 130) begin
            report_error($sformatf("group reached %0d frames ahead of port 0, short of the aliasing distance", ahead_most));
        end
        if (!live[0] || reference[0] != 2'd0) begin
            report_error($sformatf("port 0 live %b, reference of group 0 is port %0d", live[0], reference[0]));
        end
    endtask

    // GROUP returns port 0 to group 0 in the core cycle that brings a frame
    // completion of both ports. A port 0 that only drops completes in that
    // cycle or the one before, and is then taken again in port 1's cycle.
    task automatic return_port_0(logic dropping, output logic returned);
        int waited;
        int overflows_before;
        overflows_before = overflows[0];
        waited           = 0;
        do begin
            @(negedge core_clk);
            waited = waited + 1;
        end while (!(frame_arriving[1] && !pull_pending
                     && (dropping ? overflows[0] != overflows_before : frame_arriving[0]))
                   && waited < 20000);
        returned = (waited < 20000);
        if (!returned) begin
            report_error("no frame completion shared by ports 0 and 1");
            return;
        end
        group_setting = 8'hE0;
    endtask

    // Port 0 overflows in a stall while alone in group 1 and returns to
    // group 0 on a shared completion, as in drop_return. Once the group has
    // read past its switch frame, GROUP parks port 0 in group 2 for 10
    // frames. Group 2 is not served, because its tracker needs 16 frames of
    // the new reference before the group can start, so port 0 drops frames
    // that port 1 still writes. Port 0 then returns on one of its drops and
    // is paired again at a new offset. It must read the frames that it held
    // in step with port 1, give zeros without UNDERFLOW once for each frame
    // dropped, and then read in step again. The second pairing comes about
    // 40 pulls after the first switch frame, so a switch frame left over from
    // the first pairing would fall due at once.
    task automatic run_drop_rejoin();
        int    first_written;
        int    switch_pull;
        int    target;
        int    waited;
        int    dropped;
        int    both;
        int    apart;
        int    silent;
        int    drops_before [2];
        int    underflows_before [2];
        int    delivered_before [2];
        logic  returned;
        string where;
        where           = "port 0 rejoining group 0";
        check_alignment = 1'b0;
        allow_missing   = 4'b0011;
        release_ports(4'b0011, 1);
        wait_start(where);
        if (start_pull < 0) return;

        // Stall until both buffers drop frames
        wait_frames(4);
        stall_frames(70);
        wait_frames(4);
        if (drops[0] == 0 || drops[1] == 0) begin
            report_error($sformatf("stall did not fill both buffers, drops %0d and %0d", drops[0], drops[1]));
        end

        // First return, then past its switch frame
        return_port_0(1'b0, returned);
        if (!returned) return;
        first_written = newest_frame[0] + 1;
        switch_pull   = -1;
        for (int i = 0; i < 200 && switch_pull < 0; i++) begin
            wait_running_pulls(1, where);
            if (last_port_frame[0] >= first_written) begin
                switch_pull = pulls;
            end
        end
        if (switch_pull < 0) begin
            report_error($sformatf("port 0 did not reach frame %0d, its first written after the pairing", first_written));
            return;
        end
        $display("INFO first pairing: frame %0d read at pull %0d", first_written, switch_pull);
        wait_running_pulls(30, where);

        // Park port 0 between pulls
        waited = 0;
        do begin
            @(negedge core_clk);
            waited = waited + 1;
        end while (pull_pending && waited < 2000);
        if (pull_pending) begin
            report_error("no core cycle free of pulls for the GROUP write");
            return;
        end
        group_setting = 8'hE2;
        for (int p = 0; p < 2; p++) begin
            drops_before[p] = drops[p];
        end
        wait_frames(10);

        // Second return on a drop of port 0
        return_port_0(1'b1, returned);
        if (!returned) return;
        dropped = drops[0] - drops_before[0];
        for (int p = 0; p < 2; p++) begin
            underflows_before[p] = underflows[p];
        end
        $display("INFO second pairing at pull %0d, %0d pulls after the first switch frame, drops %0d and %0d while parked",
                 pulls, pulls - switch_pull, dropped, drops[1] - drops_before[1]);
        if (dropped < 2 || drops[1] != drops_before[1]) begin
            report_error($sformatf("parked port 0 dropped %0d frames and port 1 %0d", dropped, drops[1] - drops_before[1]));
        end

        // Both ports in step
        both   = 0;
        apart  = 0;
        silent = 0;
        for (int i = 0; i < 120; i++) begin
            for (int p = 0; p < 2; p++) begin
                delivered_before[p] = delivered[p];
            end
            target = pulls + 1;
            waited = 0;
            while (pulls < target && waited < 2000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (pulls < target) begin
                report_error("pulls stopped");
                break;
            end
            if (delivered[1] == delivered_before[1]) begin
                continue;
            end
            if (delivered[0] == delivered_before[0]) begin
                silent = silent + 1;
            end else begin
                both = both + 1;
                if (last_port_frame[0] != last_port_frame[1]) begin
                    apart = apart + 1;
                    report_error($sformatf("pull %0d port 0 frame %0d, port 1 frame %0d",
                                           pulls, last_port_frame[0], last_port_frame[1]));
                end
            end
        end
        $display("INFO after the second pairing: %0d pulls with both frames, %0d apart, port 0 silent in %0d, underflows %0d and %0d",
                 both, apart, silent, underflows[0] - underflows_before[0], underflows[1] - underflows_before[1]);
        if (both < 100) begin
            report_error($sformatf("%0d pulls with frames of both ports", both));
        end
        if (silent != dropped) begin
            report_error($sformatf("port 0 silent in %0d pulls, %0d frames dropped", silent, dropped));
        end
        if (underflows[0] != underflows_before[0] || underflows[1] != underflows_before[1]) begin
            report_error("underflow after the second pairing");
        end
        if (live[1:0] != 2'b11 || reference[0] != 2'd0) begin
            report_error($sformatf("live %b, reference of group 0 is port %0d", live[1:0], reference[0]));
        end
    endtask

    // Frame due in the latest pull less the newest frame received
    int         ahead_of [4];
    logic [3:0] left_live;

    task automatic pull_until_ahead(logic [3:0] mask, int frames, int pull_limit, string where);
        int first_pull;
        int target;
        int waited;
        int nearest;
        first_pull = pulls;
        do begin
            target = pulls + 1;
            waited = 0;
            while (pulls < target && waited < 2000) begin
                @(posedge core_clk);
                waited = waited + 1;
            end
            if (pulls < target) begin
                report_error($sformatf("%s: pulls stopped", where));
                return;
            end

            nearest = frames;
            for (int p = 0; p < 4; p++) begin
                if (!mask[p]) continue;
                ahead_of[p] = expected_frame - 1 - newest_frame[p];
                if (ahead_of[p] < nearest) begin
                    nearest = ahead_of[p];
                end
                if (!live[p] && !left_live[p]) begin
                    left_live[p] = 1'b1;
                    report_error($sformatf("%s: port %0d not live at pull %0d", where, p, pulls));
                end
            end
        end while (nearest < frames && pulls - first_pull < pull_limit);
        if (nearest < frames) begin
            report_error($sformatf("%s: group reached %0d frames ahead in %0d pulls, short of %0d",
                                   where, nearest, pulls - first_pull, frames));
        end
    endtask

    task automatic report_pair(string where);
        $display("INFO %s: pull %0d, group frame %0d, newest frames %0d and %0d, %0d and %0d frames ahead",
                 where, pulls, expected_frame - 1, newest_frame[0], newest_frame[1], ahead_of[0], ahead_of[1]);
        $display("INFO %s: delivered %0d and %0d, underflows %0d and %0d, overflows %0d and %0d, %0d silent without underflow, %0d errors",
                 where, delivered[0], delivered[1], underflows[0], underflows[1], overflows[0], overflows[1],
                 silent_unflagged, errors);
    endtask

    task automatic start_pair(string where);
        missing_flagged = 4'b0011;
        left_live       = 4'b0000;
        release_ports(4'b0011, 1);
        wait_start(where);
        if (start_pull < 0) return;
        check_first_frames(4'b0011, where);
    endtask

    task automatic expect_starved(string where);
        for (int p = 0; p < 2; p++) begin
            if (overflows[p] == 0 || underflows[p] == 0) begin
                report_error($sformatf("%s: port %0d with %0d overflows and %0d underflows",
                                       where, p, overflows[p], underflows[p]));
            end
        end
    endtask

    // Each overflow of port 0 pairs port 1 again while both are starved.
    // The run goes on to 130 frames ahead, past the point where a frame
    // number taken modulo 128 looks already read. Both ports share one BCLK
    // and first frame, so the group frame is the frame due on each.
    task automatic run_underflow_pair();
        string where;
        where = "ports 0 and 1 starved";
        start_pair(where);
        if (start_pull < 0) return;
        pull_until_ahead(4'b0011, 130, 1200, where);
        report_pair(where);
        expect_starved(where);
    endtask

    // Port 3 moves from group 1 to the empty group 2 while it is held in
    // reset, which touches no running group. The write is placed between
    // two pulls of group 0, once the group is 80 frames ahead of both ports.
    task automatic run_underflow_regroup();
        int    errors_before;
        int    silent_before;
        int    waited;
        int    delivered_before [2];
        int    underflows_before [2];
        string where;
        where = "ports 0 and 1 starved";
        start_pair(where);
        if (start_pull < 0) return;
        pull_until_ahead(4'b0011, 80, 800, where);
        report_pair({where, ", before GROUP"});
        expect_starved(where);

        // GROUP write between pulls
        waited = 0;
        do begin
            @(negedge core_clk);
            waited = waited + 1;
        end while (pull_pending && waited < 2000);
        if (pull_pending) begin
            report_error("no core cycle free of pulls for the GROUP write");
            return;
        end
        group_setting = 8'h90;
        errors_before = errors;
        silent_before = silent_unflagged;
        for (int p = 0; p < 2; p++) begin
            delivered_before[p]  = delivered[p];
            underflows_before[p] = underflows[p];
        end
        $display("INFO GROUP written at %0.1f ns after pull %0d, %0d and %0d frames ahead",
                 $realtime, pulls, ahead_of[0], ahead_of[1]);

        pull_until_ahead(4'b0011, 130, 800, {where, ", after GROUP"});
        report_pair({where, ", after GROUP"});
        $display("INFO since the GROUP write: %0d errors, %0d silent pulls without underflow, delivered %0d and %0d, underflows %0d and %0d",
                 errors - errors_before, silent_unflagged - silent_before,
                 delivered[0] - delivered_before[0], delivered[1] - delivered_before[1],
                 underflows[0] - underflows_before[0], underflows[1] - underflows_before[1]);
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
            "start_lead":        run_start_lead();
            "pair_same":         run_pair_same();
            "pair_four":         run_pair_four();
            "pair_lag":          run_pair_lag();
            "pair_lead":         run_pair_lead();
            "underflow_far":     run_underflow_far();
            "drop_stall":        run_drop_stall();
            "drop_lead":         run_drop_lead();
            "drop_reference":    run_drop_reference();
            "drop_slow":         run_drop_slow(1);
            "drop_slow2", "drop_group": run_drop_slow(2);
            "drop_return":       run_drop_return();
            "drop_rejoin":       run_drop_rejoin();
            "underflow_pair":    run_underflow_pair();
            "underflow_regroup": run_underflow_regroup();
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
