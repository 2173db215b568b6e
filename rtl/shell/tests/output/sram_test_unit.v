// One SRAM port with the project's NoBL SRAM model, as wired on the board, for the shell testbenches.
`timescale 1ps / 1ps
module sram_test_unit #(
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

    // BOARD
    // The project's I/O cell models have no delay, so the pad and trace delays of the
    // specification's SRAM interface budget are added here, with the buffers at their
    // typical figures. The release routes are those of make placement, including the LUT,
    // at the end that is worse for each line: the longest turn-on for the write-data setup
    // and the shortest turn-off for its hold, with which the bus turnaround after a write
    // already fails. SRAM_TRACE, SRAM_RELEASE_ON and SRAM_RELEASE_OFF move them. The
    // drivers of all 18 DQ pins switch together.
`ifndef SRAM_TRACE
`define SRAM_TRACE 500
`endif
`ifndef SRAM_RELEASE_ON
`define SRAM_RELEASE_ON 1670
`endif
`ifndef SRAM_RELEASE_OFF
`define SRAM_RELEASE_OFF 1200
`endif
    localparam TRACE        = `SRAM_TRACE;                        // every SRAM line, either way
    localparam CLOCK_DELAY  = 741 + 2006 + TRACE;                 // ODDRX1F, LVCMOS33 output buffer
    localparam OUTPUT_DELAY = 1018 + 2006 + TRACE;                // output register, output buffer
    localparam ON_DELAY     = 362 + `SRAM_RELEASE_ON + 2327 + TRACE;    // fabric register, route, tristate buffer
    localparam OFF_DELAY    = 362 + `SRAM_RELEASE_OFF + 2327 + TRACE;
    localparam INPUT_DELAY  = 945;                                // input buffer

    wire        board_clk, board_adv_ld_n, board_we_n, board_ce_n, board_oe_n, board_cke_n;
    wire [21:0] board_addr;
    wire [1:0]  board_bw_n;
    wire [17:0] board_dq, fpga_out, fpga_value, returned;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 18; bit_index = bit_index + 1) begin : output_bit
            assign fpga_out[bit_index] = port.pads.data_pin[bit_index].data_out;
        end
    endgenerate

    assign #(CLOCK_DELAY) board_clk = sram_clk;
    assign #(OUTPUT_DELAY) {board_addr, board_adv_ld_n, board_we_n, board_ce_n, board_oe_n, board_cke_n, board_bw_n} =
        {sram_addr, sram_adv_ld_n, sram_we_n, sram_ce_n, sram_oe_n, sram_cke_n, sram_bw_n};
    assign #(OUTPUT_DELAY) fpga_value = fpga_out;

    reg fpga_drives = 1'b0;
    reg sram_arrives = 1'b0;

    always @(port.pads.data_pin[0].tristate)
        if (port.pads.data_pin[0].tristate === 1'b0)
            fpga_drives <= #(ON_DELAY) 1'b1;
        else
            fpga_drives <= #(OFF_DELAY) 1'b0;

    always @(memory.sram_drives)
        sram_arrives <= #(TRACE) memory.sram_drives;

    assign board_dq = fpga_drives ? fpga_value : 18'bz;
    assign #(TRACE) returned = board_dq;
    assign sram_dq  = sram_arrives ? returned : 18'bz;

    // READ CAPTURE CHECK
    // The I/O cell models sample the pad itself, so read data must settle at the pad the
    // input buffer delay and the IDDRX1F setup before the falling edge that samples a read.
    // The capture hold is not checked here, because the input buffer delay exceeds it.
    localparam CAPTURE_SETUP = INPUT_DELAY + 305;

    integer    capture_violation_count = 0;
    reg [63:0] capture_change = 0;

    always @(sram_dq)
        capture_change = $time;

    always @(negedge clk_word)
        if (port.pipe_valid[2] === 1'b1 && $time - capture_change < CAPTURE_SETUP) begin
            capture_violation_count = capture_violation_count + 1;
            $error("%m: read capture setup violation at %0t ps", $time);
        end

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
