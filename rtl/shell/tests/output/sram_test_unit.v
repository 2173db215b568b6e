// One SRAM port with the project's NoBL SRAM model, as wired on the board, for the shell testbenches.
`timescale 1ps / 1ps
module sram_test_unit #(
    parameter ROLE = "A"
) (
    input  wire        clk_word,
    input  wire        link_reset,
    input  wire [1:0]  word_phase,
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
        .word_phase           (word_phase),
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

    // BOARD
    // The project's I/O cell models have no delay, so the pad and trace delays of the
    // specification's SRAM budget are added here, at their nominal values. The drivers
    // of all 18 DQ pins switch together.
    localparam CLOCK_DELAY  = 1000;     // ODDRX1F to the SRAM clock pin
    localparam OUTPUT_DELAY = 1000;     // pad register to the SRAM pin
    localparam ENABLE_DELAY = 1700;     // release register through LUT, routing and buffer

    wire        board_clk, board_adv_ld_n, board_we_n, board_ce_n, board_oe_n, board_cke_n;
    wire [21:0] board_addr;
    wire [1:0]  board_bw_n;
    wire [17:0] board_dq, fpga_value;

    assign #(CLOCK_DELAY) board_clk = sram_clk;
    assign #(OUTPUT_DELAY) {board_addr, board_adv_ld_n, board_we_n, board_ce_n, board_oe_n, board_cke_n, board_bw_n} =
        {sram_addr, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_oe_n, sram_cke_n, sram_bw_n};
    assign #(OUTPUT_DELAY) fpga_value = port.pads.data_pin[0].tristate === 1'b0 ? sram_dq : fpga_value;

    reg fpga_drives = 1'b0;

    always @(port.pads.data_pin[0].tristate)
        fpga_drives <= #(ENABLE_DELAY) port.pads.data_pin[0].tristate === 1'b0;

    assign board_dq = fpga_drives ? fpga_value : 18'bz;
    assign sram_dq  = memory.sram_drives ? board_dq : 18'bz;

    // The timing check is on, and every violation is an error of the run.
    nobl_sram #(.CHECK_TIMING(1)) memory (
        .clk      (board_clk),
        .addr     (board_addr),
        .adv_ld_n (board_adv_ld_n),
        .we_n     (board_we_n),
        .ce_n     (board_ce_n),
        .oe_n     (board_oe_n),
        .cke_n    (board_cke_n),
        .bw_n     (board_bw_n),
        .dq       (board_dq),
        .fpga_oe  (fpga_drives)
    );

endmodule
