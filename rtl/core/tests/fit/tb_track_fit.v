// Testbench of track_fit and its constant commits against vectors from fit_reference.py.
`timescale 1ns / 1ps
module tb_track_fit;

    `include "fit_count.vh"

    parameter FIT_WRITE_DELAY = -1;     // table_commit's own value unless a planted fault sets one

    reg clk = 1'b0;
    always #6.25 clk = ~clk;

    // An asynchronous control clock near 50 MHz, so the commit requests drift through the ticks
    reg clk_ctrl = 1'b0;
    always #9.937 clk_ctrl = ~clk_ctrl;

    reg core_reset = 1'b1;

    // PASS TIMING
    // pass_start is high in the tick before P0 of a pass, one pass per two ticks, as the
    // filing tick of the core, and strobe_line[n + 1] is high in the first tick of Pn.
    reg         running = 1'b0;
    reg         tick_phase = 1'b0;
    reg  [15:0] pass_count = 16'd0;
    reg  [8:1]  strobe_line = 8'd0;
    integer     case_line [0:8];           // vector line of the pass in each stage, -1 for none
    integer     next_case = -1;            // vector line of the pass that starts next
    integer     line_of [0:CASES+TAIL-1];  // stimulus line of each run index
    reg  [15:0] count_of [0:CASES+TAIL-1]; // pass count of each run index

    wire pass_start = running && tick_phase;
    wire stage_p3   = strobe_line[4];
    wire stage_p4   = strobe_line[5];
    wire stage_p5   = strobe_line[6];

    integer stage;

    always @(posedge clk) begin
        tick_phase <= ~tick_phase;
        if (core_reset) begin
            strobe_line <= 8'd0;
            for (stage = 1; stage <= 8; stage = stage + 1)
                case_line[stage] <= -1;
        end else begin
            strobe_line <= {strobe_line[7:1], pass_start};
            case_line[1] <= pass_start ? next_case : -1;
            for (stage = 2; stage <= 8; stage = stage + 1)
                case_line[stage] <= case_line[stage - 1];
        end
        if (pass_start) begin
            pass_count <= pass_count + 16'd1;
            if (next_case >= 0)
                count_of[next_case] = pass_count;
        end
    end

    // VECTORS
    reg [175:0] cases   [0:CASES-1];
    reg [163:0] commits [0:COMMITS-1];
    reg [143:0] initial_table [0:15];

    function [175:0] vector;
        input integer index;
        begin
            vector = cases[line_of[index]];
        end
    endfunction

    // INPUTS
    // The mode is presented in the P3 tick and the record in the P4 tick, as the builder
    // does. Idle passes carry random records.
    reg  [3:0]   track_mode = 4'd0;
    reg          track_anchor = 1'b0;
    reg  [3:0]   track_present = 4'd0;
    reg  [59:0]  track_phi = 60'd0;
    reg  [19:0]  track_bend = 20'd0;
    reg  [175:0] line;

    always @(posedge clk) begin
        if (strobe_line[3])
            track_mode <= case_line[3] >= 0 ? cases[line_of[case_line[3]]][171:168] : $random;
        if (strobe_line[4]) begin
            if (case_line[4] >= 0) begin
                line = vector(case_line[4]);
                track_anchor  <= line[164];
                track_present <= line[163:160];
                track_phi     <= line[151:92];
                track_bend    <= line[91:72];
            end else begin
                track_anchor  <= $random;
                track_present <= $random;
                track_phi     <= {$random, $random};
                track_bend    <= $random;
            end
        end
    end

    // UNITS
    reg          commit_request = 1'b0;
    reg  [3:0]   commit_mode = 4'd0;
    reg  [143:0] commit_set = 144'd0;
    wire         commit_acknowledge;
    wire [3:0]   commit_label;
    wire [15:0]  commit_count;
    wire         fit_write_enable;
    wire [3:0]   fit_write_mode;
    wire [143:0] fit_write_data;
    wire [11:0]  phi_fit;
    wire [9:0]   eta_fit;

    generate
        if (FIT_WRITE_DELAY < 0) begin : commit_default
            table_commit commit (
                .clk_core           (clk),
                .core_reset         (core_reset),
                .pass_start         (pass_start),
                .pass_label         (pass_count[3:0]),
                .pass_count         (pass_count),
                .commit_request     (commit_request),
                .commit_select      (3'd5),
                .commit_address     ({4'd0, commit_mode}),
                .commit_data        (commit_set),
                .commit_acknowledge (commit_acknowledge),
                .commit_label       (commit_label),
                .commit_count       (commit_count),
                .road_write_enable  (),
                .road_write_address (),
                .road_write_data    (),
                .fit_write_enable   (fit_write_enable),
                .fit_write_mode     (fit_write_mode),
                .fit_write_data     (fit_write_data)
            );
        end else begin : commit_planted
            table_commit #(.FIT_WRITE_DELAY(FIT_WRITE_DELAY)) commit (
                .clk_core           (clk),
                .core_reset         (core_reset),
                .pass_start         (pass_start),
                .pass_label         (pass_count[3:0]),
                .pass_count         (pass_count),
                .commit_request     (commit_request),
                .commit_select      (3'd5),
                .commit_address     ({4'd0, commit_mode}),
                .commit_data        (commit_set),
                .commit_acknowledge (commit_acknowledge),
                .commit_label       (commit_label),
                .commit_count       (commit_count),
                .road_write_enable  (),
                .road_write_address (),
                .road_write_data    (),
                .fit_write_enable   (fit_write_enable),
                .fit_write_mode     (fit_write_mode),
                .fit_write_data     (fit_write_data)
            );
        end
    endgenerate

    track_fit dut (
        .clk              (clk),
        .stage_p3         (stage_p3),
        .stage_p4         (stage_p4),
        .stage_p5         (stage_p5),
        .track_mode       (track_mode),
        .track_anchor     (track_anchor),
        .track_present    (track_present),
        .track_phi        (track_phi),
        .track_bend       (track_bend),
        .fit_write_enable (fit_write_enable),
        .fit_write_mode   (fit_write_mode),
        .fit_write_data   (fit_write_data),
        .phi_fit          (phi_fit),
        .eta_fit          (eta_fit)
    );

    integer errors = 0;

    // WRITE TICK
    // The set is written at the edge that ends the P4 tick of the last pass with the old
    // set, between the constant reads of two passes, so the write enable is high only in a
    // P4 tick. A write at a read edge would collide in the block RAM, which the simulation
    // model does not show.
    integer writes = 0;

    always @(posedge clk)
        if (fit_write_enable === 1'b1) begin
            writes = writes + 1;
            if (stage_p4 !== 1'b1) begin
                errors = errors + 1;
                $display("MISMATCH fit write at %0t outside a P4 tick", $time);
            end
        end

    // RESULTS
    // A pass's results are taken in the P6 tick and must hold in the P7 tick.
    reg  [21:0] result [0:CASES+TAIL-1];
    integer     results_of [0:CASES+TAIL-1];
    reg  [21:0] held;
    integer     held_case = -1;
    integer     idle_passes = 0;
    integer     index;

    initial
        for (index = 0; index < CASES + TAIL; index = index + 1)
            results_of[index] = 0;

    always @(negedge clk) begin
        if (held_case != -1 && {phi_fit, eta_fit} !== held) begin
            errors = errors + 1;
            $display("MISMATCH results of run %0d changed in the P7 tick", held_case);
        end
        held_case = -1;
        if (strobe_line[7]) begin
            held = {phi_fit, eta_fit};
            held_case = case_line[7];
            if (case_line[7] >= 0) begin
                result[case_line[7]]     = held;
                results_of[case_line[7]] = results_of[case_line[7]] + 1;
            end else begin
                idle_passes = idle_passes + 1;
            end
        end
    end

    // COMMITS
    reg  [15:0] switch_count [0:COMMITS-1];
    reg         switched [0:COMMITS-1];
    integer     commits_done = 0;

    task commit_fit_set;
        input [3:0]   mode;
        input [143:0] set;
        output [15:0] count;
        output        done;
        integer       waited;
        begin
            @(posedge clk_ctrl);
            commit_mode    <= mode;
            commit_set     <= set;
            commit_request <= 1'b1;
            waited = 0;
            while (commit_acknowledge !== 1'b1 && waited < 200) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
            done  = commit_acknowledge === 1'b1;
            count = commit_count;
            @(posedge clk_ctrl);
            commit_request <= 1'b0;
            waited = 0;
            while (commit_acknowledge !== 1'b0 && waited < 200) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
        end
    endtask

    // SCENARIO
    integer run;
    integer request_index;
    integer request_pass;
    integer reset_run;
    reg     done;
    reg [15:0] count;

    initial begin
        $readmemh("fit_cases.hex", cases);
        $readmemh("fit_commits.hex", commits);
        $readmemh("fit_constants.hex", initial_table);
        for (index = 0; index <= 8; index = index + 1)
            case_line[index] = -1;
        for (index = 0; index < CASES; index = index + 1)
            line_of[index] = index;
        for (index = 0; index < TAIL; index = index + 1)
            line_of[CASES + index] = CASES - TAIL + index;

        repeat (4) @(posedge clk);
        #1;
        core_reset = 1'b0;

        // Initial sets, committed while idle passes run
        @(negedge clk);
        running = 1'b1;
        for (index = 0; index < 16; index = index + 1) begin
            commit_fit_set(index, initial_table[index], count, done);
            if (!done) begin
                errors = errors + 1;
                $display("MISMATCH initial commit of mode %0d not acknowledged", index);
            end
        end
        repeat (8) @(posedge clk);

        // Traffic with commits. The run index of the pass that starts next advances at
        // every pass start, and each commit is requested once its pass has started.
        fork
            begin : traffic
                for (run = 0; run < CASES; run = run + 1) begin
                    next_case = run;
                    @(posedge clk);
                    while (!pass_start) @(posedge clk);
                    #1;
                end
                next_case = -1;
            end
            begin : requests
                for (request_index = 0; request_index < COMMITS; request_index = request_index + 1) begin
                    request_pass = commits[request_index][163:148];
                    wait (run > request_pass);
                    commit_fit_set(commits[request_index][147:144], commits[request_index][143:0], count, done);
                    switched[request_index]     = done;
                    switch_count[request_index] = count;
                    commits_done = commits_done + done;
                end
            end
        join
        repeat (12) @(posedge clk);

        // Reset in mid-traffic drops the passes in flight and keeps the tables. The tail
        // of the vectors runs again, with a two-tick reset after its twentieth pass start.
        reset_run = CASES + 20;
        fork
            begin : tail_traffic
                for (run = CASES; run < CASES + TAIL; run = run + 1) begin
                    next_case = run;
                    @(posedge clk);
                    while (!pass_start) @(posedge clk);
                    #1;
                end
                next_case = -1;
            end
            begin : mid_reset
                wait (run == reset_run);
                @(negedge clk);
                core_reset = 1'b1;
                @(negedge clk);
                @(negedge clk);
                core_reset = 1'b0;
            end
        join
        running = 1'b0;
        repeat (12) @(posedge clk);

        check_results;
        if (errors != 0)
            $fatal(1, "FAIL track_fit: %0d mismatches, %0d passes, %0d commits switched", errors, CASES + TAIL,
                   commits_done);
        $display("PASS track_fit: %0d passes, %0d idle passes, %0d of %0d commits switched at the reported pass, %0d writes",
                 CASES + TAIL, idle_passes, commits_done, COMMITS, writes);
        $finish;
    end

    // CHECK
    // A pass in a commit window must give the old set's result before the reported first
    // pass and the new set's result from it on. Every pass of the traffic gives one result.
    // In the tail, passes that started around the reset may be dropped, and every pass
    // that started after it must complete.
    task check_results;
        integer    run_index, window, commit_index, first;
        reg [175:0] line_read;
        reg [24:0] wanted, old_result, new_result;
        reg        use_new;
        begin
            for (commit_index = 0; commit_index < COMMITS; commit_index = commit_index + 1) begin
                first = switch_count[commit_index] - count_of[0];
                if (!switched[commit_index]) begin
                    errors = errors + 1;
                    $display("MISMATCH commit %0d not acknowledged", commit_index);
                end else if (first <= commits[commit_index][163:148]
                             || first > commits[commit_index][163:148] + WINDOW_AFTER) begin
                    errors = errors + 1;
                    $display("MISMATCH commit %0d requested in pass %0d reports pass %0d as its first", commit_index,
                             commits[commit_index][163:148], first);
                end
            end

            for (run_index = 0; run_index < CASES + TAIL; run_index = run_index + 1) begin
                line_read  = vector(run_index);
                old_result = line_read[68:44];
                new_result = line_read[40:16];
                window     = line_read[15:0];
                use_new    = 1'b0;
                if (window != 0 && run_index < CASES)
                    use_new = count_of[run_index] - switch_count[window - 1] < 16'h8000;
                wanted = use_new ? new_result : old_result;

                if (run_index < CASES || run_index > reset_run + 1) begin
                    if (results_of[run_index] != 1) begin
                        errors = errors + 1;
                        $display("MISMATCH run %0d gave %0d results", run_index, results_of[run_index]);
                    end
                end else if (results_of[run_index] > 1) begin
                    errors = errors + 1;
                    $display("MISMATCH run %0d gave %0d results", run_index, results_of[run_index]);
                end

                // An invalid pick has no defined result
                if (results_of[run_index] != 0 && wanted[24] && result[run_index] !== wanted[21:0]) begin
                    errors = errors + 1;
                    if (errors < 12)
                        $display("MISMATCH run %0d (pass %0d, %0s set%0s): got phi %0d eta %0d, expected phi %0d eta %0d",
                                 run_index, count_of[run_index], use_new ? "new" : "old",
                                 window != 0 ? ", commit window" : "",
                                 result[run_index][21:10], result[run_index][9:0], wanted[21:10], wanted[9:0]);
                    if (window != 0 && result[run_index] === (use_new ? old_result[21:0] : new_result[21:0]))
                        $display("MISMATCH run %0d used the %0s set", run_index, use_new ? "old" : "new");
                end
            end
        end
    endtask

endmodule
