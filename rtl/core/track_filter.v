// Label, duplicate, ownership and cross-pass cancellation of the tracks of a pass.
module track_filter #(
    parameter W = 3
) (
    input  wire                 clk,
    input  wire                 core_reset,
    input  wire                 stage_p3,       // first tick of P3

    input  wire [80*W-1:0]      reference,      // P3, segment code of station s of track t at [5(4t + s - 1) +: 5]
    input  wire [4*W-1:0]       choice_valid,   // P3
    input  wire [32*W-1:0]      choice_key,     // P3 tick
    input  wire [4*W-1:0]       label_x,        // P3 tick
    input  wire [4*W-1:0]       repeated,       // P3 tick, a segment of a kept track of the previous W-1 passes
    input  wire [2*W-1:0]       owned,          // P4, type-3 anchors reached from a neighbor station 2

    output wire [16*W*W-1:0]    precedes,       // P3 tick, bit u*4W + t: track u comes before track t
    output wire [4*W-1:0]       kept            // P4 tick, the kept set S(X)
);

    localparam NL = 2*W;
    localparam NT = 4*W;

    genvar t, u, s;

    // SHARE AND ORDER
    // Only the pair u < t is compared; the order of t before u is the complement.
    // shadow[u*NT + t]: u exists before ownership, comes before t and shares a segment.
    wire [NT*NT-1:0] shadow;

    generate
        for (u = 0; u < NT; u = u + 1) begin : row
            for (t = 0; t < NT; t = t + 1) begin : column
                if (u < t) begin : pair
                    wire [3:0] same;
                    for (s = 1; s <= 4; s = s + 1) begin : station
                        assign same[s-1] = reference[5*(4*u + s - 1) +: 5] == reference[5*(4*t + s - 1) +: 5];
                    end
                    wire shared  = |same;
                    wire earlier = choice_key[8*u +: 8] >= choice_key[8*t +: 8];

                    assign precedes[u*NT + t] = earlier;
                    assign precedes[t*NT + u] = !earlier;
                    assign shadow[u*NT + t]   = choice_valid[u] && shared && earlier;
                    assign shadow[t*NT + u]   = choice_valid[t] && shared && !earlier;
                end else if (u == t) begin : diagonal
                    assign precedes[u*NT + t] = 1'b0;
                    assign shadow[u*NT + t]   = 1'b0;
                end
            end
        end
    endgenerate

    // DEAD BEFORE OWNERSHIP
    // A track is dropped whatever the ownership bits say when it is not valid, holds
    // no segment of the pass label, repeats a segment of an earlier kept track or is
    // shadowed by a type-2 track. Type-3 shadows wait for the ownership bits of P4.
    reg [NT-1:0]    dead;
    reg [NL*NT-1:0] type3_shadow;       // bit (u - NL)*NT + t

    generate
        for (t = 0; t < NT; t = t + 1) begin : screen
            wire [NL-1:0] type2_shadow;

            for (u = 0; u < NL; u = u + 1) begin : by_type2
                assign type2_shadow[u] = shadow[u*NT + t];
            end

            always @(posedge clk)
                if (core_reset)
                    dead[t] <= 1'b1;
                else if (stage_p3)
                    dead[t] <= !choice_valid[t] || !label_x[t] || repeated[t] || (|type2_shadow);

            for (u = NL; u < NT; u = u + 1) begin : by_type3
                always @(posedge clk)
                    if (stage_p3)
                        type3_shadow[(u - NL)*NT + t] <= shadow[u*NT + t];
            end
        end
    endgenerate

    // CANCELLATION
    generate
        for (t = 0; t < NT; t = t + 1) begin : keep
            wire [NL-1:0] cancel;
            for (u = 0; u < NL; u = u + 1) begin : by_type3
                assign cancel[u] = type3_shadow[u*NT + t] && !owned[u];
            end

            wire owned_anchor = (t >= NL) ? owned[t >= NL ? t - NL : 0] : 1'b0;

            assign kept[t] = !dead[t] && !owned_anchor && !(|cancel);
        end
    endgenerate

endmodule
