// ============================================================================
// input_scheduler.sv  Group deskew, admission and frame pulls
// ============================================================================

module input_scheduler (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  port_rst_n,
    input  logic [7:0]  group_of_port,

    input  logic [8:0]  write_pointer [4],
    input  logic [3:0]  overflow_event,
    output logic [8:0]  read_pointer [4],
    output logic        read_enable [4],
    output logic [7:0]  read_address [4],
    input  logic [23:0] read_sample [4],

    input  logic [3:0]  tracker_valid,
    output logic [3:0]  group_ready,
    output logic [1:0]  reference [4],
    output logic [3:0]  reference_frame_event,
    output logic [3:0]  reference_changed,
    output logic [8:0]  reference_fill [4],
    output logic [3:0]  live,
    output logic [3:0]  lost_event,
    output logic [3:0]  underflow_event,
    output logic [8:0]  fill [4],

    input  logic [3:0]  pull_request,
    input  logic [3:0]  pull_start,
    output logic        pull_done,
    output logic [23:0] staged_sample [16]
);

    localparam logic [13:0] LOST_CYCLES    = 14'd8192;
    localparam logic [6:0]  LEAD_FRAMES    = 7'd16;
    localparam logic [8:0]  READY_WORDS    = 9'd64;
    localparam logic [6:0]  DISCARD_FRAMES = 7'd32;

    // ------------------------------------------------------------------------
    // Group membership and reference
    // ------------------------------------------------------------------------

    // Membership is static while a group runs, and the reference follows
    // live one cycle late. Both are registered to keep the reference
    // select out of the deskew arithmetic.
    logic [7:0] group_held;
    logic [1:0] group_of [4];
    logic [3:0] members [4];
    logic [3:0] live_members [4];
    logic [3:0] has_live;
    logic [1:0] lowest_live [4];
    logic [3:0] reference_live;
    logic [1:0] reference_port [4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_held <= 8'hE4;
        end else begin
            group_held <= group_of_port;
        end
    end

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            group_of[p] = group_held[2*p +: 2];
        end
        for (int g = 0; g < 4; g++) begin
            for (int p = 0; p < 4; p++) begin
                members[g][p] = (group_of[p] == g[1:0]);
            end
            live_members[g] = members[g] & live;
            has_live[g]     = |live_members[g];
            lowest_live[g]  = 2'd0;
            for (int p = 3; p >= 0; p--) begin
                if (live_members[g][p]) begin
                    lowest_live[g] = p[1:0];
                end
            end
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_reference
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reference_port[g] <= 2'd0;
                reference_live[g] <= 1'b0;
            end else begin
                reference_port[g] <= lowest_live[g];
                reference_live[g] <= has_live[g];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Frame completions per port
    // ------------------------------------------------------------------------

    logic [6:0]  write_frames [4];
    logic [6:0]  write_frames_seen [4];
    logic [6:0]  read_frames [4];
    logic [3:0]  write_event;
    logic [13:0] since_write [4];
    logic [13:0] since_frame [4];

    for (genvar p = 0; p < 4; p++) begin : g_events
        assign write_frames[p] = write_pointer[p][8:2];
        assign read_frames[p]  = read_pointer[p][8:2];
        assign write_event[p]  = (write_frames[p] != write_frames_seen[p]);

        // since_write times the frames that reached the buffer and drives the
        // deskew decision. since_frame also counts dropped frames, because a
        // port that overflows is still delivering frames and is not lost.
        logic [6:0]  seen;
        logic [13:0] write_age;
        logic [13:0] frame_age;

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                seen      <= '0;
                write_age <= '0;
                frame_age <= '0;
            end else begin
                seen <= write_frames[p];
                if (write_event[p]) begin
                    write_age <= '0;
                end else if (!write_age[13]) begin
                    write_age <= write_age + 14'd1;
                end
                if (write_event[p] || overflow_event[p]) begin
                    frame_age <= '0;
                end else if (frame_age != LOST_CYCLES) begin
                    frame_age <= frame_age + 14'd1;
                end
            end
        end

        assign write_frames_seen[p] = seen;
        assign since_write[p]       = write_age;
        assign since_frame[p]       = frame_age;
    end

    // ------------------------------------------------------------------------
    // Admission and deskew
    // ------------------------------------------------------------------------

    logic [6:0]  group_frame [4];
    logic        pull_busy;
    logic [1:0]  reference_seen [4];
    logic [3:0]  reference_moved;
    logic [6:0]  frame_offset [4];
    logic [3:0]  pair_waiting;
    logic [13:0] pair_lead [4];
    logic [3:0]  realign;
    logic [3:0]  admitted;

    for (genvar g = 0; g < 4; g++) begin : g_reference_track
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reference_seen[g] <= 2'd0;
            end else begin
                reference_seen[g] <= reference_port[g];
            end
        end
        assign reference_moved[g] = (reference_seen[g] != reference_port[g]);
    end

    for (genvar p = 0; p < 4; p++) begin : g_admit
        logic [1:0]  group;
        logic [1:0]  ref_port;
        logic        ref_live;
        logic        ref_event;
        logic        needs_pair;
        logic        lower_first;
        logic        timely;
        logic        first_admit;
        logic        pair_begin;
        logic        pair_decide;
        logic [6:0]  paired_frame;
        logic        lost_now;
        logic        takeover;
        logic        realign_set;

        assign group    = group_of[p];
        assign ref_port = reference_port[group];
        assign ref_live = reference_live[group] && live[ref_port] && (ref_port != p[1:0]) && !reference_moved[group];
        assign ref_event = write_event[ref_port];

        assign needs_pair = (!live[p] || realign[p]) && ref_live;

        // Two ports of an empty group can complete a frame in the same cycle.
        // Only the lower one is admitted first, so the group never holds two
        // unrelated frame offsets.
        always_comb begin
            lower_first = 1'b0;
            for (int q = 0; q < p; q++) begin
                if (group_of[q] == group && write_event[q] && !live[q]) begin
                    lower_first = 1'b1;
                end
            end
        end

        // A frame that completes after a long gap may be the rest of a write
        // cut short when the clock stopped, so its timing admits nothing.
        assign timely      = write_event[p] && !since_write[p][13];
        assign first_admit = timely && !live[p] && !has_live[group] && !lower_first && !pull_busy;
        assign pair_begin  = timely && needs_pair;
        assign pair_decide = pair_waiting[p] && ref_event && !write_event[p] && needs_pair;

        // Pair with the reference frame whose completion is nearest: the one
        // before the member's frame when that gap is no longer than the gap to
        // the reference's next frame, else the next one.
        assign paired_frame = (pair_lead[p] <= since_write[p]) ? write_frames[ref_port] - 7'd1
                                                               : write_frames[ref_port];

        assign lost_now    = live[p] && (since_frame[p] == LOST_CYCLES);
        assign admitted[p] = !live[p] && (first_admit || pair_decide);
        // A lower port taking over the reference re-pairs every other member
        // against it, because only the lowest member bounds the skew.
        assign takeover    = reference_moved[group] && (ref_port < reference_seen[group]) && (ref_port != p[1:0]);
        assign realign_set = live[p] && (overflow_event[p] || (overflow_event[ref_port] && ref_live) || takeover);

        logic        is_live;
        logic [6:0]  offset;
        logic        waiting;
        logic [13:0] lead;
        logic        stale;
        logic        lost_pulse;

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                is_live    <= 1'b0;
                offset     <= '0;
                waiting    <= 1'b0;
                lead       <= '0;
                stale      <= 1'b0;
                lost_pulse <= 1'b0;
            end else begin
                lost_pulse <= lost_now;

                if (lost_now) begin
                    is_live <= 1'b0;
                    waiting <= 1'b0;
                    stale   <= 1'b0;
                end else if (first_admit) begin
                    is_live <= 1'b1;
                    offset  <= write_frames[p] - LEAD_FRAMES - group_frame[group];
                end else if (pair_begin) begin
                    waiting <= 1'b1;
                    lead    <= ref_event ? 14'd0 : since_write[ref_port];
                    stale   <= stale || realign_set;
                end else if (pair_decide) begin
                    is_live <= 1'b1;
                    waiting <= 1'b0;
                    stale   <= 1'b0;
                    offset  <= write_frames[p] - paired_frame + frame_offset[ref_port];
                end else begin
                    if (!needs_pair) begin
                        waiting <= 1'b0;
                    end
                    if (realign_set) begin
                        stale <= 1'b1;
                    end
                end
            end
        end

        assign live[p]         = is_live;
        assign frame_offset[p] = offset;
        assign pair_waiting[p] = waiting;
        assign pair_lead[p]    = lead;
        assign realign[p]      = stale;
        assign lost_event[p]   = lost_pulse;
    end

    // ------------------------------------------------------------------------
    // Pull sequence
    // ------------------------------------------------------------------------

    // Steps: 0 takes the request, 1 places each group, 2 classifies each
    // port, 3..6 read words 0..3 (data lands at 5..8), 10 updates pointers.
    logic [3:0] step;
    logic [3:0] pulled_groups;
    logic [3:0] started_groups;
    logic [6:0] frame_to_pull [4];
    logic [6:0] port_frame [4];
    logic [3:0] port_take;

    assign pull_busy = (step != 4'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step           <= 4'd0;
            pulled_groups  <= '0;
            started_groups <= '0;
            pull_done      <= 1'b0;
        end else begin
            pull_done <= (step == 4'd10);
            if (step == 4'd0) begin
                if (pull_request != 4'd0) begin
                    step           <= 4'd1;
                    pulled_groups  <= pull_request;
                    started_groups <= pull_request & pull_start;
                end
            end else if (step == 4'd10) begin
                step <= 4'd0;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // A start places frame 0 on the oldest frame held by the reference, which
    // has not been read since the port was reset.
    for (genvar g = 0; g < 4; g++) begin : g_group_frame
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_frame[g]   <= '0;
                frame_to_pull[g] <= '0;
            end else begin
                if (step == 4'd1) begin
                    frame_to_pull[g] <= (started_groups[g] && reference_live[g])
                                      ? read_frames[reference_port[g]] - frame_offset[reference_port[g]]
                                      : group_frame[g];
                end
                if (step == 4'd10 && pulled_groups[g]) begin
                    group_frame[g] <= frame_to_pull[g] + 7'd1;
                end
            end
        end
    end

    // Slot s of every port loads only in step 5 + s, so each slot has a
    // clock gate of its own.
    logic [3:0] stage_clk;

    for (genvar s = 0; s < 4; s++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (step == 4'(5 + s) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );
    end

    for (genvar p = 0; p < 4; p++) begin : g_pull
        logic [6:0] wanted;
        logic [6:0] ahead;
        logic [6:0] held;

        assign wanted = frame_to_pull[group_of[p]] + frame_offset[p];
        assign ahead  = wanted - read_frames[p];
        assign held   = write_frames[p] - read_frames[p];

        // A port that is not live drops its oldest frame beyond DISCARD_FRAMES,
        // so a full buffer can never stop the frame events that admit it.
        // A wanted frame behind the oldest one held was sent while the port
        // was not being captured, so it reads as silence without an underflow.
        logic [6:0] frame;
        logic       take;
        logic       missing;
        logic       underflow;
        logic [6:0] next_read;

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                frame     <= '0;
                take      <= 1'b0;
                missing   <= 1'b0;
                underflow <= 1'b0;
                next_read <= '0;
            end else begin
                underflow <= (step == 4'd3) && missing;
                if (step == 4'd2) begin
                    frame   <= wanted;
                    take    <= pulled_groups[group_of[p]] && live[p] && !ahead[6] && (ahead < held);
                    missing <= pulled_groups[group_of[p]] && live[p] && !ahead[6] && (ahead >= held);
                end
                // Frames held from before an admission have no known timing, so
                // reading restarts at the frame that admitted the port.
                if (step == 4'd10 && take) begin
                    next_read <= frame + 7'd1;
                end else if (admitted[p]) begin
                    next_read <= write_frames[p] - 7'd1;
                end else if (step == 4'd0 && !live[p] && held >= DISCARD_FRAMES) begin
                    next_read <= next_read + 7'd1;
                end
            end
        end

        assign port_frame[p]      = frame;
        assign port_take[p]       = take;
        assign underflow_event[p] = underflow;
        assign read_pointer[p]    = {next_read, 2'b00};

        assign read_enable[p]  = port_take[p] && (step >= 4'd3) && (step <= 4'd6);
        assign read_address[p] = {port_frame[p][5:0], step[1:0] - 2'd3};

        for (genvar s = 0; s < 4; s++) begin : g_slot
            always_ff @(posedge stage_clk[s] or negedge rst_n) begin
                if (!rst_n) begin
                    staged_sample[4*p+s] <= '0;
                end else if (pulled_groups[group_of[p]]) begin
                    staged_sample[4*p+s] <= port_take[p] ? read_sample[p] : 24'd0;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Fill and group status
    // ------------------------------------------------------------------------

    for (genvar p = 0; p < 4; p++) begin : g_fill
        logic [8:0] words;

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                words <= '0;
            end else begin
                words <= write_pointer[p] - read_pointer[p];
            end
        end

        assign fill[p] = words;
    end

    for (genvar g = 0; g < 4; g++) begin : g_status
        logic [1:0] shown;
        logic       running;

        always_comb begin
            shown = 2'd0;
            for (int p = 3; p >= 0; p--) begin
                if (members[g][p]) begin
                    shown = p[1:0];
                end
            end
            if (reference_live[g]) begin
                shown = reference_port[g];
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                reference[g]             <= 2'd0;
                reference_fill[g]        <= '0;
                reference_frame_event[g] <= 1'b0;
                reference_changed[g]     <= 1'b0;
                group_ready[g]           <= 1'b0;
                running                  <= 1'b0;
            end else begin
                reference[g]             <= shown;
                reference_fill[g]        <= reference_live[g] ? fill[reference_port[g]] : 9'd0;
                reference_frame_event[g] <= reference_live[g] && write_event[reference_port[g]];
                reference_changed[g]     <= reference_moved[g];
                group_ready[g]           <= reference_live[g]
                                         && (running || (tracker_valid[g] && (fill[reference_port[g]] >= READY_WORDS)));

                // A started group keeps running while any member is live,
                // because the fill loop moves the reference fill around 64 words
                if (!reference_live[g]) begin
                    running <= 1'b0;
                end else if (step == 4'd1 && started_groups[g]) begin
                    running <= 1'b1;
                end
            end
        end
    end

endmodule
