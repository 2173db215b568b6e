// Pad registers and forwarded clock of one pipelined NoBL SRAM port on the word clock.
module sram_pads (
    input  wire        clk_word,
    input  wire        reset,           // synchronous, deselects the SRAM and releases DQ at the next rising edge
    input  wire [21:0] addr,
    input  wire        adv_ld_n,
    input  wire        we_n,
    input  wire        ce_n,
    input  wire        oe_n,
    input  wire        cke_n,
    input  wire [1:0]  bw_n,
    input  wire [17:0] write_data,
    input  wire        write_drive,     // DQ driven with write_data in the first half of the next cycle
    output wire [17:0] read_data,       // DQ as sampled at the previous falling edge

    output wire        sram_clk,
    output wire [21:0] sram_addr,
    output wire        sram_adv_ld_n,
    output wire        sram_we_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire        sram_cke_n,
    output wire [1:0]  sram_bw_n,
    inout  wire [17:0] sram_dq
);

    genvar index;

    // ADDRESS AND CONTROL
    // The I/O cell shares one set/reset among its registers and the input register has none,
    // so reset is folded into the data inputs and every pad register runs without one.
    // OE rises only at the third edge that samples the reset, because the reads issued
    // before it return their data up to one and a half cycles after the first. It follows
    // two registers of its own, which can sit between the reset source and the far pad.
    reg  [1:0]  reset_age = 2'b11;
    wire        oe_release = &reset_age;

    always @(posedge clk_word)
        reset_age <= {reset_age[0], reset};

    wire [26:0] control = {addr, adv_ld_n, oe_n | oe_release, cke_n, bw_n | {2{reset}}};
    wire [26:0] control_pad;

    assign {sram_addr, sram_adv_ld_n, sram_oe_n, sram_cke_n, sram_bw_n} = control_pad;

    generate
        for (index = 0; index < 27; index = index + 1) begin : control_register
            OFS1P3DX #(.GSR("DISABLED")) register (
                .SCLK (clk_word),
                .SP   (1'b1),
                .CD   (1'b0),
                .D    (control[index]),
                .Q    (control_pad[index])
            );
        end
    endgenerate

    // The write and chip enables leave through preset registers, which configuration sets
    // high, so the SRAM sees a deselect at every edge of its clock before the first word
    // clock edge loads them.
    OFS1P3BX #(.GSR("ENABLED")) we_n_register (
        .SCLK (clk_word),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (we_n | reset),
        .Q    (sram_we_n)
    );

    OFS1P3BX #(.GSR("ENABLED")) ce_n_register (
        .SCLK (clk_word),
        .SP   (1'b1),
        .PD   (1'b0),
        .D    (ce_n | reset),
        .Q    (sram_ce_n)
    );

    // DQ TURNAROUND
    // The SRAM takes write data at the falling word edge in the middle of the write-data
    // cycle and starts driving the next read tLZ after that edge. The drivers therefore turn
    // on at the rising edge before it, after the last read data is released, and turn off
    // from a falling-edge register at that edge, so the release trails it by the fabric and
    // buffer delay. The I/O cell has a single tristate register, so both registers sit in
    // the fabric and their OR drives the buffer. Both power up released. The routes from the
    // pair to the buffer are not timed, so each pin keeps its own pair and the placement
    // must hold it next to the pad, as pads_placement_regions.py in tests/output does.
    // Reset releases the buffer through the rising-edge register alone, because on the
    // falling-edge register it would be a half-cycle path from the link reset to every pin.
    generate
        for (index = 0; index < 18; index = index + 1) begin : data_pin
            wire data_out, data_in;

            reg  release_rise = 1'b1;
            reg  release_fall = 1'b1;
            wire tristate = release_rise | release_fall;

            (* keep *)
            always @(posedge clk_word)
                release_rise <= reset | ~write_drive;

            (* keep *)
            always @(negedge clk_word)
                release_fall <= ~write_drive;

            OFS1P3DX #(.GSR("DISABLED")) output_register (
                .SCLK (clk_word),
                .SP   (1'b1),
                .CD   (1'b0),
                .D    (write_data[index]),
                .Q    (data_out)
            );

            // Read data is sampled at the falling edge, where the SRAM clock rises, and
            // leaves the I/O cell at the next rising edge.
            IDDRX1F capture (
                .D    (data_in),
                .SCLK (clk_word),
                .RST  (1'b0),
                .Q0   (),
                .Q1   (read_data[index])
            );

            BB pad (
                .I (data_out),
                .T (tristate),
                .O (data_in),
                .B (sram_dq[index])
            );
        end
    endgenerate

    // CLOCK FORWARDING
    // The forwarded clock is inverted, so the SRAM takes address, control and write data
    // half a word period after the pad registers launch them, whatever the difference
    // between the two clock-to-output delays.
    ODDRX1F clock_forward (
        .SCLK (clk_word),
        .RST  (1'b0),
        .D0   (1'b0),
        .D1   (1'b1),
        .Q    (sram_clk)
    );

endmodule
