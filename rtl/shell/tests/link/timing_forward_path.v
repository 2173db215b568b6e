// Forwarder and both neighbor transmitters together, to time the half-cycle launch path.
module timing_forward_path #(
    parameter W = 3
) (
    input  wire         clk_word_left,
    input  wire         clk_edge_right,
    input  wire         clk_word_right,
    input  wire         link_reset_left,
    input  wire         link_reset_right,
    input  wire [1:0]   word_phase_left,
    input  wire [3:0]   crossing_label,
    input  wire         output_running,
    input  wire [47:0]  station_word,
    input  wire [143:0] station_frame,
    input  wire [3:0]   station_aligned,
    output wire [2:0]   pad_left,
    output wire [2:0]   pad_right,
    output wire [63:0]  drops
);

    wire        left_send, right_send;
    wire [11:0] left_word, right_word;
    wire [3:0]  send_label;

    boundary_forwarder forwarder (
        .clk_word (clk_word_left), .link_reset (link_reset_left), .word_phase (word_phase_left),
        .crossing_label (crossing_label), .edge_left (8'h10), .edge_right (8'hF0), .hold (W >= 3),
        .station_word (station_word), .station_frame (station_frame), .station_aligned (station_aligned),
        .left_send (left_send), .left_word (left_word), .right_send (right_send), .right_word (right_word),
        .send_label (send_label),
        .left_delayed (drops[15:0]), .left_dropped (drops[31:16]),
        .right_delayed (drops[47:32]), .right_dropped (drops[63:48])
    );

    neighbor_transmitter transmit_left (
        .clk_word_left (clk_word_left), .link_reset_left (link_reset_left), .word_phase_left (word_phase_left),
        .output_running (output_running), .send_label (send_label), .send (left_send), .send_word (left_word),
        .clk_edge_right (clk_edge_right), .clk_word_right (clk_word_right), .serializer_reset (link_reset_right),
        .pad (pad_left)
    );

    neighbor_transmitter transmit_right (
        .clk_word_left (clk_word_left), .link_reset_left (link_reset_left), .word_phase_left (word_phase_left),
        .output_running (output_running), .send_label (send_label), .send (right_send), .send_word (right_word),
        .clk_edge_right (clk_edge_right), .clk_word_right (clk_word_right), .serializer_reset (link_reset_right),
        .pad (pad_right)
    );

endmodule
