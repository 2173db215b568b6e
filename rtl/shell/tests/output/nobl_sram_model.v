// Strict cycle model of a 4M x 18 pipelined NoBL SRAM for the shell unit testbenches.
`timescale 1ps / 1ps
module nobl_sram_model #(
    parameter CLOCK_TO_OUTPUT = 3000,   // read data driven after the second edge
    parameter RELEASE_DELAY   = 200,    // read data released after the third edge
    parameter ENTRIES         = 4096    // written entries kept, backdoor loads included
) (
    input  wire        clk,
    input  wire [21:0] addr,
    input  wire        adv_ld_n,
    input  wire        we_n,
    input  wire        ce_n,
    input  wire        oe_n,
    input  wire        cke_n,
    input  wire [1:0]  bw_n,
    inout  wire [17:0] dq
);

    // Entries never written read as a hash of their address.
    function [17:0] initial_content;
        input [21:0] address;
        reg   [31:0] product;
        begin
            product = {10'd0, address} * 32'd2654435761;
            initial_content = product[24:7];
        end
    endfunction

    // WRITTEN ENTRIES
    reg [21:0] written_address [0:ENTRIES-1];
    reg [17:0] written_data    [0:ENTRIES-1];
    integer    written_count = 0;

    function [17:0] content;
        input [21:0] address;
        integer      index;
        begin
            content = initial_content(address);
            for (index = 0; index < written_count; index = index + 1)
                if (written_address[index] == address)
                    content = written_data[index];
        end
    endfunction

    // BACKDOOR
    task load_word;
        input [21:0] address;
        input [17:0] data;
        begin
            if (written_count == ENTRIES)
                $fatal(1, "%m: more than %0d written entries", ENTRIES);
            written_address[written_count] = address;
            written_data[written_count]    = data;
            written_count = written_count + 1;
        end
    endtask

    task read_word;
        input  [21:0] address;
        output [17:0] data;
        begin
            data = content(address);
        end
    endtask

    // COUNTERS
    integer contention_count = 0;
    integer undriven_write_count = 0;
    reg [21:0] undriven_write_address = 22'd0;
    integer protocol_errors = 0;
    integer write_count = 0;
    integer read_count = 0;

    // PIPELINE
    // A read issued at edge K drives data from K+1 (plus the clock-to-output) to K+2, and a
    // write issued at K takes its data at K+2. A read of an address whose write has not
    // reached its data phase returns unknown data, which real parts may or may not forward.
    reg        issued_1_valid = 1'b0, issued_1_write = 1'b0;
    reg [21:0] issued_1_address = 22'd0;
    reg        issued_1_unknown = 1'b0;
    reg        issued_2_valid = 1'b0, issued_2_write = 1'b0;
    reg [21:0] issued_2_address = 22'd0;

    reg        driving = 1'b0;
    reg [17:0] drive_value = 18'd0;
    assign dq = (driving && !oe_n) ? drive_value : 18'bz;

    reg        new_valid, new_write, new_unknown;
    reg [17:0] read_value;

    always @(posedge clk) begin
        if (!cke_n) begin
            // Data phase of the access issued two edges ago
            if (issued_2_valid && issued_2_write) begin
                if (written_count == ENTRIES)
                    $fatal(1, "%m: more than %0d written entries", ENTRIES);
                written_address[written_count] = issued_2_address;
                written_data[written_count]    = dq;
                written_count = written_count + 1;
                write_count = write_count + 1;
                if ((^dq) === 1'bx) begin
                    undriven_write_count = undriven_write_count + 1;
                    undriven_write_address = issued_2_address;
                end
            end
            if (issued_2_valid && !issued_2_write)
                driving <= #(RELEASE_DELAY) 1'b0;

            // Read data of the access issued one edge ago
            if (issued_1_valid && !issued_1_write) begin
                read_value = issued_1_unknown ? 18'bx : content(issued_1_address);
                drive_value <= #(CLOCK_TO_OUTPUT) read_value;
                driving     <= #(CLOCK_TO_OUTPUT) 1'b1;
                read_count = read_count + 1;
            end

            // New access
            new_valid   = !ce_n;
            new_write   = !ce_n && !we_n;
            new_unknown = !we_n ? 1'b0 :
                          ((issued_1_valid && issued_1_write && issued_1_address == addr) ||
                           (issued_2_valid && issued_2_write && issued_2_address == addr));
            if (!ce_n && adv_ld_n) begin
                protocol_errors = protocol_errors + 1;
                $error("%m: burst continue at %0t is not used by the port", $time);
            end
            if (new_write && bw_n != 2'b00) begin
                protocol_errors = protocol_errors + 1;
                $error("%m: partial write at %0t", $time);
            end
            if ((^{ce_n, we_n, adv_ld_n}) === 1'bx || (!ce_n && (^addr) === 1'bx)) begin
                protocol_errors = protocol_errors + 1;
                $error("%m: unknown control or address at %0t", $time);
            end

            issued_2_valid   <= issued_1_valid;
            issued_2_write   <= issued_1_write;
            issued_2_address <= issued_1_address;
            issued_1_valid   <= new_valid;
            issued_1_write   <= new_write;
            issued_1_address <= addr;
            issued_1_unknown <= new_unknown;
        end
    end

    // CONTENTION
    // Both sides drive known values, so an unknown bit on the settled bus while the SRAM
    // drives means that the port drives against it.
    always @(dq or driving) begin
        #10;
        if (driving && !oe_n && (^dq) === 1'bx && (^drive_value) !== 1'bx) begin
            contention_count = contention_count + 1;
            if (contention_count < 5)
                $error("%m: bus contention at %0t", $time);
        end
    end

    task report;
        begin
            $display("SRAM %m: %0d reads, %0d writes, %0d contentions, %0d undriven writes, %0d protocol errors",
                     read_count, write_count, contention_count, undriven_write_count, protocol_errors);
        end
    endtask

endmodule
