// Boundary forwarder and neighbor transmitter testbench: directed order and drop cases, random traffic
// against a reference model, and the serial output decoded by neighbor receivers.
`timescale 1ps/1ps

module tb_forwarder #(
    parameter integer W         = 3,
    parameter integer BRIDGE_PS = 300,
    parameter integer CABLE_PS  = 4000
);

    `include "tb_frames.svh"

    localparam integer SLOTS = 9000;

    // The receivers here only decode the serial output, which carries IDLE frames alone until
    // slot 3100, so they scan with a short dwell, and a full scan would not end in time.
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

    // STATION RECEIVER EMULATION
    // A frame received in slot r shows word 0 in word phase 1 of crossing r+1, word 1 in phase 2
    // and word 2 in phase 0 of crossing r+2, a word ahead of the receiver's register, and stands
    // complete from phase 2 of crossing r+2.
    reg [35:0]  slot_frame   [0:3][0:SLOTS-1];
    reg         slot_aligned [0:3][0:SLOTS-1];
    reg         running_at   [0:SLOTS-1];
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
            crossing_label <= c[3:0];
            output_running <= running_at[c];
        end
    end

    // DUT
    wire        left_send, right_send;
    wire [11:0] left_word, right_word;
    wire [3:0]  send_label;
    wire [15:0] left_dropped_age, left_dropped_full, left_dropped_station2;
    wire [15:0] right_dropped_age, right_dropped_full, right_dropped_station2;

    boundary_forwarder #(.W(W)) dut (
        .clk_word               (clk_word_left),
        .link_reset             (link_reset_left),
        .word_phase             (word_phase_left),
        .crossing_label         (crossing_label),
        .edge_left              (edge_left),
        .edge_right             (edge_right),
        .station_word           (station_word),
        .station_frame          (station_frame),
        .station_aligned        (station_aligned),
        .left_send              (left_send),
        .left_word              (left_word),
        .right_send             (right_send),
        .right_word             (right_word),
        .send_label             (send_label),
        .left_dropped_age       (left_dropped_age),
        .left_dropped_full      (left_dropped_full),
        .left_dropped_station2  (left_dropped_station2),
        .right_dropped_age      (right_dropped_age),
        .right_dropped_full     (right_dropped_full),
        .right_dropped_station2 (right_dropped_station2)
    );

    wire [2:0] tx_left, tx_right, rx_left, rx_right;

    neighbor_transmitter transmit_left (
        .clk_word_left    (clk_word_left),
        .link_reset_left  (link_reset_left),
        .word_phase_left  (word_phase_left),
        .output_running   (output_running),
        .send_label       (send_label),
        .send             (left_send),
        .send_word        (left_word),
        .clk_edge_right   (clk_edge_right),
        .clk_word_right   (clk_word_right),
        .link_reset_right (link_reset_right),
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
        .clk_edge_right   (clk_edge_right),
        .clk_word_right   (clk_word_right),
        .link_reset_right (link_reset_right),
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

    link_receiver #(.EMPTY_STATIONS(4'b0000), .DWELL_CROSSINGS(DWELL), .MIN_MATCHES(DWELL)) receive_left (
        .clk_edge (clk_edge_right), .clk_word (clk_word_right), .link_reset (link_reset_right),
        .word_phase (word_phase_right), .pad (rx_left), .realign (1'b0),
        .word_data (), .frame_data (), .frame_present (), .frame_crc_ok (),
        .aligned (decoded_aligned[0]), .taps (), .rotations (), .crc_error_count (), .realign_count (),
        .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
        .rx_frame (decoded_frame[0]), .rx_present (decoded_present[0]), .rx_crc_ok (decoded_crc_ok[0])
    );

    link_receiver #(.EMPTY_STATIONS(4'b0000), .DWELL_CROSSINGS(DWELL), .MIN_MATCHES(DWELL)) receive_right (
        .clk_edge (clk_edge_right), .clk_word (clk_word_right), .link_reset (link_reset_right),
        .word_phase (word_phase_right), .pad (rx_right), .realign (1'b0),
        .word_data (), .frame_data (), .frame_present (), .frame_crc_ok (),
        .aligned (decoded_aligned[1]), .taps (), .rotations (), .crc_error_count (), .realign_count (),
        .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
        .rx_frame (decoded_frame[1]), .rx_present (decoded_present[1]), .rx_crc_ok (decoded_crc_ok[1])
    );

    // REFERENCE MODEL
    // Per send slot d: the queue and the held frames of the slot before lose their entries that
    // are too old at slot d-1, the first three by order stay, and the first of those not too
    // old at d and of the frames of slot d-1 is sent. A frame of slot d-1 is ordered with age
    // 1 (SEG1) or 2 (SEG2) at d, since its label is not yet known when the slot is decided.
    typedef struct {
        bit [35:0] frame;
        int        urgency;
        int        label;
        int        link;
        int        stamp;
        bit        assumed;
        int        id;
    } entry_t;

    entry_t model_queue [2][$];
    entry_t model_held  [2][$];
    reg [35:0] expect_frame [0:1][0:SLOTS-1];
    reg        expect_send  [0:1][0:SLOTS-1];
    integer    expect_age   [0:1][0:SLOTS-1];
    integer    expect_full  [0:1][0:SLOTS-1];
    integer    expect_two   [0:1][0:SLOTS-1];

    function automatic int urgency_of(input [35:0] frame);
        urgency_of = frame[33:32] == 2'd1 ? 2 : frame[33:32] == 2'd2 ? 1 : 0;
    endfunction

    function automatic int age_at(input int slot, input entry_t entry);
        age_at = entry.assumed ? (entry.frame[35:34] == 2'd1 ? 1 : 2) : ((slot - entry.label) & 15);
    endfunction

    function automatic int limit_of(input entry_t entry);
        limit_of = entry.urgency == 2 ? W + 1 : W;
    endfunction

    function automatic bit goes_first(input entry_t a, input entry_t b, input int slot);
        if (a.urgency != b.urgency)
            return a.urgency > b.urgency;
        if (age_at(slot, a) != age_at(slot, b))
            return age_at(slot, a) > age_at(slot, b);
        if (a.link != b.link)
            return plant == "model" ? a.link > b.link : a.link < b.link;
        return a.stamp < b.stamp;
    endfunction

    task automatic model_run;
        integer d, side, k, i, j, best, dropped_age, dropped_full, dropped_two, next_id;
        entry_t pool [$];
        entry_t kept [$];
        entry_t candidates [$];
        entry_t arrivals [$];
        entry_t entry, swap;
        for (side = 0; side < 2; side = side + 1) begin
            dropped_age  = 0;
            dropped_full = 0;
            dropped_two  = 0;
            model_queue[side].delete();
            model_held[side].delete();
            next_id = 0;
            for (d = 0; d < SLOTS; d = d + 1) begin
                expect_send[side][d]  = 1'b0;
                expect_frame[side][d] = 36'd0;
                if (d < 2) begin
                    expect_age[side][d]  = 0;
                    expect_full[side][d] = 0;
                    expect_two[side][d]  = 0;
                    continue;
                end

                // too old at d-1, then the first three
                pool.delete();
                foreach (model_queue[side][i])
                    pool.push_back(model_queue[side][i]);
                foreach (model_held[side][i]) begin
                    entry         = model_held[side][i];
                    entry.assumed = 1'b0;
                    pool.push_back(entry);
                end
                kept.delete();
                foreach (pool[i])
                    if (age_at(d - 1, pool[i]) > limit_of(pool[i])) begin
                        dropped_age = dropped_age + 1;
                        if (pool[i].urgency == 2)
                            dropped_two = dropped_two + 1;
                    end else
                        kept.push_back(pool[i]);
                for (i = 0; i < kept.size(); i = i + 1)
                    for (j = i + 1; j < kept.size(); j = j + 1)
                        if (goes_first(kept[j], kept[i], d - 1)) begin
                            swap    = kept[i];
                            kept[i] = kept[j];
                            kept[j] = swap;
                        end
                while (kept.size() > 3) begin
                    dropped_full = dropped_full + 1;
                    if (kept[kept.size() - 1].urgency == 2)
                        dropped_two = dropped_two + 1;
                    void'(kept.pop_back());
                end

                // arrivals of slot d-1
                arrivals.delete();
                for (k = 0; k < 4; k = k + 1) begin
                    entry.frame   = slot_frame[k][d-1];
                    entry.urgency = urgency_of(entry.frame);
                    entry.label   = entry.frame[11:8];
                    entry.link    = k;
                    entry.stamp   = d;
                    entry.assumed = 1'b1;
                    entry.id      = next_id;
                    next_id       = next_id + 1;
                    if (slot_aligned[k][d-1] && (entry.frame[35:34] == 2'd1 || entry.frame[35:34] == 2'd2)
                        && (side == 0 ? entry.frame[31:24] < edge_left : entry.frame[31:24] >= edge_right))
                        arrivals.push_back(entry);
                end

                // first of the kept entries not too old and the arrivals
                candidates.delete();
                foreach (kept[i])
                    if (age_at(d, kept[i]) <= limit_of(kept[i]))
                        candidates.push_back(kept[i]);
                foreach (arrivals[i])
                    candidates.push_back(arrivals[i]);
                best = -1;
                foreach (candidates[i])
                    if (best < 0 || goes_first(candidates[i], candidates[best], d))
                        best = i;

                model_queue[side].delete();
                model_held[side].delete();
                foreach (kept[i])
                    if (!(best >= 0 && candidates[best].id == kept[i].id))
                        model_queue[side].push_back(kept[i]);
                foreach (arrivals[i])
                    if (!(best >= 0 && candidates[best].id == arrivals[i].id))
                        model_held[side].push_back(arrivals[i]);
                if (best >= 0) begin
                    expect_send[side][d]  = 1'b1;
                    expect_frame[side][d] = candidates[best].frame;
                end
                expect_age[side][d]  = dropped_age + (plant == "drops" && d >= 3500 ? 1 : 0);
                expect_full[side][d] = dropped_full;
                expect_two[side][d]  = dropped_two;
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

    integer directed_delta_age [0:15];
    integer directed_delta_full [0:15];
    integer directed_start [0:15];
    integer directed_end [0:15];
    integer directed_count = 0;

    task automatic case_span(input integer first, input integer last, input integer age, input integer full);
        directed_start[directed_count]      = first;
        directed_end[directed_count]        = last;
        directed_delta_age[directed_count]  = age;
        directed_delta_full[directed_count] = full;
        directed_count                      = directed_count + 1;
    endtask

    task automatic plan_directed;
        reg [35:0] f0, f1, f2, f3, g0, g1, g2, g3;
        integer r;

        // Class order: station 2, then 3, then 1 and 4 by link. Station 4 ages out.
        r  = 3100;
        f0 = segment(2'd1, 1, 8'h05, r, 11);
        f1 = segment(2'd1, 2, 8'h05, r, 12);
        f2 = segment(2'd1, 3, 8'h05, r, 13);
        f3 = segment(2'd1, 4, 8'h05, r, 14);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        want(0, r + 1, f1);
        want(0, r + 2, f2);
        if (W == 3) begin
            want(0, r + 3, f0);
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 1, 0);
        end else begin
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 2, 0);
        end

        // Oldest label first, ahead of the lower link: SEG2 of an older crossing on link 2.
        r  = 3200;
        f1 = segment(2'd1, 3, 8'h05, r, 21);
        f2 = segment(2'd2, 3, 8'h05, r - 1, 22);
        f3 = segment(2'd1, 2, 8'h05, r, 23);
        put(1, r, f1); put(2, r, f2); put(3, r, f3);
        want(0, r + 1, f3);
        if (W == 3) begin
            want(0, r + 2, f2);
            want(0, r + 3, f1);
            case_span(r + 1, r + 8, 0, 0);
        end else begin
            want(0, r + 2, f1);
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 1, 0);
        end

        // Lower link before earlier arrival, then earlier arrival on one link.
        r  = 3300;
        f1 = segment(2'd1, 2, 8'h05, r, 31);
        f2 = segment(2'd1, 2, 8'h05, r, 32);
        f3 = segment(2'd1, 2, 8'h05, r, 33);
        g1 = segment(2'd2, 2, 8'h05, r, 34);
        put(1, r, f1); put(2, r, f2); put(3, r, f3); put(1, r + 1, g1);
        want(0, r + 1, f1);
        want(0, r + 2, g1);
        want(0, r + 3, f2);
        if (W == 3) begin
            want(0, r + 4, f3);
            case_span(r + 1, r + 8, 0, 0);
        end else begin
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 1, 0);
        end

        r  = 3400;
        f0 = segment(2'd1, 2, 8'h05, r, 41);
        f1 = segment(2'd1, 2, 8'h05, r, 42);
        g1 = segment(2'd2, 2, 8'h05, r, 43);
        put(0, r, f0); put(1, r, f1); put(1, r + 1, g1);
        want(0, r + 1, f0);
        want(0, r + 2, f1);
        want(0, r + 3, g1);
        want_idle(0, r + 4);
        case_span(r + 1, r + 8, 0, 0);

        // A full queue drops the last in the order. Then the oldest left over ages out.
        r  = 3500;
        f0 = segment(2'd1, 1, 8'h05, r, 51);
        f1 = segment(2'd1, 4, 8'h05, r, 52);
        f2 = segment(2'd1, 1, 8'h05, r, 53);
        f3 = segment(2'd1, 4, 8'h05, r, 54);
        g0 = segment(2'd1, 1, 8'h05, r + 1, 55);
        g1 = segment(2'd1, 4, 8'h05, r + 1, 56);
        g2 = segment(2'd1, 1, 8'h05, r + 1, 57);
        g3 = segment(2'd1, 4, 8'h05, r + 1, 58);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        put(0, r + 1, g0); put(1, r + 1, g1); put(2, r + 1, g2); put(3, r + 1, g3);
        want(0, r + 1, f0);
        want(0, r + 2, f1);
        if (W == 3) begin
            want(0, r + 3, f2);
            want(0, r + 4, g0);
            want_idle(0, r + 5);
            case_span(r + 1, r + 8, 1, 3);
        end else begin
            want(0, r + 3, g0);
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 2, 3);
        end

        // Station 2 is kept one crossing longer than the others.
        r  = 3600;
        f0 = segment(2'd1, 2, 8'h05, r, 61);
        f1 = segment(2'd1, 2, 8'h05, r, 62);
        f2 = segment(2'd1, 2, 8'h05, r, 63);
        f3 = segment(2'd1, 2, 8'h05, r, 64);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        want(0, r + 1, f0);
        want(0, r + 2, f1);
        want(0, r + 3, f2);
        if (W == 3) begin
            want(0, r + 4, f3);
            case_span(r + 1, r + 8, 0, 0);
        end else begin
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 1, 0);
        end

        r  = 3700;
        f0 = segment(2'd1, 3, 8'h05, r, 71);
        f1 = segment(2'd1, 3, 8'h05, r, 72);
        f2 = segment(2'd1, 3, 8'h05, r, 73);
        f3 = segment(2'd1, 3, 8'h05, r, 74);
        put(0, r, f0); put(1, r, f1); put(2, r, f2); put(3, r, f3);
        want(0, r + 1, f0);
        want(0, r + 2, f1);
        if (W == 3) begin
            want(0, r + 3, f2);
            want_idle(0, r + 4);
            case_span(r + 1, r + 8, 1, 0);
        end else begin
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 2, 0);
        end

        // A frame of the slot before beats queued entries of a lower class, and entries too
        // old to send do not block the slot.
        r  = 3800;
        f0 = segment(2'd1, 2, 8'h05, r, 81);
        f2 = segment(2'd1, 3, 8'h05, r, 82);
        f3 = segment(2'd1, 3, 8'h05, r, 83);
        g0 = segment(2'd1, 2, 8'h05, r + 1, 84);
        g1 = segment(2'd1, 1, 8'h05, r + 3, 85);
        put(0, r, f0); put(2, r, f2); put(3, r, f3); put(0, r + 1, g0); put(1, r + 3, g1);
        want(0, r + 1, f0);
        want(0, r + 2, g0);
        want(0, r + 4, g1);
        if (W == 3) begin
            want(0, r + 3, f2);
            case_span(r + 1, r + 8, 1, 0);
        end else begin
            want_idle(0, r + 3);
            case_span(r + 1, r + 8, 2, 0);
        end

        // Copies are bit for bit, a bad CRC included. Middle, EMPTY and unaligned frames stay.
        r  = 3900;
        f1 = segment(2'd1, 2, 8'h05, r, 91) ^ 36'h1;
        f2 = segment(2'd1, 3, 8'h80, r, 92);
        f3 = segment(2'd1, 4, 8'h05, r, 93);
        put(1, r, f1); put(2, r, f2); put(3, r, f3);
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
    // with second segments mostly one to three crossings old, a few up to eight, and a few
    // labels ahead of the slot.
    task automatic plan_random(input integer first, input integer percent);
        integer r, k, state, kind, station, age;
        reg [7:0] phi_high;
        state = seed;
        for (r = first; r < SLOTS - 20; r = r + 1)
            for (k = 0; k < 4; k = k + 1)
                if ($unsigned($random(state)) % 100 < percent) begin
                    kind     = $unsigned($random(state)) % 3 == 0 ? 2 : 1;
                    station  = 1 + $unsigned($random(state)) % 4;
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
                $fwrite(file, " %0d %h %0d %0d %0d", expect_send[side][r], expect_frame[side][r], expect_age[side][r],
                        expect_full[side][r], expect_two[side][r]);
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
            for (side = 0; side < 2; side = side + 1) begin
                port_sent[side][d] = port_send[side];
                port_out[side][d]  = port_send[side] ? port_frame[side] : idle_frame(d[3:0], !transmit_left.running);
                if (plant == "serial" && d == 3333)
                    port_out[side][d][20] = ~port_out[side][d][20];
                if (d >= checking_from) begin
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
            if (d >= checking_from
                && (left_dropped_age !== expect_age[0][d] || left_dropped_full !== expect_full[0][d]
                    || left_dropped_station2 !== expect_two[0][d]
                    || right_dropped_age !== expect_age[1][d] || right_dropped_full !== expect_full[1][d]
                    || right_dropped_station2 !== expect_two[1][d])) begin
                if (errors < 30)
                    $display("ERROR slot %0d: drops left %0d %0d %0d right %0d %0d %0d, model %0d %0d %0d / %0d %0d %0d",
                             d, left_dropped_age, left_dropped_full, left_dropped_station2, right_dropped_age,
                             right_dropped_full, right_dropped_station2, expect_age[0][d], expect_full[0][d],
                             expect_two[0][d], expect_age[1][d], expect_full[1][d], expect_two[1][d]);
                errors = errors + 1;
            end
        end
    end

    // SERIAL CHECK
    // The neighbor receivers must deliver every slot's frame, IDLE included, at a fixed lag.
    // The core takes it at the edge that ends tick 1, where the crossing count has moved on.
    integer serial_lag [0:1];
    integer serial_checked = 0;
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
                    end else if (serial_lag[side] != 99) begin
                        serial_checked = serial_checked + 1;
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

    // MAIN
    initial begin : main
        integer k, r, side, d, before_age, before_full;
        if (!$value$plusargs("test=%s", test))
            test = "all";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";
        serial_lag[0] = -1;
        serial_lag[1] = -1;
        for (r = 0; r < SLOTS; r = r + 1) begin
            running_at[r] = r >= 1500 && !(r >= 3960 && r < 3990);
            for (side = 0; side < 2; side = side + 1)
                directed_set[side][r] = 1'b0;
            for (k = 0; k < 4; k = k + 1) begin
                slot_frame[k][r]   = empty_frame(k, r[3:0]);
                slot_aligned[k][r] = r >= 2;
            end
        end
        plan_directed;
        if (plant == "directed")
            directed_frame[0][3202] = directed_frame[0][3203];
        if (!$value$plusargs("serial_lag=%d", want_lag))
            want_lag = 4;
        if (!$value$plusargs("percent=%d", percent))
            percent = test == "busy" ? 45 : 12;
        if (test != "directed")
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
        if (plant != "none")
            $display("PLANT %s", plant);
        $display("TEST %s W %0d seed %0d bridge %0d ps cable %0d ps", test, W, seed, BRIDGE_PS, CABLE_PS);

        repeat (8) @(posedge clk_word_left);
        link_reset_left <= 1'b0;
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
            before_age  = left_dropped_age;
            before_full = left_dropped_full;
            while (clocks.crossing < directed_end[k] + 2)
                @(posedge clk_cross);
            if (left_dropped_age - before_age != directed_delta_age[k] + (plant == "delta" ? 1 : 0)
                || left_dropped_full - before_full != directed_delta_full[k]) begin
                $display("ERROR directed case from slot %0d: drops %0d age %0d full, want %0d and %0d",
                         directed_start[k] - 1, left_dropped_age - before_age, left_dropped_full - before_full,
                         directed_delta_age[k], directed_delta_full[k]);
                errors = errors + 1;
            end
        end

        while (clocks.crossing < (test == "directed" ? 4100 : SLOTS - 10))
            @(posedge clk_cross);
        $display("SERIAL lag %0d and %0d crossings from the send slot to tick 1 at the neighbor core", serial_lag[0],
                 serial_lag[1]);
        if (serial_lag[0] != want_lag || serial_lag[1] != want_lag) begin
            $display("ERROR serial lag, want %0d crossings: a frame received in slot r reaches the neighbor in slot r+3",
                     want_lag);
            errors = errors + 1;
        end
        $display("CHECKED %0d slot outputs, %0d decoded frames; drops left %0d age %0d full %0d station 2, right %0d %0d %0d",
                 port_checked, serial_checked, left_dropped_age, left_dropped_full, left_dropped_station2,
                 right_dropped_age, right_dropped_full, right_dropped_station2);
        if (serial_checked < 1000) begin
            $display("ERROR too few decoded frames");
            errors = errors + 1;
        end
        if (errors == 0)
            $display("PASS %s", test);
        else
            $display("FAIL %s: %0d errors", test, errors);
        $finish;
    end

endmodule
