// imu_prop against model.imu, driven by the command script of gen_vectors.py
`timescale 1ns / 1ps

module tb_imu_prop;

    localparam LATENCY_BUDGET = 400;
    localparam IDLE_LIMIT = 100000;
    localparam CYCLE_LIMIT = 3000000;
    localparam QUEUED = 32768;

    reg clk = 1'b0;
    always #5 clk = ~clk;

    integer cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Unit under test
    reg         rst = 1'b1;
    wire        event_valid, event_ready;
    wire [35:0] event_data;
    wire        init_valid, init_ready;
    wire [35:0] init_data;
    wire        pose_valid;
    reg         pose_ready = 1'b0;
    wire [35:0] pose_data;
    reg         pose_flush = 1'b0;
    wire        pose_dropped;
    reg         inertial_only = 1'b0;
    reg         late_update = 1'b0;
    reg  [7:0]  last_frame = 8'd0;
    wire        held_valid;
    reg         held_release = 1'b0;
    reg         held_read = 1'b0;
    reg  [8:0]  held_addr = 9'd0;
    wire [35:0] held_data;
    wire        pending_valid;
    reg         augment_valid = 1'b0;
    wire        augment_ready;
    reg  [3:0]  augment_slot = 4'd0;
    reg         clone_read = 1'b0;
    wire        clone_ready;
    reg  [7:0]  clone_addr = 8'd0;
    wire [35:0] clone_data;
    wire        dx_valid, dx_ready;
    wire [35:0] dx_data;
    wire        dx_last;
    reg  [15:0] live_slots = 16'd0;
    wire        busy;
    wire        sat_flag;

    imu_prop dut (
        .clk(clk), .rst(rst),
        .event_valid(event_valid), .event_ready(event_ready), .event_data(event_data),
        .init_valid(init_valid), .init_ready(init_ready), .init_data(init_data),
        .pose_valid(pose_valid), .pose_ready(pose_ready), .pose_data(pose_data),
        .pose_flush(pose_flush), .pose_dropped(pose_dropped),
        .inertial_only(inertial_only), .late_update(late_update), .last_frame(last_frame),
        .held_valid(held_valid), .held_release(held_release),
        .held_read(held_read), .held_addr(held_addr), .held_data(held_data),
        .pending_valid(pending_valid), .augment_valid(augment_valid), .augment_ready(augment_ready),
        .augment_slot(augment_slot),
        .clone_read(clone_read), .clone_ready(clone_ready), .clone_addr(clone_addr), .clone_data(clone_data),
        .dx_valid(dx_valid), .dx_ready(dx_ready), .dx_data(dx_data), .dx_last(dx_last),
        .live_slots(live_slots), .busy(busy), .sat_flag(sat_flag)
    );

    // Random numbers, one generator a stream so the runs match across simulators
    function [31:0] xorshift;
        input [31:0] x;
        reg [31:0] y;
        begin
            y = x ^ (x << 13);
            y = y ^ (y >> 17);
            xorshift = y ^ (y << 5);
        end
    endfunction

    reg [31:0] rand_event = 32'h1, rand_init = 32'h2, rand_dx = 32'h3, rand_pose = 32'h4;
    reg [31:0] rand_held = 32'h5, rand_clone = 32'h6;
    integer stall_event = 0, stall_init = 0, stall_dx = 0, stall_pose = 0, stall_held = 0, stall_clone = 0;

    function integer gap_after;
        input [31:0] r;
        input integer percent;
        begin
            gap_after = ((r % 100) < percent) ? 1 + ((r >> 8) % 5) : 0;
        end
    endfunction

    // Case bookkeeping
    reg [8*48-1:0] case_name;
    integer case_errors = 0, case_printed = 0, case_poses = 0, case_latency_max = 0, case_latency_over = 0;
    integer passed = 0, failed = 0;
    reg in_case = 1'b0;

    task error_line;
        begin
            case_errors = case_errors + 1;
        end
    endtask

    // Probe: every stream offers a word while rst is high
    reg probe = 1'b0;

    // Event stream
    reg [35:0] ev_mem [0:16383];
    reg        ev_first [0:16383];
    integer    ev_tag [0:16383];
    integer    ev_head = 0, ev_tail = 0, ev_gap = 0;
    assign event_valid = probe | (ev_head != ev_tail && ev_gap == 0);
    assign event_data = probe ? 36'h912340000 : ev_mem[ev_head % 16384];

    // Arrival of each sample, and the testbench's own stall cycles
    integer arrival [0:4095];
    integer stall_mark [0:4095];
    integer tb_stalls = 0;

    always @(posedge clk) begin
        // gaps inside a record and pose stalls are the testbench's, not the unit's
        tb_stalls <= tb_stalls + (pose_valid && !pose_ready) +
                     (!probe && ev_head != ev_tail && ev_gap != 0 && !ev_first[ev_head % 16384]);

        if (event_valid && !probe && ev_first[ev_head % 16384] && ev_tag[ev_head % 16384] > 0 &&
            arrival[ev_tag[ev_head % 16384] % 4096] < 0) begin
            arrival[ev_tag[ev_head % 16384] % 4096] = cycle;
            stall_mark[ev_tag[ev_head % 16384] % 4096] = tb_stalls;
        end

        if (event_valid && event_ready) begin
            if (probe || rst) begin
                if (in_case) $display("  event word taken while rst is high");
                error_line;
            end else begin
                ev_head <= ev_head + 1;
                rand_event = xorshift(rand_event);
                ev_gap <= gap_after(rand_event, stall_event);
            end
        end else if (ev_gap > 0)
            ev_gap <= ev_gap - 1;
    end

    // Init stream
    reg [35:0] init_mem [0:63];
    integer    init_head = 0, init_tail = 0, init_gap = 0;
    assign init_valid = probe | (init_head != init_tail && init_gap == 0);
    assign init_data = init_mem[init_head % 64];

    always @(posedge clk)
        if (init_valid && init_ready) begin
            if (probe || rst) begin
                $display("  init word taken while rst is high");
                error_line;
            end else begin
                init_head <= init_head + 1;
                rand_init = xorshift(rand_init);
                init_gap <= gap_after(rand_init, stall_init);
            end
        end else if (init_gap > 0)
            init_gap <= init_gap - 1;

    // Correction stream
    reg [36:0] dx_mem [0:255];
    integer    dx_head = 0, dx_tail = 0, dx_gap = 0;
    assign dx_valid = probe | (dx_head != dx_tail && dx_gap == 0);
    assign dx_data = dx_mem[dx_head % 256][35:0];
    assign dx_last = dx_mem[dx_head % 256][36];

    always @(posedge clk)
        if (dx_valid && dx_ready) begin
            if (probe || rst) begin
                $display("  correction word taken while rst is high");
                error_line;
            end else begin
                dx_head <= dx_head + 1;
                rand_dx = xorshift(rand_dx);
                dx_gap <= gap_after(rand_dx, stall_dx);
            end
        end else if (dx_gap > 0)
            dx_gap <= dx_gap - 1;

    // Augmentation handshake
    always @(posedge clk)
        if (augment_valid && augment_ready) begin
            if (probe || rst) begin
                $display("  augmentation taken while rst is high");
                error_line;
            end
            augment_valid <= 1'b0;
        end

    // Pose monitor
    reg [35:0] pose_mem [0:17 * 512 - 1];
    integer    pose_tag [0:511];
    integer    pose_expected = 0, pose_seen = 0, pose_word = 0;
    integer    latency, net_latency;
    reg        verbose = 1'b0;

    always @(posedge clk) begin
        rand_pose = xorshift(rand_pose);
        pose_ready <= (rand_pose % 100) >= stall_pose;

        if (pose_dropped) begin
            $display("  pose_dropped pulsed");
            error_line;
        end

        if (pose_valid && pose_ready) begin
            if (pose_seen >= pose_expected) begin
                if (case_printed < 6)
                    $display("  unexpected pose word %09h", pose_data);
                case_printed = case_printed + 1;
                error_line;
            end else begin
                if (pose_data !== pose_mem[(pose_seen % 512) * 17 + pose_word]) begin
                    if (case_printed < 6)
                        $display("  pose of sample %0d word %0d: got %09h, expected %09h",
                                 pose_tag[pose_seen % 512] % QUEUED, pose_word, pose_data,
                                 pose_mem[(pose_seen % 512) * 17 + pose_word]);
                    case_printed = case_printed + 1;
                    error_line;
                end
                // tags from QUEUED up mark samples that the script queued behind earlier work
                if (pose_word == 16 && pose_tag[pose_seen % 512] >= QUEUED) begin
                    pose_seen = pose_seen + 1;
                    pose_word = 0;
                end else if (pose_word == 16) begin
                    latency = cycle - arrival[pose_tag[pose_seen % 512] % 4096];
                    net_latency = latency - (tb_stalls - stall_mark[pose_tag[pose_seen % 512] % 4096]);
                    case_poses = case_poses + 1;
                    if (net_latency > case_latency_max)
                        case_latency_max = net_latency;
                    if (verbose)
                        $display("  sample %0d: %0d cycles, %0d with testbench stalls", pose_tag[pose_seen % 512],
                                 net_latency, latency);
                    if (net_latency > LATENCY_BUDGET) begin
                        case_latency_over = case_latency_over + 1;
                        $display("  sample %0d: last pose word %0d cycles after arrival (%0d with testbench stalls)",
                                 pose_tag[pose_seen % 512], net_latency, latency);
                    end
                    pose_seen = pose_seen + 1;
                    pose_word = 0;
                end else
                    pose_word = pose_word + 1;
            end
        end
    end

    // Held pair port, a sequential scan or random reads in the background
    reg [35:0] held_expect [0:449];
    reg        held_scan = 1'b0, held_noise = 1'b0;
    integer    held_next = 0, held_checked = 0;
    reg        held_pipe1 = 1'b0, held_pipe2 = 1'b0;
    reg  [8:0] held_addr1, held_addr2;

    always @(posedge clk) begin
        rand_held = xorshift(rand_held);
        held_read <= 1'b0;
        if (held_valid && !rst && (rand_held % 100) >= stall_held) begin
            if (held_scan && held_next < 450) begin
                held_read <= 1'b1;
                held_addr <= held_next;
                held_next = held_next + 1;
            end else if (held_noise && (rand_held >> 8) % 4 == 0) begin
                held_read <= 1'b1;
                held_addr <= (rand_held >> 12) % 450;
            end
        end

        held_pipe1 <= held_read;
        held_addr1 <= held_addr;
        held_pipe2 <= held_pipe1;
        held_addr2 <= held_addr1;
        if (held_pipe2) begin
            if (held_data !== held_expect[held_addr2]) begin
                if (case_printed < 6)
                    $display("  held pair word %0d: got %09h, expected %09h", held_addr2, held_data,
                             held_expect[held_addr2]);
                case_printed = case_printed + 1;
                error_line;
            end
            held_checked = held_checked + 1;
        end
    end

    // Clone pose port
    reg [35:0] clone_expect [0:6];
    reg        clone_scan = 1'b0;
    reg  [7:0] clone_base = 8'd0;
    integer    clone_next = 0, clone_checked = 0;
    reg        clone_pipe1 = 1'b0, clone_pipe2 = 1'b0;
    integer    clone_index1, clone_index2;

    always @(posedge clk) begin
        rand_clone = xorshift(rand_clone);
        clone_pipe1 <= clone_read && clone_ready;
        clone_index1 <= clone_next;
        if (clone_read && clone_ready) begin
            clone_next = clone_next + 1;
            clone_read <= 1'b0;
        end
        if (clone_scan && clone_next < 7 && !(clone_read && !clone_ready) && (rand_clone % 100) >= stall_clone) begin
            clone_read <= 1'b1;
            clone_addr <= clone_base + clone_next;
        end

        clone_pipe2 <= clone_pipe1;
        clone_index2 <= clone_index1;
        if (clone_pipe2) begin
            if (clone_data !== clone_expect[clone_index2]) begin
                if (case_printed < 6)
                    $display("  clone port address %0d: got %09h, expected %09h", clone_base + clone_index2,
                             clone_data, clone_expect[clone_index2]);
                case_printed = case_printed + 1;
                error_line;
            end
            clone_checked = clone_checked + 1;
        end
    end

    // Watchdog and outputs that must never rise
    always @(posedge clk) begin
        if (cycle > CYCLE_LIMIT) begin
            $display("FAIL watchdog: %0d cycles", cycle);
            failed = failed + 1;
            finish_run;
        end
        if (sat_flag === 1'b1 && !rst) begin
            if (case_printed < 6)
                $display("  sat_flag high");
            case_printed = case_printed + 1;
            error_line;
        end
    end

    // Command interpreter
    integer    fd, status, i, count, tag, limit, quiet_run;
    reg [8*48-1:0] op;
    reg [35:0] word;
    reg [15:0] mask;
    reg [8*256-1:0] path;

    task next_cycle;
        begin
            @(posedge clk);
            #1;
        end
    endtask

    task wait_for_idle;
        begin
            quiet_run = 0;
            limit = 0;
            while (quiet_run < 32 && limit < IDLE_LIMIT) begin
                next_cycle;
                limit = limit + 1;
                if (ev_head == ev_tail && dx_head == dx_tail && init_head == init_tail && !busy &&
                    pose_seen == pose_expected && !augment_valid && !clone_scan && !held_scan)
                    quiet_run = quiet_run + 1;
                else
                    quiet_run = 0;
            end
            if (quiet_run < 32) begin
                $display("  no idle within %0d cycles (busy %b, event words left %0d, correction words left %0d, poses missing %0d)",
                         IDLE_LIMIT, busy, ev_tail - ev_head, dx_tail - dx_head, pose_expected - pose_seen);
                error_line;
                ev_head = ev_tail;
                dx_head = dx_tail;
                pose_seen = pose_expected;
                pose_word = 0;
            end
        end
    endtask

    task check_reset_outputs;
        begin
            if (event_ready || init_ready || dx_ready || augment_ready || clone_ready || pose_valid ||
                held_valid || pending_valid) begin
                $display("  while rst is high: event_ready %b init_ready %b dx_ready %b augment_ready %b clone_ready %b pose_valid %b held_valid %b pending_valid %b",
                         event_ready, init_ready, dx_ready, augment_ready, clone_ready, pose_valid, held_valid,
                         pending_valid);
                error_line;
            end
        end
    endtask

    // summary line, then a non-zero exit status when a check failed
    task finish_run;
        begin
            $display("%0d passed, %0d failed", passed, failed);
            if (failed != 0)
                $fatal(1, "%0d failed", failed);
            $finish;
        end
    endtask

    task finish_case;
        begin
            if (case_errors == 0)
                $display("PASS %0s", case_name);
            else
                $display("FAIL %0s: %0d mismatches", case_name, case_errors);
            if (case_errors == 0) passed = passed + 1; else failed = failed + 1;
            if (case_poses > 0) begin
                if (case_latency_over == 0) begin
                    $display("PASS latency %0s: %0d poses, at most %0d cycles of %0d", case_name, case_poses,
                             case_latency_max, LATENCY_BUDGET);
                    passed = passed + 1;
                end else begin
                    $display("FAIL latency %0s: %0d of %0d poses over %0d cycles, worst %0d", case_name,
                             case_latency_over, case_poses, LATENCY_BUDGET, case_latency_max);
                    failed = failed + 1;
                end
            end
            in_case = 1'b0;
        end
    endtask

    initial begin
        for (i = 0; i < 4096; i = i + 1)
            arrival[i] = -1;
        if (!$value$plusargs("commands=%s", path)) begin
            $display("FAIL setup: no +commands= file");
            failed = 1;
            finish_run;
        end
        verbose = $test$plusargs("verbose");
        if ($value$plusargs("seed=%d", i)) begin
            rand_event = rand_event ^ (i * 32'h9E3779B9);
            rand_init = rand_init ^ (i * 32'h85EBCA6B);
            rand_dx = rand_dx ^ (i * 32'hC2B2AE35);
            rand_pose = rand_pose ^ (i * 32'h27D4EB2F);
            rand_held = rand_held ^ (i * 32'h165667B1);
            rand_clone = rand_clone ^ (i * 32'hD3A2646C);
        end
        fd = $fopen(path, "r");
        if (fd == 0) begin
            $display("FAIL setup: cannot open %0s", path);
            failed = 1;
            finish_run;
        end

        repeat (8) next_cycle;
        rst = 1'b0;
        next_cycle;

        forever begin
            status = $fscanf(fd, "%s", op);
            if (status != 1) begin
                $display("FAIL script: ended without done");
                failed = failed + 1;
                finish_run;
            end

            if (op == "case") begin
                status = $fscanf(fd, "%s", case_name);
                case_errors = 0;
                case_printed = 0;
                case_poses = 0;
                case_latency_max = 0;
                case_latency_over = 0;
                in_case = 1'b1;
            end else if (op == "stall") begin
                status = $fscanf(fd, "%h %h %h %h %h %h", stall_event, stall_init, stall_dx, stall_pose, stall_held,
                                 stall_clone);
            end else if (op == "event" || op == "eventnow" || op == "eventbehind") begin
                status = $fscanf(fd, "%h %h", tag, count);
                for (i = 0; i < count; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    ev_mem[(ev_tail + i) % 16384] = word;
                    ev_first[(ev_tail + i) % 16384] = (i == 0);
                    ev_tag[(ev_tail + i) % 16384] = tag;
                end
                if (tag > 0)
                    arrival[tag % 4096] = -1;
                // the latency of a record behind other words counts from its entry into the stream
                if (tag > 0 && op == "eventbehind") begin
                    arrival[tag % 4096] = cycle;
                    stall_mark[tag % 4096] = tb_stalls;
                end
                if (op == "eventnow")
                    ev_gap = 0;
                ev_tail = ev_tail + count;
            end else if (op == "pose") begin
                status = $fscanf(fd, "%h", tag);
                pose_tag[pose_expected % 512] = tag;
                for (i = 0; i < 17; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    pose_mem[(pose_expected % 512) * 17 + i] = word;
                end
                pose_expected = pose_expected + 1;
            end else if (op == "init" || op == "initnow") begin
                for (i = 0; i < 16; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    init_mem[(init_tail + i) % 64] = word;
                end
                if (op == "initnow")
                    init_gap = 0;
                init_tail = init_tail + 16;
                limit = 0;
                while (init_head != init_tail && limit < IDLE_LIMIT) begin
                    next_cycle;
                    limit = limit + 1;
                end
            end else if (op == "dx") begin
                status = $fscanf(fd, "%h", mask);
                live_slots = mask;
                for (i = 0; i < 111; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    dx_mem[(dx_tail + i) % 256] = {i == 110, word};
                end
                dx_tail = dx_tail + 111;
            end else if (op == "dxwait") begin
                limit = 0;
                while (dx_head != dx_tail && limit < IDLE_LIMIT) begin
                    next_cycle;
                    limit = limit + 1;
                end
                if (dx_head != dx_tail) begin
                    $display("  correction not taken, %0d words left", dx_tail - dx_head);
                    error_line;
                    dx_head = dx_tail;
                end
            end else if (op == "idle") begin
                wait_for_idle;
            end else if (op == "wait") begin
                status = $fscanf(fd, "%h", count);
                repeat (count) next_cycle;
            end else if (op == "flags") begin
                status = $fscanf(fd, "%h %h", i, count);
                inertial_only = i[0];
                last_frame = count[7:0];
            end else if (op == "late") begin
                late_update = 1'b1;
                next_cycle;
                late_update = 1'b0;
            end else if (op == "held") begin
                for (i = 0; i < 450; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    held_expect[i] = word;
                end
                limit = 0;
                while (!held_valid && limit < IDLE_LIMIT) begin
                    next_cycle;
                    limit = limit + 1;
                end
                if (!held_valid) begin
                    $display("  held_valid did not rise");
                    error_line;
                end else begin
                    held_next = 0;
                    held_checked = 0;
                    held_scan = 1'b1;
                    while (held_checked < 450 && limit < IDLE_LIMIT) begin
                        next_cycle;
                        limit = limit + 1;
                    end
                    held_scan = 1'b0;
                    if (held_checked < 450) begin
                        $display("  held pair read stopped at %0d words", held_checked);
                        error_line;
                    end
                end
            end else if (op == "heldreads") begin
                status = $fscanf(fd, "%h", i);
                held_noise = i[0];
                repeat (3) next_cycle;
            end else if (op == "release") begin
                held_release = 1'b1;
                next_cycle;
                held_release = 1'b0;
                repeat (3) next_cycle;
                if (held_valid) begin
                    $display("  held_valid still high after held_release");
                    error_line;
                end
            end else if (op == "clone") begin
                status = $fscanf(fd, "%h", count);
                clone_base = count[7:0];
                for (i = 0; i < 7; i = i + 1) begin
                    status = $fscanf(fd, "%h", word);
                    clone_expect[i] = word;
                end
                clone_next = 0;
                clone_checked = 0;
                clone_scan = 1'b1;
                limit = 0;
                while (clone_checked < 7 && limit < IDLE_LIMIT) begin
                    next_cycle;
                    limit = limit + 1;
                end
                clone_scan = 1'b0;
                if (clone_checked < 7) begin
                    $display("  clone port read of address %0d stopped at %0d words", clone_base, clone_checked);
                    error_line;
                end
            end else if (op == "augment") begin
                status = $fscanf(fd, "%h", count);
                if (!pending_valid) begin
                    $display("  pending_valid low before augmentation");
                    error_line;
                end
                augment_slot = count[3:0];
                augment_valid = 1'b1;
                limit = 0;
                while (augment_valid && limit < IDLE_LIMIT) begin
                    next_cycle;
                    limit = limit + 1;
                end
                if (augment_valid) begin
                    $display("  augmentation not taken");
                    error_line;
                    augment_valid = 1'b0;
                end
            end else if (op == "reset") begin
                status = $fscanf(fd, "%h", count);
                rst = 1'b1;
                probe = 1'b1;
                augment_valid = 1'b1;
                repeat (count) begin
                    next_cycle;
                    check_reset_outputs;
                end
                ev_head = ev_tail;
                dx_head = dx_tail;
                init_head = init_tail;
                augment_valid = 1'b0;
                if (pose_seen != pose_expected || pose_word != 0) begin
                    $display("  reset with a pose outstanding");
                    error_line;
                    pose_seen = pose_expected;
                    pose_word = 0;
                end
                probe = 1'b0;
                rst = 1'b0;
            end else if (op == "quiet") begin
                if (held_valid || pending_valid || busy) begin
                    $display("  after the dropped record: held_valid %b pending_valid %b busy %b", held_valid,
                             pending_valid, busy);
                    error_line;
                end
            end else if (op == "end") begin
                finish_case;
            end else if (op == "done") begin
                finish_run;
            end else begin
                $display("FAIL script: unknown command %0s", op);
                failed = failed + 1;
                finish_run;
            end
        end
    end

endmodule
