// Clock loss and return, reference switching, divider parity and crossing phase of the shell control.
`timescale 1ps/1ps

module tb_clocks;

    // The link PLL reference comes from the fabric multiplexer of mtf_clocks, or with
    // USE_DCSC from a DCSC model ahead of it, the multiplexer then held on its machine input.
    // GLITCHLESS_FAULT ties the model's MODESEL to its glitchless mode.
    parameter USE_DCSC         = 0;
    parameter GLITCHLESS_FAULT = 0;

    `include "checks.vh"

    localparam ADDRESS_CONTROL         = 16'h0001;
    localparam ADDRESS_STATUS          = 16'h0002;
    localparam ADDRESS_CLOCK_LOSSES    = 16'h0008;
    localparam ADDRESS_CLOCK_RELOCKS   = 16'h0009;
    localparam ADDRESS_LOCK_RETRIES    = 16'h000A;
    localparam ADDRESS_DIVIDER_RETRIES = 16'h000B;
    localparam ADDRESS_RANK_ADDRESS    = 16'h0018;
    localparam ADDRESS_RANK_DATA       = 16'h0019;
    localparam ADDRESS_RANK_COMMIT     = 16'h001A;

    localparam MS = 64'd1_000_000_000;
    localparam US = 64'd1_000_000;

    // TEST SELECTION
    reg [8*24-1:0] test_name;
    reg            cross_fault = 1'b0;
    reg            word_fault  = 1'b0;
    reg            word_stopped = 1'b0;
    integer        lock_retry_case = 0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "loss_low";
        cross_fault = $test$plusargs("cross_fault");
        word_fault  = $test$plusargs("word_fault");
        word_stopped = $test$plusargs("word_stopped");
        lock_retry_case = $test$plusargs("lock_retry");
    end

    // BOARD CLOCKS
    reg     clk_osc         = 1'b0;
    reg     clk_machine     = 1'b0;
    reg     machine_run     = 1'b1;
    reg     machine_level   = 1'b0;
    integer machine_half_ps = 12500;
    reg     board_reset_n   = 1'b0;
    reg [63:0] last_machine_edge = 0;

    always #20001 clk_osc = ~clk_osc;       // 25 MHz less 50 ppm

    always begin
        #(machine_half_ps);
        clk_machine = machine_run ? ~clk_machine : machine_level;
    end

    always @(posedge clk_machine)
        last_machine_edge = $time;

    // CLOCKS
    wire clk_ctrl, clk_local40, clk_edge_left, clk_edge_right;
    wire clk_word_left_pll, clk_word_right, clk_core, clk_cross_pll;
    wire local_pll_lock, link_pll_lock;
    wire link_pll_reset, link_pll_standby, reference_select, reference_mode;
    wire edge_stop_left, edge_stop_right, divider_reset_left, divider_reset_right;
    wire divider_align_left, divider_align_right;

    wire clk_reference_dcsc;

    mtf_clocks clocks (
        .clk_osc             (clk_osc),
        .clk_machine         (USE_DCSC ? clk_reference_dcsc : clk_machine),
        .local_pll_reset     (~board_reset_n),
        .local_pll_standby   (1'b0),
        .link_pll_reset      (link_pll_reset),
        .link_pll_standby    (link_pll_standby),
        .reference_select    (USE_DCSC ? 1'b0 : reference_select),
        .edge_stop_left      (edge_stop_left),
        .edge_stop_right     (edge_stop_right),
        .divider_reset_left  (divider_reset_left),
        .divider_reset_right (divider_reset_right),
        .divider_align_left  (divider_align_left),
        .divider_align_right (divider_align_right),
        .clk_ctrl            (clk_ctrl),
        .clk_local40         (clk_local40),
        .clk_edge_left       (clk_edge_left),
        .clk_edge_right      (clk_edge_right),
        .clk_word_left       (clk_word_left_pll),
        .clk_word_right      (clk_word_right),
        .clk_core            (clk_core),
        .clk_cross           (clk_cross_pll),
        .local_pll_lock      (local_pll_lock),
        .link_pll_lock       (link_pll_lock)
    );

    wire dcsc_mode = GLITCHLESS_FAULT ? 1'b0 : reference_mode;

    DCSC #(.DCSMODE("NEG")) selector_model (
        .CLK0    (clk_machine),
        .CLK1    (clk_local40),
        .SEL1    (reference_select),
        .SEL0    (~reference_select),
        .MODESEL (dcsc_mode),
        .DCSOUT  (clk_reference_dcsc)
    );

    // PLANTED FAULTS
    // A late clk_cross, or a left word clock half a word cycle late or stopped, must keep
    // every domain in reset.
    wire #7000 clk_cross_late      = clk_cross_pll;
    wire #4167 clk_word_left_late  = clk_word_left_pll;
    wire clk_cross     = cross_fault ? clk_cross_late : clk_cross_pll;
    wire clk_word_left = word_stopped ? 1'b0 : word_fault ? clk_word_left_late : clk_word_left_pll;

    // SHELL CONTROL
    wire        ctrl_reset, link_reset_left, link_reset_right, core_reset;
    wire [2:0]  reset_held, reset_seen, reset_request;
    wire        check_enable, divider_run, release_on_tick1;
    wire        cross_check_done, cross_check_good;
    wire        divider_check_done, divider_good_left, divider_good_right;
    wire        output_running, machine_clock_present, link_pll_locked, local_reference;
    wire [3:0]  sequencer_state;
    wire [15:0] clock_losses, clock_relocks, lock_retries, divider_retries;
    wire        resync, force_local, rank_write_pending;
    wire        tick0;
    wire [1:0]  word_phase_left, word_phase_right;
    reg         lc_learned = 1'b0;

    clock_sequencer sequencer (
        .clk_ctrl              (clk_ctrl),
        .board_reset_n         (board_reset_n),
        .local_pll_lock        (local_pll_lock),
        .clk_machine           (clk_machine),
        .clk_core              (clk_core),
        .clk_word_left         (clk_word_left),
        .clk_word_right        (clk_word_right),
        .tick0                 (tick0),
        .word_phase_left       (word_phase_left),
        .word_phase_right      (word_phase_right),
        .link_pll_lock         (link_pll_lock),
        .link_pll_reset        (link_pll_reset),
        .link_pll_standby      (link_pll_standby),
        .reference_select      (reference_select),
        .reference_mode        (reference_mode),
        .edge_stop_left        (edge_stop_left),
        .edge_stop_right       (edge_stop_right),
        .divider_align_left    (divider_align_left),
        .divider_align_right   (divider_align_right),
        .check_enable          (check_enable),
        .divider_run           (divider_run),
        .release_on_tick1      (release_on_tick1),
        .cross_check_done      (cross_check_done),
        .cross_check_good      (cross_check_good),
        .divider_check_done    (divider_check_done),
        .divider_good_left     (divider_good_left),
        .divider_good_right    (divider_good_right),
        .resync                (resync),
        .reset_request         (reset_request),
        .force_local           (force_local),
        .rank_write_pending    (rank_write_pending),
        .lc_learned            (lc_learned),
        .ctrl_reset            (ctrl_reset),
        .link_reset_left       (link_reset_left),
        .link_reset_right      (link_reset_right),
        .core_reset            (core_reset),
        .reset_held            (reset_held),
        .reset_seen            (reset_seen),
        .output_running        (output_running),
        .machine_clock_present (machine_clock_present),
        .link_pll_locked       (link_pll_locked),
        .local_reference       (local_reference),
        .sequencer_state       (sequencer_state),
        .clock_losses          (clock_losses),
        .clock_relocks         (clock_relocks),
        .lock_retries          (lock_retries),
        .divider_retries       (divider_retries)
    );

    crossing_strobes strobes (
        .clk_cross           (clk_cross),
        .clk_core            (clk_core),
        .clk_word_left       (clk_word_left),
        .clk_word_right      (clk_word_right),
        .check_enable        (check_enable),
        .divider_run         (divider_run),
        .release_on_tick1    (release_on_tick1),
        .tick0               (tick0),
        .word_phase_left     (word_phase_left),
        .word_phase_right    (word_phase_right),
        .divider_reset_left  (divider_reset_left),
        .divider_reset_right (divider_reset_right),
        .cross_check_done    (cross_check_done),
        .cross_check_good    (cross_check_good),
        .divider_check_done  (divider_check_done),
        .divider_good_left   (divider_good_left),
        .divider_good_right  (divider_good_right)
    );

    // SPI
    reg     spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    wire    spi_miso;
    integer spi_half_ps = 80000;

    `include "spi_master.vh"

    wire        rank_write_request, rank_write_acknowledge;
    wire [21:0] rank_write_address;
    wire [17:0] rank_write_data;
    wire [15:0] rank_write_count;

    register_bus bus (
        .clk_ctrl                 (clk_ctrl),
        .ctrl_reset               (ctrl_reset),
        .clk_word_left            (clk_word_left),
        .clk_core                 (clk_core),
        .spi_sclk                 (spi_sclk),
        .spi_cs_n                 (spi_cs_n),
        .spi_mosi                 (spi_mosi),
        .spi_miso                 (spi_miso),
        .reset_held               (reset_held),
        .reset_seen               (reset_seen),
        .resync                   (resync),
        .reset_request            (reset_request),
        .force_local              (force_local),
        .rank_write_pending       (rank_write_pending),
        .machine_clock_present    (machine_clock_present),
        .link_pll_locked          (link_pll_locked),
        .local_reference          (local_reference),
        .output_running           (output_running),
        .sequencer_state          (sequencer_state),
        .clock_losses             (clock_losses),
        .clock_relocks            (clock_relocks),
        .lock_retries             (lock_retries),
        .divider_retries          (divider_retries),
        .variant_b                (1'b1),
        .edge_left                (),
        .edge_right               (),
        .eta_region               (),
        .sector_parity            (),
        .table_commit_request     (),
        .table_commit_select      (),
        .table_commit_address     (),
        .table_commit_data        (),
        .table_commit_acknowledge (1'b0),
        .table_commit_label       (4'd0),
        .table_commit_count       (16'd0),
        .rank_write_request       (rank_write_request),
        .rank_write_address       (rank_write_address),
        .rank_write_data          (rank_write_data),
        .rank_write_acknowledge   (rank_write_acknowledge),
        .rank_write_count         (rank_write_count),
        .link_aligned             (6'h3F),
        .link_taps                (126'd0),
        .link_rotations           (72'd0),
        .link_counters            (384'd0),
        .spy_arm                  (),
        .spy_trigger              (),
        .spy_post_trigger         (),
        .spy_read_entry           (),
        .spy_read_word            (),
        .spy_read_data            (32'd0),
        .spy_read_allowed         (1'b0),
        .spy_pointer              (11'd0),
        .spy_capturing            (1'b0),
        .spy_stopped              (1'b0),
        .spy_wrapped              (1'b0),
        .spy_triggered            (1'b0),
        .spy_last_count           (16'd0)
    );

    // WORD DOMAIN RANK PORT
    reg        rank_stall = 1'b0;
    reg [15:0] word_crossings = 16'd0;

    always @(posedge clk_word_left)
        if (word_phase_left == 2'd0)
            word_crossings <= word_crossings + 16'd1;

    rank_port_model rank_port (
        .clk_word_left   (clk_word_left),
        .link_reset_left (link_reset_left),
        .word_phase_left (word_phase_left),
        .crossing_count  (word_crossings),
        .stall           (rank_stall),
        .request         (rank_write_request),
        .address         (rank_write_address),
        .data            (rank_write_data),
        .acknowledge     (rank_write_acknowledge),
        .count           (rank_write_count),
        .address_cycle   (),
        .writes_started  (),
        .writes_corrupted()
    );

    // LC LEARNING
    // Stands in for the tap scan, delineation and label learning after a release.
    integer learn_count = 0;
    integer learn_crossings = 2400;

    always @(posedge clk_core)
        if (core_reset || link_reset_left) begin
            lc_learned  <= 1'b0;
            learn_count <= 0;
        end else if (tick0) begin
            if (learn_count == learn_crossings)
                lc_learned <= 1'b1;
            else
                learn_count <= learn_count + 1;
        end

    // MONITORS
    // The selector may move only in its multiplexer mode with the link PLL held in reset.
    reg select_last = 1'b1;
    integer switches = 0;

    always @(reference_select)
        if (board_reset_n && reference_select !== select_last) begin
            switches = switches + 1;
            if (GLITCHLESS_FAULT)
                expect_catch(link_pll_reset === 1'b1 && dcsc_mode === 1'b1,
                             "selector moved in its glitchless mode");
            else
                expect_pass(link_pll_reset === 1'b1 && (reference_mode === 1'b1 || !USE_DCSC),
                            "selector moves only in mux mode with the link PLL in reset");
            select_last = reference_select;
        end

    always @(posedge link_pll_reset)
        if (board_reset_n && $time > 0)
            expect_pass(core_reset === 1'b1 && link_reset_left === 1'b1 && link_reset_right === 1'b1,
                        "domains in reset before the link PLL");

    // Every crossing of a released design starts with tick 0, word phase 0 on both sides
    // and a rising word clock.
    integer good_crossings = 0;
    integer bad_crossings  = 0;

    always @(posedge clk_cross_pll) begin
        #1000;
        if (board_reset_n && !core_reset && !link_reset_left && !link_reset_right) begin
            if (tick0 === 1'b1 && word_phase_left === 2'd0 && word_phase_right === 2'd0 &&
                clk_word_left === 1'b1 && clk_word_right === 1'b1)
                good_crossings = good_crossings + 1;
            else begin
                if (bad_crossings < 5)
                    $display("bad crossing phase at %0t: tick0 %b left %0d right %0d words %b%b",
                             $time, tick0, word_phase_left, word_phase_right, clk_word_left, clk_word_right);
                bad_crossings = bad_crossings + 1;
            end
        end
    end

    integer left_releases  = 0;
    integer wrong_releases = 0;

    // A release is on the timed parity when the word clocks rise with clk_cross.
    always @(negedge divider_reset_left) begin
        repeat (3) @(posedge clk_cross_pll);
        #1000;
        left_releases = left_releases + 1;
        if (clk_word_left !== 1'b1 || clk_word_right !== 1'b1)
            wrong_releases = wrong_releases + 1;
    end

    // COMMON TASKS
    reg [63:0] deadline;
    reg [31:0] value;

    `define WAIT_FOR(condition, timeout) \
        begin \
            deadline = $time + (timeout); \
            while (!(condition) && $time < deadline) \
                #1000; \
        end

    task startup;
        begin
            board_reset_n = 1'b0;
            #2000000;
            board_reset_n = 1'b1;
            `WAIT_FOR(output_running === 1'b1, 12 * MS)
            expect_pass(output_running === 1'b1 && reference_select === 1'b0,
                        "startup reaches output running on the machine clock");
        end
    endtask

    task measure_cross_period(output [63:0] period);
        reg [63:0] first;
        begin
            @(posedge clk_cross_pll);
            first = $time;
            @(posedge clk_cross_pll);
            period = $time - first;
        end
    endtask

    // LOSS AND RETURN
    task loss_and_return(input level);
        reg [63:0] stop_time, detect_time, return_time, resume_time, period;
        begin
            startup;
            spi_read(ADDRESS_CLOCK_LOSSES, value);
            expect_pass(value == 32'd0, "no loss counted at startup");

            // A rank write staged now is still pending when the clock goes.
            rank_stall = 1'b1;
            spi_write(ADDRESS_RANK_ADDRESS, 32'h000123);
            spi_write(ADDRESS_RANK_DATA, 32'h15A5A);
            spi_write(ADDRESS_RANK_COMMIT, 32'h1);

            machine_level = level;
            machine_run   = 1'b0;
            `WAIT_FOR(clk_machine === level, US)
            stop_time = last_machine_edge;
            `WAIT_FOR(machine_clock_present === 1'b0, US)
            detect_time = $time;
            $display("loss detected %0d ns after the last edge", (detect_time - stop_time) / 1000);
            expect_pass(detect_time - stop_time <= 21 * 20000 && detect_time - stop_time >= 16 * 20000,
                        "loss judged after 16 cycles without an edge");
            `WAIT_FOR(output_running === 1'b0, US)
            expect_pass(output_running === 1'b0, "output stops on loss");

            `WAIT_FOR(link_pll_reset === 1'b1 && reference_select === 1'b1, US)
            `WAIT_FOR(link_pll_reset === 1'b0, US)
            `WAIT_FOR(link_pll_lock === 1'b1, 3 * MS)
            if (GLITCHLESS_FAULT) begin
                expect_catch(link_pll_lock === 1'b1, "link PLL relocked after a glitchless switch");
            end else begin
                expect_pass(link_pll_lock === 1'b1 && reference_select === 1'b1,
                            "link PLL relocks on the local reference");
                measure_cross_period(period);
                expect_pass(period >= 64'd25000 && period <= 64'd25003, "clk_cross runs from clk_local40");

                `WAIT_FOR(link_reset_left === 1'b0 && link_reset_right === 1'b0 && core_reset === 1'b0, MS)
                expect_pass(!link_reset_left && !link_reset_right && !core_reset,
                            "domains released on the local reference");
                #(200 * US);
                expect_pass(output_running === 1'b0, "flagged idle while on the local reference");
                spi_read(ADDRESS_STATUS, value);
                expect_pass(value[2] == 1'b1 && value[4] == 1'b0 && value[0] == 1'b0,
                            "STATUS shows local reference, no output, no machine clock");
                spi_read(ADDRESS_CLOCK_LOSSES, value);
                expect_pass(value == 32'd1, "one loss counted");

                // return
                machine_run = 1'b1;
                `WAIT_FOR(clk_machine !== level, US)
                return_time = $time;
                `WAIT_FOR(reference_select === 1'b0, 3 * MS)
                $display("selector back %0d us after the return", ($time - return_time) / US);
                expect_pass($time - return_time >= MS, "1 ms of good edges before the switch back");

                `WAIT_FOR(lc_learned === 1'b1 && sequencer_state == 4'd6 && !local_reference, 12 * MS)
                #(100 * US);
                expect_pass(output_running === 1'b0 && rank_write_pending === 1'b1,
                            "output held while a rank write from before the reset is pending");
                rank_stall = 1'b0;
                `WAIT_FOR(output_running === 1'b1, MS)
                resume_time = $time;
                expect_pass(output_running === 1'b1 && rank_write_pending === 1'b0 &&
                            rank_port.read_entry(22'h000123) == 18'h15A5A,
                            "rank write sent again before output resumes");
                $display("output resumed %0d us after the clock returned",
                         (resume_time - return_time) / US);
                expect_pass(resume_time - return_time < 50 * MS, "resume within 50 ms");

                spi_read(ADDRESS_LOCK_RETRIES, value);
                $display("lock retries %0d", value);
                if (lock_retry_case)
                    expect_pass(value == 32'd1, "one lock retry");
                spi_read(ADDRESS_CLOCK_RELOCKS, value);
                expect_pass(value >= 32'd3, "relocks counted");
                expect_pass(bad_crossings == 0 && good_crossings > 1000, "crossing phase after every release");
            end
        end
    endtask

    // A lock that never comes within 2 ms on the first return attempt.
    initial
        if (lock_retry_case) begin
            wait (board_reset_n);
            wait (sequencer.clock_losses == 16'd1);
            wait (reference_select === 1'b1);
            wait (reference_select === 1'b0);
            force link_pll_lock = 1'b0;
            #(2500 * US);
            release link_pll_lock;
        end

    // DIVIDER PARITY
    task parity_releases;
        integer round, releases;
        begin
            startup;
            for (round = 0; round < 6; round = round + 1) begin
                spi_write(ADDRESS_CONTROL, {27'd0, round[0] == 1'b0, 4'd0});
                `WAIT_FOR(link_reset_left === 1'b1, MS)
                `WAIT_FOR(link_reset_left === 1'b0 && core_reset === 1'b0, 2 * MS)
                expect_pass(!link_reset_left && reference_select === (round[0] == 1'b0),
                            "released after the reference switch");
                #(50 * US);
            end
            spi_read(ADDRESS_DIVIDER_RETRIES, value);
            $display("divider releases %0d, on the wrong parity %0d, retries read %0d",
                     left_releases, wrong_releases, value);
            expect_pass(value == wrong_releases, "every wrong parity was released again");

            // resync and a core reset from CONTROL leave the clocks alone
            `WAIT_FOR(output_running === 1'b1, MS)
            releases = left_releases;
            spi_write(ADDRESS_CONTROL, 32'h0000_0001);
            expect_pass(link_reset_left && link_reset_right && core_reset && !output_running,
                        "RESYNC resets the link and core domains");
            `WAIT_FOR(output_running === 1'b1, MS)
            expect_pass(output_running === 1'b1 && left_releases == releases,
                        "output resumes after a resync without a divider release");
            spi_write(ADDRESS_CONTROL, 32'h0000_0008);
            #(10 * US);
            expect_pass(core_reset && !link_reset_left && !output_running, "RESET_CORE holds the core alone");
            spi_write(ADDRESS_CONTROL, 32'h0000_0000);
            `WAIT_FOR(output_running === 1'b1, MS)
            expect_pass(output_running === 1'b1, "output resumes after the core reset");
            expect_pass(bad_crossings == 0 && good_crossings > 1000, "crossing phase after every release");
        end
    endtask

    task planted_phase_fault;
        begin
            board_reset_n = 1'b0;
            #2000000;
            board_reset_n = 1'b1;
            #(4 * MS);
            expect_catch(!link_reset_left || !core_reset,
                         cross_fault  ? "domains released with clk_cross a quarter crossing late" :
                         word_stopped ? "domains released with the left word clock stopped" :
                                        "domains released with the left word clock on the wrong parity");
            spi_read(ADDRESS_LOCK_RETRIES, value);
            if (cross_fault)
                expect_pass(value >= 32'd2, "failed cross checks counted as lock retries");
            spi_read(ADDRESS_DIVIDER_RETRIES, value);
            if (word_fault || word_stopped)
                expect_pass(value >= 32'd4, "wrong parities counted as divider retries");
        end
    endtask

    initial begin
        case (test_name)
            "loss_low":     loss_and_return(1'b0);
            "loss_high":    loss_and_return(1'b1);
            "parity":       parity_releases;
            "phase_fault":  planted_phase_fault;
            default:        $fatal(1, "unknown test %0s", test_name);
        endcase
        finish_test(test_name);
    end

endmodule
