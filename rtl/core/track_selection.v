// Three best candidates of a crossing with their rank addresses and fit inputs, and variant B's held picks.
module track_selection #(
    parameter VARIANT = "B",
    parameter W       = (VARIANT == "B") ? 3 : 2
) (
    input  wire                clk,
    input  wire                core_reset,
    input  wire                stage_p3,          // first tick of each stage
    input  wire                stage_p4,
    input  wire                stage_p5,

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

    output wire                out_rank_valid,    // high in both ticks of P5
    output reg  [3:0]          out_label,         // P5
    output reg  [15:0]         out_cc,
    output reg                 out_error,
    output wire [2:0]          out_cand_valid,
    output wire [65:0]         out_rank_address,  // candidate r at [22r +: 22]
    output wire [2:0]          out_sign,

    output wire [2:0]          fit_valid,         // P5, candidate r in field r
    output wire [11:0]         fit_mode,
    output wire [2:0]          fit_anchor,
    output wire [11:0]         fit_present,
    output wire [179:0]        fit_phi,
    output wire [59:0]         fit_bend
);

`include "mtf_track.vh"

    localparam NT   = 4*W;
    localparam HELD = (VARIANT == "B") ? 6 : 0;         // class-1 picks of pass X-1, class-2 picks of X-2
    localparam NS   = NT + HELD;                        // candidates of the crossing
    localparam PW   = `PICK_WIDTH;

    genvar t, u, k, r;

    // HELD PICKS
    // The class-1 picks of a pass are chosen in its P4 tick and read out in its P5 tick,
    // which is the P3 tick of the next pass, so their keys enter that pass's order
    // compares straight from the records. Class-2 picks wait one pass more.
    wire [3*NT-1:0]    trim_select1;         // slot k at [k*NT +: NT], P4 tick
    wire [3*NT-1:0]    held1_select;         // P5 tick
    wire [3*PW-1:0]    track_value;          // slot k at [PW*k +: PW]: P4 tick pick, P5 tick class-1 pick
    wire [3*NT-1:0]    trim_select2;
    wire [2:0]         held1_valid;          // P3 tick of the pass that uses them
    wire [23:0]        held1_key;
    wire [2:0]         held1_valid_p4;
    wire [3*PW-1:0]    held1_pick;           // P4
    wire [2:0]         held2_valid;          // P2 and P3 ticks
    wire [23:0]        held2_key;
    wire [2:0]         held2_valid_p4;
    wire [3*PW-1:0]    held2_pick;           // P4

    generate
        if (VARIANT == "B") begin : held
            for (k = 0; k < 3; k = k + 1) begin : position
                reg [NT-1:0] select1_p5;
                reg [NT-1:0] select2_p5;
                reg          valid1;
                reg          valid2;
                reg          valid2_late;
                reg [PW-1:0] pick1;
                reg [PW-1:0] pick2;
                reg [PW-1:0] pick2_late;
                reg [7:0]    key2;

                reg [PW-1:0] value2;
                reg [7:0]    key1;
                reg [7:0]    key2_next;
                integer      index;

                always @(*) begin
                    value2    = {PW{1'b0}};
                    key1      = 8'd0;
                    key2_next = 8'd0;
                    for (index = 0; index < NT; index = index + 1) begin
                        value2    = value2 | ({PW{select2_p5[index]}} & tracks[`TRACK_PICK(index)]);
                        key1      = key1 | ({8{select1_p5[index]}} & tracks[`TRACK_KEY(index)]);
                        key2_next = key2_next | ({8{select2_p5[index]}} & tracks[`TRACK_KEY(index)]);
                    end
                end

                always @(posedge clk) begin
                    if (core_reset) begin
                        select1_p5  <= {NT{1'b0}};
                        select2_p5  <= {NT{1'b0}};
                        valid1      <= 1'b0;
                        valid2      <= 1'b0;
                        valid2_late <= 1'b0;
                    end else begin
                        if (stage_p4) begin
                            select1_p5 <= trim_select1[k*NT +: NT];
                            select2_p5 <= trim_select2[k*NT +: NT];
                        end
                        if (stage_p5) begin
                            valid1      <= |select1_p5;
                            valid2      <= |select2_p5;
                            valid2_late <= valid2;
                        end
                    end

                    if (stage_p5) begin
                        pick1      <= track_value[PW*k +: PW];
                        pick2      <= value2;
                        key2       <= key2_next;
                        pick2_late <= pick2;
                    end
                end

                assign held1_select[k*NT +: NT] = select1_p5;
                assign held1_valid[k]         = |select1_p5;
                assign held1_key[8*k +: 8]    = key1;
                assign held1_valid_p4[k]      = valid1;
                assign held1_pick[PW*k +: PW] = pick1;
                assign held2_valid[k]         = valid2;
                assign held2_key[8*k +: 8]    = key2;
                assign held2_valid_p4[k]      = valid2_late;
                assign held2_pick[PW*k +: PW] = pick2_late;
            end
        end else begin : none
            assign held1_select   = {3*NT{1'b0}};
            assign held1_valid    = 3'd0;
            assign held1_key      = 24'd0;
            assign held1_valid_p4 = 3'd0;
            assign held1_pick     = {3*PW{1'b0}};
            assign held2_valid    = 3'd0;
            assign held2_key      = 24'd0;
            assign held2_valid_p4 = 3'd0;
            assign held2_pick     = {3*PW{1'b0}};
        end
    endgenerate

    // A track anchored at label offset 1 holds a segment of offset 0 and its anchor, so
    // its second-lowest offset is at most 1 and it never joins class 2. Leaving it out
    // saves a third of the class-2 multiplexers.
    function integer anchor_offset;
        input integer track;
        anchor_offset = ((track % (2*W)) / 2);
    endfunction

    // ORDER
    // In the P3 tick every pairwise order is folded with the class of the track that
    // would come first, and the held picks are compared with the tracks of the pass.
    // At equal key a track of this pass goes before a held pick and a class-1 pick
    // before a class-2 pick, since the later pass comes first.
    reg  [NT*NS-1:0]   order0;           // bit u*NS + c
    reg  [NT*NT-1:0]   order1;
    reg  [NT*NT-1:0]   order2;
    reg  [3*NT-1:0]    class_p4;         // d of track t one-hot at [3t +: 3]
    reg  [2*NS-1:0]    ahead_fixed;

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
                    class_p4[3*t +: 3]    <= {d == 2'd2, d == 2'd1, d == 2'd0};
                    ahead_fixed[2*t +: 2] <= sum3(thermometer(held1_first), thermometer(held2_first));
                end

            for (u = 0; u < NT; u = u + 1) begin : other
                always @(posedge clk)
                    if (stage_p3) begin
                        order0[t*NS + u] <= d == 2'd0 && precedes[t*NT + u];
                        order1[t*NT + u] <= d == 2'd1 && precedes[t*NT + u];
                        order2[t*NT + u] <= d == 2'd2 && anchor_offset(t) != 1 && precedes[t*NT + u];
                    end
            end

            for (k = 0; k < HELD / 2; k = k + 1) begin : before_held
                always @(posedge clk)
                    if (stage_p3) begin
                        order0[t*NS + NT + k]     <= d == 2'd0 && !held1_first[k];
                        order0[t*NS + NT + 3 + k] <= d == 2'd0 && !held2_first[k];
                    end
            end
        end

        // Held picks among themselves: position k of a group has k picks before it
        for (k = 0; k < HELD / 2; k = k + 1) begin : order_held
            wire [2:0] class2_first;       // class-2 picks before class-1 pick k
            wire [2:0] class1_first;       // class-1 picks before class-2 pick k

            for (u = 0; u < 3; u = u + 1) begin : other
                assign class2_first[u] = held2_valid[u] && held2_key[8*u +: 8] > held1_key[8*k +: 8];
                assign class1_first[u] = held1_valid[u] && held1_key[8*u +: 8] >= held2_key[8*k +: 8];
            end

            always @(posedge clk)
                if (stage_p3) begin
                    ahead_fixed[2*(NT + k) +: 2]     <= sum3(k, thermometer(class2_first));
                    ahead_fixed[2*(NT + 3 + k) +: 2] <= sum3(k, thermometer(class1_first));
                end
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

    wire [3*NS-1:0] select;
    wire [NS-1:0]   crossing_alive;

    generate
        if (HELD > 0) begin : with_held
            assign crossing_alive = {held2_valid_p4, held1_valid_p4, class0_alive};
        end else begin : pass_only
            assign crossing_alive = class0_alive;
        end
    endgenerate

    track_assembler #(.CANDIDATES(NS), .TRACKS(NT)) crossing (
        .kept        (kept),
        .order       (order0),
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

    // SHARED TRACK MULTIPLEXERS
    // Slot k takes its track from the records in the P4 tick, and class-1 pick k takes its
    // track from the same records in the P5 tick, so one multiplexer per slot serves both
    // and the tick chooses the select. P4 and P5 ticks never coincide, since passes start
    // every second tick (the top-level testbench asserts it).
    generate
        for (r = 0; r < 3; r = r + 1) begin : slot_tracks
            wire [NT-1:0] slot_select = (HELD > 0 && stage_p5) ? held1_select[r*NT +: NT] : select[r*NS +: NT];
            reg  [PW-1:0] value;
            integer       index;

            always @(*) begin
                value = {PW{1'b0}};
                for (index = 0; index < NT; index = index + 1)
                    value = value | ({PW{slot_select[index]}} & tracks[`TRACK_PICK(index)]);
            end

            assign track_value[PW*r +: PW] = value;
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

    generate
        for (r = 0; r < 3; r = r + 1) begin : candidate
            wire [NS-1:0] slot_select = select[r*NS +: NS];
            reg  [PW-1:0] value;
            integer       index;

            always @(*) begin
                value = track_value[PW*r +: PW];
                for (index = 0; index < HELD / 2; index = index + 1) begin
                    value = value | ({PW{slot_select[NT + index]}} & held1_pick[PW*index +: PW]);
                    value = value | ({PW{slot_select[NT + 3 + index]}} & held2_pick[PW*index +: PW]);
                end
            end

            reg          valid_p5;
            reg [PW-1:0] pick_p5;
            reg [4:0]    region_p5;           // {eta_region, sector_parity} of a present candidate

            always @(posedge clk) begin
                if (core_reset)
                    valid_p5 <= 1'b0;
                else if (stage_p4)
                    valid_p5 <= |slot_select;

                if (stage_p4) begin
                    pick_p5   <= value;
                    region_p5 <= {5{|slot_select}} & {eta_region, sector_parity};
                end
            end

            assign out_cand_valid[r]            = valid_p5;
            assign out_rank_address[22*r +: 22] = {pick_p5[`PICK_DELTA12(0)], pick_p5[`PICK_DELTA23(0)], region_p5[4:1],
                                                   pick_p5[`PICK_MODE(0)], pick_p5[`PICK_SIGN(0)], region_p5[0]};
            assign out_sign[r]                  = pick_p5[`PICK_SIGN(0)];
            assign fit_valid[r]                 = valid_p5;
            assign fit_mode[4*r +: 4]           = pick_p5[`PICK_MODE(0)];
            assign fit_anchor[r]                = pick_p5[`PICK_ANCHOR(0)];
            assign fit_present[4*r +: 4]        = pick_p5[`PICK_PRESENT_ALL(0)];
            assign fit_phi[60*r +: 60]          = pick_p5[`PICK_PHI_ALL(0)];
            assign fit_bend[20*r +: 20]         = pick_p5[`PICK_BEND_ALL(0)];
        end
    endgenerate

endmodule
