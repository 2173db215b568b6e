// Three best candidates of a crossing: rank addresses at P5, fitted values at P7, and variant B's held picks.
module track_selection #(
    parameter VARIANT = "B",
    parameter W       = (VARIANT == "B") ? 3 : 2
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                stage_p3,          // first tick of each stage
    input  wire                stage_p4,
    input  wire                stage_p5,
    input  wire                stage_p6,

    input  wire [3:0]          pass_label,        // held in the P4 tick
    input  wire [15:0]         pass_cc,
    input  wire                pass_error,
    input  wire [3:0]          eta_region,
    input  wire                sector_parity,

    input  wire [32*W-1:0]     choice_key,        // P3 tick
    input  wire [8*W-1:0]      offset,            // P3 tick, crossing offset d of track t at [2t +: 2]
    input  wire [16*W*W-1:0]   precedes,          // P3 tick, bit u*4W + t: track u comes before track t
    input  wire [452*W-1:0]    tracks,            // P4 records, held through the P5 tick
    input  wire [4*W-1:0]      kept,              // P4 tick
    input  wire [48*W-1:0]     fit_phi,           // P6 fit results of track t at [12t +: 12], held through P7
    input  wire [40*W-1:0]     fit_eta,           // at [10t +: 10]

    output wire                out_rank_valid,    // high in both ticks of P5
    output reg  [3:0]          out_label,         // P5
    output reg  [15:0]         out_cc,
    output reg                 out_error,
    output wire [2:0]          out_cand_valid,
    output wire [65:0]         out_rank_address,  // candidate r at [22r +: 22]
    output wire [2:0]          out_sign,

    output wire [35:0]         out_phi_fit,       // P7, candidate r at [12r +: 12], held through P8
    output wire [29:0]         out_eta_fit        // at [10r +: 10]
);

