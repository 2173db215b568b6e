// Station receivers, forwarder and both neighbor transmitters together, to time the early word into the decision.
module timing_station_path #(
    parameter W = 3
) (
    input  wire         clk_edge_left,
    input  wire         clk_word_left,
    input  wire         clk_edge_right,
    input  wire         clk_word_right,
    input  wire         clk_core,
    input  wire         link_reset_left,
    input  wire         link_reset_right,
    input  wire         core_reset,
    input  wire         tick0,
    input  wire [1:0]   word_phase_left,
    input  wire [3:0]   crossing_label,
    input  wire         output_running,
    input  wire [11:0]  station_pads,
    output wire [2:0]   pad_left,
    output wire [2:0]   pad_right,
    output wire [63:0]  drops,
    output wire [147:0] delivered
);

    wire [47:0]  station_word;
    wire [143:0] station_frame;
    wire [3:0]   station_aligned;

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : station
            link_receiver #(.EMPTY_STATIONS(4'b0001 << k)) receiver (
                .clk_edge (clk_edge_left), .clk_word (clk_word_left), .link_reset (link_reset_left),
                .word_phase (word_phase_left), .pad (station_pads[3*k +: 3]), .realign (1'b0),
                .word_data (station_word[12*k +: 12]), .frame_data (station_frame[36*k +: 36]),
                .frame_present (), .frame_crc_ok (), .aligned (station_aligned[k]),
                .taps (), .rotations (), .crc_error_count (), .realign_count (),
                .clk_core (clk_core), .core_reset (core_reset), .tick0 (tick0),
                .rx_frame (delivered[37*k +: 36]), .rx_present (delivered[37*k + 36]), .rx_crc_ok ()
            );
        end
    endgenerate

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
