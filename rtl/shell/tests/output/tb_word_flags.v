// Testbench of the output units' word phase flags against crossing_strobes across divider releases.
`timescale 1ps / 1ps
module tb_word_flags;

    localparam integer WORD_CYCLES = 40000;

    integer seed = 7;

    // CLOCKS
    // Crossing and core clocks run steadily. The word clock is stopped for a random time
    // every few crossings, as by a divider reset, so that the core strobe next arrives in
    // any word phase and the word phase restarts from there.
    reg clk_cross = 1'b0;
    reg clk_core  = 1'b0;
    reg clk_word  = 1'b0;

    always #12500 clk_cross = ~clk_cross;
    always #6250  clk_core  = ~clk_core;

    initial begin : word_clock
        integer half;
        #2000;
        forever begin
            for (half = 0; half < 2 * 3 * 7; half = half + 1) begin
                #4167 clk_word = ~clk_word;
            end
            if (($random(seed) & 3) == 0)
                #(($random(seed) & 32'h7fff) % 25000);
        end
    end

    // LINK RESET
    reg link_reset = 1'b1;

    always @(posedge clk_word)
        if (($random(seed) & 63) == 0)
            link_reset <= ~link_reset;

    // UNITS
    wire [1:0] word_phase;
    wire [1:0] crossing_samples;

    crossing_strobes strobes (
        .clk_cross              (clk_cross),
        .clk_core               (clk_core),
        .clk_word_left          (clk_word),
        .clk_word_right         (clk_word),
        .check_enable           (1'b0),
        .divider_run            (1'b0),
        .release_on_tick1       (1'b0),
        .tick0                  (),
        .word_phase_left        (),
        .word_phase_right       (word_phase),
        .crossing_samples_left  (),
        .crossing_samples_right (crossing_samples),
        .divider_reset_left     (),
        .divider_reset_right    (),
        .cross_check_done       (),
        .cross_check_good       (),
        .divider_check_done     (),
        .divider_good_left      (),
        .divider_good_right     ()
    );

    output_transmitter transmitter (
        .clk_word (clk_word), .clk_edge (clk_word), .link_reset (link_reset), .serializer_reset (link_reset),
        .crossing_samples (crossing_samples), .output_running (1'b1), .match_data (1'b1),
        .out_rank_valid (1'b0), .out_label (4'd0), .out_cc (16'd0), .out_error (1'b0),
        .cand_valid (3'd0), .sign (3'd0), .out_fit_valid (1'b0), .phi5 (15'd0), .eta5 (15'd0),
        .phi_fine7 (21'd0), .eta_fine5 (15'd0),
        .rank_data_a (18'd0), .rank_next_a_slot0 (1'b0), .rank_next_a_slot1 (1'b0),
        .rank_data_b (18'd0), .rank_next_b_slot0 (1'b0),
        .sorter_tx_p (), .match_tx_p (), .spy_strobe (), .spy_label (), .spy_cc (),
        .spy_sorter_frame (), .spy_match_frame ()
    );

    wire [17:0] dq_a, dq_b;

    sram_port #(.ROLE("A")) sram_a (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (1'b0), .out_cc (16'd0), .slot0_address (22'd0), .slot1_address (22'd0),
        .rank_data (), .rank_valid_slot0 (), .rank_valid_slot1 (), .rank_next_slot0 (), .rank_next_slot1 (),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (), .write_cc (), .write_outstanding (),
        .write_slot (), .write_slot_address (), .write_slot_data (),
        .follow_write_slot (1'b0), .follow_write_address (22'd0), .follow_write_data (18'd0),
        .sram_clk (), .sram_addr (), .sram_adv_ld_n (), .sram_we_n (), .sram_ce_n (), .sram_oe_n (),
        .sram_cke_n (), .sram_bw_n (), .sram_dq (dq_a)
    );

    sram_port #(.ROLE("B")) sram_b (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (1'b0), .out_cc (16'd0), .slot0_address (22'd0), .slot1_address (22'd0),
        .rank_data (), .rank_valid_slot0 (), .rank_valid_slot1 (), .rank_next_slot0 (), .rank_next_slot1 (),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (), .write_cc (), .write_outstanding (),
        .write_slot (), .write_slot_address (), .write_slot_data (),
        .follow_write_slot (1'b0), .follow_write_address (22'd0), .follow_write_data (18'd0),
        .sram_clk (), .sram_addr (), .sram_adv_ld_n (), .sram_we_n (), .sram_ce_n (), .sram_oe_n (),
        .sram_cke_n (), .sram_bw_n (), .sram_dq (dq_b)
    );

    // CHECKS
    word_flag_check #(.NAME("the transmitter")) transmitter_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({transmitter.word_0, transmitter.word_2, transmitter.word_1}),
        .capture_flags ({transmitter.capture_fit, transmitter.capture_core})
    );

    word_flag_check #(.NAME("SRAM port A")) sram_a_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({sram_a.phase_slot0, sram_a.phase_slot2, sram_a.phase_slot1}),
        .capture_flags ({sram_a.slot0_cycle, sram_a.capture_core})
    );

    word_flag_check #(.NAME("SRAM port B")) sram_b_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({sram_b.phase_slot0, sram_b.phase_slot2, sram_b.phase_slot1}),
        .capture_flags ({sram_b.slot0_cycle, sram_b.capture_core})
    );

    // COVERAGE
    // A crossing that ends in word phase 0 or 1 restarts the phase early, which only a
    // stopped word clock brings about. Each phase must see such an end, and link resets
    // must start and end.
    integer ends [0:2];
    integer reset_edges = 0;
    reg     reset_last = 1'b1;

    initial begin
        ends[0] = 0;
        ends[1] = 0;
        ends[2] = 0;
    end

    always @(posedge clk_word) begin
        if (crossing_samples[1] ^ crossing_samples[0])
            ends[word_phase] = ends[word_phase] + 1;
        reset_edges = reset_edges + (link_reset != reset_last);
        reset_last  = link_reset;
    end

    // RUN
    integer errors;

    initial begin
        repeat (WORD_CYCLES) @(posedge clk_word);
        errors = transmitter_flags.mismatches + sram_a_flags.mismatches + sram_b_flags.mismatches;
        if (ends[0] < 20 || ends[1] < 20 || ends[2] < 1000 || reset_edges < 100) begin
            errors = errors + 1;
            $display("MISMATCH coverage: crossings ending in word phases 0, 1, 2: %0d %0d %0d, %0d link reset edges",
                     ends[0], ends[1], ends[2], reset_edges);
        end
        if (errors != 0)
            $fatal(1, "FAIL word_flags: %0d, %0d and %0d flag mismatches", transmitter_flags.mismatches,
                   sram_a_flags.mismatches, sram_b_flags.mismatches);
        $display("PASS word_flags: %0d falling edges, crossings ending in word phases 0, 1, 2: %0d %0d %0d, %0d link reset edges",
                 transmitter_flags.checks, ends[0], ends[1], ends[2], reset_edges);
        $finish;
    end

endmodule
