// One side's neighbor link transmitter: forwarded frames, or IDLE with the slot label when there is none.
module neighbor_transmitter (
    input  wire        clk_word_left,
    input  wire        link_reset_left,     // sends flagged IDLE frames while high
    input  wire [1:0]  word_phase_left,
    input  wire        output_running,      // clk_ctrl, synchronized here
    input  wire [3:0]  send_label,
    input  wire        send,
    input  wire [11:0] send_word,           // frame word 0 during word phase 2, zero unless send

    input  wire        clk_edge_right,
    input  wire        clk_word_right,
    input  wire        serializer_reset,    // high only while the word clock restarts
    output wire [2:0]  pad,
    output wire [11:0] link_word            // word taken by the serializers at the end of this word cycle
);

    // IDLE FRAME
    // A frame starts with word 0 in word phase 2, one word ahead of the crossing, as the
    // forwarder sends it. The word for the next word phase is registered, so the launch below
    // only merges it.
    reg         running   = 1'b0;
    reg  [11:0] idle_word = 12'hCDA;
    wire [1:0]  next_phase = word_phase_left == 2'd2 ? 2'd0 : word_phase_left + 2'd1;
    wire [6:0]  idle_crc;

    // IDLE LABEL
    // The send label stands still until the crossing label is learned after a reset. The
    // label then counts on from the last one sent, because identical IDLE frames in every
    // crossing show a valid CRC-7 at a wrong rotation for some labels, and a receiver at the
    // neighbor could take that rotation.
    // The forwarder clears the send label in a link reset. The label is therefore followed
    // again only from the crossing after the forwarder's first decision, and until then the
    // IDLE label counts on.
    reg  [3:0]  label_last = 4'd0;      // send label of the last frame
    reg  [3:0]  idle_label = 4'd0;      // label of the last IDLE frame
    reg         decided    = 1'b0;      // send label loaded since the link reset
    reg         following  = 1'b0;      // send label taken when it changes
    wire [3:0]  frame_label = following && send_label != label_last ? send_label : idle_label + 4'd1;

    crc7 idle_check (
        .data ({running ? 24'hCED99E : 24'hCDADC8, frame_label, 1'b0}),
        .crc  (idle_crc)
    );

    // The sequencer's flag comes from clk_ctrl. It is synchronized once, so that word 0 and
    // the rest of a frame agree on it.
    reg  [1:0]  running_sync = 2'b00;
    wire        running_now  = running_sync[1] && !link_reset_left;

    always @(posedge clk_word_left)
        running_sync <= {running_sync[0], output_running};

    // FRAME STATE
    // The output stays flagged for the whole frame when output_running or the link reset
    // changes, so a held link sends whole flagged IDLE frames.
    always @(posedge clk_word_left) begin
        if (link_reset_left) begin
            decided   <= 1'b0;
            following <= 1'b0;
        end else begin
            if (word_phase_left == 2'd1)
                decided <= 1'b1;
            if (next_phase == 2'd1)
                following <= decided;
        end

        if (word_phase_left == 2'd1)
            running <= running_now;
        if (next_phase == 2'd1) begin
            label_last <= send_label;
            idle_label <= frame_label;
        end
        case (next_phase)
            2'd2:    idle_word <= running_now ? 12'hCED : 12'hCDA;
            2'd0:    idle_word <= running ? 12'h99E : 12'hDC8;
            default: idle_word <= {frame_label, 1'b0, idle_crc};
        endcase
    end

    // SERIALIZER LOAD
    // The serializers take the word at the rising edge that ends its word cycle, a whole
    // word period after the forwarder's and the idle registers change. The forwarder's word
    // is zero unless it sends, so it is merged by an OR that joins the forwarder's own OR of
    // selected words.
    wire [11:0] launch = send_word | (send ? 12'd0 : idle_word);

    assign link_word = launch;

    genvar p;
    generate
        for (p = 0; p < 3; p = p + 1) begin : pair
            lvds_tx_pair transmitter (
                .clk_edge (clk_edge_right),
                .clk_word (clk_word_right),
                .reset    (serializer_reset),
                .nibble   (launch[4*p +: 4]),
                .pad      (pad[p])
            );
        end
    endgenerate

endmodule
