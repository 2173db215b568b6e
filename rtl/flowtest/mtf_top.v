// Stand-in top for flow tests: every fixed port, the clock layer, all link pairs and trivial logic.
module mtf_top #(
    parameter VARIANT   = "B",
    parameter LONG_PATH = 0,       // 1 plants a long word-to-core path for the crossing check
    parameter LATE_GRAY = 0        // 1 plants a core count Gray-coded after the crossing to clk_ctrl
) (
    input  wire        clk_machine_p,
    input  wire        clk_osc,
    input  wire        board_reset_n,

    input  wire [11:0] station_rx_p,
    input  wire [5:0]  neighbor_rx_p,
    output wire [5:0]  neighbor_tx_p,
    output wire [5:0]  sorter_tx_p,
    output wire [3:0]  match_tx_p,

    output wire        sram_a_clk,
    output wire [21:0] sram_a_addr,
    inout  wire [17:0] sram_a_dq,
    output wire        sram_a_adv_ld_n,
    output wire        sram_a_we_n,
    output wire        sram_a_ce_n,
    output wire        sram_a_oe_n,
    output wire        sram_a_cke_n,
    output wire [1:0]  sram_a_bw_n,

    output wire        sram_b_clk,
    output wire [21:0] sram_b_addr,
    inout  wire [17:0] sram_b_dq,
    output wire        sram_b_adv_ld_n,
    output wire        sram_b_we_n,
    output wire        sram_b_ce_n,
    output wire        sram_b_oe_n,
    output wire        sram_b_cke_n,
    output wire [1:0]  sram_b_bw_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // CONTROL STAND-IN
    // A shift register on the SPI pins stands in for the control logic, so that every
    // clock-layer and delay input is driven by a register.
    wire clk_ctrl;
    reg  [1:0]  reset_sync = 2'b11;
    reg  [2:0]  sclk_sync = 3'b000;
    reg  [31:0] settings = 32'd0;

    always @(posedge clk_ctrl or negedge board_reset_n) begin
        if (!board_reset_n)
            reset_sync <= 2'b11;
        else
            reset_sync <= {reset_sync[0], 1'b0};
    end

    always @(posedge clk_ctrl) begin
        sclk_sync <= {sclk_sync[1:0], spi_sclk};
        if (reset_sync[1])
            settings <= 32'd0;
        else if (!spi_cs_n && sclk_sync[2:1] == 2'b01)
            settings <= {settings[30:0], spi_mosi};
    end


    // CLOCK LAYER
    wire clk_local40, clk_edge_left, clk_edge_right, clk_word_left, clk_word_right;
    wire clk_core, clk_cross, local_pll_lock, link_pll_lock;

    mtf_clocks clocks (
        .clk_osc             (clk_osc),
        .clk_machine         (clk_machine_p),
        .local_pll_reset     (~board_reset_n),
        .local_pll_standby   (1'b0),
        .link_pll_reset      (settings[0]),
        .link_pll_standby    (1'b0),
        .reference_select    (settings[1]),
        .edge_stop_left      (settings[3]),
        .edge_stop_right     (settings[4]),
        .divider_reset_left  (settings[5]),
        .divider_reset_right (settings[6]),
        .divider_align_left  (settings[7]),
        .divider_align_right (settings[8]),
        .clk_ctrl            (clk_ctrl),
        .clk_local40         (clk_local40),
        .clk_edge_left       (clk_edge_left),
        .clk_edge_right      (clk_edge_right),
        .clk_word_left       (clk_word_left),
        .clk_word_right      (clk_word_right),
        .clk_core            (clk_core),
        .clk_cross           (clk_cross),
        .local_pll_lock      (local_pll_lock),
        .link_pll_lock       (link_pll_lock)
    );

    // LEFT LINKS
    wire [47:0] station_nibbles;
    wire [11:0] station_limits;
    reg  [23:0] neighbor_word = 24'd0;
    reg  [15:0] match_word = 16'd0;
    reg  [17:0] sram_sum = 18'd0;

    genvar index;
    generate
        for (index = 0; index < 12; index = index + 1) begin : station_pair
            lvds_rx_pair receiver (
                .pad             (station_rx_p[index]),
                .clk_edge        (clk_edge_left),
                .clk_word        (clk_word_left),
                .reset           (settings[9]),
                .align_word      (settings[10 + index % 3]),
                .delay_load_n    (settings[13]),
                .delay_move      (settings[14]),
                .delay_direction (settings[15]),
                .delay_limit     (station_limits[index]),
                .nibble          (station_nibbles[4 * index +: 4])
            );
        end

        for (index = 0; index < 4; index = index + 1) begin : match_pair
            lvds_tx_pair transmitter (
                .clk_edge (clk_edge_left),
                .clk_word (clk_word_left),
                .reset    (settings[16]),
                .nibble   (match_word[4 * index +: 4]),
                .pad      (match_tx_p[index])
            );
        end
    endgenerate

    always @(posedge clk_word_left) begin
        neighbor_word <= station_nibbles[23:0] ^ station_nibbles[47:24] ^ {12'd0, station_limits};
        match_word    <= station_nibbles[15:0] ^ {4'd0, station_limits};
    end

    generate
        for (index = 0; index < 6; index = index + 1) begin : neighbor_out_pair
            lvds_tx_pair transmitter (
                .clk_edge (clk_edge_left),
                .clk_word (clk_word_left),
                .reset    (settings[24]),
                .nibble   (neighbor_word[4 * index +: 4]),
                .pad      (neighbor_tx_p[index])
            );
        end
    endgenerate

    // RIGHT LINKS
    wire [23:0] neighbor_nibbles;
    wire [5:0]  neighbor_limits;
    reg  [23:0] sorter_word = 24'd0;

    generate
        for (index = 0; index < 6; index = index + 1) begin : neighbor_pair
            lvds_rx_pair receiver (
                .pad             (neighbor_rx_p[index]),
                .clk_edge        (clk_edge_right),
                .clk_word        (clk_word_right),
                .reset           (settings[17]),
                .align_word      (settings[18 + index % 3]),
                .delay_load_n    (settings[21]),
                .delay_move      (settings[22]),
                .delay_direction (settings[23]),
                .delay_limit     (neighbor_limits[index]),
                .nibble          (neighbor_nibbles[4 * index +: 4])
            );

            lvds_tx_pair transmitter (
                .clk_edge (clk_edge_right),
                .clk_word (clk_word_right),
                .reset    (settings[16]),
                .nibble   (sorter_word[4 * index +: 4]),
                .pad      (sorter_tx_p[index])
            );
        end
    endgenerate

    always @(posedge clk_word_right)
        sorter_word <= neighbor_nibbles ^ {sram_sum, neighbor_limits};

    // SRAM PORTS
    reg  [21:0] sram_address = 22'd0;
    wire [17:0] sram_a_read, sram_b_read;

    // The pads' reset is taken into the word domain first, as the real SRAM ports'
    // link reset is.
    reg [1:0] sram_reset_sync = 2'b11;

    always @(posedge clk_word_right)
        sram_reset_sync <= {sram_reset_sync[0], settings[25]};

    always @(posedge clk_word_right) begin
        sram_address <= sram_address + 22'd1;
        sram_sum     <= sram_a_read ^ sram_b_read;
    end

    sram_pads sram_a (
        .clk_word      (clk_word_right),
        .reset         (sram_reset_sync[1]),
        .addr          (sram_address),
        .adv_ld_n      (1'b0),
        .we_n          (sram_address[0]),
        .ce_n          (1'b0),
        .oe_n          (~sram_address[0]),
        .cke_n         (1'b0),
        .bw_n          (2'b00),
        .write_data    (sram_address[17:0]),
        .write_drive   (sram_address[1]),
        .read_data     (sram_a_read),
        .sram_clk      (sram_a_clk),
        .sram_addr     (sram_a_addr),
        .sram_adv_ld_n (sram_a_adv_ld_n),
        .sram_we_n     (sram_a_we_n),
        .sram_ce_n     (sram_a_ce_n),
        .sram_oe_n     (sram_a_oe_n),
        .sram_cke_n    (sram_a_cke_n),
        .sram_bw_n     (sram_a_bw_n),
        .sram_dq       (sram_a_dq)
    );

    sram_pads sram_b (
        .clk_word      (clk_word_right),
        .reset         (sram_reset_sync[1]),
        .addr          (~sram_address),
        .adv_ld_n      (1'b0),
        .we_n          (~sram_address[0]),
        .ce_n          (1'b0),
        .oe_n          (sram_address[0]),
        .cke_n         (1'b0),
        .bw_n          (2'b00),
        .write_data    (~sram_address[17:0]),
        .write_drive   (~sram_address[1]),
        .read_data     (sram_b_read),
        .sram_clk      (sram_b_clk),
        .sram_addr     (sram_b_addr),
        .sram_adv_ld_n (sram_b_adv_ld_n),
        .sram_we_n     (sram_b_we_n),
        .sram_ce_n     (sram_b_ce_n),
        .sram_oe_n     (sram_b_oe_n),
        .sram_cke_n    (sram_b_cke_n),
        .sram_bw_n     (sram_b_bw_n),
        .sram_dq       (sram_b_dq)
    );

    // CORE STAND-IN
    // One word-to-core transfer, register to register. With LONG_PATH set, a chain of four
    // multiply-adds is put into that path to exceed its window.
    reg  [15:0] word_launch = 16'd0;
    reg  [31:0] core_capture = 32'd0;
    reg  [7:0]  cross_count = 8'd0;
    wire [31:0] crossing;

    always @(posedge clk_word_left)
        word_launch <= station_nibbles[15:0] ^ station_nibbles[31:16];

    generate
        if (LONG_PATH) begin : long_path
            wire [15:0] stage [0:4];
            assign stage[0] = word_launch;
            for (index = 0; index < 4; index = index + 1) begin : multiply_add
                assign stage[index + 1] = stage[index] * {stage[index][7:0], stage[index][15:8]} + stage[index];
            end
            assign crossing = {stage[4], stage[2]};
        end else begin : short_path
            assign crossing = {16'd0, word_launch};
        end
    endgenerate

    always @(posedge clk_core)
        core_capture <= crossing ^ {core_capture[30:0], local_pll_lock ^ link_pll_lock};

    always @(posedge clk_cross)
        cross_count <= cross_count + {7'd0, core_capture[31] ^ core_capture[0]};

    // A core count crosses to clk_ctrl from a Gray code register of clk_core, or with
    // LATE_GRAY set from a Gray code formed of the binary count in the crossing itself.
    reg  [7:0] core_events      = 8'd0;
    reg  [7:0] core_events_gray = 8'd0;
    reg  [7:0] counters_held    = 8'd0;
    reg  [7:0] events_sync      = 8'd0;
    wire [7:0] events_crossing  = LATE_GRAY ? core_events ^ (core_events >> 1) : core_events_gray;

    always @(posedge clk_core) begin
        core_events      <= core_events + {7'd0, core_capture[5]};
        core_events_gray <= core_events ^ (core_events >> 1);
    end

    always @(posedge clk_ctrl) begin
        counters_held <= events_crossing;
        events_sync   <= counters_held;
    end

    // The core and crossing registers are observed on an otherwise unused output path.
    assign spi_miso = settings[31] ^ cross_count[7] ^ (^core_capture) ^ (^events_sync);

endmodule
