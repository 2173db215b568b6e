// Testbench of the two SRAM ports: rank reads, table writes in slot 2, bypass and resend after a link reset.
`timescale 1ps / 1ps
module tb_sram_port;

    `include "tb_clocks.vh"

`ifdef STRICT_SRAM
    `define SRAM_UNIT sram_test_unit_strict
`else
    `define SRAM_UNIT sram_test_unit
`endif

    localparam integer CROSSINGS = 1400;

    // An asynchronous control clock near 50 MHz
    reg clk_ctrl = 1'b0;
    always #10007 clk_ctrl = ~clk_ctrl;

    // Faults planted by +plant=contention, +plant=no_resend, +plant=no_bypass, +plant=power_up
    // or +plant=late_drive
    reg [8*16-1:0] plant;
    initial
        if (!$value$plusargs("plant=%s", plant))
            plant = "none";

    integer errors = 0;
    integer seed = 7;

    // CORE RECORD
    reg         out_rank_valid = 1'b0;
    reg [15:0]  out_cc = 16'd0;
    reg [21:0]  address_0 = 22'd0, address_1 = 22'd0, address_2 = 22'd0;
    reg [15:0]  cc_count = 16'h0ff0;            // wraps during the run
    reg [21:0]  pool [0:3];
    reg         record_valid   [0:CROSSINGS];
    reg [15:0]  record_cc      [0:CROSSINGS];
    reg [21:0]  record_address [0:3*CROSSINGS+2];

    reg         write_request = 1'b0;
    reg         aim_at_write = 1'b1;
    reg [21:0]  write_address = 22'd0;
    reg [17:0]  write_data = 18'd0;

    function [21:0] pick_address;
        input integer draw;
        begin
            // While a write waits, half of the reads go to its address, so the reads right
            // after its slot exercise the bypass.
            if (aim_at_write && write_request && draw[4])
                pick_address = write_address;
            else
                pick_address = pool[draw[1:0]];
        end
    endfunction

    // Record c (P5) changes at the core edge that starts tick 1 of crossing c and holds for
    // two ticks.
    always @(posedge clk_core) begin : record_driver
        reg [21:0] picked_0, picked_1, picked_2;
        reg        valid;
        if (!core_crossing_start && core_crossing >= 0) begin
            if (core_crossing < CROSSINGS) begin
                picked_0 = pick_address($random(seed));
                picked_1 = pick_address($random(seed));
                picked_2 = pick_address($random(seed));
                valid    = ($random(seed) & 15) != 0;
                out_rank_valid <= valid;
                out_cc    <= cc_count;
                address_0 <= picked_0;
                address_1 <= picked_1;
                address_2 <= picked_2;
                record_valid[core_crossing] = valid;
                record_cc[core_crossing] = cc_count;
                record_address[3 * core_crossing]     = picked_0;
                record_address[3 * core_crossing + 1] = picked_1;
                record_address[3 * core_crossing + 2] = picked_2;
                cc_count = cc_count + 16'd1;
            end else begin
                out_rank_valid <= 1'b0;
            end
        end
    end

    // UNITS
    reg         link_reset = 1'b1;
    wire [17:0] rank_data_a, rank_data_b;
    wire        valid_a_0, valid_a_1, valid_b_0, valid_b_1;
    wire        acknowledge_a, acknowledge_b, outstanding_a, outstanding_b;
    wire [15:0] write_cc_a, write_cc_b;
    wire        slot_a, slot_b;
    wire [21:0] slot_address_a, slot_address_b;
    wire [17:0] slot_data_a, slot_data_b;

    `SRAM_UNIT #(.ROLE("A")) sram_a (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (address_0), .slot1_address (address_2),
        .rank_data (rank_data_a), .rank_valid_slot0 (valid_a_0), .rank_valid_slot1 (valid_a_1),
        .rank_next_slot0 (), .rank_next_slot1 (),
        .write_request (write_request), .write_address (write_address), .write_data (write_data),
        .write_acknowledge (acknowledge_a), .write_cc (write_cc_a), .write_outstanding (outstanding_a),
        .write_slot (slot_a), .write_slot_address (slot_address_a), .write_slot_data (slot_data_a),
        .follow_write_slot (1'b0), .follow_write_address (22'd0), .follow_write_data (18'd0)
    );

    `SRAM_UNIT #(.ROLE("B")) sram_b (
        .clk_word (clk_word), .link_reset (link_reset), .crossing_samples (crossing_samples),
        .out_rank_valid (out_rank_valid), .out_cc (out_cc),
        .slot0_address (address_1), .slot1_address (22'd0),
        .rank_data (rank_data_b), .rank_valid_slot0 (valid_b_0), .rank_valid_slot1 (valid_b_1),
        .rank_next_slot0 (), .rank_next_slot1 (),
        .write_request (1'b0), .write_address (22'd0), .write_data (18'd0),
        .write_acknowledge (acknowledge_b), .write_cc (write_cc_b), .write_outstanding (outstanding_b),
        .write_slot (slot_b), .write_slot_address (slot_address_b), .write_slot_data (slot_data_b),
        .follow_write_slot (slot_a), .follow_write_address (slot_address_a), .follow_write_data (slot_data_a)
    );

    // WORD FLAGS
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

    // POWER-UP
    // From time zero and while the port is held in reset, both SRAMs see a deselect with the
    // write enable high, so no write is taken before the pad registers are first loaded.
    integer deselect_checks = 0;

    task check_deselect;
        begin
            deselect_checks = deselect_checks + 1;
            if ({sram_a.sram_we_n, sram_a.sram_ce_n, sram_b.sram_we_n, sram_b.sram_ce_n} !== 4'b1111) begin
                errors = errors + 1;
                $display("MISMATCH at %0t in reset: we_n %b%b, ce_n %b%b", $time, sram_a.sram_we_n,
                         sram_b.sram_we_n, sram_a.sram_ce_n, sram_b.sram_ce_n);
            end
        end
    endtask

    initial begin
        if (plant == "power_up") begin
            force sram_a.port.pads.we_n_register.Q = 1'b0;
            @(posedge clk_word);
            release sram_a.port.pads.we_n_register.Q;
        end
    end

    initial begin
        #1;
        check_deselect;
    end

    reg reset_loaded = 1'b0;                    // the last rising edge loaded the pads in reset

    always @(posedge clk_word)
        reset_loaded <= link_reset;

    always @(negedge clk_word)
        if (reset_loaded)
            check_deselect;

    // WRITE DATA SETUP
    // At every edge at which an SRAM takes write data, DQ must have settled at least T_SU
    // before it. A change in the time step of the edge itself counts as after the edge.
    localparam integer SETUP_PS = 1500;         // T_SU assumed by sim/sram/nobl_sram.v

    integer setup_min_ps = 1 << 30;
    integer setup_checks = 0;

    task check_setup;
        input [8*8-1:0] name;
        input integer   edge_time;
        input integer   settled;
        begin
            setup_checks = setup_checks + 1;
            if (edge_time - settled < setup_min_ps)
                setup_min_ps = edge_time - settled;
            if (edge_time - settled < SETUP_PS) begin
                errors = errors + 1;
                $display("MISMATCH %0s write data settled %0d ps before the edge at %0t", name,
                         edge_time - settled, edge_time);
            end
        end
    endtask

    integer dq_change_a = 0, dq_before_a = 0, dq_change_b = 0, dq_before_b = 0;

    always @(sram_a.memory.dq) begin
        if (dq_change_a != $time)
            dq_before_a = dq_change_a;
        dq_change_a = $time;
    end

    always @(sram_b.memory.dq) begin
        if (dq_change_b != $time)
            dq_before_b = dq_change_b;
        dq_change_b = $time;
    end

    integer writes_a = 0;

    always @(negedge sram_a.memory.clk)
        writes_a = sram_a.memory.write_count;

    always @(posedge sram_a.memory.clk) begin : setup_a
        integer edge_time, settled;
        edge_time = $time;
        settled   = dq_change_a == edge_time ? dq_before_a : dq_change_a;
        #1;
        if (sram_a.memory.write_count != writes_a)
            check_setup("SRAM A", edge_time, settled);
    end

    integer writes_b = 0;

    always @(negedge sram_b.memory.clk)
        writes_b = sram_b.memory.write_count;

    always @(posedge sram_b.memory.clk) begin : setup_b
        integer edge_time, settled;
        edge_time = $time;
        settled   = dq_change_b == edge_time ? dq_before_b : dq_change_b;
        #1;
        if (sram_b.memory.write_count != writes_b)
            check_setup("SRAM B", edge_time, settled);
    end

    // The planted late drive holds one DQ driver off until 1 ns before the falling word edge
    // at which the SRAM takes write data. It starts at the edge that ends the cycle in which
    // write_drive was high.
    initial
        if (plant == "late_drive") begin
            wait (!link_reset);
            @(posedge clk_word);
            while (sram_a.port.pads.write_drive !== 1'b1) @(posedge clk_word);
            force sram_a.port.pads.data_pin[0].tristate = 1'b1;
            #(CROSSING_PS / 6 - 1000);
            release sram_a.port.pads.data_pin[0].tristate;
        end

    // SHADOW TABLE
    // A write acknowledged with count c is seen by the reads of the record with count c
    // and of every later record; earlier records read the old entry.
    reg [21:0] shadow_address [0:63];
    reg [17:0] shadow_data    [0:63];
    reg [15:0] shadow_cc      [0:63];
    integer    shadow_count = 0;

    // Entries that the test reads are loaded with a hash of their address.
    function [17:0] initial_content;
        input [21:0] address;
        reg   [31:0] product;
        begin
            product = {10'd0, address} * 32'd2654435761;
            initial_content = product[24:7];
        end
    endfunction

    task preload;
        input [21:0] address;
        begin
            sram_a.memory.load_word(address, initial_content(address));
            sram_b.memory.load_word(address, initial_content(address));
        end
    endtask

    function [17:0] shadow_content;
        input [21:0] address;
        input [15:0] cc;
        integer      index;
        reg   [15:0] age;
        begin
            shadow_content = initial_content(address);
            for (index = 0; index < shadow_count; index = index + 1) begin
                age = cc - shadow_cc[index];
                if (shadow_address[index] == address && age < 16'h8000)
                    shadow_content = shadow_data[index];
            end
        end
    endfunction

    // WRITE SLOT AND ACKNOWLEDGE
    integer slot_crossing = -1;
    integer slot_count = 0;
    integer acknowledge_count = 0;
    reg     acknowledge_previous = 1'b0;
    reg     reset_seen [0:CROSSINGS+4];
    integer index_reset;

    initial
        for (index_reset = 0; index_reset <= CROSSINGS + 4; index_reset = index_reset + 1)
            reset_seen[index_reset] = 1'b0;

    always @(posedge clk_word) begin
        if (link_reset && word_crossing >= 0)
            reset_seen[word_crossing] = 1'b1;
        if (slot_a) begin
            slot_crossing = word_crossing;
            slot_count = slot_count + 1;
        end
        if (acknowledge_a && !acknowledge_previous) begin
            acknowledge_count = acknowledge_count + 1;
            if (write_cc_a !== record_cc[slot_crossing]) begin
                errors = errors + 1;
                $display("MISMATCH write_cc %h, first record after the slot has %h", write_cc_a,
                         record_cc[slot_crossing]);
            end
            shadow_address[shadow_count] = write_address;
            shadow_data[shadow_count]    = write_data;
            shadow_cc[shadow_count]      = write_cc_a;
            shadow_count = shadow_count + 1;
        end
        acknowledge_previous = acknowledge_a;
    end

    // SLOTS AT THE PINS
    // The pads show at the falling edge what was presented in the cycle before. Record c
    // has its slot-0 reads (A candidate 0, B candidate 1) in word phase 2 of crossing c and
    // its slot-1 read (A candidate 2) in word phase 0 of crossing c+1. Table writes take
    // word phase 1 on both SRAMs. A record that is not valid leaves its slots deselected.
    reg [1:0] reset_history = 2'b11;            // link_reset in the last two cycles, newest in bit 0
    integer   slot_reads_a = 0, slot_reads_b = 0, slot_writes = 0;

    always @(posedge clk_word)
        reset_history <= {reset_history[0], link_reset};

    task check_slot;
        input [8*8-1:0] name;
        input [1:0]     phase;
        input integer   crossing;
        input           read_valid;
        input [21:0]    read_address;
        input           ce_n;
        input           we_n;
        input [21:0]    address;
        reg             wanted_read;
        begin
            wanted_read = read_valid === 1'b1;
            if (we_n === 1'b0) begin
                slot_writes = slot_writes + 1;
                if (phase != 2'd1 || ce_n !== 1'b0 || address !== slot_address_a) begin
                    errors = errors + 1;
                    $display("MISMATCH %0s write presented in word phase %0d of crossing %0d to %h, table write address %h",
                             name, phase, crossing, address, slot_address_a);
                end
            end else if (ce_n !== (wanted_read ? 1'b0 : 1'b1) || (wanted_read && address !== read_address)) begin
                errors = errors + 1;
                if (errors < 10)
                    $display("MISMATCH %0s word phase %0d of crossing %0d: ce_n %b address %h, expected %0s %h",
                             name, phase, crossing, ce_n, address, wanted_read ? "a read of" : "no read", read_address);
            end else if (wanted_read) begin
                if (name == "SRAM A")
                    slot_reads_a = slot_reads_a + 1;
                else
                    slot_reads_b = slot_reads_b + 1;
            end
        end
    endtask

    always @(negedge clk_word) begin : slot_monitor
        reg [1:0] phase;
        integer   crossing, record;
        reg       valid_0, valid_2;
        phase    = (word_phase + 2'd2) % 3;
        crossing = (phase == 2'd2) ? word_crossing - 1 : word_crossing;
        record   = (phase == 2'd0) ? crossing - 1 : crossing;
        if (reset_history == 2'b00 && record >= 0 && record < CROSSINGS) begin
            valid_0 = record_valid[record] && phase == 2'd2;
            valid_2 = record_valid[record] && phase == 2'd0;
            check_slot("SRAM A", phase, crossing, valid_0 || valid_2,
                       valid_0 ? record_address[3 * record] : record_address[3 * record + 2],
                       sram_a.sram_ce_n, sram_a.sram_we_n, sram_a.sram_addr);
            check_slot("SRAM B", phase, crossing, valid_0, record_address[3 * record + 1],
                       sram_b.sram_ce_n, sram_b.sram_we_n, sram_b.sram_addr);
            if (sram_a.sram_we_n !== sram_b.sram_we_n) begin
                errors = errors + 1;
                $display("MISMATCH write enables differ in word phase %0d of crossing %0d", phase, crossing);
            end
        end
    end

    // READ CHECK
    // The slot-0 reads of record c return in word phase 0 of crossing c+2 and its slot-1
    // read in word phase 1, in time for sorter words 1 and 2.
    integer reads_checked = 0;
    integer bypass_a_0 = 0, bypass_a_1 = 0, bypass_b_0 = 0;

    task check_read;
        input [8*8-1:0] name;
        input integer   crossing;
        input integer   slot;
        input           valid;
        input [17:0]    data;
        reg   [21:0]    address;
        reg   [17:0]    wanted;
        begin
            if (crossing >= 0 && crossing < CROSSINGS && !reset_seen[crossing] && !reset_seen[crossing + 1]
                && !reset_seen[crossing + 2]) begin
                address = record_address[3 * crossing + slot];
                wanted  = shadow_content(address, record_cc[crossing]);
                if (valid !== record_valid[crossing]) begin
                    errors = errors + 1;
                    $display("MISMATCH %0s valid flag %b for record %0d, expected %b", name, valid, crossing,
                             record_valid[crossing]);
                end else if (valid) begin
                    reads_checked = reads_checked + 1;
                    if (data !== wanted) begin
                        errors = errors + 1;
                        if (errors < 10)
                            $display("MISMATCH %0s read of %h for record %0d: got %h, expected %h",
                                     name, address, crossing, data, wanted);
                    end
                end
            end
        end
    endtask

    always @(posedge clk_word) begin
        if (word_phase == 2'd0) begin
            check_read("A slot 0", word_crossing - 2, 0, valid_a_0, rank_data_a);
            check_read("B slot 0", word_crossing - 2, 1, valid_b_0, rank_data_b);
            bypass_a_0 = bypass_a_0 + ((valid_a_0 && sram_a.port.bypass_selected) === 1'b1);
            bypass_b_0 = bypass_b_0 + ((valid_b_0 && sram_b.port.bypass_selected) === 1'b1);
        end
        if (word_phase == 2'd1) begin
            check_read("A slot 1", word_crossing - 2, 2, valid_a_1, rank_data_a);
            bypass_a_1 = bypass_a_1 + ((valid_a_1 && sram_a.port.bypass_selected) === 1'b1);
        end
        if ((word_phase != 2'd0 && (valid_a_0 || valid_b_0)) || (word_phase != 2'd1 && valid_a_1)
            || valid_b_1 || slot_b) begin
            errors = errors + 1;
            $display("MISMATCH valid flag or B write slot outside its word phase at %0t", $time);
        end
    end

    // CONTROL DOMAIN
    reg acknowledge_meta = 1'b0, acknowledge_sync = 1'b0;
    reg [15:0] acknowledge_cc;

    always @(posedge clk_ctrl) begin
        acknowledge_meta <= acknowledge_a;
        acknowledge_sync <= acknowledge_meta;
    end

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
            while (!acknowledge_sync && waited < 4000) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
            if (!acknowledge_sync) begin
                errors = errors + 1;
                $display("MISMATCH write of %h never acknowledged", address);
            end
            acknowledge_cc = write_cc_a;
            @(posedge clk_ctrl);
            write_request <= 1'b0;
            waited = 0;
            while (acknowledge_sync && waited < 100) begin
                @(posedge clk_ctrl);
                waited = waited + 1;
            end
        end
    endtask

    // SCENARIO
    integer    index;
    integer    gap;
    reg [21:0] fresh_address;
    reg [17:0] fresh_data;
    reg [17:0] backdoor_a;
    reg [17:0] backdoor_b;
    integer    release_crossing;
    integer    resend_crossing;
    integer    slots_before;

    initial begin
        for (index = 0; index < 4; index = index + 1) begin
            pool[index] = 22'h100000 + ($random(seed) & 22'h0fffff);
            preload(pool[index]);
        end
        if (plant == "no_bypass") begin
            force sram_a.port.bypass_selected = 1'b0;
            force sram_b.port.bypass_selected = 1'b0;
        end

        // Reset released in the middle of a crossing; reads start in the next cycle.
        repeat (3 * 4 + 1) @(posedge clk_word);
        link_reset <= 1'b0;

        // Writes between continuous reads
        for (index = 0; index < 16; index = index + 1) begin
            gap = 20 + ($random(seed) & 63);
            repeat (gap) @(posedge clk_ctrl);
            rank_write(pool[$random(seed) & 3], $random(seed));
        end

        // The forced drive request is released after the falling edge, so that the pad
        // registers take it at the rising edge whatever the order of events in that step.
        // The drivers then turn on in word phase 2 of the next cycle, against the slot-0 read
        // data of a valid record.
        if (plant == "contention") begin
            @(posedge clk_word);
            while (word_phase != 2'd0 || !record_valid[word_crossing - 1]) @(posedge clk_word);
            force sram_a.port.pads.write_drive = 1'b1;
            @(posedge clk_word);
            @(negedge clk_word);
            release sram_a.port.pads.write_drive;
        end

        // A link reset one cycle after the write's address has left drops its data phase.
        // The request stays high, and the write goes out again after the reset.
        fresh_address = 22'h2abcde;
        fresh_data    = 18'h1b00b;
        preload(fresh_address);
        aim_at_write = 1'b0;
        slots_before = slot_count;
        fork
            rank_write(fresh_address, fresh_data);
            begin
                @(posedge clk_word);
                while (!slot_a) @(posedge clk_word);
                @(posedge clk_word);
                link_reset <= 1'b1;
                if (plant == "no_resend")
                    force sram_a.port.write_request = 1'b0;
                repeat (3 * 3 + 2) @(posedge clk_word);
                sram_a.memory.read_word(fresh_address, backdoor_a);
                sram_b.memory.read_word(fresh_address, backdoor_b);
                link_reset <= 1'b0;
                release_crossing = word_crossing;
                @(posedge clk_word);
                while (!slot_a && word_crossing < release_crossing + 40) @(posedge clk_word);
                resend_crossing = word_crossing;
            end
        join
        // The dropped data phase leaves the entry unknown until the write is sent again.
        if ((^backdoor_a) !== 1'bx || (^backdoor_b) !== 1'bx) begin
            errors = errors + 1;
            $display("MISMATCH the reset did not drop the data phase of the write to %h (%h %h)",
                     fresh_address, backdoor_a, backdoor_b);
        end
        sram_a.memory.read_word(fresh_address, backdoor_a);
        sram_b.memory.read_word(fresh_address, backdoor_b);
        if (backdoor_a !== fresh_data || backdoor_b !== fresh_data) begin
            errors = errors + 1;
            $display("MISMATCH entry %h after the resend: %h %h", fresh_address, backdoor_a, backdoor_b);
        end
        if (slot_count != slots_before + 2 || resend_crossing > release_crossing + 3) begin
            errors = errors + 1;
            $display("MISMATCH resend: %0d write slots, resent %0d crossings after the reset",
                     slot_count - slots_before, resend_crossing - release_crossing);
        end
        pool[0] = fresh_address;
        aim_at_write = 1'b1;

        // Reads of the rewritten entry
        wait (core_crossing >= CROSSINGS + 2);
        if (sram_a.memory.contention_count + sram_b.memory.contention_count != 0) begin
            errors = errors + 1;
            $display("MISMATCH SRAM bus contention: %0d on A, %0d on B",
                     sram_a.memory.contention_count, sram_b.memory.contention_count);
        end
        if (acknowledge_count != 17 || bypass_a_0 == 0 || bypass_a_1 == 0 || bypass_b_0 == 0
            || reads_checked < CROSSINGS || setup_checks < 2 * acknowledge_count
            || slot_reads_a < CROSSINGS || slot_reads_b < CROSSINGS / 2 || slot_writes < 2 * acknowledge_count) begin
            errors = errors + 1;
            $display("MISMATCH coverage: %0d acknowledges, bypassed reads %0d %0d %0d, %0d reads checked, %0d setup checks, slots seen %0d %0d reads %0d writes",
                     acknowledge_count, bypass_a_0, bypass_a_1, bypass_b_0, reads_checked, setup_checks,
                     slot_reads_a, slot_reads_b, slot_writes);
        end
        if (sram_a_flags.mismatches + sram_b_flags.mismatches != 0 || sram_a_flags.checks < 3 * CROSSINGS) begin
            errors = errors + 1;
            $display("MISMATCH word flags: %0d and %0d mismatches in %0d falling edges",
                     sram_a_flags.mismatches, sram_b_flags.mismatches, sram_a_flags.checks);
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
            $fatal(1, "FAIL sram_port: %0d mismatches", errors);
        $display("PASS sram_port: %0d reads, %0d writes, %0d and %0d reads and %0d writes in their slots, bypassed reads %0d %0d %0d, resend %0d crossings after reset, contention %0d on A and %0d on B, %0d deselect checks in reset, write data setup at least %0d ps in %0d writes",
                 reads_checked, acknowledge_count, slot_reads_a, slot_reads_b, slot_writes, bypass_a_0, bypass_a_1, bypass_b_0,
                 resend_crossing - release_crossing, sram_a.memory.contention_count,
                 sram_b.memory.contention_count, deselect_checks, setup_min_ps, setup_checks);
        $finish;
    end

endmodule
