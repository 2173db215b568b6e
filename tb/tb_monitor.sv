// Receiver for one output link: clock recovery from the pin edges, frame delineation by CRC.
`timescale 1ps/1ps

module tb_monitor #(
    parameter int    PAIRS = 6,
    parameter string NAME  = "S"      // S sorter, M match, L and R neighbor outputs
) (
    input wire [PAIRS-1:0] pins
);

    localparam int  WORD  = 4 * PAIRS;
    localparam int  FRAME = 3 * WORD;
    localparam real BIT   = 25000.0 / 12.0;

    int fd = 0;                 // capture file, set by the testbench
    bit show_unlocked = 1'b0;   // write the frames at the last position while unlocked
    int frames = 0;
    int bad_frames = 0;
    bit locked = 1'b0;
    logic [FRAME-1:0] last_frame;
    real last_time = 0.0;       // first-bit time of the last good frame

    // EDGE TRACKING
    real last_edge = -1.0;

    always @(pins)
        last_edge = $realtime;

    // CRC
    function automatic bit frame_good(input logic [FRAME-1:0] frame);
        int        bits, width, top;
        logic [7:0] crc, poly;
        begin
            if (PAIRS == 3) begin
                bits = 29; width = 7; poly = 8'h09; crc = 8'h7F;
            end else begin
                bits = FRAME - 8; width = 8; poly = 8'h07; crc = 8'hFF;
            end
            top = FRAME - 1;
            for (int index = 0; index < bits; index++) begin
                bit feedback;
                feedback = crc[width - 1] ^ frame[top - index];
                crc = (crc << 1) & ((8'd1 << width) - 8'd1);
                if (feedback)
                    crc = crc ^ poly;
            end
            if (PAIRS == 3)
                frame_good = crc[6:0] == frame[6:0];
            else
                frame_good = crc == frame[7:0];
        end
    endfunction

    // The newest bit of each pair sits in bit 0 of its history.
    logic [11:0] history [PAIRS];
    real         bit_time [12];

    function automatic logic [FRAME-1:0] assemble();
        logic [FRAME-1:0] frame;
        frame = '0;
        for (int word = 0; word < 3; word++)
            for (int pair = 0; pair < PAIRS; pair++)
                for (int index = 0; index < 4; index++)
                    frame[FRAME - 1 - word * WORD - (WORD - 4 - 4 * pair) - (3 - index)] =
                        history[pair][11 - 4 * word - (3 - index)];
        return frame;
    endfunction

    // SAMPLING AND DELINEATION
    // A frame position is taken after four good CRCs twelve bits apart and dropped after three
    // bad ones in a row, so a stopped or restarting transmitter shows as unlock and relock.
    // While unlocked, the frames at the last position can be written as well.
    initial begin : sampler
        real   next_sample, boundary, error;
        longint count;
        int    phase, good_run, bad_run, candidate;
        logic [FRAME-1:0] frame;

        count = 0; good_run = 0; bad_run = 0; candidate = -1; phase = 0;
        foreach (history[pair])
            history[pair] = '0;
        wait (last_edge >= 0.0);
        next_sample = last_edge + BIT / 2.0;

        forever begin
            if (next_sample > $realtime)
                #(next_sample - $realtime);
            for (int pair = 0; pair < PAIRS; pair++)
                history[pair] = {history[pair][10:0], pins[pair]};
            for (int index = 0; index < 11; index++)
                bit_time[index] = bit_time[index + 1];
            bit_time[11] = next_sample - BIT / 2.0;
            count++;

            if (locked) begin
                if (count % 12 == phase) begin
                    frame = assemble();
                    if (frame_good(frame)) begin
                        bad_run = 0;
                        frames++;
                        last_frame = frame;
                        last_time  = bit_time[0];
                        if (fd != 0)
                            $fdisplay(fd, "F %s %0d %h", NAME, longint'(bit_time[0] + 0.5), frame);
                    end else begin
                        bad_run++;
                        bad_frames++;
                        if (fd != 0)
                            $fdisplay(fd, "BAD %s %0d %h", NAME, longint'(bit_time[0] + 0.5), frame);
                        if (bad_run == 3) begin
                            locked = 1'b0;
                            good_run = 0;
                            if (fd != 0)
                                $fdisplay(fd, "UNLOCK %s %0d", NAME, longint'($realtime));
                        end
                    end
                end
            end else begin
                frame = assemble();
                if (frame_good(frame)) begin
                    if (good_run > 0 && count % 12 == candidate)
                        good_run++;
                    else if (good_run == 0 || count % 12 != candidate) begin
                        candidate = int'(count % 12);
                        good_run = 1;
                    end
                    if (good_run == 4) begin
                        locked = 1'b1;
                        phase = candidate;
                        bad_run = 0;
                        if (fd != 0)
                            $fdisplay(fd, "LOCK %s %0d", NAME, longint'($realtime));
                        frames++;
                        last_frame = frame;
                        last_time  = bit_time[0];
                        if (fd != 0)
                            $fdisplay(fd, "F %s %0d %h", NAME, longint'(bit_time[0] + 0.5), frame);
                    end
                end else if (good_run > 0 && count % 12 == candidate) begin
                    good_run = 0;
                end
                if (!locked && show_unlocked && fd != 0 && frames > 0 && count % 12 == phase)
                    $fdisplay(fd, "UNLOCKED %s %0d %h %0d", NAME, longint'(bit_time[0] + 0.5), frame,
                              frame_good(frame));
            end

            // Snap the sampling point to mid-bit from the newest edge, which lies on a bit boundary.
            boundary = next_sample - BIT / 2.0;
            if (last_edge > boundary - BIT) begin
                error = last_edge - boundary;
                error = error - BIT * $floor(error / BIT + 0.5);
                next_sample = next_sample + BIT + error;
            end else begin
                next_sample = next_sample + BIT;
            end
        end
    end

endmodule
