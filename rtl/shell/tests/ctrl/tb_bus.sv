// Register bus, refusal, table commit, rank write and spy buffer of the shell control.
`timescale 1ps/1ps

module tb_bus;

    `include "checks.vh"

    localparam ADDRESS_ID             = 16'h0000;
    localparam ADDRESS_CONTROL        = 16'h0001;
    localparam ADDRESS_STATUS         = 16'h0002;
    localparam ADDRESS_CONFIG         = 16'h0003;
    localparam ADDRESS_COMMIT_STATUS  = 16'h0004;
    localparam ADDRESS_RANK_STATUS    = 16'h0005;
    localparam ADDRESS_TABLE_SELECT   = 16'h0010;
    localparam ADDRESS_TABLE_ADDRESS  = 16'h0011;
    localparam ADDRESS_TABLE_DATA0    = 16'h0012;
    localparam ADDRESS_TABLE_COMMIT   = 16'h0017;
    localparam ADDRESS_RANK_ADDRESS   = 16'h0018;
    localparam ADDRESS_RANK_DATA      = 16'h0019;
    localparam ADDRESS_RANK_COMMIT    = 16'h001A;
    localparam ADDRESS_SPY_CONTROL    = 16'h0020;
    localparam ADDRESS_SPY_STATUS     = 16'h0021;
    localparam ADDRESS_SPY_ADDRESS    = 16'h0022;
    localparam ADDRESS_SPY_LAST_COUNT = 16'h0023;
    localparam ADDRESS_LINK_TAPS      = 16'h0040;
    localparam ADDRESS_COUNTERS       = 16'h0100;
    localparam ADDRESS_WINDOW         = 16'h0200;

    localparam STATUS_REFUSED   = 8;
    localparam STATUS_BUS_ERROR = 9;
    localparam STATUS_BLOCKED   = 10;

    localparam US = 64'd1_000_000;

    reg [8*24-1:0] test_name;
    reg            planted = 1'b0;

    initial begin
        if (!$value$plusargs("test=%s", test_name))
            test_name = "registers";
        planted = $test$plusargs("planted");
    end

    // CLOCKS
    // The link clocks come from one 25 ns crossing, the right word clock 300 ps late.
    // clk_ctrl runs 290 ppm slow and wanders against them.
    // link_clocks stops the core and left word clocks, as a held link PLL does, at the end
    // of a crossing.
    reg clk_cross = 1'b0, clk_core = 1'b0, clk_word_left = 1'b0, clk_word_right = 1'b0;
    reg clk_ctrl = 1'b0;
    reg link_clocks = 1'b1;
    integer ctrl_half_ps = 10003;

    always begin clk_cross = 1'b1; #12500; clk_cross = 1'b0; #12500; end

    always begin
        wait (link_clocks);
        clk_core = 1'b1; #6250; clk_core = 1'b0; #6250;
        clk_core = 1'b1; #6250; clk_core = 1'b0; #6250;
    end

    always begin
        wait (link_clocks);
        clk_word_left = 1'b1; #4167; clk_word_left = 1'b0; #4166;
        clk_word_left = 1'b1; #4167; clk_word_left = 1'b0; #4167;
        clk_word_left = 1'b1; #4166; clk_word_left = 1'b0; #4167;
    end

    initial begin
        #300;
        forever begin
            clk_word_right = 1'b1; #4167; clk_word_right = 1'b0; #4166;
            clk_word_right = 1'b1; #4167; clk_word_right = 1'b0; #4167;
            clk_word_right = 1'b1; #4166; clk_word_right = 1'b0; #4167;
        end
    end

    always begin
        #(ctrl_half_ps);
        clk_ctrl = ~clk_ctrl;
    end

    always begin
        #(2 * US);
        ctrl_half_ps = 9998 + ($urandom % 11);
    end

    // RESETS
    // held stands for the sequencer's request view, each domain reset is released through
    // two flops of its own clock, and right_force pulls the right word reset directly.
    reg        ctrl_reset = 1'b1;
    reg  [2:0] held       = 3'b111;
    reg        right_force = 1'b0;
    reg  [1:0] left_sync  = 2'b11, right_sync = 2'b11, core_sync = 2'b11;
    reg  [2:0] seen_meta  = 3'b111, seen_sync = 3'b111;
    wire       link_reset_left  = left_sync[1];
    wire       link_reset_right = right_sync[1] | right_force;
    wire       core_reset       = core_sync[1];

    always @(posedge clk_word_left or posedge held[0])
        if (held[0]) left_sync <= 2'b11; else left_sync <= {left_sync[0], 1'b0};
    always @(posedge clk_word_right or posedge held[1])
        if (held[1]) right_sync <= 2'b11; else right_sync <= {right_sync[0], 1'b0};
    always @(posedge clk_core or posedge held[2])
        if (held[2]) core_sync <= 2'b11; else core_sync <= {core_sync[0], 1'b0};

    always @(posedge clk_ctrl) begin
        seen_meta <= {core_reset, link_reset_right, link_reset_left};
        seen_sync <= seen_meta;
    end

    task set_held(input [2:0] value);
        begin
            @(posedge clk_ctrl);
            held <= value;
            @(posedge clk_ctrl);
        end
    endtask

    // STROBES
    wire       tick0;
    wire [1:0] word_phase_left, word_phase_right;

    crossing_strobes strobes (
        .clk_cross           (clk_cross),
        .clk_core            (clk_core),
        .clk_word_left       (clk_word_left),
        .clk_word_right      (clk_word_right),
        .check_enable        (1'b0),
        .divider_run         (1'b1),
        .release_on_tick1    (1'b0),
        .tick0               (tick0),
        .word_phase_left     (word_phase_left),
        .word_phase_right    (word_phase_right),
        .divider_reset_left  (),
        .divider_reset_right (),
        .cross_check_done    (),
        .cross_check_good    (),
        .divider_check_done  (),
        .divider_good_left   (),
        .divider_good_right  ()
    );

    // CROSSING NUMBER AND FRAMES
    reg [15:0] crossing = 16'd0;

    always @(posedge clk_cross)
        crossing <= crossing + 16'd1;

    function [35:0] frame(input [15:0] number, input [3:0] link);
        frame = {link, number, number * {12'd0, link} + 16'd7};
    endfunction

    function [407:0] spy_entry(input [15:0] number, input shifted_right);
        reg [15:0] right_number;
        begin
            right_number = shifted_right ? number - 16'd1 : number;
            spy_entry = {frame(right_number, 4'd11), frame(right_number, 4'd10),
                         frame(number, 4'd7), frame(number, 4'd7), frame(number, 4'd6),
                         frame(right_number, 4'd9), frame(right_number, 4'd8),
                         frame(number, 4'd4), frame(number, 4'd3), frame(number, 4'd2),
                         frame(number, 4'd1)};
        end
    endfunction

    wire [407:0] entry_now  = spy_entry(crossing, planted && test_name == "spy");
    wire [143:0] station_frames     = entry_now[143:0];
    wire [71:0]  neighbor_rx_frames = entry_now[215:144];
    wire [71:0]  sorter_frame       = entry_now[287:216];
    wire [47:0]  match_frame        = entry_now[335:288];
    wire [71:0]  neighbor_tx_frames = entry_now[407:336];

    // CORE MODEL
    reg  [3:0]  pass_label = 4'd0;
    reg  [15:0] pass_count = 16'd0;
    reg         passes_on  = 1'b1;
    wire        pass_start = tick0 & ~core_reset & passes_on;

    always @(posedge clk_core)
        if (pass_start) begin
            pass_label <= pass_label + 4'd1;
            pass_count <= pass_count + 16'd1;
        end

    // DESIGN
    reg     spi_sclk = 1'b0, spi_cs_n = 1'b1, spi_mosi = 1'b0;
    wire    spi_miso;
    integer spi_half_ps = 80000;

    `include "spi_master.vh"

    wire         resync, force_local, rank_write_pending;
    wire [2:0]   reset_request;
    wire [7:0]   edge_left, edge_right, edge_left_core, edge_right_core;
    wire [3:0]   eta_region;
    wire         sector_parity;
    wire         table_commit_request, table_commit_acknowledge;
    wire [2:0]   table_commit_select;
    wire [7:0]   table_commit_address;
    wire [143:0] table_commit_data;
    wire [3:0]   table_commit_label;
    wire [15:0]  table_commit_count;
    wire         rank_write_request, rank_write_acknowledge;
    wire [21:0]  rank_write_address;
    wire [17:0]  rank_write_data;
    wire [15:0]  rank_write_count;
    wire         spy_arm, spy_trigger, spy_read_allowed;
    wire [10:0]  spy_post_trigger, spy_read_entry, spy_pointer;
    wire [3:0]   spy_read_word;
    wire [31:0]  spy_read_data;
    wire         spy_capturing, spy_stopped, spy_wrapped, spy_triggered;
    wire [15:0]  spy_last_count;

    reg  [5:0]   link_aligned   = 6'b000000;
    reg  [125:0] link_taps      = 126'd0;
    reg  [71:0]  link_rotations = 72'd0;
    reg  [383:0] link_counters  = 384'd0;

    register_bus bus (
        .clk_ctrl                 (clk_ctrl),
        .ctrl_reset               (ctrl_reset),
        .clk_word_left            (clk_word_left),
        .clk_core                 (clk_core),
        .spi_sclk                 (spi_sclk),
        .spi_cs_n                 (spi_cs_n),
        .spi_mosi                 (spi_mosi),
        .spi_miso                 (spi_miso),
        .reset_held               (held),
        .reset_seen               (seen_sync),
        .resync                   (resync),
        .reset_request            (reset_request),
        .force_local              (force_local),
        .rank_write_pending       (rank_write_pending),
        .machine_clock_present    (1'b1),
        .link_pll_locked          (1'b1),
        .local_reference          (1'b0),
        .output_running           (1'b1),
        .sequencer_state          (4'd6),
        .clock_losses             (16'd3),
        .clock_relocks            (16'd4),
        .lock_retries             (16'd5),
        .divider_retries          (16'd6),
        .variant_b                (1'b1),
        .edge_left                (edge_left),
        .edge_right               (edge_right),
        .edge_left_core           (edge_left_core),
        .edge_right_core          (edge_right_core),
        .eta_region               (eta_region),
        .sector_parity            (sector_parity),
        .table_commit_request     (table_commit_request),
        .table_commit_select      (table_commit_select),
        .table_commit_address     (table_commit_address),
        .table_commit_data        (table_commit_data),
        .table_commit_acknowledge (table_commit_acknowledge),
        .table_commit_label       (table_commit_label),
        .table_commit_count       (table_commit_count),
        .rank_write_request       (rank_write_request),
        .rank_write_address       (rank_write_address),
        .rank_write_data          (rank_write_data),
        .rank_write_acknowledge   (rank_write_acknowledge),
        .rank_write_count         (rank_write_count),
        .link_aligned             (link_aligned),
        .link_taps                (link_taps),
        .link_rotations           (link_rotations),
        .link_counters            (link_counters),
        .spy_arm                  (spy_arm),
        .spy_trigger              (spy_trigger),
        .spy_post_trigger         (spy_post_trigger),
        .spy_read_entry           (spy_read_entry),
        .spy_read_word            (spy_read_word),
        .spy_read_data            (spy_read_data),
        .spy_read_allowed         (spy_read_allowed),
        .spy_pointer              (spy_pointer),
        .spy_capturing            (spy_capturing),
        .spy_stopped              (spy_stopped),
        .spy_wrapped              (spy_wrapped),
        .spy_triggered            (spy_triggered),
        .spy_last_count           (spy_last_count)
    );

    wire [4:0]   road_write_enable;
    wire [7:0]   road_write_address;
    wire [17:0]  road_write_data;
    wire         fit_write_enable;
    wire [3:0]   fit_write_mode;
    wire [143:0] fit_write_data;

    // Write delays as the core integration sets them; the table model below reads each
    // table one tick after the write tick of its pass.
    localparam ROAD_DELAY = 0;
    localparam FIT_DELAY  = 4;

    table_commit #(
        .ROAD_WRITE_DELAY (ROAD_DELAY),
        .FIT_WRITE_DELAY  (FIT_DELAY)
    ) commit (
        .clk_core           (clk_core),
        .core_reset         (core_reset),
        .pass_start         (pass_start),
        .pass_label         (pass_label),
        .pass_count         (pass_count),
        .commit_request     (table_commit_request),
        .commit_select      (table_commit_select),
        .commit_address     (table_commit_address),
        .commit_data        (table_commit_data),
        .commit_acknowledge (table_commit_acknowledge),
        .commit_label       (table_commit_label),
        .commit_count       (table_commit_count),
        .road_write_enable  (road_write_enable),
        .road_write_address (road_write_address),
        .road_write_data    (road_write_data),
        .fit_write_enable   (fit_write_enable),
        .fit_write_mode     (fit_write_mode),
        .fit_write_data     (fit_write_data)
    );

    reg [15:0] word_crossings = 16'd0;
    reg        rank_stall = 1'b0;

    // The SRAM ports and their rank writes run on the right word clock.
    always @(posedge clk_word_right)
        if (word_phase_right == 2'd0)
            word_crossings <= word_crossings + 16'd1;

    wire    rank_address_cycle;
    integer rank_writes_started, rank_writes_corrupted;

    rank_port_model rank_port (
        .clk_word_left    (clk_word_right),
        .link_reset_left  (link_reset_right),
        .word_phase_left  (word_phase_right),
        .crossing_count   (word_crossings),
        .stall            (rank_stall),
        .request          (rank_write_request),
        .address          (rank_write_address),
        .data             (rank_write_data),
        .acknowledge      (rank_write_acknowledge),
        .count            (rank_write_count),
        .address_cycle    (rank_address_cycle),
        .writes_started   (rank_writes_started),
        .writes_corrupted (rank_writes_corrupted)
    );

    spy_buffer spy (
        .clk_word_left      (clk_word_left),
        .link_reset_left    (link_reset_left),
        .word_phase_left    (word_phase_left),
        .station_frames     (station_frames),
        .sorter_frame       (sorter_frame),
        .match_frame        (match_frame),
        .crossing_count     (crossing),
        .clk_word_right     (clk_word_right),
        .word_phase_right   (word_phase_right),
        .neighbor_rx_frames (neighbor_rx_frames),
        .neighbor_tx_frames (neighbor_tx_frames),
        .clk_ctrl           (clk_ctrl),
        .ctrl_reset         (ctrl_reset),
        .arm                (spy_arm),
        .trigger            (spy_trigger),
        .post_trigger       (spy_post_trigger),
        .read_entry         (spy_read_entry),
        .read_word          (spy_read_word),
        .read_data          (spy_read_data),
        .read_allowed       (spy_read_allowed),
        .pointer            (spy_pointer),
        .capturing          (spy_capturing),
        .stopped            (spy_stopped),
        .wrapped            (spy_wrapped),
        .triggered          (spy_triggered),
        .last_count         (spy_last_count)
    );

    // COMMON TASKS
    reg [31:0] value;
    reg [63:0] deadline;

    `define WAIT_FOR(condition, timeout) \
        begin \
            deadline = $time + (timeout); \
            while (!(condition) && $time < deadline) \
                #1000; \
        end

    task clear_status;
        spi_write(ADDRESS_STATUS, 32'h0000_0700);
    endtask

    task bring_up;
        begin
            #(1 * US);
            @(posedge clk_ctrl);
            ctrl_reset <= 1'b0;
            #(2 * US);
            set_held(3'b000);
            #(2 * US);
        end
    endtask

    // REGISTER KINDS
    integer resync_pulses = 0;

    always @(posedge clk_ctrl)
        if (resync)
            resync_pulses = resync_pulses + 1;

    // The configuration copies must change on an edge of their own clock only.
    integer config_domain_faults = 0;
    time    word_edge_time = 0, core_edge_time = 0;

    always @(posedge clk_word_left)
        word_edge_time = $time;

    always @(posedge clk_core)
        core_edge_time = $time;

    initial forever begin
        @(edge_left or edge_right);
        if ($time > 0 && ($time != word_edge_time || clk_word_left !== 1'b1))
            config_domain_faults = config_domain_faults + 1;
    end

    initial forever begin
        @(edge_left_core or edge_right_core or eta_region or sector_parity);
        if ($time > 0 && ($time != core_edge_time || clk_core !== 1'b1))
            config_domain_faults = config_domain_faults + 1;
    end

    task check_rw(input [15:0] address, input [31:0] mask, input [8*40-1:0] name);
        begin
            spi_write(address, 32'hFFFF_FFFF);
            spi_read(address, value);
            expect_pass(value == mask, name);
            spi_write(address, 32'hA5C3_5A3C);
            spi_read(address, value);
            expect_pass(value == (32'hA5C3_5A3C & mask), name);
        end
    endtask

    task registers;
        integer link;
        begin
            bring_up;

            // read only
            spi_read(ADDRESS_ID, value);
            expect_pass(value == 32'h4D54_010B, "ID reads 0x4D54010B for variant B");
            spi_write(ADDRESS_ID, 32'h1234_5678);
            spi_read(ADDRESS_ID, value);
            expect_pass(value == 32'h4D54_010B, "ID ignores writes");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value == 32'h0600_0013, "STATUS reflects its inputs");
            spi_read(16'h0008, value);
            expect_pass(value == 32'd3, "CLOCK_LOSSES");
            spi_read(16'h000B, value);
            expect_pass(value == 32'd6, "DIVIDER_RETRIES");

            // read write
            spi_read(ADDRESS_CONFIG, value);
            expect_pass(value == 32'h0000_F010, "CONFIG reset value");
            spi_write(ADDRESS_CONFIG, 32'hFF1A_5533);
            spi_read(ADDRESS_CONFIG, value);
            expect_pass(value == 32'h001A_5533 && edge_left == 8'h33 && edge_right == 8'h55 &&
                        edge_left_core == 8'h33 && edge_right_core == 8'h55 &&
                        eta_region == 4'hA && sector_parity, "CONFIG fields");
            expect_pass(config_domain_faults == 0, "CONFIG copies change on their own clock edges");
            check_rw(ADDRESS_TABLE_SELECT, 32'h0000_0007, "TABLE_SELECT");
            check_rw(ADDRESS_TABLE_ADDRESS, 32'h0000_00FF, "TABLE_ADDRESS");
            check_rw(ADDRESS_TABLE_DATA0, 32'hFFFF_FFFF, "TABLE_DATA0");
            check_rw(ADDRESS_TABLE_DATA0 + 16'd4, 32'h0000_FFFF, "TABLE_DATA4");
            spi_write(ADDRESS_TABLE_DATA0 + 16'd4, 32'hC452_29C0);
            spi_read(ADDRESS_TABLE_DATA0 + 16'd4, value);
            expect_pass(value == 32'h0000_29C0, "upper half of TABLE_DATA4 reads 0");
            check_rw(ADDRESS_RANK_ADDRESS, 32'h003F_FFFF, "RANK_ADDRESS");
            check_rw(ADDRESS_RANK_DATA, 32'h0003_FFFF, "RANK_DATA");
            check_rw(ADDRESS_SPY_CONTROL, 32'h0000_07FF, "SPY_CONTROL");
            check_rw(ADDRESS_SPY_ADDRESS, 32'h0000_07FF, "SPY_ADDRESS");
            spi_write(ADDRESS_TABLE_DATA0 + 16'd4, 32'h0000_BEEF);
            expect_pass(table_commit_data[143:128] == 16'hBEEF, "TABLE_DATA4 holds bits 143:128");

            // write pulse and levels
            resync_pulses = 0;
            spi_write(ADDRESS_CONTROL, 32'h0000_001F);
            spi_read(ADDRESS_CONTROL, value);
            expect_pass(value == 32'h0000_001E && reset_request == 3'b111 && force_local,
                        "CONTROL levels read back, RESYNC reads 0");
            expect_pass(resync_pulses == 1, "RESYNC gives one pulse");
            spi_write(ADDRESS_CONTROL, 32'h0000_0000);
            expect_pass(reset_request == 3'b000 && !force_local, "CONTROL levels clear");
            spi_read(ADDRESS_TABLE_COMMIT, value);
            expect_pass(value == 32'd0, "TABLE_COMMIT reads 0");
            spi_write(ADDRESS_CONTROL, 32'h0000_0302);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BLOCKED] && !spy.arm_toggle && !spy.trigger_toggle &&
                        reset_request == 3'b000, "SPY_ARM with SPY_STOP blocked whole");
            clear_status;

            // write one to clear
            spi_bits({72'd0, 8'h05, ADDRESS_CONFIG, 32'h0}, 56);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BUS_ERROR], "unknown command sets BUS_ERROR");
            spi_write(ADDRESS_STATUS, 32'h0000_0000);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BUS_ERROR], "BUS_ERROR stays after writing 0");
            spi_write(ADDRESS_STATUS, 32'h0000_0200);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[STATUS_BUS_ERROR], "BUS_ERROR clears on writing 1");

            // wrong lengths
            spi_bits({88'd0, 8'h02, ADDRESS_CONFIG, 16'h0000}, 40);
            spi_read(ADDRESS_CONFIG, value);
            expect_pass(value == 32'h001A_5533, "short write has no effect");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BUS_ERROR], "short write sets BUS_ERROR");
            clear_status;
            spi_bits({63'd0, 8'h03, ADDRESS_ID, 8'h00, 32'd0, 1'b0}, 65);
            expect_pass(spi_received[32:1] == 32'h4D54_010B, "long read returns its data");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BUS_ERROR], "long read sets BUS_ERROR");
            clear_status;
            spi_bits(128'd0, 0);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BUS_ERROR], "select without clocks sets BUS_ERROR");
            clear_status;
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[10:8] == 3'b000, "sticky bits clear");

            // A master that skips the turnaround reads the wrong bits, and the check sees it.
            spi_bits({64'd0, 8'h03, ADDRESS_ID, 32'd0}, 56);
            expect_catch(spi_received[31:0] == 32'h4D54_010B, "read without turnaround");
            clear_status;

            // link status
            link_aligned   = 6'b110111;
            for (link = 0; link < 6; link = link + 1) begin
                link_taps[21 * link +: 21]     = {7'd10 + link[6:0], 7'd60 - link[6:0], 7'd124};
                link_rotations[12 * link +: 12] = {4'd11, link[3:0], 4'd3};
            end
            #(1 * US);
            for (link = 0; link < 6; link = link + 1) begin
                spi_read(ADDRESS_LINK_TAPS + 2 * link, value);
                expect_pass(value == {11'd0, link_taps[21 * link +: 21]}, "LINK_TAPS");
                spi_read(ADDRESS_LINK_TAPS + 2 * link + 1, value);
                expect_pass(value == {link_aligned[link], 19'd0, link_rotations[12 * link +: 12]},
                            "LINK_ALIGN");
            end
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[3], "LINKS_ALIGNED low with one link down");
            link_aligned = 6'b111111;
            #(1 * US);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[3], "LINKS_ALIGNED with every link up");

            // staging is blocked while its commit is pending, held here by stopping the passes
            spi_write(ADDRESS_TABLE_SELECT, 32'd1);
            spi_write(ADDRESS_TABLE_ADDRESS, 32'd9);
            spi_write(ADDRESS_TABLE_DATA0, 32'h0001_2345);
            passes_on = 1'b0;
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            spi_write(ADDRESS_TABLE_DATA0, 32'h0000_0BAD);
            spi_read(ADDRESS_TABLE_DATA0, value);
            expect_pass(value == 32'h0001_2345, "staging write dropped while the commit is pending");
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BLOCKED] && value[5], "BLOCKED and COMMIT_PENDING");
            passes_on = 1'b1;
            `WAIT_FOR(!table_commit_request && !table_commit_acknowledge, 10 * US)
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[5], "commit completes once passes run");
            clear_status;
            spi_write(ADDRESS_TABLE_SELECT, 32'd6);
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_BLOCKED] && !value[5], "reserved table select is blocked");
        end
    endtask

    // COUNTERS
    // Gray counters at one count per crossing at most, in the domain of each kind.
    reg [7:0] source [0:47];
    integer   total  [0:47];
    reg       counting_on = 1'b0;

    function [7:0] binary_to_gray(input [7:0] binary);
        binary_to_gray = binary ^ (binary >> 1);
    endfunction

    // Counter 7 is edge late on link 1, counted by the core, and forwarder drops on links 4
    // and 5, counted on the left word clock.
    function [1:0] kind_domain(input integer index);
        // 0 left, 1 right, 2 core
        case (index % 8)
            0, 6:    kind_domain = (index / 8 < 4) ? 2'd0 : 2'd1;
            7:       kind_domain = (index / 8 == 1) ? 2'd2 : 2'd0;
            default: kind_domain = 2'd2;
        endcase
    endfunction

    integer counter_index;
    initial
        for (counter_index = 0; counter_index < 48; counter_index = counter_index + 1) begin
            source[counter_index] = 8'd0;
            total[counter_index]  = 0;
        end

    localparam DROPS_LEFT = 39;         // counter 7 of link 4
    reg forwarder_on      = 1'b0;   // counter 39 comes from the forwarder from here on
    reg forwarder_traffic = 1'b0;

    task count_domain(input [1:0] domain, input in_reset);
        integer index;
        for (index = 0; index < 48; index = index + 1)
            if (kind_domain(index) == domain && !(forwarder_on && index == DROPS_LEFT)) begin
                if (in_reset)
                    source[index] = 8'd0;
                else if (counting_on && ($urandom % 4) < index % 4 + 1) begin
                    source[index] = source[index] + 8'd1;
                    total[index]  = total[index] + 1;
                end
                link_counters[8 * index +: 8] = planted ? source[index] : binary_to_gray(source[index]);
            end
    endtask

    always @(posedge clk_word_left)
        if (word_phase_left == 2'd1)
            count_domain(2'd0, link_reset_left);
    always @(posedge clk_word_right)
        if (word_phase_right == 2'd1)
            count_domain(2'd1, link_reset_right);
    always @(posedge clk_core)
        if (tick0)
            count_domain(2'd2, core_reset);

    task compare_counters(input [8*40-1:0] name);
        integer index, wrong;
        begin
            wrong = 0;
            for (index = 0; index < 48; index = index + 1) begin
                spi_read(ADDRESS_COUNTERS + index, value);
                if (value != total[index]) begin
                    if (wrong < 4)
                        $display("counter %0d reads %0d, expected %0d", index, value, total[index]);
                    wrong = wrong + 1;
                end
            end
            if (planted)
                expect_catch(wrong == 0, "binary source counters");
            else
                expect_pass(wrong == 0, name);
        end
    endtask

    task counters;
        begin
            bring_up;
            counting_on = 1'b1;
            #(40 * US);
            counting_on = 1'b0;
            #(2 * US);
            compare_counters("counters match the events");

            // The link and core resets clear the sources but not the counts.
            counting_on = 1'b1;
            set_held(3'b001);
            #(3 * US);
            set_held(3'b000);
            #(5 * US);
            set_held(3'b110);
            #(3 * US);
            set_held(3'b000);
            #(20 * US);
            counting_on = 1'b0;
            #(2 * US);
            compare_counters("counters keep counting across domain resets");
        end
    endtask

    // A control reset holds every domain, as board_reset_n does through the sequencer, and
    // clears the counts. The sources restart from zero in their domain resets meanwhile.
    task counters_control_reset;
        integer index, nonzero;
        begin
            bring_up;
            counting_on = 1'b1;
            #(40 * US);
            counting_on = 1'b0;
            #(2 * US);
            nonzero = 0;
            for (index = 0; index < 48; index = index + 1)
                if (total[index] % 256 != 0)
                    nonzero = nonzero + 1;
            expect_pass(nonzero > 40, "counts away from a multiple of 256 before the control reset");
            compare_counters("counters match the events");

            // The reset changes on a falling edge, as the sequencer's register would settle,
            // because a change on the rising edge races the bus's own registers in simulation.
            @(negedge clk_ctrl);
            ctrl_reset = 1'b1;
            held       = 3'b111;
            #300000;
            for (index = 0; index < 48; index = index + 1)
                total[index] = 0;
            @(negedge clk_ctrl);
            ctrl_reset = 1'b0;
            #(2 * US);
            set_held(3'b000);
            #(5 * US);
            compare_counters("counters read 0 after a control reset");

            counting_on = 1'b1;
            #(20 * US);
            counting_on = 1'b0;
            #(2 * US);
            compare_counters("counters count on from 0 after a control reset");
        end
    endtask

    // FORWARDER DROPS
    // Every station link sends a SEG1 of its own station at the left edge in every crossing.
    // In variant A the forwarder sends one of the four and drops three, so the 16-bit drop
    // count passes 65,535 after 21,845 crossings. The drop count reaches the bus as the top
    // level reports it, one step per word cycle on its low byte in Gray code.
    wire [15:0] left_dropped;
    reg  [7:0]  drops_reported = 8'd0;
    reg  [7:0]  drops_gray     = 8'd0;
    integer     drops_expected = 0;

    wire [47:0] station_words = {2'b01, 2'd3, 8'h05, 2'b01, 2'd2, 8'h05, 2'b01, 2'd1, 8'h05, 2'b01, 2'd0, 8'h05};

    boundary_forwarder forwarder (
        .clk_word        (clk_word_left),
        .link_reset      (link_reset_left),
        .word_phase      (word_phase_left),
        .crossing_label  (crossing[3:0]),
        .edge_left       (edge_left),
        .edge_right      (edge_right),
        .hold            (1'b0),
        .station_word    (forwarder_traffic ? station_words : 48'd0),
        .station_frame   (144'd0),
        .station_aligned (4'b1111),
        .left_send       (),
        .left_word       (),
        .right_send      (),
        .right_word      (),
        .send_label      (),
        .left_delayed    (),
        .left_dropped    (left_dropped),
        .right_delayed   (),
        .right_dropped   ()
    );

    always @(posedge clk_word_left)
        if (link_reset_left) begin
            drops_reported <= 8'd0;
            drops_gray     <= 8'd0;
        end else begin
            if (drops_reported != left_dropped[7:0])
                drops_reported <= drops_reported + 8'd1;
            drops_gray <= binary_to_gray(drops_reported);
            drops_expected = drops_expected + forwarder.side[0].count_dropped;
        end

    always @*
        if (forwarder_on)
            link_counters[8 * DROPS_LEFT +: 8] = drops_gray;

    task forwarder_drops;
        begin
            bring_up;
            forwarder_on      = 1'b1;
            forwarder_traffic = 1'b1;
            #(600 * US);
            forwarder_traffic = 1'b0;
            #(2 * US);
            spi_read(ADDRESS_COUNTERS + DROPS_LEFT, value);
            $display("forwarder drops read %0d, expected %0d, forwarder count %0d", value, drops_expected, left_dropped);
            expect_pass(drops_expected > 65535, "more than 65,535 drops made");
            expect_pass(value == drops_expected, "every forwarder drop counted past 65,535");
        end
    endtask

    // REFUSAL
    // Releases held at the clock edge that registers the access, so the access is decided
    // in the first cycle after the reset ends.
    reg       release_armed = 1'b0;
    reg [2:0] release_value;
    reg       release_late  = 1'b0;

    always @(posedge clk_ctrl)
        if (release_armed && bus.bit_valid &&
            ((bus.count_next == 7'd56 && bus.command == 8'h02) ||
             (bus.count_next == 7'd24 && bus.command == 8'h03))) begin
            release_armed = 1'b0;
            if (release_late) begin
                @(posedge clk_ctrl);
                held <= release_value;
            end else begin
                held <= release_value;
            end
        end

    task refusal;
        begin
            bring_up;
            link_taps = {126{1'b1}};
            #(1 * US);

            // core in reset
            set_held(3'b100);
            if (planted)
                force bus.reset_held = 3'b000;
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            if (planted)
                release bus.reset_held;
            spi_read(ADDRESS_STATUS, value);
            if (planted)
                expect_catch(value[STATUS_REFUSED] && !table_commit_request,
                             "bus that ignores the core reset");
            else
                expect_pass(value[STATUS_REFUSED] && !table_commit_request,
                            "TABLE_COMMIT refused while the core is in reset");
            set_held(3'b000);
            `WAIT_FOR(!table_commit_request && !table_commit_acknowledge, 10 * US)
            clear_status;
            set_held(3'b100);
            spi_read(ADDRESS_ID, value);
            expect_pass(value == 32'h4D54_010B, "ctrl register served during a core reset");
            spi_read(ADDRESS_LINK_TAPS, value);
            expect_pass(value == 32'h001F_FFFF, "link register served during a core reset");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[STATUS_REFUSED], "no refusal outside the domain");

            // first cycle after the core reset ends
            release_value = 3'b000;
            release_late  = 1'b0;
            release_armed = 1'b1;
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[STATUS_REFUSED], "commit in the first cycle after the core reset served");
            `WAIT_FOR(!table_commit_request && !table_commit_acknowledge, 10 * US)
            spi_read(ADDRESS_COMMIT_STATUS, value);
            expect_pass(value[8] && value[31:16] != 16'd0 && commit.state == 2'd0,
                        "that commit reaches the core and completes");

            // one cycle later it is still refused
            set_held(3'b100);
            release_late  = 1'b1;
            release_armed = 1'b1;
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_REFUSED] && !table_commit_request,
                        "commit decided in the last reset cycle refused");
            clear_status;

            // left link domain
            set_held(3'b001);
            spi_read(ADDRESS_LINK_TAPS, value);
            expect_pass(value == 32'd0, "LINK_TAPS 0 reads zero while the left link is in reset");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_REFUSED], "and is refused");
            clear_status;
            spi_write(ADDRESS_CONTROL, 32'h0000_0108);
            spi_read(ADDRESS_CONTROL, value);
            expect_pass(value == 32'd0 && !spy.arm_toggle, "CONTROL write with SPY_ARM refused whole");
            spi_read(ADDRESS_SPY_STATUS, value);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_REFUSED], "SPY_STATUS refused");
            clear_status;
            spi_read(ADDRESS_LINK_TAPS + 16'd8, value);
            expect_pass(value == 32'h001F_FFFF, "right link register served");

            // first cycle after the left link reset ends, read
            release_value = 3'b000;
            release_late  = 1'b0;
            release_armed = 1'b1;
            spi_read(ADDRESS_LINK_TAPS, value);
            expect_pass(value == 32'h001F_FFFF, "read in the first cycle after the link reset served");
            spi_read(ADDRESS_STATUS, value);
            expect_pass(!value[STATUS_REFUSED], "without refusal");

            // right link domain
            set_held(3'b010);
            spi_read(ADDRESS_LINK_TAPS + 16'd8, value);
            expect_pass(value == 32'd0, "LINK_TAPS 4 refused while the right link is in reset");
            spi_read(ADDRESS_LINK_TAPS, value);
            expect_pass(value == 32'h001F_FFFF, "left link register served");
            clear_status;
            spi_write(ADDRESS_RANK_COMMIT, 32'd1);
            spi_read(ADDRESS_STATUS, value);
            expect_pass(value[STATUS_REFUSED] && !rank_write_request, "RANK_COMMIT refused");
            clear_status;

            // first cycle after the right link reset ends, rank write
            spi_write(ADDRESS_RANK_ADDRESS, 32'h0000_0077);
            spi_write(ADDRESS_RANK_DATA, 32'h0000_1234);
            release_value = 3'b000;
            release_late  = 1'b0;
            release_armed = 1'b1;
            spi_write(ADDRESS_RANK_COMMIT, 32'd1);
            `WAIT_FOR(!rank_write_pending, 10 * US)
            expect_pass(rank_port.read_entry(22'h77) == 18'h1234,
                        "rank write in the first cycle after the link reset done");
            set_held(3'b000);
        end
    endtask

    // TABLE COMMIT
    // Every pass reads the tracked entry on the edge after the tick in which its own write
    // would be enabled: the main road tables after its P0 load, the 2-3 own copy two ticks
    // later and the fit constants FIT_DELAY ticks later. The own copy takes the 2-3 write
    // two ticks late, as the track finder delays it.
    reg [17:0]  road [0:5][0:255];
    reg [1:0]   own_write_delay = 2'b00;
    reg [7:0]   own_write_address [0:1];
    reg [17:0]  own_write_data [0:1];
    reg [143:0] fit  [0:15];
    integer     road_index, entry_index;

    initial begin
        for (road_index = 0; road_index < 6; road_index = road_index + 1)
            for (entry_index = 0; entry_index < 256; entry_index = entry_index + 1)
                road[road_index][entry_index] = 18'h00001;
        for (entry_index = 0; entry_index < 16; entry_index = entry_index + 1)
            fit[entry_index] = 144'd0;
    end

    always @(posedge clk_core) begin
        for (road_index = 0; road_index < 5; road_index = road_index + 1)
            if (road_write_enable[road_index])
                road[road_index][road_write_address] <= road_write_data;

        own_write_delay      <= {own_write_delay[0], road_write_enable[2]};
        own_write_address[0] <= road_write_address;
        own_write_address[1] <= own_write_address[0];
        own_write_data[0]    <= road_write_data;
        own_write_data[1]    <= own_write_data[0];
        if (own_write_delay[1])
            road[5][own_write_address[1]] <= own_write_data[1];

        if (fit_write_enable)
            fit[fit_write_mode] <= fit_write_data;
    end

    reg [13:0]  pass_delay = 14'd0;
    reg [15:0]  count_delay [0:13];
    integer     tracked_road = 0;
    reg [7:0]   tracked_address = 8'd0;
    reg [17:0]  seen_main [0:65535];
    reg [17:0]  seen_own  [0:65535];
    reg [143:0] seen_fit  [0:65535];
    reg [3:0]   label_of  [0:65535];
    integer     collisions = 0;
    integer     delay_index;

    // The planted core reads its road tables one tick late, on the edge of the next write.
    // A read on the edge that writes the same entry returns X, as an EBR would not be defined.
    wire        main_read  = planted ? pass_delay[ROAD_DELAY + 1] : pass_delay[ROAD_DELAY];
    wire [15:0] main_count = planted ? count_delay[ROAD_DELAY + 1] : count_delay[ROAD_DELAY];

    always @(posedge clk_core) begin
        pass_delay     <= {pass_delay[12:0], pass_start};
        count_delay[0] <= pass_count;
        for (delay_index = 1; delay_index < 14; delay_index = delay_index + 1)
            count_delay[delay_index] <= count_delay[delay_index - 1];
        if (pass_start)
            label_of[pass_count] <= pass_label;

        if (main_read) begin
            if (road_write_enable[tracked_road] && road_write_address == tracked_address) begin
                seen_main[main_count] <= 18'bx;
                collisions = collisions + 1;
            end else
                seen_main[main_count] <= road[tracked_road][tracked_address];
        end
        if (pass_delay[ROAD_DELAY + 2]) begin
            if (own_write_delay[1] && own_write_address[1] == tracked_address) begin
                seen_own[count_delay[ROAD_DELAY + 2]] <= 18'bx;
                collisions = collisions + 1;
            end else
                seen_own[count_delay[ROAD_DELAY + 2]] <= road[5][tracked_address];
        end
        if (pass_delay[FIT_DELAY]) begin
            if (fit_write_enable && fit_write_mode == tracked_address[3:0]) begin
                seen_fit[count_delay[FIT_DELAY]] <= 144'bx;
                collisions = collisions + 1;
            end else
                seen_fit[count_delay[FIT_DELAY]] <= fit[tracked_address[3:0]];
        end
    end

    task commit_one(input [2:0] select, input [7:0] address);
        reg [143:0] data, old_fit;
        reg [17:0]  old_main, old_own;
        reg [31:0]  status;
        reg [15:0]  pass;
        integer     word;
        begin
            data = {$urandom, $urandom, $urandom, $urandom, $urandom};
            tracked_road    = select < 3'd5 ? select : 0;
            tracked_address = address;
            #(1 * US);
            old_main = road[tracked_road][address];
            old_own  = road[5][address];
            old_fit  = fit[address[3:0]];

            spi_write(ADDRESS_TABLE_SELECT, {29'd0, select});
            spi_write(ADDRESS_TABLE_ADDRESS, {24'd0, address});
            for (word = 0; word < 5; word = word + 1)
                spi_write(ADDRESS_TABLE_DATA0 + word, data[32 * word +: 32]);
            spi_write(ADDRESS_TABLE_COMMIT, 32'd1);
            `WAIT_FOR(!table_commit_request && !table_commit_acknowledge, 10 * US)
            spi_read(ADDRESS_COMMIT_STATUS, status);
            pass = status[31:16];
            #(1 * US);

            expect_pass(status[8] && status[3:0] == label_of[pass], "COMMIT_STATUS label matches its pass");
            if (select == 3'd5) begin
                expect_pass(seen_fit[pass] == data && seen_fit[pass - 16'd1] == old_fit,
                            "fit set switches at the reported pass");
            end else begin
                if (planted)
                    expect_catch(seen_main[pass] == data[17:0] && seen_main[pass - 16'd1] == old_main,
                                 "road table read on the write edge");
                else
                    expect_pass(seen_main[pass] == data[17:0] && seen_main[pass - 16'd1] == old_main,
                                "road table switches at the reported pass");
                if (select == 3'd2)
                    expect_pass(seen_own[pass] == data[17:0] && seen_own[pass - 16'd1] == old_own,
                                "2-3 own copy switches at the same pass");
            end
        end
    endtask

    task table_commits;
        integer round;
        begin
            bring_up;
            for (round = 0; round < 12; round = round + 1) begin
                commit_one(round % 6, $urandom % 256);
                #($urandom % 3000 * 1000);
            end
            if (!planted)
                expect_pass(collisions == 0, "no table read on a write edge");
        end
    endtask

    // RANK WRITE AND WORD DOMAIN RESET
    // The right word domain is reset one cycle after the write's address cycle.
    reg rank_cut_armed = 1'b0;
    reg rank_cut_done  = 1'b0;

    always @(posedge clk_word_right)
        if (rank_cut_armed && rank_address_cycle === 1'b1) begin
            right_force    <= 1'b1;
            rank_cut_armed <= 1'b0;
            rank_cut_done  <= 1'b1;
        end

    task rank_reset;
        reg [31:0] status;
        begin
            bring_up;
            spi_write(ADDRESS_RANK_ADDRESS, 32'h0000_0ABC);
            spi_write(ADDRESS_RANK_DATA, 32'h0002_7E81);
            rank_cut_armed = 1'b1;
            spi_write(ADDRESS_RANK_COMMIT, 32'd1);
            wait (rank_cut_done);
            @(posedge clk_ctrl);
            held <= 3'b010;
            @(posedge clk_word_right);
            @(posedge clk_word_right);
            right_force <= 1'b0;
            #(2 * US);
            expect_pass(rank_writes_corrupted == 1 && rank_port.read_entry(22'hABC) != 18'h27E81,
                        "reset between address and data leaves a bad entry");
            expect_pass(rank_write_pending === 1'b1, "rank write still pending during the reset");
            if (planted)
                force bus.rank_write_request = 1'b0;
            set_held(3'b000);
            #(5 * US);
            if (planted) begin
                expect_catch(rank_port.read_entry(22'hABC) == 18'h27E81,
                             "rank write dropped on the reset");
                release bus.rank_write_request;
            end else begin
                expect_pass(rank_port.read_entry(22'hABC) == 18'h27E81 && rank_writes_started == 2,
                            "rank write sent again after the reset");
                spi_read(ADDRESS_RANK_STATUS, status);
                expect_pass(status[8] && status[31:16] == rank_port.count, "RANK_STATUS records the count");
                spi_read(ADDRESS_STATUS, status);
                expect_pass(!status[6], "RANK_PENDING clear");
            end
        end
    endtask

    // SPY BUFFER
    task read_entry(input [10:0] entry, output [407:0] data);
        reg [415:0] words;
        integer     word;
        begin
            spi_write(ADDRESS_SPY_ADDRESS, {21'd0, entry});
            for (word = 0; word < 13; word = word + 1) begin
                spi_read(ADDRESS_WINDOW + word, value);
                words[32 * word +: 32] = value;
            end
            data = words[407:0];
        end
    endtask

    task check_entries(input [10:0] pointer, input [15:0] last, input integer count,
                       input integer ages, input [8*40-1:0] name);
        reg [407:0] data;
        integer     step, age, entry, wrong;
        begin
            wrong = 0;
            for (step = 0; step < ages; step = step + 1) begin
                age   = step == ages - 1 ? count - 1 : step;
                entry = (pointer + 2 * 1536 - 1 - age) % 1536;
                read_entry(entry[10:0], data);
                if (data != spy_entry(last - age[15:0], 1'b0)) begin
                    if (wrong < 2)
                        $display("spy entry %0d age %0d differs", entry, age);
                    wrong = wrong + 1;
                end
            end
            if (planted)
                expect_catch(wrong == 0, "right side frames a crossing late");
            else
                expect_pass(wrong == 0, name);
        end
    endtask

    task spy_test;
        reg [31:0] status, last;
        begin
            bring_up;
            spi_write(ADDRESS_SPY_CONTROL, 32'd100);
            spi_write(ADDRESS_CONTROL, 32'h0000_0100);
            #(60 * US);
            spi_read(ADDRESS_WINDOW, value);
            spi_read(ADDRESS_STATUS, status);
            expect_pass(value == 32'd0 && status[STATUS_BLOCKED], "window blocked while capturing");
            clear_status;
            spi_write(ADDRESS_CONTROL, 32'h0000_0200);
            `WAIT_FOR(spy_stopped === 1'b1, 10 * US)
            spi_read(ADDRESS_SPY_STATUS, status);
            spi_read(ADDRESS_SPY_LAST_COUNT, last);
            expect_pass(status[18:16] == 3'b110 && status[19], "stopped, wrapped and triggered");
            check_entries(status[10:0], last[15:0], 1536, 4, "spy entries after a wrap");

            // a link reset freezes the capture
            spi_write(ADDRESS_CONTROL, 32'h0000_0100);
            #(5 * US);
            set_held(3'b001);
            spi_read(ADDRESS_SPY_STATUS, status);
            expect_pass(status == 32'd0, "SPY_STATUS refused during the link reset");
            set_held(3'b000);
            clear_status;
            spi_read(ADDRESS_SPY_STATUS, status);
            spi_read(ADDRESS_SPY_LAST_COUNT, last);
            expect_pass(status[18:16] == 3'b010 && !status[19] && status[10:0] > 11'd150 &&
                        status[10:0] < 11'd400, "link reset stops the capture");
            check_entries(status[10:0], last[15:0], status[10:0], 3, "spy entries before the link reset");
        end
    endtask

    // CONFIGURATION COPIES
    // Every copy must end with the control value after writes and control resets made while
    // its clock was stopped, and a write with the clocks running must reach the word copy
    // within two control cycles and four word cycles of the write strobe.
    time config_strobe_time = 0, config_word_time = 0, config_core_time = 0;

    initial forever begin
        @(posedge bus.write_strobe);
        if (bus.address == ADDRESS_CONFIG)
            config_strobe_time = $time;
    end

    initial forever begin
        @(edge_left or edge_right);
        config_word_time = $time;
    end

    initial forever begin
        @(edge_left_core or edge_right_core or eta_region or sector_parity);
        config_core_time = $time;
    end

    task expect_copies(input [31:0] written, input [8*60-1:0] name);
        begin
            expect_pass({edge_right, edge_left} == written[15:0], {name, ", word copy"});
            expect_pass({sector_parity, eta_region, edge_right_core, edge_left_core} == written[20:0],
                        {name, ", core copy"});
        end
    endtask

    task stop_link_clocks;
        begin
            @(posedge clk_cross);
            link_clocks = 1'b0;
            #(30000);
        end
    endtask

    time clocks_start_time = 0;

    task start_link_clocks;
        begin
            clocks_start_time = $time;
            link_clocks = 1'b1;
            #(1 * US);
        end
    endtask

    // The control clock wanders up to 20,016 ps.
    task expect_restart_bound(input [8*60-1:0] name);
        begin
            expect_pass(config_word_time <= clocks_start_time + 4 * 20016 + 8 * 8334,
                        {name, ", word copy within four control and eight word cycles"});
            expect_pass(config_core_time <= clocks_start_time + 4 * 20016 + 8 * 12500,
                        {name, ", core copy within four control and eight core cycles"});
        end
    endtask

    task config_copies;
        integer round;
        reg [31:0] written;
        begin
            // reset end and one write before the link clocks first run
            link_clocks = 1'b0;
            #(1 * US);
            @(posedge clk_ctrl);
            ctrl_reset <= 1'b0;
            #(2 * US);
            spi_write(ADDRESS_CONFIG, 32'h0000_C030);
            spi_read(ADDRESS_CONFIG, value);
            expect_pass(value == 32'h0000_C030, "CONFIG reads back before the link clocks run");
            expect_copies(32'h0000_F010, "copies keep their reset value while stopped");
            start_link_clocks;
            expect_copies(32'h0000_C030, "write before the link clocks run");
            expect_restart_bound("write before the link clocks run");
            set_held(3'b000);

            // latency with the clocks running
            spi_write(ADDRESS_CONFIG, 32'h0011_E828);
            #(1 * US);
            expect_copies(32'h0011_E828, "write with the clocks running");
            expect_pass(config_word_time > config_strobe_time &&
                        config_word_time - config_strobe_time <= 2 * 20000 + 4 * 8334,
                        "word copy within two control and four word cycles");
            expect_pass(config_core_time > config_strobe_time &&
                        config_core_time - config_strobe_time <= 2 * 20000 + 4 * 12500,
                        "core copy within two control and four core cycles");

            // two and three writes while stopped
            for (round = 2; round <= 3; round = round + 1) begin
                stop_link_clocks;
                spi_write(ADDRESS_CONFIG, 32'h0004_9911 + round);
                spi_write(ADDRESS_CONFIG, 32'h0018_A044 + round);
                if (round == 3)
                    spi_write(ADDRESS_CONFIG, 32'h0007_7733);
                start_link_clocks;
                written = round == 3 ? 32'h0007_7733 : 32'h0018_A044 + round;
                expect_copies(written, "writes while the clocks are stopped");
                expect_restart_bound("writes while the clocks are stopped");
            end

            // clocks stopped while a transfer is in flight
            for (round = 0; round < 8; round = round + 1) begin
                written = {11'd0, round[0], 4'd3 + round[3:0], 8'hC0 + round[7:0], 8'h20 + round[7:0]};
                fork
                    spi_write(ADDRESS_CONFIG, written);
                    begin
                        wait (bus.write_strobe);
                        #(round * 10000);
                        link_clocks = 1'b0;
                    end
                join
                spi_write(ADDRESS_CONFIG, written ^ 32'h0010_0101);
                #(3 * US);
                start_link_clocks;
                expect_copies(written ^ 32'h0010_0101, "clocks stopped in a transfer, then a write");
                expect_restart_bound("clocks stopped in a transfer, then a write");
            end

            // control reset while stopped
            stop_link_clocks;
            ctrl_reset <= 1'b1;
            #(1 * US);
            @(posedge clk_ctrl);
            ctrl_reset <= 1'b0;
            #(2 * US);
            spi_read(ADDRESS_CONFIG, value);
            expect_pass(value == 32'h0000_F010, "control reset restores CONFIG");
            start_link_clocks;
            expect_copies(32'h0000_F010, "control reset while the clocks are stopped");
            expect_restart_bound("control reset while the clocks are stopped");
            expect_pass(config_domain_faults == 0, "CONFIG copies change on their own clock edges");
        end
    endtask

    initial begin
        case (test_name)
            "config_copies": config_copies;
            "registers":    registers;
            "counters":     counters;
            "counters_control_reset": counters_control_reset;
            "forwarder_drops": forwarder_drops;
            "refusal":      refusal;
            "table_commit": table_commits;
            "rank_reset":   rank_reset;
            "spy":          spy_test;
            default:        $fatal(1, "unknown test %0s", test_name);
        endcase
        finish_test(test_name);
    end

endmodule
