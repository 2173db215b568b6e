// Sorter and match link transmitters: frame packing, CRC-8 and the serializers.
module output_transmitter #(
    parameter SORTER_LINK = 1,              // drive sorter_tx_p
    parameter MATCH_LINK  = 1               // drive match_tx_p
) (
    input  wire         clk_word,           // word clock of the side that holds the link pins
    input  wire         clk_edge,           // edge clock of the same side
    input  wire         link_reset,         // sends flagged idle frames while high
    input  wire         serializer_reset,   // high only while the word clock restarts
    input  wire [1:0]   crossing_samples,   // from crossing_strobes of the same side
    input  wire         output_running,     // any domain, synchronized here
    input  wire         match_data,         // set in B, otherwise the match link sends idle frames

    // Rank part of the core record at P5 (clk_core, from tick 1 for two ticks)
    input  wire         out_rank_valid,
    input  wire [3:0]   out_label,
    input  wire [15:0]  out_cc,
    input  wire         out_error,
    input  wire [2:0]   cand_valid,
    input  wire [2:0]   sign,

    // Fit part of the core record at P7 (clk_core, from tick 1 for two ticks), candidate k in field k
    input  wire         out_fit_valid,
    input  wire [14:0]  phi5,
    input  wire [14:0]  eta5,
    input  wire [20:0]  phi_fine7,
    input  wire [14:0]  eta_fine5,

    // Rank reads from the SRAM ports, each valid level a cycle ahead of its data
    input  wire [17:0]  rank_data_a,
    input  wire         rank_next_a_slot0,
    input  wire         rank_next_a_slot1,
    input  wire [17:0]  rank_data_b,
    input  wire         rank_next_b_slot0,

    // Link pins, unused when the link is not built here
    output wire [5:0]   sorter_tx_p,
    output wire [3:0]   match_tx_p,

    // Frames as sent, complete in the cycle where spy_strobe is high
    output reg          spy_strobe,
    output reg  [3:0]   spy_label,
    output reg  [15:0]  spy_cc,
    output reg  [71:0]  spy_sorter_frame,
    output reg  [47:0]  spy_match_frame
);

    // CRC-8, x^8 + x^2 + x + 1, most significant bit first. The CRC is affine in the message,
    // so each CRC bit is the parity of a fixed set of message bits, inverted where the seed
    // alone sets it. The sets are worked out here once, for flat XOR trees.
    function [7:0] crc8_serial;
        input [7:0]  seed;
        input [63:0] message;
        input integer length;
        integer      index;
        reg   [7:0]  crc;
        begin
            crc = seed;
            for (index = length - 1; index >= 0; index = index - 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[index]) ? 8'h07 : 8'h00);
            crc8_serial = crc;
        end
    endfunction

    // Bit 64j + i is set when message bit i flips CRC bit j.
    function [511:0] crc8_matrix;
        input integer length;
        integer       message_bit;
        integer       crc_bit;
        reg   [7:0]   column;
        begin
            crc8_matrix = 512'd0;
            for (message_bit = 0; message_bit < length; message_bit = message_bit + 1) begin
                column = crc8_serial(8'h00, 64'd1 << message_bit, length);
                for (crc_bit = 0; crc_bit < 8; crc_bit = crc_bit + 1)
                    crc8_matrix[64 * crc_bit + message_bit] = column[crc_bit];
            end
        end
    endfunction

    function [7:0] crc8_parity;
        input [63:0]  message;
        input [511:0] matrix;
        integer       crc_bit;
        begin
            for (crc_bit = 0; crc_bit < 8; crc_bit = crc_bit + 1)
                crc8_parity[crc_bit] = ^(message & matrix[64 * crc_bit +: 64]);
        end
    endfunction

    localparam [511:0] SORTER_MATRIX = crc8_matrix(64);
    localparam [7:0]   SORTER_SEED   = crc8_serial(8'hFF, 64'd0, 64);
    localparam [511:0] MATCH_MATRIX  = crc8_matrix(40);
    localparam [7:0]   MATCH_SEED    = crc8_serial(8'hFF, 64'd0, 40);

    // WORD PHASE FLAGS
    // The frame starts in word phase 2, so that its rank words meet the SRAM reads of a
    // record that arrives in tick 1: word 0 goes out in phase 2, words 1 and 2 in phases 0
    // and 1 of the next crossing.
    // The unit keeps the word phase in its own one-hot flags, which step as word_phase does
    // in crossing_strobes and so equal its decode at every edge, after a divider release too.
    // Decodes of the shared word phase would be merged with other units' and placed
    // between them, which puts the falling-edge captures on half-cycle paths across the
    // device.
    wire crossing_end = crossing_samples[1] ^ crossing_samples[0];

    (* keep *) reg word_0 = 1'b0;
    (* keep *) reg word_1 = 1'b1;      // word_phase starts at 0
    (* keep *) reg word_2 = 1'b0;

    always @(posedge clk_word) begin
        word_1 <= crossing_end || word_0;
        word_2 <= !crossing_end && word_1;
        word_0 <= !crossing_end && word_2;
    end

    // Each falling-edge capture has an enable of its own, set with word_0. Its own output is
    // in its input, where it is always low, only so that synthesis cannot merge it with
    // word_0 or with the other capture's enable.
    (* keep *) reg capture_core = 1'b0;
    (* keep *) reg capture_fit  = 1'b0;

    always @(posedge clk_word) begin
        capture_core <= !crossing_end && word_2 && !capture_core;
        capture_fit  <= !crossing_end && word_2 && !capture_fit;
    end

    // OUTPUT STATE
    reg running_meta;
    reg running_sync;

    always @(posedge clk_word) begin
        if (link_reset) begin
            running_meta <= 1'b0;
            running_sync <= 1'b0;
        end else begin
            running_meta <= output_running;
            running_sync <= running_meta;
        end
    end

    // CORE CAPTURE
    // The core's record and fit registers change at the start of tick 1 and hold for two
    // ticks. The falling word edge in the middle of word phase 2 takes them 8.33 ns after
    // that core edge, so every core-to-word path of this unit is one listed falling-edge
    // crossing, and the rising edges below see only word-domain registers. A capture in
    // phase 2 of crossing c holds the rank part of the record sent from c+1 and the fits
    // of the frame whose word 0 leaves at the end of that phase.
    reg        core_rank_valid = 1'b0;
    reg [3:0]  core_label      = 4'd0;
    reg [15:0] core_cc         = 16'd0;
    reg        core_error      = 1'b0;
    reg [2:0]  core_present    = 3'd0;
    reg [2:0]  core_sign       = 3'd0;

    always @(negedge clk_word)
        if (capture_core) begin
            core_rank_valid <= out_rank_valid;
            core_label      <= out_label;
            core_cc         <= out_cc;
            core_error      <= out_error;
            core_present    <= cand_valid;
            core_sign       <= sign;
        end

    // RECORD CAPTURE
    // The label and crossing count run on by one when no record comes, so idle frames carry
    // the label of their crossing. A link reset leaves them, so the flagged frames of a held
    // link and the frames after it count on.
    reg        record_valid   = 1'b0;
    reg [3:0]  record_label   = 4'd0;
    reg [15:0] record_cc      = 16'd0;
    reg        record_error   = 1'b0;
    reg [2:0]  record_present = 3'd0;
    reg [2:0]  record_sign    = 3'd0;

    always @(posedge clk_word) begin
        if (word_0) begin
            record_valid   <= core_rank_valid;
            record_label   <= core_rank_valid ? core_label : record_label + 4'd1;
            record_cc      <= core_rank_valid ? core_cc : record_cc + 16'd1;
            record_error   <= core_rank_valid & core_error;
            record_present <= core_rank_valid ? core_present : 3'd0;
            record_sign    <= core_rank_valid ? core_sign : 3'd0;
        end
    end

    // FRAME STATE
    // Fixed ahead of word 0, so a frame is data, idle or flagged in all three words. A link
    // reset flags the frames that start while it is high, and the frame in flight goes out
    // whole, since the SRAM ports finish the reads already issued for it.
    reg        frame_running = 1'b0;
    reg        frame_live    = 1'b0;    // running with a record, a data frame once the fits are valid
    reg [3:0]  frame_label   = 4'd0;
    reg [15:0] frame_cc      = 16'd0;
    reg        frame_error   = 1'b0;
    reg [2:0]  frame_present = 3'd0;
    reg [2:0]  frame_signs   = 3'd0;    // signs of the present candidates

    wire frame_start_running = running_sync & ~link_reset;

    always @(posedge clk_word) begin
        if (word_2) begin
            frame_running <= frame_start_running;
            frame_live    <= frame_start_running & record_valid;
            frame_label   <= record_label;
            frame_cc      <= record_cc;
            frame_error   <= record_error;
            frame_present <= record_present;
            frame_signs   <= record_sign & record_present;
        end
    end

    // FRAME KIND
    // Word 0 depends on the fit registers and their valid level. It is formed in full at the
    // falling-edge capture, so the serializers take it at the end of word phase 2 through the
    // word multiplexer alone. Words 1 and 2 use what the capture holds, so only the ranks
    // from the SRAM come through logic in their cycles.
    wire flagged       = ~frame_running;
    wire data_frame    = frame_live & out_fit_valid;
    wire [2:0] present = frame_present & {3{data_frame}};

    wire [11:0] fine_0 = {phi_fine7[6:0],   eta_fine5[4:0]}   & {12{present[0]}};
    wire [11:0] fine_1 = {phi_fine7[13:7],  eta_fine5[9:5]}   & {12{present[1]}};
    wire [11:0] fine_2 = {phi_fine7[20:14], eta_fine5[14:10]} & {12{present[2]}};

    wire [35:0] idle_fields  = flagged ? 36'h555AAA555 : 36'hAAA555AAA;
    wire [35:0] match_fields = (match_data && data_frame) ? {fine_0, fine_1, fine_2} : idle_fields;

    wire [2:0]  spare = flagged ? 3'b111 : (data_frame ? 3'b000 : 3'b101);

    wire [23:0] word_0_fields = {
        phi5[4:0] & {5{present[0]}},
        eta5[4:0] & {5{present[0]}},
        phi5[9:5] & {5{present[1]}},
        eta5[9:5] & {5{present[1]}},
        frame_signs[0] & data_frame,
        frame_signs[1] & data_frame,
        frame_signs[2] & data_frame,
        flagged | (data_frame & frame_error)
    };

    reg [23:0] fit_word_0  = 24'd0;
    reg [2:0]  fit_present = 3'd0;
    reg [9:0]  fit_late    = 10'd0;     // candidate 2 φ and η of the sorter
    reg [35:0] fit_match   = 36'd0;
    reg [2:0]  fit_spare   = 3'd0;

    always @(negedge clk_word)
        if (capture_fit) begin
            fit_word_0  <= word_0_fields;
            fit_present <= present;
            fit_late    <= {phi5[14:10], eta5[14:10]} & {10{present[2]}};
            fit_match   <= match_fields;
            fit_spare   <= spare;
        end

    // CAPTURE
    reg [2:0]  late_present = 3'd0;
    reg [15:0] late_tail    = 16'd0;    // sorter word 2 bits 23:8 with a zero rank
    reg [19:0] late_match   = 20'd0;    // match fields after word 0

    always @(posedge clk_word)
        if (word_0) begin
            late_present <= fit_present;
            late_tail    <= {7'd0, frame_label[1:0], fit_spare, frame_label};
            late_match   <= fit_match[19:0];
        end

    // SORTER WORDS
    // Each word is a registered base, or the captured word 0, with the ranks added by XOR
    // under registered enables, so a rank bit passes one or two LUTs between the SRAM input
    // register and the serializer. The base of word 1 holds the fits, and the base of word 2
    // the tail and the CRC of everything before the last rank. The last rank adds its own
    // columns of the CRC matrix, which is the CRC of the rank and the nine bits after it
    // from a zero seed.
    // The word select and the rank enables follow the word flags alone, so a frame never
    // starts with another word than word 0, whenever a link reset ends.
    reg  [23:0] sorter_base   = 24'd0;
    reg         select_word_0 = 1'b0;
    reg         enable_rank_0 = 1'b0;   // SRAM A slot 0 in word 1
    reg         enable_rank_1 = 1'b0;   // SRAM B slot 0 in word 1
    reg         enable_rank_2 = 1'b0;   // SRAM A slot 1 in word 2
    reg  [47:0] sorter_sent   = 48'd0;  // words of the last two cycles, older on top

    wire [6:0]  rank_a = rank_data_a[6:0];
    wire [6:0]  rank_b = rank_data_b[6:0];

    wire [23:0] sorter_ranks = {rank_a & {7{enable_rank_2}}, 3'd0, rank_a & {7{enable_rank_0}},
                                rank_b & {7{enable_rank_1}}}
                             ^ {16'd0, crc8_parity({48'd0, rank_a & {7{enable_rank_2}}, 9'd0}, SORTER_MATRIX)};

    // Word 0 comes from the falling-edge capture half a cycle before the serializer takes
    // it, so it is chosen last. The early CRC reads word 1 without that choice.
    wire [23:0] sorter_later = sorter_base ^ sorter_ranks;
    wire [23:0] sorter_word  = select_word_0 ? fit_word_0 : sorter_later;

    wire [7:0]  sorter_crc_early = SORTER_SEED ^ crc8_parity({sorter_sent[23:0], sorter_later, late_tail},
                                                             SORTER_MATRIX);

    always @(posedge clk_word) begin
        select_word_0 <= word_2;
        enable_rank_0 <= word_0 & fit_present[0] & rank_next_a_slot0;
        enable_rank_1 <= word_0 & fit_present[1] & rank_next_b_slot0;
        enable_rank_2 <= word_1 & late_present[2] & rank_next_a_slot1;

        if (word_0)
            sorter_base <= {fit_late, 14'd0};
        else if (word_1)
            sorter_base <= {7'd0, late_tail[8:0], sorter_crc_early};
        else
            sorter_base <= 24'd0;
    end

    // MATCH WORDS
    reg  [31:0] match_sent = 32'd0;
    reg  [7:0]  match_crc  = 8'd0;

    wire [15:0] match_word_0 = fit_match[35:20];
    wire [15:0] match_word_1 = late_match[19:4];

    always @(posedge clk_word)
        if (word_1)
            match_crc <= MATCH_SEED ^ crc8_parity({24'd0, match_sent[15:0], match_word_1, late_match[3:0], late_tail[3:0]},
                                                  MATCH_MATRIX);

    wire [15:0] match_word_2 = {late_match[3:0], late_tail[3:0], match_crc};

    wire [15:0] match_word = word_0 ? match_word_0 : (word_1 ? match_word_1 : match_word_2);

    // SENT FRAMES
    always @(posedge clk_word) begin
        sorter_sent <= {sorter_sent[23:0], sorter_word};
        match_sent  <= {match_sent[15:0], match_word};
    end

    always @(posedge clk_word) begin
        if (link_reset)
            spy_strobe <= 1'b0;
        else
            spy_strobe <= word_2;

        if (word_2) begin
            spy_label        <= frame_label;
            spy_cc           <= frame_cc;
            spy_sorter_frame <= SORTER_LINK ? {sorter_sent, sorter_word} : 72'd0;
            spy_match_frame  <= MATCH_LINK ? {match_sent, match_word} : 48'd0;
        end
    end

    // SERIALIZERS
    // Word bits [4p+3:4p] go to pair p, most significant bit first.
    genvar pair;
    generate
        if (SORTER_LINK) begin : sorter_link
            for (pair = 0; pair < 6; pair = pair + 1) begin : sorter_pair
                lvds_tx_pair serializer (
                    .clk_edge (clk_edge),
                    .clk_word (clk_word),
                    .reset    (serializer_reset),
                    .nibble   (sorter_word[4*pair+3 -: 4]),
                    .pad      (sorter_tx_p[pair])
                );
            end
        end else begin : no_sorter_link
            assign sorter_tx_p = 6'd0;
        end

        if (MATCH_LINK) begin : match_link
            for (pair = 0; pair < 4; pair = pair + 1) begin : match_pair
                lvds_tx_pair serializer (
                    .clk_edge (clk_edge),
                    .clk_word (clk_word),
                    .reset    (serializer_reset),
                    .nibble   (match_word[4*pair+3 -: 4]),
                    .pad      (match_tx_p[pair])
                );
            end
        end else begin : no_match_link
            assign match_tx_p = 4'd0;
        end
    endgenerate

endmodule
