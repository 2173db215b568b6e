// Station path with both sides on one pair of clocks, so that the forwarder's word into the serializers is timed.
module timing_station_edges #(
    parameter W = 3
) (
    input  wire         clk_edge,
    input  wire         clk_word,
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
    output wire [95:0]  drops,
    output wire [147:0] delivered
);

    timing_station_path #(.W(W)) path (
        .clk_edge_left (clk_edge), .clk_word_left (clk_word), .clk_edge_right (clk_edge), .clk_word_right (clk_word),
        .clk_core (clk_core), .link_reset_left (link_reset_left), .link_reset_right (link_reset_right),
        .core_reset (core_reset), .tick0 (tick0), .word_phase_left (word_phase_left), .crossing_label (crossing_label),
        .output_running (output_running), .station_pads (station_pads), .pad_left (pad_left), .pad_right (pad_right),
        .drops (drops), .delivered (delivered)
    );

endmodule
