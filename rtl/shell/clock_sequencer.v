// Clock monitor, reference switching, link PLL sequencing and domain resets.
module clock_sequencer #(
    parameter LOSS_CYCLES          = 16,      // clk_ctrl cycles without a machine clock edge
    parameter GOOD_GAP             = 3,       // longest edge gap of a good machine clock
    parameter QUALIFY_CYCLES       = 50000,   // 1 ms
    parameter QUALIFY_EDGES_MIN    = 39800,
    parameter QUALIFY_EDGES_MAX    = 40200,
    parameter DRAIN_CYCLES         = 16,
    parameter PLL_RESET_CYCLES     = 500,
    parameter LOCK_TIMEOUT_CYCLES  = 100000,  // 2 ms
    parameter LOCK_STABLE_CYCLES   = 256,
    parameter LOCK_LOST_CYCLES     = 64,
    parameter CHECK_TIMEOUT_CYCLES = 4000,
    parameter RESYNC_CYCLES        = 64,
    parameter FILL_CYCLES          = 1000,
    parameter MODESEL_GLITCHLESS   = 1'b0,    // DCSC MODESEL value of the glitchless mode
    parameter ALTERNATE_RELEASE    = 1
) (
    input  wire        clk_ctrl,
    input  wire        board_reset_n,
    input  wire        local_pll_lock,
    input  wire        clk_machine,
    input  wire        clk_core,
    input  wire        clk_word_left,
    input  wire        clk_word_right,
    input  wire        tick0,
    input  wire [1:0]  word_phase_left,
    input  wire [1:0]  word_phase_right,

    // clock primitives
    input  wire        link_pll_lock,
    output reg         link_pll_reset,
    output wire        link_pll_standby,
    output reg         reference_select,     // 0 clk_machine, 1 clk_local40
    output reg         reference_mode,       // DCSC MODESEL
    output reg         edge_stop_left,
    output reg         edge_stop_right,
    output wire        divider_align_left,
    output wire        divider_align_right,

    // crossing strobes
    output reg         check_enable,
    output reg         divider_run,
    output reg         release_on_tick1,
    input  wire        cross_check_done,
    input  wire        cross_check_good,
    input  wire        divider_check_done,
    input  wire        divider_good_left,
    input  wire        divider_good_right,

    // register bus and core
    input  wire        resync,               // pulse
    input  wire [2:0]  reset_request,        // {core, link right, link left}
    input  wire        force_local,
    input  wire        rank_write_pending,
    input  wire        lc_learned,           // clk_core level

    // resets
    output wire        ctrl_reset,
    output wire        link_reset_left,
    output wire        link_reset_right,
    output wire        core_reset,
    output wire        core_set,             // asynchronous set of the core reset registers
    output wire        link_set,             // asynchronous set of the link reset registers
    output wire [2:0]  reset_held,           // {core, link right, link left}, from request to seen release
    output wire [2:0]  reset_seen,           // domain resets synchronized back

    // status
    output reg         output_running,
    output reg         machine_clock_present,
    output wire        link_pll_locked,
    output wire        local_reference,
    output reg  [3:0]  sequencer_state,
    output reg  [15:0] clock_losses,
    output reg  [15:0] clock_relocks,
    output reg  [15:0] lock_retries,
    output reg  [15:0] divider_retries
);

    localparam MODESEL_MUX = ~MODESEL_GLITCHLESS;

    localparam STATE_DRAIN          = 4'd0;
    localparam STATE_PLL_RESET      = 4'd1;
    localparam STATE_LOCK           = 4'd2;
    localparam STATE_CROSS_CHECK    = 4'd3;
    localparam STATE_DIVIDER_CHECK  = 4'd4;
    localparam STATE_DIVIDER_RETRY  = 4'd5;
    localparam STATE_RUN            = 4'd6;
    localparam STATE_RESYNC         = 4'd7;

    assign link_pll_standby    = 1'b0;
    assign divider_align_left  = 1'b0;
    assign divider_align_right = 1'b0;

    // POWER-UP STATE
    // Held from configuration, before clk_ctrl runs.
    initial begin
        link_pll_reset   = 1'b1;
        reference_select = 1'b1;
        reference_mode   = MODESEL_MUX;
        edge_stop_left   = 1'b1;
        edge_stop_right  = 1'b1;
        check_enable     = 1'b0;
        divider_run      = 1'b0;
        release_on_tick1 = 1'b0;
        output_running   = 1'b0;
    end

    // CONTROL RESET
    wire ctrl_reset_async = ~board_reset_n | ~local_pll_lock;
    reg [1:0] ctrl_reset_sync = 2'b11;

    always @(posedge clk_ctrl or posedge ctrl_reset_async)
        if (ctrl_reset_async)
            ctrl_reset_sync <= 2'b11;
        else
            ctrl_reset_sync <= {ctrl_reset_sync[0], 1'b0};

    assign ctrl_reset = ctrl_reset_sync[1];

    // MACHINE CLOCK MONITOR
    reg machine_toggle = 1'b0;

    always @(posedge clk_machine)
        machine_toggle <= ~machine_toggle;

    reg [2:0] machine_sync;
    wire machine_edge = machine_sync[2] ^ machine_sync[1];

    always @(posedge clk_ctrl)
        machine_sync <= {machine_sync[1:0], machine_toggle};

    reg [4:0]  edge_gap;
    reg [16:0] window_count;
    reg [16:0] window_edges;
    reg        window_good;
    reg        machine_qualified;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            edge_gap              <= 5'd0;
            machine_clock_present <= 1'b0;
        end else if (machine_edge) begin
            edge_gap              <= 5'd0;
            machine_clock_present <= 1'b1;
        end else begin
            if (edge_gap != 5'd31)
                edge_gap <= edge_gap + 5'd1;
            if (edge_gap == LOSS_CYCLES - 1)
                machine_clock_present <= 1'b0;
        end

    // Qualification runs in windows of 1 ms. A window is good when no edge gap exceeds
    // GOOD_GAP and the edge count matches 40 MHz.
    always @(posedge clk_ctrl)
        if (ctrl_reset || !machine_clock_present) begin
            window_count      <= 17'd0;
            window_edges      <= 17'd0;
            window_good       <= 1'b1;
            machine_qualified <= 1'b0;
        end else if (window_count == QUALIFY_CYCLES - 1) begin
            machine_qualified <= window_good && edge_gap <= GOOD_GAP &&
                                 window_edges >= QUALIFY_EDGES_MIN && window_edges <= QUALIFY_EDGES_MAX;
            window_count      <= 17'd0;
            window_edges      <= 17'd0;
            window_good       <= 1'b1;
        end else begin
            window_count <= window_count + 17'd1;
            if (machine_edge)
                window_edges <= window_edges + 17'd1;
            if (edge_gap > GOOD_GAP)
                window_good <= 1'b0;
        end

    // SYNCHRONIZERS
    reg [1:0] lock_sync;
    reg [1:0] cross_done_sync;
    reg [1:0] divider_done_sync;
    reg [1:0] lc_learned_sync;

    always @(posedge clk_ctrl) begin
        lock_sync         <= {lock_sync[0], link_pll_lock};
        cross_done_sync   <= {cross_done_sync[0], cross_check_done};
        divider_done_sync <= {divider_done_sync[0], divider_check_done};
        lc_learned_sync   <= {lc_learned_sync[0], lc_learned};
    end

    assign link_pll_locked = lock_sync[1];
    assign local_reference = reference_select;

    // The check results are stable before their done flags rise, so they are taken unsynchronized.
    wire cross_good   = cross_check_good;
    wire divider_good = divider_good_left & divider_good_right;

    // SEQUENCE
    reg        use_local;
    reg        sequence_hold;
    reg        resync_hold;
    reg [16:0] timer;
    reg [8:0]  lock_stable;
    reg [6:0]  lock_lost;
    reg        machine_present_last;
    reg        result_cleared;

    wire lost_machine = !use_local && !machine_clock_present;
    wire want_machine = use_local && machine_qualified && !force_local;
    wire want_local   = !use_local && force_local;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            sequencer_state      <= STATE_DRAIN;
            use_local            <= 1'b1;
            sequence_hold        <= 1'b1;
            resync_hold          <= 1'b0;
            timer                <= 17'd0;
            lock_stable          <= 9'd0;
            lock_lost            <= 7'd0;
            link_pll_reset       <= 1'b1;
            reference_select     <= 1'b1;
            reference_mode       <= MODESEL_MUX;
            edge_stop_left       <= 1'b1;
            edge_stop_right      <= 1'b1;
            check_enable         <= 1'b0;
            divider_run          <= 1'b0;
            release_on_tick1     <= 1'b0;
            machine_present_last <= 1'b0;
            result_cleared       <= 1'b0;
            clock_losses         <= 16'd0;
            clock_relocks        <= 16'd0;
            lock_retries         <= 16'd0;
            divider_retries      <= 16'd0;
        end else begin
            machine_present_last <= machine_clock_present;
            if (machine_present_last && !machine_clock_present)
                clock_losses <= clock_losses + 16'd1;

            timer <= timer + 17'd1;

            // A done flag counts only after it has been seen low in the same check, because a
            // stopped clk_core leaves the flag of the previous attempt standing.
            if (sequencer_state == STATE_CROSS_CHECK ? !cross_done_sync[1] : !divider_done_sync[1])
                result_cleared <= 1'b1;

            case (sequencer_state)

                // domains go into reset while their clocks still run
                STATE_DRAIN: begin
                    sequence_hold <= 1'b1;
                    check_enable  <= 1'b0;
                    divider_run   <= 1'b0;
                    if (timer == DRAIN_CYCLES) begin
                        link_pll_reset  <= 1'b1;
                        edge_stop_left  <= 1'b1;
                        edge_stop_right <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_PLL_RESET;
                    end
                end

                // the selector switches only here, unglitched mode, PLL in reset
                STATE_PLL_RESET: begin
                    if (timer == 17'd2)
                        reference_mode <= MODESEL_MUX;
                    if (timer == 17'd4)
                        reference_select <= use_local;
                    if (timer == PLL_RESET_CYCLES - 4)
                        reference_mode <= MODESEL_GLITCHLESS;
                    if (timer == PLL_RESET_CYCLES) begin
                        link_pll_reset  <= 1'b0;
                        lock_stable     <= 9'd0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_LOCK;
                    end
                end

                STATE_LOCK: begin
                    if (!link_pll_locked)
                        lock_stable <= 9'd0;
                    else if (lock_stable != LOCK_STABLE_CYCLES)
                        lock_stable <= lock_stable + 9'd1;

                    if (lost_machine) begin
                        use_local       <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (lock_stable == LOCK_STABLE_CYCLES) begin
                        edge_stop_left  <= 1'b0;
                        edge_stop_right <= 1'b0;
                        check_enable    <= 1'b1;
                        result_cleared  <= 1'b0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_CROSS_CHECK;
                    end else if (timer == LOCK_TIMEOUT_CYCLES) begin
                        lock_retries    <= lock_retries + 16'd1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end
                end

                STATE_CROSS_CHECK: begin
                    if (lost_machine) begin
                        use_local       <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (result_cleared && cross_done_sync[1] && cross_good) begin
                        divider_run     <= 1'b1;
                        result_cleared  <= 1'b0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DIVIDER_CHECK;
                    end else if ((result_cleared && cross_done_sync[1]) || !link_pll_locked ||
                                 timer == CHECK_TIMEOUT_CYCLES) begin
                        lock_retries    <= lock_retries + 16'd1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end
                end

                STATE_DIVIDER_CHECK: begin
                    if (lost_machine) begin
                        use_local       <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (!link_pll_locked) begin
                        lock_retries    <= lock_retries + 16'd1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (result_cleared && divider_done_sync[1] && divider_good) begin
                        sequence_hold   <= 1'b0;
                        clock_relocks   <= clock_relocks + 16'd1;
                        lock_lost       <= 7'd0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_RUN;
                    end else if ((result_cleared && divider_done_sync[1]) ||
                                 timer == CHECK_TIMEOUT_CYCLES) begin
                        // Releasing on the other tick moves the divider start by three edge
                        // cycles, so a release path that always lands on one parity converges.
                        divider_retries <= divider_retries + 16'd1;
                        divider_run     <= 1'b0;
                        if (ALTERNATE_RELEASE)
                            release_on_tick1 <= ~release_on_tick1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DIVIDER_RETRY;
                    end
                end

                STATE_DIVIDER_RETRY: begin
                    if (timer == 17'd16) begin
                        divider_run     <= 1'b1;
                        result_cleared  <= 1'b0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DIVIDER_CHECK;
                    end
                end

                STATE_RUN: begin
                    if (link_pll_locked)
                        lock_lost <= 7'd0;
                    else if (lock_lost != LOCK_LOST_CYCLES)
                        lock_lost <= lock_lost + 7'd1;

                    if (lost_machine || want_local) begin
                        use_local       <= 1'b1;
                        sequence_hold   <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (want_machine) begin
                        use_local       <= 1'b0;
                        sequence_hold   <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (lock_lost == LOCK_LOST_CYCLES) begin
                        lock_retries    <= lock_retries + 16'd1;
                        sequence_hold   <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (resync) begin
                        resync_hold     <= 1'b1;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_RESYNC;
                    end
                end

                STATE_RESYNC: begin
                    if (lost_machine) begin
                        use_local       <= 1'b1;
                        sequence_hold   <= 1'b1;
                        resync_hold     <= 1'b0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_DRAIN;
                    end else if (timer == RESYNC_CYCLES) begin
                        resync_hold     <= 1'b0;
                        timer           <= 17'd0;
                        sequencer_state <= STATE_RUN;
                    end
                end

                default: begin
                    timer           <= 17'd0;
                    sequencer_state <= STATE_DRAIN;
                end

            endcase
        end

    // DOMAIN RESETS
    // reset_held rises with the request, ahead of the domain resets, and falls only once they
    // are seen released, so the register bus never passes a transfer into a domain that is
    // still held.
    wire [2:0] hold_next = {3{sequence_hold | resync_hold}} | reset_request;
    reg  [2:0] domain_request = 3'b111;

    always @(posedge clk_ctrl)
        if (ctrl_reset)
            domain_request <= 3'b111;
        else
            domain_request <= hold_next;

    assign reset_held = domain_request | reset_seen;

    // Every domain reset rises and falls on a clock edge, at a fixed place in the crossing.
    // The core takes the request through two flops and changes the link requests only at the
    // start of tick 0. Each word domain takes its bit by the falling edge in the middle of word
    // phase 2 and drives it from the start of the next crossing. The core reset follows a
    // crossing after the link requests, so the units of a core reset clear LC and the records
    // at the start of tick 0, as they change in operation, and a transmitter or the forwarder
    // takes its link reset a word cycle before the core stops the frame in flight. A request
    // shorter than a crossing can be missed, and the sequencer and CONTROL never give one.
    // They are set asynchronously only while their clocks are stopped or can't be trusted: from
    // a control reset or a lost machine clock, while the link PLL is held, and in the word
    // domains while the dividers are held, which stops the word clocks at once. Each set ends
    // while the request is still high.
    reg clocks_lost = 1'b1;

    always @(posedge clk_ctrl)
        if (ctrl_reset || lost_machine)
            clocks_lost <= 1'b1;
        else if (sequencer_state == STATE_PLL_RESET && timer == PLL_RESET_CYCLES)
            clocks_lost <= 1'b0;

    assign core_set = ctrl_reset | clocks_lost | link_pll_reset;
    assign link_set = core_set | ~divider_run;

    reg [2:0] held_meta    = 3'b111;
    reg [2:0] held_core    = 3'b111;
    reg [2:0] domain_held  = 3'b111;    // {core, link right, link left}
    reg       core_held    = 1'b1;

    always @(posedge clk_core or posedge core_set)
        if (core_set) begin
            held_meta   <= 3'b111;
            held_core   <= 3'b111;
            domain_held <= 3'b111;
            core_held   <= 1'b1;
        end else begin
            held_meta <= domain_request;
            held_core <= held_meta;
            if (!tick0) begin
                domain_held <= held_core;
                core_held   <= domain_held[2];
            end
        end

    (* keep *) reg left_phase_2  = 1'b0;
    (* keep *) reg right_phase_2 = 1'b0;
    reg left_taken   = 1'b1;
    reg right_taken  = 1'b1;
    reg left_domain  = 1'b1;
    reg right_domain = 1'b1;

    always @(posedge clk_word_left)
        left_phase_2 <= word_phase_left == 2'd1;

    always @(posedge clk_word_right)
        right_phase_2 <= word_phase_right == 2'd1;

    always @(negedge clk_word_left or posedge link_set)
        if (link_set)
            left_taken <= 1'b1;
        else if (left_phase_2)
            left_taken <= domain_held[0];

    always @(negedge clk_word_right or posedge link_set)
        if (link_set)
            right_taken <= 1'b1;
        else if (right_phase_2)
            right_taken <= domain_held[1];

    always @(posedge clk_word_left or posedge link_set)
        if (link_set)
            left_domain <= 1'b1;
        else
            left_domain <= left_taken;

    always @(posedge clk_word_right or posedge link_set)
        if (link_set)
            right_domain <= 1'b1;
        else
            right_domain <= right_taken;

    assign link_reset_left  = left_domain;
    assign link_reset_right = right_domain;
    assign core_reset       = core_held;

    reg [2:0] seen_meta = 3'b111;
    reg [2:0] seen_sync = 3'b111;

    always @(posedge clk_ctrl) begin
        seen_meta <= {core_reset, link_reset_right, link_reset_left};
        seen_sync <= seen_meta;
    end

    assign reset_seen = seen_sync;

    // OUTPUT RUNNING
    // Output starts only after LC is learned, the pipeline has filled and no rank write
    // is left over from a reset of the word domain. A reset or resync stops it only once
    // the domain resets are seen, so no transmitter flags a frame before its own link
    // reset has fixed the frame in flight.
    reg [10:0] fill_count;
    wire run_ready = sequencer_state == STATE_RUN && !use_local && hold_next == 3'b000 &&
                     reset_seen == 3'b000;
    wire run_kept  = (sequencer_state == STATE_RUN || sequencer_state == STATE_RESYNC) &&
                     !use_local && reset_seen == 3'b000;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            fill_count     <= 11'd0;
            output_running <= 1'b0;
        end else begin
            if (!run_ready || !lc_learned_sync[1])
                fill_count <= 11'd0;
            else if (fill_count != FILL_CYCLES)
                fill_count <= fill_count + 11'd1;

            output_running <= run_kept && lc_learned_sync[1] &&
                              (output_running || (run_ready && fill_count == FILL_CYCLES && !rank_write_pending));
        end

endmodule