`include "mtf_track.vh"

    localparam NT     = 4*W;
    localparam HELD   = (VARIANT == "B") ? 6 : 0;        // class-1 picks of pass X-1, class-2 picks of X-2
    localparam MERGED = HELD / 2;                        // best three of the held picks
    localparam MW     = (MERGED > 0) ? MERGED : 1;
    localparam NS     = NT + MERGED;                     // candidates of the crossing
    localparam RW     = `TRACK_RANK_WIDTH;               // {delta23, delta12, sign, mode}
    localparam FW     = 22;                              // fitted {phi, eta}

    genvar t, u, k, r, j;

    // TRACK FIELDS
    wire [RW*NT-1:0] track_rank;
    wire [8*NT-1:0]  track_key;
    wire [FW*NT-1:0] track_fit;

    generate
        for (t = 0; t < NT; t = t + 1) begin : field
            assign track_rank[RW*t +: RW] = tracks[`TRACK_WIDTH*t +: RW];
            assign track_key[8*t +: 8]    = tracks[`TRACK_KEY(t)];
            assign track_fit[FW*t +: FW]  = {fit_phi[12*t +: 12], fit_eta[10*t +: 10]};
        end
    endgenerate

    function [RW+7:0] select_track;     // {key, rank fields} of a one-hot track select
        input [NT-1:0]       select;
        input [RW*NT-1:0]    rank;
        input [8*NT-1:0]     key;
        integer              index;
        begin
            select_track = {(RW+8){1'b0}};
            for (index = 0; index < NT; index = index + 1)
                select_track = select_track | ({(RW+8){select[index]}} & {key[8*index +: 8], rank[RW*index +: RW]});
        end
    endfunction

    function [FW-1:0] select_fit;
        input [NT-1:0]       select;
        input [FW*NT-1:0]    fit;
        integer              index;
        begin
            select_fit = {FW{1'b0}};
            for (index = 0; index < NT; index = index + 1)
                select_fit = select_fit | ({FW{select[index]}} & fit[FW*index +: FW]);
        end
    endfunction

    // HELD PICKS
    // The class-1 picks of a pass are chosen in its P4 tick, and their keys and rank fields
    // are registered at its P5 along with the selects, so the keys enter the order compares
    // of the next pass, whose P3 tick that is, from registers. Class-2 picks wait one pass
    // more. A held pick also keeps its fitted values, which are taken from the fit results
    // in the P6 tick of its own pass, before the next pass overwrites them.
    wire [3*NT-1:0]    trim_select1;         // slot k at [k*NT +: NT], P4 tick
    wire [3*NT-1:0]    trim_select2;
    wire [2:0]         held1_valid;          // P3 tick of the pass that uses them
    wire [23:0]        held1_key;
    wire [2:0]         held2_valid;
    wire [23:0]        held2_key;
    wire [3*NT-1:0]    held1_select;         // P3 and P4 ticks
    wire [3*RW-1:0]    held1_rank;           // P3 and P4 ticks
    wire [3*RW-1:0]    held2_rank;
    wire [3*FW-1:0]    held2_fit;            // P3 and P4 ticks

    generate
        if (VARIANT == "B") begin : held
            for (k = 0; k < 3; k = k + 1) begin : position
                reg  [NT-1:0]   select1_p5;
                reg  [NT-1:0]   select2_p5;
                reg  [RW+7:0]   pick1;          // {key, rank fields}
                reg             valid2;
                reg  [7:0]      key2;
                reg  [RW-1:0]   rank2;
                reg  [RW-1:0]   rank2_late;
                reg  [FW-1:0]   fit2;

                wire [RW+7:0]   value2 = select_track(select2_p5, track_rank, track_key);

                always @(posedge clk) begin
                    if (core_reset) begin
                        select1_p5 <= {NT{1'b0}};
                        select2_p5 <= {NT{1'b0}};
                        valid2     <= 1'b0;
                    end else begin
                        if (stage_p4) begin
                            select1_p5 <= trim_select1[k*NT +: NT];
                            select2_p5 <= trim_select2[k*NT +: NT];
                        end
                        if (stage_p5)
                            valid2 <= |select2_p5;
                    end

                    if (stage_p4)
                        pick1 <= select_track(trim_select1[k*NT +: NT], track_rank, track_key);

                    if (stage_p5) begin
                        key2       <= value2[RW+7:RW];
                        rank2      <= value2[RW-1:0];
                        rank2_late <= rank2;
                    end

                    if (stage_p4)
                        fit2 <= select_fit(select2_p5, track_fit);
                end

                assign held1_select[k*NT +: NT] = select1_p5;
                assign held1_valid[k]           = |select1_p5;
                assign held1_key[8*k +: 8]      = pick1[RW+7:RW];
                assign held1_rank[RW*k +: RW]   = pick1[RW-1:0];
                assign held2_valid[k]           = valid2;
                assign held2_key[8*k +: 8]      = key2;
                assign held2_rank[RW*k +: RW]   = rank2_late;
                assign held2_fit[FW*k +: FW]    = fit2;
            end
        end else begin : none
            assign held1_select = {3*NT{1'b0}};
            assign held1_valid  = 3'd0;
            assign held1_key    = 24'd0;
            assign held1_rank   = {3*RW{1'b0}};
            assign held2_valid  = 3'd0;
            assign held2_key    = 24'd0;
            assign held2_rank   = {3*RW{1'b0}};
            assign held2_fit    = {3*FW{1'b0}};
        end
    endgenerate

    // A track anchored at label offset 1 holds a segment of offset 0 and its anchor, so
    // its second-lowest offset is at most 1 and it never joins class 2. Leaving it out
    // saves a third of the class-2 trims.
    function integer anchor_offset;
        input integer track;
        anchor_offset = ((track % (2*W)) / 2);
    endfunction

    // ORDER
    // In the P3 tick every pairwise order is folded with the class of the track that
    // would come first, and the held picks are compared with the tracks of the pass and
    // with each other. At equal key a track of this pass goes before a held pick and a
    // class-1 pick before a class-2 pick, since the later pass comes first.
    reg  [NT*NT-1:0]   order0;           // bit u*NT + t
    reg  [NT*HELD:0]   order_held;       // bit u*HELD + p: track u comes before held pick p (bit NT*HELD unused)
    reg  [NT*NT-1:0]   order1;
    reg  [NT*NT-1:0]   order2;
    reg  [3*NT-1:0]    class_p4;         // d of track t one-hot at [3t +: 3]
    reg  [2*NT-1:0]    ahead_held;       // held picks before track t, at most 3
    reg  [3*HELD:0]    held_place;       // bit 3p + j: held pick p is valid and has j held picks before it (top bit unused)

    function [1:0] thermometer;
        input [2:0] bits;
        thermometer = bits[2] ? 2'd3 : bits[1] ? 2'd2 : bits[0] ? 2'd1 : 2'd0;
    endfunction

    function [1:0] sum3;
        input [1:0] a;
        input [1:0] b;
        reg   [2:0] total;
        begin
            total = {1'b0, a} + {1'b0, b};
            sum3  = total[2] ? 2'd3 : total[1:0];
        end
    endfunction

    function [2:0] place;
        input       valid;
        input [1:0] count;
        place = {3{valid}} & {count == 2'd2, count == 2'd1, count == 2'd0};
    endfunction

    generate
        for (t = 0; t < NT; t = t + 1) begin : order_track
            wire [1:0] d   = offset[2*t +: 2];
            wire [7:0] key = choice_key[8*t +: 8];

            // Held picks before this track, each group a prefix of its picks
            wire [2:0] held1_first;
            wire [2:0] held2_first;

            for (k = 0; k < 3; k = k + 1) begin : compare
                assign held1_first[k] = held1_valid[k] && held1_key[8*k +: 8] > key;
                assign held2_first[k] = held2_valid[k] && held2_key[8*k +: 8] > key;
            end

            always @(posedge clk)
                if (stage_p3) begin
                    class_p4[3*t +: 3]   <= {d == 2'd2, d == 2'd1, d == 2'd0};
                    ahead_held[2*t +: 2] <= sum3(thermometer(held1_first), thermometer(held2_first));
                end

            for (u = 0; u < NT; u = u + 1) begin : other
                always @(posedge clk)
                    if (stage_p3) begin
                        order0[t*NT + u] <= d == 2'd0 && precedes[t*NT + u];
                        order1[t*NT + u] <= d == 2'd1 && precedes[t*NT + u];
                        order2[t*NT + u] <= d == 2'd2 && anchor_offset(t) != 1 && precedes[t*NT + u];
                    end
            end

            for (k = 0; k < HELD / 2; k = k + 1) begin : before_held
                always @(posedge clk)
                    if (stage_p3) begin
                        order_held[t*HELD + k]     <= d == 2'd0 && !held1_first[k];
                        order_held[t*HELD + 3 + k] <= d == 2'd0 && !held2_first[k];
                    end
            end
        end

        // Held picks among themselves: position k of a group has k picks before it
        for (k = 0; k < HELD / 2; k = k + 1) begin : order_among_held
            wire [2:0] class2_first;       // class-2 picks before class-1 pick k
            wire [2:0] class1_first;       // class-1 picks before class-2 pick k

            for (u = 0; u < 3; u = u + 1) begin : other
                assign class2_first[u] = held2_valid[u] && held2_key[8*u +: 8] > held1_key[8*k +: 8];
                assign class1_first[u] = held1_valid[u] && held1_key[8*u +: 8] >= held2_key[8*k +: 8];
            end

            always @(posedge clk)
                if (core_reset) begin
                    held_place[3*k +: 3]       <= 3'd0;
                    held_place[3*(3 + k) +: 3] <= 3'd0;
                end else if (stage_p3) begin
                    held_place[3*k +: 3]       <= place(held1_valid[k], sum3(k, thermometer(class2_first)));
                    held_place[3*(3 + k) +: 3] <= place(held2_valid[k], sum3(k, thermometer(class1_first)));
                end
        end
    endgenerate

    // MERGED HELD PICKS
    // Only the best three held picks can take a slot, and their mutual order is fixed in
    // the P3 tick, so merged pick j is the held pick with j held picks before it. The merge
    // works on registers and runs beside the cancellation in the P4 tick.
    wire [MW*NT-1:0]  merged_order;     // bit u*MW + j
    wire [MW-1:0]     merged_valid;
    wire [RW*MW-1:0]  merged_rank;
    wire [FW*MW-1:0]  merged_fit_next;

    generate
        for (j = 0; j < MERGED; j = j + 1) begin : merge
            wire [HELD-1:0] is_merged;

            for (k = 0; k < HELD; k = k + 1) begin : pick
                assign is_merged[k] = held_place[3*k + j];
            end

            reg [RW-1:0] rank;
            reg [FW-1:0] fit;
            integer      index;

            always @(*) begin
                rank = {RW{1'b0}};
                fit  = {FW{1'b0}};
                for (index = 0; index < 3; index = index + 1) begin
                    rank = rank | ({RW{is_merged[index]}} & held1_rank[RW*index +: RW])
                                | ({RW{is_merged[3 + index]}} & held2_rank[RW*index +: RW]);
                    fit  = fit | ({FW{is_merged[index]}} & select_fit(held1_select[NT*index +: NT], track_fit))
                               | ({FW{is_merged[3 + index]}} & held2_fit[FW*index +: FW]);
                end
            end

            for (u = 0; u < NT; u = u + 1) begin : track
                assign merged_order[u*MW + j] = |(is_merged & order_held[u*HELD +: HELD]);
            end

            assign merged_valid[j]               = |is_merged;
            assign merged_rank[RW*j +: RW]       = rank;
            assign merged_fit_next[FW*j +: FW]   = fit;
        end

        if (MERGED == 0) begin : no_merge
            assign merged_order    = {MW*NT{1'b0}};
            assign merged_valid    = {MW{1'b0}};
            assign merged_rank     = {RW*MW{1'b0}};
            assign merged_fit_next = {FW*MW{1'b0}};
        end
    endgenerate

    // BEST THREE
    wire [NT-1:0] class0_alive;
    wire [NT-1:0] class1_alive;
    wire [NT-1:0] class2_alive;

    generate
        for (t = 0; t < NT; t = t + 1) begin : alive
            assign class0_alive[t] = kept[t] && class_p4[3*t];
            assign class1_alive[t] = kept[t] && class_p4[3*t + 1];
            assign class2_alive[t] = kept[t] && class_p4[3*t + 2] && anchor_offset(t) != 1;
        end
    endgenerate

    wire [NT*NS-1:0] order;
    wire [NS-1:0]    crossing_alive;
    wire [2*NS-1:0]  ahead_fixed;
    wire [3*NS-1:0]  select;

    generate
        for (u = 0; u < NT; u = u + 1) begin : crossing_order
            if (MERGED > 0) begin : with_held
                assign order[u*NS +: NS] = {merged_order[u*MW +: MW], order0[u*NT +: NT]};
            end else begin : pass_only
                assign order[u*NS +: NS] = order0[u*NT +: NT];
            end
        end

        if (MERGED > 0) begin : with_held
            assign crossing_alive = {merged_valid, class0_alive};
            assign ahead_fixed    = {2'd2, 2'd1, 2'd0, ahead_held};
        end else begin : pass_only
            assign crossing_alive = class0_alive;
            assign ahead_fixed    = ahead_held;
        end
    endgenerate

    track_assembler #(.CANDIDATES(NS), .TRACKS(NT)) crossing (
        .kept        (kept),
        .order       (order),
        .alive       (crossing_alive),
        .ahead_fixed (ahead_fixed),
        .select      (select)
    );

    generate
        if (VARIANT == "B") begin : trims
            wire [3*NT-1:0] select1;
            wire [3*NT-1:0] select2;

            track_assembler #(.CANDIDATES(NT), .TRACKS(NT)) class1 (
                .kept        (kept),
                .order       (order1),
                .alive       (class1_alive),
                .ahead_fixed ({2*NT{1'b0}}),
                .select      (select1)
            );

            track_assembler #(.CANDIDATES(NT), .TRACKS(NT)) class2 (
                .kept        (kept),
                .order       (order2),
                .alive       (class2_alive),
                .ahead_fixed ({2*NT{1'b0}}),
                .select      (select2)
            );

            assign trim_select1 = select1;
            assign trim_select2 = select2;
        end else begin : no_trims
            assign trim_select1 = {3*NT{1'b0}};
            assign trim_select2 = {3*NT{1'b0}};
        end
    endgenerate

    // OUTPUT REGISTERS
    reg [1:0] rank_ticks;

    always @(posedge clk) begin
        if (core_reset)
            rank_ticks <= 2'd0;
        else
            rank_ticks <= {rank_ticks[0], stage_p4};

        if (stage_p4) begin
            out_label <= pass_label;
            out_cc    <= pass_cc;
            out_error <= pass_error;
        end
    end

    assign out_rank_valid = |rank_ticks;

    // Merged held picks take their fitted values at the end of the P4 tick, which is the
    // P6 tick of the class-1 picks' pass, and keep them through the P6 tick that reads them.
    reg [FW*MW-1:0] merged_fit;

    always @(posedge clk)
        if (stage_p4)
            merged_fit <= merged_fit_next;

    wire [RW*NS-1:0] candidate_rank;
    wire [FW*NS-1:0] candidate_fit;

    generate
        if (MERGED > 0) begin : held_values
            assign candidate_rank = {merged_rank, track_rank};
            assign candidate_fit  = {merged_fit, track_fit};
        end else begin : pass_values
            assign candidate_rank = track_rank;
            assign candidate_fit  = track_fit;
        end
    endgenerate

    // Each slot moves only rank fields in the P4 tick, and its registered select picks the
    // fitted values in the P6 tick.
    generate
        for (r = 0; r < 3; r = r + 1) begin : candidate
            wire [NS-1:0] slot_select = select[r*NS +: NS];
            reg  [RW-1:0] rank;
            integer       index;

            always @(*) begin
                rank = {RW{1'b0}};
                for (index = 0; index < NS; index = index + 1)
                    rank = rank | ({RW{slot_select[index]}} & candidate_rank[RW*index +: RW]);
            end

            reg          valid_p5;
            reg [NS-1:0] select_p5;
            reg [RW-1:0] rank_p5;
            reg [4:0]    region_p5;           // {eta_region, sector_parity} of a present candidate

            always @(posedge clk) begin
                if (core_reset) begin
                    valid_p5  <= 1'b0;
                    select_p5 <= {NS{1'b0}};
                end else if (stage_p4) begin
                    valid_p5  <= |slot_select;
                    select_p5 <= slot_select;
                end

                if (stage_p4) begin
                    rank_p5   <= rank;
                    region_p5 <= {5{|slot_select}} & {eta_region, sector_parity};
                end
            end

            reg [FW-1:0] fit;

            always @(*) begin
                fit = {FW{1'b0}};
                for (index = 0; index < NS; index = index + 1)
                    fit = fit | ({FW{select_p5[index]}} & candidate_fit[FW*index +: FW]);
            end

            reg [FW-1:0] fit_p7;

            always @(posedge clk)
                if (core_reset)
                    fit_p7 <= {FW{1'b0}};
                else if (stage_p6)
                    fit_p7 <= fit;

            assign out_cand_valid[r]            = valid_p5;
            assign out_rank_address[22*r +: 22] = {rank_p5[`TRACK_DELTA12(0)], rank_p5[`TRACK_DELTA23(0)], region_p5[4:1],
                                                   rank_p5[`TRACK_MODE(0)], rank_p5[`TRACK_SIGN(0)], region_p5[0]};
            assign out_sign[r]                  = rank_p5[`TRACK_SIGN(0)];
            assign out_phi_fit[12*r +: 12]      = fit_p7[21:10];
            assign out_eta_fit[10*r +: 10]      = fit_p7[9:0];
        end
    endgenerate

endmodule
