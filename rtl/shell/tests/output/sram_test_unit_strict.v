// One SRAM port with the strict SRAM model, as wired on the board, for the shell testbenches.
`timescale 1ps / 1ps
module sram_test_unit_strict #(
    parameter ROLE = "A"
) (
    input  wire        clk_word,
    input  wire        link_reset,
    input  wire [1:0]  crossing_samples,
    input  wire        out_rank_valid,
    input  wire [15:0] out_cc,
    input  wire [21:0] slot0_address,
    input  wire [21:0] slot1_address,
    output wire [17:0] rank_data,
    output wire        rank_valid_slot0,
    output wire        rank_valid_slot1,
    output wire        rank_next_slot0,
    output wire        rank_next_slot1,
    input  wire        write_request,
    input  wire [21:0] write_address,
    input  wire [17:0] write_data,
    output wire        write_acknowledge,
    output wire [15:0] write_cc,
    output wire        write_outstanding,
    output wire        write_slot,
    output wire [21:0] write_slot_address,
    output wire [17:0] write_slot_data,
    input  wire        follow_write_slot,
    input  wire [21:0] follow_write_address,
    input  wire [17:0] follow_write_data
);

    wire        sram_clk, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_oe_n, sram_cke_n;
    wire [21:0] sram_addr;
    wire [1:0]  sram_bw_n;
    wire [17:0] sram_dq;

    sram_port #(.ROLE(ROLE)) port (
        .clk_word             (clk_word),
        .link_reset           (link_reset),
        .crossing_samples     (crossing_samples),
        .out_rank_valid       (out_rank_valid),
        .out_cc               (out_cc),
        .slot0_address        (slot0_address),
        .slot1_address        (slot1_address),
        .rank_data            (rank_data),
        .rank_valid_slot0     (rank_valid_slot0),
        .rank_valid_slot1     (rank_valid_slot1),
        .rank_next_slot0      (rank_next_slot0),
        .rank_next_slot1      (rank_next_slot1),
        .write_request        (write_request),
        .write_address        (write_address),
        .write_data           (write_data),
        .write_acknowledge    (write_acknowledge),
        .write_cc             (write_cc),
        .write_outstanding    (write_outstanding),
        .write_slot           (write_slot),
        .write_slot_address   (write_slot_address),
        .write_slot_data      (write_slot_data),
        .follow_write_slot    (follow_write_slot),
        .follow_write_address (follow_write_address),
        .follow_write_data    (follow_write_data),
        .sram_clk             (sram_clk),
        .sram_addr            (sram_addr),
        .sram_adv_ld_n        (sram_adv_ld_n),
        .sram_we_n            (sram_we_n),
        .sram_ce_n            (sram_ce_n),
        .sram_oe_n            (sram_oe_n),
        .sram_cke_n           (sram_cke_n),
        .sram_bw_n            (sram_bw_n),
        .sram_dq              (sram_dq)
    );

    nobl_sram_model memory (
        .clk      (sram_clk),
        .addr     (sram_addr),
        .adv_ld_n (sram_adv_ld_n),
        .we_n     (sram_we_n),
        .ce_n     (sram_ce_n),
        .oe_n     (sram_oe_n),
        .cke_n    (sram_cke_n),
        .bw_n     (sram_bw_n),
        .dq       (sram_dq)
    );

endmodule
