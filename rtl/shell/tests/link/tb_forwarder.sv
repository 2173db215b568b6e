// Boundary forwarder and neighbor transmitter testbench: directed order and drop cases, random traffic
// against a reference model, and the serial output decoded by neighbor receivers, also through link resets.
`timescale 1ps/1ps

module tb_forwarder #(
    parameter integer W         = 3,
    parameter integer BRIDGE_PS = 300,
    parameter integer CABLE_PS  = 4000,
    parameter integer SLOTS     = 9000
);

    `include "tb_frames.svh"

    // The receivers here only decode the serial output, which carries IDLE frames alone until
    // slot 3100, so they scan with a short dwell and without pair skew, and a full scan would not end in time.
    localparam integer DWELL = 4;

    // CLOCKS
    wire       clk_cross, clk_core, clk_edge_left, clk_word_left, clk_edge_right, clk_word_right, tick0;
    wire [1:0] word_phase_left, word_phase_right;

    tb_clocks #(.BRIDGE_PS(BRIDGE_PS)) clocks (
        .clk_cross        (clk_cross),
        .clk_core         (clk_core),
        .clk_edge_left    (clk_edge_left),
        .clk_word_left    (clk_word_left),
        .clk_edge_right   (clk_edge_right),
        .clk_word_right   (clk_word_right),
        .tick0            (tick0),
        .word_phase_left  (word_phase_left),
        .word_phase_right (word_phase_right)
    );

    reg link_reset_left  = 1'b1;
    reg link_reset_right = 1'b1;
    reg core_reset       = 1'b1;
    reg serializer_reset = 1'b1;

    // STATION RECEIVER EMULATION
    // A frame received in slot r shows word 0 in word phase 1 of crossing r+1, word 1 in phase 2
    // and word 2 in phase 0 of crossing r+2, a word ahead of the receiver's register, and stands
    // complete from phase 2 of crossing r+2.
    reg [35:0]  slot_frame   [0:3][0:SLOTS-1];
    reg         slot_aligned [0:3][0:SLOTS-1];
    reg         running_at   [0:SLOTS-1];
    reg         label_still  [0:SLOTS-1];   // the crossing label stands still, as after a core reset
    reg [47:0]  station_word    = 48'd0;
    reg [143:0] station_frame   = 144'd0;
    reg [3:0]   station_aligned = 4'd0;
    reg [3:0]   crossing_label  = 4'd0;
    reg         output_running  = 1'b0;
    reg [7:0]   edge_left       = 8'h10;
    reg [7:0]   edge_right      = 8'hF0;

    always @(posedge clk_word_left) begin : emulate
        integer c, phase, k;
        c     = $time / CROSSING_PS;
        phase = ($time % CROSSING_PS) / 8333;
        if (c >= 2)
            for (k = 0; k < 4; k = k + 1)
                case (phase)
                    0: station_word[12*k +: 12] <= slot_frame[k][c-2][11:0];
                    1: begin
                        station_word[12*k +: 12] <= slot_frame[k][c-1][35:24];
                        station_aligned[k]       <= slot_aligned[k][c-1];
                    end
                    default: begin
                        station_word[12*k +: 12]  <= slot_frame[k][c-1][23:12];
                        station_frame[36*k +: 36] <= slot_frame[k][c-2];
                    end
                endcase
        if (phase == 0) begin
            if (!label_still[c])
                crossing_label <= c[3:0];
            output_running <= running_at[c];
        end
    end

    // DUT
    wire        left_send, right_send;
    wire [11:0] left_word, right_word;
    wire [3:0]  send_label;
    wire [15:0] left_delayed, left_dropped, right_delayed, right_dropped;

    boundary_forwarder dut (
        .clk_word               (clk_word_left),
        .link_reset             (link_reset_left),
        .word_phase             (word_phase_left),
        .crossing_label         (crossing_label),
        .edge_left              (edge_left),
        .edge_right             (edge_right),
        .hold                   (W >= 3),
        .station_word           (station_word),
        .station_frame          (station_frame),
        .station_aligned        (station_aligned),
        .left_send              (left_send),
        .left_word              (left_word),
        .right_send             (right_send),
        .right_word             (right_word),
        .send_label             (send_label),
        .left_delayed           (left_delayed),
        .left_dropped           (left_dropped),
        .right_delayed          (right_delayed),
        .right_dropped          (right_dropped)
    );

    wire [2:0] tx_left, tx_right, rx_left, rx_right;

    // Both transmitters serialize on the left clocks, as in mtf_top.
    neighbor_transmitter transmit_left (
        .clk_word_left    (clk_word_left),
        .link_reset_left  (link_reset_left),
        .word_phase_left  (word_phase_left),
        .output_running   (output_running),
        .send_label       (send_label),
        .send             (left_send),
        .send_word        (left_word),
        .clk_edge_right   (clk_edge_left),
        .clk_word_right   (clk_word_left),
        .serializer_reset (serializer_reset),
        .pad              (tx_left)
    );

    neighbor_transmitter transmit_right (
        .clk_word_left    (clk_word_left),
        .link_reset_left  (link_reset_left),
        .word_phase_left  (word_phase_left),
        .output_running   (output_running),
        .send_label       (send_label),
        .send             (right_send),
        .send_word        (right_word),
        .clk_edge_right   (clk_edge_left),
        .clk_word_right   (clk_word_left),
        .serializer_reset (serializer_reset),
        .pad              (tx_right)
    );

    // NEIGHBOR RECEIVERS
    // Each transmitter is looped through a cable into a receiver on the right side clocks.
    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : cable
            tb_cable #(.DELAY_PS(CABLE_PS)) left_cable  (.in(tx_left[p]),  .out(rx_left[p]));
            tb_cable #(.DELAY_PS(CABLE_PS)) right_cable (.in(tx_right[p]), .out(rx_right[p]));
        end
    endgenerate

    wire [35:0] decoded_frame [0:1];
    wire [1:0]  decoded_present, decoded_crc_ok, decoded_aligned;

    link_receiver #(.EMPTY_STATIONS(4'b0000), .DWELL_CROSSINGS(DWELL), .MIN_MATCHES(DWELL), .SKEWED_PAIRS(0)) receive_left (
        .clk_edge (clk_edge_right), .clk_word (clk_word_right), .link_reset (link_reset_right),
        .word_phase (word_phase_right), .pad (rx_left), .realign (1'b0),
        .word_data (), .frame_data (), .frame_present (), .frame_crc_ok (),
        .aligned (decoded_aligned[0]), .taps (), .rotations (), .crc_error_count (), .realign_count (),
        .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
        .rx_frame (decoded_frame[0]), .rx_present (decoded_present[0]), .rx_crc_ok (decoded_crc_ok[0])
    );

    link_receiver #(.EMPTY_STATIONS(4'b0000), .DWELL_CROSSINGS(DWELL), .MIN_MATCHES(DWELL), .SKEWED_PAIRS(0)) receive_right (
        .clk_edge (clk_edge_right), .clk_word (clk_word_right), .link_reset (link_reset_right),
        .word_phase (word_phase_right), .pad (rx_right), .realign (1'b0),
        .word_data (), .frame_data (), .frame_present (), .frame_crc_ok (),
        .aligned (decoded_aligned[1]), .taps (), .rotations (), .crc_error_count (), .realign_count (),
        .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
        .rx_frame (decoded_frame[1]), .rx_present (decoded_present[1]), .rx_crc_ok (decoded_crc_ok[1])
    );

    // REFERENCE MODEL
    // Per send slot d: the held frames (in variant B the frames of slot d-2 not sent in slot d-1)
    // count when they carry the label of their own slot, and the first of them and of the frames
    // of slot d-1 in the send order is sent. A frame that is not sent is held once in B and
    // dropped otherwise.
    typedef struct {
        bit [35:0] frame;
        int        link;
        bit        held;
    } entry_t;

    entry_t model_held [2][$];

    // Rising left word edges that sample the link reset, by the word cycle e that they end
    // (word phase e % 3 of crossing e / 3). A reset at the decision edge of a slot leaves it
    // without a decision, and one at the two edges before clears the frames held for it.
    reg reset_edge [0:3*SLOTS+3];
    reg [35:0] expect_frame   [0:1][0:SLOTS-1];
    reg        expect_send    [0:1][0:SLOTS-1];
    integer    expect_delayed [0:1][0:SLOTS-1];
    integer    expect_dropped [0:1][0:SLOTS-1];

    // Station 2, the station-3 held frame and arrival, the held frames of stations 1 and 4 and
    // their arrivals by link, then the SEG2 arrivals of stations 3, 1 and 4.
    function automatic int rank_of(input entry_t entry);
        bit second;
        second = !entry.held && entry.frame[35:34] == 2'd2;
        case (entry.link)
            1:       rank_of = 0;
            2:       rank_of = entry.held ? 1 : second ? 7 : 2;
            0:       rank_of = entry.held ? 3 : second ? 8 : (plant == "model" ? 6 : 5);
            default: rank_of = entry.held ? 4 : second ? 9 : (plant == "model" ? 5 : 6);
        endcase
    endfunction

    function automatic bit copied(input integer link, input [35:0] frame, input integer side);
        copied = (frame[35:34] == 2'd1 || (frame[35:34] == 2'd2 && (W >= 3 || link == 1)))
                 && frame[33:32] == link[1:0]
                 && (side == 0 ? frame[31:24] < edge_left : frame[31:24] >= edge_right);
    endfunction

    task automatic model_run;
        integer d, side, k, best, delayed, dropped;
        entry_t candidates [$];
        entry_t entry;
        for (side = 0; side < 2; side = side + 1) begin
            delayed = 0;
            dropped = 0;
            model_held[side].delete();
            for (d = 0; d < SLOTS; d = d + 1) begin
                expect_send[side][d]  = 1'b0;
                expect_frame[side][d] = 36'd0;
                if (d < 2) begin
                    expect_delayed[side][d] = 0;
                    expect_dropped[side][d] = 0;
                    continue;
                end

                if (reset_edge[3 * d + 1]) begin
                    model_held[side].delete();
                    expect_delayed[side][d] = delayed;
                    expect_dropped[side][d] = dropped;
                    continue;
                end
                if (reset_edge[3 * d - 2] || reset_edge[3 * d - 1] || reset_edge[3 * d])
                    model_held[side].delete();

                candidates.delete();
                foreach (model_held[side][k])
                    if (W >= 3 && model_held[side][k].frame[11:8] == (d - 2) % 16)
                        candidates.push_back(model_held[side][k]);
                    else
                        dropped = dropped + 1;
                for (k = 0; k < 4; k = k + 1)
                    if (slot_aligned[k][d-1] && copied(k, slot_frame[k][d-1], side)) begin
                        entry.frame = slot_frame[k][d-1];
                        entry.link  = k;
                        entry.held  = 1'b0;
                        candidates.push_back(entry);
                    end

                best = -1;
                foreach (candidates[k])
                    if (best < 0 || rank_of(candidates[k]) < rank_of(candidates[best]))
                        best = k;
                if (best >= 0) begin
                    expect_send[side][d]  = 1'b1;
                    expect_frame[side][d] = candidates[best].frame;
                    if (candidates[best].held)
                        delayed = delayed + 1;
                end

                model_held[side].delete();
                foreach (candidates[k])
                    if (k != best) begin
                        if (!candidates[k].held && W >= 3) begin
                            entry      = candidates[k];
                            entry.held = 1'b1;
                            model_held[side].push_back(entry);
                        end else
                            dropped = dropped + 1;
                    end
                expect_delayed[side][d] = delayed;
                expect_dropped[side][d] = dropped + (plant == "drops" && d >= 3500 ? 1 : 0);
            end
        end
    endtask

    // SCENARIOS
    integer seed, percent, want_lag, errors = 0;
    string  test, plant, dump_name;

    function automatic [35:0] segment(input [1:0] kind, input integer station, input [7:0] phi_high,
                                      input integer label, input integer salt);
        segment = make_frame(kind, station - 1, {phi_high, salt[3:0]}, salt[8:4], salt[11:9], label, 1'b0);
    endfunction

    // Directed cases from the forwarding rules, on the left side (phi[11:4] = 0x05) unless noted.
    // Each expectation names the send slot and the frame that must leave in it.
    reg [35:0] directed_frame [0:1][0:SLOTS-1];
    reg        directed_set   [0:1][0:SLOTS-1];

    task automatic put(input integer link, input integer slot, input [35:0] frame);
        slot_frame[link][slot] = frame;
    endtask

    task automatic want(input integer side, input integer slot, input [35:0] frame);
        directed_frame[side][slot] = frame;
        directed_set[side][slot]   = 1'b1;
    endtask

    task automatic want_idle(input integer side, input integer slot);
        directed_frame[side][slot] = 36'd0;
        directed_set[side][slot]   = 1'b1;
    endtask

    integer directed_delta_delayed [0:15];
    integer directed_delta_dropped [0:15];
    integer directed_start [0:15];
    integer directed_end [0:15];
    integer directed_count = 0;

    task automatic case_span(input integer first, input integer last, input integer delayed, input integer dropped);
        directed_start[directed_count]         = first;
        directed_end[directed_count]           = last;
        directed_delta_delayed[directed_count] = delayed;
        directed_delta_dropped[directed_count] = dropped;
        directed_count                      = directed_count + 1;
    endtask

    task automatic plan_directed;
        reg [35:0] f0, f1, f2, f3, g1, g3;
        integer r;

        // Station 2 at once, then in B the station-3 frame one slot late; the rest are dropped.
        r  = 3100;
        f0 = segment(2'd1, 1, 8'h05, r, 11);
        f1 = segment(2'd1, 2, 8'h05, r, 12);
        f2 = segment(2'd1, 3, 8'h05, r, 13);
        f3 = segment(2'd1, 4, 8'h05, r, 14);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        want(0, r + 1, f1);
        if (W == 3) begin
            want(0, r + 2, f2);
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 1, 2);
        end else begin
            want_idle(0, r + 2);
            case_span(r + 1, r + 8, 0, 3);
        end

        // A held frame goes before an arrival of its class, and a SEG2 is held only to be dropped,
        // since it does not carry the label of its slot. Variant A does not copy that SEG2.
        r  = 3200;
        f0 = segment(2'd1, 1, 8'h05, r, 21);
        f1 = segment(2'd1, 2, 8'h05, r, 22);
        f2 = segment(2'd2, 3, 8'h05, r - 1, 23);
        g3 = segment(2'd1, 4, 8'h05, r + 1, 24);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r + 1, g3);
        want(0, r + 1, f1);
        if (W == 3) begin
            want(0, r + 2, f0);
            want(0, r + 3, g3);
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 2, 1);
        end else begin
            want(0, r + 2, g3);
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 0, 1);
        end

        // A station-2 arrival goes before held frames, which are then dropped.
        r  = 3300;
        f0 = segment(2'd1, 1, 8'h05, r, 31);
        f1 = segment(2'd1, 2, 8'h05, r, 32);
        f2 = segment(2'd1, 3, 8'h05, r, 33);
        g1 = segment(2'd1, 2, 8'h05, r + 1, 34);
        g3 = segment(2'd1, 4, 8'h05, r + 1, 35);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(1, r + 1, g1); put(3, r + 1, g3);
        want(0, r + 1, f1);
        want(0, r + 2, g1);
        if (W == 3) begin
            want(0, r + 3, g3);
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 1, 2);
        end else begin
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 0, 3);
        end

        // A station-2 SEG2 is copied in both variants, one of station 3 only in B.
        r  = 3400;
        f1 = segment(2'd2, 2, 8'h05, r - 1, 41);
        f2 = segment(2'd2, 3, 8'h05, r - 1, 42);
        put(1, r, f1); put(2, r, f2);
        want(0, r + 1, f1);
        want_idle(0, r + 2);
        case_span(r + 1, r + 8, 0, W == 3 ? 1 : 0);

        // A station-3 SEG2 of age 2 goes after a station-1 SEG1. Sent first, it would reach the
        // neighbor at age W+2, too late, and the station-1 frame would then lose slot r+2 to the
        // station-3 arrival of slot r+1.
        r  = 3500;
        f0 = segment(2'd1, 1, 8'h05, r, 51);
        f2 = segment(2'd2, 3, 8'h05, r - 2, 52);
        g3 = segment(2'd1, 3, 8'h05, r + 1, 53);
        put(0, r, f0); put(2, r, f2); put(2, r + 1, g3);
        want(0, r + 1, f0);
        want(0, r + 2, g3);
        want_idle(0, r + 3);
        case_span(r + 1, r + 8, 0, W == 3 ? 1 : 0);

        // Copies are bit for bit, a bad CRC included. Middle, EMPTY, unaligned frames and a
        // frame whose station is not its link's stay.
        r  = 3900;
        f0 = segment(2'd1, 3, 8'h05, r, 90);
        f1 = segment(2'd1, 2, 8'h05, r, 91) ^ 36'h1;
        f2 = segment(2'd1, 3, 8'h80, r, 92);
        f3 = segment(2'd1, 4, 8'h05, r, 93);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        slot_aligned[3][r] = 1'b0;
        want(0, r + 1, f1);
        want_idle(0, r + 2);
        case_span(r + 1, r + 8, 0, 0);

        // Right side, and both sides at once.
        r  = 3950;
        f0 = segment(2'd1, 1, 8'hF0, r, 95);
        f1 = segment(2'd1, 2, 8'h0F, r, 96);
        f2 = segment(2'd1, 3, 8'hEF, r, 97);
        put(0, r, f0); put(1, r, f1); put(2, r, f2);
        want(1, r + 1, f0);
        want(0, r + 1, f1);
        want_idle(1, r + 2);
        want_idle(0, r + 2);
    endtask

    // Random edge traffic: every link sends a segment near an edge in a share of the slots,
    // mostly of its own station, with second segments mostly one to three crossings old, a few
    // up to eight, and a few labels ahead of the slot.
    task automatic plan_random(input integer first, input integer percent);
        integer r, k, state, kind, station, age;
        reg [7:0] phi_high;
        state = seed;
        for (r = first; r < SLOTS - 20; r = r + 1)
            for (k = 0; k < 4; k = k + 1)
                if ($unsigned($random(state)) % 100 < percent) begin
                    kind     = $unsigned($random(state)) % 3 == 0 ? 2 : 1;
                    station  = $unsigned($random(state)) % 10 == 0 ? 1 + $unsigned($random(state)) % 4 : k + 1;
                    age      = kind == 2 ? 1 + $unsigned($random(state)) % 3 : 0;
                    if (kind == 2 && $unsigned($random(state)) % 10 == 0)
                        age = 4 + $unsigned($random(state)) % 5;
                    if ($unsigned($random(state)) % 50 == 0)
                        age = -1 - $unsigned($random(state)) % 4;
                    case ($unsigned($random(state)) % 3)
                        0:       phi_high = $unsigned($random(state)) % 16;
                        1:       phi_high = 8'hF0 + $unsigned($random(state)) % 16;
                        default: phi_high = $random(state);
                    endcase
                    slot_frame[k][r] = segment(kind, station, phi_high, r - age, $random(state));
                    if ($unsigned($random(state)) % 200 == 0)
                        slot_frame[k][r][0] = ~slot_frame[k][r][0];
                    if ($unsigned($random(state)) % 300 == 0)
                        slot_aligned[k][r] = 1'b0;
                end
    endtask

    // Edge traffic in nearly every slot: one link sends a frame for the left edge and another
    // for the right, and the other two links send a segment anywhere in a share of the slots,
    // so both sides also hold and drop frames. Every frame is of its link's station with a
    // good CRC-7.
    task automatic plan_edges(input integer first);
        integer r, k, state, order [4], swap, other, kind, age;
        reg [7:0] phi_high;
        state = seed;
        for (r = first; r < SLOTS - 20; r = r + 1) begin
            for (k = 0; k < 4; k = k + 1)
                order[k] = k;
            for (k = 3; k > 0; k = k - 1) begin
                other        = $unsigned($random(state)) % (k + 1);
                swap         = order[k];
                order[k]     = order[other];
                order[other] = swap;
            end
            for (k = 0; k < 4; k = k + 1) begin
                if (k < 2 ? $unsigned($random(state)) % 100 >= 95 : $unsigned($random(state)) % 100 >= 40)
                    continue;
                kind = $unsigned($random(state)) % 100 < 15 ? 2 : 1;
                age  = kind == 2 ? 1 + $unsigned($random(state)) % 3 : 0;
                case (k)
                    0:       phi_high = $unsigned($random(state)) % 16;
                    1:       phi_high = 8'hF0 + $unsigned($random(state)) % 16;
                    default: phi_high = $random(state);
                endcase
                slot_frame[order[k]][r] = segment(kind, order[k] + 1, phi_high, r - age, $random(state));
            end
        end
    endtask

    // LINK RESET PLAN
    // Reset n starts in word cycle 0, 1 or 2 of the frame that send slot flight_slot[n] starts
    // (word phase 2 of the slot, phases 0 and 1 of the next crossing), at one of four offsets
    // from the rising edge that begins the cycle: early, just before and just after the
    // falling edge, and just before the next rising edge. Each group of twelve resets takes
    // the twelve start times in a new order. The reset rises at its start time, as the
    // synchronizer's asynchronous set drives it, and falls 100 ps after a rising word edge,
    // from 3 to 12 word cycles later. The output flag falls in the crossing after the start
    // and rises three crossings after the release, as after a pipeline fill.
    localparam integer OFFSETS = 4;
    localparam integer STARTS  = 3 * OFFSETS;

    function automatic integer start_offset(input integer index);
        case (index)
            0:       start_offset = 300;
            1:       start_offset = 3900;
            2:       start_offset = 4500;
            default: start_offset = 8100;
        endcase
    endfunction

    function automatic longint cycle_start(input integer cycle);
        cycle_start = longint'(cycle / 3) * CROSSING_PS + ((cycle % 3) * CROSSING_PS * 4 + 6) / 12;
    endfunction

    integer flight_count = 0;
    integer flight_slot  [$];
    integer flight_start [$];
    integer release_cycle [$];
    integer flight_of    [0:SLOTS-1];       // reset number plus one, or 0

    task automatic plan_resets(input integer first, input integer rounds);
        integer d, n, round, start, first_cycle, hold, last_cycle, k, order [STARTS], other, swap, state;
        state = seed + 1000;
        d = first;
        for (round = 0; round < rounds; round = round + 1) begin
            for (k = 0; k < STARTS; k = k + 1)
                order[k] = k;
            for (k = STARTS - 1; k > 0; k = k - 1) begin
                other        = $unsigned($random(state)) % (k + 1);
                swap         = order[k];
                order[k]     = order[other];
                order[other] = swap;
            end
            for (n = 0; n < STARTS; n = n + 1) begin
                start       = order[n];
                first_cycle = 3 * d + 2 + start / OFFSETS;
                hold        = 3 + $unsigned($random(state)) % 10;
                last_cycle  = first_cycle + hold;
                if (last_cycle / 3 + 12 >= SLOTS - 20)
                    $fatal(1, "the reset plan does not fit in %0d slots", SLOTS);
                flight_slot.push_back(d);
                flight_start.push_back(start);
                release_cycle.push_back(last_cycle);
                flight_count = flight_count + 1;
                flight_of[d] = flight_count;
                for (k = first_cycle; k < last_cycle; k = k + 1)
                    reset_edge[k] = 1'b1;
                for (k = first_cycle / 3 + 1; k <= last_cycle / 3 + 3; k = k + 1)
                    running_at[k] = 1'b0;
                d = last_cycle / 3 + 6 + $unsigned($random(state)) % 4;
            end
        end
    endtask

    // REFERENCE DUMP
    // The frames of every slot and the reference's output and counters per send slot, for the
    // comparison with the C++ model. 'x' marks a link that is not aligned.
    task automatic dump_reference;
        integer file, r, k, side;
        file = $fopen(dump_name, "w");
        if (file == 0)
            $fatal(1, "cannot write %s", dump_name);
        $fdisplay(file, "window %0d edges %0d %0d", W, edge_left, edge_right);
        for (r = 0; r < SLOTS; r = r + 1) begin
            $fwrite(file, "slot %0d", r);
            for (k = 0; k < 4; k = k + 1)
                if (slot_aligned[k][r])
                    $fwrite(file, " %h", slot_frame[k][r]);
                else
                    $fwrite(file, " x");
            for (side = 0; side < 2; side = side + 1)
                $fwrite(file, " %0d %h %0d %0d", expect_send[side][r], expect_frame[side][r], expect_delayed[side][r],
                        expect_dropped[side][r]);
            $fwrite(file, "\n");
        end
        $fclose(file);
    endtask

    // PORT CHECK
    reg     [35:0] port_frame [0:1];
    reg            port_send  [0:1];
    integer        port_checked = 0;
    integer        checking_from;
    reg            port_sent  [0:1][0:SLOTS-1];
    reg     [35:0] port_out   [0:1][0:SLOTS-1];
    reg            flagged_at [0:SLOTS-1];
    reg            held_at    [0:SLOTS-1];
    reg            exempt     [0:SLOTS-1];
    integer        checking_until = SLOTS;

    always @(negedge clk_word_left) begin : port_capture
        integer c, d, side;
        reg [11:0] word;
        c = clocks.crossing;
        for (side = 0; side < 2; side = side + 1) begin
            word = side == 0 ? left_word : right_word;
            port_send[side] = side == 0 ? left_send : right_send;
            port_frame[side][35 - 12 * (word_phase_left == 2'd2 ? 0 : word_phase_left + 1) -: 12] = word;
        end

        // Word 0 leaves in word phase 2 of the send slot, word 2 in phase 1 of the next crossing.
        if (word_phase_left == 2'd1 && c >= 3) begin
            d = c - 1;
            flagged_at[d] = !transmit_left.running;
            held_at[d]    = link_reset_left;
            for (side = 0; side < 2; side = side + 1) begin
                port_sent[side][d] = port_send[side];
                port_out[side][d]  = port_send[side] ? port_frame[side] : idle_frame(d[3:0], !transmit_left.running);
                if (plant == "serial" && d == 3333)
                    port_out[side][d][20] = ~port_out[side][d][20];
                if (d >= checking_from && d < checking_until) begin
                    port_checked = port_checked + 1;
                    if (port_send[side] !== expect_send[side][d]
                        || (port_send[side] && port_frame[side] !== expect_frame[side][d])) begin
                        if (errors < 30)
                            $display("ERROR slot %0d side %0d: sent %b %h, model %b %h", d, side, port_send[side],
                                     port_frame[side], expect_send[side][d], expect_frame[side][d]);
                        errors = errors + 1;
                    end
                    if (send_label !== d[3:0] + (plant == "label" ? 4'd1 : 4'd0)) begin
                        $display("ERROR slot %0d: send label %0d", d, send_label);
                        errors = errors + 1;
                    end
                    if (directed_set[side][d]
                        && (port_send[side] !== (directed_frame[side][d] != 36'd0)
                            || (port_send[side] && port_frame[side] !== directed_frame[side][d]))) begin
                        $display("ERROR slot %0d side %0d: directed case wants %h, sent %b %h", d, side,
                                 directed_frame[side][d], port_send[side], port_frame[side]);
                        errors = errors + 1;
                    end
                end
            end

            // Counters include the decision of slot d.
            if (d >= checking_from && d < checking_until
                && (left_delayed !== expect_delayed[0][d] || left_dropped !== expect_dropped[0][d]
                    || right_delayed !== expect_delayed[1][d] || right_dropped !== expect_dropped[1][d])) begin
                if (errors < 30)
                    $display("ERROR slot %0d: delayed and dropped left %0d %0d right %0d %0d, model %0d %0d / %0d %0d",
                             d, left_delayed, left_dropped, right_delayed, right_dropped, expect_delayed[0][d],
                             expect_dropped[0][d], expect_delayed[1][d], expect_dropped[1][d]);
                errors = errors + 1;
            end
        end
    end

    // SERIAL CHECK
    // The neighbor receivers must deliver every slot's frame, IDLE included, at a fixed lag.
    // The core takes it at the edge that ends tick 1, where the crossing count has moved on.
    integer serial_lag [0:1];
    integer serial_checked = 0;
    integer serial_held = 0;
    integer serial_from;
    integer tick1_crossing = 0;

    always @(posedge clk_core)
        if (tick0)
            tick1_crossing = clocks.crossing;
        else begin : serial
            integer n, side, d;
            n = tick1_crossing;
            for (side = 0; side < 2; side = side + 1)
                if (n >= serial_from && decoded_present[side]) begin
                    if (serial_lag[side] < 0)
                        for (d = n - 1; d >= n - 12; d = d - 1)
                            if (serial_lag[side] < 0 && port_out[side][d] === decoded_frame[side])
                                serial_lag[side] = n - d;
                    if (serial_lag[side] < 0) begin
                        $display("ERROR crossing %0d side %0d: decoded frame %h matches no frame sent", n, side,
                                 decoded_frame[side]);
                        errors = errors + 1;
                        serial_lag[side] = 99;
                    end else if (test == "reset_phases") begin
                        if (serial_lag[side] != 99)
                            phase_check(side, n - serial_lag[side], decoded_frame[side]);
                    end else if (serial_lag[side] != 99 && !exempt[n - serial_lag[side]]) begin
                        serial_checked = serial_checked + 1;
                        serial_held = serial_held + held_at[n - serial_lag[side]];
                        if (decoded_frame[side] !== port_out[side][n - serial_lag[side]]
                            || decoded_crc_ok[side] !== frame_crc_good(port_out[side][n - serial_lag[side]])) begin
                            if (errors < 30)
                                $display("ERROR crossing %0d side %0d: decoded %h crc %b, sent %h in slot %0d", n, side,
                                         decoded_frame[side], decoded_crc_ok[side],
                                         port_out[side][n - serial_lag[side]], n - serial_lag[side]);
                            errors = errors + 1;
                        end
                    end
                end
        end

    // FRAMES AROUND THE RESETS
    // The frame of a slot is the model's forwarded frame or the IDLE frame of the slot, flagged
    // while the output flag is low. Where the flag has changed in the last two crossings either
    // IDLE frame is taken. The model does not define the forwarder's frames just after a reset,
    // so while the flag is low a flagged IDLE frame is taken in place of a forwarded one. A
    // frame whose decision edge samples the reset must be a whole flagged IDLE frame. The frame
    // in flight when a reset starts must equal its model frame or fail its CRC-7.
    integer phase_whole [2][STARTS];
    integer phase_bad   [2][STARTS];
    integer phase_wrong [2][STARTS];
    integer phase_forwarded = 0;
    integer phase_early = 0;                // forwarded, the reset before the last word
    integer phase_idle = 0;
    integer phase_held = 0;
    integer phase_other = 0;

    task automatic phase_check(input integer side, input integer s, input [35:0] decoded);
        reg [35:0] wanted, other_flag;
        reg        settled, either;
        integer    n, start;
        settled    = running_at[s] == running_at[s - 1] && running_at[s - 1] == running_at[s - 2];
        wanted     = expect_send[side][s] ? expect_frame[side][s] : idle_frame(s[3:0], !running_at[s]);
        other_flag = expect_send[side][s] ? wanted : idle_frame(s[3:0], running_at[s]);
        either     = decoded === wanted || (!settled && decoded === other_flag)
                     || ((!settled || !running_at[s]) && decoded === idle_frame(s[3:0], 1'b1));
        serial_checked = serial_checked + 1;
        if (flight_of[s] != 0) begin
            n     = flight_of[s] - 1;
            start = flight_start[n];
            if (expect_send[side][s]) begin
                phase_forwarded = phase_forwarded + 1;
                phase_early = phase_early + (start / OFFSETS < 2);
            end else
                phase_idle = phase_idle + 1;
            if (!settled) begin
                $display("ERROR slot %0d side %0d in flight at reset %0d while the output flag changes", s, side, n);
                errors = errors + 1;
            end else if (decoded === wanted)
                phase_whole[side][start] = phase_whole[side][start] + 1;
            else if (!frame_crc_good(decoded))
                phase_bad[side][start] = phase_bad[side][start] + 1;
            else begin
                phase_wrong[side][start] = phase_wrong[side][start] + 1;
                if (errors < 40)
                    $display("ERROR slot %0d side %0d in flight, reset in word cycle %0d at +%0d ps: decoded %h with a valid CRC-7, model %h",
                             s, side, start / OFFSETS, start_offset(start % OFFSETS), decoded, wanted);
                errors = errors + 1;
            end
        end else if (reset_edge[3 * s + 1]) begin
            phase_held = phase_held + 1;
            if (decoded !== idle_frame(s[3:0], 1'b1)) begin
                if (errors < 40)
                    $display("ERROR slot %0d side %0d while held: decoded %h, flagged IDLE %h", s, side, decoded,
                             idle_frame(s[3:0], 1'b1));
                errors = errors + 1;
            end
        end else begin
            phase_other = phase_other + 1;
            if (!either) begin
                if (errors < 40)
                    $display("ERROR slot %0d side %0d: decoded %h, model %h", s, side, decoded, wanted);
                errors = errors + 1;
            end
        end
    endtask

    task automatic drive_resets;
        integer n;
        for (n = 0; n < flight_count; n = n + 1) begin
            #(cycle_start(3 * flight_slot[n] + 2 + flight_start[n] / OFFSETS) + start_offset(flight_start[n] % OFFSETS)
              - longint'($time));
            link_reset_left = 1'b1;
            #(cycle_start(release_cycle[n]) + 100 - longint'($time));
            link_reset_left = 1'b0;
        end
    endtask

    // LINK RESETS
    // The left link domain is held from the given word phase for the given number of word
    // cycles. The frames in flight when it starts, of the send slot before and of its own,
    // may be cut, and the serial check leaves them out. Every other frame must reach the
    // neighbor whole, flagged while the link is held, with the label of its slot.
    task automatic hold_link(input integer crossing, input integer phase, input integer words);
        integer c;
        while (clocks.crossing < crossing || word_phase_left != phase)
            @(posedge clk_word_left);
        c = clocks.crossing;
        exempt[c - 1] = 1'b1;
        exempt[c]     = 1'b1;
        exempt[c + 1] = 1'b1;
        link_reset_left <= 1'b1;
        repeat (words) @(posedge clk_word_left);
        link_reset_left <= 1'b0;
    endtask

    // MAIN
    initial begin : main
        integer k, r, side, d, before_delayed, before_dropped, rounds, minimum, start;
        if (!$value$plusargs("test=%s", test))
            test = "all";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        serial_lag[0] = -1;
        serial_lag[1] = -1;
        for (r = 0; r <= 3 * SLOTS + 3; r = r + 1)
            reset_edge[r] = 1'b0;
        for (side = 0; side < 2; side = side + 1)
            for (k = 0; k < STARTS; k = k + 1) begin
                phase_whole[side][k] = 0;
                phase_bad[side][k]   = 0;
                phase_wrong[side][k] = 0;
            end
        for (r = 0; r < SLOTS; r = r + 1) begin
            flight_of[r]   = 0;
            running_at[r]  = r >= 1500 && (test == "reset_phases" || !(r >= 3960 && r < 3990));
            label_still[r] = test == "resets" && ((r >= 5990 && r < 6200) || (r >= 7500 && r < 7700));
            exempt[r]      = 1'b0;
            held_at[r]     = 1'b0;
            for (side = 0; side < 2; side = side + 1)
                directed_set[side][r] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                slot_frame[k][r]   = empty_frame(k, r[3:0]);
                slot_aligned[k][r] = r >= 2;
            end
        end
        if (test != "reset_phases")
            plan_directed;
        if (plant == "directed")
            directed_frame[0][3202] = directed_frame[0][3203];
        if (!$value$plusargs("serial_lag=%d", want_lag))
            want_lag = 4;
        if (!$value$plusargs("percent=%d", percent))
            percent = test == "busy" ? 45 : 12;
        if (!$value$plusargs("rounds=%d", rounds))
            rounds = 180;
        if (!$value$plusargs("min_flight=%d", minimum))
            minimum = 2000;
        if (test == "reset_phases") begin
            plan_edges(3000);
            plan_resets(3100, rounds);
        end else if (test != "directed")
            plan_random(4100, percent);
        model_run;
        if ($value$plusargs("dump=%s", dump_name))
            dump_reference;
        if (test == "reference") begin
            $display("PASS reference written to %s", dump_name);
            $finish;
        end
        checking_from = 3000;
        serial_from   = 2900;

        // The forwarder's queues and counters restart in a link reset, so the model is compared
        // only before the first.
        if (test == "resets")
            checking_until = 4990;
        if (test == "reset_phases")
            checking_until = 3100;
        if (plant != "none")
            $display("PLANT %s", plant);
        $display("TEST %s W %0d seed %0d bridge %0d ps cable %0d ps", test, W, seed, BRIDGE_PS, CABLE_PS);

        repeat (8) @(posedge clk_word_left);
        link_reset_left  <= 1'b0;
        serializer_reset <= 1'b0;
        repeat (2) @(posedge clk_word_right);
        link_reset_right <= 1'b0;
        @(posedge clk_core);
        core_reset <= 1'b0;

        while (clocks.crossing < 2900)
            @(posedge clk_cross);
        if (decoded_aligned !== 2'b11) begin
            $display("ERROR neighbor receivers not aligned on IDLE frames: %b", decoded_aligned);
            errors = errors + 1;
        end

        // Counter deltas of the directed cases.
        for (k = 0; k < directed_count; k = k + 1) begin
            while (clocks.crossing < directed_start[k] + 1)
                @(posedge clk_cross);
            before_delayed = left_delayed;
            before_dropped = left_dropped;
            while (clocks.crossing < directed_end[k] + 2)
                @(posedge clk_cross);
            if (left_delayed - before_delayed != directed_delta_delayed[k] + (plant == "delta" ? 1 : 0)
                || left_dropped - before_dropped != directed_delta_dropped[k]) begin
                $display("ERROR directed case from slot %0d: %0d delayed %0d dropped, want %0d and %0d",
                         directed_start[k] - 1, left_delayed - before_delayed, left_dropped - before_dropped,
                         directed_delta_delayed[k], directed_delta_dropped[k]);
                errors = errors + 1;
            end
        end

        // Held for 3 crossings from word phase 1, for 120 from phase 2 while the crossing label
        // stands still, as in a resync, and for two word cycles from phase 0.
        if (test == "resets") begin
            hold_link(5000, 1, 9);
            hold_link(6000, 2, 360);
            hold_link(7000, 0, 2);
        end
        if (test == "reset_phases")
            drive_resets;

        while (clocks.crossing < (test == "directed" ? 4100 : SLOTS - 10))
            @(posedge clk_cross);
        $display("SERIAL lag %0d and %0d crossings from the send slot to tick 1 at the neighbor core", serial_lag[0],
                 serial_lag[1]);
        if (serial_lag[0] != want_lag || serial_lag[1] != want_lag) begin
            $display("ERROR serial lag, want %0d crossings: a frame received in slot r reaches the neighbor in slot r+3",
                     want_lag);
            errors = errors + 1;
        end
        $display("CHECKED %0d slot outputs, %0d decoded frames; left %0d delayed %0d dropped, right %0d %0d",
                 port_checked, serial_checked, left_delayed, left_dropped, right_delayed, right_dropped);
        if (serial_checked < 1000) begin
            $display("ERROR too few decoded frames");
            errors = errors + 1;
        end
        if (test == "reset_phases") begin
            for (start = 0; start < STARTS; start = start + 1)
                $display("START word cycle %0d +%0d ps: left %0d whole, %0d failing the CRC-7, %0d wrong with a valid CRC-7; right %0d, %0d, %0d",
                         start / OFFSETS, start_offset(start % OFFSETS), phase_whole[0][start], phase_bad[0][start],
                         phase_wrong[0][start], phase_whole[1][start], phase_bad[1][start], phase_wrong[1][start]);
            $display("IN FLIGHT %0d link resets, %0d forwarded and %0d IDLE frames in flight, %0d forwarded with the reset before their word 2; %0d flagged IDLE frames while held, %0d other frames",
                     flight_count, phase_forwarded, phase_idle, phase_early, phase_held, phase_other);
            if (phase_forwarded + phase_idle != 2 * flight_count || phase_early < minimum
                || phase_held < 2 * flight_count) begin
                $display("ERROR too few frames: %0d in flight of %0d resets on two sides, %0d forwarded with the reset before their word 2 against %0d, %0d held",
                         phase_forwarded + phase_idle, flight_count, phase_early, minimum, phase_held);
                errors = errors + 1;
            end
        end
        if (test == "resets") begin
            $display("HELD %0d decoded frames sent while the link was held", serial_held);
            if (serial_held < 200) begin
                $display("ERROR too few decoded frames sent while the link was held");
                errors = errors + 1;
            end
        end
        if (errors == 0)
            $display("PASS %s", test);
        else
            $display("FAIL %s: %0d errors", test, errors);
        $finish;
    end

endmodule
