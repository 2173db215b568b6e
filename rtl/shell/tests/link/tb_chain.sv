// Station links through the receivers, the forwarder and the neighbor transmitters: pin-to-pin lag.
`timescale 1ps/1ps

module tb_chain #(
    parameter integer W         = 3,
    parameter integer BRIDGE_PS = 300
);

    `include "tb_frames.svh"

    localparam integer FRAMES = 4000;

    // The station links carry EMPTY frames alone until crossing 3000, so the receivers scan with
    // a short dwell and without pair skew, and a full scan would not end in time.
    localparam integer DWELL = 4;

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
    reg [3:0] crossing_label = 4'd0;

    always @(posedge clk_word_left)
        if (word_phase_left == 2'd2)
            crossing_label <= clocks.crossing + 1;

    // STATION LINKS
    wire [11:0]  pads;
    wire [47:0]  station_word;
    wire [143:0] station_frame;
    wire [3:0]   station_aligned;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : station
            tb_link_driver #(.FRAMES(FRAMES)) driver (.pad(pads[3*k +: 3]));

            link_receiver #(.EMPTY_STATIONS(4'b0001 << k), .DWELL_CROSSINGS(DWELL), .MIN_MATCHES(DWELL), .SKEWED_PAIRS(0)) receiver (
                .clk_edge (clk_edge_left), .clk_word (clk_word_left), .link_reset (link_reset_left),
                .word_phase (word_phase_left), .pad (pads[3*k +: 3]), .realign (1'b0),
                .word_data (station_word[12*k +: 12]), .frame_data (station_frame[36*k +: 36]),
                .frame_present (), .frame_crc_ok (), .aligned (station_aligned[k]),
                .taps (), .rotations (), .crc_error_count (), .realign_count (),
                .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
                .rx_frame (), .rx_present (), .rx_crc_ok ()
            );
        end
    endgenerate

    // FORWARDER AND TRANSMITTERS
    wire        left_send, right_send;
    wire [11:0] left_word, right_word;
    wire [3:0]  send_label;
    wire [2:0]  tx_left, tx_right;

    boundary_forwarder forwarder (
        .clk_word (clk_word_left), .link_reset (link_reset_left), .word_phase (word_phase_left),
        .crossing_label (crossing_label), .edge_left (8'h10), .edge_right (8'hF0), .hold (W >= 3),
        .station_word (station_word), .station_frame (station_frame), .station_aligned (station_aligned),
        .left_send (left_send), .left_word (left_word), .right_send (right_send), .right_word (right_word),
        .send_label (send_label),
        .left_delayed (), .left_dropped (),
        .right_delayed (), .right_dropped ()
    );

    // Both transmitters serialize on the left clocks, as in mtf_top.
    neighbor_transmitter transmit_left (
        .clk_word_left (clk_word_left), .link_reset_left (link_reset_left), .word_phase_left (word_phase_left),
        .output_running (1'b1), .send_label (send_label), .send (left_send), .send_word (left_word),
        .clk_edge_right (clk_edge_left), .clk_word_right (clk_word_left), .serializer_reset (link_reset_left),
        .pad (tx_left)
    );

    neighbor_transmitter transmit_right (
        .clk_word_left (clk_word_left), .link_reset_left (link_reset_left), .word_phase_left (word_phase_left),
        .output_running (1'b1), .send_label (send_label), .send (right_send), .send_word (right_word),
        .clk_edge_right (clk_edge_left), .clk_word_right (clk_word_left), .serializer_reset (link_reset_left),
        .pad (tx_right)
    );

    // OUTPUT BITS
    // The serializer changes its output on both edge-clock edges, so each pad is sampled a
    // quarter edge period later and the bit is dated by the edge before.
    localparam integer BITS = FRAMES * 12;

    reg [2:0]  tx_bit  [0:BITS-1];
    longint    tx_time [0:BITS-1];
    integer    tx_count = 0;

    always @(clk_edge_right) begin : sample
        longint edge_time;
        edge_time = longint'($time);
        #1041;
        if (tx_count < BITS) begin
            tx_bit[tx_count]  = tx_left;
            tx_time[tx_count] = edge_time;
            tx_count          = tx_count + 1;
        end
    end

    function automatic integer find_frame(input [35:0] frame, input integer from);
        integer start, bit_index, p, found;
        reg [11:0] word;
        begin
            find_frame = -1;
            for (start = from; start < tx_count - 12 && find_frame < 0; start = start + 1) begin
                found = 1;
                for (bit_index = 0; bit_index < 12 && found; bit_index = bit_index + 1) begin
                    word = frame[35 - 12 * (bit_index / 4) -: 12];
                    for (p = 0; p < 3; p = p + 1)
                        if (tx_bit[start + bit_index][p] !== word[4 * p + 3 - bit_index % 4])
                            found = 0;
                end
                if (found)
                    find_frame = start;
            end
        end
    endfunction

    // MAIN
    integer errors = 0;

    initial begin : main
        integer c, n, phase, at, first_lag, lag, seed, max_lag;
        reg [35:0] frame;
        if (!$value$plusargs("phase_ps=%d", phase))
            phase = 0;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("max_lag_ps=%d", max_lag))
            max_lag = 1000000;
        for (n = 0; n < 4; n = n + 1)
            for (c = 0; c < FRAMES; c = c + 1)
                case (n)
                    0: station[0].driver.frame[c] = empty_frame(0, c[3:0]);
                    1: station[1].driver.frame[c] = empty_frame(1, c[3:0]);
                    2: station[2].driver.frame[c] = empty_frame(2, c[3:0]);
                    default: station[3].driver.frame[c] = empty_frame(3, c[3:0]);
                endcase
        station[0].driver.phase_ps = phase;
        station[1].driver.phase_ps = phase;
        station[2].driver.phase_ps = phase;
        station[3].driver.phase_ps = phase;
        station[0].driver.seed = seed;
        station[1].driver.seed = seed + 1;
        station[2].driver.seed = seed + 2;
        station[3].driver.seed = seed + 3;

        // One station-2 segment at the left edge every 50 crossings.
        for (c = 3000; c < 3800; c = c + 50)
            station[1].driver.frame[c] = make_frame(2'd1, 2'd1, {8'h05, c[3:0]}, c[4:0], 3'd5, c[3:0], 1'b0);

        repeat (8) @(posedge clk_word_left);
        link_reset_left <= 1'b0;
        repeat (2) @(posedge clk_word_right);
        link_reset_right <= 1'b0;
        @(posedge clk_core);
        core_reset <= 1'b0;

        while (clocks.crossing < 2950)
            @(posedge clk_cross);
        if (station_aligned !== 4'b1111) begin
            $display("ERROR station receivers not aligned: %b", station_aligned);
            errors = errors + 1;
        end
        while (clocks.crossing < 3850)
            @(posedge clk_cross);

        first_lag = -1;
        at        = 0;
        for (c = 3000; c < 3800; c = c + 50) begin
            frame = station[1].driver.frame[c];
            at    = find_frame(frame, at);
            if (at < 0) begin
                $display("ERROR segment of crossing %0d never left on the left neighbor link", c);
                errors = errors + 1;
                at = 0;
            end else begin
                lag = tx_time[at] - (longint'(c) * CROSSING_PS + phase);
                if ($test$plusargs("plant_lag") && c == 3400)
                    lag = lag + 1;
                if (first_lag < 0) begin
                    first_lag = lag;
                    $display("LAG %0d ps (%0.2f crossings) from the station frame's first bit to the forwarded first bit",
                             lag, lag / 25000.0);
                    if (lag > max_lag) begin
                        $display("ERROR lag above %0d ps", max_lag);
                        errors = errors + 1;
                    end
                end else if (lag != first_lag) begin
                    $display("ERROR crossing %0d: lag %0d ps, first was %0d ps", c, lag, first_lag);
                    errors = errors + 1;
                end
            end
        end

        if (errors == 0)
            $display("PASS chain");
        else
            $display("FAIL chain: %0d errors", errors);
        $finish;
    end

endmodule
