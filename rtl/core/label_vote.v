// Crossing label taught by the station links: the label of a majority of at least two.
module label_vote (
    input  wire [3:0]  voter,       // link k delivered an EMPTY or SEG1 frame with a good CRC
    input  wire [15:0] labels,      // link k in [4k+3:4k]
    output wire        taught,
    output wire [3:0]  label
);

    // PAIRS
    wire agree01 = voter[0] && voter[1] && labels[3:0] == labels[7:4];
    wire agree02 = voter[0] && voter[2] && labels[3:0] == labels[11:8];
    wire agree03 = voter[0] && voter[3] && labels[3:0] == labels[15:12];
    wire agree12 = voter[1] && voter[2] && labels[7:4] == labels[11:8];
    wire agree13 = voter[1] && voter[3] && labels[7:4] == labels[15:12];
    wire agree23 = voter[2] && voter[3] && labels[11:8] == labels[15:12];

    // MAJORITY
    // Two agreeing links are a majority of up to three voters, and four voters need three.
    wire any_pair   = agree01 || agree02 || agree03 || agree12 || agree13 || agree23;
    wire any_triple = (agree01 && (agree02 || agree03)) || (agree02 && agree03) || (agree12 && agree13);

    assign taught = any_triple || (any_pair && voter != 4'b1111);

    // A majority without link 0 holds link 2, or links 1 and 3 alone.
    wire [3:0] later_label = agree13 ? labels[15:12] : labels[11:8];

    assign label = agree01 || agree02 || agree03 ? labels[3:0] : later_label;

endmodule
