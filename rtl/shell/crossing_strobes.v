// Crossing strobes of the core and word domains, divider release and phase checks.
module crossing_strobes #(
    parameter SETTLE_CROSSINGS = 8,
    parameter CHECK_CROSSINGS  = 32
) (
    input  wire       clk_cross,
    input  wire       clk_core,
    input  wire       clk_word_left,
    input  wire       clk_word_right,

    input  wire       check_enable,        // clk_ctrl level
    input  wire       divider_run,         // clk_ctrl level
    input  wire       release_on_tick1,    // clk_ctrl level, changed only while divider_run is low

    output reg        tick0,
    output reg  [1:0] word_phase_left,
    output reg  [1:0] word_phase_right,
    output wire [1:0] crossing_samples_left,    // core toggle at the last two left word edges, newer in bit 1
    output wire [1:0] crossing_samples_right,

    output wire       divider_reset_left,
    output wire       divider_reset_right,

    output reg        cross_check_done,
    output reg        cross_check_good,
    output reg        divider_check_done,
    output reg        divider_good_left,
    output reg        divider_good_right
);

    // CROSSING TOGGLE
    reg cross_toggle = 1'b0;

    always @(posedge clk_cross)
        cross_toggle <= ~cross_toggle;

    // CORE STROBE
    // The toggle is taken by the core edge half a crossing after the clk_cross edge. The
    // coincident core edge must still see the old value, which the cross check verifies.
    reg cross_sample      = 1'b0;
    reg cross_sample_last = 1'b0;
    wire tick1_now = cross_sample ^ cross_sample_last;

    initial tick0 = 1'b0;

    always @(posedge clk_core) begin
        cross_sample      <= cross_toggle;
        cross_sample_last <= cross_sample;
        tick0             <= tick1_now;
    end

    // WORD STROBES
    // The core toggle flips at the start of tick 1, half way between two word edges of the
    // timed divider phase, so the capture has half a word cycle of margin on either side.
    reg word_toggle_core = 1'b0;

    always @(posedge clk_core)
        if (tick0)
            word_toggle_core <= ~word_toggle_core;

    reg left_capture       = 1'b0;
    reg left_capture_last  = 1'b0;
    reg right_capture      = 1'b0;
    reg right_capture_last = 1'b0;

    initial begin
        word_phase_left  = 2'd0;
        word_phase_right = 2'd0;
    end

    always @(posedge clk_word_left) begin
        left_capture      <= word_toggle_core;
        left_capture_last <= left_capture;
        if (left_capture ^ left_capture_last || word_phase_left == 2'd2)
            word_phase_left <= 2'd0;
        else
            word_phase_left <= word_phase_left + 2'd1;
    end

    always @(posedge clk_word_right) begin
        right_capture      <= word_toggle_core;
        right_capture_last <= right_capture;
        if (right_capture ^ right_capture_last || word_phase_right == 2'd2)
            word_phase_right <= 2'd0;
        else
            word_phase_right <= word_phase_right + 2'd1;
    end

    // The output units keep their own phase flags, which follow word_phase from these
    // samples. A pair that differs marks the last word cycle of a crossing.
    assign crossing_samples_left  = {left_capture, left_capture_last};
    assign crossing_samples_right = {right_capture, right_capture_last};

    // CROSS CHECK
    // The falling core edge samples the clk_cross toggle in the middle of a tick. Its change
    // must show up in exactly the tick after tick 0, and tick 0 must alternate.
    reg cross_fall      = 1'b0;
    reg cross_fall_held = 1'b0;
    reg cross_fall_last = 1'b0;
    reg tick0_last      = 1'b0;

    always @(negedge clk_core)
        cross_fall <= cross_toggle;

    always @(posedge clk_core) begin
        cross_fall_held <= cross_fall;
        cross_fall_last <= cross_fall_held;
        tick0_last      <= tick0;
    end

    wire cross_mismatch = ((cross_fall_held ^ cross_fall_last) ^ tick0_last) | ~(tick0 ^ tick0_last);

    reg [1:0] check_sync   = 2'b00;
    reg [7:0] cross_count  = 8'd0;
    reg       cross_error  = 1'b0;
    reg       cross_result = 1'b0;

    initial begin
        cross_check_done = 1'b0;
        cross_check_good = 1'b0;
    end

    always @(posedge clk_core) begin
        check_sync <= {check_sync[0], check_enable};

        if (!check_sync[1]) begin
            cross_count      <= 8'd0;
            cross_error      <= 1'b0;
            cross_result     <= 1'b0;
            cross_check_good <= 1'b0;
            cross_check_done <= 1'b0;
        end else if (cross_count != CHECK_CROSSINGS + 1) begin
            if (cross_mismatch)
                cross_error <= 1'b1;
            if (tick0)
                cross_count <= cross_count + 8'd1;
        end else if (!cross_result) begin
            cross_check_good <= ~cross_error;
            cross_result     <= 1'b1;
        end else begin
            cross_check_done <= 1'b1;
        end
    end

    // DIVIDER RELEASE
    // One core register releases both dividers. The ctrl level asserts the reset on its own,
    // because clk_core is stopped while the link PLL is held in reset.
    reg [1:0] run_sync    = 2'b00;
    reg [1:0] tick1_sync  = 2'b00;
    reg       divider_hold = 1'b1;

    always @(posedge clk_core) begin
        run_sync   <= {run_sync[0], divider_run};
        tick1_sync <= {tick1_sync[0], release_on_tick1};

        if (!run_sync[1])
            divider_hold <= 1'b1;
        else if (tick1_sync[1] ? tick0 : tick1_now)
            divider_hold <= 1'b0;
    end

    assign divider_reset_left  = divider_hold | ~divider_run;
    assign divider_reset_right = divider_hold | ~divider_run;

    // DIVIDER PHASE DETECTORS
    // Each word domain toggles every cycle. On the timed parity its toggle reads the same at
    // the starts of tick 0 and tick 1, and the opposite value one crossing later. The other
    // parity reads different values within a crossing, and a stopped word clock never flips.
    reg word_toggle_left  = 1'b0;
    reg word_toggle_right = 1'b0;

    always @(posedge clk_word_left)
        word_toggle_left <= ~word_toggle_left;

    always @(posedge clk_word_right)
        word_toggle_right <= ~word_toggle_right;

    reg [2:0] left_samples  = 3'b000;
    reg [2:0] right_samples = 3'b000;

    always @(posedge clk_core) begin
        left_samples  <= {left_samples[1:0], word_toggle_left};
        right_samples <= {right_samples[1:0], word_toggle_right};
    end

    reg left_previous  = 1'b0;
    reg right_previous = 1'b0;

    always @(posedge clk_core)
        if (tick0) begin
            left_previous  <= left_samples[2];
            right_previous <= right_samples[2];
        end

    wire left_timed  = left_samples[1] == left_samples[2] && left_samples[2] != left_previous;
    wire right_timed = right_samples[1] == right_samples[2] && right_samples[2] != right_previous;

    reg [7:0] settle_count   = 8'd0;
    reg [7:0] divider_count  = 8'd0;
    reg       left_wrong     = 1'b0;
    reg       right_wrong    = 1'b0;
    reg       divider_result = 1'b0;

    initial begin
        divider_check_done = 1'b0;
        divider_good_left  = 1'b0;
        divider_good_right = 1'b0;
    end

    always @(posedge clk_core) begin
        if (divider_hold) begin
            settle_count       <= 8'd0;
            divider_count      <= 8'd0;
            left_wrong         <= 1'b0;
            right_wrong        <= 1'b0;
            divider_result     <= 1'b0;
            divider_good_left  <= 1'b0;
            divider_good_right <= 1'b0;
            divider_check_done <= 1'b0;
        end else if (settle_count != SETTLE_CROSSINGS) begin
            if (tick0)
                settle_count <= settle_count + 8'd1;
        end else if (divider_count != CHECK_CROSSINGS) begin
            if (tick0) begin
                divider_count <= divider_count + 8'd1;
                if (!left_timed)
                    left_wrong <= 1'b1;
                if (!right_timed)
                    right_wrong <= 1'b1;
            end
        end else if (!divider_result) begin
            divider_good_left  <= ~left_wrong;
            divider_good_right <= ~right_wrong;
            divider_result     <= 1'b1;
        end else begin
            divider_check_done <= 1'b1;
        end
    end

endmodule
