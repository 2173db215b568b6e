// Top-level testbench: drives a case file's frames into the board pins and records every output frame.
`timescale 1ps/1ps

`ifndef TB_DUT_PARAMETERS
`define TB_DUT_PARAMETERS
`endif

module tb_top #(
    parameter string VARIANT = "B"
);

`include "registers.svh"

    localparam longint CROSSING = 25000;
    localparam int     LINKS    = 6;

    // PLUSARGS
    string  stimulus_path, capture_path;
    int     tb_seed      = 1;
    int     phase_ps     = 0;         // station frame start after the machine clock edge
    int     skew_ps      = 600;       // per-pair skew drawn from 0 to this
    int     drift_ps     = 0;         // drift amplitude on the drifting link
    int     drift_cross  = 4000;      // drift period in crossings
    int     drift_link   = 1;         // station link 2
    int     osc_ppm      = 0;         // oscillator drift amplitude
    int     spi_ps       = 100000;    // SCLK period
    int     timeout_us   = 8000;
    int     bringup_us   = 3000;
    int     noise_percent = 30;       // filler segments per station link and crossing
    int     spread_seed  = 0;         // own phase per input pair at each resync, 0 for none
    int     spread_early_ps = 4100;   // input phase window, early end
    int     spread_late_ps  = 13000;  // input phase window, late end
    int     align_us     = 3000;      // wait for the links after a spread resync
    string  table_load   = "backdoor";
    int     counter_links = 6'h3F;    // links whose counters are read
    bit     counter_snapshots = 1'b0; // counters read around each disturbance

    // DUT PORTS
    logic        clk_machine   = 1'b0;
    logic        clk_osc       = 1'b0;
    logic        board_reset_n = 1'b0;
    wire  [11:0] station_rx;
    wire  [5:0]  neighbor_rx;
    wire  [5:0]  neighbor_tx;
    wire  [5:0]  sorter_tx;
    wire  [3:0]  match_tx;
    logic        spi_sclk = 1'b0;
    logic        spi_cs_n = 1'b1;
    logic        spi_mosi = 1'b0;
    wire         spi_miso;

    wire        sram_a_clk, sram_a_adv_ld_n, sram_a_we_n, sram_a_ce_n, sram_a_oe_n, sram_a_cke_n;
    wire [21:0] sram_a_addr;
    wire [1:0]  sram_a_bw_n;
    wire [17:0] sram_a_dq;
    wire        sram_b_clk, sram_b_adv_ld_n, sram_b_we_n, sram_b_ce_n, sram_b_oe_n, sram_b_cke_n;
    wire [21:0] sram_b_addr;
    wire [1:0]  sram_b_bw_n;
    wire [17:0] sram_b_dq;

`ifdef TB_NETLIST
    mtf_top dut (
`else
    mtf_top #(.VARIANT(VARIANT) `TB_DUT_PARAMETERS) dut (
`endif
        .clk_machine_p   (clk_machine),
        .clk_osc         (clk_osc),
        .board_reset_n   (board_reset_n),
        .station_rx_p    (station_rx),
        .neighbor_rx_p   (neighbor_rx),
        .neighbor_tx_p   (neighbor_tx),
        .sorter_tx_p     (sorter_tx),
        .match_tx_p      (match_tx),
        .sram_a_clk      (sram_a_clk),
        .sram_a_addr     (sram_a_addr),
        .sram_a_dq       (sram_a_dq),
        .sram_a_adv_ld_n (sram_a_adv_ld_n),
        .sram_a_we_n     (sram_a_we_n),
        .sram_a_ce_n     (sram_a_ce_n),
        .sram_a_oe_n     (sram_a_oe_n),
        .sram_a_cke_n    (sram_a_cke_n),
        .sram_a_bw_n     (sram_a_bw_n),
        .sram_b_clk      (sram_b_clk),
        .sram_b_addr     (sram_b_addr),
        .sram_b_dq       (sram_b_dq),
        .sram_b_adv_ld_n (sram_b_adv_ld_n),
        .sram_b_we_n     (sram_b_we_n),
        .sram_b_ce_n     (sram_b_ce_n),
        .sram_b_oe_n     (sram_b_oe_n),
        .sram_b_cke_n    (sram_b_cke_n),
        .sram_b_bw_n     (sram_b_bw_n),
        .spi_sclk        (spi_sclk),
        .spi_cs_n        (spi_cs_n),
        .spi_mosi        (spi_mosi),
        .spi_miso        (spi_miso)
    );

    // CAPTURE FILE
    int capture = 0;

    task automatic fail(input string message);
        $display("TB ERROR %s", message);
        if (capture != 0) begin
            $fdisplay(capture, "ERROR %s", message);
            $fflush(capture);
        end
        $finish;
    endtask

    // STIMULUS
    // Slots, initial tables, commits and disturbances prepared by scenario.py.
    typedef struct {
        logic [35:0] frame [LINKS];
        logic [5:0]  missing;           // link not aligned: an all-zero frame is sent
    } slot_t;

    typedef struct {
        int          id;
        int          start;             // case slot from which the job may start
        string       kind;              // road, fit, rank
        int          select;
        logic [21:0] address;
        logic [159:0] data;
    } commit_t;

    typedef struct {
        int          id;
        int          slot;              // case slot before which the disturbance happens
        string       kind;              // core, link, link_left, link_right, resync, control, clock_low,
                                        // clock_high, rank_reset, core_hold, left_hold, the three *_in_flight
        int          argument;
        int          shift;             // ps added before the closing bit of the reset write
    } pause_t;

    slot_t   slots [$];
    commit_t commits [$];
    pause_t  pauses [$];
    int      config_eta = 0, config_parity = 0, config_left = 8'h10, config_right = 8'hF0;
    int      road_select [$];
    int      road_address [$];
    int      road_value [$];
    int      fit_mode [$];
    logic [143:0] fit_value [$];
    string   rank_file = "";
    int      neutral_select = 0, neutral_address = 255, neutral_value = 1;   // a road entry and its value
    logic [21:0] neutral_rank_address = '0;
    logic [17:0] neutral_rank_value = '0;

    // Filler of the crossings from each strike to the resume: one station link whose labels are
    // off by a slot, and station links that send nothing for a while after the strike.
    int      lag_link = -1, lag_offset = 0;
    int      dark_mask = 0, dark_crossings = 0;

    // Busy filler from each pause to the running output: a SEG1 in busy_percent % of the crossings
    // of each station link and in every crossing of the links in busy_mask, and SEG2 frames in
    // the crossings left.
    int      busy_percent = -1, busy_mask = 0;

    task automatic read_stimulus();
        int    fd, count, n;
        string line, word;
        fd = $fopen(stimulus_path, "r");
        if (fd == 0)
            fail($sformatf("cannot open stimulus %s", stimulus_path));
        while ($fgets(line, fd) != 0) begin
            if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n")
                continue;
            count = $sscanf(line, "%s", word);
            if (word == "slot") begin
                slot_t       item;
                int          number;
                logic [35:0] f [LINKS];
                logic [5:0]  mask;
                count = $sscanf(line, "slot %d %h %h %h %h %h %h %h", number, mask,
                                f[0], f[1], f[2], f[3], f[4], f[5]);
                if (count != 8 || number != slots.size())
                    fail($sformatf("stimulus line '%s'", line));
                item.frame = f;
                item.missing = mask;
                slots.push_back(item);
            end else if (word == "config") begin
                if ($sscanf(line, "config %d %d %d %d", config_eta, config_parity, config_left, config_right) != 4)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "road") begin
                int select, address, value;
                if ($sscanf(line, "road %d %d %h", select, address, value) != 3)
                    fail($sformatf("stimulus line '%s'", line));
                road_select.push_back(select);
                road_address.push_back(address);
                road_value.push_back(value);
            end else if (word == "fit") begin
                int mode;
                logic [143:0] value;
                if ($sscanf(line, "fit %d %h", mode, value) != 2)
                    fail($sformatf("stimulus line '%s'", line));
                fit_mode.push_back(mode);
                fit_value.push_back(value);
            end else if (word == "neutral") begin
                if ($sscanf(line, "neutral %d %d %h %h %h", neutral_select, neutral_address, neutral_value,
                            neutral_rank_address, neutral_rank_value) != 5)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "rankfile") begin
                if ($sscanf(line, "rankfile %s", rank_file) != 1)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "commit") begin
                commit_t item;
                item.data = '0;
                if ($sscanf(line, "commit %d %d %s %d %h %h", item.id, item.start, item.kind,
                            item.select, item.address, item.data) != 6)
                    fail($sformatf("stimulus line '%s'", line));
                commits.push_back(item);
            end else if (word == "pause") begin
                pause_t item;
                if ($sscanf(line, "pause %d %d %s %d %d", item.id, item.slot, item.kind, item.argument,
                            item.shift) != 5 || item.shift < 0 || item.shift >= 4 * CROSSING)
                    fail($sformatf("stimulus line '%s'", line));
                pauses.push_back(item);
            end else if (word == "lag") begin
                if ($sscanf(line, "lag %d %d", lag_link, lag_offset) != 2 || lag_link < 0 || lag_link > 3)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "busy") begin
                if ($sscanf(line, "busy %d %h", busy_percent, busy_mask) != 2 || busy_percent < 0 ||
                    busy_percent > 100 || busy_mask > 15)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "dark") begin
                if ($sscanf(line, "dark %h %d", dark_mask, dark_crossings) != 2 || dark_mask > 15)
                    fail($sformatf("stimulus line '%s'", line));
            end else if (word == "end") begin
                break;
            end else begin
                fail($sformatf("stimulus line '%s'", line));
            end
        end
        if (word != "end")
            fail("stimulus has no end line");
        $fclose(fd);
    endtask

    // RANDOM DRAWS
    int unsigned random_state;

    function automatic int unsigned draw();
        random_state = random_state * 32'd1664525 + 32'd1013904223;
        return random_state ^ (random_state >> 15);
    endfunction

    // FRAMES
    function automatic logic [6:0] crc7(input logic [28:0] body);
        logic [6:0] crc;
        crc = 7'h7F;
        for (int index = 28; index >= 0; index--) begin
            bit feedback;
            feedback = crc[6] ^ body[index];
            crc = {crc[5:0], 1'b0};
            if (feedback)
                crc = crc ^ 7'h09;
        end
        return crc;
    endfunction

    function automatic logic [35:0] station_frame(input int kind, input int station, input int phi,
                                                  input int bend, input int quality, input int label);
        logic [28:0] body;
        body = {kind[1:0], 2'(station - 1), phi[11:0], bend[4:0], quality[2:0], label[3:0], 1'b0};
        return {body, crc7(body)};
    endfunction

    function automatic logic [35:0] empty_frame(input int station, input longint label);
        return station_frame(0, station, 12'hA3A, 5'h06, 1, int'(label & 15));
    endfunction

    function automatic logic [35:0] idle_frame(input longint label, input bit flagged);
        if (flagged)
            return station_frame(3, 1, 12'hDAD, 5'h19, 0, int'(label & 15));
        return station_frame(3, 1, 12'hED9, 5'h13, 6, int'(label & 15));
    endfunction

    // CROSSINGS AND PLAYBACK
    // Filler crossings carry EMPTY frames with the running label. Noisy filler adds SEG1 frames so
    // that a disturbance meets a busy pipeline. The case resumes only on a crossing whose label
    // equals its slot number modulo 16.
    localparam int BRINGUP = 0, PLAYING = 1, NOISY = 2, QUIET = 3, FINISHED = 4;
    localparam longint STRIKE = 16;    // crossings from a pause to its disturbance

    longint crossing        = -1;
    longint crossing_start  = 0;
    int     state           = BRINGUP;
    int     next_slot       = 0;
    int     play_slot       = -1;      // case slot of the current crossing, -1 for filler
    longint resume_crossing = -1;
    int     pause_index     = 0;       // next pause in slot order
    int     pause_trigger   = -1;      // index of a pause waiting for its action
    longint pause_crossing  = 0;       // crossing at which the paused slot would have played
    event   crossing_event;

    logic [35:0] link_frame [LINKS];

    longint start_at = -1;             // crossing of case slot 0
    bit     plant_input = 1'b0;

    // After a resync_bad strike every ninth filler frame on the station links has a bad CRC-7 and
    // a wrong label. A receiver locks at the end of a run of eight good frames, so the first frame
    // it delivers after the resync is a bad one.
    longint bad_filler_from = -1;

    longint lag_from = -1;             // strike of the pause whose filler the lag and dark rules change
    longint quiet_from = -1;           // noisy filler turns quiet here while a held reset runs

    // BUSY FILLER
    // A second segment of crossing L waits for a crossing without a first segment and is
    // discarded after slot L+8, as a sender does.
    longint busy_from = -1;
    longint busy_held [4][16];
    int     busy_head [4] = '{0, 0, 0, 0};
    int     busy_tail [4] = '{0, 0, 0, 0};
    longint busy_crossings = 0;
    longint busy_empty [4] = '{0, 0, 0, 0};
    longint busy_second [4] = '{0, 0, 0, 0};

    function automatic void log_busy();
        $fdisplay(capture, "BUSY %0d %0d %0d %0d %0d %0d %0d %0d %0d", busy_crossings, busy_empty[0], busy_empty[1],
                  busy_empty[2], busy_empty[3], busy_second[0], busy_second[1], busy_second[2], busy_second[3]);
    endfunction

    function automatic logic [35:0] busy_frame(input int link);
        logic [35:0] frame;
        while (busy_head[link] != busy_tail[link] && crossing - busy_held[link][busy_head[link] % 16] > 8)
            busy_head[link]++;
        if (busy_mask[link] || draw() % 100 < busy_percent) begin
            if (draw() % 100 < 20) begin
                busy_held[link][busy_tail[link] % 16] = crossing;
                busy_tail[link]++;
            end
            return station_frame(1, link + 1, int'(draw() % 4096), int'(draw() % 32), int'(draw() % 8),
                                 int'(crossing & 15));
        end
        if (busy_head[link] != busy_tail[link]) begin
            frame = station_frame(2, link + 1, int'(draw() % 4096), int'(draw() % 32), int'(draw() % 8),
                                  int'(busy_held[link][busy_head[link] % 16] & 15));
            busy_head[link]++;
            busy_second[link]++;
            return frame;
        end
        busy_empty[link]++;
        return empty_frame(link + 1, crossing);
    endfunction

    function automatic void choose_frames();
        play_slot = -1;
        if (state == BRINGUP && crossing == start_at) begin
            state = PLAYING;
            if (capture != 0)
                $fdisplay(capture, "START %0d %0d", crossing, $time);
        end
        if (resume_crossing >= 0 && crossing == resume_crossing) begin
            if ((crossing & 15) != (next_slot & 15))
                $fatal(1, "resume crossing %0d does not carry the label of slot %0d", crossing, next_slot);
            state = PLAYING;
            bad_filler_from = -1;
            lag_from = -1;
            quiet_from = -1;
            resume_crossing = -1;
            pause_trigger = -1;
            pause_index++;
        end
        if (state == PLAYING && pause_index < pauses.size() && pauses[pause_index].slot == next_slot) begin
            state = NOISY;
            pause_trigger = pause_index;
            pause_crossing = crossing;
            lag_from = crossing + STRIKE;
            if (busy_percent >= 0)
                busy_from = crossing;
        end
        if (state == PLAYING && next_slot >= slots.size())
            state = FINISHED;
        if (state == NOISY && quiet_from >= 0 && crossing >= quiet_from)
            state = QUIET;

        if (state == PLAYING) begin
            play_slot = next_slot;
            for (int link = 0; link < LINKS; link++)
                link_frame[link] = slots[next_slot].missing[link] ? 36'd0 : slots[next_slot].frame[link];
            // planted fault for the self-test of the input check
            if (plant_input && next_slot == 100) begin
                link_frame[0][20] = ~link_frame[0][20];
                link_frame[0][6:0] = crc7(link_frame[0][35:7]);
            end
            next_slot++;
        end else begin
            for (int link = 0; link < 4; link++) begin
                link_frame[link] = empty_frame(link + 1, crossing);
                if (state == NOISY && draw() % 100 < noise_percent)
                    link_frame[link] = station_frame(1, link + 1, int'(draw() % 4096), int'(draw() % 32),
                                                     int'(draw() % 8), int'(crossing & 15));
            end
            if (busy_from >= 0) begin
                for (int link = 0; link < 4; link++)
                    link_frame[link] = busy_frame(link);
                busy_crossings++;
                if (capture != 0 && busy_crossings % 1024 == 0)
                    log_busy();
            end
            if (bad_filler_from >= 0 && crossing >= bad_filler_from && (crossing - bad_filler_from) % 9 == 8)
                for (int link = 0; link < 4; link++) begin
                    link_frame[link] = empty_frame(link + 1, crossing + 5);
                    link_frame[link][6:0] = ~link_frame[link][6:0];
                end
            if (lag_from >= 0 && crossing >= lag_from) begin
                if (lag_link >= 0)
                    link_frame[lag_link] = empty_frame(lag_link + 1, crossing + lag_offset);
                for (int link = 0; link < 4; link++)
                    if (dark_mask[link] && crossing < lag_from + dark_crossings)
                        link_frame[link] = 36'd0;
            end
            for (int link = 4; link < LINKS; link++)
                link_frame[link] = idle_frame(crossing - 1, state == BRINGUP);
        end
    endfunction

    // LINK DRIVERS
    // Each pair keeps its own queue of frame nibbles, so a phase beyond the crossing edge and a
    // drift between frames are both handled by absolute bit times.
    localparam int PAIRS_IN = 18;        // station 0..11, neighbor 12..17

    // Rings rather than arrays of queues: an unpacked array of queues indexed from generate
    // blocks mixed up its elements in this Verilator release.
    localparam int RING = 8;

    longint      pair_skew [PAIRS_IN];
    longint      seen_delay [PAIRS_IN];
    longint      ring_time [PAIRS_IN][RING];
    longint      ring_shift [PAIRS_IN][RING];   // from the pair's phase to the late end of the window
    logic [11:0] ring_bits [PAIRS_IN][RING];
    int          ring_tail [PAIRS_IN];
    event        frames_pushed;

    function automatic longint drift_of(input int pair, input longint at);
        longint position, half;
        if (drift_ps == 0 || pair / 3 != drift_link)
            return 0;
        position = at % drift_cross;
        half = drift_cross / 2;
        // triangle from 0 up to drift_ps and back
        if (position < half)
            return (drift_ps * position) / half;
        return (drift_ps * (drift_cross - position)) / half;
    endfunction

    function automatic void push_frames();
        for (int pair = 0; pair < PAIRS_IN; pair++) begin
            int          link, lane;
            logic [35:0] frame;
            logic [11:0] bits;
            link  = pair / 3;
            lane  = pair % 3;
            frame = link_frame[link];
            for (int word = 0; word < 3; word++)
                for (int index = 0; index < 4; index++)
                    bits[11 - 4 * word - index] = frame[35 - 12 * word - (11 - 4 * lane - 3) - index];
            ring_time[pair][ring_tail[pair] % RING] = crossing_start + phase_ps + pair_skew[pair] + drift_of(pair, crossing);
            ring_bits[pair][ring_tail[pair] % RING] = bits;
            ring_shift[pair][ring_tail[pair] % RING] = seen_delay[pair];
            ring_tail[pair]++;
        end
        -> frames_pushed;
    endfunction

    logic [PAIRS_IN-1:0] pins_in = '0;

    assign station_rx  = pins_in[11:0];
    assign neighbor_rx = pins_in[17:12];

    for (genvar pair = 0; pair < PAIRS_IN; pair++) begin : driver
        initial begin
            longint      start;
            logic [11:0] bits;
            int          head;
            head = 0;
            forever begin
                if (head == ring_tail[pair])
                    @(frames_pushed);
                if (head == ring_tail[pair])
                    continue;
                if (ring_tail[pair] - head >= RING)
                    $fatal(1, "driver %0d ring overflow", pair);
                start = ring_time[pair][head % RING];
                bits  = ring_bits[pair][head % RING];
                head++;
                for (int index = 0; index < 12; index++) begin
                    longint due;
                    due = start + (index * CROSSING) / 12;
                    if (due > $time)
                        #(due - $time);
                    pins_in[pair] = bits[11 - index];
                end
            end
        end
    end

    // PHASE SPREAD
    // With +spread_seed every resync gives each input pair its own phase, drawn from the input
    // phase window with a generator of its own. The draw puts one pair of the station link with
    // index (seed + k) mod 4 at each end of the window, k counting the resyncs of the run, so every
    // draw reaches the late end and one link spans the window.
    int unsigned spread_state;
    int          spread_draws = 0;

    function automatic int unsigned spread_draw();
        spread_state = spread_state * 32'd1664525 + 32'd1013904223;
        return spread_state ^ (spread_state >> 15);
    endfunction

    function automatic void spread_phases(input int pause_id);
        int link, early_pair, late_pair;
        string line;
        for (int pair = 0; pair < PAIRS_IN; pair++)
            pair_skew[pair] = longint'(spread_draw() % (spread_early_ps + spread_late_ps + 1)) - spread_early_ps;
        link = (spread_seed + spread_draws) % 4;
        early_pair = 3 * link + (spread_seed + spread_draws) % 3;
        late_pair = 3 * link + (spread_seed + spread_draws + 1) % 3;
        pair_skew[early_pair] = -spread_early_ps;
        pair_skew[late_pair] = spread_late_ps;
        for (int pair = 0; pair < PAIRS_IN; pair++)
            seen_delay[pair] = spread_late_ps - pair_skew[pair];
        line = $sformatf("SPREAD %0d %0d %0d %0d", spread_draws, pause_id, $time, crossing);
        for (int pair = 0; pair < PAIRS_IN; pair++)
            line = {line, $sformatf(" %0d", pair_skew[pair])};
        $fdisplay(capture, "%s", line);
        spread_draws++;
    endfunction

    // With a spread the input monitors watch a copy of each pair's bits shifted to the late end of
    // the window, so they recover the frames of pairs on different phases. Verilator 5.046 drops a
    // nonblocking assignment with a variable intra-assignment delay, so the copy has drivers of its own.
    logic [PAIRS_IN-1:0] pins_copy = '0;
    wire  [PAIRS_IN-1:0] pins_seen = spread_seed == 0 ? pins_in : pins_copy;

    for (genvar pair = 0; pair < PAIRS_IN; pair++) begin : copy_driver
        initial begin
            longint      start;
            logic [11:0] bits;
            int          head;
            head = 0;
            wait (spread_seed != 0);
            forever begin
                if (head == ring_tail[pair])
                    @(frames_pushed);
                if (head == ring_tail[pair])
                    continue;
                start = ring_time[pair][head % RING] + ring_shift[pair][head % RING];
                bits  = ring_bits[pair][head % RING];
                head++;
                for (int index = 0; index < 12; index++) begin
                    longint due;
                    due = start + (index * CROSSING) / 12;
                    if (due > $time)
                        #(due - $time);
                    pins_copy[pair] = bits[11 - index];
                end
            end
        end
    end

    // CLOCKS
    // The machine clock can stop at either level. A crossing starts at each rising edge.
    bit     machine_stop       = 1'b0;
    bit     machine_stop_level = 1'b0;
    bit     machine_stopped    = 1'b0;

    function automatic void start_crossing(input longint lead);
        crossing++;
        crossing_start = $time + lead;
        choose_frames();
        push_frames();
        if (capture != 0)
            $fdisplay(capture, "X %0d %0d %0d", crossing, crossing_start, play_slot);
        -> crossing_event;
    endfunction

    // A frame that starts before the clock edge must be queued before it, so with a negative
    // phase each crossing is started that much ahead of its rising edge. The edges stay on the
    // times of a run at phase 0, one crossing later, because the PLL model's output phase moved
    // by 66 ps when they were shifted by 4.1 ns.
    initial begin : machine_clock
        longint lead;
        wait (capture != 0);
        lead = phase_ps < 0 ? -phase_ps : 0;
        if (spread_seed != 0 && lead < spread_early_ps)
            lead = spread_early_ps;
        if (lead > 0)
            #(CROSSING - lead);
        forever begin
            if (machine_stop && machine_stop_level == 1'b0) begin
                machine_stopped = 1'b1;
                wait (!machine_stop);
                machine_stopped = 1'b0;
            end
            if (lead == 0) begin
                clk_machine = 1'b1;
                start_crossing(0);
            end else begin
                start_crossing(lead);
                #(lead);
                clk_machine = 1'b1;
            end
            #(CROSSING / 2);
            if (machine_stop && machine_stop_level == 1'b1) begin
                machine_stopped = 1'b1;
                wait (!machine_stop);
                machine_stopped = 1'b0;
                #(CROSSING / 2);
            end
            clk_machine = 1'b0;
            #(CROSSING / 2 - lead);
        end
    end

    // The oscillator drifts as a triangle of osc_ppm over 200 us when asked to.
    initial begin : oscillator
        real half, offset, position;
        longint cycle;
        cycle = 0;
        forever begin
            offset = 0.0;
            if (osc_ppm != 0) begin
                position = ((cycle % 5000) - 2500) / 2500.0;
                offset = osc_ppm * 1.0e-6 * (1.0 - 2.0 * (position < 0.0 ? -position : position));
            end
            half = 20000.0 * (1.0 + offset);
            clk_osc = 1'b1;
            #(half);
            clk_osc = 1'b0;
            #(half);
            cycle++;
        end
    end

    // OUTPUT RECEIVERS
    tb_monitor #(.PAIRS(6), .NAME("S")) sorter_monitor   (.pins(sorter_tx));
    tb_monitor #(.PAIRS(4), .NAME("M")) match_monitor    (.pins(match_tx));
    tb_monitor #(.PAIRS(3), .NAME("L")) left_monitor     (.pins(neighbor_tx[2:0]));
    tb_monitor #(.PAIRS(3), .NAME("R")) right_monitor    (.pins(neighbor_tx[5:3]));

    // Receivers on two of the testbench's own inputs check the drivers.
    tb_monitor #(.PAIRS(3), .NAME("I")) station_input    (.pins(pins_seen[2:0]));
    tb_monitor #(.PAIRS(3), .NAME("J")) neighbor_input   (.pins(pins_seen[14:12]));

    // Running output: the sorter link has sent unflagged frames for this many crossings in a row.
    int running_frames = 0;

    always @(sorter_monitor.frames) begin
        logic [71:0] frame;
        frame = sorter_monitor.last_frame;
        if (frame[48] == 1'b1 && frame[14:12] == 3'b111)
            running_frames = 0;
        else
            running_frames++;
    end

    // SRAMS
    // The board side and the memory side of each data bus are separate nets joined here, so the
    // board's drive is known even while the memory drives. Every cycle the join lets go of the
    // board side for 1 ps, 200 ps after the SRAM clock edge, to look for the board's drivers.
    wire [17:0] memory_a_dq, memory_b_dq;
    logic [17:0] board_a_drive = '0, board_b_drive = '0;
    logic [17:0] board_a_value = '0, board_b_value = '0;
    bit probe_a = 1'b0, probe_b = 1'b0;

    nobl_sram sram_a (
        .clk (sram_a_clk), .addr (sram_a_addr), .adv_ld_n (sram_a_adv_ld_n), .we_n (sram_a_we_n),
        .ce_n (sram_a_ce_n), .oe_n (sram_a_oe_n), .cke_n (sram_a_cke_n), .bw_n (sram_a_bw_n),
        .dq (memory_a_dq), .fpga_oe (|board_a_drive)
    );

    nobl_sram sram_b (
        .clk (sram_b_clk), .addr (sram_b_addr), .adv_ld_n (sram_b_adv_ld_n), .we_n (sram_b_we_n),
        .ce_n (sram_b_ce_n), .oe_n (sram_b_oe_n), .cke_n (sram_b_cke_n), .bw_n (sram_b_bw_n),
        .dq (memory_b_dq), .fpga_oe (|board_b_drive)
    );

    wire memory_a_drives = sram_a.sram_drives && !probe_a;
    wire memory_b_drives = sram_b.sram_drives && !probe_b;

    // A comparison with z is resolved only on a constant bit select of the net in Verilator.
    wire [17:0] board_a_released, board_b_released;

    for (genvar index = 0; index < 18; index++) begin : data_join
        assign board_a_released[index] = sram_a_dq[index] === 1'bz;
        assign board_b_released[index] = sram_b_dq[index] === 1'bz;
        assign sram_a_dq[index]   = memory_a_drives ? sram_a.drive_value[index] : 1'bz;
        assign sram_b_dq[index]   = memory_b_drives ? sram_b.drive_value[index] : 1'bz;
        assign memory_a_dq[index] = board_a_drive[index] ? board_a_value[index] : 1'bz;
        assign memory_b_dq[index] = board_b_drive[index] ? board_b_value[index] : 1'bz;
    end

    // The board side is read 1 ps after any change, so zero-time steps of the join never reach the
    // contention monitor.
    task automatic sample_board_a();
        board_a_drive = ~board_a_released;
        board_a_value = sram_a_dq;
    endtask

    task automatic sample_board_b();
        board_b_drive = ~board_b_released;
        board_b_value = sram_b_dq;
    endtask

    always @(sram_a_dq or board_a_released or memory_a_drives) begin
        #1;
        if (!memory_a_drives)
            sample_board_a();
    end

    always @(sram_b_dq or board_b_released or memory_b_drives) begin
        #1;
        if (!memory_b_drives)
            sample_board_b();
    end

    always @(posedge sram_a_clk) begin
        #200;
        if (sram_a.sram_drives) begin
            probe_a = 1'b1;
            #1;
            sample_board_a();
            probe_a = 1'b0;
        end
    end

    always @(posedge sram_b_clk) begin
        #200;
        if (sram_b.sram_drives) begin
            probe_b = 1'b1;
            #1;
            sample_board_b();
            probe_b = 1'b0;
        end
    end

    // Unwritten words get the default content on their first read, so the models need no
    // 4M-word preload. Addresses are sampled mid-cycle, a full cycle before the read fetch.
    bit known_a [int unsigned];
    bit known_b [int unsigned];

    function automatic logic [17:0] default_word(input logic [21:0] address);
        return {11'd0, address[6:0] ^ address[13:7] ^ address[20:14] ^ {6'd0, address[21]}};
    endfunction

    always @(negedge sram_a_clk)
        if (sram_a_cke_n === 1'b0 && sram_a_adv_ld_n === 1'b0 && sram_a_ce_n === 1'b0 && !$isunknown(sram_a_addr)) begin
            if (sram_a_we_n === 1'b1 && !known_a.exists(32'(sram_a_addr)))
                sram_a.load_word(sram_a_addr, default_word(sram_a_addr));
            known_a[32'(sram_a_addr)] = 1'b1;
        end

    always @(negedge sram_b_clk)
        if (sram_b_cke_n === 1'b0 && sram_b_adv_ld_n === 1'b0 && sram_b_ce_n === 1'b0 && !$isunknown(sram_b_addr)) begin
            if (sram_b_we_n === 1'b1 && !known_b.exists(32'(sram_b_addr)))
                sram_b.load_word(sram_b_addr, default_word(sram_b_addr));
            known_b[32'(sram_b_addr)] = 1'b1;
        end

    task automatic preload_ranks();
        int fd, words;
        logic [21:0] address;
        logic [17:0] data;
        if (rank_file == "")
            return;
        fd = $fopen(rank_file, "r");
        if (fd == 0)
            fail($sformatf("cannot open %s", rank_file));
        words = 0;
        while ($fscanf(fd, "%h %h\n", address, data) == 2) begin
            sram_a.load_word(address, data);
            sram_b.load_word(address, data);
            known_a[32'(address)] = 1'b1;
            known_b[32'(address)] = 1'b1;
            words++;
        end
        $fclose(fd);
        $fdisplay(capture, "RANKS %0d", words);
    endtask

    task automatic sram_word(input bit memory_b, input logic [21:0] address, output logic [17:0] data);
        if (memory_b)
            sram_b.read_word(address, data);
        else
            sram_a.read_word(address, data);
    endtask

    // SPI MASTER
    // Mode 0: MOSI changes while SCLK is low, both sides sample on the rising edge.
    bit spi_busy = 1'b0;

    task automatic spi_claim();
        while (spi_busy)
            @(negedge spi_busy);
        spi_busy = 1'b1;
    endtask

    task automatic spi_release();
        spi_busy = 1'b0;
    endtask

    // A transaction may hold SCLK low before its last bit until a given crossing or case slot,
    // which places the moment it takes effect on that crossing, and then by spi_hold_shift ps more.
    longint spi_hold_until = -1;
    int     spi_hold_slot = -1;        // case slot whose crossing edge the last bit waits for
    longint spi_hold_shift = 0;
    longint spi_last_edge = 0;         // time at which the last bit of a transaction was sampled

    task automatic spi_shift(input int bits, input logic [63:0] out, output logic [63:0] in);
        in = '0;
        spi_cs_n = 1'b0;
        #(spi_ps / 2);
        for (int index = bits - 1; index >= 0; index--) begin
            spi_mosi = out[index];
            if (index == 0 && spi_hold_until >= 0) begin
                while (crossing < spi_hold_until)
                    @(crossing_event);
                spi_hold_until = -1;
            end
            if (index == 0 && spi_hold_slot >= 0) begin
                while (next_slot <= spi_hold_slot && state != FINISHED)
                    @(crossing_event);
                spi_hold_slot = -1;
            end
            if (index == 0 && spi_hold_shift > 0) begin
                #(spi_hold_shift);
                spi_hold_shift = 0;
            end
            #(spi_ps / 2);
            spi_sclk = 1'b1;
            spi_last_edge = $time;
            in = {in[62:0], spi_miso === 1'b1};
            #(spi_ps / 2);
            spi_sclk = 1'b0;
        end
        #(spi_ps / 2);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(spi_ps);
    endtask

    task automatic spi_write_raw(input logic [15:0] address, input logic [31:0] data);
        logic [63:0] ignored;
        spi_shift(56, {8'd0, SPI_WRITE, address, data}, ignored);
    endtask

    task automatic spi_read_raw(input logic [15:0] address, output logic [31:0] data);
        logic [63:0] returned;
        spi_shift(64, {SPI_READ, address, 8'd0, 32'd0}, returned);
        data = returned[31:0];
    endtask

    task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
        spi_claim();
        spi_write_raw(address, data);
        spi_release();
    endtask

    task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
        spi_claim();
        spi_read_raw(address, data);
        spi_release();
    endtask

    function automatic longint write_crossings();
        return (56 * longint'(spi_ps) + 4 * longint'(spi_ps)) / CROSSING + 1;
    endfunction

    // TABLES
    task automatic table_stage(input int select, input int address, input logic [159:0] data, input int words);
        spi_write_raw(REG_TABLE_SELECT, 32'(select));
        spi_write_raw(REG_TABLE_ADDRESS, 32'(address));
        for (int word = 0; word < words; word++)
            spi_write_raw(REG_TABLE_DATA0 + 16'(word), data[32 * word +: 32]);
    endtask

    task automatic wait_status_clear(input int position, input string what);
        logic [31:0] status;
        for (int attempt = 0; attempt < 200; attempt++) begin
            spi_read_raw(REG_STATUS, status);
            if (!status[position])
                return;
        end
        $fdisplay(capture, "ERROR %s still pending after 200 status reads", what);
    endtask

    task automatic table_commit_now(input int select, input int address, input logic [159:0] data,
                                    output logic [31:0] result, output longint written_slot);
        table_stage(select, address, data, select == 5 ? 5 : 1);
        spi_write_raw(REG_TABLE_COMMIT, 32'd1);
        written_slot = play_slot >= 0 ? longint'(play_slot) : -1;
        wait_status_clear(STATUS_TABLE_PENDING, "table commit");
        spi_read_raw(REG_COMMIT_STATUS, result);
    endtask

    task automatic rank_commit_now(input logic [21:0] address, input logic [17:0] data,
                                   output logic [31:0] result, output longint written_slot);
        spi_write_raw(REG_RANK_ADDRESS, 32'(address));
        spi_write_raw(REG_RANK_DATA, 32'(data));
        spi_write_raw(REG_RANK_COMMIT, 32'd1);
        written_slot = play_slot >= 0 ? longint'(play_slot) : -1;
        wait_status_clear(STATUS_RANK_PENDING, "rank commit");
        spi_read_raw(REG_RANK_STATUS, result);
    endtask

    // SELECTION TICKS
    // The selection and the fits hold every stage register for two ticks, and the held picks
    // take their rank fields in the P5 tick and their fitted values in the P4 tick from
    // registers of the previous passes. Passes must therefore start two ticks apart, and the
    // P4 and P5 ticks must never coincide.
`ifdef TB_PROBE_SELECTION
    always @(posedge `TB_PROBE_SELECTION.clk)
        if (`TB_PROBE_SELECTION.stage_p4 && `TB_PROBE_SELECTION.stage_p5)
            fail("P4 and P5 ticks coincide in the selection");
`endif

    // Initial road and fit contents are written through hierarchical paths when the include file
    // for the board is present, because over the register bus they take about 20 ms.
`ifdef TB_TABLE_BACKDOOR
    `include "table_backdoor.svh"
`endif

    task automatic load_tables();
        logic [31:0] result;
        longint      slot;
        if (table_load == "none") begin
            $fdisplay(capture, "TABLES none");
        end else if (table_load == "backdoor") begin
`ifdef TB_TABLE_BACKDOOR
            backdoor_go = 1'b1;
            #1000;
            $fdisplay(capture, "TABLES backdoor %0d %0d", road_select.size(), fit_mode.size());
`else
            fail("table_load=backdoor without table_backdoor.svh for this board");
`endif
        end else begin
            spi_claim();
            foreach (road_select[entry]) begin
                table_commit_now(road_select[entry], road_address[entry], 160'(road_value[entry]), result, slot);
                if (!result[8])
                    fail($sformatf("road load %0d not acknowledged", entry));
            end
            foreach (fit_mode[entry]) begin
                table_commit_now(5, fit_mode[entry], 160'(fit_value[entry]), result, slot);
                if (!result[8])
                    fail($sformatf("fit load %0d not acknowledged", entry));
            end
            spi_release();
            $fdisplay(capture, "TABLES spi %0d %0d", road_select.size(), fit_mode.size());
        end
    endtask

    // COMMITS IN TRAFFIC
    initial begin : commit_runner
        logic [31:0] result;
        longint      slot;
        wait (capture != 0 && state == PLAYING);
        foreach (commits[index]) begin
            commit_t job;
            job = commits[index];
            while (!(state == PLAYING && next_slot >= job.start))
                @(crossing_event);
            spi_claim();
            if (job.kind == "rank") begin
                rank_commit_now(job.address, job.data[17:0], result, slot);
            end else begin
                table_commit_now(job.select, int'(job.address), job.data, result, slot);
            end
            spi_release();
            $fdisplay(capture, "COMMIT %0d %s %08h %0d %0d", job.id, job.kind, result, slot, crossing);
        end
        $fdisplay(capture, "COMMITS DONE");
    end

    // READINESS
    // The output counts as running after 64 unflagged sorter frames in a row seen from the call on
    // and a STATUS read that shows the output running, every link aligned and the machine clock as
    // the reference. The board also runs on its local reference before the machine clock qualifies.
    // Registers that tell why the output does not run, logged before a time-out.
    task automatic diagnose();
        logic [31:0] value;
        spi_read(REG_STATUS, value);
        $fdisplay(capture, "DIAG STATUS %08h", value);
        for (int link = 0; link < LINKS; link++) begin
            logic [31:0] taps;
            spi_read(REG_LINK_FIRST + 16'(2 * link), taps);
            spi_read(REG_LINK_FIRST + 16'(2 * link + 1), value);
            $fdisplay(capture, "DIAG LINK %0d taps %06h align %08h", link, taps, value);
        end
    endtask

    task automatic wait_running(input longint earliest, input string what);
        longint      limit, report;
        int          seen;
        logic [31:0] status;
        limit = crossing + longint'(bringup_us) * 40;
        report = crossing + 4000;
        seen = sorter_monitor.frames;
        forever begin
            while (crossing < earliest || running_frames < 64 || sorter_monitor.frames - seen < 64) begin
                @(crossing_event);
                if (crossing >= report) begin
                    report = crossing + 4000;
                    if (!spi_busy)
                        log_status($sformatf("waiting_%s", what));
                end
                if (crossing > limit) begin
                    diagnose();
                    fail($sformatf("%s: sorter output not running after %0d us", what, bringup_us));
                end
            end
            spi_read(REG_STATUS, status);
            if (status[STATUS_RUNNING] && status[STATUS_ALIGNED] && !status[STATUS_LOCAL])
                break;
            if (crossing > limit) begin
                diagnose();
                fail($sformatf("%s: STATUS %08h after %0d us", what, status, bringup_us));
            end
        end
    endtask

    function automatic longint resume_after(input longint earliest, input int slot);
        longint candidate;
        candidate = earliest;
        while ((candidate & 15) != (slot & 15))
            candidate++;
        return candidate;
    endfunction

    // DISTURBANCES
    // Each pause stops the case at its slot and sends noisy filler, so the disturbance meets a
    // busy pipeline after the outputs of the complete passes have left. It strikes at crossing
    // pause_crossing + 16, the filler turns quiet, and the case resumes on a crossing with the
    // slot's label once the sorter output has run again for 64 crossings.
    task automatic wait_crossing(input longint target);
        while (crossing < target)
            @(crossing_event);
    endtask

    task automatic wait_pause();
        while (pause_trigger < 0)
            @(crossing_event);
    endtask

    task automatic log_status(input string when);
        logic [31:0] status;
        spi_read(REG_STATUS, status);
        $fdisplay(capture, "STATUS %s %08h %0d %0d", when, status, crossing, $time);
    endtask

    // COUNTER SNAPSHOTS
    // With counter_snapshots the filler turns quiet at the pause, and the counters are read once
    // the sources have settled, before and after each disturbance.
    task automatic read_counter_set(input string tag);
        logic [31:0] value [8];
        spi_claim();
        for (int link = 0; link < LINKS; link++)
            if (counter_links[link]) begin
                for (int counter = 0; counter < 8; counter++)
                    spi_read_raw(REG_COUNTER_FIRST + 16'(8 * link + counter), value[counter]);
                $fdisplay(capture, "COUNTERS %s %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", tag, link, crossing,
                          value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
            end
        spi_release();
    endtask

    task automatic wait_strike(input pause_t pause);
        if (!counter_snapshots) begin
            wait_crossing(pause_crossing + STRIKE);
            return;
        end
        state = QUIET;
        wait_crossing(crossing + 80);
        read_counter_set($sformatf("before_%0d", pause.id));
    endtask

    // LINK_ALIGN of the station links, read while they scan after a resync and again once the
    // output runs.
    bit read_alignment = 1'b0;

    task automatic alignment_reads(input int id, input string when);
        logic [31:0] value;
        for (int link = 0; link < 4; link++) begin
            spi_read(REG_LINK_FIRST + 16'(2 * link + 1), value);
            $fdisplay(capture, "ALIGN %0d %s %0d %08h %0d %0d", id, when, link, value, $time, crossing);
        end
    endtask

    // A register-bus reset: the assert write is shifted ahead and takes effect at the strike.
    // The release write is followed at once by an access to the domain that was reset. With a
    // hold in crossings the release write follows the assert write at once, and its last bit is
    // held until that many crossings after the strike, so holds down to one write time (5.8 us)
    // can be made.
    task automatic domain_reset(input pause_t pause, input logic [31:0] bits, input longint hold = 0);
        logic [31:0] status, result, previous;

        // stage an entry that holds its present value, for the access after the release
        spi_claim();
        if (bits[CONTROL_CORE]) begin
            table_stage(neutral_select, neutral_address, 160'(neutral_value), 1);
            spi_read_raw(REG_COMMIT_STATUS, previous);
        end else begin
            spi_write_raw(REG_RANK_ADDRESS, 32'(neutral_rank_address));
            spi_write_raw(REG_RANK_DATA, 32'(neutral_rank_value));
            spi_read_raw(REG_RANK_STATUS, previous);
        end
        wait_pause();
        spi_hold_until = pause_crossing + STRIKE;
        spi_write_raw(REG_CONTROL, bits);
        $fdisplay(capture, "CONTROLWRITE %0d %0d %0d %08h", pause.id, spi_last_edge, crossing, bits);
        $fdisplay(capture, "STRIKE %0d %0d %0d", pause.id, $time, crossing);
        if (bits[CONTROL_RESYNC] && spread_seed != 0)
            spread_phases(pause.id);

        if (hold > 0) begin
            quiet_from = crossing + 8;
            spi_hold_until = crossing + hold;
        end else begin
            spi_release();
            wait_crossing(crossing + 8);
            state = QUIET;
            if (bits[CONTROL_RESYNC])
                return;
            wait_crossing(crossing + 56);
            spi_claim();
        end

        spi_write_raw(REG_CONTROL, 32'd0);
        $fdisplay(capture, "CONTROLWRITE %0d %0d %0d %08h", pause.id, spi_last_edge, crossing, 32'd0);
        $fdisplay(capture, "RELEASE %0d %0d %0d", pause.id, $time, crossing);
        if (bits[CONTROL_CORE]) begin
            spi_write_raw(REG_TABLE_COMMIT, 32'd1);
            $fdisplay(capture, "ACCESS %0d table_commit %0d %0d", pause.id, $time, crossing);
            wait_status_clear(STATUS_TABLE_PENDING, "table commit after reset");
            spi_read_raw(REG_COMMIT_STATUS, result);
        end else begin
            spi_write_raw(REG_RANK_COMMIT, 32'd1);
            $fdisplay(capture, "ACCESS %0d rank_commit %0d %0d", pause.id, $time, crossing);
            wait_status_clear(STATUS_RANK_PENDING, "rank commit after reset");
            spi_read_raw(REG_RANK_STATUS, result);
        end
        spi_read_raw(REG_STATUS, status);
        $fdisplay(capture, "ACCESSRESULT %0d %08h %08h %08h", pause.id, previous, result, status);
        spi_write_raw(REG_STATUS, 32'h00000700);
        spi_release();
    endtask

    // STATUS is read back to back from the strike until every link is aligned again, and the bit
    // must be seen clear first. When the links stay unaligned for align_us the case goes on
    // without waiting for the output, so that every draw of the run is tried.
    task automatic await_alignment(input pause_t pause, output bit aligned);
        logic [31:0] status;
        bit          cleared;
        longint      limit;
        cleared = 1'b0;
        aligned = 1'b0;
        limit = crossing + longint'(align_us) * 40;
        while (!aligned) begin
            spi_read(REG_STATUS, status);
            if (!status[STATUS_ALIGNED])
                cleared = 1'b1;
            else if (cleared)
                aligned = 1'b1;
            if (!aligned && crossing > limit) begin
                $fdisplay(capture, "STATUS unaligned_%0d %08h %0d %0d", pause.id, status, crossing, $time);
                diagnose();
                return;
            end
        end
        $fdisplay(capture, "ALIGNED %0d %0d %0d %08h", pause.id, $time, crossing, status);
        diagnose();
    endtask

    // board_reset_n stays low for pause.argument nanoseconds, 1 us when it is 0.
    task automatic control_reset(input pause_t pause);
        logic [31:0] value;
        int          reads;

        wait_pause();
        wait_strike(pause);
        board_reset_n = 1'b0;
        $fdisplay(capture, "STRIKE %0d %0d %0d", pause.id, $time, crossing);
        if (pause.argument > 0) begin
            #(longint'(pause.argument) * 1000);
            state = QUIET;
        end else begin
            wait_crossing(crossing + 8);
            state = QUIET;
            #1000000;
        end
        board_reset_n = 1'b1;
        $fdisplay(capture, "RELEASE %0d %0d %0d", pause.id, $time, crossing);

        // ID reads back to back from the release until the register bus answers
        spi_claim();
        reads = 0;
        do begin
            spi_read_raw(REG_ID, value);
            $fdisplay(capture, "IDREAD %0d %0d %08h", pause.id, $time, value);
            reads++;
        end while (value[31:8] != ID_PREFIX && reads < 2000);
        for (int more = 0; more < 3; more++) begin
            spi_read_raw(REG_ID, value);
            $fdisplay(capture, "IDREAD %0d %0d %08h", pause.id, $time, value);
        end
        spi_write_raw(REG_CONFIG, {11'd0, 1'(config_parity), 4'(config_eta), 8'(config_right), 8'(config_left)});
        spi_read_raw(REG_CONFIG, value);
        $fdisplay(capture, "CONFIG %08h", value);
        spi_release();
    endtask

    // A CONTROL reset bit set by one write and cleared by a second that starts pause.argument ns
    // after the first ends.
    task automatic hold_reset(input pause_t pause, input logic [31:0] bits);
        wait_pause();
        wait_strike(pause);
        spi_claim();
        spi_write_raw(REG_CONTROL, bits);
        $fdisplay(capture, "STRIKE %0d %0d %0d", pause.id, $time, crossing);
        state = QUIET;
        #(longint'(pause.argument) * 1000);
        spi_write_raw(REG_CONTROL, 32'd0);
        $fdisplay(capture, "RELEASE %0d %0d %0d", pause.id, $time, crossing);
        spi_release();
    endtask

    // A register-bus reset that reaches its domain while the case still plays, so that a frame of a
    // case crossing is in flight. The write is shifted in ahead, and its last bit is held until the
    // edge of the crossing that plays slot pause.slot - FLIGHT_LEAD and then for pause.shift ps.
    // A link reset is released by a second write at once, or pause.argument crossings after the
    // first when that is longer.
    localparam int FLIGHT_LEAD = 12;   // slots from the closing bit to the pause

    task automatic flight_reset(input pause_t pause, input logic [31:0] bits);
        int anchor;
        anchor = pause.slot - FLIGHT_LEAD;
        while (!(state == PLAYING && next_slot >= anchor - int'(write_crossings()) - 8))
            @(crossing_event);
        spi_claim();
        if (!(state == PLAYING && next_slot < anchor)) begin
            $fdisplay(capture, "ERROR pause %0d: the reset write for slot %0d started too late", pause.id, anchor);
            spi_release();
            return;
        end
        spi_hold_slot = anchor;
        spi_hold_shift = pause.shift;
        spi_write_raw(REG_CONTROL, bits);
        $fdisplay(capture, "CONTROLWRITE %0d %0d %0d %08h", pause.id, spi_last_edge, crossing, bits);
        $fdisplay(capture, "STRIKE %0d %0d %0d", pause.id, $time, crossing);
        if (!bits[CONTROL_RESYNC]) begin
            if (pause.argument > 0)
                spi_hold_until = crossing + pause.argument;
            spi_write_raw(REG_CONTROL, 32'd0);
            $fdisplay(capture, "CONTROLWRITE %0d %0d %0d %08h", pause.id, spi_last_edge, crossing, 32'd0);
            $fdisplay(capture, "RELEASE %0d %0d %0d", pause.id, $time, crossing);
        end
        spi_release();
    endtask

    // Each rise of a link domain's reset, which the sequencer sets from clk_ctrl without waiting
    // for a word clock edge.
`ifdef TB_PROBE_LINK_RESET_LEFT
    always @(posedge `TB_PROBE_LINK_RESET_LEFT)
        if (capture != 0)
            $fdisplay(capture, "LINKRESET L %0d %0d %0d", $time, crossing, play_slot);
`endif

`ifdef TB_PROBE_LINK_RESET_RIGHT
    always @(posedge `TB_PROBE_LINK_RESET_RIGHT)
        if (capture != 0)
            $fdisplay(capture, "LINKRESET R %0d %0d %0d", $time, crossing, play_slot);
`endif

    // The flagged-idle check runs on the capture. The stop lasts pause.argument microseconds.
    task automatic clock_stop(input pause_t pause, input bit level);
        wait_pause();
        wait_crossing(pause_crossing + STRIKE);
        machine_stop_level = level;
        machine_stop = 1'b1;
        $fdisplay(capture, "STRIKE %0d %0d %0d", pause.id, $time, crossing);
        state = QUIET;
        #(longint'(pause.argument) * 1000000);
        machine_stop = 1'b0;
        $fdisplay(capture, "RELEASE %0d %0d %0d", pause.id, $time, crossing);
    endtask

    // Rank writes hit by a word-domain reset one word cycle after their address leaves on the
    // SRAM pins. The register bus cannot place a reset that close to a write, so the reset is
    // forced on the board's reset net named by TB_PROBE_WORD_RESET.
    bit          rank_hit = 1'b0;
    bit          rank_watch = 1'b0;
    logic [21:0] rank_watch_address = '0;

`ifdef TB_PROBE_WORD_RESET
    always @(negedge sram_a_clk)
        if (rank_watch && sram_a_we_n === 1'b0 && sram_a_ce_n === 1'b0 && sram_a_addr === rank_watch_address) begin
            rank_watch = 1'b0;
            @(posedge sram_a_clk);
            force `TB_PROBE_WORD_RESET = 1'b1;
            rank_hit = 1'b1;
        end
`endif

    // The start parity that the CLKDIVF models draw at each release, so a test can show that
    // both parities occurred.
`ifdef TB_PROBE_DIVIDER_LEFT
    always @(`TB_PROBE_DIVIDER_LEFT.releases)
        if (capture != 0)
            $fdisplay(capture, "DIVIDER L %0d %0d %0d", `TB_PROBE_DIVIDER_LEFT.releases, `TB_PROBE_DIVIDER_LEFT.parity, $time);

    always @(`TB_PROBE_DIVIDER_RIGHT.releases)
        if (capture != 0)
            $fdisplay(capture, "DIVIDER R %0d %0d %0d", `TB_PROBE_DIVIDER_RIGHT.releases, `TB_PROBE_DIVIDER_RIGHT.parity, $time);
`endif

    // The first crossing after each core reset in which a station link hands the core a frame,
    // with the links present, their CRC verdicts and the frames' labels.
`ifdef TB_PROBE_CORE
    bit core_in_reset = 1'b0;

    always @(posedge `TB_PROBE_CORE.clk_core)
        if (`TB_PROBE_CORE.core_reset)
            core_in_reset <= 1'b1;
        else if (core_in_reset && |`TB_PROBE_CORE.rx_present[3:0]) begin
            core_in_reset <= 1'b0;
            if (capture != 0)
                $fdisplay(capture, "FIRSTFRAME %0d %0d %h %h %h %h %h %h", crossing, $time,
                          `TB_PROBE_CORE.rx_present[3:0], `TB_PROBE_CORE.rx_crc_ok[3:0],
                          `TB_PROBE_CORE.rx_frame[11:8], `TB_PROBE_CORE.rx_frame[47:44],
                          `TB_PROBE_CORE.rx_frame[83:80], `TB_PROBE_CORE.rx_frame[119:116]);
        end

    // The crossing in which the core takes LC after each reset, with the station links that could
    // teach it (EMPTY or SEG1 with a good CRC-7) and their labels, and the number of crossings
    // before it in which exactly one station link could.
    int lone_crossings = 0;

    function automatic logic [3:0] teaching_links();
        logic [3:0] links;
        for (int link = 0; link < 4; link++)
            links[link] = `TB_PROBE_CORE.rx_present[link] && `TB_PROBE_CORE.rx_crc_ok[link]
                          && `TB_PROBE_CORE.rx_frame[36 * link + 34 +: 2] <= 2'd1;
        return links;
    endfunction

    always @(posedge `TB_PROBE_CORE.clk_core)
        if (`TB_PROBE_CORE.core_reset)
            lone_crossings <= 0;
        else if (`TB_PROBE_CORE.filing && !`TB_PROBE_CORE.learned) begin
            if (`TB_PROBE_CORE.learn_now) begin
                if (capture != 0)
                    $fdisplay(capture, "LEARN %0d %0d %h %h %h %h %h %h %0d", crossing, $time,
                              `TB_PROBE_CORE.learn_label, teaching_links(),
                              `TB_PROBE_CORE.rx_frame[11:8], `TB_PROBE_CORE.rx_frame[47:44],
                              `TB_PROBE_CORE.rx_frame[83:80], `TB_PROBE_CORE.rx_frame[119:116], lone_crossings);
                lone_crossings <= 0;
            end else if ($countones(teaching_links()) == 1)
                lone_crossings <= lone_crossings + 1;
        end
`endif

    // Every change of a station receiver's aligned output, the source of LINK_ALIGN bit 31, which
    // the register bus takes through a two-flop synchronizer.
`ifdef TB_PROBE_ALIGNED
    logic [3:0] aligned_logged = 4'b0000;

    always @(`TB_PROBE_ALIGNED)
        if (capture != 0 && `TB_PROBE_ALIGNED[3:0] !== aligned_logged) begin
            aligned_logged = `TB_PROBE_ALIGNED[3:0];
            $fdisplay(capture, "PROBEALIGNED %b %0d %0d", aligned_logged, $time, crossing);
        end
`endif

    task automatic rank_reset(input pause_t pause);
        wait_pause();
        wait_crossing(pause_crossing + STRIKE);
        state = QUIET;
`ifdef TB_PROBE_WORD_RESET
        for (int iteration = 0; iteration < pause.argument; iteration++) begin
            logic [31:0] result;
            logic [21:0] address;
            logic [17:0] data, word_a, word_b;
            address = 22'(draw());
            data    = 18'(draw());
            // The watch starts before the commit, because the write follows its last bit closely.
            rank_hit = 1'b0;
            rank_watch_address = address;
            rank_watch = 1'b1;
            spi_claim();
            spi_write_raw(REG_RANK_ADDRESS, 32'(address));
            spi_write_raw(REG_RANK_DATA, 32'(data));
            spi_write_raw(REG_RANK_COMMIT, 32'd1);
            spi_release();
            for (int wait_cycles = 0; wait_cycles < 2000 && !rank_hit; wait_cycles++)
                @(posedge sram_a_clk);
            if (!rank_hit) begin
                rank_watch = 1'b0;
                $fdisplay(capture, "ERROR rank write to %06h not seen on the SRAM A pins", address);
                continue;
            end
            $fdisplay(capture, "RANKRESET %0d %0d %06h %05h", pause.id, $time, address, data);
            repeat (64) @(posedge sram_a_clk);
            release `TB_PROBE_WORD_RESET;
            spi_claim();
            wait_status_clear(STATUS_RANK_PENDING, "rank write after a word-domain reset");
            spi_read_raw(REG_RANK_STATUS, result);
            spi_release();
            wait_running(crossing + 100, "rank reset");
            sram_word(1'b0, address, word_a);
            sram_word(1'b1, address, word_b);
            $fdisplay(capture, "RANKCHECK %0d %06h %05h %05h %05h %08h", pause.id, address, data,
                      word_a, word_b, result);
        end
`else
        $fdisplay(capture, "ERROR rank_reset needs TB_PROBE_WORD_RESET for this board");
`endif
    endtask

    initial begin : disturbances
        wait (capture != 0);
        for (int index = 0; index < pauses.size(); index++) begin
            pause_t pause;
            bit     aligned;
            pause = pauses[index];
            aligned = 1'b1;
            // register-bus resets start early so that the write is shifted by the strike
            while (!(pause_index == index && (pause_trigger == index ||
                     (state == PLAYING && pause.slot - next_slot <= 6 * write_crossings()))))
                @(crossing_event);
            $fdisplay(capture, "PAUSE %0d %s %0d %0d", pause.id, pause.kind, pause.slot, crossing);

            if (pause.kind == "core")
                domain_reset(pause, 32'(1 << CONTROL_CORE));
            else if (pause.kind == "link")
                domain_reset(pause, 32'((1 << CONTROL_LINK_LEFT) | (1 << CONTROL_LINK_RIGHT)));
            else if (pause.kind == "link_left")
                domain_reset(pause, 32'(1 << CONTROL_LINK_LEFT), longint'(pause.argument));
            else if (pause.kind == "link_right")
                domain_reset(pause, 32'(1 << CONTROL_LINK_RIGHT), longint'(pause.argument));
            else if (pause.kind == "resync") begin
                domain_reset(pause, 32'(1 << CONTROL_RESYNC));
                if (spread_seed != 0)
                    await_alignment(pause, aligned);
            end
            else if (pause.kind == "resync_bad") begin
                bad_filler_from = pause_crossing + STRIKE;
                domain_reset(pause, 32'(1 << CONTROL_RESYNC));
            end
            else if (pause.kind == "control")
                control_reset(pause);
            else if (pause.kind == "clock_low")
                clock_stop(pause, 1'b0);
            else if (pause.kind == "clock_high")
                clock_stop(pause, 1'b1);
            else if (pause.kind == "rank_reset")
                rank_reset(pause);
            else if (pause.kind == "core_hold")
                hold_reset(pause, 32'(1 << CONTROL_CORE));
            else if (pause.kind == "left_hold")
                hold_reset(pause, 32'(1 << CONTROL_LINK_LEFT));
            else if (pause.kind == "resync_in_flight")
                flight_reset(pause, 32'(1 << CONTROL_RESYNC));
            else if (pause.kind == "link_right_in_flight")
                flight_reset(pause, 32'(1 << CONTROL_LINK_RIGHT));
            else if (pause.kind == "link_left_in_flight")
                flight_reset(pause, 32'(1 << CONTROL_LINK_LEFT));
            else
                fail($sformatf("unknown pause kind %s", pause.kind));

            wait_pause();
            state = QUIET;
            if (read_alignment && pause.kind == "resync")
                alignment_reads(pause.id, "scan");
            if (aligned) begin
                wait_running(crossing + 100, $sformatf("pause %0d", pause.id));
                $fdisplay(capture, "READY %0d %0d %0d", pause.id, $time, crossing);
            end
            if (read_alignment && pause.kind == "resync")
                alignment_reads(pause.id, "running");
            if (busy_from >= 0)
                log_busy();
            busy_from = -1;
            log_status($sformatf("after_pause_%0d", pause.id));
            if (counter_snapshots) begin
                wait_crossing(crossing + 80);
                read_counter_set($sformatf("after_%0d", pause.id));
            end
            resume_crossing = resume_after(crossing + 24, pause.slot);
            $fdisplay(capture, "RESUME %0d %0d %0d", pause.id, pause.slot, resume_crossing);
            while (resume_crossing >= 0)
                @(crossing_event);
        end
    end

    // BRING-UP
    initial begin : runner
        logic [31:0] value;
        int          reads;

        if (!$value$plusargs("stimulus=%s", stimulus_path))
            fail("no +stimulus=");
        if (!$value$plusargs("capture=%s", capture_path))
            fail("no +capture=");
        void'($value$plusargs("tb_seed=%d", tb_seed));
        void'($value$plusargs("phase_ps=%d", phase_ps));
        void'($value$plusargs("skew_ps=%d", skew_ps));
        void'($value$plusargs("drift_ps=%d", drift_ps));
        void'($value$plusargs("drift_crossings=%d", drift_cross));
        void'($value$plusargs("drift_link=%d", drift_link));
        void'($value$plusargs("osc_ppm=%d", osc_ppm));
        void'($value$plusargs("spi_ps=%d", spi_ps));
        void'($value$plusargs("timeout_us=%d", timeout_us));
        void'($value$plusargs("bringup_us=%d", bringup_us));
        void'($value$plusargs("noise_percent=%d", noise_percent));
        void'($value$plusargs("tables=%s", table_load));
        void'($value$plusargs("spread_seed=%d", spread_seed));
        void'($value$plusargs("spread_early_ps=%d", spread_early_ps));
        void'($value$plusargs("spread_late_ps=%d", spread_late_ps));
        void'($value$plusargs("align_us=%d", align_us));
        spread_state = spread_seed;
        void'($value$plusargs("counter_links=%h", counter_links));
        counter_snapshots = $test$plusargs("counter_snapshots");
        plant_input = $test$plusargs("plant_input");
        read_alignment = $test$plusargs("read_alignment");
        random_state = tb_seed;

        read_stimulus();
        capture = $fopen(capture_path, "w");
        if (capture == 0)
            fail($sformatf("cannot write %s", capture_path));
        sorter_monitor.fd = capture;
        match_monitor.fd  = capture;
        left_monitor.fd   = capture;
        right_monitor.fd  = capture;
        if ($test$plusargs("show_unlocked")) begin
            sorter_monitor.show_unlocked = 1'b1;
            match_monitor.show_unlocked  = 1'b1;
            left_monitor.show_unlocked   = 1'b1;
            right_monitor.show_unlocked  = 1'b1;
        end
        station_input.fd  = capture;
        neighbor_input.fd = capture;

        for (int pair = 0; pair < PAIRS_IN; pair++) begin
            pair_skew[pair] = skew_ps == 0 ? 0 : longint'(draw() % (skew_ps + 1));
            seen_delay[pair] = spread_late_ps - pair_skew[pair];
        end
        $fdisplay(capture, "HEADER variant %s phase %0d skew %0d drift %0d osc_ppm %0d seed %0d spread_seed %0d spread_early %0d spread_late %0d",
                  VARIANT, phase_ps, skew_ps, drift_ps, osc_ppm, tb_seed, spread_seed, spread_early_ps, spread_late_ps);
        for (int pair = 0; pair < PAIRS_IN; pair++)
            $fdisplay(capture, "SKEW %0d %0d", pair, pair_skew[pair]);

        #1000;
        preload_ranks();
        #1000000;
        board_reset_n = 1'b1;

        do begin
            spi_read(REG_ID, value);
            if ($time > longint'(bringup_us) * 1000000)
                fail($sformatf("ID register reads %08h after %0d us", value, bringup_us));
        end while (value[31:8] != ID_PREFIX);
        $fdisplay(capture, "ID %08h %0d", value, $time);
        if (value[7:0] != (VARIANT == "A" ? 8'h0A : 8'h0B))
            fail($sformatf("ID register reads %08h in variant %s", value, VARIANT));
        spi_write(REG_CONFIG, {11'd0, 1'(config_parity), 4'(config_eta), 8'(config_right), 8'(config_left)});
        $fdisplay(capture, "CONFIGWRITE %0d", $time);
        spi_read(REG_CONFIG, value);
        $fdisplay(capture, "CONFIG %08h", value);
        load_tables();

        wait_running(crossing, "bring-up");
        log_status("running");
        start_at = resume_after(crossing + 32, 0);
    end

    // FIRST CLOCK EDGES
`ifdef TB_PROBE_DIVIDER_LEFT
    initial begin : word_clock_start
        wait (capture != 0);
        @(posedge `TB_PROBE_DIVIDER_LEFT.CDIVX);
        $fdisplay(capture, "CLOCKSTART word_left %0d", $time);
    end
`endif

`ifdef TB_PROBE_CORE
    initial begin : core_clock_start
        wait (capture != 0);
        @(posedge `TB_PROBE_CORE.clk_core);
        $fdisplay(capture, "CLOCKSTART core %0d", $time);
    end
`endif

    // TABLE DATA READBACK
    // Every staging word is written with a pattern and read back once the case plays. Only the
    // lower half of TABLE_DATA4 holds bits, and the words are cleared again before any commit.
    initial begin : table_data_readback
        logic [31:0] written, value;
        if ($test$plusargs("check_table_data")) begin
            wait (capture != 0 && state == PLAYING);
            spi_claim();
            for (int word = 0; word < 5; word++) begin
                written = 32'hC45229C0 ^ (32'h11111111 * (4 - word));
                spi_write_raw(REG_TABLE_DATA0 + 16'(word), written);
                spi_read_raw(REG_TABLE_DATA0 + 16'(word), value);
                $fdisplay(capture, "REGCHECK %04h %08h %08h %08h", REG_TABLE_DATA0 + 16'(word), written, value,
                          word == 4 ? {16'd0, written[15:0]} : written);
            end
            for (int word = 0; word < 5; word++)
                spi_write_raw(REG_TABLE_DATA0 + 16'(word), 32'd0);
            spi_release();
        end
    end

    // SPY READOUT
    // The spy buffer is armed and stopped while the case plays, and the newest entries are read
    // after the stop: station link 1 (words 0 and 1), the sorter and match frames (words 6 to 10)
    // and the neighbor outputs (words 10 to 12).
    localparam logic [15:0] REG_SPY_CONTROL = 16'h0020;
    localparam logic [15:0] REG_SPY_STATUS  = 16'h0021;
    localparam logic [15:0] REG_SPY_ADDRESS = 16'h0022;
    localparam logic [15:0] REG_SPY_COUNT   = 16'h0023;
    localparam logic [15:0] REG_SPY_WINDOW  = 16'h0200;
    localparam int          SPY_ENTRIES     = 1536;
    localparam int          CONTROL_SPY_ARM  = 8;
    localparam int          CONTROL_SPY_STOP = 9;

    bit spy_done = 1'b1;

    initial begin : spy_readout
        int          arm_slot = 100, stop_slot = 300, post_trigger = 16, entries = 20;
        logic [31:0] status, count, value;
        logic [31:0] words [9];
        if ($test$plusargs("spy_check")) begin
            spy_done = 1'b0;
            void'($value$plusargs("spy_arm_slot=%d", arm_slot));
            void'($value$plusargs("spy_stop_slot=%d", stop_slot));
            void'($value$plusargs("spy_entries=%d", entries));
            wait (capture != 0 && state == PLAYING);
            while (!(state == PLAYING && next_slot >= arm_slot))
                @(crossing_event);
            spi_claim();
            spi_write_raw(REG_SPY_CONTROL, 32'(post_trigger));
            spi_write_raw(REG_CONTROL, 32'(1 << CONTROL_SPY_ARM));
            $fdisplay(capture, "SPYARM %0d %0d", $time, crossing);
            spi_release();

            while (!(state == PLAYING && next_slot >= stop_slot))
                @(crossing_event);
            spi_claim();
            spi_write_raw(REG_CONTROL, 32'(1 << CONTROL_SPY_STOP));
            $fdisplay(capture, "SPYSTOP %0d %0d", $time, crossing);
            status = '0;
            for (int attempt = 0; attempt < 200 && !status[17]; attempt++)
                spi_read_raw(REG_SPY_STATUS, status);
            spi_read_raw(REG_SPY_COUNT, count);
            $fdisplay(capture, "SPYSTATUS %08h %08h %0d", status, count, crossing);
            if (!status[17])
                $fdisplay(capture, "ERROR spy buffer not stopped after 200 status reads");
            else
                for (int entry = 0; entry < entries; entry++) begin
                    int position;
                    position = (int'(status[10:0]) - entries + entry + SPY_ENTRIES) % SPY_ENTRIES;
                    spi_write_raw(REG_SPY_ADDRESS, 32'(position));
                    foreach (words[index]) begin
                        spi_read_raw(REG_SPY_WINDOW + 16'(index < 2 ? index : index + 4), value);
                        words[index] = value;
                    end
                    spi_read_raw(REG_STATUS, value);
                    $fdisplay(capture, "SPYENTRY %0d %0d %08h %08h %08h %08h %08h %08h %08h %08h %08h %08h",
                              entry, position, words[0], words[1], words[2], words[3], words[4], words[5],
                              words[6], words[7], words[8], value);
                end
            spi_release();
            spy_done = 1'b1;
        end
    end

    // END
    initial begin : finish
        logic [31:0] value;
        wait (capture != 0);
        while (state != FINISHED || !spy_done)
            @(crossing_event);
        wait_crossing(crossing + 48);
        log_status("end");
        if ($test$plusargs("read_counters"))
            for (int link = 0; link < LINKS; link++)
                for (int counter = 0; counter < 8 && counter_links[link]; counter++) begin
                    spi_read(REG_COUNTER_FIRST + 16'(8 * link + counter), value);
                    $fdisplay(capture, "COUNTER %0d %0d %0d", link, counter, value);
                end
        $fdisplay(capture, "CONTENTION A %0d", sram_a.contention_count);
        $fdisplay(capture, "CONTENTION B %0d", sram_b.contention_count);
        $fdisplay(capture, "SRAMACCESS A %0d %0d", sram_a.read_count, sram_a.write_count);
        $fdisplay(capture, "SRAMACCESS B %0d %0d", sram_b.read_count, sram_b.write_count);
        $fdisplay(capture, "DONE %0d", $time);
        $fclose(capture);
        $finish;
    end

    initial begin : watchdog
        wait (capture != 0);
        #(longint'(timeout_us) * 1000000);
        fail($sformatf("time-out after %0d us", timeout_us));
    end

endmodule
