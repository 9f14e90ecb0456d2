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
    logic [3:0]  completion;
    logic [13:0] since_completion [4];
    logic [13:0] since_frame [4];

    for (genvar p = 0; p < 4; p++) begin : g_events
        assign write_frames[p] = write_pointer[p][8:2];
        assign read_frames[p]  = read_pointer[p][8:2];
        assign write_event[p]  = (write_frames[p] != write_frames_seen[p]);

        // A dropped frame's overflow toggle reaches the core five BCLK periods
        // before a written frame's pointer would, so the drop is delayed by
        // 5/128 of the gap since the previous completion, which is the frame
        // period less that delay. Written and dropped frames then both count
        // as completions on one time base, and the deskew compares gaps
        // between completions. since_frame drives the loss time-out from the
        // undelayed events.
        logic [6:0]  seen;
        logic [13:0] completion_age;
        logic [13:0] frame_age;
        logic        drop_pending;
        logic [8:0]  drop_delay;
        logic [15:0] gap_x5;
        logic        drop_completion;

        assign gap_x5       = {1'b0, completion_age[12:0], 2'b00} + {3'b000, completion_age[12:0]};
        assign drop_completion = drop_pending && (drop_delay == 9'd0);

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                seen           <= '0;
                completion_age <= '0;
                frame_age      <= '0;
                drop_pending   <= 1'b0;
                drop_delay     <= '0;
            end else begin
                seen <= write_frames[p];

                if (overflow_event[p]) begin
                    drop_pending <= 1'b1;
                    drop_delay   <= gap_x5[15:7];
                end else if (drop_pending) begin
                    drop_pending <= (drop_delay != 9'd0);
                    drop_delay   <= drop_delay - 9'd1;
                end

                if (completion[p]) begin
                    completion_age <= '0;
                end else if (!completion_age[13]) begin
                    completion_age <= completion_age + 14'd1;
                end
                if (write_event[p] || overflow_event[p]) begin
                    frame_age <= '0;
                end else if (frame_age != LOST_CYCLES) begin
                    frame_age <= frame_age + 14'd1;
                end
            end
        end

        assign completion[p]       = write_event[p] || drop_completion;
        assign write_frames_seen[p] = seen;
        assign since_completion[p] = completion_age;
        assign since_frame[p]      = frame_age;
    end

    // ------------------------------------------------------------------------
    // Admission and deskew
    // ------------------------------------------------------------------------

    logic [6:0]  group_frame [4];
    logic        pull_busy;
    logic [1:0]  reference_seen [4];
    logic [3:0]  reference_moved;
    logic [6:0]  frame_offset [4];
    logic [6:0]  read_offset [4];
    logic [6:0]  pending_base [4];
    logic [3:0]  pending_on;
    logic [3:0]  switch_now;
    logic [3:0]  offset_switch;
    logic [3:0]  pair_waiting;
    logic [13:0] pair_lead [4];
    logic [3:0]  realign;
    logic [3:0]  admitted;
    logic [3:0]  offset_moved;
    logic [3:0]  admit_back;
    logic [3:0]  pulled_groups;
    logic [3:0]  step;
    logic [6:0]  frame_to_pull [4];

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
        logic        ref_completion;
        logic        needs_pair;
        logic        timely;
        logic        first_admit;
        logic        pair_now;
        logic        pair_begin;
        logic        pair_decide;
        logic [6:0]  paired_frame;
        logic        lost_now;
        logic        takeover;
        logic        realign_set;
        logic        drop_set;
        logic [1:0]  wait_port;
        logic        retry;
        logic        member_completion;
        logic        member_timely;

        // The reference is registered one cycle behind LIVE. A timely frame
        // that finds no reference ready, as when another port of the group
        // was admitted in the cycle before, is taken again one cycle later.
        assign group          = group_of[p];
        assign ref_port       = reference_port[group];
        assign ref_live       = reference_live[group] && live[ref_port] && (ref_port != p[1:0]);
        assign ref_completion = completion[ref_port];

        assign needs_pair = (!live[p] || realign[p]) && ref_live;

        // A frame that completes after a long gap may be the rest of a write
        // cut short when the clock stopped, so its timing admits nothing.
        // Ports of an empty group whose frames complete in one cycle are
        // admitted together, since their frames pair at a gap of zero. Only a
        // pull of the port's own group moves the frame count under it.
        assign timely            = completion[p] && !since_completion[p][13];
        assign first_admit       = timely && write_event[p] && !live[p] && !has_live[group]
                                && !(pull_busy && pulled_groups[group]);
        assign member_completion = completion[p] || retry;
        assign member_timely     = timely || retry;
        assign pair_now          = member_timely && needs_pair && ref_completion;
        assign pair_begin        = member_timely && needs_pair && !ref_completion;
        assign pair_decide       = pair_waiting[p] && ref_completion && !member_completion && needs_pair
                                && (wait_port == ref_port);

        // Pair with the reference completion that is nearest: the one before
        // the member's completion when that gap is no longer than the gap to
        // the reference's next one, else the next one. The count is taken so
        // that the frames written after the pairing line up, so a dropped
        // reference frame at the decision moves the member's offset.
        assign paired_frame = (pair_decide && (pair_lead[p] <= since_completion[p]))
                            ? write_frames[ref_port] - 7'd1
                            : write_frames[ref_port];

        assign lost_now    = live[p] && (since_frame[p] == LOST_CYCLES);
        assign admitted[p]     = !live[p] && (first_admit || pair_now || pair_decide);
        assign admit_back[p]   = pair_now && pair_waiting[p];
        assign offset_moved[p] = !live[p] && (first_admit || pair_now || pair_decide);
        // A lower port taking over the reference re-pairs every other member
        // against it, because only the lowest member bounds the skew.
        assign takeover    = reference_moved[group] && (reference_port[group] < reference_seen[group])
                          && (reference_port[group] != p[1:0]);
        assign drop_set    = live[p] && (overflow_event[p] || (overflow_event[ref_port] && ref_live));
        assign realign_set = drop_set || (live[p] && takeover);

        // A live member paired again after a drop keeps reading the frames it
        // already holds on its old offset, and takes the new one when the
        // group reaches the first frame written after the pairing. Moving at
        // once would read one held frame early and skip a read, which keeps a
        // member that drops more than the reference dropping more. A pairing
        // after a takeover corrects every held frame, so it moves at once.
        logic        is_live;
        logic [6:0]  offset;
        logic [6:0]  held_offset;
        logic [6:0]  switch_base;
        logic        switching;
        logic        dropped;
        logic        waiting;
        logic [13:0] lead;
        logic [1:0]  lead_port;
        logic        stale;
        logic        lost_pulse;

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                is_live      <= 1'b0;
                offset       <= '0;
                held_offset  <= '0;
                switch_base  <= '0;
                switching    <= 1'b0;
                dropped      <= 1'b0;
                retry        <= 1'b0;
                waiting      <= 1'b0;
                lead         <= '0;
                lead_port    <= '0;
                stale        <= 1'b0;
                lost_pulse   <= 1'b0;
            end else begin
                lost_pulse <= lost_now;
                retry      <= timely && !first_admit && !needs_pair && !retry && (!live[p] || realign[p]);

                if (offset_switch[p]) begin
                    held_offset <= offset;
                    switching   <= 1'b0;
                end

                if (lost_now) begin
                    is_live   <= 1'b0;
                    waiting   <= 1'b0;
                    stale     <= 1'b0;
                    dropped   <= 1'b0;
                    switching <= 1'b0;
                end else if (first_admit) begin
                    is_live     <= 1'b1;
                    waiting     <= 1'b0;
                    offset      <= write_frames[p] - LEAD_FRAMES - group_frame[group];
                    held_offset <= write_frames[p] - LEAD_FRAMES - group_frame[group];
                    switching   <= 1'b0;
                end else if (pair_now || pair_decide) begin
                    is_live <= 1'b1;
                    waiting <= 1'b0;
                    stale   <= realign_set;
                    dropped <= drop_set;
                    offset  <= write_frames[p] - paired_frame + frame_offset[ref_port];
                    if (!live[p] || !dropped) begin
                        held_offset <= write_frames[p] - paired_frame + frame_offset[ref_port];
                        switching   <= 1'b0;
                    end else if (!switching || offset_switch[p]) begin
                        switch_base <= (offset_switch[p] ? offset : held_offset) - write_frames[p];
                        switching   <= 1'b1;
                    end
                end else if (pair_begin) begin
                    waiting   <= 1'b1;
                    lead      <= since_completion[ref_port];
                    lead_port <= ref_port;
                    stale     <= stale || realign_set;
                    dropped   <= dropped || drop_set;
                end else begin
                    if (!needs_pair || member_completion || (lead_port != ref_port)) begin
                        waiting <= 1'b0;
                    end
                    if (realign_set) begin
                        stale <= 1'b1;
                    end
                    if (drop_set) begin
                        dropped <= 1'b1;
                    end
                end
            end
        end

        assign offset_switch[p] = (step == 4'd4) && switch_now[p];

        assign live[p]         = is_live;
        assign frame_offset[p] = offset;
        assign read_offset[p]  = held_offset;
        assign pending_base[p] = switch_base;
        assign pending_on[p]   = switching;
        assign pair_waiting[p] = waiting;
        assign pair_lead[p]    = lead;
        assign wait_port       = lead_port;
        assign realign[p]      = stale;
        assign lost_event[p]   = lost_pulse;
    end

    // ------------------------------------------------------------------------
    // Pull sequence
    // ------------------------------------------------------------------------

    // Steps: 0 takes the request, 1 and 2 place each group, 3 chooses each
    // port's offset, 4 classifies each port, 5..8 read words 0..3 (data lands
    // at 7..10), 12 updates pointers.
    logic [3:0] started_groups;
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
            pull_done <= (step == 4'd12);
            if (step == 4'd0) begin
                if (pull_request != 4'd0) begin
                    step           <= 4'd1;
                    pulled_groups  <= pull_request;
                    started_groups <= pull_request & pull_start;
                end
            end else if (step == 4'd12) begin
                step <= 4'd0;
            end else begin
                step <= step + 4'd1;
            end
        end
    end

    // A start places frame 0 on the oldest frame that every live member
    // holds. Step 1 takes each member's oldest frame relative to the
    // reference's, and step 2 moves frame 0 on by the largest of them, which
    // is non-zero where a member leads the reference.
    logic [6:0] oldest_frame [4];
    logic [6:0] beyond [4];
    logic [3:0] beyond_valid;
    logic [3:0] beyond_group [4];

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            oldest_frame[p] = read_frames[p] - read_offset[p];
        end
    end

    for (genvar p = 0; p < 4; p++) begin : g_oldest
        logic [6:0] relative;

        assign relative = oldest_frame[p] - oldest_frame[reference_port[group_of[p]]];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                beyond[p]       <= '0;
                beyond_valid[p] <= 1'b0;
                beyond_group[p] <= '0;
            end else if (step == 4'd1) begin
                beyond[p]       <= relative;
                beyond_valid[p] <= live[p] && !relative[6];
                beyond_group[p] <= 4'b0001 << group_of[p];
            end
        end
    end

    for (genvar g = 0; g < 4; g++) begin : g_group_frame
        logic [6:0] lead_of [4];
        logic [6:0] lead_low;
        logic [6:0] lead_high;
        logic [6:0] lead_most;

        always_comb begin
            for (int p = 0; p < 4; p++) begin
                lead_of[p] = (beyond_valid[p] && beyond_group[p][g]) ? beyond[p] : 7'd0;
            end
            lead_low  = (lead_of[1] > lead_of[0]) ? lead_of[1] : lead_of[0];
            lead_high = (lead_of[3] > lead_of[2]) ? lead_of[3] : lead_of[2];
            lead_most = (lead_high > lead_low) ? lead_high : lead_low;
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                group_frame[g]   <= '0;
                frame_to_pull[g] <= '0;
            end else begin
                if (step == 4'd2) begin
                    frame_to_pull[g] <= (started_groups[g] && reference_live[g])
                                      ? oldest_frame[reference_port[g]] + lead_most
                                      : group_frame[g];
                end
                if (step == 4'd12 && pulled_groups[g]) begin
                    group_frame[g] <= frame_to_pull[g] + 7'd1;
                end
            end
        end
    end

    // Slot s of every port loads only in step 7 + s, so each slot has a
    // clock gate of its own.
    logic [3:0] stage_clk;

    for (genvar s = 0; s < 4; s++) begin : g_stage_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (step == 4'(7 + s) || !rst_n),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[s])
        );
    end

    for (genvar p = 0; p < 4; p++) begin : g_pull
        logic [6:0] wanted;
        logic [6:0] reach;
        logic       reached;
        logic       switch_due;
        logic [6:0] ahead;
        logic [6:0] held;
        logic       pulled_live;
        logic       held_take;
        logic       held_missing;

        // Step 3 forms the wanted frame, on the new offset of a port that
        // waits to move once the group has reached the first frame written
        // after the pairing.
        assign reach   = frame_to_pull[group_of[p]] + pending_base[p];
        assign reached = pending_on[p] && pulled_groups[group_of[p]] && !reach[6];

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                wanted     <= '0;
                switch_due <= 1'b0;
            end else if (step == 4'd3) begin
                wanted     <= frame_to_pull[group_of[p]] + (reached ? frame_offset[p] : read_offset[p]);
                switch_due <= reached;
            end
        end

        assign switch_now[p] = switch_due;
        assign ahead         = wanted - read_frames[p];
        assign held         = write_frames[p] - read_frames[p];
        assign pulled_live  = pulled_groups[group_of[p]] && live[p];
        assign held_take    = !ahead[6] && (ahead < held);
        assign held_missing = !ahead[6] && (ahead >= held);

        // A port that is not live drops its oldest frame beyond DISCARD_FRAMES,
        // so a full buffer can never stop the frame events that admit it.
        // A wanted frame behind the oldest one held was sent while the port
        // was not being captured, so it reads as silence without an underflow.
        logic [6:0] frame;
        logic       take;
        logic       missing;
        logic       underflow;
        logic [6:0] next_read;

        // Once a frame is missing the port is starved, and the gap counts how
        // far the frame due runs ahead of the newest frame written. Frame
        // numbers wrap at 128, so only this count tells a frame still to come
        // from one already passed once the group is 64 frames ahead. The gap
        // saturates, since a port 255 frames short can fill its buffer before
        // it catches up and then never gets a frame written again.
        // A new read offset moves the frame due by the same step, and the
        // gap follows it one cycle later, because a starved member is paired
        // again at every overflow of a starved reference. Only a GROUP write
        // that moves the port itself ends the count.
        logic       starved;
        logic [7:0] gap;
        logic       gap_up;
        logic       gap_down;
        logic       moved;
        logic [6:0] offset_seen;
        logic [6:0] offset_step;
        logic [9:0] gap_next;

        assign gap_up      = starved && (step == 4'd12) && pulled_groups[group_of[p]];
        assign gap_down    = starved && write_event[p];
        assign moved       = (group_of_port[2*p +: 2] != group_of[p]);
        assign offset_step = read_offset[p] - offset_seen;
        assign gap_next    = {2'b00, gap} + {{3{offset_step[6]}}, offset_step}
                           + {9'd0, gap_up} - {9'd0, gap_down};

        always_ff @(posedge clk or negedge port_rst_n[p]) begin
            if (!port_rst_n[p]) begin
                frame       <= '0;
                take        <= 1'b0;
                missing     <= 1'b0;
                underflow   <= 1'b0;
                next_read   <= '0;
                starved     <= 1'b0;
                gap         <= '0;
                offset_seen <= '0;
            end else begin
                underflow <= (step == 4'd5) && missing;
                if (step == 4'd4) begin
                    frame   <= wanted;
                    take    <= pulled_live && !starved && held_take;
                    missing <= pulled_live && (starved || held_missing);
                end

                offset_seen <= read_offset[p];
                if (!live[p] || offset_moved[p] || moved
                    || (step == 4'd1 && started_groups[group_of[p]])) begin
                    starved <= 1'b0;
                end else if (step == 4'd4 && pulled_live && !starved && held_missing) begin
                    starved <= 1'b1;
                    gap     <= {1'b0, ahead - held};
                end else if (starved) begin
                    starved <= !gap_next[9];
                    gap     <= (gap_next[9:8] == 2'b01) ? 8'hFF : gap_next[7:0];
                end

                // Frames held from before an admission have no known timing, so
                // reading restarts at the frame that admitted the port. A port
                // that was waiting when its frame met the reference's in one
                // cycle keeps the frame it was waiting with, which pairs at
                // the same offset.
                if (step == 4'd12 && take) begin
                    next_read <= frame + 7'd1;
                end else if (admitted[p]) begin
                    next_read <= write_frames[p] - (admit_back[p] ? 7'd2 : 7'd1);
                end else if (step == 4'd0 && !live[p] && held >= DISCARD_FRAMES) begin
                    next_read <= next_read + 7'd1;
                end
            end
        end

        assign port_frame[p]      = frame;
        assign port_take[p]       = take;
        assign underflow_event[p] = underflow;
        assign read_pointer[p]    = {next_read, 2'b00};

        assign read_enable[p]  = port_take[p] && (step >= 4'd5) && (step <= 4'd8);
        assign read_address[p] = {port_frame[p][5:0], step[1:0] - 2'd1};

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
