// Boundary forwarder: cut-through copy of station frames near either sector edge to the neighbor transmitters.
module boundary_forwarder (
    input  wire          clk_word,          // clk_word_left
    input  wire          link_reset,
    input  wire [1:0]    word_phase,
    input  wire [3:0]    crossing_label,    // label of EMPTY and SEG1 frames received in this crossing, from word phase 0
    input  wire [7:0]    edge_left,
    input  wire [7:0]    edge_right,
    input  wire          hold,              // set in B, where a frame sent one slot late still reaches the neighbor's window

    input  wire [47:0]   station_word,      // link k in [12k+11:12k], frame word 0 while word_phase is 1, unregistered
    input  wire [143:0]  station_frame,     // link k in [36k+35:36k], loaded at the end of word phase 1
    input  wire [3:0]    station_aligned,

    output wire          left_send,         // registered, for the three words after a decision
    output wire [11:0]   left_word,         // word 0 in word phase 2, zero unless sending, settles in half a word
    output wire          right_send,
    output wire [11:0]   right_word,
    output reg  [3:0]    send_label,

    output wire [15:0]   left_delayed,
    output wire [15:0]   left_dropped,
    output wire [15:0]   right_delayed,
    output wire [15:0]   right_dropped
);

    // Decisions are taken in word phase 1 of crossing c for send slot c, among the frames of
    // slot c-1, whose word 0 is on station_word, and in variant B the frames of slot c-2 held
    // back by the decision before. The held frames' labels are on station_word in word phase 0,
    // so their checks and their order are registered a word ahead, and the decision itself
    // sees only each arrival's type, station and edge tests and a fixed order.
    wire check   = word_phase == 2'd0;
    wire decide  = word_phase == 2'd1;
    wire compact = word_phase == 2'd2;

    function [1:0] count3(input [2:0] bits);
        count3 = {1'b0, bits[0]} + {1'b0, bits[1]} + {1'b0, bits[2]};
    endfunction

    // ARRIVALS
    // Link k carries station k+1. Only frames of the link's own station are copied, and in
    // variant A no SEG2 of stations 1, 3 and 4, which would reach the neighbor too late.
    reg  [47:0] delayed_word;           // station_word one cycle later
    reg  [47:0] arrival_word0;          // word 0 of the frames of the slot before, from word phase 0
    wire [3:0]  arrival_segment;
    wire [3:0]  arrival_second;         // SEG2 of stations 1, 3 and 4
    wire [3:0]  arrival_left;
    wire [3:0]  arrival_right;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : arrival
            wire [11:0] word0 = station_word[12*k +: 12];
            wire        first = word0[11:10] == 2'd1;
            wire        later = word0[11:10] == 2'd2 && (hold || k == 1);

            assign arrival_segment[k] = station_aligned[k] && (first || later) && word0[9:8] == k;
            assign arrival_second[k]  = later && k != 1;
            assign arrival_left[k]    = word0[7:0] < edge_left;
            assign arrival_right[k]   = word0[7:0] >= edge_right;
        end
    endgenerate

    always @(posedge clk_word) begin
        delayed_word <= station_word;
        if (compact)
            arrival_word0 <= delayed_word;
    end

    // The held frames of slot c-2 count only with the label of that slot.
    wire [3:0] held_label = crossing_label - 4'd2;
    wire [3:0] own_slot;

    generate
        for (k = 0; k < 4; k = k + 1) begin : label_check
            assign own_slot[k] = station_word[12*k + 8 +: 4] == held_label;
        end
    endgenerate

    always @(posedge clk_word)
        if (link_reset)
            send_label <= 4'd0;
        else if (decide)
            send_label <= crossing_label;

    // SIDES
    wire [1:0]  side_send;
    wire [23:0] side_word;
    wire [31:0] side_delayed;
    wire [31:0] side_dropped;

    genvar s, i, j;
    generate
        for (s = 0; s < 2; s = s + 1) begin : side

            wire [3:0] eligible = arrival_segment & (s == 0 ? arrival_left : arrival_right);

            // HELD FRAMES
            // Links 0, 2 and 3 only, since a station-2 frame always leaves at once. The held
            // frame that goes first among them is chosen in word phase 0, station 3 first.
            reg  [3:0]  pending;            // arrivals of the slot before that were not sent
            reg  [3:0]  held;               // pending and of their own slot, for the decision
            reg  [3:0]  held_first;         // one-hot
            reg  [11:0] held_word0;

            wire [3:0] held_now   = pending & own_slot & {4{hold}};
            wire [3:0] first_held = held_now[2] ? 4'b0100 : held_now[0] ? 4'b0001 : held_now[3] ? 4'b1000 : 4'b0000;
            wire [11:0] first_word;

            for (i = 0; i < 12; i = i + 1) begin : held_bit
                wire [3:0] terms;
                for (j = 0; j < 4; j = j + 1) begin : link
                    assign terms[j] = first_held[j] && arrival_word0[12*j + i];
                end
                assign first_word[i] = terms != 4'd0;
            end

            always @(posedge clk_word)
                if (link_reset) begin
                    held       <= 4'd0;
                    held_first <= 4'd0;
                end else if (check) begin
                    held       <= held_now;
                    held_first <= first_held;
                    held_word0 <= first_word;
                end

            // DECISION
            // Order: station-2 arrival, station-3 held frame, station-3 arrival, the held frames
            // of stations 1 and 4, their arrivals in link order, then the SEG2 arrivals of
            // stations 3, 1 and 4. A SEG2 reaches the neighbor's main window at its last age at
            // best, so it never takes the slot of a SEG1.
            wire [3:0] prompt  = eligible & ~arrival_second;    // station 2 of either type, SEG1 of the others
            wire held_three    = held_first[2];
            wire held_any      = held_first != 4'd0;
            wire above_other   = prompt[1] || held[2] || prompt[2] || held[0] || held[3];
            wire above_second  = above_other || prompt[0] || prompt[3];
            wire second_three  = eligible[2] && arrival_second[2] && !above_second;
            wire second_one    = eligible[0] && arrival_second[0] && !above_second;
            wire second_four   = eligible[3] && arrival_second[3] && !above_second;
            wire [3:0] win_arrival;

            assign win_arrival[1] = prompt[1];
            assign win_arrival[2] = (prompt[2] && !prompt[1] && !held[2]) || second_three;
            assign win_arrival[0] = (prompt[0] && !above_other) || (second_one && !second_three);
            assign win_arrival[3] = (prompt[3] && !above_other && !prompt[0])
                                    || (second_four && !second_three && !second_one);

            wire held_sent = held_any && !prompt[1] && (held_three || !prompt[2]);

            // STATE
            // A link reset takes effect at the next decision, so a frame that has started is
            // sent whole. Its words 1 and 2 still come from the receivers, whose deserializers
            // enter the reset two word cycles late for this.
            reg  [3:0] eligible_last  = 4'd0;
            reg        sending        = 1'b0;
            reg  [3:0] select_arrival = 4'd0;
            reg        select_entry   = 1'b0;
            reg  [3:0] select_held    = 4'd0;

            always @(posedge clk_word)
                if (decide && link_reset) begin
                    eligible_last  <= 4'd0;
                    sending        <= 1'b0;
                    select_arrival <= 4'd0;
                    select_entry   <= 1'b0;
                    select_held    <= 4'd0;
                end else if (decide) begin
                    eligible_last  <= eligible;
                    sending        <= held_any || eligible != 4'd0;
                    select_arrival <= win_arrival;
                    select_entry   <= held_sent;
                    select_held    <= held_first & {4{held_sent}};
                end

            always @(posedge clk_word)
                if (link_reset)
                    pending <= 4'd0;
                else if (compact)
                    pending <= eligible_last & ~select_arrival & {4{hold}};

            // DROPS
            // The drops of a decision are counted from its registered selects in the cycle
            // after it, where pending still holds the frames it held, and added in the next.
            // Held frames that are not sent are dropped, and in variant A so are arrivals.
            // The drop count wraps, because the register bus adds its low byte's steps to a
            // 32-bit count.
            wire [3:0] drop_last = (pending & ~select_held)
                                   | (hold ? 4'd0 : eligible_last & ~select_arrival);

            reg [15:0] delayed;
            reg [15:0] dropped;
            reg [2:0]  count_dropped;

            wire [16:0] delayed_sum = {1'b0, delayed} + {16'd0, compact && select_entry};

            always @(posedge clk_word)
                if (link_reset) begin
                    count_dropped <= 3'd0;
                    delayed       <= 16'd0;
                    dropped       <= 16'd0;
                end else begin
                    count_dropped <= compact ? {1'b0, count3(drop_last[2:0])} + {2'b00, drop_last[3]} : 3'd0;
                    delayed       <= delayed_sum[16] ? 16'hFFFF : delayed_sum[15:0];
                    dropped       <= dropped + {13'd0, count_dropped};
                end

            // OUTPUT
            // The transmitters take each word at the rising edge that ends its word cycle. The
            // word is an OR of registered selects and registered words and nothing else, so it
            // settles early in that cycle. A held frame's word 0 is registered with the decision
            // and its words 1 and 2 at the compaction, from the receivers' frames of its slot. A
            // frame sent at once is read from the register of the receivers' words.
            reg  [11:0] entry_word;
            reg  [11:0] entry_last;
            wire [23:0] held_rest;

            for (i = 0; i < 24; i = i + 1) begin : held_rest_bit
                wire [3:0] terms;
                for (j = 0; j < 4; j = j + 1) begin : link
                    assign terms[j] = select_held[j] && station_frame[36*j + i];
                end
                assign held_rest[i] = terms != 4'd0;
            end

            always @(posedge clk_word)
                if (decide)
                    entry_word <= held_word0;
                else if (compact) begin
                    entry_word <= held_rest[23:12];
                    entry_last <= held_rest[11:0];
                end else
                    entry_word <= entry_last;

            wire [11:0] chosen_word;

            for (i = 0; i < 12; i = i + 1) begin : chosen
                wire [4:0] terms;
                for (j = 0; j < 4; j = j + 1) begin : arrival
                    assign terms[j] = select_arrival[j] && delayed_word[12*j + i];
                end
                assign terms[4]       = select_entry && entry_word[i];
                assign chosen_word[i] = terms != 5'd0;
            end

            assign side_send[s]          = sending;
            assign side_word[12*s +: 12] = chosen_word;

            assign side_delayed[16*s +: 16] = delayed;
            assign side_dropped[16*s +: 16] = dropped;
        end
    endgenerate

    assign left_send     = side_send[0];
    assign left_word     = side_word[11:0];
    assign right_send    = side_send[1];
    assign right_word    = side_word[23:12];
    assign left_delayed  = side_delayed[15:0];
    assign left_dropped  = side_dropped[15:0];
    assign right_delayed = side_delayed[31:16];
    assign right_dropped = side_dropped[31:16];

endmodule
