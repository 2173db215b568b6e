// Anchors, best partners, keys, rank fields, records and segment history of the type-2 and type-3 tracks of a pass.
module track_builder #(
    parameter W = 3
) (
    input  wire                    clk,
    input  wire                    core_reset,
    input  wire                    stage_p0,      // first tick of each stage
    input  wire                    stage_p1,
    input  wire                    stage_p2,
    input  wire                    stage_p3,
    input  wire                    stage_p4,
    input  wire                    stage_p5,

    input  wire [150*W-1:0]        station1,      // candidate lists, P0 and P1
    input  wire [150*W-1:0]        station2,
    input  wire [150*W-1:0]        station3,
    input  wire [150*W-1:0]        station4,

    input  wire [12*W*W-1:0]       match12,       // P2, bit i*2W + j
    input  wire [12*W*W-1:0]       match13,
    input  wire [12*W*W-1:0]       match23,       // P2, bit i*6W + o
    input  wire [12*W*W-1:0]       match24,
    input  wire [12*W*W-1:0]       match34,

    output wire [4*W-1:0]          choice_valid,  // P3, before the ownership check
    output wire [80*W-1:0]         reference,     // P3, segment code of station s of track t at [5(4t + s - 1) +: 5]
    output wire [32*W-1:0]         choice_key,    // P3 tick, sum formed after the register
    output wire [4*W-1:0]          label_x,       // P3 tick, a segment of the pass label
    output wire [8*W-1:0]          offset,        // P3 tick, crossing offset d of track t at [2t +: 2]
    output wire [16*W-1:0]         track_mode,    // P3 tick, mode of track t at [4t +: 4]
    output wire [4*W-1:0]          repeated,      // P3 tick, a segment of a kept track of the previous W-1 passes
    output wire [452*W-1:0]        tracks,        // P4 records

    input  wire [4*W-1:0]          kept           // P4 tick, the kept set S(X)
);

