// Behavioural stand-in for mtf_top that sends flagged idle frames, or replays model frames to check the testbench.
`timescale 1ps/1ps

module mtf_top #(
    parameter VARIANT = "B"
) (
    input  wire        clk_machine_p,
    input  wire        clk_osc,
    input  wire        board_reset_n,

    input  wire [11:0] station_rx_p,
    input  wire [5:0]  neighbor_rx_p,
    output reg  [5:0]  neighbor_tx_p = '0,
    output reg  [5:0]  sorter_tx_p = '0,
    output reg  [3:0]  match_tx_p = '0,

    output reg         sram_a_clk = 1'b0,
    output reg  [21:0] sram_a_addr = '0,
    inout  wire [17:0] sram_a_dq,
    output reg         sram_a_adv_ld_n = 1'b0,
    output reg         sram_a_we_n = 1'b1,
    output reg         sram_a_ce_n = 1'b1,
    output reg         sram_a_oe_n = 1'b0,
    output reg         sram_a_cke_n = 1'b0,
    output reg  [1:0]  sram_a_bw_n = 2'b11,

    output reg         sram_b_clk = 1'b0,
    output reg  [21:0] sram_b_addr = '0,
    inout  wire [17:0] sram_b_dq,
    output reg         sram_b_adv_ld_n = 1'b0,
    output reg         sram_b_we_n = 1'b1,
    output reg         sram_b_ce_n = 1'b1,
    output reg         sram_b_oe_n = 1'b0,
    output reg         sram_b_cke_n = 1'b0,
    output reg  [1:0]  sram_b_bw_n = 2'b11,

    input  wire        spi_sclk,
    input  wire        spi_cs_n,
    input  wire        spi_mosi,
    output reg         spi_miso = 1'b0
);

    localparam longint CROSSING = 25000;
    localparam int     LATENCY  = 10;        // crossings from a slot to the start of its sorter frame
    localparam longint OFFSET   = 12500;     // frame start after the machine clock edge

    // MODES
    string  replay_path = "";
    string  fault = "none";
    longint fault_at = 1500;
    bit     replay = 1'b0;

    // REPLAY FRAMES
    logic [71:0] sorter_expected [int];
    logic [47:0] match_expected  [int];
    logic [35:0] left_expected   [int];
    logic [35:0] right_expected  [int];

    initial begin
        int    fd, number;
        string line, kind, side;
        logic [71:0] value;
        void'($value$plusargs("standin_fault=%s", fault));
        void'($value$plusargs("standin_fault_at=%d", fault_at));
        if ($value$plusargs("standin_replay=%s", replay_path)) begin
            replay = 1'b1;
            fd = $fopen(replay_path, "r");
            if (fd == 0)
                $fatal(1, "stand-in: cannot open %s", replay_path);
            while ($fgets(line, fd) != 0) begin
                if ($sscanf(line, "sorter %d %h", number, value) == 2)
                    sorter_expected[number] = value;
                else if ($sscanf(line, "match %d %h", number, value) == 2)
                    match_expected[number] = value[47:0];
                else if ($sscanf(line, "ntx %s %d %h", side, number, value) == 3) begin
                    if (side == "L")
                        left_expected[number] = value[35:0];
                    else
                        right_expected[number] = value[35:0];
                end
            end
            $fclose(fd);
        end
    end

    // CRC
    function automatic logic [7:0] crc8(input logic [63:0] body, input int bits);
        logic [7:0] crc;
        crc = 8'hFF;
        for (int index = bits - 1; index >= 0; index--) begin
            bit feedback;
            feedback = crc[7] ^ body[index];
            crc = {crc[6:0], 1'b0};
            if (feedback)
                crc = crc ^ 8'h07;
        end
        return crc;
    endfunction

    function automatic logic [6:0] crc7(input logic [28:0] body);
        logic [6:0] crc;
        crc = 7'h7F;
        for (int index = 28; index >= 0; index--) begin
            bit feedback;
            feedback = crc[6] ^ body[index];
            crc = {crc[5:0], 1'b0};
            if (feedback)
                crc = crc ^ 7'h09;
        end
        return crc;
    endfunction

    function automatic logic [71:0] sorter_idle(input int label, input bit flagged);
        logic [63:0] body;
        body = {23'd0, flagged, 24'd0, 7'd0, 2'(label), flagged ? 3'b111 : 3'b101, 4'(label)};
        return {body, crc8(body, 64)};
    endfunction

    function automatic logic [47:0] match_idle(input int label, input bit flagged);
        logic [39:0] body;
        body = flagged ? {36'h555AAA555, 4'(label)} : {36'hAAA555AAA, 4'(label)};
        return {body, crc8({24'd0, body}, 40)};
    endfunction

    function automatic logic [35:0] station_idle(input int label, input bit flagged);
        logic [28:0] body;
        body = flagged ? {2'd3, 2'd0, 12'hDAD, 5'h19, 3'd0, 4'(label), 1'b0}
                       : {2'd3, 2'd0, 12'hED9, 5'h13, 3'd6, 4'(label), 1'b0};
        return {body, crc7(body)};
    endfunction

    // CROSSINGS
    // The case slot of each crossing is read from the testbench, which only a bring-up stand-in may do.
    longint crossing = -1;
    int     slot_of [64];
    bit     running = 1'b0;
    event   frame_event;

    always @(posedge clk_machine_p) begin
        crossing = crossing + 1;
        -> frame_event;
    end

    always @(negedge clk_machine_p)
        if (crossing >= 0)
            slot_of[crossing % 64] = $root.tb_top.play_slot;

    always @(posedge clk_machine_p)
        running = replay && crossing > 200 && board_reset_n;

    // SERIALIZERS
    function automatic logic [11:0] lane(input logic [71:0] frame, input int width, input int pair);
        logic [11:0] bits;
        for (int word = 0; word < 3; word++)
            for (int index = 0; index < 4; index++)
                bits[11 - 4 * word - index] = frame[3 * width - 1 - word * width - (width - 4 - 4 * pair) - index];
        return bits;
    endfunction

    longint shift_ps = 0;
    int     data_frames = 0;
    longint      queue_start [$];
    logic [71:0] queue_sorter [$], queue_match [$], queue_left [$], queue_right [$];
    event        queue_event;

    initial begin : emit
        forever begin
            longint      start;
            logic [71:0] sorter, match, left, right;
            if (queue_start.size() == 0)
                @(queue_event);
            if (queue_start.size() == 0)
                continue;
            start  = queue_start.pop_front();
            sorter = queue_sorter.pop_front();
            match  = queue_match.pop_front();
            left   = queue_left.pop_front();
            right  = queue_right.pop_front();
            for (int index = 0; index < 12; index++) begin
                longint due;
                due = start + (index * CROSSING) / 12;
                if (due > $time)
                    #(due - $time);
                for (int pair = 0; pair < 6; pair++)
                    sorter_tx_p[pair] = lane(sorter, 24, pair)[11 - index];
                for (int pair = 0; pair < 4; pair++)
                    match_tx_p[pair] = lane(match, 16, pair)[11 - index];
                for (int pair = 0; pair < 3; pair++) begin
                    neighbor_tx_p[pair]     = lane(left, 12, pair)[11 - index];
                    neighbor_tx_p[3 + pair] = lane(right, 12, pair)[11 - index];
                end
            end
        end
    end

    initial begin : transmit
        forever begin
            logic [71:0] sorter, match, left, right;
            longint      start, pass, slot, send_slot;
            @(frame_event);
            start = $time + OFFSET + shift_ps;
            pass  = crossing - LATENCY;
            slot  = pass >= 0 ? slot_of[pass % 64] : -1;
            sorter = sorter_idle(int'(pass & 15), !running);
            match  = {24'd0, match_idle(int'(pass & 15), !running)};
            if (running && slot >= 0 && sorter_expected.exists(int'(slot))) begin
                sorter = sorter_expected[int'(slot)];
                match  = {24'd0, match_expected[int'(slot)]};
                data_frames++;
                if (fault == "frame" && data_frames == 300) begin
                    sorter[40] = ~sorter[40];
                    sorter[7:0] = crc8(sorter[71:8], 64);
                end
            end
            if (fault == "latency" && crossing == fault_at)
                shift_ps = 2083;

            send_slot = crossing > 0 ? slot_of[(crossing - 1) % 64] : -1;
            left  = {36'd0, station_idle(int'((crossing - 1) & 15), !running)};
            right = left;
            if (running && send_slot >= 0 && left_expected.exists(int'(send_slot)))
                left = {36'd0, left_expected[int'(send_slot)]};
            if (running && send_slot >= 0 && right_expected.exists(int'(send_slot)))
                right = {36'd0, right_expected[int'(send_slot)]};

            queue_start.push_back(start);
            queue_sorter.push_back(sorter);
            queue_match.push_back(match);
            queue_left.push_back(left);
            queue_right.push_back(right);
            -> queue_event;
        end
    end

    // SRAM TRAFFIC
    // Two reads of SRAM A and one of SRAM B per crossing at word rate, and a write in slot 2 when a
    // rank commit is staged. Pins change at the falling SRAM clock edge, half a cycle before the
    // SRAM takes them. Write data is driven from the falling edge before the second edge after its
    // address up to that edge, which keeps it clear of the SRAM's turn-off time.
    logic [17:0] write_data = '0;
    logic        write_drive = 1'b0;
    logic        contention_drive = 1'b0;
    logic [21:0] rank_address = '0;
    logic [17:0] rank_data = '0;
    bit          rank_request = 1'b0;
    bit          write_crossing = 1'b0;
    int          write_countdown = 0;

    assign sram_a_dq = (write_drive || contention_drive) ? write_data : 18'bz;
    assign sram_b_dq = write_drive ? write_data : 18'bz;

    task automatic set_up(input int phase);
        sram_a_adv_ld_n = 1'b0;
        sram_b_adv_ld_n = 1'b0;
        sram_a_we_n = 1'b1;
        sram_b_we_n = 1'b1;
        sram_a_bw_n = 2'b11;
        sram_b_bw_n = 2'b11;
        sram_a_ce_n = 1'b0;
        sram_b_ce_n = phase != 0;
        sram_a_addr = 22'((crossing * 7 + phase) * 1237);
        sram_b_addr = 22'(crossing * 5 + 3);
        if (phase == 2) begin
            sram_a_ce_n = !write_crossing;
            sram_b_ce_n = !write_crossing;
            sram_a_we_n = !write_crossing;
            sram_b_we_n = !write_crossing;
            sram_a_bw_n = {2{!write_crossing}};
            sram_b_bw_n = {2{!write_crossing}};
            sram_a_addr = rank_address;
            sram_b_addr = rank_address;
            write_data  = rank_data;
            if (write_crossing) begin
                write_countdown = 2;
                rank_request = 1'b0;
            end
        end
    endtask

    initial begin : word_clock
        wait (crossing >= 0);
        forever begin
            @(posedge clk_machine_p);
            write_crossing = rank_request;
            for (int phase = 0; phase < 3; phase++) begin
                sram_a_clk = 1'b1;
                sram_b_clk = 1'b1;
                write_drive = 1'b0;
                contention_drive = fault == "contention" && crossing == fault_at && phase == 1;
                #(CROSSING / 6);
                sram_a_clk = 1'b0;
                sram_b_clk = 1'b0;
                contention_drive = 1'b0;
                write_drive = write_countdown == 1;
                if (write_countdown > 0)
                    write_countdown--;
                set_up((phase + 1) % 3);
                if (phase < 2)
                    #(CROSSING / 6);
            end
        end
    end

    // SPI
    // Register map subset: ID, CONTROL, STATUS, CONFIG, COMMIT_STATUS, RANK_STATUS and the staging
    // registers. Commits are acknowledged at once.
    logic [63:0] shift = '0;
    int          count = 0;
    logic [31:0] config_value = 32'h0000F010;
    logic [31:0] commit_status = '0, rank_status = '0;
    logic [31:0] read_value;

    always @(negedge spi_cs_n)
        count = 0;

    always @(posedge spi_sclk) begin
        if (!spi_cs_n && board_reset_n) begin
            shift = {shift[62:0], spi_mosi};
            count++;
            if (count == 24 && shift[23:16] == 8'h03) begin
                case (shift[15:0])
                    16'h0000: read_value = {24'h4D5401, VARIANT == "A" ? 8'h0A : 8'h0B};
                    16'h0002: read_value = {27'd0, running, running, 3'b011};
                    16'h0003: read_value = config_value;
                    16'h0004: read_value = commit_status;
                    16'h0005: read_value = rank_status;
                    default:  read_value = 32'd0;
                endcase
            end
            if (count == 56 && shift[55:48] == 8'h02) begin
                case (shift[47:32])
                    16'h0003: config_value = shift[31:0];
                    16'h0017: commit_status = {16'(crossing - 8), 7'd0, 1'b1, 4'd0, 4'(crossing - 8)};
                    16'h0018: rank_address = shift[21:0];
                    16'h0019: rank_data = shift[17:0];
                    16'h001A: begin
                        rank_request = 1'b1;
                        rank_status = {16'(crossing + 10), 7'd0, 1'b1, 8'd0};
                    end
                    default: ;
                endcase
            end
        end
    end

    always @(negedge spi_sclk)
        if (!spi_cs_n && count >= 32 && count < 64)
            spi_miso = read_value[63 - count];
        else
            spi_miso = 1'b0;

endmodule
