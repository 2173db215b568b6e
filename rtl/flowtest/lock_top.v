// Stand-in top for the shell lock test: a small shell around a core black box.
module mtf_top #(
    parameter VARIANT = "B"
) (
    input  wire        clk_osc,
    input  wire        board_reset_n,

    output wire        sram_a_clk,
    output wire [21:0] sram_a_addr,
    inout  wire [17:0] sram_a_dq,
    output wire        sram_a_adv_ld_n,
    output wire        sram_a_we_n,
    output wire        sram_a_ce_n,
    output wire        sram_a_oe_n,
    output wire        sram_a_cke_n,
    output wire [1:0]  sram_a_bw_n,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output wire        spi_miso
);

    // CLOCK
    wire clk_word, pll_feedback, pll_lock;

    EHXPLLL #(
        .CLKI_DIV      (1),
        .CLKFB_DIV     (2),
        .FEEDBK_PATH   ("INT_OP"),
        .CLKOP_ENABLE  ("ENABLED"),
        .CLKOP_DIV     (12),
        .CLKOP_CPHASE  (11),
        .CLKOP_FPHASE  (0)
    ) pll (
        .CLKI         (clk_osc),
        .CLKFB        (pll_feedback),
        .CLKINTFB     (pll_feedback),
        .RST          (~board_reset_n),
        .STDBY        (1'b0),
        .PLLWAKESYNC  (1'b0),
        .PHASESEL1    (1'b0),
        .PHASESEL0    (1'b0),
        .PHASEDIR     (1'b0),
        .PHASESTEP    (1'b0),
        .PHASELOADREG (1'b0),
        .ENCLKOP      (1'b0),
        .CLKOP        (clk_word),
        .LOCK         (pll_lock)
    );

    reg [1:0] reset_sync = 2'b11;

    always @(posedge clk_word or negedge pll_lock)
        if (!pll_lock)
            reset_sync <= 2'b11;
        else
            reset_sync <= {reset_sync[0], 1'b0};

    wire reset = reset_sync[1];

    // SETTINGS
    reg  [2:0]  sclk_sync = 3'b000;
    reg  [31:0] settings = 32'd0;

    always @(posedge clk_word) begin
        sclk_sync <= {sclk_sync[1:0], spi_sclk};
        if (reset)
            settings <= 32'd0;
        else if (!spi_cs_n && sclk_sync[2:1] == 2'b01)
            settings <= {settings[30:0], spi_mosi};
    end

    // SPY MEMORY AND QUEUE
    // One block RAM and one distributed RAM, written from the core's result.
    reg  [15:0] spy [0:1023];
    reg  [9:0]  spy_pointer;
    reg  [15:0] spy_data;
    reg  [7:0]  queue [0:15];
    reg  [3:0]  queue_pointer;
    wire [15:0] result;

    always @(posedge clk_word) begin
        if (reset) begin
            spy_pointer   <= 10'd0;
            queue_pointer <= 4'd0;
        end else begin
            spy_pointer   <= spy_pointer + 10'd1;
            queue_pointer <= queue_pointer + 4'd1;
        end
        spy[spy_pointer] <= result;
        spy_data <= spy[settings[9:0]];
        queue[queue_pointer] <= result[7:0];
    end

    wire [7:0] queue_data = queue[settings[13:10]];

    // CORE
    mtf_core #(.VARIANT(VARIANT)) core (
        .clk     (clk_word),
        .reset   (reset),
        .operand (settings[31:16]),
        .result  (result)
    );

    // VARIANT CODE
    // The one shell unit that differs between the variants.
    wire [7:0] code;

    lock_code #(.VARIANT(VARIANT)) coder (
        .clk   (clk_word),
        .data  (queue_data),
        .code  (code)
    );

    // SRAM PORT
    reg  [21:0] sram_address;
    wire [17:0] sram_read;

    always @(posedge clk_word)
        if (reset)
            sram_address <= 22'd0;
        else
            sram_address <= sram_address + {12'd0, settings[9:0]};

    sram_pads sram_a (
        .clk_word     (clk_word),
        .reset        (reset),
        .addr         (sram_address),
        .adv_ld_n     (1'b0),
        .we_n         (~settings[14]),
        .ce_n         (1'b0),
        .oe_n         (settings[14]),
        .cke_n        (1'b0),
        .bw_n         (2'b00),
        .write_data   ({spy_data[9:0], code}),
        .write_drive  (settings[14]),
        .read_data    (sram_read),
        .sram_clk     (sram_a_clk),
        .sram_addr    (sram_a_addr),
        .sram_adv_ld_n(sram_a_adv_ld_n),
        .sram_we_n    (sram_a_we_n),
        .sram_ce_n    (sram_a_ce_n),
        .sram_oe_n    (sram_a_oe_n),
        .sram_cke_n   (sram_a_cke_n),
        .sram_bw_n    (sram_a_bw_n),
        .sram_dq      (sram_a_dq)
    );

    assign spi_miso = settings[31] ^ (^sram_read) ^ (^spy_data[15:10]);

endmodule

module lock_code #(
    parameter VARIANT = "B"
) (
    input  wire       clk,
    input  wire [7:0] data,
    output reg  [7:0] code
);

    localparam [7:0] STEP = (VARIANT == "A") ? 8'd3 : 8'd5;

    reg [7:0] count = 8'd0;

    always @(posedge clk) begin
        count <= count + STEP;
        code  <= data ^ count;
    end

endmodule
