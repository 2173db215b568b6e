// SPI register bus, register file, table staging and counters of the shell control.
module register_bus (
    input  wire          clk_ctrl,
    input  wire          ctrl_reset,
    input  wire          clk_word_left,
    input  wire          clk_core,

    // SPI, mode 0
    input  wire          spi_sclk,
    input  wire          spi_cs_n,
    input  wire          spi_mosi,
    output reg           spi_miso,

    // domain resets, {core, link right, link left}
    input  wire [2:0]    reset_held,
    input  wire [2:0]    reset_seen,

    // clock sequencer
    output reg           resync,                   // pulse
    output wire [2:0]    reset_request,            // {core, link right, link left}
    output wire          force_local,
    output wire          rank_write_pending,
    input  wire          machine_clock_present,
    input  wire          link_pll_locked,
    input  wire          local_reference,
    input  wire          output_running,
    input  wire [3:0]    sequencer_state,
    input  wire [15:0]   clock_losses,
    input  wire [15:0]   clock_relocks,
    input  wire [15:0]   lock_retries,
    input  wire [15:0]   divider_retries,

    input  wire          variant_b,                // constant from the core, for the identification code

    // configuration, copied into the domain of its unit
    output reg  [7:0]    edge_left,                // clk_word_left
    output reg  [7:0]    edge_right,               // clk_word_left
    output reg  [7:0]    edge_left_core,           // clk_core
    output reg  [7:0]    edge_right_core,          // clk_core
    output reg  [3:0]    eta_region,               // clk_core
    output reg           sector_parity,            // clk_core

    // table commit to the core, stable while the request is high
    output reg           table_commit_request,
    output wire [2:0]    table_commit_select,
    output wire [7:0]    table_commit_address,
    output wire [143:0]  table_commit_data,
    input  wire          table_commit_acknowledge,
    input  wire [3:0]    table_commit_label,
    input  wire [15:0]   table_commit_count,

    // rank write to the SRAM ports, stable while the request is high
    output reg           rank_write_request,
    output wire [21:0]   rank_write_address,
    output wire [17:0]   rank_write_data,
    input  wire          rank_write_acknowledge,
    input  wire [15:0]   rank_write_count,

    // link status, links 0..3 station (word left), 4..5 neighbor (word right)
    input  wire [5:0]    link_aligned,
    input  wire [125:0]  link_taps,                // link k pair p at [21k+7p+6:21k+7p]
    input  wire [71:0]   link_rotations,           // link k pair p at [12k+4p+3:12k+4p]

    // Gray counters, counter j of link k at [64k+8j+7:64k+8j]
    input  wire [383:0]  link_counters,

    // spy buffer
    output reg           spy_arm,                  // pulse
    output reg           spy_trigger,              // pulse
    output wire [10:0]   spy_post_trigger,
    output wire [10:0]   spy_read_entry,
    output wire [3:0]    spy_read_word,
    input  wire [31:0]   spy_read_data,
    input  wire          spy_read_allowed,
    input  wire [10:0]   spy_pointer,
    input  wire          spy_capturing,
    input  wire          spy_stopped,
    input  wire          spy_wrapped,
    input  wire          spy_triggered,
    input  wire [15:0]   spy_last_count
);

    // REGISTER MAP
    localparam ADDRESS_ID              = 16'h0000;
    localparam ADDRESS_CONTROL         = 16'h0001;
    localparam ADDRESS_STATUS          = 16'h0002;
    localparam ADDRESS_CONFIG          = 16'h0003;
    localparam ADDRESS_COMMIT_STATUS   = 16'h0004;
    localparam ADDRESS_RANK_STATUS     = 16'h0005;
    localparam ADDRESS_CLOCK_LOSSES    = 16'h0008;
    localparam ADDRESS_CLOCK_RELOCKS   = 16'h0009;
    localparam ADDRESS_LOCK_RETRIES    = 16'h000A;
    localparam ADDRESS_DIVIDER_RETRIES = 16'h000B;
    localparam ADDRESS_TABLE_SELECT    = 16'h0010;
    localparam ADDRESS_TABLE_ADDRESS   = 16'h0011;
    localparam ADDRESS_TABLE_DATA0     = 16'h0012;
    localparam ADDRESS_TABLE_DATA4     = 16'h0016;
    localparam ADDRESS_TABLE_COMMIT    = 16'h0017;
    localparam ADDRESS_RANK_ADDRESS    = 16'h0018;
    localparam ADDRESS_RANK_DATA       = 16'h0019;
    localparam ADDRESS_RANK_COMMIT     = 16'h001A;
    localparam ADDRESS_SPY_CONTROL     = 16'h0020;
    localparam ADDRESS_SPY_STATUS      = 16'h0021;
    localparam ADDRESS_SPY_ADDRESS     = 16'h0022;
    localparam ADDRESS_SPY_LAST_COUNT  = 16'h0023;
    localparam ADDRESS_LINK_FIRST      = 16'h0040;    // LINK_TAPS k at 0x40 + 2k, LINK_ALIGN k at 0x41 + 2k
    localparam ADDRESS_LINK_LAST       = 16'h004B;
    localparam ADDRESS_COUNTER_FIRST   = 16'h0100;    // counter j of link k at 0x100 + 8k + j
    localparam ADDRESS_COUNTER_LAST    = 16'h012F;
    localparam ADDRESS_WINDOW_FIRST    = 16'h0200;    // spy entry words 0..12
    localparam ADDRESS_WINDOW_LAST     = 16'h020C;

    localparam COMMAND_WRITE = 8'h02;
    localparam COMMAND_READ  = 8'h03;

    wire [7:0] variant_code = variant_b ? 8'h0B : 8'h0A;

    localparam DOMAIN_LEFT  = 3'b001;
    localparam DOMAIN_RIGHT = 3'b010;
    localparam DOMAIN_CORE  = 3'b100;

    localparam FETCH_CYCLES = 3'd6;

    function [7:0] gray_to_binary(input [7:0] gray);
        integer i;
        begin
            gray_to_binary[7] = gray[7];
            for (i = 6; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // Domain whose reset holds the logic behind an address.
    function [2:0] address_domain(input [15:0] address);
        begin
            address_domain = 3'b000;
            if (address == ADDRESS_TABLE_COMMIT)
                address_domain = DOMAIN_CORE;
            else if (address == ADDRESS_RANK_COMMIT)
                address_domain = DOMAIN_RIGHT;
            else if (address == ADDRESS_SPY_STATUS ||
                     address == ADDRESS_SPY_LAST_COUNT ||
                     (address >= ADDRESS_WINDOW_FIRST && address <= ADDRESS_WINDOW_LAST))
                address_domain = DOMAIN_LEFT;
            else if (address >= ADDRESS_LINK_FIRST && address <= ADDRESS_LINK_LAST)
                address_domain = (address[3:1] < 3'd4) ? DOMAIN_LEFT : DOMAIN_RIGHT;
        end
    endfunction

    // Domain that counts counter j of link k and clears it with its reset.
    function [2:0] counter_domain(input [5:0] index);
        begin
            case (index[2:0])
                3'd0, 3'd6: counter_domain = (index[5:3] < 3'd4) ? DOMAIN_LEFT : DOMAIN_RIGHT;
                3'd7:       counter_domain = (index[5:3] == 3'd1) ? DOMAIN_CORE : DOMAIN_LEFT;
                default:    counter_domain = DOMAIN_CORE;
            endcase
        end
    endfunction

    // SPI SAMPLING
    reg [2:0] sclk_sync;
    reg [1:0] select_sync;
    reg [1:0] mosi_sync;
    reg       selected_last;

    always @(posedge clk_ctrl) begin
        sclk_sync     <= {sclk_sync[1:0], spi_sclk};
        select_sync   <= {select_sync[0], ~spi_cs_n};
        mosi_sync     <= {mosi_sync[0], spi_mosi};
        selected_last <= select_sync[1];
    end

    wire selected    = select_sync[1];
    wire start       = selected & ~selected_last;
    wire finish      = ~selected & selected_last;
    wire bit_valid   = selected & sclk_sync[1] & ~sclk_sync[2];

    // FRAMING
    reg [30:0] shift;
    reg [6:0]  bit_count;
    reg [7:0]  command;
    reg [15:0] address;
    reg [31:0] write_data;
    reg        write_strobe;
    reg        read_strobe;
    reg        length_error;
    reg [31:0] read_value;
    reg [31:0] miso_shift;

    wire [31:0] shift_next = {shift, mosi_sync[1]};
    wire [6:0]  count_next = bit_count + 7'd1;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            bit_count    <= 7'd0;
            command      <= 8'd0;
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            length_error <= 1'b0;
            spi_miso     <= 1'b0;
        end else begin
            write_strobe <= 1'b0;
            read_strobe  <= 1'b0;
            length_error <= 1'b0;

            if (start) begin
                bit_count <= 7'd0;
                command   <= 8'd0;
            end else if (bit_valid) begin
                shift <= shift_next[30:0];
                if (bit_count != 7'd127)
                    bit_count <= count_next;
                if (count_next == 7'd8)
                    command <= shift_next[7:0];
                if (count_next == 7'd24) begin
                    address     <= shift_next[15:0];
                    read_strobe <= command == COMMAND_READ;
                end
                if (count_next == 7'd56 && command == COMMAND_WRITE) begin
                    write_data   <= shift_next;
                    write_strobe <= 1'b1;
                end
            end

            if (finish)
                length_error <= !((command == COMMAND_WRITE && bit_count == 7'd56) ||
                                  (command == COMMAND_READ && bit_count == 7'd64));

            // Each data bit leaves right after the rising edge that ends the bit before it.
            if (!selected) begin
                spi_miso <= 1'b0;
            end else if (bit_valid && command == COMMAND_READ) begin
                if (count_next == 7'd32) begin
                    spi_miso   <= read_value[31];
                    miso_shift <= {read_value[30:0], 1'b0};
                end else if (count_next > 7'd32 && count_next < 7'd64) begin
                    spi_miso   <= miso_shift[31];
                    miso_shift <= {miso_shift[30:0], 1'b0};
                end else begin
                    spi_miso <= 1'b0;
                end
            end
        end

    // STATUS INPUTS
    // Taps and rotations have one synchronizer stage here. The fetch loads read_value, the
    // second stage, five cycles after it sets the address, so only the read multiplexer lies
    // between the two.
    reg [5:0]   aligned_meta, aligned_sync;
    reg [125:0] taps_meta;
    reg [71:0]  rotations_meta;
    reg [1:0]   table_ack_sync;
    reg [1:0]   rank_ack_sync;

    always @(posedge clk_ctrl) begin
        aligned_meta   <= link_aligned;
        aligned_sync   <= aligned_meta;
        taps_meta      <= link_taps;
        rotations_meta <= link_rotations;
        table_ack_sync <= {table_ack_sync[0], table_commit_acknowledge};
        rank_ack_sync  <= {rank_ack_sync[0], rank_write_acknowledge};
    end

    // REGISTERS
    reg [2:0]   reset_request_bits;
    reg         force_local_bit;
    reg         refused;
    reg         bus_error;
    reg         blocked;
    reg [7:0]   edge_left_value;
    reg [7:0]   edge_right_value;
    reg [3:0]   eta_region_value;
    reg         sector_parity_value;
    reg [2:0]   table_select;
    reg [7:0]   table_address;
    reg [159:0] table_data;
    reg         commit_valid;
    reg [3:0]   commit_label;
    reg [15:0]  commit_count;
    reg [21:0]  rank_address;
    reg [17:0]  rank_data;
    reg         rank_valid;
    reg [15:0]  rank_count;
    reg [10:0]  post_trigger;
    reg [10:0]  spy_address;

    assign reset_request        = reset_request_bits;
    assign force_local          = force_local_bit;
    assign table_commit_select  = table_select;
    assign table_commit_address = table_address;
    assign table_commit_data    = table_data[143:0];
    assign rank_write_address   = rank_address;
    assign rank_write_data      = rank_data;
    assign spy_post_trigger     = post_trigger;
    assign spy_read_entry       = spy_address;

    wire table_pending = table_commit_request | table_ack_sync[1];
    wire rank_pending  = rank_write_request | rank_ack_sync[1];

    assign rank_write_pending = rank_pending;

    // A domain counts as in reset from the sequencer's request until its release, so an
    // access in the first cycle after the release is served.
    wire write_refused = |(address_domain(address) & reset_held) ||
                         (address == ADDRESS_CONTROL && |write_data[9:8] && reset_held[0]);

    wire table_staging = address >= ADDRESS_TABLE_SELECT && address <= ADDRESS_TABLE_COMMIT;
    wire rank_staging  = address >= ADDRESS_RANK_ADDRESS && address <= ADDRESS_RANK_COMMIT;

    // READ FETCH
    reg [15:0] fetch_address;
    reg [2:0]  fetch_count;
    reg        fetch_zero;
    reg        counter_pending;
    reg [31:0] counter_read_value;

    wire read_is_window  = address >= ADDRESS_WINDOW_FIRST && address <= ADDRESS_WINDOW_LAST;
    wire read_is_counter = address >= ADDRESS_COUNTER_FIRST && address <= ADDRESS_COUNTER_LAST;
    wire read_refused    = |(address_domain(address) & reset_held);
    wire read_blocked    = read_is_window && !spy_read_allowed;

    assign spy_read_word = fetch_address[3:0];

    wire [2:0] link_index       = fetch_address[3:1];
    wire [2:0] fetch_table_word = fetch_address[2:0] - 3'd2;
    wire [2:0] write_table_word = address[2:0] - 3'd2;
    wire [31:0] table_word_mask = write_table_word == 3'd4 ? 32'h0000_FFFF : 32'hFFFF_FFFF;   // TABLE_DATA4 holds bits 143:128 only

    reg [31:0] read_mux;

    always @* begin
        read_mux = 32'd0;
        case (fetch_address)
            ADDRESS_ID:              read_mux = {16'h4D54, 8'h01, variant_code};
            ADDRESS_CONTROL:         read_mux = {27'd0, force_local_bit, reset_request_bits, 1'b0};
            ADDRESS_STATUS:          read_mux = {4'd0, sequencer_state, 5'd0, reset_held, 5'd0,
                                                 blocked, bus_error, refused, 1'b0, rank_pending,
                                                 table_pending, output_running, &aligned_sync,
                                                 local_reference, link_pll_locked, machine_clock_present};
            ADDRESS_CONFIG:          read_mux = {11'd0, sector_parity_value, eta_region_value,
                                                 edge_right_value, edge_left_value};
            ADDRESS_COMMIT_STATUS:   read_mux = {commit_count, 7'd0, commit_valid, 4'd0, commit_label};
            ADDRESS_RANK_STATUS:     read_mux = {rank_count, 7'd0, rank_valid, 8'd0};
            ADDRESS_CLOCK_LOSSES:    read_mux = {16'd0, clock_losses};
            ADDRESS_CLOCK_RELOCKS:   read_mux = {16'd0, clock_relocks};
            ADDRESS_LOCK_RETRIES:    read_mux = {16'd0, lock_retries};
            ADDRESS_DIVIDER_RETRIES: read_mux = {16'd0, divider_retries};
            ADDRESS_TABLE_SELECT:    read_mux = {29'd0, table_select};
            ADDRESS_TABLE_ADDRESS:   read_mux = {24'd0, table_address};
            ADDRESS_RANK_ADDRESS:    read_mux = {10'd0, rank_address};
            ADDRESS_RANK_DATA:       read_mux = {14'd0, rank_data};
            ADDRESS_SPY_CONTROL:     read_mux = {21'd0, post_trigger};
            ADDRESS_SPY_STATUS:      read_mux = {12'd0, spy_triggered, spy_wrapped, spy_stopped,
                                                 spy_capturing, 5'd0, spy_pointer};
            ADDRESS_SPY_ADDRESS:     read_mux = {21'd0, spy_address};
            ADDRESS_SPY_LAST_COUNT:  read_mux = {16'd0, spy_last_count};
            default: begin
                if (fetch_address >= ADDRESS_TABLE_DATA0 && fetch_address <= ADDRESS_TABLE_DATA4)
                    read_mux = table_data[fetch_table_word * 32 +: 32];
                else if (fetch_address >= ADDRESS_LINK_FIRST && fetch_address <= ADDRESS_LINK_LAST)
                    read_mux = fetch_address[0] ?
                        {aligned_sync[link_index], 19'd0, rotations_meta[link_index * 12 +: 12]} :
                        {11'd0, taps_meta[link_index * 21 +: 21]};
                else if (fetch_address >= ADDRESS_COUNTER_FIRST && fetch_address <= ADDRESS_COUNTER_LAST)
                    read_mux = counter_read_value;
                else if (fetch_address >= ADDRESS_WINDOW_FIRST && fetch_address <= ADDRESS_WINDOW_LAST)
                    read_mux = spy_read_data;
            end
        endcase
    end

    // COUNTERS
    // One pass over the 48 counters takes about a microsecond and adds the change of each
    // synchronized Gray count, which stays below 256 at one count per crossing. A source
    // restarts from zero in its domain reset. Its first synchronizer stage is held from the
    // cycle in which the reset is requested until the reset is no longer seen, so the counts
    // made before the reset are still added, and the first pass after it counts from zero.
    // The second stage follows the counter multiplexer and takes only the counter that the
    // scan reads next, with a flag that says whether its first stage was live. The control
    // reset marks every source as restarted, because it holds every domain while the first
    // stage keeps the samples from before it.
    reg [31:0]  counter_memory [0:63];
    reg [7:0]   counter_last   [0:47];
    reg [383:0] counters_held;
    reg [7:0]   counter_sample;
    reg         sample_live;
    reg [47:0]  restart;
    reg [2:0]   held_last;
    reg [2:0]   frozen_last;
    reg [31:0]  counter_data;
    reg [5:0]   scan_index;
    reg         clearing;
    reg         write_back;
    reg         clear_back;
    reg         spi_back;
    reg [5:0]   back_index;
    reg [7:0]   back_delta;

    wire [2:0] frozen = held_last | reset_seen;

    always @(posedge clk_ctrl) begin
        held_last   <= reset_held;
        frozen_last <= frozen;
    end

    // The first stage opens only with the freeze, because reset_held can fall in the same
    // cycle as reset_seen, and a count taken a cycle before the freeze ends would be added
    // as a step from the count before the reset.
    genvar counter;
    generate
        for (counter = 0; counter < 48; counter = counter + 1) begin : counter_sync
            localparam [2:0] DOMAIN = counter_domain(counter);
            always @(posedge clk_ctrl)
                if (!(|((reset_held | frozen) & DOMAIN)))
                    counters_held[8 * counter +: 8] <= link_counters[8 * counter +: 8];
        end
    endgenerate

    wire [5:0] counter_index   = fetch_address[5:0];
    wire       counter_granted = counter_pending && !(write_back && back_index == counter_index);
    wire [5:0] memory_index    = counter_granted ? counter_index : scan_index;
    wire [5:0] sample_index    = ctrl_reset || scan_index == 6'd47 ? 6'd0 : scan_index + 6'd1;
    wire [7:0] binary_now      = gray_to_binary(counter_sample);
    wire       source_frozen   = |((frozen | frozen_last) & counter_domain(scan_index));
    wire       from_zero       = restart[scan_index] && sample_live && !source_frozen;

    always @(posedge clk_ctrl)
        if (ctrl_reset || !counter_granted) begin
            counter_sample <= counters_held[sample_index * 8 +: 8];
            sample_live    <= !(|((frozen | frozen_last) & counter_domain(sample_index)));
        end

    always @(posedge clk_ctrl)
        counter_data <= counter_memory[memory_index];

    always @(posedge clk_ctrl)
        if (write_back)
            counter_memory[back_index] <= clear_back ? 32'd0 : counter_data + {24'd0, back_delta};

    always @(posedge clk_ctrl)
        if (!counter_granted)
            counter_last[scan_index] <= binary_now;

    integer index;

    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            scan_index <= 6'd0;
            clearing   <= 1'b1;
            write_back <= 1'b0;
            spi_back   <= 1'b0;
            restart    <= {48{1'b1}};
        end else begin
            write_back <= !counter_granted;
            spi_back   <= counter_granted;
            if (!counter_granted) begin
                back_index <= scan_index;
                clear_back <= clearing;
                back_delta <= from_zero ? binary_now : binary_now - counter_last[scan_index];
                if (from_zero)
                    restart[scan_index] <= 1'b0;
                if (scan_index == 6'd47) begin
                    scan_index <= 6'd0;
                    clearing   <= 1'b0;
                end else begin
                    scan_index <= scan_index + 6'd1;
                end
            end

            // every counter of a domain restarts when its freeze begins
            for (index = 0; index < 48; index = index + 1)
                if (|(reset_held & ~held_last & counter_domain(index[5:0])))
                    restart[index] <= 1'b1;

            if (spi_back)
                counter_read_value <= counter_data;
        end

    // CONFIGURATION COPIES
    // Each domain loads its copy from a transfer register of its own through a toggle
    // handshake. A new transfer starts only once the domain has acknowledged the last one, and
    // a write or a control reset that comes meanwhile is sent after it. A copy whose clock is
    // stopped therefore still ends with the control value, however many writes it missed.
    wire config_write = write_strobe && !write_refused && address == ADDRESS_CONFIG;

    reg [15:0] word_transfer    = 16'hF010;
    reg [20:0] core_transfer    = 21'h00F010;
    reg        word_request     = 1'b0;
    reg        core_request     = 1'b0;
    reg        word_pending     = 1'b0;
    reg        core_pending     = 1'b0;
    reg [1:0]  word_loaded_sync = 2'b00;
    reg [1:0]  core_loaded_sync = 2'b00;
    reg        word_loaded      = 1'b0;
    reg        core_loaded      = 1'b0;

    wire [20:0] config_fields = {sector_parity_value, eta_region_value, edge_right_value, edge_left_value};
    wire        word_idle     = word_request == word_loaded_sync[1];
    wire        core_idle     = core_request == core_loaded_sync[1];

    always @(posedge clk_ctrl) begin
        word_loaded_sync <= {word_loaded_sync[0], word_loaded};
        core_loaded_sync <= {core_loaded_sync[0], core_loaded};

        if (ctrl_reset) begin
            word_pending <= 1'b1;
            core_pending <= 1'b1;
        end else begin
            if (word_idle && (config_write || word_pending)) begin
                word_transfer <= config_write ? write_data[15:0] : config_fields[15:0];
                word_request  <= ~word_request;
                word_pending  <= 1'b0;
            end else if (config_write) begin
                word_pending  <= 1'b1;
            end

            if (core_idle && (config_write || core_pending)) begin
                core_transfer <= config_write ? write_data[20:0] : config_fields;
                core_request  <= ~core_request;
                core_pending  <= 1'b0;
            end else if (config_write) begin
                core_pending  <= 1'b1;
            end
        end
    end

    // word domain
    reg [1:0] word_request_sync = 2'b00;

    initial begin
        edge_left  = 8'h10;
        edge_right = 8'hF0;
    end

    always @(posedge clk_word_left) begin
        word_request_sync <= {word_request_sync[0], word_request};
        if (word_request_sync[1] != word_loaded) begin
            {edge_right, edge_left} <= word_transfer;
            word_loaded             <= word_request_sync[1];
        end
    end

    // core domain
    reg [1:0] core_request_sync = 2'b00;

    initial begin
        edge_left_core  = 8'h10;
        edge_right_core = 8'hF0;
        eta_region      = 4'd0;
        sector_parity   = 1'b0;
    end

    always @(posedge clk_core) begin
        core_request_sync <= {core_request_sync[0], core_request};
        if (core_request_sync[1] != core_loaded) begin
            {sector_parity, eta_region, edge_right_core, edge_left_core} <= core_transfer;
            core_loaded <= core_request_sync[1];
        end
    end

    // REGISTER ACCESS
    always @(posedge clk_ctrl)
        if (ctrl_reset) begin
            resync               <= 1'b0;
            reset_request_bits   <= 3'd0;
            force_local_bit      <= 1'b0;
            spy_arm              <= 1'b0;
            spy_trigger          <= 1'b0;
            refused              <= 1'b0;
            bus_error            <= 1'b0;
            blocked              <= 1'b0;
            edge_left_value      <= 8'h10;
            edge_right_value     <= 8'hF0;
            eta_region_value     <= 4'd0;
            sector_parity_value  <= 1'b0;
            table_select         <= 3'd0;
            table_address        <= 8'd0;
            table_data           <= 160'd0;
            table_commit_request <= 1'b0;
            commit_valid         <= 1'b0;
            commit_label         <= 4'd0;
            commit_count         <= 16'd0;
            rank_address         <= 22'd0;
            rank_data            <= 18'd0;
            rank_write_request   <= 1'b0;
            rank_valid           <= 1'b0;
            rank_count           <= 16'd0;
            post_trigger         <= 11'd0;
            spy_address          <= 11'd0;
            fetch_address        <= 16'd0;
            fetch_count          <= 3'd0;
            fetch_zero           <= 1'b0;
            counter_pending      <= 1'b0;
            read_value           <= 32'd0;
        end else begin
            resync      <= 1'b0;
            spy_arm     <= 1'b0;
            spy_trigger <= 1'b0;

            // writes
            if (write_strobe) begin
                if (write_refused)
                    refused <= 1'b1;
                else if ((table_staging && table_pending) || (rank_staging && rank_pending) ||
                         (address == ADDRESS_TABLE_COMMIT && table_select > 3'd5) ||
                         (address == ADDRESS_CONTROL && &write_data[9:8]))
                    blocked <= 1'b1;
                else begin
                    case (address)
                        ADDRESS_CONTROL: begin
                            resync             <= write_data[0];
                            reset_request_bits <= write_data[3:1];
                            force_local_bit    <= write_data[4];
                            spy_arm            <= write_data[8];
                            spy_trigger        <= write_data[9];
                        end
                        ADDRESS_STATUS: begin
                            if (write_data[8])
                                refused <= 1'b0;
                            if (write_data[9])
                                bus_error <= 1'b0;
                            if (write_data[10])
                                blocked <= 1'b0;
                        end
                        ADDRESS_CONFIG: begin
                            edge_left_value     <= write_data[7:0];
                            edge_right_value    <= write_data[15:8];
                            eta_region_value    <= write_data[19:16];
                            sector_parity_value <= write_data[20];
                        end
                        ADDRESS_TABLE_SELECT:  table_select       <= write_data[2:0];
                        ADDRESS_TABLE_ADDRESS: table_address      <= write_data[7:0];
                        ADDRESS_TABLE_COMMIT:  table_commit_request <= 1'b1;
                        ADDRESS_RANK_ADDRESS:  rank_address       <= write_data[21:0];
                        ADDRESS_RANK_DATA:     rank_data          <= write_data[17:0];
                        ADDRESS_RANK_COMMIT:   rank_write_request <= 1'b1;
                        ADDRESS_SPY_CONTROL:   post_trigger       <= write_data[10:0];
                        ADDRESS_SPY_ADDRESS:   spy_address        <= write_data[10:0];
                        default:
                            if (address >= ADDRESS_TABLE_DATA0 && address <= ADDRESS_TABLE_DATA4)
                                table_data[write_table_word * 32 +: 32] <= write_data & table_word_mask;
                    endcase
                end
            end

            // reads
            if (read_strobe) begin
                fetch_address   <= address;
                fetch_count     <= 3'd1;
                fetch_zero      <= read_refused || read_blocked;
                counter_pending <= read_is_counter && !read_refused;
                if (read_refused)
                    refused <= 1'b1;
                else if (read_blocked)
                    blocked <= 1'b1;
            end else if (fetch_count != 3'd0) begin
                if (fetch_count == FETCH_CYCLES) begin
                    read_value  <= fetch_zero ? 32'd0 : read_mux;
                    fetch_count <= 3'd0;
                end else begin
                    fetch_count <= fetch_count + 3'd1;
                end
            end

            if (counter_granted)
                counter_pending <= 1'b0;

            if (length_error)
                bus_error <= 1'b1;

            // handshakes
            if (table_commit_request && table_ack_sync[1]) begin
                table_commit_request <= 1'b0;
                commit_valid         <= 1'b1;
                commit_label         <= table_commit_label;
                commit_count         <= table_commit_count;
            end

            if (rank_write_request && rank_ack_sync[1]) begin
                rank_write_request <= 1'b0;
                rank_valid         <= 1'b1;
                rank_count         <= rank_write_count;
            end
        end

endmodule
