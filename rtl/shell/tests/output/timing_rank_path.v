// Sorter transmitter with both SRAM ports, for timing the rank path out of context.
module timing_rank_path (
    input  wire         clk_word,
    input  wire         clk_edge,
    input  wire         link_reset,
    input  wire         serializer_reset,
    input  wire [1:0]   crossing_samples,
    input  wire         output_running,
    input  wire         out_rank_valid,
    input  wire [3:0]   out_label,
    input  wire [15:0]  out_cc,
    input  wire         out_error,
    input  wire [2:0]   cand_valid,
    input  wire [2:0]   sign,
    input  wire [65:0]  rank_address,
    input  wire         out_fit_valid,
    input  wire [14:0]  phi5,
    input  wire [14:0]  eta5,
    input  wire [20:0]  phi_fine7,
    input  wire [14:0]  eta_fine5,
    input  wire         write_request,
    input  wire [21:0]  write_address,
    input  wire [17:0]  write_data,
    output wire         write_acknowledge,
    output wire [5:0]   sorter_tx_p,
    output wire [71:0]  spy_sorter_frame,
    output wire [1:0]   sram_clk,
    output wire [43:0]  sram_addr,
    output wire [1:0]   sram_we_n,
    output wire [1:0]   sram_ce_n,
    inout  wire [35:0]  sram_dq
);

    wire [17:0] rank_data_a, rank_data_b;
    wire        next_a_0, next_a_1, next_b_0;
    wire        write_slot;
    wire [21:0] write_slot_address;
    wire [17:0] write_slot_data;

    output_transmitter #(.SORTER_LINK(1), .MATCH_LINK(0)) transmitter (
        .clk_word (clk_word), .clk_edge (clk_edge), .link_reset (link_reset), .serializer_reset (serializer_reset),
        .crossing_samples (crossing_samples),
        .output_running (output_running), .match_data (1'b0), .out_rank_valid (out_rank_valid), .out_label (out_label),
        .out_cc (out_cc), .out_error (out_error), .cand_valid (cand_valid), .sign (sign),
        .out_fit_valid (out_fit_valid), .phi5 (phi5), .eta5 (eta5), .phi_fine7 (phi_fine7),
        .eta_fine5 (eta_fine5),
        .rank_data_a (rank_data_a), .rank_next_a_slot0 (next_a_0), .rank_next_a_slot1 (next_a_1),
        .rank_data_b (rank_data_b), .rank_next_b_slot0 (next_b_0),
        .sorter_tx_p (sorter_tx_p), .match_tx_p (), .spy_strobe (), .spy_label (), .spy_cc (),
        .spy_sorter_frame (spy_sorter_frame), .spy_match_frame ()
    );

    sram_port #(.ROLE("A")) sram_a (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (rank_address[21:0]), .slot1_address (rank_address[65:44]),
        .rank_data (rank_data_a), .rank_valid_slot0 (), .rank_valid_slot1 (),
        .rank_next_slot0 (next_a_0), .rank_next_slot1 (next_a_1),
        .write_request (write_request), .write_address (write_address), .write_data (write_data),
        .write_acknowledge (write_acknowledge), .write_cc (), .write_outstanding (),
        .write_slot (write_slot), .write_slot_address (write_slot_address), .write_slot_data (write_slot_data),
        .follow_write_slot (1'b0), .follow_write_address (22'd0), .follow_write_data (18'd0),
        .sram_clk (sram_clk[0]), .sram_addr (sram_addr[21:0]), .sram_adv_ld_n (), .sram_we_n (sram_we_n[0]),
        .sram_ce_n (sram_ce_n[0]), .sram_oe_n (), .sram_cke_n (), .sram_bw_n (), .sram_dq (sram_dq[17:0])
    );

    sram_port #(.ROLE("B")) sram_b (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (rank_address[43:22]), .slot1_address (22'd0),
        .rank_data (rank_data_b), .rank_valid_slot0 (), .rank_valid_slot1 (),
        .rank_next_slot0 (next_b_0), .rank_next_slot1 (),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (), .write_cc (), .write_outstanding (),
        .write_slot (), .write_slot_address (), .write_slot_data (),
        .follow_write_slot (write_slot), .follow_write_address (write_slot_address),
        .follow_write_data (write_slot_data),
        .sram_clk (sram_clk[1]), .sram_addr (sram_addr[43:22]), .sram_adv_ld_n (), .sram_we_n (sram_we_n[1]),
        .sram_ce_n (sram_ce_n[1]), .sram_oe_n (), .sram_cke_n (), .sram_bw_n (), .sram_dq (sram_dq[35:18])
    );

endmodule
