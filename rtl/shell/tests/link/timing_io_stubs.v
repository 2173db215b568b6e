// Fabric stand-ins for the LVDS pair cells, used only to time the link units out of context.
/* verilator lint_off DECLFILENAME */
/* verilator lint_off UNUSEDSIGNAL */
module lvds_rx_pair (
    input  wire       pad,
    input  wire       clk_edge,
    input  wire       clk_word,
    input  wire       reset,
    input  wire       align_word,
    input  wire       delay_load_n,
    input  wire       delay_move,
    input  wire       delay_direction,
    output wire       delay_limit,
    output reg  [3:0] nibble
);

    // The gearing reset register is the pair's own, on the falling word edge.
    reg reset_local   = 1'b1;
    reg reset_late    = 1'b1;
    reg gearing_reset = 1'b1;

    always @(posedge clk_word) begin
        reset_local <= reset;
        reset_late  <= reset_local;
    end

    always @(negedge clk_word or posedge reset_late)
        if (reset_late)
            gearing_reset <= 1'b1;
        else
            gearing_reset <= 1'b0;

    // The I/O cell registers the nibble on clk_word, so a register stands in for it. The bits
    // differ from the receiver's history, so synthesis keeps all four beside the pin.
    always @(posedge clk_word)
        nibble <= {nibble[2:0] ^ {3{pad}}, pad ^ delay_move ^ delay_load_n ^ gearing_reset ^ align_word ^ delay_direction};

    assign delay_limit = 1'b0;

endmodule

module lvds_tx_pair (
    input  wire       clk_edge,
    input  wire       clk_word,
    input  wire       reset,
    input  wire [3:0] nibble,
    output reg        pad
);

    // The serializer takes the nibble on the clk_word edge.
    reg [3:0] captured;

    always @(posedge clk_word)
        captured <= reset ? 4'd0 : nibble;

    always @(posedge clk_edge)
        pad <= ^captured;

endmodule
