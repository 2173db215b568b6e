// Testbench of the output transmitter with both SRAM ports against tx_reference.py frames.
`timescale 1ps / 1ps
module tb_output_transmitter;

    parameter VARIANT = "B";

    `include "tx_count.vh"
    `include "tb_clocks.vh"

`ifdef STRICT_SRAM
    `define SRAM_UNIT sram_test_unit_strict
`else
    `define SRAM_UNIT sram_test_unit
`endif

    // Time from the serializer's word load to its first bit at the pin
    parameter SERIALIZER_DELAY = 0;

    // The latency budget has the record at tick 17.0 and the first bit at tick 21.67, of
    // which 20.83 ns are the serializer's, so word 0 is loaded three ticks after the record.
    parameter integer LATENCY = 3 * CROSSING_PS / 2 + WORD_SKEW + SERIALIZER_DELAY;

    reg [163:0] stimulus [0:CROSSINGS-1];
    reg [139:0] expected [0:CROSSINGS-1];

    // CORE RECORD
    reg         out_rank_valid = 1'b0;
    reg [3:0]   out_label = 4'd0;
    reg [15:0]  out_cc = 16'd0;
    reg         out_error = 1'b0;
    reg [2:0]   cand_valid = 3'd0;
    reg [2:0]   sign = 3'd0;
    reg [65:0]  rank_address = 66'd0;
    reg         out_fit_valid = 1'b0;
    reg [14:0]  phi5 = 15'd0;
    reg [14:0]  eta5 = 15'd0;
    reg [20:0]  phi_fine7 = 21'd0;
    reg [14:0]  eta_fine5 = 15'd0;
    reg         output_running = 1'b0;
    reg         link_reset = 1'b1;
    reg         serializer_reset = 1'b1;

    time        rank_time [0:CROSSINGS];

    // The rank part of record c (P5) and the fit part of record c-1 (P7) change at the core
    // edge that starts tick 1 of crossing c, and both hold for two ticks.
    always @(posedge clk_core)
        if (!core_crossing_start && core_crossing >= 0) begin
            if (core_crossing < CROSSINGS) begin
                {out_rank_valid, out_cc, out_label, out_error, cand_valid, sign, rank_address}
                    <= stimulus[core_crossing][160:67];
                rank_time[core_crossing] <= $time;
            end else begin
                out_rank_valid <= 1'b0;
            end
            if (core_crossing > 0 && core_crossing <= CROSSINGS)
                {out_fit_valid, phi5, eta5, phi_fine7, eta_fine5} <= stimulus[core_crossing - 1][66:0];
            else
                out_fit_valid <= 1'b0;
        end

    always @(posedge clk_core)
        if (core_crossing_start && core_crossing < CROSSINGS)
            output_running <= #1000 stimulus[core_crossing][161];

    always @(posedge clk_word)
        if (word_next_phase == 2'd0 && word_next_crossing < CROSSINGS)
            link_reset <= stimulus[word_next_crossing][162];

    // The serializers leave reset with the first link reset and are not reset again.
    always @(posedge clk_word)
        if (word_next_phase == 2'd0 && word_next_crossing == 4)
            serializer_reset <= 1'b0;

    // UNITS
    wire [17:0] rank_data_a, rank_data_b;
    wire        rank_valid_a_slot0, rank_valid_a_slot1, rank_valid_b_slot0, rank_valid_b_slot1;
    wire        rank_next_a_slot0, rank_next_a_slot1, rank_next_b_slot0, rank_next_b_slot1;
    wire        write_slot;
    wire [21:0] write_slot_address;
    wire [17:0] write_slot_data;
    wire [5:0]  sorter_tx_p;
    wire [3:0]  match_tx_p;
    wire        spy_strobe;
    wire [3:0]  spy_label;
    wire [15:0] spy_cc;
    wire [71:0] spy_sorter_frame;
    wire [47:0] spy_match_frame;

    output_transmitter transmitter (
        .clk_word           (clk_word),
        .clk_edge           (clk_edge),
        .link_reset         (link_reset),
        .serializer_reset   (serializer_reset),
        .crossing_samples   (crossing_samples),
        .output_running     (output_running),
        .match_data         (VARIANT == "B"),
        .out_rank_valid     (out_rank_valid),
        .out_label          (out_label),
        .out_cc             (out_cc),
        .out_error          (out_error),
        .cand_valid         (cand_valid),
        .sign               (sign),
        .out_fit_valid      (out_fit_valid),
        .phi5               (phi5),
        .eta5               (eta5),
        .phi_fine7          (phi_fine7),
        .eta_fine5          (eta_fine5),
        .rank_data_a        (rank_data_a),
        .rank_next_a_slot0  (rank_next_a_slot0),
        .rank_next_a_slot1  (rank_next_a_slot1),
        .rank_data_b        (rank_data_b),
        .rank_next_b_slot0  (rank_next_b_slot0),
        .sorter_tx_p        (sorter_tx_p),
        .match_tx_p         (match_tx_p),
        .spy_strobe         (spy_strobe),
        .spy_label          (spy_label),
        .spy_cc             (spy_cc),
        .spy_sorter_frame   (spy_sorter_frame),
        .spy_match_frame    (spy_match_frame)
    );

    wire        acknowledge_a, acknowledge_b, outstanding_a, outstanding_b, slot_b;
    wire [15:0] write_cc_a, write_cc_b;
    wire [21:0] slot_address_b;
    wire [17:0] slot_data_b;

    `SRAM_UNIT #(.ROLE("A")) sram_a (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (rank_address[21:0]), .slot1_address (rank_address[65:44]),
        .rank_data (rank_data_a), .rank_valid_slot0 (rank_valid_a_slot0), .rank_valid_slot1 (rank_valid_a_slot1),
        .rank_next_slot0 (rank_next_a_slot0), .rank_next_slot1 (rank_next_a_slot1),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (acknowledge_a), .write_cc (write_cc_a), .write_outstanding (outstanding_a),
        .write_slot (write_slot), .write_slot_address (write_slot_address), .write_slot_data (write_slot_data),
        .follow_write_slot (1'b0), .follow_write_address (22'd0), .follow_write_data (18'd0)
    );

    `SRAM_UNIT #(.ROLE("B")) sram_b (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (rank_address[43:22]), .slot1_address (22'd0),
        .rank_data (rank_data_b), .rank_valid_slot0 (rank_valid_b_slot0), .rank_valid_slot1 (rank_valid_b_slot1),
        .rank_next_slot0 (rank_next_b_slot0), .rank_next_slot1 (rank_next_b_slot1),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (acknowledge_b), .write_cc (write_cc_b), .write_outstanding (outstanding_b),
        .write_slot (slot_b), .write_slot_address (slot_address_b), .write_slot_data (slot_data_b),
        .follow_write_slot (write_slot), .follow_write_address (write_slot_address), .follow_write_data (write_slot_data)
    );

    // WORD FLAGS
    word_flag_check #(.NAME("the transmitter")) transmitter_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({transmitter.word_0, transmitter.word_2, transmitter.word_1}),
        .capture_flags ({transmitter.capture_fit, transmitter.capture_core})
    );

    word_flag_check #(.NAME("SRAM port A")) sram_a_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({sram_a.port.phase_slot0, sram_a.port.phase_slot2, sram_a.port.phase_slot1}),
        .capture_flags ({sram_a.port.slot0_cycle, sram_a.port.capture_core})
    );

    word_flag_check #(.NAME("SRAM port B")) sram_b_flags (
        .clk_word      (clk_word),
        .word_phase    (word_phase),
        .phase_flags   ({sram_b.port.phase_slot0, sram_b.port.phase_slot2, sram_b.port.phase_slot1}),
        .capture_flags ({sram_b.port.slot0_cycle, sram_b.port.capture_core})
    );

    // DESERIALIZER
    // Each word edge sends a marker with the crossing and phase of the word cycle it ends,
    // delayed by the serializer latency, and the four bits that follow the marker are
    // sampled in their middle. The frame of record c is taken from word phase 2 of crossing
    // c+1 and word phases 0 and 1 of crossing c+2.
    reg  [23:0] sorter_word;
    reg  [15:0] match_word;
    reg  [71:0] sorter_frame;
    reg  [47:0] match_frame;
    reg         marker = 1'b0;
    integer     marker_crossing = -1;
    reg  [1:0]  marker_phase = 2'd0;
    integer     loaded_crossing;
    reg  [1:0]  loaded_phase;
    integer     bit_index = -1;
    integer     frame_record = -1;
    time        word_start_time;
    time        first_bit_time;
    time        latency = 0;
    integer     frames_checked = 0;
    integer     data_frames = 0;
    integer     spy_checked = 0;
    integer     errors = 0;
    integer     pair;

    always @(posedge clk_word) begin
        marker          <= #(SERIALIZER_DELAY) 1'b1;
        marker_crossing <= #(SERIALIZER_DELAY) word_crossing;
        marker_phase    <= #(SERIALIZER_DELAY) word_phase;
    end

    always @(clk_edge) begin : deserializer
        #1000;
        if (marker) begin
            marker          = 1'b0;
            loaded_crossing = marker_crossing;
            loaded_phase    = marker_phase;
            word_start_time = $time - 1000;
            bit_index       = 3;
        end
        if (bit_index >= 0) begin
            for (pair = 0; pair < 6; pair = pair + 1)
                sorter_word[4 * pair + bit_index] = sorter_tx_p[pair];
            for (pair = 0; pair < 4; pair = pair + 1)
                match_word[4 * pair + bit_index] = match_tx_p[pair];
            if (bit_index == 0)
                word_done;
            bit_index = bit_index - 1;
        end
    end

    task word_done;
        begin
            case (loaded_phase)
                2'd2: begin
                    sorter_frame[71:48] = sorter_word;
                    match_frame[47:32]  = match_word;
                    first_bit_time      = word_start_time;
                    frame_record        = loaded_crossing - 1;
                end
                2'd0: begin
                    sorter_frame[47:24] = sorter_word;
                    match_frame[31:16]  = match_word;
                end
                default: begin
                    sorter_frame[23:0] = sorter_word;
                    match_frame[15:0]  = match_word;
                    if (frame_record == loaded_crossing - 2 && frame_record >= 0 && frame_record < CROSSINGS)
                        check_frame(frame_record);
                end
            endcase
        end
    endtask

    task check_frame;
        input integer record;
        reg [139:0] entry;
        begin
            entry = expected[record];
            if (entry[136]) begin
                frames_checked = frames_checked + 1;
                if (sorter_frame !== entry[119:48]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("MISMATCH sorter frame of record %0d: got %018h, expected %018h",
                                 record, sorter_frame, entry[119:48]);
                end
                if (match_frame !== entry[47:0]) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("MISMATCH match frame of record %0d: got %012h, expected %012h",
                                 record, match_frame, entry[47:0]);
                end

                // Data frames have spare bits 000, and their first bit is timed from the record.
                if (sorter_frame[14:12] == 3'b000) begin
                    data_frames = data_frames + 1;
                    latency = first_bit_time - rank_time[record];
                    if (latency != LATENCY) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("MISMATCH latency of record %0d: %0d ps from the record to the first bit, expected %0d",
                                     record, latency, LATENCY);
                    end
                end
            end
        end
    endtask

    // SPY OUTPUT
    // The spy strobe of record c's frame is high in word phase 2 of crossing c+2.
    reg [139:0] spy_entry;

    always @(posedge clk_word)
        if (spy_strobe && word_crossing >= 2 && word_crossing < CROSSINGS + 2) begin
            spy_entry = expected[word_crossing - 2];
            if (spy_entry[136] && !link_reset) begin
                spy_checked = spy_checked + 1;
                if ({spy_cc, spy_sorter_frame, spy_match_frame} !== spy_entry[135:0]
                    || spy_label !== spy_entry[59:56] || word_phase !== 2'd2) begin
                    errors = errors + 1;
                    if (errors < 10)
                        $display("MISMATCH spy frame of record %0d", word_crossing - 2);
                end
            end
        end

    // Entries read by the test hold a hash of their address, as in tx_reference.py.
    function [17:0] tx_content;
        input [21:0] address;
        reg   [31:0] product;
        begin
            product = {10'd0, address} * 32'd2654435761;
            tx_content = product[24:7];
        end
    endfunction

    // RUN
    integer record;

    initial begin
        $readmemh("tx_stimulus.hex", stimulus);
        $readmemh("tx_expected.hex", expected);
        for (record = 0; record < CROSSINGS; record = record + 1) begin
            sram_a.memory.load_word(stimulus[record][88:67],  tx_content(stimulus[record][88:67]));
            sram_b.memory.load_word(stimulus[record][110:89], tx_content(stimulus[record][110:89]));
            sram_a.memory.load_word(stimulus[record][132:111], tx_content(stimulus[record][132:111]));
        end
        wait (core_crossing == CROSSINGS + 4);
        if (sram_a.memory.contention_count + sram_b.memory.contention_count != 0) begin
            errors = errors + 1;
            $display("MISMATCH SRAM bus contention");
        end
        if (transmitter_flags.mismatches + sram_a_flags.mismatches + sram_b_flags.mismatches != 0
            || transmitter_flags.checks < 3 * CROSSINGS) begin
            errors = errors + 1;
            $display("MISMATCH word flags: %0d, %0d and %0d mismatches in %0d falling edges",
                     transmitter_flags.mismatches, sram_a_flags.mismatches, sram_b_flags.mismatches,
                     transmitter_flags.checks);
        end
        if (frames_checked < CROSSINGS / 2 || data_frames < CROSSINGS / 4 || spy_checked < CROSSINGS / 2) begin
            errors = errors + 1;
            $display("MISMATCH too few frames checked: %0d frames, %0d data, %0d spy",
                     frames_checked, data_frames, spy_checked);
        end
`ifndef STRICT_SRAM
        if (sram_a.memory.timing_violation_count + sram_b.memory.timing_violation_count != 0) begin
            errors = errors + 1;
            $display("MISMATCH SRAM setup and hold: %0d violations on A, %0d on B",
                     sram_a.memory.timing_violation_count, sram_b.memory.timing_violation_count);
        end
        if (sram_a.capture_violation_count + sram_b.capture_violation_count != 0) begin
            errors = errors + 1;
            $display("MISMATCH SRAM read capture: %0d violations on A, %0d on B",
                     sram_a.capture_violation_count, sram_b.capture_violation_count);
        end
`endif
        if (errors != 0)
            $fatal(1, "FAIL output_transmitter %s: %0d mismatches", VARIANT, errors);
        $display("PASS output_transmitter %s: %0d frames (%0d data), %0d spy frames, latency %0d ps from P5 to the first bit",
                 VARIANT, frames_checked, data_frames, spy_checked, LATENCY);
        $finish;
    end

endmodule
