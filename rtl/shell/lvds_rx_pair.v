// One LVDS receive pair: dynamic input delay and 4:1 deserializer in the I/O cell.
module lvds_rx_pair (
    input  wire       pad,              // true pin of the pair, straight from the top-level port
    input  wire       clk_edge,
    input  wire       clk_word,
    input  wire       reset,            // word domain, released at a rising word edge
    input  wire       align_word,       // IDDRX2F ALIGNWD, one-bit slip
    input  wire       delay_load_n,     // DELAYF LOADN
    input  wire       delay_move,       // DELAYF MOVE
    input  wire       delay_direction,  // DELAYF DIRECTION
    output wire       delay_limit,      // DELAYF CFLAG
    output wire [3:0] nibble            // nibble[3] arrived first
);

    wire delayed;

    // GEARING RESET
    // The deserializer leaves reset on the falling word edge, so its word register loads
    // between word edges and each word reaches Q one edge period after its load. Released on
    // the rising edge, the loads would share the word edges, every word would wait a word
    // period in the cell, and the input phase window would lose 4.17 ns at its late end.
    // The link reset is copied beside the pair first, so the half-cycle path to the falling
    // edge stays inside the pair and only a full-cycle path crosses the device. A second
    // copy holds the words of the cycle after the reset starts, which the last word of a
    // forwarded frame in flight still takes from the deserializer.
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

    DELAYF #(
        .DEL_MODE  ("USER_DEFINED"),
        .DEL_VALUE (0)
    ) input_delay (
        .A         (pad),
        .LOADN     (delay_load_n),
        .MOVE      (delay_move),
        .DIRECTION (delay_direction),
        .Z         (delayed),
        .CFLAG     (delay_limit)
    );

    // Q0 holds the earliest bit, so the nibble is reversed to keep the first bit on top.
    IDDRX2F #(
        .GSR ("DISABLED")
    ) deserializer (
        .D       (delayed),
        .ECLK    (clk_edge),
        .SCLK    (clk_word),
        .RST     (gearing_reset),
        .ALIGNWD (align_word),
        .Q0      (nibble[3]),
        .Q1      (nibble[2]),
        .Q2      (nibble[1]),
        .Q3      (nibble[0])
    );

endmodule
