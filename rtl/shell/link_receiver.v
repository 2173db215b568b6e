// Three-pair link receiver: tap scan, rotation search, CRC delineation and fixed-latency delivery to the core.
module link_receiver #(
    parameter [3:0] EMPTY_STATIONS   = 4'b0001,    // station fields of the link's EMPTY frames
    parameter [3:0] SEGMENT_STATIONS = EMPTY_STATIONS == 4'b0000 ? 4'b1111 : EMPTY_STATIONS,
    parameter       DWELL_CROSSINGS  = 16,
    parameter       MIN_MATCHES      = 12,
    parameter       SETTLE_CROSSINGS = 2,
    parameter       ACQUIRE_FRAMES   = 8,          // frames in a row that hold a rotation triple at one setting
    parameter       SKEWED_PAIRS     = 1           // 0: the pairs arrive together, so equal rotations and taps suffice
) (
    input  wire         clk_edge,
    input  wire         clk_word,
    input  wire         link_reset,
    input  wire [1:0]   word_phase,
    input  wire [2:0]   pad,
    input  wire         realign,            // a rising edge restarts the scan

    output wire [11:0]  word_data,          // aligned word ahead of its register, frame word 0 while word_phase is 1
    output reg  [35:0]  frame_data,         // loaded at the end of word phase 1
    output reg          frame_present,
    output reg          frame_crc_ok,

    output wire         aligned,
    output wire [20:0]  taps,               // pair p in [7p+6:7p]
    output wire [11:0]  rotations,          // pair p in [4p+3:4p]
    output reg  [15:0]  crc_error_count,
    output reg  [15:0]  realign_count,

    input  wire         clk_core,
    input  wire         core_reset,
    input  wire         tick0,
    output reg  [35:0]  rx_frame,           // rx_* change at the edge that starts tick 1
    output reg          rx_present,
    output reg          rx_crc_ok
);

    localparam       COUNT_BITS  = $clog2(DWELL_CROSSINGS + 1);

    localparam [3:0] LOAD      = 4'd0,
                     SETTLE    = 4'd1,
                     DWELL     = 4'd2,
                     EVALUATE  = 4'd3,
                     STEP      = 4'd4,
                     CHOOSE    = 4'd5,
                     PLACE     = 4'd6,
                     DELINEATE = 4'd7,
                     LOCKED    = 4'd8,
                     ROTATE    = 4'd9,
                     SEARCH    = 4'd10,
                     CONFIRM   = 4'd11;

    localparam [1:0] ALL_PAIRS = 2'd3;

    reg  [3:0] state;
    reg        placing;         // LOAD and SETTLE lead to the final taps, not to a dwell
    reg  [4:0] setting;         // scan setting, tap = 4 x setting
    reg  [3:0] scan_rotation;   // rotation of the swept pair in this dwell
    reg  [6:0] crossing_count;
    reg  [2:0] load_count;
    reg  [1:0] pulse_count;
    reg  [1:0] step_count;
    reg  [2:0] evaluate_count;
    reg  [2:0] good_run;
    reg  [1:0] bad_run;
    reg        realign_last;
    reg  [1:0] scan_pair;       // pair swept alone, or ALL_PAIRS while the rotation triple is acquired
    reg        counted_before;  // the verdict in the hand-over register belongs to the dwell

    wire crossing_end = word_phase == 2'd2;
    wire frame_end    = word_phase == 2'd1;
    wire checked      = word_phase == 2'd2;    // frame_crc_ok holds the verdict of the last frame
    wire moving       = state == STEP || state == PLACE;
    wire pulse_end    = pulse_count == 2'd3;
    wire last_counted = state == EVALUATE && evaluate_count == 3'd1;
    wire judge        = state == EVALUATE && evaluate_count == 3'd2;
    wire acquiring    = scan_pair == ALL_PAIRS;
    wire scan_pass;

    // PAIRS
    wire [11:0] nibbles;
    wire [2:0]  delay_move;
    reg  [2:0]  delay_load_n;
    reg         count_enable;

    wire [2:0]  pair_at_target;
    wire [11:0] aligned_nibbles;
    wire [11:0] next_nibbles;
    wire [20:0] tap;
    wire [11:0] rotation;
    wire [11:0] acquire_rotation;
    wire        acquire_done;
    wire [4:0]  acquire_centre;
    reg  [11:0] frame_word0;

    // Nibble r of the 16-bit view starts r bits after the oldest bit.
    function [3:0] select_nibble(input [15:1] view, input [3:0] shift);
        case (shift)
            4'd0:    select_nibble = view[15:12];
            4'd1:    select_nibble = view[14:11];
            4'd2:    select_nibble = view[13:10];
            4'd3:    select_nibble = view[12:9];
            4'd4:    select_nibble = view[11:8];
            4'd5:    select_nibble = view[10:7];
            4'd6:    select_nibble = view[9:6];
            4'd7:    select_nibble = view[8:5];
            4'd8:    select_nibble = view[7:4];
            4'd9:    select_nibble = view[6:3];
            4'd10:   select_nibble = view[5:2];
            default: select_nibble = view[4:1];
        endcase
    endfunction

    // ROTATION SEARCH
    // The swept pair counts the frames that pass the frame check at the rotation of the
    // dwell, while the other two keep the rotations and taps they hold.
    reg  [COUNT_BITS-1:0] hits;

    always @(posedge clk_word)
        if (state == SETTLE || state == ROTATE)
            hits <= {COUNT_BITS{1'b0}};
        else if (count_enable && counted_before && word_phase == 2'd0 && scan_pass)
            hits <= hits + 1'b1;

    // VERDICT
    // After each dwell the count is compared with the largest and the largest of the
    // others. The setting is good when the largest is at least MIN_MATCHES and four
    // times any other.
    reg  [COUNT_BITS-1:0] best;
    reg  [COUNT_BITS-1:0] second;
    reg  [3:0]            found;
    reg                   good;

    always @(posedge clk_word) begin
        if (state == SETTLE) begin
            best   <= {COUNT_BITS{1'b0}};
            second <= {COUNT_BITS{1'b0}};
        end else if (last_counted) begin
            if (hits > best) begin
                best   <= hits;
                second <= best;
                found  <= scan_rotation;
            end else if (hits > second)
                second <= hits;
        end

        if (judge)
            good <= best >= MIN_MATCHES && {2'b00, best} >= {second, 2'b00};
    end

    // GOOD RUNS
    // The sweep stays in the slot of the acquired triple, so its rotations span at most
    // five values and no run follows a rotation wrap.
    reg [4:0] run_start;
    reg [5:0] run_length;
    reg [3:0] run_rotation;
    reg [4:0] longest_start;
    reg [5:0] longest_length;
    reg [3:0] longest_rotation;

    wire       run_goes_on = run_length != 6'd0 && run_rotation == found;
    wire [5:0] new_length  = !good ? 6'd0 : run_goes_on ? run_length + 6'd1 : 6'd1;
    wire [4:0] new_start   = run_goes_on ? run_start : setting;

    always @(posedge clk_word)
        if (state == LOAD && !placing) begin
            run_length     <= 6'd0;
            longest_length <= 6'd0;
        end else if (state == EVALUATE && evaluate_count == 3'd3) begin
            run_length   <= new_length;
            run_start    <= new_start;
            run_rotation <= found;
        end else if (state == EVALUATE && evaluate_count == 3'd4 && run_length > longest_length) begin
            longest_length   <= run_length;
            longest_start    <= run_start;
            longest_rotation <= run_rotation;
        end

    reg run_short;

    always @(posedge clk_word)
        run_short <= longest_length < 6'd3;

    wire [4:0] centre = longest_start + longest_length[5:1] - {4'd0, ~longest_length[0]};

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : pair

            wire scanned = acquiring || scan_pair == p;

            lvds_rx_pair receiver (
                .pad             (pad[p]),
                .clk_edge        (clk_edge),
                .clk_word        (clk_word),
                .reset           (link_reset),
                .align_word      (1'b0),
                .delay_load_n    (delay_load_n[p]),
                .delay_move      (delay_move[p]),
                .delay_direction (1'b0),
                .delay_limit     (),
                .nibble          (nibbles[4*p +: 4])
            );

            // ELASTIC BUFFER
            // The frame check and the forwarder take the word unregistered, so it is assembled a
            // cycle ahead from the history, and only the bits that rotations 9 to 11 take from
            // the newest nibble come straight from the deserializer.
            reg  [7:0]  history;        // last two nibbles, oldest on top
            reg  [3:0]  rotation_pair;
            reg  [3:0]  aligned_pair;
            reg  [3:0]  ahead_pair;
            reg  [2:0]  late;           // rotation 9, 10 or 11, one-hot
            wire [3:0]  nibble = nibbles[4*p +: 4];
            wire [11:0] view = {history, nibble};
            wire [3:0]  next_pair;

            always @(posedge clk_word) begin
                history      <= view[7:0];
                ahead_pair   <= select_nibble({view, 3'b000}, rotation_pair);
                late         <= {rotation_pair == 4'd11, rotation_pair == 4'd10, rotation_pair == 4'd9};
                aligned_pair <= next_pair;
            end

            assign next_pair[3] = ahead_pair[3];
            assign next_pair[2] = late[2] ? nibble[3] : ahead_pair[2];
            assign next_pair[1] = late[2] ? nibble[2] : late[1] ? nibble[3] : ahead_pair[1];
            assign next_pair[0] = late[2] ? nibble[1] : late[1] ? nibble[2] : late[0] ? nibble[3] : ahead_pair[0];

            assign aligned_nibbles[4*p +: 4] = aligned_pair;
            assign next_nibbles[4*p +: 4]    = next_pair;
            assign rotation[4*p +: 4]        = rotation_pair;

            // TAPS
            // MOVE is registered because DELAYF steps on its falling edge. The tap count
            // follows one cycle after that edge.
            // The tap is compared with the target as it is loaded, so PLACE sees a registered
            // match. The target changes only in CHOOSE, and LOAD follows for six cycles.
            reg  [6:0] tap_pair;
            reg  [6:0] target_pair;
            reg        move_pair;
            reg        at_target;
            wire       pair_moves = (state == STEP && scanned) || !at_target;
            wire [6:0] next_tap = state == LOAD && scanned ? 7'd0 : moving && pulse_end && pair_moves ? tap_pair + 7'd1 : tap_pair;

            assign pair_at_target[p] = at_target;

            always @(posedge clk_word) begin
                move_pair <= moving && !pulse_count[1] && pair_moves;
                tap_pair  <= next_tap;
                at_target <= next_tap == target_pair;

                if (link_reset) begin
                    target_pair   <= 7'd0;
                    rotation_pair <= 4'd0;
                end else if (state == CHOOSE && load_count == 3'd1 && scanned) begin
                    target_pair   <= {centre[4:0], 2'b00};
                    rotation_pair <= longest_rotation;
                end else if (acquire_done) begin
                    target_pair   <= {acquire_centre, 2'b00};
                end else if (acquiring) begin
                    rotation_pair <= acquire_rotation[4*p +: 4];
                end else if (!placing && state != CHOOSE && scanned) begin
                    rotation_pair <= scan_rotation;
                end
            end

            assign delay_move[p]  = move_pair;
            assign tap[7*p +: 7]  = tap_pair;
        end
    endgenerate

    // The forwarder decides on word 0 as it enters the register, a word cycle earlier.
    assign word_data = next_nibbles;

    // FRAME CHECK
    // Word 2 is checked as it enters the register, straight from next_nibbles, so the frame and
    // its verdict are complete at the end of word phase 0. The CRC is affine, so the CRCs of the
    // three words, each padded with zeros, add up to that of the frame. Word 0 takes its part a
    // cycle ahead, and word 1 is taken from the register to keep the forwarder's word lightly loaded.
    reg  [6:0]  word0_crc;
    wire [6:0]  word0_part, word1_part, word2_part;

    crc7 word0_check (
        .data ({aligned_nibbles, 17'd0}),
        .crc  (word0_part)
    );

    crc7 word1_check (
        .data ({12'd0, aligned_nibbles, 5'd0}),
        .crc  (word1_part)
    );

    crc7 word2_check (
        .data ({24'd0, next_nibbles[11:7]}),
        .crc  (word2_part)
    );

    wire crc_good = (word0_crc ^ word1_part ^ word2_part) == next_nibbles[6:0];

    always @(posedge clk_word)
        if (word_phase == 2'd2) begin
            frame_word0 <= aligned_nibbles;
            word0_crc   <= word0_part;
        end

    // FRAME FORMAT
    // A frame with a fixed payload must carry it whole, and a segment must carry a station of
    // the link, so that a wrong rotation of repeated EMPTY or IDLE frames cannot pass on its CRC.
    wire [1:0]  frame_type    = frame_word0[11:10];
    wire [1:0]  frame_station = frame_word0[9:8];
    wire [19:0] frame_payload = {frame_word0[7:0], aligned_nibbles};

    wire frame_legal = frame_type == 2'd0 ? frame_payload == {12'hA3A, 5'h06, 3'd1} && EMPTY_STATIONS[frame_station]
                     : frame_type == 2'd3 ? frame_station == 2'd0
                                            && (frame_payload == {12'hED9, 5'h13, 3'd6}
                                                || frame_payload == {12'hDAD, 5'h19, 3'd0})
                     : SEGMENT_STATIONS[frame_station];

    // ACQUISITION
    // All three taps step together, and at each setting one rotation triple is tried per
    // crossing until a frame passes. The verdict arrives in word phase 1 of the next crossing,
    // when the triple has already moved on, so the tried triple is put back and the next frame
    // is skipped. A setting holds when its triple passes ACQUIRE_FRAMES frames before it fails a
    // second one, so an isolated bad frame does not end a run. The first run of three or more
    // settings held by one triple decides the slot of every pair, and the taps go to its centre
    // while each pair is swept alone.
    // The search count follows the triple, back by one when a triple is put back, and the verdict
    // that follows a rejected triple is its own and is skipped. Every triple of the setting is
    // thus judged once however many frames pass by chance.
    localparam SEARCH_CROSSINGS = SKEWED_PAIRS ? 12 * 12 * 12 : 12;

    reg  [11:0] tried;              // triple of the last crossing
    reg  [10:0] search_count;
    reg  [3:0]  confirm_count;      // frames passed
    reg         confirm_skip;
    reg         confirm_missed;     // one frame failed
    reg         search_skip;
    reg  [4:0]  joint_start;
    reg  [5:0]  joint_length;       // settings held in a row by the triple
    reg  [11:0] acquired;           // the triple, whose slot every pair keeps

    wire [2:0]  scanned_pairs = acquiring ? 3'b111 : 3'b001 << scan_pair;
    wire        advance       = state == SEARCH && crossing_end;
    wire        restore       = state == SEARCH && word_phase == 2'd1 && scan_pass && !search_skip;
    wire        search_over   = state == SEARCH && crossing_end && search_count == SEARCH_CROSSINGS;
    wire        confirm_read  = state == CONFIRM && word_phase == 2'd1 && !confirm_skip;
    wire        setting_held  = confirm_read && scan_pass && confirm_count == ACQUIRE_FRAMES - 1;
    wire        rejected      = confirm_read && !scan_pass && confirm_missed;
    wire        run_over      = rejected || (setting_held && setting == 5'd31);
    wire        run_long      = joint_length >= 6'd3 || (joint_length == 6'd2 && setting_held);
    wire [5:0]  centre_offset = (joint_length - 6'd1) >> 1;

    // The taps of the run's centre are loaded in the first cycle of LOAD, from registers.
    assign acquire_done   = state == LOAD && placing && acquiring && load_count == 3'd0;
    assign acquire_centre = joint_start + centre_offset[4:0];

    // The taps span less than one and a half bits, so a pair swept alone can pass only within
    // two rotations of its acquired one, and only inside rotations 0 to 11 of the same slot.
    wire [3:0]  swept_acquired = scan_pair == 2'd1 ? acquired[7:4] : scan_pair == 2'd2 ? acquired[11:8] : acquired[3:0];
    wire [3:0]  first_rotation = swept_acquired < 4'd2 ? 4'd0 : swept_acquired - 4'd2;
    wire [3:0]  last_rotation  = swept_acquired > 4'd9 ? 4'd11 : swept_acquired + 4'd2;

    // Rotation triple counted up with pair 0 lowest, one crossing per triple.
    wire [3:0]  next_rotation0 = rotation[3:0] == 4'd11 ? 4'd0 : rotation[3:0] + 4'd1;
    wire        carry0         = rotation[3:0] == 4'd11;
    wire [3:0]  next_rotation1 = !carry0 ? rotation[7:4] : rotation[7:4] == 4'd11 ? 4'd0 : rotation[7:4] + 4'd1;
    wire        carry1         = carry0 && rotation[7:4] == 4'd11;
    wire [3:0]  next_rotation2 = !carry1 ? rotation[11:8] : rotation[11:8] == 4'd11 ? 4'd0 : rotation[11:8] + 4'd1;

    wire [11:0] next_triple = SKEWED_PAIRS ? {next_rotation2, next_rotation1, next_rotation0}
                                           : {3{next_rotation0}};

    assign acquire_rotation = restore ? tried : advance ? next_triple : rotation;

    always @(posedge clk_word) begin
        if (crossing_end)
            tried <= rotation;

        if (state == SETTLE || (rejected && joint_length != 6'd0))
            search_count <= 11'd0;
        else if (advance)
            search_count <= search_count + 11'd1;
        else if (restore && search_count != 11'd0)
            search_count <= search_count - 11'd1;

        if (state == CONFIRM)
            search_skip <= 1'b1;
        else if (word_phase == 2'd1)
            search_skip <= 1'b0;

        if (state != CONFIRM) begin
            confirm_count  <= 4'd0;
            confirm_skip   <= 1'b1;
            confirm_missed <= 1'b0;
        end else if (word_phase == 2'd1) begin
            confirm_skip <= 1'b0;
            if (confirm_read && scan_pass)
                confirm_count <= confirm_count + 4'd1;
            if (confirm_read && !scan_pass)
                confirm_missed <= 1'b1;
        end

        if (acquire_done)
            acquired <= rotation;

        if ((state == LOAD && !placing) || (rejected && !run_long))
            joint_length <= 6'd0;
        else if (setting_held) begin
            joint_length <= joint_length + 6'd1;
            if (joint_length == 6'd0)
                joint_start <= setting;
        end
    end

    // CONTROL
    // Restarts are registered and act one cycle late, which no state minds. A restart only
    // sets the state, and LOAD clears the rest, so the restart stays out of the other enables.
    reg  restart;
    wire realign_request = realign && !realign_last;

    always @(posedge clk_word)
        restart <= !link_reset && !restart
                   && (realign_request
                       || (state == CHOOSE && load_count == 3'd1 && run_short)
                       || (search_over && setting == 5'd31)
                       || (setting_held && setting == 5'd31 && !run_long)
                       || ((state == DELINEATE || state == LOCKED) && checked && !frame_crc_ok && bad_run == 2'd3));

    always @(posedge clk_word) begin
        realign_last <= realign;
        count_enable <= crossing_end ? state == DWELL : count_enable;
        delay_load_n <= ~({3{state == LOAD && load_count < 3'd4}} & scanned_pairs);
        pulse_count  <= moving ? pulse_count + 2'd1 : 2'd0;

        if (word_phase == 2'd0)
            counted_before <= count_enable;

        // crossings of SETTLE and DWELL, from zero. A dwell lasts one crossing more than it
        // counts, because each verdict is counted from the hand-over register a crossing late.
        if (state != SETTLE && state != DWELL)
            crossing_count <= 7'd0;
        else if (crossing_end)
            crossing_count <= state == SETTLE && crossing_count == SETTLE_CROSSINGS - 1 ? 7'd0 : crossing_count + 7'd1;

        case (state)
            LOAD: begin
                load_count    <= load_count + 3'd1;
                step_count    <= 2'd0;
                scan_rotation <= first_rotation;
                if (!placing)
                    setting <= 5'd0;
                if (load_count == 3'd5)
                    state <= placing ? PLACE : SETTLE;
            end

            SETTLE:
                if (crossing_end && crossing_count == SETTLE_CROSSINGS - 1) begin
                    good_run <= 3'd0;
                    bad_run  <= 2'd0;
                    state    <= placing ? DELINEATE : !acquiring ? DWELL : joint_length != 6'd0 ? CONFIRM : SEARCH;
                end

            SEARCH:
                if (restore)
                    state <= CONFIRM;
                else if (search_over)
                    state <= STEP;

            CONFIRM:
                if (run_over && run_long) begin
                    placing    <= 1'b1;
                    load_count <= 3'd0;
                    state      <= LOAD;
                end else if (run_over)
                    state <= SEARCH;
                else if (setting_held)
                    state <= STEP;

            DWELL:
                if (crossing_end && crossing_count == DWELL_CROSSINGS) begin
                    evaluate_count <= 3'd0;
                    state          <= EVALUATE;
                end

            // The dwell's last crossing is counted at the end of the first cycle and compared
            // in the second. After the last rotation the third judges the setting, and the fourth and
            // fifth update the runs.
            EVALUATE: begin
                evaluate_count <= evaluate_count + 3'd1;
                load_count     <= 3'd0;
                if (last_counted && scan_rotation != last_rotation) begin
                    scan_rotation <= scan_rotation + 4'd1;
                    state         <= ROTATE;
                end
                if (evaluate_count == 3'd4) begin
                    scan_rotation <= first_rotation;
                    state         <= setting == 5'd31 ? CHOOSE : STEP;
                end
            end

            // The new rotation reaches the frame check registers within the crossing.
            ROTATE:
                if (crossing_end)
                    state <= DWELL;

            STEP:
                if (pulse_end) begin
                    step_count <= step_count + 2'd1;
                    if (step_count == 2'd3) begin
                        setting <= setting + 5'd1;
                        state   <= SETTLE;
                    end
                end

            // The first cycle lets the last run settle, the second takes the taps. A
            // short run restarts the scan instead, one cycle later.
            CHOOSE: begin
                load_count <= load_count + 3'd1;
                if (load_count == 3'd2) begin
                    placing    <= 1'b1;
                    load_count <= 3'd0;
                    state      <= LOAD;
                end
            end

            // Each pair is swept once the triple is placed, and the last pair's placement
            // leads to delineation.
            PLACE:
                if (pulse_count == 2'd0 && pair_at_target == 3'b111) begin
                    if (scan_pair == 2'd2 || !SKEWED_PAIRS)
                        state <= SETTLE;
                    else begin
                        scan_pair  <= scan_pair + 2'd1;
                        placing    <= 1'b0;
                        load_count <= 3'd0;
                        state      <= LOAD;
                    end
                end

            DELINEATE:
                if (checked) begin
                    if (frame_crc_ok) begin
                        good_run <= good_run + 3'd1;
                        bad_run  <= 2'd0;
                        if (good_run == 3'd7)
                            state <= LOCKED;
                    end else begin
                        good_run <= 3'd0;
                        bad_run  <= bad_run + 2'd1;
                    end
                end

            LOCKED:
                if (checked)
                    bad_run <= frame_crc_ok ? 2'd0 : bad_run + 2'd1;

            default:
                state <= LOAD;
        endcase

        if (restart)
            realign_count <= realign_count + 16'd1;

        if (link_reset || restart) begin
            state      <= LOAD;
            placing    <= 1'b0;
            load_count <= 3'd0;
            scan_pair  <= ALL_PAIRS;
        end

        if (link_reset) begin
            count_enable  <= 1'b0;
            realign_last  <= 1'b0;
            realign_count <= 16'd0;
        end
    end

    // The frame that loses the lock is delivered and counted like the three before it.
    // The verdict is taken from the launch register in word phase 2, a cycle after the check,
    // and a frame launched while LOCKED is always judged while still LOCKED.
    // Both counts wrap, because the register bus keeps the 32-bit counts from their low bytes.
    always @(posedge clk_word)
        if (link_reset)
            crc_error_count <= 16'd0;
        else if (state == LOCKED && checked && !frame_crc_ok)
            crc_error_count <= crc_error_count + 16'd1;

    assign aligned   = state == LOCKED;
    assign taps      = tap;
    assign rotations = rotation;

    // HANDOVER
    // A restart pending in word phase 0 leaves LOCKED at its end, so the frame is marked
    // absent exactly as frame_present marks it a cycle later.
    reg [35:0] handover_frame;
    reg        handover_present;
    reg        handover_crc_ok;
    reg        handover_legal;

    assign scan_pass = handover_crc_ok && handover_legal;

    always @(posedge clk_word)
        if (link_reset) begin
            handover_present <= 1'b0;
            handover_crc_ok  <= 1'b0;
        end else if (word_phase == 2'd0) begin
            handover_frame   <= {frame_word0, aligned_nibbles, next_nibbles};
            handover_present <= state == LOCKED && !restart;
            handover_crc_ok  <= crc_good;
            handover_legal   <= frame_legal;
        end

    always @(posedge clk_word)
        if (link_reset) begin
            frame_present <= 1'b0;
            frame_crc_ok  <= 1'b0;
        end else if (frame_end) begin
            frame_data    <= handover_frame;
            frame_present <= handover_present;
            frame_crc_ok  <= handover_crc_ok;
        end

    // WORD TO CORE
    // Launched at the end of word phase 0 and taken by the core edge that starts tick 1, 4.17 ns
    // later, then held for the crossing. The path is listed as a strobed transfer with that window.
    always @(posedge clk_core)
        if (core_reset) begin
            rx_present <= 1'b0;
            rx_crc_ok  <= 1'b0;
        end else if (tick0) begin
            rx_frame   <= handover_frame;
            rx_present <= handover_present;
            rx_crc_ok  <= handover_crc_ok;
        end

endmodule