`include "mtf_track.vh"

    localparam NC = 6*W;    // candidates per station
    localparam NL = 2*W;    // local candidates
    localparam NT = 4*W;    // tracks

    // SEGMENT CODES
    // A segment is named by {origin, label offset, slot} of its candidate position. A
    // missing segment takes a code of its own track that no position uses, so two codes
    // are equal exactly when both tracks hold the same segment.
    function [4:0] code_of;
        input integer position;
        integer       value;
        begin
            value   = (position / NL) * 8 + ((position % NL) / 2) * 2 + position % 2;
            code_of = value[4:0];
        end
    endfunction

    function [4:0] absent_code;
        input integer track;
        integer value;
        integer count;
        begin
            absent_code = 5'd0;
            count       = 0;
            for (value = 31; value >= 0; value = value - 1)
                if (value / 8 > 2 || (value / 2) % 4 >= W) begin
                    if (count == track)
                        absent_code = value[4:0];
                    count = count + 1;
                end
        end
    endfunction

    // CANDIDATE COPIES
    // The quality copy is loaded at the end of the P0 tick and feeds the partner choice
    // in the P2 tick. The data copy is loaded at the end of the P1 tick, while the lists
    // still hold, and serves the partner data and the anchors in the P3 tick.
    wire [150*W-1:0] station_list [1:4];
    assign station_list[1] = station1;
    assign station_list[2] = station2;
    assign station_list[3] = station3;
    assign station_list[4] = station4;

    wire [3*NC-1:0]  quality_p1 [1:4];
    wire [20*NC-1:0] data_p2    [1:4];         // {phi_ext, bend}

    genvar s, c, k, t;
    generate
        for (s = 1; s <= 4; s = s + 1) begin : copy_station
            for (c = 0; c < NC; c = c + 1) begin : copy_candidate
                reg  [2:0]  quality_copy;
                reg  [19:0] data_copy;

                always @(posedge clk) begin
                    if (stage_p0)
                        quality_copy <= station_list[s][`CAND_QUALITY(c)];
                    if (stage_p1)
                        data_copy <= {station_list[s][`CAND_PHI(c)], station_list[s][`CAND_BEND(c)]};
                end

                assign quality_p1[s][3*c +: 3] = quality_copy;
                assign data_p2[s][20*c +: 20]  = data_copy;
            end
        end
    endgenerate

    // PARTNER CHOICE
    wire [NC-1:0] partner_choice  [0:3*NT-1];    // index 3t + slot, slot 0 st1, 1 st3, 2 st4
    wire          partner_found   [0:3*NT-1];
    wire [4:0]    partner_code    [0:3*NT-1];
    wire [2:0]    partner_quality [0:3*NT-1];
    wire [NL-1:0] claimed;                        // type-3 anchor matched by a local station 2

    generate
        for (t = 0; t < NT; t = t + 1) begin : partner
            wire [NC-1:0] match_inner;
            wire [NC-1:0] match_outer;

            for (c = 0; c < NC; c = c + 1) begin : column
                if (t < NL)
                    assign match_inner[c] = match12[c*NL + t];
                else
                    assign match_inner[c] = match13[c*NL + t - NL];
            end

            if (t < NL) begin : type2
                assign match_outer = match24[t*NC +: NC];

                track_partner #(.N(NC), .NL(NL)) station3_partner (
                    .match            (match23[t*NC +: NC]),
                    .quality          (quality_p1[3]),
                    .choice           (partner_choice[3*t + 1]),
                    .found            (partner_found[3*t + 1]),
                    .code             (partner_code[3*t + 1]),
                    .partner_quality  (partner_quality[3*t + 1])
                );
            end else begin : type3
                assign match_outer = match34[(t - NL)*NC +: NC];
                assign partner_choice[3*t + 1]  = {NC{1'b0}};
                assign partner_found[3*t + 1]   = 1'b0;
                assign partner_code[3*t + 1]    = 5'd0;
                assign partner_quality[3*t + 1] = 3'd0;
            end

            track_partner #(.N(NC), .NL(NL)) station1_partner (
                .match            (match_inner),
                .quality          (quality_p1[1]),
                .choice           (partner_choice[3*t]),
                .found            (partner_found[3*t]),
                .code             (partner_code[3*t]),
                .partner_quality  (partner_quality[3*t])
            );

            track_partner #(.N(NC), .NL(NL)) station4_partner (
                .match            (match_outer),
                .quality          (quality_p1[4]),
                .choice           (partner_choice[3*t + 2]),
                .found            (partner_found[3*t + 2]),
                .code             (partner_code[3*t + 2]),
                .partner_quality  (partner_quality[3*t + 2])
            );
        end

        for (c = 0; c < NL; c = c + 1) begin : claim
            wire [NL-1:0] column;
            for (k = 0; k < NL; k = k + 1) begin : row
                assign column[k] = match23[k*NC + c];
            end
            assign claimed[c] = |column;
        end
    endgenerate

    // P3 REGISTERS
    wire [3:0]    mode_p3     [0:NT-1];
    wire [2:0]    stations_p3 [0:NT-1];
    wire [3:0]    present_p3  [0:NT-1];
    wire [NC-1:0] choice_p3   [0:3*NT-1];

    generate
        for (t = 0; t < NT; t = t + 1) begin : built
            localparam TYPE3  = t >= NL;
            localparam ANCHOR = TYPE3 ? t - NL : t;
            localparam [4:0] ABSENT = absent_code(t);
            localparam [4:0] ANCHOR_CODE = code_of(ANCHOR);

            wire       found1 = partner_found[3*t];
            wire       found3 = partner_found[3*t + 1];
            wire       found4 = partner_found[3*t + 2];
            wire [2:0] anchor_quality = TYPE3 ? quality_p1[3][3*ANCHOR +: 3] : quality_p1[2][3*ANCHOR +: 3];
            wire [2:0] stations = 3'd1 + {2'd0, found1} + {2'd0, found3} + {2'd0, found4};
            wire       exists = TYPE3 ? (found1 || found4) && !claimed[ANCHOR]
                                      : found1 || found3 || found4;
            reg  [3:0] mode;

            always @(*) begin
                if (TYPE3)
                    case ({found1, found4})
                        2'b11:   mode = 4'd4;
                        2'b10:   mode = 4'd7;
                        default: mode = 4'd10;
                    endcase
                else
                    case ({found1, found3, found4})
                        3'b111:  mode = 4'd1;
                        3'b110:  mode = 4'd2;
                        3'b101:  mode = 4'd3;
                        3'b011:  mode = 4'd5;
                        3'b100:  mode = 4'd6;
                        3'b010:  mode = 4'd8;
                        default: mode = 4'd9;
                    endcase
            end

            reg          valid;
            reg          present1;
            reg          present3;
            reg          present4;
            reg [4:0]    reference1;
            reg [4:0]    reference3;
            reg [4:0]    reference4;
            reg [NC-1:0] choice1;
            reg [NC-1:0] choice3;
            reg [NC-1:0] choice4;
            reg [2:0]    quality1;
            reg [2:0]    quality3;
            reg [2:0]    quality4;
            reg [2:0]    stations_copy;
            reg [3:0]    mode_copy;
            reg [2:0]    anchor_quality_p3;

            always @(posedge clk) begin
                if (core_reset)
                    valid <= 1'b0;
                else if (stage_p2)
                    valid <= exists;

                if (stage_p2) begin
                    present1          <= found1;
                    present3          <= found3;
                    present4          <= found4;
                    reference1        <= found1 ? partner_code[3*t] : ABSENT;
                    reference3        <= found3 ? partner_code[3*t + 1] : ABSENT;
                    reference4        <= found4 ? partner_code[3*t + 2] : ABSENT;
                    choice1           <= partner_choice[3*t];
                    choice3           <= partner_choice[3*t + 1];
                    choice4           <= partner_choice[3*t + 2];
                    quality1          <= partner_quality[3*t];
                    quality3          <= partner_quality[3*t + 1];
                    quality4          <= partner_quality[3*t + 2];
                    stations_copy     <= stations;
                    mode_copy         <= mode;
                    anchor_quality_p3 <= anchor_quality;
                end
            end

            assign reference[5*(4*t + 0) +: 5] = reference1;
            assign reference[5*(4*t + 1) +: 5] = TYPE3 ? ABSENT : ANCHOR_CODE;
            assign reference[5*(4*t + 2) +: 5] = TYPE3 ? ANCHOR_CODE : reference3;
            assign reference[5*(4*t + 3) +: 5] = reference4;
            assign choice_valid[t]             = valid;

            assign present_p3[t]      = {present4, TYPE3 ? 1'b1 : present3, !TYPE3, present1};
            assign choice_p3[3*t]     = choice1;
            assign choice_p3[3*t + 1] = choice3;
            assign choice_p3[3*t + 2] = choice4;

            // The quality sum is formed after the P3 register, where the order
            // compares have time for it.
            wire [4:0] quality_sum = {2'd0, anchor_quality_p3} + {2'd0, quality1} + {2'd0, quality3}
                                   + {2'd0, quality4};

            assign choice_key[8*t +: 8]       = {stations_copy, quality_sum};
            assign mode_p3[t]                 = mode_copy;
            assign track_mode[4*t +: 4]       = mode_copy;
            assign stations_p3[t]             = stations_copy;
        end
    endgenerate

    // LABEL OFFSETS
    generate
        for (t = 0; t < NT; t = t + 1) begin : labels
            wire [3:0] at_offset0;
            wire [3:0] at_offset1;

            for (s = 1; s <= 4; s = s + 1) begin : station
                wire [4:0] code = reference[5*(4*t + s - 1) +: 5];

                assign at_offset0[s-1] = present_p3[t][s-1] && code[2:1] == 2'd0;
                assign at_offset1[s-1] = present_p3[t][s-1] && code[2:1] == 2'd1;
            end

            // Crossing offset of variant B: the second-lowest label offset of a track
            // of three or more stations.
            wire [2:0] count0 = {2'd0, at_offset0[0]} + {2'd0, at_offset0[1]} + {2'd0, at_offset0[2]} + {2'd0, at_offset0[3]};
            wire [2:0] count1 = {2'd0, at_offset1[0]} + {2'd0, at_offset1[1]} + {2'd0, at_offset1[2]} + {2'd0, at_offset1[3]};

            assign offset[2*t +: 2] = (W == 2 || stations_p3[t] < 3'd3) ? 2'd0 :
                                      count0 >= 3'd2          ? 2'd0 :
                                      count0 + count1 >= 3'd2 ? 2'd1 : 2'd2;
            assign label_x[t]       = |at_offset0;
        end
    endgenerate

    // PARTNER DATA
    // Every partner of every track is read out in the P3 tick from its registered
    // one-hot choice, because the selection needs complete records at P4.
    wire [14:0] partner_data [0:3*NT-1];     // index 3t + slot, {phi[9:0], bend}

    generate
        for (t = 0; t < NT; t = t + 1) begin : lane
            for (k = 0; k < 3; k = k + 1) begin : slot
                localparam S = (k == 0) ? 1 : (k == 1) ? 3 : 4;

                if (k != 1 || t < NL) begin : partner
                    reg     [14:0] data;
                    integer        index;

                    always @(*) begin
                        data = 15'd0;
                        for (index = 0; index < NC; index = index + 1)
                            data = data | ({15{choice_p3[3*t + k][index]}} & data_p2[S][20*index +: 15]);
                    end

                    assign partner_data[3*t + k] = data;
                end else begin : none
                    assign partner_data[3*t + k] = 15'd0;
                end
            end
        end
    endgenerate

    // SEGMENT HISTORY
    // used holds every segment of a kept track of the previous W-1 passes, by candidate
    // position as seen in the pass that is in its P3 tick. It is rebuilt in that tick
    // from its shifted copy and the kept set of the pass before, which is in its P5 tick
    // exactly when stage_p5 is high. A pass that does not follow its predecessor by one
    // crossing therefore starts with an empty history. The check runs here on the
    // one-hot choices, so only the codes and one bit per track go to the filter.
    function integer label_offset;
        input integer position;
        label_offset = (position % NL) / 2;
    endfunction

    wire [4*NC-1:0] segment_choice [0:NT-1];    // P3, station s at [(s-1)*NC +: NC]
    reg  [4*NC-1:0] segment_p4     [0:NT-1];
    reg  [NT-1:0]   kept_p5;
    reg  [4*NC-1:0] used;                        // bit (s-1)*NC + c, as seen by the previous pass
    wire [4*NC-1:0] used_next;

    generate
        for (t = 0; t < NT; t = t + 1) begin : segment
            localparam TYPE3  = t >= NL;
            localparam ANCHOR = TYPE3 ? t - NL : t;

            wire [NC-1:0] anchor_bit = {{NC-1{1'b0}}, 1'b1} << ANCHOR;

            assign segment_choice[t] = {choice_p3[3*t + 2],
                                        TYPE3 ? anchor_bit : choice_p3[3*t + 1],
                                        TYPE3 ? {NC{1'b0}} : anchor_bit,
                                        choice_p3[3*t]};

            always @(posedge clk)
                if (stage_p3)
                    segment_p4[t] <= segment_choice[t];

            assign repeated[t] = |(segment_choice[t] & used_next);
        end

        for (s = 1; s <= 4; s = s + 1) begin : history_station
            for (c = 0; c < NC; c = c + 1) begin : history_position
                // segment of the previous pass at the same origin and slot, one label later
                localparam SOURCE = c + 2;

                if (label_offset(c) <= W - 2) begin : live
                    wire [NT-1:0] taken;
                    for (t = 0; t < NT; t = t + 1) begin : track
                        assign taken[t] = kept_p5[t] && segment_p4[t][(s-1)*NC + SOURCE];
                    end

                    wire older = (label_offset(SOURCE) <= W - 2) ? used[(s-1)*NC + SOURCE] : 1'b0;

                    assign used_next[(s-1)*NC + c] = stage_p5 && (older || |taken);
                end else begin : empty
                    assign used_next[(s-1)*NC + c] = 1'b0;
                end
            end
        end
    endgenerate

    always @(posedge clk)
        if (core_reset) begin
            kept_p5 <= {NT{1'b0}};
            used    <= {4*NC{1'b0}};
        end else begin
            if (stage_p4)
                kept_p5 <= kept;
            if (stage_p3)
                used <= used_next;
        end

    // RANK FIELDS AND RECORDS
    // A partner meets a road of its anchor, so the anchor-to-partner differences lie in
    // [-256, 256] and the partner-to-partner difference of mode 5 in [-511, 511], all
    // exact in ten bits. The operands of the two rank differences are chosen from the
    // registered partner flags ahead of the subtraction, so each difference is formed
    // once, and its magnitude takes both subtraction orders side by side.
    function [9:0] magnitude;
        input [9:0] outer;
        input [9:0] inner;
        reg   [9:0] forward;
        reg   [9:0] backward;
        begin
            forward   = outer - inner;
            backward  = inner - outer;
            magnitude = forward[9] ? backward : forward;
        end
    endfunction

    function [7:0] limit255;
        input [9:0] size;
        limit255 = (|size[9:8]) ? 8'hFF : size[7:0];
    endfunction

    function [3:0] limit15;
        input [9:0] size;
        limit15 = (|size[9:8]) ? 4'hF : size[7:4];
    endfunction

    generate
        for (t = 0; t < NT; t = t + 1) begin : record
            localparam TYPE3  = t >= NL;
            localparam ANCHOR = TYPE3 ? t - NL : t;

            wire [19:0] anchor_data = TYPE3 ? data_p2[3][20*ANCHOR +: 20] : data_p2[2][20*ANCHOR +: 20];
            wire [19:0] station_data [1:4];
            wire [3:0]  present = present_p3[t];

            // The record carries φ[9:0] of a partner with zeros above and keeps its field
            // width, so the zero bits fold away in synthesis here and in the pick
            // multiplexers of the selection.
            assign station_data[1] = {5'd0, partner_data[3*t]};
            assign station_data[2] = TYPE3 ? 20'd0 : anchor_data;
            assign station_data[3] = TYPE3 ? anchor_data : {5'd0, partner_data[3*t + 1]};
            assign station_data[4] = {5'd0, partner_data[3*t + 2]};

            wire [9:0] anchor_phi = anchor_data[14:5];
            wire [9:0] phi1       = partner_data[3*t][14:5];
            wire [9:0] phi3       = partner_data[3*t + 1][14:5];
            wire [9:0] phi4       = partner_data[3*t + 2][14:5];

            // Innermost three stations: delta12 from the first two, delta23 from the
            // second and third
            wire [9:0] inner12;
            wire [9:0] outer12;
            wire [9:0] inner23;
            wire [9:0] outer23;
            wire       third;

            // A two-station track zeroes both operands of delta23 rather than its result,
            // so the only step after the subtraction is the limit, which synthesis puts
            // on the synchronous set of the record register.
            if (TYPE3) begin : type3
                assign third   = present[0] && present[3];
                assign inner12 = present[0] ? phi1 : anchor_phi;
                assign outer12 = present[0] ? anchor_phi : phi4;
                assign inner23 = third ? anchor_phi : 10'd0;
                assign outer23 = third ? phi4 : 10'd0;
            end else begin : type2
                assign third   = present[0] ? present[2] || present[3] : present[2] && present[3];
                assign inner12 = present[0] ? phi1 : anchor_phi;
                assign outer12 = present[0] ? anchor_phi : present[2] ? phi3 : phi4;
                assign inner23 = !third ? 10'd0 : present[0] ? anchor_phi : phi3;
                assign outer23 = !third ? 10'd0 : present[0] && present[2] ? phi3 : phi4;
            end

            wire [9:0] size12 = magnitude(outer12, inner12);
            wire [9:0] size23 = magnitude(outer23, inner23);

            wire [7:0] delta12 = limit255(size12);
            wire [3:0] delta23 = limit15(size23);

            reg                       valid_p4;
            reg [`TRACK_WIDTH-2:0]    fields_p4;
            wire [`TRACK_WIDTH-2:0]   fields;

            assign fields[`TRACK_MODE(0)]    = mode_p3[t];
            assign fields[`TRACK_SIGN(0)]    = anchor_data[4];
            assign fields[`TRACK_DELTA12(0)] = delta12;
            assign fields[`TRACK_DELTA23(0)] = delta23;
            assign fields[`TRACK_TYPE(0)]    = TYPE3;
            assign fields[`TRACK_KEY(0)]     = choice_key[8*t +: 8];
            assign fields[`TRACK_D(0)]       = offset[2*t +: 2];

            for (s = 1; s <= 4; s = s + 1) begin : field
                assign fields[`TRACK_PRESENT(0, s)] = present[s-1];
                assign fields[`TRACK_PHI(0, s)]     = station_data[s][19:5];
                assign fields[`TRACK_BEND(0, s)]    = station_data[s][4:0];
            end

            always @(posedge clk) begin
                if (core_reset)
                    valid_p4 <= 1'b0;
                else if (stage_p3)
                    valid_p4 <= choice_valid[t];

                if (stage_p3)
                    fields_p4 <= fields;
            end

            assign tracks[`TRACK_WIDTH*t +: `TRACK_WIDTH] = {valid_p4, fields_p4};
        end
    endgenerate

endmodule

// Best partner of one anchor: the matching candidate with the lowest index, its segment
// code and its quality.
module track_partner #(
    parameter N  = 18,
    parameter NL = 6
) (
    input  wire [N-1:0]   match,
    input  wire [3*N-1:0] quality,
    output wire [N-1:0]   choice,
    output wire           found,
    output wire [4:0]     code,            // zero when nothing matches
    output wire [2:0]     partner_quality
);

    localparam GROUPS = (N + 3) / 4;

    function [4:0] code_of;
        input integer position;
        integer       value;
        begin
            value   = (position / NL) * 8 + ((position % NL) / 2) * 2 + position % 2;
            code_of = value[4:0];
        end
    endfunction

    // The lowest index is found in groups of four, so the priority is two LUT levels
    // deep instead of a chain through all candidates.
    wire [4*GROUPS-1:0] padded = {{4*GROUPS-N{1'b0}}, match};
    wire [GROUPS-1:0]   group_any;
    wire [5*N-1:0]      position_code;

    genvar c, k;
    generate
        for (k = 0; k < GROUPS; k = k + 1) begin : group
            assign group_any[k] = |padded[4*k +: 4];
        end

        for (c = 0; c < N; c = c + 1) begin : first
            wire earlier_group;
            wire earlier_inside;

            if (c < 4)
                assign earlier_group = 1'b0;
            else
                assign earlier_group = |group_any[c/4 - 1:0];

            if (c % 4 == 0)
                assign earlier_inside = 1'b0;
            else
                assign earlier_inside = |padded[c - 1:4*(c/4)];

            assign choice[c]               = match[c] && !earlier_group && !earlier_inside;
            assign position_code[5*c +: 5] = code_of(c);
        end

        for (k = 0; k < 5; k = k + 1) begin : code_bit
            wire [N-1:0] term;
            for (c = 0; c < N; c = c + 1) begin : candidate
                assign term[c] = choice[c] && position_code[5*c + k];
            end
            assign code[k] = |term;
        end

        for (k = 0; k < 3; k = k + 1) begin : quality_select
            wire [N-1:0] term;
            for (c = 0; c < N; c = c + 1) begin : candidate
                assign term[c] = choice[c] && quality[3*c + k];
            end
            assign partner_quality[k] = |term;
        end
    endgenerate

    assign found = |match;

endmodule
