// Boundary forwarder: cut-through copy of station frames near either sector edge to the neighbor transmitters.
module boundary_forwarder #(
    parameter W = 3
) (
    input  wire          clk_word,          // clk_word_left
    input  wire          link_reset,
    input  wire [1:0]    word_phase,
    input  wire [3:0]    crossing_label,    // label of EMPTY and SEG1 frames received in this crossing, from word phase 0
    input  wire [7:0]    edge_left,
    input  wire [7:0]    edge_right,

    input  wire [47:0]   station_word,      // link k in [12k+11:12k], frame word 0 while word_phase is 1, unregistered
    input  wire [143:0]  station_frame,     // link k in [36k+35:36k], loaded at the end of word phase 1
    input  wire [3:0]    station_aligned,

    output wire          left_send,         // registered, for the three words after a decision
    output wire [11:0]   left_word,         // word 0 in word phase 2, zero unless sending, settles in half a word
    output wire          right_send,
    output wire [11:0]   right_word,
    output reg  [3:0]    send_label,

    output wire [15:0]   left_dropped_age,
    output wire [15:0]   left_dropped_full,
    output wire [15:0]   left_dropped_station2,
    output wire [15:0]   right_dropped_age,
    output wire [15:0]   right_dropped_full,
    output wire [15:0]   right_dropped_station2
);

    // Decisions are taken in word phase 1 of crossing c for send slot c, among the queue and
    // the frames of slot c-1, whose word 0 is on station_word. Their labels arrive in word
    // phase 0 of crossing c+1, when the queue is trimmed. The receivers show each word a cycle
    // before their own register holds it, so word 0 of an arrival can leave in word phase 2.
    wire trim    = word_phase == 2'd0;
    wire decide  = word_phase == 2'd1;
    wire compact = word_phase == 2'd2;

    // Ages up to LIMIT, or LIMIT_STATION2 for station 2, are within the limit.
    localparam [15:0] LIMIT          = (16'd1 << (W + 1)) - 16'd1;
    localparam [15:0] LIMIT_STATION2 = (16'd1 << (W + 2)) - 16'd1;

    function [2:0] count7(input [6:0] bits);
        integer index;
        begin
            count7 = 3'd0;
            for (index = 0; index < 7; index = index + 1)
                count7 = count7 + {2'b00, bits[index]};
        end
    endfunction

    // Written without adders, so that it maps to plain LUTs.
    function fewer_than_three(input [6:0] bits);
        integer index;
        reg     one, two, three;
        begin
            one   = 1'b0;
            two   = 1'b0;
            three = 1'b0;
            for (index = 0; index < 7; index = index + 1) begin
                three = three | (two & bits[index]);
                two   = two | (one & bits[index]);
                one   = one | bits[index];
            end
            fewer_than_three = !three;
        end
    endfunction

    function [1:0] urgency_of(input [1:0] station);
        urgency_of = station == 2'd1 ? 2'd2 : station == 2'd2 ? 2'd1 : 2'd0;
    endfunction

    // How many of the bits are set, one-hot, without adders.
    function [3:0] exactly(input [2:0] bits);
        integer index;
        reg [3:0] count;
        begin
            count = 4'b0001;
            for (index = 0; index < 3; index = index + 1)
                if (bits[index])
                    count = {count[2:0], 1'b0};
            exactly = count;
        end
    endfunction

    // The held frames that place p of the queue takes, one-hot, for the kept entries.
    function [3:0] place_take(input integer place, input [6:0] kept_entries);
        reg [2:0] free;
        reg [3:0] held;
        reg [3:0] free_rank;
        reg [2:0] below;
        integer   k;
        begin
            free      = ~kept_entries[2:0];
            held      = kept_entries[6:3];
            free_rank = place == 0 ? 4'b0001 : place == 1 ? exactly({2'b00, free[0]}) : exactly({1'b0, free[1:0]});
            for (k = 0; k < 4; k = k + 1) begin
                below         = k == 0 ? 3'b000 : k == 1 ? {2'b00, held[0]} : k == 2 ? {1'b0, held[1:0]} : held[2:0];
                place_take[k] = free[place] && held[k] && (exactly(below) & free_rank) != 4'd0;
            end
        end
    endfunction

    // Urgencies 0 to 2 and classes compared without adders, so that they map to plain LUTs.
    function urgency_above(input [1:0] a, input [1:0] b);
        urgency_above = (a[1] && !b[1]) || (a == 2'd1 && b == 2'd0);
    endfunction

    // Entry a before entry b, both within their age limits, whose ages then differ by at most
    // W+1, so the sign of the label difference orders them. The tie is taken when the urgencies
    // and the labels are equal.
    function goes_first(input [1:0] urgency_a, input [1:0] urgency_b, input [3:0] label_a, input [3:0] label_b,
                        input tie);
        reg [3:0] newer;
        begin
            newer      = label_b - label_a;
            goes_first = urgency_above(urgency_a, urgency_b)
                         || (urgency_a == urgency_b && ((!newer[3] && newer != 4'd0) || (newer == 4'd0 && tie)));
        end
    endfunction

    // Class a before class b: the urgency above the SEG2 bit.
    function class_above(input [2:0] a, input [2:0] b);
        class_above = urgency_above(a[2:1], b[2:1]) || (a[2:1] == b[2:1] && a[0] && !b[0]);
    endfunction

    // ARRIVALS
    // An arrival is ordered by its class and then by link. Each link is classed from its own
    // word, so the unregistered words meet the queue only in the last steps of the decision.
    reg  [47:0] delayed_word;           // station_word one cycle later
    reg  [47:0] arrival_word0;          // word 0 of the frames of the slot before, from word phase 0
    wire [3:0]  arrival_segment;
    wire [3:0]  arrival_left;
    wire [3:0]  arrival_right;
    wire [11:0] arrival_class;          // link k in [3k+2:3k]: urgency, SEG2
    wire [23:0] arrival_hit;            // link k of class c at 6k+c
    wire [15:0] arrival_ahead;          // arrival m before arrival j at 4j+m

    genvar k, m;
    generate
        for (k = 0; k < 4; k = k + 1) begin : arrival
            wire [11:0] word0 = station_word[12*k +: 12];

            assign arrival_segment[k]      = station_aligned[k] && (word0[11:10] == 2'd1 || word0[11:10] == 2'd2);
            assign arrival_left[k]         = word0[7:0] < edge_left;
            assign arrival_right[k]        = word0[7:0] >= edge_right;
            assign arrival_class[3*k +: 3] = {urgency_of(word0[9:8]), word0[11]};
            assign arrival_hit[6*k +: 6]   = 6'd1 << arrival_class[3*k +: 3];
        end

        for (k = 0; k < 4; k = k + 1) begin : arrival_row
            for (m = 0; m < 4; m = m + 1) begin : arrival_column
                if (m < k) begin : lower_link
                    assign arrival_ahead[4*k + m] = !class_above(arrival_class[3*k +: 3], arrival_class[3*m +: 3]);
                end else if (m > k) begin : higher_link
                    assign arrival_ahead[4*k + m] = class_above(arrival_class[3*m +: 3], arrival_class[3*k +: 3]);
                end else begin : same
                    assign arrival_ahead[4*k + m] = 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk_word) begin
        delayed_word <= station_word;
        if (compact)
            arrival_word0 <= delayed_word;
    end

    reg [3:0] label_before;             // crossing_label - 1 in word phase 0

    always @(posedge clk_word) begin
        label_before <= crossing_label;
        if (link_reset)
            send_label <= 4'd0;
        else if (decide)
            send_label <= crossing_label;
    end

    // SIDES
    wire [1:0]  side_send;
    wire [23:0] side_word;
    wire [31:0] side_dropped_age;
    wire [31:0] side_dropped_full;
    wire [31:0] side_dropped_station2;

    genvar s, i, j, c;
    generate
        for (s = 0; s < 2; s = s + 1) begin : side

            wire [3:0] eligible = arrival_segment & (s == 0 ? arrival_left : arrival_right);

            // QUEUE
            // Entries 0 to 2 are the queue, entries 3 to 6 the frames of the slot before,
            // still held by the receivers until their labels are known.
            reg  [2:0]   queue_valid;
            reg  [107:0] queue_frame;       // entry i in [36i+35:36i]
            reg  [5:0]   queue_link;
            reg  [11:0]  queue_waited;      // slots since the decision that saw word 0
            reg  [3:0]   pending;

            wire [6:0]   entry_valid  = {pending, queue_valid};
            wire [13:0]  entry_link   = {2'd3, 2'd2, 2'd1, 2'd0, queue_link};
            wire [27:0]  entry_waited = {16'h1111, queue_waited};
            wire [83:0]  entry_word0;
            wire [167:0] entry_rest;        // words 1 and 2
            wire [13:0]  entry_urgency;
            wire [27:0]  entry_label;

            for (i = 0; i < 3; i = i + 1) begin : queued
                assign entry_word0[12*i +: 12] = queue_frame[36*i + 24 +: 12];
                assign entry_rest[24*i +: 24]  = queue_frame[36*i +: 24];
                assign entry_urgency[2*i +: 2] = urgency_of(queue_frame[36*i + 32 +: 2]);
                assign entry_label[4*i +: 4]   = queue_frame[36*i + 8 +: 4];
            end
            for (i = 3; i < 7; i = i + 1) begin : held
                assign entry_word0[12*i +: 12] = arrival_word0[12*(i-3) +: 12];
                assign entry_rest[24*i +: 24]  = station_frame[36*(i-3) +: 24];
                assign entry_urgency[2*i +: 2] = urgency_of(arrival_word0[12*(i-3) + 8 +: 2]);
                assign entry_label[4*i +: 4]   = station_word[12*(i-3) + 8 +: 4];
            end

            // ORDER
            // Taken in word phase 0 with ages at the slot before, which gives the same order as
            // ages at the send slot. Entry a goes before entry b on the larger urgency, then the
            // larger age, then the lower link, then the longer wait, and equal keys go in entry
            // order. Only entries within their age limits are ever compared. The rank among the
            // entries that count in the trim (valid, within the limit at the slot before) is
            // registered here, so the trim in word phase 1 is a count. Every entry is also
            // compared here with each class of arrival on each link.
            reg  [48:0]  precedes;          // entry i before entry j at 7i+j
            reg  [48:0]  ahead;             // entry j counted and before entry i at 7i+j
            reg  [6:0]   counted;           // valid and within the limit at the slot before
            reg  [6:0]   ready;             // counted and within the limit at the send slot
            reg  [6:0]   stale;             // valid and over the limit at the slot before
            reg  [13:0]  order_urgency;
            reg  [167:0] before_arrival;    // entry i before class c of link j at 24i+6j+c, if ready

            wire [6:0]   entry_live;
            wire [6:0]   entry_ready;
            wire [167:0] entry_before;
            wire [48:0]  first;             // entry a before entry b at 7a+b

            for (i = 0; i < 7; i = i + 1) begin : key
                wire [3:0]  age_now  = crossing_label - entry_label[4*i +: 4];
                wire [3:0]  age_last = label_before - entry_label[4*i +: 4];
                wire [1:0]  urgency  = entry_urgency[2*i +: 2];
                wire [1:0]  link     = entry_link[2*i +: 2];
                wire [15:0] limit    = urgency == 2'd2 ? LIMIT_STATION2 : LIMIT;

                assign entry_live[i]  = limit[age_last];
                assign entry_ready[i] = entry_valid[i] && entry_live[i] && limit[age_now];

                // An arrival of class c is ordered with age 2 for a SEG2 and 1 for a SEG1, and
                // an entry of equal urgency and age goes first from a link no higher.
                for (c = 0; c < 6; c = c + 1) begin : class_value
                    localparam integer CLASS_SEG2   = c % 2;
                    localparam integer HALF_CLASS   = c / 2;
                    localparam [1:0]  CLASS_URGENCY = HALF_CLASS[1:0];
                    localparam [3:0]  CLASS_AGE     = CLASS_SEG2[0] ? 4'd2 : 4'd1;
                    localparam [3:0]  URGENCY_ABOVE = 4'b1110 << CLASS_URGENCY;
                    localparam [15:0] AGE_ABOVE     = 16'hFFFE << CLASS_AGE;
                    wire urgency_equal = urgency == CLASS_URGENCY;
                    wire above = URGENCY_ABOVE[urgency] || (urgency_equal && AGE_ABOVE[age_now]);
                    wire equal = urgency_equal && age_now == CLASS_AGE;
                    for (j = 0; j < 4; j = j + 1) begin : arrival_link
                        localparam [3:0] LINK_UP_TO = (4'd2 << j) - 4'd1;
                        assign entry_before[24*i + 6*j + c] = above || (equal && LINK_UP_TO[link]);
                    end
                end
            end

            for (i = 0; i < 7; i = i + 1) begin : pair_row
                for (j = 0; j < 7; j = j + 1) begin : pair_column
                    if (i != j) begin : compared
                        localparam integer A = i < j ? i : j;
                        localparam integer B = i < j ? j : i;
                        // A queue entry has waited longer than a held frame, and held frames
                        // are in link order.
                        localparam [3:0] LINK_UP_TO = (4'd2 << (B < 3 ? 0 : B - 3)) - 4'd1;
                        wire tie = B >= 3 && A >= 3 ? 1'b1
                                 : B >= 3 ? LINK_UP_TO[entry_link[2*A +: 2]]
                                 : {~entry_link[2*A +: 2], entry_waited[4*A +: 4]} >= {~entry_link[2*B +: 2], entry_waited[4*B +: 4]};
                        wire a_first = goes_first(entry_urgency[2*A +: 2], entry_urgency[2*B +: 2],
                                                  entry_label[4*A +: 4], entry_label[4*B +: 4], tie);
                        assign first[7*i + j] = i < j ? a_first : !a_first;
                    end else begin : same
                        assign first[7*i + j] = 1'b0;
                    end
                end
            end

            wire [48:0] counted_first;      // entry j counted and before entry i at 7i+j

            for (i = 0; i < 7; i = i + 1) begin : count_row
                for (j = 0; j < 7; j = j + 1) begin : count_column
                    assign counted_first[7*i + j] = first[7*j + i] && entry_valid[j] && entry_live[j];
                end
            end

            always @(posedge clk_word)
                if (trim) begin
                    precedes       <= first;
                    ahead          <= counted_first;
                    counted        <= entry_valid & entry_live;
                    ready          <= entry_ready;
                    stale          <= entry_valid & ~entry_live;
                    order_urgency  <= entry_urgency;
                    before_arrival <= entry_before;
                end

            // TRIM AND DECISION
            // The trim keeps the first three counted entries. The first ready entry is the top
            // entry when it is kept. It is sent unless an arrival goes before it, and a ready
            // entry that goes before an arrival is either the top entry or behind it.
            wire [6:0] keep;
            wire [6:0] first_ready;

            for (i = 0; i < 7; i = i + 1) begin : top_entry
                wire [6:0] beaten;
                for (j = 0; j < 7; j = j + 1) begin : others
                    assign beaten[j] = i != j && ready[j] && !precedes[7*i + j];
                end
                assign keep[i]        = counted[i] && fewer_than_three(ahead[7*i +: 7]);
                assign first_ready[i] = ready[i] && beaten == 7'd0;
            end

            wire        topped = (keep & ready) != 7'd0;
            wire [11:0] top_word0;

            for (i = 0; i < 12; i = i + 1) begin : top_bit
                wire [6:0] terms;
                for (j = 0; j < 7; j = j + 1) begin : entry
                    assign terms[j] = first_ready[j] && entry_word0[12*j + i];
                end
                assign top_word0[i] = terms != 7'd0;
            end

            wire [23:0] before_class;       // some ready entry goes before class c of link j at 6j+c

            for (j = 0; j < 24; j = j + 1) begin : class_link
                wire [6:0] by_entry;
                for (i = 0; i < 7; i = i + 1) begin : entry
                    assign by_entry[i] = ready[i] && before_arrival[24*i + j];
                end
                assign before_class[j] = by_entry != 7'd0;
            end

            // An arrival is open when the top entry does not go before it, and the open arrival
            // ahead of the others is sent. The top entry is sent when no arrival is open.
            wire [3:0] preceded;
            wire [3:0] win_arrival;

            for (j = 0; j < 4; j = j + 1) begin : arrival_winner
                wire [3:0] beaten = eligible & arrival_ahead[4*j +: 4];
                assign preceded[j]    = (arrival_hit[6*j +: 6] & before_class[6*j +: 6]) != 6'd0;
                assign win_arrival[j] = eligible[j] && !(topped && preceded[j]) && beaten == 4'd0;
            end

            wire entry_sent = topped && (~eligible | preceded) == 4'b1111;

            // DROPS
            // The drops of a decision are counted in the cycle after it and added in the next.
            wire [6:0] drop_full = counted & ~keep;
            wire [6:0] drop_two;

            for (i = 0; i < 7; i = i + 1) begin : station2
                assign drop_two[i] = (stale[i] || drop_full[i]) && order_urgency[2*i +: 2] == 2'd2;
            end

            reg [15:0] dropped_age;
            reg [15:0] dropped_full;
            reg [15:0] dropped_station2;
            reg [6:0]  new_age;
            reg [6:0]  new_full;
            reg [6:0]  new_two;
            reg [2:0]  count_age;
            reg [2:0]  count_full;
            reg [2:0]  count_two;

            wire [16:0] age_sum  = {1'b0, dropped_age} + {14'd0, count_age};
            wire [16:0] full_sum = {1'b0, dropped_full} + {14'd0, count_full};
            wire [16:0] two_sum  = {1'b0, dropped_station2} + {14'd0, count_two};

            always @(posedge clk_word)
                if (link_reset) begin
                    new_age          <= 7'd0;
                    new_full         <= 7'd0;
                    new_two          <= 7'd0;
                    count_age        <= 3'd0;
                    count_full       <= 3'd0;
                    count_two        <= 3'd0;
                    dropped_age      <= 16'd0;
                    dropped_full     <= 16'd0;
                    dropped_station2 <= 16'd0;
                end else begin
                    new_age          <= decide ? stale : 7'd0;
                    new_full         <= decide ? drop_full : 7'd0;
                    new_two          <= decide ? drop_two : 7'd0;
                    count_age        <= count7(new_age);
                    count_full       <= count7(new_full);
                    count_two        <= count7(new_two);
                    dropped_age      <= age_sum[16]  ? 16'hFFFF : age_sum[15:0];
                    dropped_full     <= full_sum[16] ? 16'hFFFF : full_sum[15:0];
                    dropped_station2 <= two_sum[16]  ? 16'hFFFF : two_sum[15:0];
                end

            // STATE
            // Only what the output needs in word phase 2 comes from the last steps of the
            // decision. The compaction works from registered parts of it.
            reg  [6:0] kept;
            reg  [2:0] taking;
            reg  [6:0] top;
            reg  [3:0] eligible_last;
            reg        sending;
            reg  [3:0] select_arrival;
            reg        select_entry;

            always @(posedge clk_word)
                if (link_reset) begin
                    kept           <= 7'd0;
                    top            <= 7'd0;
                    eligible_last  <= 4'd0;
                    sending        <= 1'b0;
                    select_arrival <= 4'd0;
                    select_entry   <= 1'b0;
                end else if (decide) begin
                    kept           <= keep;
                    top            <= first_ready;
                    eligible_last  <= eligible;
                    sending        <= topped || eligible != 4'd0;
                    select_arrival <= win_arrival;
                    select_entry   <= entry_sent;
                end

            wire [6:0] won_entry = top & {7{select_entry}};

            // COMPACTION
            // Kept queue entries keep their places, and the kept held frames fill the free places
            // in link order, so place p takes the kept held frame whose rank among them is the
            // number of free places before p. A sent entry keeps its place and is marked invalid,
            // and at most three are kept. Which places take a frame is planned with the decision,
            // so that the enables of the queue registers come straight from a register.
            wire [11:0] take;               // place i takes held frame k at 4i+k
            wire [11:0] take_plan;

            for (i = 0; i < 3; i = i + 1) begin : plan
                assign take[4*i +: 4]      = place_take(i, kept);
                assign take_plan[4*i +: 4] = place_take(i, keep);
            end

            always @(posedge clk_word)
                if (link_reset)
                    taking <= 3'd0;
                else if (decide)
                    taking <= {take_plan[11:8] != 4'd0, take_plan[7:4] != 4'd0, take_plan[3:0] != 4'd0};

            for (i = 0; i < 3; i = i + 1) begin : place
                wire [3:0]  source = take[4*i +: 4];
                wire [35:0] terms [0:3];
                for (j = 0; j < 4; j = j + 1) begin : held_frame
                    assign terms[j] = {36{source[j]}} & station_frame[36*j +: 36];
                end
                wire [35:0] taken_frame = terms[0] | terms[1] | terms[2] | terms[3];

                always @(posedge clk_word)
                    if (link_reset)
                        queue_valid[i] <= 1'b0;
                    else if (compact) begin
                        queue_valid[i] <= (kept[i] && !won_entry[i]) || (source & ~won_entry[6:3]) != 4'd0;
                        if (taking[i]) begin
                            queue_frame[36*i +: 36] <= taken_frame;
                            queue_link[2*i +: 2]    <= {source[3] | source[2], source[3] | source[1]};
                            queue_waited[4*i +: 4]  <= 4'd2;
                        end else if (queue_waited[4*i +: 4] != 4'd15)
                            queue_waited[4*i +: 4]  <= queue_waited[4*i +: 4] + 4'd1;
                    end
            end

            always @(posedge clk_word)
                if (link_reset)
                    pending <= 4'd0;
                else if (compact)
                    pending <= eligible_last & ~select_arrival;

            // OUTPUT
            // The transmitter takes each word on a falling edge, half a word after the rising
            // edge, so the word is an OR of registered selects and registered words and nothing
            // else. The sent entry's word 0 is chosen with the decision, words 1 and 2 at the
            // compaction. A frame sent at once is read from the register of the receivers' words.
            reg  [11:0] entry_word;
            reg  [11:0] entry_last;
            wire [23:0] won_frame;

            for (i = 0; i < 24; i = i + 1) begin : won_bit
                wire [6:0] terms;
                for (j = 0; j < 7; j = j + 1) begin : entry
                    assign terms[j] = won_entry[j] && entry_rest[24*j + i];
                end
                assign won_frame[i] = terms != 7'd0;
            end

            always @(posedge clk_word)
                if (decide)
                    entry_word <= top_word0;
                else if (compact) begin
                    entry_word <= won_frame[23:12];
                    entry_last <= won_frame[11:0];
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

            assign side_dropped_age[16*s +: 16]      = dropped_age;
            assign side_dropped_full[16*s +: 16]     = dropped_full;
            assign side_dropped_station2[16*s +: 16] = dropped_station2;
        end
    endgenerate

    assign left_send              = side_send[0];
    assign left_word              = side_word[11:0];
    assign right_send             = side_send[1];
    assign right_word             = side_word[23:12];
    assign left_dropped_age       = side_dropped_age[15:0];
    assign left_dropped_full      = side_dropped_full[15:0];
    assign left_dropped_station2  = side_dropped_station2[15:0];
    assign right_dropped_age      = side_dropped_age[31:16];
    assign right_dropped_full     = side_dropped_full[31:16];
    assign right_dropped_station2 = side_dropped_station2[31:16];

endmodule
