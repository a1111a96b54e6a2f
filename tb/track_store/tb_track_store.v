`timescale 1ns / 1ps
// Testbench of track_store against a transaction model of the store rules
module tb_track_store;

    parameter SLOTS = 256;
    parameter SEED = 7;

    `define DRIVER_FAIL(message) begin driver_errors = driver_errors + 1; if (driver_errors - driver_base <= 12) $display message; end
    `define MONITOR_FAIL(message) begin monitor_errors = monitor_errors + 1; if (monitor_errors - monitor_base <= 12) $display message; end
    `define READER_FAIL(message) begin reader_errors = reader_errors + 1; if (reader_errors - reader_base <= 12) $display message; end

    reg clk = 0;
    always #5 clk = !clk;

    reg rst = 1;

    // Device under test
    reg         obs_valid = 0;
    wire        obs_ready;
    reg  [15:0] obs_slot = 0;
    reg  [4:0]  obs_generation = 0;
    reg  [7:0]  obs_frame = 0;
    reg  [7:0]  obs_camera = 0;
    reg  [23:0] obs_x = 0;
    reg  [23:0] obs_y = 0;
    reg         batch_valid = 0;
    wire        batch_ready;
    reg         batch_header = 0;
    reg  [7:0]  batch_frame = 0;
    reg  [15:0] batch_slot = 0;
    reg  [4:0]  batch_generation = 0;
    reg         batch_last = 0;
    reg         batch_cut = 0;
    reg  [7:0]  live_first = 0;
    reg  [4:0]  live_count = 0;
    reg         free_valid = 0;
    wire        free_ready;
    reg  [7:0]  free_frame = 0;
    wire [1:0]  buffer_full;
    wire        head_buffer;
    wire [15:0] buffer_frame;
    wire [13:0] buffer_tracks;
    reg         read_enable = 0;
    reg         read_buffer = 0;
    reg  [6:0]  read_track = 0;
    reg  [3:0]  read_index = 0;
    wire        read_valid;
    wire [71:0] read_data;
    reg         buffer_release = 0;
    wire [95:0] count_gray;

    track_store #(.SLOTS(SLOTS)) dut (
        .clk(clk), .rst(rst),
        .obs_valid(obs_valid), .obs_ready(obs_ready), .obs_slot(obs_slot),
        .obs_generation(obs_generation), .obs_frame(obs_frame), .obs_camera(obs_camera),
        .obs_x(obs_x), .obs_y(obs_y),
        .batch_valid(batch_valid), .batch_ready(batch_ready), .batch_header(batch_header),
        .batch_frame(batch_frame), .batch_slot(batch_slot), .batch_generation(batch_generation),
        .batch_last(batch_last), .batch_cut(batch_cut),
        .live_first(live_first), .live_count(live_count),
        .free_valid(free_valid), .free_ready(free_ready), .free_frame(free_frame),
        .buffer_full(buffer_full), .head_buffer(head_buffer), .buffer_frame(buffer_frame),
        .buffer_tracks(buffer_tracks),
        .read_enable(read_enable), .read_buffer(read_buffer), .read_track(read_track),
        .read_index(read_index), .read_valid(read_valid), .read_data(read_data),
        .buffer_release(buffer_release), .count_gray(count_gray));

    // Results
    integer passed = 0;
    integer failed = 0;
    integer driver_errors = 0;
    integer monitor_errors = 0;
    integer reader_errors = 0;
    integer driver_base = 0;
    integer monitor_base = 0;
    integer reader_base = 0;
    integer cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    task start_case;
        begin
            driver_base = driver_errors;
            monitor_base = monitor_errors;
            reader_base = reader_errors;
        end
    endtask

    task end_case(input [8*40-1:0] name);
        integer errors;
        begin
            errors = (driver_errors - driver_base) + (monitor_errors - monitor_base) + (reader_errors - reader_base);
            if (errors == 0) begin
                passed = passed + 1;
                $display("PASS %0s", name);
            end else begin
                failed = failed + 1;
                $display("FAIL %0s (%0d mismatches)", name, errors);
            end
        end
    endtask

    // Random numbers, one xorshift stream for the driver and one for the reader
    reg [31:0] driver_random = 32'h2545_F491 ^ SEED;
    reg [31:0] reader_random = 32'h9E37_79B9 ^ SEED;

    function integer urand(input integer n);
        begin
            driver_random = driver_random ^ (driver_random << 13);
            driver_random = driver_random ^ (driver_random >> 17);
            driver_random = driver_random ^ (driver_random << 5);
            urand = (n > 0) ? ((driver_random & 32'h7FFF_FFFF) % n) : 0;
        end
    endfunction

    function integer reader_urand(input integer n);
        begin
            reader_random = reader_random ^ (reader_random << 13);
            reader_random = reader_random ^ (reader_random >> 17);
            reader_random = reader_random ^ (reader_random << 5);
            reader_urand = (n > 0) ? ((reader_random & 32'h7FFF_FFFF) % n) : 0;
        end
    endfunction

    function [15:0] gray_to_binary(input [15:0] gray);
        integer i;
        begin
            gray_to_binary[15] = gray[15];
            for (i = 14; i >= 0; i = i - 1)
                gray_to_binary[i] = gray_to_binary[i + 1] ^ gray[i];
        end
    endfunction

    // Model of the slot table and the counters
    reg [4:0]  slot_gen    [0:SLOTS-1];
    reg [4:0]  slot_count  [0:SLOTS-1];
    reg [7:0]  slot_first  [0:SLOTS-1];
    reg [71:0] slot_record    [0:SLOTS*16-1];
    reg        slot_listed [0:SLOTS-1];
    reg        walk_set [0:SLOTS-1];
    reg        pick_used [0:SLOTS-1];
    integer count_not_live, count_dropped, count_cut, count_overflow, count_malformed, count_expired;
    integer walk_set_size = 0;

    // Expected finished buffers, a ring of four batches
    reg [71:0] expect_word   [0:4*96*16-1];
    reg [4:0]  expect_length    [0:4*96-1];
    reg [7:0]  expect_frame  [0:3];
    reg        expect_buffer [0:3];
    reg        last_fill = 1;
    integer    expect_tracks [0:3];
    integer    ring_tail = 0;
    integer    batch_pos = 0;

    // Batch bookkeeping of the driver
    integer headers_accepted = 0;
    integer cuts_done = 0;
    integer cut_wait_until = 0;
    integer header_wait = 0;
    integer buffer_waits = 0;
    integer header_cycle = 0;
    integer previous_open = 0;
    integer early_headers = 0;
    integer obs_cycle = 0;
    reg     obs_model_on = 1;
    reg     pace_counters = 1;
    integer counted_cycle [0:5];
    integer counted_next = 0;

    // Entry lists for send_list
    reg [15:0] list_slot [0:299];
    reg [4:0]  list_gen  [0:299];
    integer    list_length = 0;

    // Reader and monitor state shared with the driver
    integer ring_head = 0;
    integer releases = 0;
    integer release_cycle = 0;
    integer full_rises = 0;
    integer full_rise_cycle = 0;
    integer since_reset = 0;
    integer walk_start = 0;
    integer walk_length = 0;
    integer walks_done = 0;
    reg     walk_running = 0;
    reg     expect_obs_ready = 0;
    integer reader_gap = 2;
    integer reader_hold_max = 16;
    reg     reader_release_enable = 1;
    integer stray_request = 0;
    integer stray_done = 0;

    task model_reset;
        integer s;
        begin
            for (s = 0; s < SLOTS; s = s + 1) begin
                slot_count[s] = 0;
                slot_gen[s] = 0;
                slot_first[s] = 0;
                slot_listed[s] = 0;
                walk_set[s] = 0;
                pick_used[s] = 0;
            end
            walk_set_size = 0;
            count_not_live = 0;
            count_dropped = 0;
            count_cut = 0;
            count_overflow = 0;
            count_malformed = 0;
            count_expired = 0;
            ring_tail = 0;
            last_fill = 1;
            batch_pos = 0;
            for (s = 0; s < 6; s = s + 1)
                counted_cycle[s] = -100;
            headers_accepted = 0;
            cuts_done = 0;
            cut_wait_until = 0;
        end
    endtask

    function live(input [7:0] frame);
        reg [7:0] age;
        begin
            age = frame - live_first;
            live = age < live_count;
        end
    endfunction

    task model_obs(input [15:0] slot, input [4:0] generation, input [7:0] frame, input [7:0] camera,
                   input [23:0] x, input [23:0] y);
        reg [71:0] record;
        integer s;
        begin
            s = slot;
            record = {x, frame, camera[1:0], 2'b00, y, 5'd0, 7'd0};
            if (slot >= SLOTS || camera > 3)
                count_malformed = count_malformed + 1;
            else if (!live(frame))
                count_not_live = count_not_live + 1;
            else if (slot_count[s] == 0 || generation != slot_gen[s]) begin
                slot_record[s * 16] = record;
                slot_count[s] = 1;
                slot_gen[s] = generation;
                slot_first[s] = frame;
            end else if (slot_count[s] == 16)
                count_overflow = count_overflow + 1;
            else begin
                slot_record[s * 16 + slot_count[s]] = record;
                slot_count[s] = slot_count[s] + 1;
            end
        end
    endtask

    task model_entry(input [15:0] slot, input [4:0] generation);
        integer s, r, t, i, position;
        reg [71:0] word;
        begin
            s = slot;
            r = ring_tail % 4;
            position = batch_pos;
            batch_pos = batch_pos + 1;
            if (position >= 255)
                ;
            else if (slot >= SLOTS)
                count_dropped = count_dropped + 1;
            else if (slot_listed[s])
                count_dropped = count_dropped + 1;
            else begin
                slot_listed[s] = 1;
                if (position >= 96) begin
                    count_cut = count_cut + 1;
                    slot_count[s] = 0;
                end else if (slot_count[s] == 0 || generation != slot_gen[s])
                    count_dropped = count_dropped + 1;
                else begin
                    t = expect_tracks[r];
                    expect_length[r * 96 + t] = slot_count[s];
                    for (i = 0; i < slot_count[s]; i = i + 1) begin
                        word = slot_record[s * 16 + i];
                        word[11:7] = slot_count[s];
                        expect_word[(r * 96 + t) * 16 + i] = word;
                    end
                    expect_tracks[r] = t + 1;
                    slot_count[s] = 0;
                end
            end
        end
    endtask

    task clear_listed;
        integer s;
        begin
            for (s = 0; s < SLOTS; s = s + 1)
                slot_listed[s] = 0;
        end
    endtask

    task model_walk(input [7:0] frame);
        integer s;
        begin
            walk_set_size = 0;
            for (s = 0; s < SLOTS; s = s + 1) begin
                walk_set[s] = 0;
                if (slot_count[s] != 0 && slot_first[s] == frame) begin
                    slot_count[s] = 0;
                    walk_set[s] = 1;
                    walk_set_size = walk_set_size + 1;
                    count_expired = count_expired + 1;
                end
            end
        end
    endtask

    function walk_blocked(input [15:0] slot);
        begin
            walk_blocked = 0;
            if (slot < SLOTS)
                walk_blocked = walk_running && walk_set[slot];
        end
    endfunction

    // Buffers claimed and not yet given back (released, or freed by a cut batch)
    function integer buffers_busy(input integer unused);
        buffers_busy = headers_accepted - cuts_done - releases;
    endfunction

    // Stream drivers: each starts at a falling edge and returns at the falling edge after its transfer
    task idle(input integer cycles);
        begin
            obs_valid = 0;
            batch_valid = 0;
            batch_header = 0;
            batch_last = 0;
            batch_cut = 0;
            repeat (cycles) @(negedge clk);
        end
    endtask

    // An observation counter steps once in three cycles behind a backlog of seven, so at most six
    // counted observations are sent in any 24 cycles.
    function obs_counted(input [15:0] slot, input [4:0] generation, input [7:0] frame, input [7:0] camera);
        begin
            if (slot >= SLOTS || camera > 3 || !live(frame))
                obs_counted = 1;
            else
                obs_counted = slot_count[slot] == 16 && generation == slot_gen[slot];
        end
    endfunction

    task send_obs(input [15:0] slot, input [4:0] generation, input [7:0] frame, input [7:0] camera,
                  input [23:0] x, input [23:0] y);
        integer guard;
        reg counted;
        begin
            counted = obs_model_on && pace_counters && obs_counted(slot, generation, frame, camera);
            if (counted && cycle < counted_cycle[counted_next] + 24) begin
                idle(0);
                while (cycle < counted_cycle[counted_next] + 24)
                    @(negedge clk);
            end
            batch_valid = 0;
            obs_valid = 1;
            obs_slot = slot;
            obs_generation = generation;
            obs_frame = frame;
            obs_camera = camera;
            obs_x = x;
            obs_y = y;
            #1;
            guard = 0;
            while (!obs_ready && guard < 200000) begin
                @(negedge clk);
                #1;
                guard = guard + 1;
            end
            if (!obs_ready)
                `DRIVER_FAIL(("  [%0d] observation of slot %0d never taken", cycle, slot))
            obs_cycle = cycle;
            if (counted) begin
                counted_cycle[counted_next] = cycle;
                counted_next = (counted_next + 1) % 6;
            end
            if (obs_model_on)
                model_obs(slot, generation, frame, camera, x, y);
            @(negedge clk);
            obs_valid = 0;
        end
    endtask

    task obs(input [15:0] slot, input [4:0] generation, input [7:0] frame);
        begin
            send_obs(slot, generation, frame, urand(4), urand(32'h0100_0000), urand(32'h0100_0000));
        end
    endtask

    task send_header(input [7:0] frame, input last);
        integer r;
        begin
            obs_valid = 0;
            batch_valid = 1;
            batch_header = 1;
            batch_frame = frame;
            batch_slot = urand(65536);
            batch_generation = urand(32);
            batch_last = last;
            batch_cut = 0;
            #1;
            header_wait = 0;
            while (!batch_ready && header_wait < 200000) begin
                @(negedge clk);
                #1;
                header_wait = header_wait + 1;
            end
            if (!batch_ready)
                `DRIVER_FAIL(("  [%0d] batch header never taken", cycle))
            if (buffers_busy(0) >= 2)
                `DRIVER_FAIL(("  [%0d] batch header taken while both buffers hold batches", cycle))
            if (header_wait > 0 && buffers_busy(0) == 1 && releases > 0 && release_cycle >= cycle - 3)
                buffer_waits = buffer_waits + 1;
            header_cycle = cycle;
            previous_open = headers_accepted - cuts_done - full_rises;
            headers_accepted = headers_accepted + 1;
            // buffers fill in turn, and a cut batch leaves the turn where it was
            r = ring_tail % 4;
            expect_buffer[r] = !last_fill;
            expect_frame[r] = frame;
            expect_tracks[r] = 0;
            batch_pos = 0;
            if (last) begin
                last_fill = expect_buffer[r];
                ring_tail = ring_tail + 1;
            end
            @(negedge clk);
            batch_valid = 0;
            batch_header = 0;
            batch_last = 0;
            // the previous buffer is shown full one cycle after its copy ends
            if (previous_open > 0) begin
                early_headers = early_headers + 1;
                repeat (2) @(negedge clk);
                if (headers_accepted - 1 - cuts_done - full_rises > 0)
                    `DRIVER_FAIL(("  [%0d] batch header taken before the previous copy had finished", header_cycle))
            end
        end
    endtask

    task send_entry(input [15:0] slot, input [4:0] generation, input last);
        integer guard;
        begin
            obs_valid = 0;
            batch_valid = 1;
            batch_header = 0;
            batch_frame = urand(256);
            batch_slot = slot;
            batch_generation = generation;
            batch_last = last;
            batch_cut = 0;
            #1;
            if (!batch_ready) begin
                `DRIVER_FAIL(("  [%0d] batch entry for slot %0d not taken at once", cycle, slot))
                guard = 0;
                while (!batch_ready && guard < 200000) begin
                    @(negedge clk);
                    #1;
                    guard = guard + 1;
                end
            end
            model_entry(slot, generation);
            if (last) begin
                last_fill = expect_buffer[ring_tail % 4];
                ring_tail = ring_tail + 1;
                clear_listed;
            end
            @(negedge clk);
            batch_valid = 0;
            batch_last = 0;
        end
    endtask

    task send_cut_end;
        begin
            obs_valid = 0;
            batch_valid = 1;
            batch_header = 0;
            batch_slot = urand(65536);
            batch_generation = urand(32);
            batch_last = 1;
            batch_cut = 1;
            #1;
            if (!batch_ready)
                `DRIVER_FAIL(("  [%0d] cut transfer not taken at once", cycle))
            while (!batch_ready)
                @(negedge clk);
            cuts_done = cuts_done + 1;
            cut_wait_until = cycle + 24 * batch_pos + 40;
            clear_listed;
            @(negedge clk);
            batch_valid = 0;
            batch_last = 0;
            batch_cut = 0;
        end
    endtask

    // Send list_slot/list_gen as one batch, with random gaps between entries if asked
    task send_list(input [7:0] frame, input gaps, input cut_end);
        integer i;
        begin
            send_header(frame, list_length == 0 && !cut_end);
            for (i = 0; i < list_length; i = i + 1) begin
                if (gaps && urand(3) == 0)
                    idle(urand(3));
                send_entry(list_slot[i], list_gen[i], i == list_length - 1 && !cut_end);
            end
            if (cut_end)
                send_cut_end;
        end
    endtask

    task list_add(input [15:0] slot, input [4:0] generation);
        begin
            list_slot[list_length] = slot;
            list_gen[list_length] = generation;
            list_length = list_length + 1;
        end
    endtask

    // Waits
    task wait_copies;
        integer guard;
        begin
            idle(0);
            guard = 0;
            while (headers_accepted - cuts_done - full_rises > 0 && guard < 100000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (headers_accepted - cuts_done - full_rises > 0)
                `DRIVER_FAIL(("  [%0d] batch copy did not finish (%0d headers, %0d cut, %0d full)",
                           cycle, headers_accepted, cuts_done, full_rises))
            while (cycle < cut_wait_until)
                @(negedge clk);
            repeat (6) @(negedge clk);
        end
    endtask

    task wait_walk;
        integer guard;
        begin
            guard = 0;
            while ((walk_running || !free_ready) && guard < 100000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (walk_running || !free_ready)
                `DRIVER_FAIL(("  [%0d] slot walk did not finish", cycle))
        end
    endtask

    task wait_drained;
        integer guard;
        begin
            wait_copies;
            guard = 0;
            while ((ring_head != ring_tail || buffer_full != 2'b00) && guard < 200000) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (ring_head != ring_tail || buffer_full != 2'b00)
                `DRIVER_FAIL(("  [%0d] buffers not drained: %0d batches expected, %0d read, full %b",
                           cycle, ring_tail, ring_head, buffer_full))
            wait_walk;
        end
    endtask

    task check_counter(input integer index, input integer expected, input [8*16-1:0] name);
        reg [15:0] value;
        begin
            value = gray_to_binary(count_gray[16 * index +: 16]);
            if (value !== expected[15:0])
                `DRIVER_FAIL(("  [%0d] counter %0s is %0d, model %0d", cycle, name, value, expected))
        end
    endtask

    task check_counters;
        begin
            wait_copies;
            repeat (30) @(negedge clk);
            check_counter(0, count_not_live, "OBS_NOT_LIVE");
            check_counter(1, count_dropped, "ENTRIES_DROPPED");
            check_counter(2, count_cut, "TRACKS_CUT");
            check_counter(3, count_overflow, "OBS_OVERFLOWS");
            check_counter(4, count_malformed, "OBS_MALFORMED");
            check_counter(5, count_expired, "TRACKS_EXPIRED");
        end
    endtask

    // Frame events and the free walk
    task frame_event;
        begin
            if (live_count < 31)
                live_count = live_count + 1;
        end
    endtask

    task free_oldest;
        integer guard;
        reg [7:0] frame;
        begin
            wait_copies;
            wait_walk;
            frame = live_first;
            model_walk(frame);
            free_valid = 1;
            free_frame = frame;
            live_first = live_first + 1;
            if (live_count > 0)
                live_count = live_count - 1;
            #1;
            guard = 0;
            while (!free_ready && guard < 200000) begin
                @(negedge clk);
                #1;
                guard = guard + 1;
            end
            if (!free_ready)
                `DRIVER_FAIL(("  [%0d] free request never taken", cycle))
            @(negedge clk);
            free_valid = 0;
        end
    endtask

    task do_reset(input integer cycles);
        integer guard;
        begin
            idle(0);
            free_valid = 0;
            rst = 1;
            model_reset;
            repeat (cycles) @(negedge clk);
            rst = 0;
            guard = 0;
            while (!(obs_ready && free_ready) && guard < 4 * SLOTS + 100) begin
                @(negedge clk);
                guard = guard + 1;
            end
            if (!(obs_ready && free_ready))
                `DRIVER_FAIL(("  [%0d] ports still closed %0d cycles after reset", cycle, guard))
            @(negedge clk);
        end
    endtask

    task verify_slots;
        integer s;
        begin
            wait_walk;
            list_length = 0;
            for (s = 0; s < SLOTS; s = s + 1)
                if (slot_count[s] != 0) begin
                    list_add(s, slot_gen[s]);
                    if (list_length == 96) begin
                        send_list(urand(256), 1, 0);
                        list_length = 0;
                    end
                end
            if (list_length != 0)
                send_list(urand(256), 1, 0);
            list_length = 0;
            wait_drained;
        end
    endtask

    task finish_case(input [8*40-1:0] name);
        begin
            wait_drained;
            check_counters;
            if (buffer_full !== 2'b00)
                `DRIVER_FAIL(("  [%0d] buffer_full %b at the end of the case", cycle, buffer_full))
            end_case(name);
        end
    endtask

    // Monitor: ready rules around reset, walk length, buffer fills, expected ready
    reg rst_previous = 1;
    reg [1:0] full_previous = 0;

    always @(posedge clk) begin
        rst_previous <= rst;
        if (rst) begin
            since_reset <= 0;
            walk_running <= 0;
            full_rises <= 0;
            full_previous <= 0;
            if (rst_previous && (obs_ready || batch_ready || free_ready))
                `MONITOR_FAIL(("  [%0d] port ready during reset: obs %b batch %b free %b",
                           cycle, obs_ready, batch_ready, free_ready))
        end else begin
            since_reset <= since_reset + 1;
            if (^{obs_ready, batch_ready, free_ready, buffer_full, head_buffer, read_valid, count_gray} === 1'bx)
                `MONITOR_FAIL(("  [%0d] unknown control output: ready %b%b%b full %b head %b valid %b counters %h",
                           cycle, obs_ready, batch_ready, free_ready, buffer_full, head_buffer, read_valid, count_gray))
            if (since_reset < SLOTS - 2 && ((obs_valid && obs_ready) || (batch_valid && batch_ready) ||
                                            (free_valid && free_ready)))
                `MONITOR_FAIL(("  [%0d] transfer taken %0d cycles after reset, during the slot clear",
                           cycle, since_reset))

            if (free_valid && free_ready) begin
                walk_running <= 1;
                walk_start <= cycle;
            end else if (walk_running && free_ready) begin
                walk_running <= 0;
                walk_length <= cycle - walk_start;
                walks_done <= walks_done + 1;
                if (cycle - walk_start < 2 * SLOTS - 2)
                    `MONITOR_FAIL(("  [%0d] walk finished after %0d cycles, under two turns a slot",
                               cycle, cycle - walk_start))
            end

            full_previous <= buffer_full;
            if ((buffer_full[0] && !full_previous[0]) || (buffer_full[1] && !full_previous[1])) begin
                full_rises <= full_rises + ((buffer_full[0] && !full_previous[0]) ? 1 : 0)
                                         + ((buffer_full[1] && !full_previous[1]) ? 1 : 0);
                full_rise_cycle <= cycle;
            end

            if (expect_obs_ready && obs_valid && !obs_ready)
                `MONITOR_FAIL(("  [%0d] obs_ready low for slot %0d where no wait applies", cycle, obs_slot))
        end
    end

    // Reader: waits for the head buffer, reads it word for word, releases it
    localparam READER_IDLE = 0, READER_READ = 1, READER_DRAIN = 2, READER_HOLD = 3, READER_CHECK = 4, READER_AFTER = 5,
               READER_STRAY = 6, READER_STRAY_CHECK = 7;
    integer reader_state = READER_IDLE;
    integer reader_track = 0;
    integer reader_index = 0;
    integer reader_wait = 0;
    integer reader_ring = 0;
    reg     reader_buffer = 0;
    reg     reader_head_before = 0;
    reg [1:0] reader_full_before = 0;
    reg [71:0] reader_expect = 0;
    reg [71:0] expect_1 = 0;
    reg [71:0] expect_2 = 0;
    reg     enable_1 = 0;
    reg     enable_2 = 0;
    integer reader_after_reset = 0;
    integer words_read = 0;
    integer other_reads = 0;
    integer reader_other_track = 0;
    integer reader_other_index = 0;

    always @(posedge clk) begin
        if (rst) begin
            reader_state <= READER_IDLE;
            read_enable <= 0;
            buffer_release <= 0;
            ring_head <= 0;
            releases <= 0;
            enable_1 <= 0;
            enable_2 <= 0;
            reader_after_reset <= 0;
            stray_done <= stray_request;
        end else begin
            // read latency and data
            if (reader_after_reset < 3)
                reader_after_reset <= reader_after_reset + 1;
            enable_1 <= read_enable;
            expect_1 <= reader_expect;
            enable_2 <= enable_1;
            expect_2 <= expect_1;
            if (reader_after_reset >= 2) begin
                if (read_valid !== enable_2)
                    `READER_FAIL(("  [%0d] read_valid %b, read issued two cycles before %b", cycle, read_valid, enable_2))
                else if (read_valid && read_data !== expect_2)
                    `READER_FAIL(("  [%0d] read_data %h, model %h", cycle, read_data, expect_2))
                if (read_valid)
                    words_read <= words_read + 1;
            end

            case (reader_state)
            READER_IDLE: begin
                read_enable <= 0;
                buffer_release <= 0;
                if (stray_request != stray_done) begin
                    stray_done <= stray_request;
                    if (!buffer_full[head_buffer]) begin
                        buffer_release <= 1;
                        reader_head_before <= head_buffer;
                        reader_full_before <= buffer_full;
                        reader_state <= READER_STRAY;
                    end
                end else if (buffer_full[head_buffer]) begin
                    if (ring_head == ring_tail) begin
                        `READER_FAIL(("  [%0d] buffer %0d full with no batch expected", cycle, head_buffer))
                        reader_buffer <= head_buffer;
                        reader_state <= READER_HOLD;
                        reader_wait <= 0;
                    end else begin
                        reader_ring = ring_head % 4;
                        if (head_buffer !== expect_buffer[reader_ring])
                            `READER_FAIL(("  [%0d] finished batch %0d since reset is in buffer %0d, the turn gives %0d", cycle,
                                       ring_head, head_buffer, expect_buffer[reader_ring]))
                        if (buffer_frame[8 * head_buffer +: 8] !== expect_frame[reader_ring])
                            `READER_FAIL(("  [%0d] buffer %0d frame %0d, model %0d", cycle, head_buffer,
                                       buffer_frame[8 * head_buffer +: 8], expect_frame[reader_ring]))
                        if (buffer_tracks[7 * head_buffer +: 7] !== expect_tracks[reader_ring])
                            `READER_FAIL(("  [%0d] buffer %0d holds %0d tracks, model %0d", cycle, head_buffer,
                                       buffer_tracks[7 * head_buffer +: 7], expect_tracks[reader_ring]))
                        reader_buffer <= head_buffer;
                        reader_track <= 0;
                        reader_index <= 0;
                        reader_wait <= 3;
                        reader_state <= (expect_tracks[reader_ring] == 0) ? READER_DRAIN : READER_READ;
                        // first the word that the copy wrote last
                        if (expect_tracks[reader_ring] != 0) begin
                            reader_other_track = expect_tracks[reader_ring] - 1;
                            reader_other_index = expect_length[reader_ring * 96 + reader_other_track] - 1;
                            read_enable <= 1;
                            read_buffer <= head_buffer;
                            read_track <= reader_other_track;
                            read_index <= reader_other_index;
                            reader_expect <= expect_word[(reader_ring * 96 + reader_other_track) * 16 + reader_other_index];
                        end
                    end
                end
            end

            READER_READ: begin
                if (!buffer_full[reader_buffer])
                    `READER_FAIL(("  [%0d] buffer %0d no longer full while it is read", cycle, reader_buffer))
                reader_ring = (ring_head + 1) % 4;
                if (buffer_full[!reader_buffer] && ring_tail - ring_head >= 2 && expect_tracks[reader_ring] != 0 &&
                    reader_urand(4) == 0) begin
                    // a word of the other full buffer in between
                    reader_other_track = reader_urand(expect_tracks[reader_ring]);
                    reader_other_index = reader_urand(expect_length[reader_ring * 96 + reader_other_track]);
                    read_enable <= 1;
                    read_buffer <= !reader_buffer;
                    read_track <= reader_other_track;
                    read_index <= reader_other_index;
                    reader_expect <= expect_word[(reader_ring * 96 + reader_other_track) * 16 + reader_other_index];
                    other_reads <= other_reads + 1;
                end else if (reader_urand(reader_gap) == 0) begin
                    reader_ring = ring_head % 4;
                    read_enable <= 1;
                    read_buffer <= reader_buffer;
                    read_track <= reader_track;
                    read_index <= reader_index;
                    reader_expect <= expect_word[(reader_ring * 96 + reader_track) * 16 + reader_index];
                    if (reader_index + 1 < expect_length[reader_ring * 96 + reader_track])
                        reader_index <= reader_index + 1;
                    else begin
                        reader_index <= 0;
                        reader_track <= reader_track + 1;
                        if (reader_track + 1 == expect_tracks[reader_ring])
                            reader_state <= READER_DRAIN;
                    end
                end else begin
                    read_enable <= 0;
                    read_buffer <= reader_urand(2);
                    read_track <= reader_urand(128);
                    read_index <= reader_urand(16);
                end
            end

            READER_DRAIN: begin
                read_enable <= 0;
                if (reader_wait > 0)
                    reader_wait <= reader_wait - 1;
                else begin
                    reader_wait <= (reader_urand(4) == 0) ? reader_urand(reader_hold_max + 1) : reader_urand(6);
                    reader_state <= READER_HOLD;
                end
            end

            READER_HOLD: begin
                if (reader_wait > 0)
                    reader_wait <= reader_wait - 1;
                else if (reader_release_enable) begin
                    buffer_release <= 1;
                    reader_head_before <= head_buffer;
                    if (head_buffer !== reader_buffer)
                        `READER_FAIL(("  [%0d] head_buffer moved to %0d while buffer %0d was read", cycle,
                                   head_buffer, reader_buffer))
                    reader_state <= READER_CHECK;
                end
            end

            READER_CHECK: begin
                buffer_release <= 0;
                releases <= releases + 1;
                release_cycle <= cycle;
                if (ring_head != ring_tail)
                    ring_head <= ring_head + 1;
                reader_state <= READER_AFTER;
            end

            READER_AFTER: begin
                if (head_buffer === reader_head_before)
                    `READER_FAIL(("  [%0d] head_buffer stayed %0d after a release", cycle, head_buffer))
                if (buffer_full[reader_head_before])
                    `READER_FAIL(("  [%0d] buffer %0d still full after its release", cycle, reader_head_before))
                reader_state <= READER_IDLE;
            end

            READER_STRAY: begin
                buffer_release <= 0;
                reader_state <= READER_STRAY_CHECK;
            end

            READER_STRAY_CHECK: begin
                if (head_buffer !== reader_head_before)
                    `READER_FAIL(("  [%0d] release of a buffer that is not full moved the head", cycle))
                if ((buffer_full & ~reader_full_before) == 2'b00 && buffer_full !== reader_full_before)
                    `READER_FAIL(("  [%0d] release of a buffer that is not full changed buffer_full", cycle))
                reader_state <= READER_IDLE;
            end
            endcase
        end
    end

    // Random traffic
    // Frames far ahead of the window, so that frame events cannot make them live while the
    // observation waits, or the frame just below it
    function [7:0] not_live_frame(input integer unused);
        begin
            if (urand(3) == 0)
                not_live_frame = live_first - 1;
            else
                not_live_frame = live_first + live_count + 20 + urand(236 - live_count);
        end
    endfunction

    task random_obs(input integer base, input integer span, input integer restart_percent);
        integer s, kind, tries;
        reg [15:0] slot;
        reg [7:0] frame, camera;
        reg [4:0] generation;
        begin
            kind = urand(100);
            s = base + urand(span);
            tries = 0;
            while (walk_blocked(s) && tries < 16) begin
                s = base + urand(span);
                tries = tries + 1;
            end
            slot = s;
            camera = urand(4);
            if (walk_blocked(s) || live_count == 0 || (kind >= 6 && kind < 11))
                frame = not_live_frame(0);
            else
                frame = live_first + urand(live_count);
            if (slot_count[s] != 0 && urand(100) >= restart_percent)
                generation = slot_gen[s];
            else if (slot_count[s] != 0)
                generation = slot_gen[s] + 1 + urand(31);
            else
                generation = urand(32);
            if (kind < 3)
                slot = SLOTS + urand(65536 - SLOTS);
            else if (kind < 6)
                camera = 4 + urand(252);
            send_obs(slot, generation, frame, camera, urand(32'h0100_0000), urand(32'h0100_0000));
        end
    endtask

    // pick an in-range slot for a batch entry: 1 with observations, 0 empty, 2 either
    function integer pick_slot(input integer base, input integer span, input integer want);
        integer s, tries;
        begin
            pick_slot = -1;
            for (tries = 0; tries < 40 && pick_slot < 0; tries = tries + 1) begin
                s = base + urand(span);
                if (!pick_used[s] && !walk_blocked(s) &&
                    (want == 2 || (want == 1) == (slot_count[s] != 0)))
                    pick_slot = s;
            end
        end
    endfunction

    task random_batch(input integer base, input integer span);
        integer n, position, kind, s, j, i;
        reg cut_end;
        begin
            n = (urand(100) < 8) ? 97 + urand(24) : urand(24);
            if (n > span - 4)
                n = span - 4;
            cut_end = urand(100) < 5;
            list_length = 0;
            for (position = 0; position < n; position = position + 1) begin
                kind = urand(100);
                if (position >= 96) begin
                    s = pick_slot(base, span, 2);
                    if (s >= 0) begin
                        pick_used[s] = 1;
                        list_add(s, (slot_count[s] != 0) ? slot_gen[s] : urand(32));
                    end
                end else if (kind < 70) begin
                    s = pick_slot(base, span, 1);
                    if (s < 0)
                        s = pick_slot(base, span, 2);
                    if (s >= 0) begin
                        pick_used[s] = 1;
                        list_add(s, slot_gen[s]);
                    end
                end else if (kind < 80) begin
                    s = pick_slot(base, span, 1);
                    if (s >= 0) begin
                        pick_used[s] = 1;
                        list_add(s, slot_gen[s] + 1 + urand(31));
                    end
                end else if (kind < 87) begin
                    s = pick_slot(base, span, 0);
                    if (s >= 0) begin
                        pick_used[s] = 1;
                        list_add(s, urand(32));
                    end
                end else if (kind < 92)
                    list_add(SLOTS + urand(65536 - SLOTS), urand(32));
                else if (list_length > 0) begin
                    // repeat with the generation of the earlier entry, dropped whatever the copy's progress
                    j = urand(list_length);
                    list_add(list_slot[j], list_gen[j]);
                end
            end
            for (i = 0; i < SLOTS; i = i + 1)
                pick_used[i] = 0;
            send_list(urand(256), 1, cut_end);
        end
    endtask

    task random_traffic(input integer messages, input integer base, input integer span,
                        input integer restart_percent, input integer batch_per_mille,
                        input integer frame_per_mille);
        integer k, choice, gap;
        begin
            for (k = 0; k < messages; k = k + 1) begin
                choice = urand(1000);
                if (choice < frame_per_mille) begin
                    if (live_count >= 17 || (live_count > 6 && urand(3) == 0))
                        free_oldest;
                    else
                        frame_event;
                end else if (choice < frame_per_mille + batch_per_mille)
                    random_batch(base, span);
                else
                    random_obs(base, span, restart_percent);
                gap = urand(8);
                if (gap >= 4 && gap < 7)
                    idle(1 + urand(3));
                else if (gap == 7)
                    idle(urand(40));
            end
            idle(0);
        end
    endtask

    // Cases
    integer i, j, k, t0, t1, t2, t3;

    task case_reset_first_cycle;
        begin
            start_case;
            // power-up reset, then an observation and a free request in the first cycle after it
            rst = 1;
            model_reset;
            live_first = 40;
            live_count = 4;
            repeat (4) @(negedge clk);
            rst = 0;
            t0 = cycle;
            free_valid = 1;
            free_frame = 39;
            fork
                send_obs(10, 3, 41, 2, 24'h123456, 24'hABCDEF);
                begin
                    #1;
                    while (!free_ready) begin
                        @(negedge clk);
                        #1;
                    end
                    t2 = cycle;
                    @(negedge clk);
                    free_valid = 0;
                end
            join
            t1 = obs_cycle;
            $display("  reset clear: observation taken %0d cycles and free request %0d cycles after reset",
                     t1 - t0, t2 - t0);
            if (t1 - t0 < SLOTS - 2 || t1 - t0 > SLOTS + 8)
                `DRIVER_FAIL(("  observation taken %0d cycles after reset, %0d expected", t1 - t0, SLOTS))
            if (t2 - t0 < SLOTS - 2 || t2 - t0 > SLOTS + 8)
                `DRIVER_FAIL(("  free request taken %0d cycles after reset, %0d expected", t2 - t0, SLOTS))
            wait_walk;
            if (buffer_full !== 2'b00 || head_buffer !== 1'b0)
                `DRIVER_FAIL(("  after reset buffer_full %b head_buffer %b", buffer_full, head_buffer))
            check_counters;
            list_length = 0;
            list_add(10, 3);
            send_list(41, 0, 0);
            finish_case("reset_first_cycle");
        end
    endtask

    task case_two_buffers;
        begin
            start_case;
            do_reset(3);
            live_first = 100;
            live_count = 10;
            for (i = 0; i < 6; i = i + 1)
                for (j = 0; j <= i; j = j + 1)
                    obs(20 + i, i, 100 + j);
            reader_release_enable = 0;
            list_length = 0;
            list_add(20, 0);
            list_add(22, 2);
            list_add(24, 4);
            send_list(101, 0, 0);
            list_length = 0;
            list_add(25, 5);
            list_add(21, 1);
            send_list(102, 1, 0);
            wait_copies;
            if (buffer_full !== 2'b11 || head_buffer !== 1'b0)
                `DRIVER_FAIL(("  two batches: buffer_full %b head_buffer %b, 11 and 0 expected", buffer_full, head_buffer))
            if (buffer_frame !== {8'd102, 8'd101} || buffer_tracks !== {7'd2, 7'd3})
                `DRIVER_FAIL(("  two batches: buffer_frame %h buffer_tracks %h", buffer_frame, buffer_tracks))
            reader_release_enable = 1;
            obs(23, 3, 105);
            list_length = 0;
            list_add(23, 3);
            send_list(103, 0, 0);
            finish_case("two_buffers");
        end
    endtask

    task case_third_batch_waits;
        begin
            start_case;
            do_reset(3);
            live_first = 7;
            live_count = 12;
            for (i = 0; i < 12; i = i + 1)
                for (j = 0; j < 1 + i % 4; j = j + 1)
                    obs(100 + i, 9, 7 + j);
            reader_release_enable = 0;
            reader_hold_max = 0;
            for (k = 0; k < 2; k = k + 1) begin
                list_length = 0;
                for (i = 0; i < 4; i = i + 1)
                    list_add(100 + 4 * k + i, 9);
                send_list(50 + k, 1, 0);
            end
            wait_copies;
            list_length = 0;
            for (i = 0; i < 4; i = i + 1)
                list_add(108 + i, 9);
            fork
                begin
                    send_list(52, 0, 0);
                    // the stream behind the batch: a new track in a slot of that batch
                    obs(109, 10, 12);
                    obs(109, 10, 13);
                end
                begin
                    repeat (300) @(negedge clk);
                    if (headers_accepted != 2)
                        `DRIVER_FAIL(("  third batch taken while both buffers were full"))
                    t0 = cycle;
                    reader_release_enable = 1;
                end
            join
            $display("  third batch taken %0d cycles after the release was raised", header_cycle - t0);
            if (header_cycle - t0 > 12)
                `DRIVER_FAIL(("  third batch taken %0d cycles after the release was raised", header_cycle - t0))
            reader_hold_max = 16;
            verify_slots;
            finish_case("third_batch_waits");
        end
    endtask

    task case_overflow;
        begin
            start_case;
            do_reset(2);
            live_first = 200;
            live_count = 17;
            for (i = 0; i < 21; i = i + 1)
                obs(50, 17, 200 + (i % 17));
            for (i = 0; i < 16; i = i + 1)
                obs(51, 2, 201);
            obs(51, 2, 202);
            obs(51, 3, 203);
            obs(51, 3, 204);
            list_length = 0;
            list_add(50, 17);
            list_add(51, 3);
            send_list(5, 0, 0);
            finish_case("slot_overflow_16");
        end
    endtask

    task case_new_generation;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 5;
            for (i = 0; i < 7; i = i + 1)
                obs(60, 3, i % 5);
            obs(60, 9, 2);
            obs(60, 9, 3);
            obs(60, 9, 4);
            list_length = 0;
            list_add(60, 3);
            send_list(1, 0, 0);
            list_length = 0;
            list_add(60, 9);
            send_list(2, 0, 0);
            for (i = 0; i < 4; i = i + 1)
                obs(61, 31, 1);
            obs(61, 0, 2);
            list_length = 0;
            list_add(61, 0);
            send_list(3, 0, 0);
            finish_case("new_generation_clears");
        end
    endtask

    task case_cut_96;
        begin
            start_case;
            do_reset(2);
            live_first = 30;
            live_count = 6;
            for (i = 0; i < 110; i = i + 1)
                for (j = 0; j < 1 + i % 3; j = j + 1)
                    obs(i, i % 32, 30 + j);
            list_length = 0;
            for (i = 0; i < 110; i = i + 1)
                list_add(109 - i, (109 - i) % 32);
            reader_gap = 1;
            send_list(31, 1, 0);
            wait_drained;
            reader_gap = 2;
            // cut slots are empty, so the next observation starts a track of one
            obs(5, 5, 34);
            obs(12, 12, 35);
            list_length = 0;
            list_add(5, 5);
            list_add(12, 12);
            list_add(13, 13);
            send_list(32, 0, 0);
            finish_case("batch_cut_at_96");
        end
    endtask

    task case_cut_entry_order;
        begin
            start_case;
            do_reset(2);
            live_first = 30;
            live_count = 6;
            for (i = 0; i < 100; i = i + 1)
                obs(i, 1, 31);
            list_length = 0;
            for (i = 0; i < 96; i = i + 1)
                list_add(i, 1);
            list_add(96, 2);
            list_add(150, 0);
            list_add(97, 1);
            send_list(33, 0, 0);
            obs(96, 1, 32);
            obs(98, 1, 32);
            list_length = 0;
            list_add(96, 1);
            list_add(97, 1);
            list_add(98, 1);
            list_add(99, 1);
            send_list(34, 0, 0);
            finish_case("cut_entry_before_checks");
        end
    endtask

    task case_entries_dropped;
        begin
            start_case;
            do_reset(2);
            live_first = 10;
            live_count = 3;
            for (i = 0; i < 5; i = i + 1)
                obs(3, 4, 10 + i % 3);
            obs(7, 2, 11);
            obs(7, 2, 12);
            // the example of the track store description
            list_length = 0;
            list_add(3, 4);
            list_add(7, 1);
            list_add(3, 4);
            list_add(300, 0);
            send_list(12, 0, 0);
            // an empty slot, a repeat with another generation at once, slot 7 kept
            obs(30, 1, 10);
            obs(31, 6, 12);
            list_length = 0;
            list_add(20, 0);
            list_add(30, 1);
            list_add(30, 2);
            list_add(7, 2);
            list_add(31, 6);
            list_add(SLOTS, 6);
            list_add(16'hFFFF, 31);
            list_add(31, 6);
            send_list(13, 0, 0);
            finish_case("entries_dropped");
        end
    endtask

    task case_beyond_255;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 4;
            for (i = 0; i < 100; i = i + 1)
                obs(i, 1, 1);
            obs(255, 3, 2);
            obs(255, 3, 3);
            list_length = 0;
            for (i = 0; i < 255; i = i + 1)
                list_add(i, 1);
            list_add(255, 3);
            for (i = 0; i < 4; i = i + 1)
                list_add(i, 1);
            list_add(SLOTS + 3, 0);
            send_list(3, 0, 0);
            list_length = 0;
            list_add(255, 3);
            send_list(4, 0, 0);
            finish_case("entries_beyond_255");
        end
    endtask

    task case_counter_backlog;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 4;
            for (i = 0; i < 7; i = i + 1)
                for (j = 0; j < 16; j = j + 1)
                    obs(20 + i, 1, j % 4);
            repeat (30) @(negedge clk);
            // seven events of one counter in seven cycles, then three counters at once
            pace_counters = 0;
            for (i = 0; i < 7; i = i + 1)
                send_obs(SLOTS + i, 1, 1, 0, i, i);
            repeat (30) @(negedge clk);
            for (i = 0; i < 7; i = i + 1)
                obs(30 + i, 1, 100 + i);
            repeat (30) @(negedge clk);
            for (i = 0; i < 7; i = i + 1)
                obs(20 + i, 1, 2);
            repeat (30) @(negedge clk);
            for (i = 0; i < 6; i = i + 1) begin
                obs(20 + i, 1, 3);
                obs(40 + i, 1, 200);
                send_obs(40 + i, 1, 1, 4 + i, i, i);
            end
            pace_counters = 1;
            check_counters;
            list_length = 0;
            for (i = 0; i < 7; i = i + 1)
                list_add(20 + i, 1);
            send_list(1, 0, 0);
            finish_case("counter_backlog");
        end
    endtask

    task case_not_live;
        begin
            start_case;
            do_reset(2);
            live_first = 250;
            live_count = 10;
            obs(40, 1, 250);
            obs(40, 1, 3);
            obs(40, 2, 249);
            obs(40, 2, 4);
            obs(40, 2, 128);
            obs(41, 0, 255);
            obs(41, 0, 0);
            obs(42, 7, 200);
            obs(43, 7, 251);
            obs(43, 7, 252);
            // malformed, whatever the frame
            send_obs(SLOTS, 1, 250, 0, 1, 2);
            send_obs(16'hFFFF, 1, 100, 1, 3, 4);
            send_obs(43, 7, 253, 4, 5, 6);
            send_obs(43, 7, 100, 255, 7, 8);
            send_obs(43, 7, 254, 3, 9, 10);
            idle(4);
            live_count = 0;
            obs(43, 7, 250);
            obs(44, 1, 251);
            idle(4);
            live_first = 0;
            live_count = 31;
            obs(44, 1, 30);
            obs(44, 1, 31);
            obs(44, 1, 255);
            idle(4);
            list_length = 0;
            list_add(40, 1);
            list_add(41, 0);
            list_add(42, 7);
            list_add(43, 7);
            list_add(44, 1);
            send_list(9, 0, 0);
            finish_case("obs_not_live_and_malformed");
        end
    endtask

    task case_free_walk;
        begin
            start_case;
            do_reset(2);
            live_first = 10;
            live_count = 5;
            for (i = 0; i < 20; i = i + 1) begin
                obs(3 * i, 1, 10);
                obs(3 * i, 1, 11);
                obs(3 * i + 1, 2, 11);
                obs(3 * i + 2, 3, 10);
            end
            // restarted tracks begin in frame 12 now
            for (i = 0; i < 5; i = i + 1)
                obs(3 * i + 2, 4, 12);
            for (i = 0; i < 40; i = i + 1)
                obs(100 + i, 5, 11 + i % 4);
            free_oldest;
            if (walk_set_size != 35)
                `DRIVER_FAIL(("  walk set holds %0d slots, 35 expected", walk_set_size))
            // observations every cycle and a batch while the walk runs
            expect_obs_ready = 1;
            for (i = 0; i < 40; i = i + 1)
                obs(100 + i, 5, 12);
            expect_obs_ready = 0;
            list_length = 0;
            for (i = 0; i < 10; i = i + 1)
                list_add(100 + i, 5);
            send_list(10, 0, 0);
            expect_obs_ready = 1;
            for (i = 0; i < 60; i = i + 1)
                obs(160 + i, 6, 11 + i % 4);
            expect_obs_ready = 0;
            idle(0);
            wait_walk;
            $display("  walk of %0d slots took %0d cycles", SLOTS, walk_length);
            // entries for the cleared slots are dropped as empty
            list_length = 0;
            for (i = 0; i < 20; i = i + 1)
                list_add(3 * i, 1);
            for (i = 5; i < 20; i = i + 1)
                list_add(3 * i + 2, 3);
            send_list(11, 0, 0);
            check_counters;
            verify_slots;
            finish_case("free_walk");
        end
    endtask

    task case_stale_slot;
        begin
            start_case;
            do_reset(2);
            live_first = 70;
            live_count = 17;
            obs(5, 11, 70);
            obs(5, 11, 71);
            obs(6, 2, 75);
            for (i = 0; i < 17; i = i + 1) begin
                free_oldest;
                frame_event;
            end
            wait_walk;
            list_length = 0;
            list_add(5, 11);
            list_add(6, 2);
            send_list(86, 0, 0);
            finish_case("link_stale_slot");
        end
    endtask

    task case_generation_wrap;
        begin
            start_case;
            do_reset(2);
            live_first = 120;
            live_count = 17;
            obs(17, 29, 120);
            // the tracks of generations 30 to 12 in frames 121 to 135 are lost on the link
            obs(17, 13, 136);
            list_length = 0;
            list_add(17, 29);
            send_list(136, 0, 0);
            obs(17, 13, 136);
            list_length = 0;
            list_add(17, 13);
            send_list(136, 0, 0);
            obs(18, 29, 120);
            obs(18, 13, 136);
            list_length = 0;
            list_add(18, 13);
            send_list(136, 0, 0);
            finish_case("link_generation_wrap");
        end
    endtask

    task case_back_to_back;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 8;
            obs(12, 2, 1);
            t0 = obs_cycle;
            obs(12, 2, 2);
            t1 = obs_cycle;
            obs(13, 2, 2);
            t2 = obs_cycle;
            if (t1 - t0 != 1 || t2 - t0 != 4)
                `DRIVER_FAIL(("  same-slot pair taken at +%0d, next slot at +%0d; +1 and +4 expected", t1 - t0, t2 - t0))
            obs(14, 2, 1);
            t0 = obs_cycle;
            obs(14, 2, 2);
            obs(14, 2, 3);
            t1 = obs_cycle;
            obs(15, 2, 3);
            t2 = obs_cycle;
            obs(16, 2, 3);
            t3 = obs_cycle;
            if (t1 - t0 != 4 || t2 - t0 != 7 || t3 - t0 != 8)
                `DRIVER_FAIL(("  three of one slot: third at +%0d, next slots at +%0d +%0d; +4 +7 +8 expected",
                           t1 - t0, t2 - t0, t3 - t0))
            list_length = 0;
            list_add(12, 2);
            list_add(14, 2);
            list_add(13, 2);
            send_list(4, 0, 0);
            finish_case("store_append_back_to_back");
        end
    endtask

    task case_copy_after_append;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 8;
            obs(3, 6, 1);
            idle(5);
            obs(3, 6, 2);
            list_length = 0;
            list_add(3, 6);
            send_list(2, 0, 0);
            if (header_cycle - obs_cycle != 1)
                `DRIVER_FAIL(("  header after an observation taken %0d cycles later, 1 expected", header_cycle - obs_cycle))
            // held by the pending bit, then the first of a new track
            obs(3, 7, 3);
            obs(3, 7, 4);
            list_length = 0;
            list_add(3, 7);
            send_list(4, 0, 0);
            // same, after stage R had to wait
            obs(4, 1, 3);
            obs(4, 1, 4);
            obs(4, 1, 5);
            list_length = 0;
            list_add(4, 1);
            send_list(5, 0, 0);
            finish_case("store_copy_after_append");
        end
    endtask

    task case_clear_port;
        begin
            start_case;
            do_reset(2);
            live_first = 60;
            live_count = 8;
            for (i = 0; i < 8; i = i + 1)
                for (j = 0; j < 3; j = j + 1)
                    obs(200 + i, 4, 60 + j);
            for (i = 0; i < 48; i = i + 1)
                obs(i, 1, 61);
            // W writes in every cycle while the copy wants to clear its slots
            list_length = 0;
            for (i = 0; i < 4; i = i + 1)
                list_add(200 + i, 4);
            send_list(60, 0, 0);
            expect_obs_ready = 1;
            for (i = 0; i < 48; i = i + 1)
                obs(i, 1, 62);
            for (i = 0; i < 48; i = i + 1)
                obs(i, 1, 63);
            expect_obs_ready = 0;
            // the same with a not-live observation now and then, so clears can go between writes
            list_length = 0;
            for (i = 4; i < 8; i = i + 1)
                list_add(200 + i, 4);
            send_list(61, 0, 0);
            expect_obs_ready = 1;
            for (i = 0; i < 96; i = i + 1)
                if (i % 5 == 4)
                    obs(i % 48, 1, 20);
                else
                    obs(i % 48, 1, 64);
            expect_obs_ready = 0;
            // cleared slots start again at one observation
            for (i = 0; i < 8; i = i + 1)
                obs(200 + i, 4, 65);
            verify_slots;
            finish_case("store_clear_port");
        end
    endtask

    task case_append_during_copy;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 8;
            for (j = 0; j < 16; j = j + 1) begin
                obs(20, 1, j % 8);
                obs(21, 1, j % 8);
            end
            obs(9, 3, 1);
            obs(9, 3, 2);
            obs(9, 3, 3);
            list_length = 0;
            list_add(20, 1);
            list_add(21, 1);
            list_add(9, 3);
            send_list(3, 0, 0);
            obs(9, 4, 4);
            obs(9, 4, 5);
            list_length = 0;
            list_add(9, 4);
            send_list(5, 0, 0);
            finish_case("store_append_during_copy");
        end
    endtask

    task case_pending;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 8;
            for (j = 0; j < 16; j = j + 1)
                for (i = 0; i < 4; i = i + 1)
                    obs(30 + i, 2, j % 8);
            obs(34, 5, 0);
            list_length = 0;
            for (i = 0; i < 5; i = i + 1)
                list_add(30 + i, (i == 4) ? 5 : 2);
            send_list(6, 0, 0);
            t0 = full_rises;
            // same generation, listed slot: held until the slot's copy has cleared it
            obs(34, 5, 6);
            obs(35, 1, 6);
            t1 = obs_cycle;
            idle(0);
            wait_copies;
            if (full_rises == t0)
                `DRIVER_FAIL(("  batch buffer never shown full"))
            else if (t1 < full_rise_cycle - 3)
                `DRIVER_FAIL(("  observation behind a pending slot moved on at %0d, copy ended near %0d", t1, full_rise_cycle))
            list_length = 0;
            list_add(34, 5);
            list_add(35, 1);
            send_list(7, 0, 0);
            finish_case("pending_bit");
        end
    endtask

    task case_live_test_after_wait;
        begin
            start_case;
            do_reset(2);
            live_first = 20;
            live_count = 6;
            for (j = 0; j < 16; j = j + 1) begin
                obs(80, 1, 21 + j % 5);
                obs(81, 1, 21 + j % 5);
            end
            obs(82, 1, 22);
            obs(83, 2, 20);
            obs(83, 2, 21);
            list_length = 0;
            list_add(80, 1);
            list_add(81, 1);
            list_add(82, 1);
            send_list(21, 0, 0);
            // frame 20 is freed while this observation waits for the pending bit of slot 82
            obs_model_on = 0;
            obs(82, 1, 20);
            obs_model_on = 1;
            model_walk(20);
            free_valid = 1;
            free_frame = 20;
            live_first = 21;
            live_count = 5;
            model_obs(82, 1, 20, obs_camera, obs_x, obs_y);
            #1;
            if (!free_ready)
                `DRIVER_FAIL(("  free request not taken at once"))
            @(negedge clk);
            free_valid = 0;
            obs(84, 3, 25);
            wait_walk;
            list_length = 0;
            list_add(82, 1);
            list_add(83, 2);
            list_add(84, 3);
            send_list(22, 0, 0);
            finish_case("live_test_after_wait");
        end
    endtask

    task case_empty_and_cut_batches;
        begin
            start_case;
            do_reset(2);
            live_first = 90;
            live_count = 4;
            reader_release_enable = 0;
            list_length = 0;
            send_list(91, 0, 0);
            wait_copies;
            if (buffer_full !== 2'b01 || buffer_tracks[6:0] !== 0 || buffer_frame[7:0] !== 91)
                `DRIVER_FAIL(("  empty batch: buffer_full %b tracks %0d frame %0d", buffer_full,
                           buffer_tracks[6:0], buffer_frame[7:0]))
            reader_release_enable = 1;
            for (i = 0; i < 6; i = i + 1)
                for (j = 0; j < 2; j = j + 1)
                    obs(70 + i, 1, 90 + j);
            // a batch that the dispatcher cuts: entries handled, buffer freed
            list_length = 0;
            list_add(70, 1);
            list_add(71, 0);
            list_add(72, 1);
            send_list(92, 0, 1);
            t0 = full_rises;
            repeat (100) @(negedge clk);
            if (full_rises != t0 || buffer_full !== 2'b00)
                `DRIVER_FAIL(("  cut batch shown full"))
            list_length = 0;
            send_list(93, 0, 1);
            repeat (40) @(negedge clk);
            list_length = 0;
            list_add(73, 1);
            list_add(70, 1);
            list_add(71, 1);
            send_list(94, 1, 0);
            list_length = 0;
            list_add(74, 1);
            send_list(95, 1, 0);
            // a release when the head buffer is not full, idle and while a copy runs
            wait_drained;
            stray_request = stray_request + 1;
            repeat (6) @(negedge clk);
            for (j = 0; j < 16; j = j + 1)
                for (i = 0; i < 12; i = i + 1)
                    obs(110 + i, 3, 90 + j % 4);
            list_length = 0;
            for (i = 0; i < 12; i = i + 1)
                list_add(110 + i, 3);
            send_list(96, 0, 0);
            repeat (20) @(negedge clk);
            stray_request = stray_request + 1;
            finish_case("empty_cut_and_stray_release");
        end
    endtask

    task case_random(input integer messages, input integer base, input integer span,
                     input integer restart_percent, input integer batch_per_mille,
                     input integer frame_per_mille, input integer gap, input [8*40-1:0] name);
        begin
            start_case;
            do_reset(2);
            live_first = 240;
            live_count = 6;
            t0 = cycle;
            t1 = walks_done;
            buffer_waits = 0;
            reader_gap = gap;
            reader_hold_max = 2500;
            random_traffic(messages, base, span, restart_percent, batch_per_mille, frame_per_mille);
            reader_gap = 2;
            reader_hold_max = 16;
            wait_drained;
            check_counters;
            $display("  %0d cycles, %0d batches (%0d cut), %0d batches waited for a buffer, %0d walks",
                     cycle - t0, headers_accepted, cuts_done, buffer_waits, walks_done - t1);
            $display("  counters: not live %0d, dropped %0d, cut %0d, overflow %0d, malformed %0d, expired %0d",
                     count_not_live, count_dropped, count_cut, count_overflow, count_malformed, count_expired);
            verify_slots;
            finish_case(name);
        end
    endtask

    task case_reset_mid_traffic;
        begin
            start_case;
            do_reset(2);
            live_first = 0;
            live_count = 10;
            for (i = 0; i < 40; i = i + 1)
                for (j = 0; j < 16; j = j + 1)
                    obs(i, 1, j % 10);
            // one buffer full, a long copy running, a walk running, observations streaming
            reader_release_enable = 0;
            list_length = 0;
            list_add(0, 1);
            send_list(1, 0, 0);
            list_length = 0;
            for (i = 1; i < 30; i = i + 1)
                list_add(i, 1);
            send_list(2, 0, 0);
            free_valid = 1;
            free_frame = 0;
            live_first = 1;
            live_count = 9;
            for (i = 0; i < 8; i = i + 1)
                obs(100 + i, 1, 3);
            free_valid = 0;
            obs_valid = 1;
            obs_slot = 50;
            rst = 1;
            model_reset;
            repeat (3) @(negedge clk);
            // first cycle after reset: an observation offered at once
            rst_first_access(1);
            reader_release_enable = 1;
            check_counters;
            if (buffer_full !== 2'b00 || head_buffer !== 1'b0)
                `DRIVER_FAIL(("  after reset buffer_full %b head_buffer %b", buffer_full, head_buffer))
            // every slot is empty now
            list_length = 0;
            for (i = 0; i < 40; i = i + 1)
                list_add(i, 1);
            list_add(100, 1);
            list_add(50, 1);
            send_list(3, 1, 0);
            wait_drained;

            // reset in the middle of a batch's entries, then a batch header in the first cycle
            for (i = 0; i < 40; i = i + 1)
                for (j = 0; j < 4; j = j + 1)
                    obs(i, 2, j);
            send_header(4, 0);
            for (i = 0; i < 10; i = i + 1)
                send_entry(i, 2, 0);
            batch_valid = 1;
            batch_slot = 11;
            rst = 1;
            model_reset;
            repeat (2) @(negedge clk);
            rst_first_access(2);
            check_counters;
            obs(5, 2, 3);
            list_length = 0;
            list_add(5, 2);
            list_add(6, 2);
            send_list(6, 0, 0);
            finish_case("reset_mid_traffic");
        end
    endtask

    // release reset and offer a transfer in the first cycle: 1 an observation, 2 a batch
    task rst_first_access(input integer kind);
        begin
            rst = 0;
            t0 = cycle;
            if (kind == 1) begin
                live_first = 0;
                live_count = 4;
                send_obs(50, 9, 2, 1, 24'h000001, 24'hFFFFFF);
                t1 = obs_cycle;
            end else begin
                list_length = 0;
                list_add(11, 2);
                send_list(8, 0, 0);
                t1 = header_cycle;
            end
            $display("  first access after reset taken after %0d cycles", t1 - t0);
            if (t1 - t0 < SLOTS - 2 || t1 - t0 > SLOTS + 8)
                `DRIVER_FAIL(("  first access after reset taken after %0d cycles, %0d expected", t1 - t0, SLOTS))
        end
    endtask

    integer timeout_cycles = 3000000;

    initial begin
        model_reset;
        case_reset_first_cycle;
        case_two_buffers;
        case_third_batch_waits;
        case_overflow;
        case_new_generation;
        case_cut_96;
        case_cut_entry_order;
        case_entries_dropped;
        case_beyond_255;
        case_counter_backlog;
        case_not_live;
        case_free_walk;
        case_stale_slot;
        case_generation_wrap;
        case_back_to_back;
        case_copy_after_append;
        case_clear_port;
        case_append_during_copy;
        case_pending;
        case_live_test_after_wait;
        case_empty_and_cut_batches;
        case_random(3000, 0, 24, 3, 15, 8, 1, "random_few_slots");
        case_random(6000, 0, SLOTS, 12, 40, 25, 3, "random_all_slots");
        case_reset_mid_traffic;
        $display("  %0d words read and compared, %0d of them from the buffer behind the head", words_read, other_reads);
        $display("  %0d batch headers taken before the previous buffer showed full", early_headers);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    initial begin
        while (cycle < timeout_cycles)
            @(negedge clk);
        $display("FAIL time-out after %0d cycles", cycle);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule
