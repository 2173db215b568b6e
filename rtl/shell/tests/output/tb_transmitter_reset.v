// Testbench of the sorter transmitter and both SRAM ports at link resets that start in every word cycle of a frame.
`timescale 1ps / 1ps
module tb_transmitter_reset;

    parameter VARIANT = "B";
    parameter integer ROUNDS = 4;               // resets per start time
    parameter integer SERIALIZER_DELAY = 0;     // word load to first bit at the pin

    `include "tb_clocks.vh"

`ifdef STRICT_SRAM
    `define SRAM_UNIT sram_test_unit_strict
`else
    `define SRAM_UNIT sram_test_unit
`endif

    // START TIMES
    // A reset starts in word cycle 0, 1 or 2 of the frame in flight, at one of these offsets
    // from the rising word edge that begins the cycle: early, just before and just after the
    // falling edge, and just before the next rising edge.
    localparam integer OFFSETS = 4;
    localparam integer STARTS  = 3 * OFFSETS;
    localparam integer RESETS  = STARTS * ROUNDS;
    localparam integer FIRST_RESET = 40;
    localparam integer CROSSINGS   = FIRST_RESET + 40 * RESETS + 40;

    function integer start_offset;
        input integer index;
        case (index)
            0:       start_offset = 300;
            1:       start_offset = 3900;
            2:       start_offset = 4500;
            default: start_offset = 8100;
        endcase
    endfunction

    // Word cycle e is word phase e % 3 of crossing e / 3, as tb_clocks.vh places its edges.
    function [63:0] cycle_start;
        input integer cycle;
        cycle_start = WORD_SKEW + (cycle / 3) * CROSSING_PS + ((cycle % 3) * CROSSING_PS) / 3;
    endfunction

    integer seed = 11;
    integer errors = 0;

    // CRC AND FRAMES
    function [7:0] crc8;
        input [63:0] message;
        input integer length;
        integer      index;
        reg   [7:0]  crc;
        begin
            crc = 8'hFF;
            for (index = length - 1; index >= 0; index = index - 1)
                crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ message[index]) ? 8'h07 : 8'h00);
            crc8 = crc;
        end
    endfunction

    localparam [1:0] KIND_DATA = 2'd0, KIND_IDLE = 2'd1, KIND_FLAGGED = 2'd2;

    // Candidate k of a record: phi5, eta5, sign and rank in fields of 5, 5, 1 and 7 bits.
    function [71:0] sorter_frame;
        input [1:0]  kind;
        input [3:0]  label;
        input        error;
        input [14:0] phi;
        input [14:0] eta;
        input [2:0]  signs;
        input [20:0] ranks;
        reg   [23:0] word_0, word_1;
        reg   [15:0] tail;
        reg   [2:0]  spare;
        begin
            if (kind != KIND_DATA) begin
                phi = 15'd0; eta = 15'd0; signs = 3'd0; ranks = 21'd0;
                error = kind == KIND_FLAGGED;
            end
            spare  = kind == KIND_DATA ? 3'b000 : kind == KIND_IDLE ? 3'b101 : 3'b111;
            word_0 = {phi[4:0], eta[4:0], phi[9:5], eta[9:5], signs[0], signs[1], signs[2], error};
            word_1 = {phi[14:10], eta[14:10], ranks[6:0], ranks[13:7]};
            tail   = {ranks[20:14], label[1:0], spare, label};
            sorter_frame = {word_0, word_1, tail, crc8({word_0, word_1, tail}, 64)};
        end
    endfunction

    function [47:0] match_frame;
        input [1:0]  kind;
        input [3:0]  label;
        input [35:0] fine;
        reg   [39:0] head;
        begin
            if (kind == KIND_IDLE)
                fine = 36'hAAA555AAA;
            else if (kind == KIND_FLAGGED)
                fine = 36'h555AAA555;
            head = {fine, label};
            match_frame = {head, crc8({24'd0, head}, 40)};
        end
    endfunction

    function sorter_crc_good;
        input [71:0] frame;
        sorter_crc_good = crc8(frame[71:8], 64) === frame[7:0];
    endfunction

    function match_crc_good;
        input [47:0] frame;
        match_crc_good = crc8({24'd0, frame[47:8]}, 40) === frame[7:0];
    endfunction

    // RANK TABLE
    // Every entry that a record reads, before and after a table write, has a nonzero rank,
    // so a rank that a frame loses cannot pass for the table's.
    function [17:0] initial_content;
        input [21:0] address;
        reg   [31:0] product;
        begin
            product = {10'd0, address} * 32'd2654435761;
            initial_content = product[24:7];
        end
    endfunction

    reg [21:0] pool [0:15];

    // A write acknowledged with count c is seen by the record with count c and every later one.
    reg [21:0] shadow_address [0:4095];
    reg [17:0] shadow_data    [0:4095];
    reg [15:0] shadow_cc      [0:4095];
    integer    shadow_count = 0;

    function [17:0] table_entry;
        input [21:0] address;
        input [15:0] cc;
        integer      index;
        reg   [15:0] age;
        begin
            table_entry = initial_content(address);
            for (index = 0; index < shadow_count; index = index + 1) begin
                age = cc - shadow_cc[index];
                if (shadow_address[index] == address && age < 16'h8000)
                    table_entry = shadow_data[index];
            end
        end
    endfunction

    // CORE RECORDS
    // Every record is valid with three candidates. While a table write waits, half of the
    // reads go to its address, so the reads in the slots after the write take the bypass.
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

    reg [3:0]   record_label   [0:CROSSINGS-1];
    reg [15:0]  record_cc      [0:CROSSINGS-1];
    reg         record_error   [0:CROSSINGS-1];
    reg [2:0]   record_sign    [0:CROSSINGS-1];
    reg [65:0]  record_address [0:CROSSINGS-1];
    reg [29:0]  record_coarse  [0:CROSSINGS-1];   // eta5, phi5
    reg [35:0]  record_fine    [0:CROSSINGS-1];   // match fields, candidate 0 on top
    reg         record_aimed   [0:CROSSINGS-1];   // a read of the address of a waiting write

    reg         write_request = 1'b0;
    reg [21:0]  write_address = 22'd0;
    reg [17:0]  write_data = 18'd0;

    function [21:0] pick_address;
        input integer draw;
        begin
            if (write_request && draw[5])
                pick_address = write_address;
            else
                pick_address = pool[draw[3:0]];
        end
    endfunction

    always @(posedge clk_core)
        if (!core_crossing_start && core_crossing >= 0) begin : record_driver
            integer    c, k;
            reg [65:0] addresses;
            reg [14:0] phi, eta;
            reg [20:0] fine_phi;
            reg [14:0] fine_eta;
            c = core_crossing;
            if (c < CROSSINGS) begin
                addresses = {pick_address($random(seed)), pick_address($random(seed)), pick_address($random(seed))};
                phi = $random(seed);
                eta = $random(seed);
                fine_phi = $random(seed);
                fine_eta = $random(seed);
                record_label[c]   = c[3:0] + 4'd5;
                record_cc[c]      = c[15:0] + 16'hFF00;
                record_error[c]   = ($random(seed) & 7) == 0;
                record_sign[c]    = $random(seed);
                record_address[c] = addresses;
                record_coarse[c]  = {eta, phi};
                record_aimed[c]   = 1'b0;
                for (k = 0; k < 3; k = k + 1)
                    if (write_request && addresses[22 * k +: 22] == write_address)
                        record_aimed[c] = 1'b1;
                record_fine[c]    = {fine_phi[6:0], fine_eta[4:0], fine_phi[13:7], fine_eta[9:5],
                                     fine_phi[20:14], fine_eta[14:10]};
                out_rank_valid <= 1'b1;
                out_label      <= record_label[c];
                out_cc         <= record_cc[c];
                out_error      <= record_error[c];
                cand_valid     <= 3'b111;
                sign           <= record_sign[c];
                rank_address   <= addresses;
            end else begin
                out_rank_valid <= 1'b0;
            end

            // The fit part of the record before
            if (c > 0 && c <= CROSSINGS) begin
                out_fit_valid <= 1'b1;
                {eta5, phi5}  <= record_coarse[c - 1];
                phi_fine7     <= {record_fine[c - 1][11:5], record_fine[c - 1][23:17], record_fine[c - 1][35:29]};
                eta_fine5     <= {record_fine[c - 1][4:0], record_fine[c - 1][16:12], record_fine[c - 1][28:24]};
            end else begin
                out_fit_valid <= 1'b0;
            end
        end

    // UNITS
    wire [17:0] rank_data_a, rank_data_b;
    wire        rank_valid_a_slot0, rank_valid_a_slot1, rank_valid_b_slot0, rank_valid_b_slot1;
    wire        rank_next_a_slot0, rank_next_a_slot1, rank_next_b_slot0, rank_next_b_slot1;
    wire        write_slot;
    wire [21:0] write_slot_address;
    wire [17:0] write_slot_data;
    wire [5:0]  sorter_tx_p;
    wire [3:0]  match_tx_p;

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
        .spy_strobe         (),
        .spy_label          (),
        .spy_cc             (),
        .spy_sorter_frame   (),
        .spy_match_frame    ()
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
        .write_request (write_request), .write_address (write_address), .write_data (write_data),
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

    // WRITE SLOTS AND ACKNOWLEDGES
    // The reads of record c take the bypass of the write presented in word phase 1 of
    // crossing c.
    integer slot_crossing [0:4095];
    integer slot_count = 0;
    integer acknowledge_count = 0;
    reg     acknowledge_previous = 1'b0;
    reg     slot_at [0:CROSSINGS+4];
    integer index_slot;

    initial
        for (index_slot = 0; index_slot <= CROSSINGS + 4; index_slot = index_slot + 1)
            slot_at[index_slot] = 1'b0;

    always @(posedge clk_word) begin
        if (write_slot === 1'b1 && word_crossing >= 0 && word_crossing < CROSSINGS) begin
            slot_at[word_crossing] = 1'b1;
            slot_count = slot_count + 1;
        end
        if (acknowledge_a === 1'b1 && !acknowledge_previous) begin
            acknowledge_count = acknowledge_count + 1;
            shadow_address[shadow_count] = write_slot_address;
            shadow_data[shadow_count]    = write_slot_data;
            shadow_cc[shadow_count]      = write_cc_a;
            shadow_count = shadow_count + 1;
        end
        acknowledge_previous = acknowledge_a === 1'b1;
    end

    // CONTROL DOMAIN
    reg clk_ctrl = 1'b0;
    always #10007 clk_ctrl = ~clk_ctrl;

    reg acknowledge_meta = 1'b0, acknowledge_sync = 1'b0;

    always @(posedge clk_ctrl) begin
        acknowledge_meta <= acknowledge_a;
        acknowledge_sync <= acknowledge_meta;
    end

    // The request is held through a link reset, after which the port sends the write again.
    task rank_write;
        input [21:0] address;
        input [17:0] data;
        integer      waited;
        begin
            @(posedge clk_ctrl);
            write_address <= address;
            write_data    <= data;
            write_request <= 1'b1;
            waited = 0;
            while (acknowledge_sync !== 1'b1 && waited < 20000) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
            if (acknowledge_sync !== 1'b1) begin
                errors = errors + 1;
                $display("MISMATCH write of %h never acknowledged", address);
            end
            @(posedge clk_ctrl);
            write_request <= 1'b0;
            waited = 0;
            while (acknowledge_sync === 1'b1 && waited < 100) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
        end
    endtask

    // EDGE SAMPLES
    // Reset and output flag as the rising edge that ends word cycle e sees them.
    reg reset_seen   [0:3*CROSSINGS+8];
    reg running_seen [0:3*CROSSINGS+8];

    always @(posedge clk_word)
        if (word_crossing >= 0 && word_crossing < CROSSINGS + 2) begin
            reset_seen[3 * word_crossing + word_phase]   = link_reset;
            running_seen[3 * word_crossing + word_phase] = output_running;
        end

    // DESERIALIZER
    // Each word edge sends a marker with the crossing and phase of the word cycle it ends,
    // delayed by the serializer latency, and the four bits that follow the marker are
    // sampled in their middle. The frame of record c is taken from word phase 2 of crossing
    // c+1 and word phases 0 and 1 of crossing c+2.
    reg  [23:0] sorter_word;
    reg  [15:0] match_word;
    reg  [71:0] sorter_frame_in;
    reg  [47:0] match_frame_in;
    reg         marker = 1'b0;
    integer     marker_crossing = -1;
    reg  [1:0]  marker_phase = 2'd0;
    integer     loaded_crossing;
    reg  [1:0]  loaded_phase;
    integer     bit_index = -1;
    integer     frame_record = -1;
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
                    sorter_frame_in[71:48] = sorter_word;
                    match_frame_in[47:32]  = match_word;
                    frame_record           = loaded_crossing - 1;
                end
                2'd0: begin
                    sorter_frame_in[47:24] = sorter_word;
                    match_frame_in[31:16]  = match_word;
                end
                default: begin
                    sorter_frame_in[23:0] = sorter_word;
                    match_frame_in[15:0]  = match_word;
                    if (frame_record == loaded_crossing - 2 && frame_record >= 12 && frame_record < CROSSINGS - 4)
                        check_frame(frame_record);
                end
            endcase
        end
    endtask

    // RESET PLAN
    // Reset r starts in word cycle reset_cycle[r] of the frame of record reset_record[r].
    integer reset_record [0:RESETS-1];
    integer reset_start  [0:RESETS-1];
    integer in_flight_of [0:CROSSINGS-1];    // reset number plus one, or 0
    integer resets_done = 0;

    // CHECKS
    // The kind of the frame of record c is fixed at the edge that ends word cycle 3c+4,
    // ahead of its word 0. A frame whose kind is fixed while the reset is held is a whole
    // flagged idle frame. The frame in flight when a reset starts either equals the model's
    // frame or fails its CRC-8. Every other frame equals the model's, data while the output
    // flag has been high for the last four edges, flagged while it has been low, and either
    // in between.
    integer frames_checked = 0;
    integer data_frames = 0;
    integer held_frames = 0;
    integer flight_frames = 0;
    integer flight_nonzero = 0;
    integer flight_aimed = 0;
    integer flight_whole [0:STARTS-1];
    integer flight_bad   [0:STARTS-1];
    integer flight_wrong [0:STARTS-1];
    integer flight_unknown [0:STARTS-1];
    integer match_whole = 0, match_bad = 0, match_wrong = 0;
    integer index_start;

    initial
        for (index_start = 0; index_start < STARTS; index_start = index_start + 1) begin
            flight_whole[index_start] = 0;
            flight_bad[index_start]   = 0;
            flight_wrong[index_start] = 0;
            flight_unknown[index_start] = 0;
        end

    task expected_frames;
        input  integer record;
        input  [1:0]   kind;
        output [71:0]  sorter;
        output [47:0]  match;
        output         nonzero;
        reg    [20:0]  ranks;
        reg    [17:0]  entry;
        integer        k;
        begin
            nonzero = 1'b1;
            for (k = 0; k < 3; k = k + 1) begin
                entry = table_entry(record_address[record][22 * k +: 22], record_cc[record]);
                ranks[7 * k +: 7] = entry[6:0];
                if (entry[6:0] == 7'd0)
                    nonzero = 1'b0;
            end
            sorter = sorter_frame(kind, record_label[record], record_error[record], record_coarse[record][14:0],
                                  record_coarse[record][29:15], record_sign[record], ranks);
            match  = match_frame(kind == KIND_DATA && VARIANT != "B" ? KIND_IDLE : kind, record_label[record],
                                 record_fine[record]);
        end
    endtask

    task check_frame;
        input integer record;
        integer       kind_edge, k, reset, start;
        reg           all_running, all_stopped, nonzero;
        reg   [71:0]  sorter_data, sorter_flagged;
        reg   [47:0]  match_data, match_flagged;
        begin
            kind_edge   = 3 * record + 4;
            all_running = 1'b1;
            all_stopped = 1'b1;
            for (k = kind_edge - 3; k <= kind_edge; k = k + 1) begin
                if (running_seen[k] !== 1'b1 || reset_seen[k] !== 1'b0)
                    all_running = 1'b0;
                if (running_seen[k] !== 1'b0 && reset_seen[k] !== 1'b1)
                    all_stopped = 1'b0;
            end
            expected_frames(record, KIND_DATA, sorter_data, match_data, nonzero);
            expected_frames(record, KIND_FLAGGED, sorter_flagged, match_flagged, nonzero);
            frames_checked = frames_checked + 1;

            if (in_flight_of[record] != 0) begin
                reset = in_flight_of[record] - 1;
                start = reset_start[reset];
                flight_frames  = flight_frames + 1;
                flight_nonzero = flight_nonzero + (all_running && nonzero);
                flight_aimed   = flight_aimed + (all_running && record_aimed[record] && slot_at[record]);
                if (!all_running) begin
                    errors = errors + 1;
                    $display("MISMATCH record %0d in flight at reset %0d was not a data frame", record, reset);
                end else if (sorter_frame_in === sorter_data)
                    flight_whole[start] = flight_whole[start] + 1;
                else if ((^sorter_frame_in) !== 1'bx && !sorter_crc_good(sorter_frame_in))
                    flight_bad[start] = flight_bad[start] + 1;
                else begin
                    if ((^sorter_frame_in) === 1'bx)
                        flight_unknown[start] = flight_unknown[start] + 1;
                    else
                        flight_wrong[start] = flight_wrong[start] + 1;
                    errors = errors + 1;
                    if (errors < 40)
                        $display("MISMATCH sorter frame in flight, record %0d, reset in word cycle %0d at +%0d ps: got %018h with %0s, model %018h",
                                 record, start / OFFSETS, start_offset(start % OFFSETS), sorter_frame_in,
                                 (^sorter_frame_in) === 1'bx ? "unknown bits" : "a valid CRC-8", sorter_data);
                end
                if (match_frame_in === match_data)
                    match_whole = match_whole + 1;
                else if ((^match_frame_in) !== 1'bx && !match_crc_good(match_frame_in))
                    match_bad = match_bad + 1;
                else begin
                    match_wrong = match_wrong + 1;
                    errors = errors + 1;
                    if (errors < 40)
                        $display("MISMATCH match frame in flight, record %0d, reset in word cycle %0d at +%0d ps: got %012h, model %012h",
                                 record, start / OFFSETS, start_offset(start % OFFSETS), match_frame_in, match_data);
                end
            end else if (reset_seen[kind_edge] === 1'b1) begin
                held_frames = held_frames + 1;
                if (sorter_frame_in !== sorter_flagged || match_frame_in !== match_flagged) begin
                    errors = errors + 1;
                    if (errors < 40)
                        $display("MISMATCH frame of record %0d while held: got %018h %012h, flagged idle %018h %012h",
                                 record, sorter_frame_in, match_frame_in, sorter_flagged, match_flagged);
                end
            end else begin
                if (sorter_frame_in === sorter_data && match_frame_in === match_data && !all_stopped)
                    data_frames = data_frames + 1;
                else if (!(sorter_frame_in === sorter_flagged && match_frame_in === match_flagged && !all_running)) begin
                    errors = errors + 1;
                    if (errors < 40)
                        $display("MISMATCH frame of record %0d: got %018h %012h, model %018h %012h (%0s)",
                                 record, sorter_frame_in, match_frame_in,
                                 all_stopped ? sorter_flagged : sorter_data, all_stopped ? match_flagged : match_data,
                                 all_running ? "data" : all_stopped ? "flagged idle" : "data or flagged idle");
                end
            end
        end
    endtask

    // RESETS
    // The reset rises at its start time, as the synchronizer's asynchronous set drives it,
    // and falls 100 ps after a rising word edge. The output flag falls with it and rises
    // again after the pipeline fill, once no table write is pending. A write is aimed at
    // the slot before, of or after the frame in flight, so its reads take the bypass or its
    // acknowledge is cut.
    integer order [0:STARTS-1];

    task run_reset;
        input integer reset;
        input integer record;
        input integer start;
        integer       start_cycle, hold, release_cycle, slot, settle;
        reg   [63:0]  start_time;
        reg   [21:0]  address;
        reg   [17:0]  data;
        begin
            start_cycle = 3 * record + 5 + start / OFFSETS;
            start_time  = cycle_start(start_cycle) + start_offset(start % OFFSETS);
            reset_record[reset] = record;
            reset_start[reset]  = start;
            in_flight_of[record] = reset + 1;

            // Write request about five word cycles ahead of the write slot
            slot    = record - 1 + ($unsigned($random(seed)) % 3);
            address = pool[$unsigned($random(seed)) % 16];
            data    = $random(seed);
            while (data[6:0] == 7'd0)
                data = $random(seed);
            if (cycle_start(3 * slot + 1) - 5 * (CROSSING_PS / 3) > $time)
                #(cycle_start(3 * slot + 1) - 5 * (CROSSING_PS / 3) - $time);
            fork
                rank_write(address, data);
                begin
                    #(start_time - $time);
                    link_reset     = 1'b1;
                    output_running = 1'b0;
                    hold = 3 + $unsigned($random(seed)) % 10;
                    release_cycle = start_cycle + hold;
                    #(cycle_start(release_cycle) + 100 - $time);
                    link_reset = 1'b0;
                end
            join

            // Pipeline fill
            settle = release_cycle / 3 + 4;
            while (word_crossing < settle)
                @(posedge clk_word);
            #(1234 + ($unsigned($random(seed)) % 5000));
            output_running = 1'b1;
            resets_done = resets_done + 1;
        end
    endtask

    // RUN
    integer index, round, next_record, swap, other;
    reg [21:0] candidate;

    initial begin
        if ($value$plusargs("seed=%d", seed))
            $display("SEED %0d", seed);
        for (index = 0; index < CROSSINGS; index = index + 1)
            in_flight_of[index] = 0;
        for (index = 0; index < 16; index = index + 1) begin
            candidate = 22'h200000 + ($random(seed) & 22'h1fffff);
            while ((initial_content(candidate) & 18'h7f) == 18'd0)
                candidate = candidate + 22'd1;
            pool[index] = candidate;
            sram_a.memory.load_word(candidate, initial_content(candidate));
            sram_b.memory.load_word(candidate, initial_content(candidate));
        end

        // Serializers from crossing 4, the link from crossing 6, the output from crossing 12
        wait (word_crossing == 4);
        serializer_reset = 1'b0;
        wait (word_crossing == 6);
        #100;
        link_reset = 1'b0;
        wait (word_crossing == 12);
        #2000;
        output_running = 1'b1;

        // Each round takes the start times in a new order.
        next_record = FIRST_RESET;
        for (round = 0; round < ROUNDS; round = round + 1) begin
            for (index = 0; index < STARTS; index = index + 1)
                order[index] = index;
            for (index = STARTS - 1; index > 0; index = index - 1) begin
                other = $unsigned($random(seed)) % (index + 1);
                swap = order[index];
                order[index] = order[other];
                order[other] = swap;
            end
            for (index = 0; index < STARTS; index = index + 1) begin
                run_reset(round * STARTS + index, next_record, order[index]);
                next_record = word_crossing + 6 + $unsigned($random(seed)) % 6;
            end
        end
        wait (word_crossing >= next_record + 4);

        // VERDICT
        $display("RESETS %0d link resets, %0d table writes, %0d write slots, %0d acknowledged", resets_done,
                 resets_done, slot_count, acknowledge_count);
        for (index = 0; index < STARTS; index = index + 1)
            $display("START word cycle %0d +%0d ps: %0d whole, %0d failing the CRC-8, %0d wrong with a valid CRC-8, %0d with unknown bits",
                     index / OFFSETS, start_offset(index % OFFSETS), flight_whole[index], flight_bad[index],
                     flight_wrong[index], flight_unknown[index]);
        $display("MATCH frames in flight: %0d whole, %0d failing the CRC-8, %0d wrong", match_whole, match_bad, match_wrong);
        $display("IN FLIGHT %0d data frames, %0d with all three ranks nonzero, %0d reading the address of the write slot of their crossing",
                 flight_frames, flight_nonzero, flight_aimed);
        $display("CHECKED %0d frames, %0d data frames outside the resets, %0d flagged idle while held", frames_checked,
                 data_frames, held_frames);
        if (flight_frames != RESETS || flight_nonzero == 0 || flight_aimed == 0 || held_frames < RESETS
            || data_frames < 4 * RESETS) begin
            errors = errors + 1;
            $display("MISMATCH too few frames: %0d in flight of %0d resets, %0d with three nonzero ranks, %0d aimed at a write, %0d held, %0d data",
                     flight_frames, RESETS, flight_nonzero, flight_aimed, held_frames, data_frames);
        end
        if (sram_a.memory.contention_count + sram_b.memory.contention_count != 0) begin
            errors = errors + 1;
            $display("MISMATCH SRAM bus contention: %0d on A, %0d on B", sram_a.memory.contention_count,
                     sram_b.memory.contention_count);
        end
        if (errors != 0)
            $fatal(1, "FAIL transmitter_reset %s: %0d mismatches", VARIANT, errors);
        $display("PASS transmitter_reset %s: %0d resets, every frame in flight whole or failing its CRC-8", VARIANT,
                 resets_done);
        $finish;
    end

endmodule
