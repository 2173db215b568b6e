// Link receiver testbench: alignment, delivery and latency, CRC errors, loss, realignment and drift.
`timescale 1ps/1ps

module tb_link_receiver #(
    parameter [1:0] STATION        = 2'd1,
    parameter [3:0] EMPTY_STATIONS = 4'b0001 << STATION
);

    `include "tb_frames.svh"

    localparam integer SCAN   = 25600;        // crossings of a full tap scan and delineation, rounded up
    localparam integer FRAMES = 3 * SCAN + 5000;

    // CLOCKS AND DUT
    wire       clk_cross, clk_core, clk_edge, clk_word, clk_edge_right, clk_word_right, tick0;
    wire [1:0] word_phase, word_phase_right;
    wire [2:0] pad;
    reg        link_reset = 1'b1;
    reg        link_hold  = 1'b1;
    reg        core_reset = 1'b1;
    reg        realign    = 1'b0;

    tb_clocks clocks (
        .clk_cross        (clk_cross),
        .clk_core         (clk_core),
        .clk_edge_left    (clk_edge),
        .clk_word_left    (clk_word),
        .clk_edge_right   (clk_edge_right),
        .clk_word_right   (clk_word_right),
        .tick0            (tick0),
        .word_phase_left  (word_phase),
        .word_phase_right (word_phase_right)
    );

    tb_link_driver #(.FRAMES(FRAMES)) driver (.pad(pad));

    always @(posedge clk_word)
        link_reset <= link_hold;

    wire [11:0] word_data;
    wire [35:0] frame_data;
    wire        frame_present, frame_crc_ok, aligned;
    wire [20:0] taps;
    wire [11:0] rotations;
    wire [15:0] crc_error_count, realign_count;
    wire [35:0] rx_frame;
    wire        rx_present, rx_crc_ok;

    link_receiver #(.EMPTY_STATIONS(EMPTY_STATIONS)) dut (
        .clk_edge        (clk_edge),
        .clk_word        (clk_word),
        .link_reset      (link_reset),
        .word_phase      (word_phase),
        .pad             (pad),
        .realign         (realign),
        .word_data       (word_data),
        .frame_data      (frame_data),
        .frame_present   (frame_present),
        .frame_crc_ok    (frame_crc_ok),
        .aligned         (aligned),
        .taps            (taps),
        .rotations       (rotations),
        .crc_error_count (crc_error_count),
        .realign_count   (realign_count),
        .clk_core        (clk_core),
        .core_reset      (core_reset),
        .tick0           (tick0),
        .rx_frame        (rx_frame),
        .rx_present      (rx_present),
        .rx_crc_ok       (rx_crc_ok)
    );

    // SETTINGS
    string  test, filler;
    integer seed, errors, expect_k, traffic_from, align_limit, end_at, jitter, occupancy, second_percent;
    integer sparse_crc, reset_words;
    integer channel_errors = 0;
    integer crossing = 0;
    integer corrupt [0:FRAMES-1];       // frame bit flipped on the line, -1 for none
    reg [35:0] expected [0:FRAMES-1];   // what the checker expects, the frames sent unless planted
    string  plant;

    // FRAME PLAN
    // EMPTY frames, or IDLE frames as on a neighbor link, until traffic_from, then SEG1 in
    // occupancy percent of the crossings and a SEG2 for second_percent of them in the next
    // crossing that would carry the filler. With the filler "segments" that crossing carries
    // a SEG2 of the latest SEG1 crossing instead, or a SEG1 if that is more than seven old.
    task automatic plan_frames;
        integer c, state, second_due, last_first;
        reg [35:0] frame;
        reg [3:0]  second_label;
        state      = seed;
        second_due = 0;
        last_first = -100;
        for (c = 0; c < FRAMES; c = c + 1) begin
            frame = filler == "idle" ? idle_frame(c[3:0], 1'b0) : empty_frame(STATION, c[3:0]);
            if (c >= traffic_from) begin
                if ($unsigned($random(state)) % 100 < occupancy
                    || (filler == "segments" && !second_due && c - last_first > 7)) begin
                    frame = make_frame(2'd1, STATION, $random(state), $random(state), $random(state),
                                       c[3:0], $random(state) & 1);
                    last_first = c;
                    if ($unsigned($random(state)) % 100 < second_percent) begin
                        second_due   = 1;
                        second_label = c[3:0];
                    end
                end else if (second_due) begin
                    frame = make_frame(2'd2, STATION, $random(state), $random(state), $random(state),
                                       second_label, 1'b0);
                    second_due = 0;
                end else if (filler == "segments") begin
                    frame = make_frame(2'd2, STATION, $random(state), $random(state), $random(state),
                                       last_first[3:0], 1'b0);
                end
            end
            if (corrupt[c] >= 0)
                frame[corrupt[c]] = ~frame[corrupt[c]];
            driver.frame[c] = frame;
            expected[c]     = frame;
        end

        // Planted faults in the expectation, each of which one check must catch.
        if (plant == "content")
            expected[SCAN + 700] = make_frame(expected[SCAN + 700][35:34], expected[SCAN + 700][33:32],
                                              expected[SCAN + 700][31:20] ^ 12'h010, expected[SCAN + 700][19:15],
                                              expected[SCAN + 700][14:12], expected[SCAN + 700][11:8],
                                              expected[SCAN + 700][7]);
        if (plant == "crc")
            expected[SCAN + 700][1] = ~expected[SCAN + 700][1];
    endtask

    // DELIVERY CHECK
    // Every frame taken by the core in tick 1 of crossing n while aligned must be the frame
    // sent in crossing n - k, with k fixed for the run. The rx outputs change at the edge that
    // starts tick 1 and must hold through tick 0 of the next crossing.
    integer latency = -1;
    integer delivered = 0, bad_delivered = 0, absent_while_aligned = 0;
    integer checking = 0;
    integer tick1_crossing = 0;
    reg [37:0] taken_in_tick1;

    always @(posedge clk_core)
        if (tick0) begin
            tick1_crossing = clocks.crossing;
            if (checking && {rx_present, rx_crc_ok, rx_frame} !== taken_in_tick1) begin
                if (errors < 20)
                    $display("ERROR crossing %0d: rx outputs changed during tick 0", clocks.crossing);
                errors = errors + 1;
            end
        end else begin : sample
            integer c;
            // The crossing count has already moved on at the edge that ends tick 1.
            crossing       = tick1_crossing;
            taken_in_tick1 = {rx_present, rx_crc_ok, rx_frame};
            if (plant == "hold" && crossing == SCAN + 400)
                taken_in_tick1[0] = ~taken_in_tick1[0];
            if (checking && rx_present) begin
                if (latency < 0) begin
                    for (c = crossing - 1; c >= crossing - 10 && c >= 0; c = c - 1)
                        if (expected[c] === rx_frame && latency < 0)
                            latency = crossing - c;
                    if (latency < 0) begin
                        $display("ERROR crossing %0d: frame %h matches no frame sent in the last ten crossings",
                                 crossing, rx_frame);
                        errors = errors + 1;
                    end else
                        $display("LATENCY %0d crossings: slot-n frame taken by the core in tick 1 of crossing n+%0d, %0d ps after its first bit at the nominal phase",
                                 latency, latency, latency * CROSSING_PS + CROSSING_PS / 2 - driver.phase_ps);
                end
                // A frame hit by the drift must arrive marked invalid.
                if (latency >= 0 && test == "drift_out" && !rx_crc_ok
                    && rx_frame !== expected[crossing - latency]) begin
                    channel_errors = channel_errors + 1;
                    delivered      = delivered + 1;
                end else if (latency >= 0) begin
                    delivered = delivered + 1;
                    if (rx_frame !== expected[crossing - latency]) begin
                        if (errors < 20)
                            $display("ERROR crossing %0d: got %h, sent %h in crossing %0d", crossing, rx_frame,
                                     expected[crossing - latency], crossing - latency);
                        errors = errors + 1;
                    end
                    if (rx_crc_ok !== frame_crc_good(expected[crossing - latency])) begin
                        $display("ERROR crossing %0d: rx_crc_ok %b for a frame whose CRC is %s", crossing, rx_crc_ok,
                                 frame_crc_good(expected[crossing - latency]) ? "good" : "bad");
                        errors = errors + 1;
                    end
                    if (!rx_crc_ok)
                        bad_delivered = bad_delivered + 1;
                end
            end
        end

    // EARLY WORD CHECK
    // word_data runs a word ahead of the receiver's register: words 0, 1 and 2 in word phases
    // 1, 2 and 0, and the frame loaded at the next end of phase 1 must be made of them.
    reg [23:0] early_head;
    reg [35:0] early_frame;
    integer    early_checked = 0;

    always @(posedge clk_word) begin
        if (word_phase == 2'd1)
            early_head[23:12] = word_data;
        if (word_phase == 2'd2)
            early_head[11:0] = word_data;
        if (word_phase == 2'd0) begin
            early_frame = {early_head, word_data};
            if (plant == "early" && clocks.crossing == SCAN + 400)
                early_frame[30] = ~early_frame[30];
        end
        if (word_phase == 2'd2 && checking && aligned) begin
            early_checked = early_checked + 1;
            if (frame_data !== early_frame) begin
                if (errors < 20)
                    $display("ERROR crossing %0d: frame %h loaded, %h shown on word_data", clocks.crossing,
                             frame_data, early_frame);
                errors = errors + 1;
            end
        end
    end

    // SCAN TRACE
    reg trace = 1'b0;
    initial trace = $test$plusargs("trace");

    always @(posedge clk_word)
        if (trace && dut.state == 4'd3 && dut.evaluate_count == 3'd4)
            $display("SCAN pair %0d setting %2d tap %3d: good %b rotation %2d best %2d other %2d", dut.scan_pair,
                     dut.setting, taps[7 * dut.scan_pair +: 7], dut.good, dut.found, dut.best, dut.second);

    // EYE CHECK
    // The sampler takes bits on the edge-clock edges, where a bit of lateness d starts, so the
    // eye centre is at (1041.7 ps - d) / 25 ps taps modulo one bit (83.3 taps). A pair whose
    // eye lies inside the scan range with 32 taps to spare must land within 8 taps of its centre.
    // A drift since the scan began makes the centre unknown, and the check is skipped. So does a
    // pair at rotation 11 below tap 32, because it takes the eye that tap 0 cuts before the wrap.
    integer scan_from = 0;

    always @(posedge clk_word)
        if (dut.state == 4'd0 && !dut.placing)
            scan_from = clocks.crossing;

    task automatic check_eye(input string what);
        integer p, tap;
        real    lateness, centre, moved;
        moved = driver.drift_at(clocks.crossing) - driver.drift_at(scan_from);
        for (p = 0; p < 3; p = p + 1) begin
            tap      = taps[7*p +: 7];
            lateness = driver.phase_ps + driver.skew_ps[p] + driver.drift_at(clocks.crossing);
            if (plant == "eye")
                lateness = lateness - 500.0;
            centre   = (1041.7 - lateness) / 25.0;
            while (centre < 0.0)
                centre = centre + 83.33;
            while (centre >= 83.33)
                centre = centre - 83.33;
            if (centre < 32.0)
                centre = centre + 83.33;
            if (moved > 100.0 || moved < -100.0 || centre > 92.0 || (rotations[4*p +: 4] == 4'd11 && tap < 32))
                $display("EYE pair %0d (%s): tap %0d, eye not inside the scan range or moving, not checked", p,
                         what, tap);
            else begin
                $display("EYE pair %0d (%s): tap %0d, centre %0.1f", p, what, tap, centre);
                expect_true(tap >= centre - 8.0 && tap <= centre + 8.0,
                            $sformatf("pair %0d tap %0d is not within 8 taps of the eye centre %0.1f", p, tap, centre));
            end
        end
    endtask

    // STEPS
    task automatic wait_crossing(input integer target);
        while (clocks.crossing < target)
            @(posedge clk_cross);
    endtask

    task automatic expect_true(input condition, input string what);
        if (!condition) begin
            $display("ERROR crossing %0d: %s", clocks.crossing, what);
            errors = errors + 1;
        end
    endtask

    task automatic wait_aligned(input integer limit, input string what);
        while (!aligned && clocks.crossing < limit)
            @(posedge clk_cross);
        if (aligned) begin
            $display("ALIGNED crossing %0d (%s): taps %0d %0d %0d, rotations %0d %0d %0d", clocks.crossing, what,
                     taps[6:0], taps[13:7], taps[20:14], rotations[3:0], rotations[7:4], rotations[11:8]);
            check_eye(what);
        end
        expect_true(aligned, {"not aligned by the limit: ", what});
    endtask

    initial begin : main
        integer c, first_error, errors_at;
        errors = 0;
        if (!$value$plusargs("test=%s", test))
            test = "basic";
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        if (!$value$plusargs("filler=%s", filler))
            filler = "empty";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("expect_k=%d", expect_k))
            expect_k = 2;
        if (plant == "latency")
            expect_k = expect_k + 1;
        if (!$value$plusargs("phase_ps=%d", driver.phase_ps))
            driver.phase_ps = 0;
        if (!$value$plusargs("skew0_ps=%d", driver.skew_ps[0]))
            driver.skew_ps[0] = 0;
        if (!$value$plusargs("skew1_ps=%d", driver.skew_ps[1]))
            driver.skew_ps[1] = 0;
        if (!$value$plusargs("skew2_ps=%d", driver.skew_ps[2]))
            driver.skew_ps[2] = 0;
        if (!$value$plusargs("occupancy=%d", occupancy))
            occupancy = 30;
        if (!$value$plusargs("second_percent=%d", second_percent))
            second_percent = 50;
        if (!$value$plusargs("jitter_ps=%d", jitter))
            jitter = 250;
        if (!$value$plusargs("sparse_crc=%d", sparse_crc))
            sparse_crc = 0;
        if (!$value$plusargs("reset_words=%d", reset_words))
            reset_words = 8;
        driver.jitter_ps = jitter;
        driver.seed      = seed;
        align_limit      = plant == "lock" ? SCAN * 3 / 5 : SCAN + 100;
        if (!$value$plusargs("traffic_from=%d", traffic_from))
            traffic_from = align_limit;
        for (c = 0; c < FRAMES; c = c + 1)
            corrupt[c] = -1;

        // Isolated CRC errors in words 0, 1 and 2 and in the CRC, then four in a row to lose the lock.
        if (test == "crc" || test == "loss")
            for (c = 0; c < 5; c = c + 1)
                corrupt[SCAN + 600 + 37 * c] = c == 0 ? 35 : c == 1 ? 26 : c == 2 ? 13 : c == 3 ? 8 : 0;
        if (test == "loss")
            for (c = 0; c < 4; c = c + 1)
                corrupt[SCAN + 1000 + c] = 0;

        // A bad CRC in every sparse_crc-th frame from the realign request on, through the new scan.
        if (test == "realign" && sparse_crc > 0)
            for (c = SCAN + 600; c < FRAMES; c = c + 1)
                if ((c - SCAN - 600) % sparse_crc == sparse_crc - 1)
                    corrupt[c] = 0;

        // Drift: 600 ps over 3000 crossings stays inside the eye, the second run leaves it.
        if (test == "drift" || test == "drift_out") begin
            driver.drift_from  = SCAN + 400;
            driver.drift_rate  = test == "drift" ? 0.2 : 1.0;
            driver.drift_limit = test == "drift" ? 600.0 : 2500.0;
        end
        plan_frames;
        if (plant != "none")
            $display("PLANT %s", plant);
        $display("TEST %s seed %0d phase %0d ps skew %0d %0d %0d ps jitter %0d ps occupancy %0d%% filler %s traffic from %0d sparse CRC errors %0d reset after %0d words",
                 test, seed, driver.phase_ps, driver.skew_ps[0], driver.skew_ps[1], driver.skew_ps[2], jitter, occupancy,
                 filler, traffic_from, sparse_crc, reset_words);

        // Resets leave on their own clock edges. The link reset leaves from a word register as
        // on the board, because a release within the edge's time step reaches the deserializer
        // one edge period earlier and hides the board's gearing latency.
        repeat (reset_words) @(posedge clk_word);
        link_hold = 1'b0;
        @(posedge clk_core);
        core_reset <= 1'b0;

        wait_aligned(align_limit, "first scan");
        expect_true(realign_count == 0, "realignment during the first scan");
        checking = 1;

        if (test == "basic" || test == "crc") begin
            wait_crossing(SCAN + 900);
            expect_true(aligned, "lock lost");
            expect_true(crc_error_count == (test == "crc" ? 5 : 0) + (plant == "count" ? 1 : 0), "CRC error count");
            expect_true(bad_delivered == (test == "crc" ? 5 : 0), "frames delivered with a bad CRC");
        end

        if (test == "loss") begin
            wait_crossing(SCAN + 990);
            expect_true(aligned && crc_error_count == 5 && bad_delivered == 5, "five isolated errors counted");
            wait_crossing(SCAN + 1015);
            expect_true(!aligned, "still aligned after four bad frames in a row");
            expect_true(realign_count == 1, "realignment not counted");
            expect_true(crc_error_count == 9, "the four losing frames not all counted");
            wait_aligned(2 * SCAN + 1900, "after the loss, with traffic");
            wait_crossing(clocks.crossing + 400);
            expect_true(aligned && realign_count == 1, "lock lost again");
        end

        if (test == "realign") begin
            wait_crossing(SCAN + 600);
            @(posedge clk_word) realign <= 1'b1;
            @(posedge clk_word) realign <= 1'b0;
            wait_crossing(SCAN + 605);
            expect_true(!aligned && realign_count == 1, "realign request ignored");
            wait_aligned(2 * SCAN + 1400, "after the request, with traffic");
            wait_crossing(clocks.crossing + 400);
        end

        if (test == "drift") begin
            wait_crossing(SCAN + 3900);
            expect_true(aligned && crc_error_count == 0 && realign_count == 0, "errors while drifting inside the eye");
            $display("DRIFT %0.0f ps reached, %0d CRC errors, %0d realignments", driver.drift_at(SCAN + 3900),
                     crc_error_count, realign_count);
        end

        if (test == "drift_out") begin
            first_error = -1;
            while (clocks.crossing < 3 * SCAN + 4400) begin
                @(posedge clk_cross);
                if (first_error < 0 && crc_error_count != 0)
                    first_error = clocks.crossing;
            end
            $display("DRIFT %0.0f ps reached: first CRC error in crossing %0d at %0.0f ps, %0d CRC errors, %0d realignments, aligned %b",
                     driver.drift_at(3 * SCAN + 4400), first_error, driver.drift_at(first_error), crc_error_count,
                     realign_count, aligned);
            expect_true(crc_error_count != 0 && realign_count != 0, "leaving the eye gave no errors or no realignment");
            expect_true(aligned, "not aligned again after the drift stopped");
            check_eye("after the drift");
        end

        end_at = clocks.crossing + 2;
        wait_crossing(end_at);
        expect_true(latency == expect_k, $sformatf("latency %0d crossings, expected %0d", latency, expect_k));
        expect_true(delivered > 300 && early_checked > 300, "too few frames checked");
        $display("CHECKED %0d frames, %0d with a bad CRC (%0d corrupted on the line), crc errors %0d, realignments %0d",
                 delivered, bad_delivered, channel_errors, crc_error_count, realign_count);
        if (errors == 0)
            $display("PASS %s", test);
        else
            $display("FAIL %s: %0d errors", test, errors);
        $finish;
    end

endmodule
