// Track store of the core domain. Observations are appended to their slot in
// three stages (R reads the slot table, D holds the slot state, W writes the
// observation and the new state), and an accepted batch is copied entry by
// entry into one of two finished-track buffers, which the triangulation and
// builder units read and then release. A walk over the slot table clears the
// tracks that begin in a freed frame, using only table cycles that the append
// and the copy leave free, so it adds no stall to either.
module track_store #(
    parameter SLOTS = 256
) (
    input              clk,
    input              rst,

    // observation stream
    input              obs_valid,
    output             obs_ready,
    input      [15:0]  obs_slot,
    input      [4:0]   obs_generation,
    input      [7:0]   obs_frame,
    input      [7:0]   obs_camera,
    input      [23:0]  obs_x,
    input      [23:0]  obs_y,

    // batch stream
    input              batch_valid,
    output             batch_ready,
    input              batch_header,
    input      [7:0]   batch_frame,
    input      [15:0]  batch_slot,
    input      [4:0]   batch_generation,
    input              batch_last,
    input              batch_cut,

    // live frames and freed frames
    input      [7:0]   live_first,
    input      [4:0]   live_count,
    input              free_valid,
    output             free_ready,
    input      [7:0]   free_frame,

    // finished-track buffers
    output reg [1:0]   buffer_full,
    output reg         head_buffer,
    output     [15:0]  buffer_frame,
    output     [13:0]  buffer_tracks,
    input              read_enable,
    input              read_buffer,
    input      [6:0]   read_track,
    input      [3:0]   read_index,
    output reg         read_valid,
    output     [71:0]  read_data,
    input              buffer_release,

    output     [95:0]  count_gray
);

    localparam SLOT_BITS  = $clog2(SLOTS);
    localparam TRACKS     = 96;
    localparam DEPTH      = 16;
    localparam ENTRY_BITS = SLOT_BITS + 7;

    localparam [31:0] LAST        = SLOTS - 1;
    localparam [15:0] SLOT_LIMIT  = LAST[15:0] + 16'd1;
    localparam [7:0]  TRACK_LIMIT = TRACKS;
    localparam [SLOT_BITS-1:0] LAST_SLOT = LAST[SLOT_BITS-1:0];
    localparam [SLOT_BITS-1:0] SLOT_STEP = 1;

    localparam C_IDLE   = 3'd0;
    localparam C_READ   = 3'd1;
    localparam C_DECIDE = 3'd2;
    localparam C_WORDS  = 3'd3;
    localparam C_DONE   = 3'd4;

    // Slot table (first frame 17:10, generation 9:5, count 4:0) in two block
    // RAMs with one shared write, table_a for port A and table_b for port B.
    // Every write is a whole word, so stage W writes back the first frame
    // that stage R read.
    (* no_rw_check *) reg [17:0] table_a [0:SLOTS-1];
    (* no_rw_check *) reg [17:0] table_b [0:SLOTS-1];
    reg  [SLOTS-1:0] pending;
    reg  [SLOTS-1:0] pending_next;
    reg                  set_late;
    reg  [SLOT_BITS-1:0] set_late_slot;
    reg                  clear_late;
    reg  [SLOT_BITS-1:0] clear_late_slot;

    reg  [57:0] obs_memory [0:SLOTS*DEPTH-1];
    reg  [71:0] buffer_zero [0:TRACKS*DEPTH-1];
    reg  [71:0] buffer_one [0:TRACKS*DEPTH-1];

    reg  [ENTRY_BITS-1:0] queue [0:255];
    reg  [8:0]            queue_write;
    reg  [8:0]            queue_read;
    reg  [8:0]            queue_after;
    reg                   queue_empty;
    reg  [ENTRY_BITS-1:0] queue_memory_out;
    reg  [ENTRY_BITS-1:0] queue_bypass_entry;
    reg                   queue_bypass;
    reg  [ENTRY_BITS-1:0] queue_held;

    // append stages
    reg                  r_full;
    reg                  r_pending;
    reg                  r_match_d;
    reg                  r_match_w;
    reg  [SLOT_BITS-1:0] r_slot;
    reg  [4:0]           r_generation;
    reg  [7:0]           r_frame;
    reg  [1:0]           r_camera;
    reg  [23:0]          r_x;
    reg  [23:0]          r_y;

    reg                  d_full;
    reg  [SLOT_BITS-1:0] d_slot;
    reg  [4:0]           d_generation;
    reg  [4:0]           d_old_generation;
    reg  [4:0]           d_old_count;
    reg  [7:0]           d_old_first;
    reg  [7:0]           d_frame;
    reg  [1:0]           d_camera;
    reg  [23:0]          d_x;
    reg  [23:0]          d_y;

    reg                  w_full;
    reg  [SLOT_BITS-1:0] w_slot;
    reg  [9:0]           w_state;
    reg                  w_store;
    reg                  w_overflow;
    reg  [3:0]           w_index;
    reg  [7:0]           w_first_frame;
    reg  [57:0]          w_word;

    // batch copy
    reg  [2:0]           copy_phase;
    reg  [SLOT_BITS-1:0] copy_slot;
    reg                  copy_match_d;
    reg                  copy_match_w;
    reg  [4:0]           copy_generation;
    reg                  copy_cut;
    reg                  copy_invalid;
    reg                  copy_keep;
    reg  [4:0]           copy_count;
    reg  [3:0]           copy_index;
    reg  [4:0]           count_b;
    reg                  used_b;
    reg                  same_generation_b;
    reg  [1:0]           same_first_b;

    reg                  batch_open;
    reg                  batch_broken;
    reg  [7:0]           batch_position;
    reg                  batch_listed;
    reg                  filling;
    reg                  fill_buffer;
    reg  [1:0]           occupied;
    reg                  closing;
    reg                  closing_buffer;
    reg  [7:0]           frame_zero;
    reg  [7:0]           frame_one;
    reg  [6:0]           tracks_zero;
    reg  [6:0]           tracks_one;

    reg                  first_valid;
    reg                  first_buffer;
    reg  [10:0]          first_address;
    reg  [4:0]           first_length;
    reg                  second_valid;
    reg                  second_buffer;
    reg  [10:0]          second_address;
    reg  [57:0]          obs_read;
    reg  [71:0]          copy_word;

    // slot walk
    reg                  walk_active;
    reg                  walk_init;
    reg                  walk_check;
    reg                  walk_pause;
    reg  [SLOT_BITS-1:0] walk_slot;
    reg  [7:0]           walk_frame;
    reg                  walk_near_r;
    reg                  walk_near_copy;

    reg                  read_pending;
    reg                  read_select;
    reg                  read_choice;
    reg  [71:0]          read_zero;
    reg  [71:0]          read_one;
    reg  [71:0]          held_zero;
    reg  [71:0]          held_one;

    wire init_active = walk_active && walk_init;

    // stage R
    wire r_busy  = d_full && r_match_d || w_full && r_match_w;
    wire r_waits = r_pending || r_busy;
    wire r_moves = r_full && !r_waits;

    // The message stream moves only while stage R is empty or moves on. A
    // batch obeys this as well, so that it never overtakes a stalled
    // observation of a slot that it lists.
    wire stream_open = !r_full || !r_waits;

    wire obs_take = obs_valid && obs_ready;
    wire obs_fits = obs_slot < SLOT_LIMIT && obs_camera[7:2] == 6'd0;

    wire [7:0] r_age  = r_frame - live_first;
    wire       r_live = r_age < {3'd0, live_count};

    // Port A is addressed a cycle ahead with the slot that stage R will hold.
    // A block read of the slot written on the same edge is undefined, so that
    // word comes from the write register instead.
    wire [SLOT_BITS-1:0] port_a_slot = stream_open ? obs_slot[SLOT_BITS-1:0] : r_slot;
    reg  [17:0]          table_a_word;
    reg                  written_we;
    reg  [SLOT_BITS-1:0] written_slot;
    reg  [17:0]          written_word;

    wire [17:0] word_a = written_we && written_slot == r_slot ? written_word : table_a_word;

    assign obs_ready = !rst && !init_active && stream_open;

    // new slot state in stage D
    reg  [9:0] d_state;
    reg        d_store;
    reg        d_first;
    reg  [3:0] d_index;

    always @* begin
        d_store = 1'b1;
        d_first = 1'b0;
        d_index = d_old_count[3:0];
        d_state = {d_generation, d_old_count + 5'd1};
        if (d_old_count == 5'd0 || d_old_generation != d_generation) begin
            d_first = 1'b1;
            d_index = 4'd0;
            d_state = {d_generation, 5'd1};
        end else if (d_old_count == DEPTH) begin
            d_store = 1'b0;
            d_state = {d_old_generation, d_old_count};
        end
    end

    // The copy's slot clear shares the table write port with stage W.
    wire done_fire  = copy_phase == C_DONE && !w_full;
    wire copy_clear = done_fire && !copy_invalid && (copy_keep || copy_cut);

    // batch acceptance
    // No entry is queued or copied while no batch fills a buffer, so a header
    // waits for the previous copy by the filling flag alone.
    wire header_ok   = !filling && occupied != 2'd2 && stream_open;

    wire ports_open   = !rst && !init_active;
    wire header_ready = ports_open && header_ok;

    assign batch_ready = ports_open && (batch_open || !batch_header || header_ok);

    // A batch lists at most 255 entries and the queue is empty when a batch
    // is accepted, so the queue never fills. Entries beyond the 255th, which
    // the dispatcher never sends, are taken and ignored.
    wire accept     = batch_valid && !batch_open && batch_header && header_ready;
    wire entry_take = batch_valid && batch_open && ports_open;
    wire enqueue    = entry_take && !batch_cut && !batch_listed;
    wire entry_fits = batch_slot < SLOT_LIMIT;

    wire pending_clear = done_fire && !copy_invalid;
    wire pending_set   = enqueue && entry_fits;

    // The pending bits take each set and clear a cycle late, so that their
    // 256 inputs decode only flops. A lookup applies the late set and clear
    // by comparison and sees the bits as they would be with no delay.
    wire [SLOT_BITS-1:0] set_slot = batch_slot[SLOT_BITS-1:0];
    wire [SLOT_BITS-1:0] new_slot = obs_slot[SLOT_BITS-1:0];

    wire set_bit  = pending[set_slot] && !(clear_late && clear_late_slot == set_slot) ||
                    set_late && set_late_slot == set_slot;

    // A slot listed again while its first entry waits for the copy is
    // dropped. Copying it later would let an observation sent after the
    // batch slip in once the first copy has released the slot.
    wire entry_repeat = set_bit && !(pending_clear && copy_slot == set_slot);
    wire entry_bad    = !entry_fits || entry_repeat;

    wire [ENTRY_BITS-1:0] entry_in = {entry_bad, batch_position >= TRACK_LIMIT,
                                      batch_generation, batch_slot[SLOT_BITS-1:0]};

    // The queue is read a cycle ahead, and its output is registered once more
    // because the block output is too slow for the copy's compares. The copy
    // pops at most once in three cycles, so a popped head has been held for a
    // cycle unless it was written in the cycle before, which the bypass gives.
    wire       pop          = copy_phase == C_IDLE && !queue_empty;
    wire       queue_single = queue_write == queue_after;
    wire [8:0] read_next    = pop ? queue_after : queue_read;
    wire [ENTRY_BITS-1:0] block_head = queue_bypass ? queue_bypass_entry : queue_memory_out;
    wire [ENTRY_BITS-1:0] queue_head = queue_bypass ? queue_bypass_entry : queue_held;

    always @(posedge clk) begin
        if (enqueue)
            queue[queue_write[7:0]] <= entry_in;
        queue_memory_out   <= queue[read_next[7:0]];
        queue_bypass       <= enqueue && (pop ? queue_single : queue_empty);
        queue_bypass_entry <= entry_in;
        queue_held         <= block_head;
    end

    // The pending bit of the slot in stage R is kept in its own register, so
    // that the 256-way lookup ends at a flop and not in the stall logic. A new
    // slot is looked up, a held one keeps its register, and the late and
    // current sets and clears are applied by comparison. The lookup comes
    // last, so it selects between the two results formed without it.
    wire new_cleared  = clear_late && clear_late_slot == new_slot ||
                        pending_clear && copy_slot == new_slot;
    wire new_set      = pending_set && set_slot == new_slot ||
                        set_late && set_late_slot == new_slot &&
                        !(pending_clear && copy_slot == new_slot);
    wire held_pending = pending_set && set_slot == r_slot ||
                        r_pending && !(pending_clear && copy_slot == r_slot);

    wire r_pending_if_set   = obs_take ? new_set || !new_cleared : held_pending;
    wire r_pending_if_clear = obs_take ? new_set : held_pending;

    always @* begin
        pending_next = pending;
        if (clear_late)
            pending_next[clear_late_slot] = 1'b0;
        if (set_late)
            pending_next[set_late_slot] = 1'b1;
    end

    // copy engine
    wire copy_busy  = d_full && copy_match_d || w_full && copy_match_w;
    wire copy_match = used_b && same_generation_b;
    wire copy_takes = copy_phase == C_DECIDE && !copy_cut && copy_match;
    wire copy_drops = copy_phase == C_READ && copy_invalid ||
                      copy_phase == C_DECIDE && !copy_cut && !copy_match;
    wire copy_cuts  = copy_phase == C_DECIDE && copy_cut;
    wire copy_read  = copy_phase == C_WORDS;

    wire finish = filling && !batch_open && queue_empty &&
                  (copy_phase == C_IDLE || done_fire);

    // The copy's busy test and the walk's clash test are compared a cycle
    // ahead in the same way. The walk slot does not move between a turn and
    // its check.
    wire [SLOT_BITS-1:0] head_slot  = queue_head[SLOT_BITS-1:0];
    wire                 copy_loads = !rst && pop;

    always @(posedge clk) begin
        copy_match_d   <= copy_loads ? head_slot == r_slot : copy_slot == r_slot;
        copy_match_w   <= copy_loads ? head_slot == d_slot : copy_slot == d_slot;
        walk_near_r    <= obs_take ? new_slot == walk_slot : r_slot == walk_slot;
        walk_near_copy <= copy_loads ? head_slot == walk_slot : copy_slot == walk_slot;
    end

    wire [SLOT_BITS+3:0] copy_address = {copy_slot, copy_index};
    wire [SLOT_BITS+3:0] w_address    = {w_slot, w_index};

    // slot walk
    wire walk_near  = r_full && r_slot == walk_slot || d_full && d_slot == walk_slot ||
                      w_full && w_slot == walk_slot ||
                      copy_phase != C_IDLE && copy_slot == walk_slot;
    wire walk_turn  = walk_active && !walk_init && !walk_check && !walk_pause &&
                      copy_phase != C_READ && !walk_near;
    wire walk_hit   = walk_check && used_b && &same_first_b;

    // A hit is written only if the write port is free and neither stage R
    // nor the copy has taken the slot since the walk read it, otherwise the
    // slot is read again. Stage D cannot hold it, because stage R did not
    // when the walk read.
    wire walk_clash = w_full || copy_clear || r_full && walk_near_r ||
                      copy_phase != C_IDLE && walk_near_copy;
    wire walk_expire = walk_hit && !walk_clash;
    wire walk_step   = init_active || walk_check && (!walk_hit || walk_expire);
    wire walk_end    = walk_slot == LAST_SLOT;

    assign free_ready = !rst && !walk_active;

    // Port B is read into registers. The copy reads it in READ and decides
    // in DECIDE, the walk reads in one turn and checks in the next. The block
    // is addressed a cycle ahead and takes the word of the read edge from the
    // write register, as port A does. The walk's next slot leaves out the
    // clash test to keep the address path short, because the walk rests a
    // cycle after a clear and the reset walk makes no turns.
    wire [SLOT_BITS-1:0] walk_next = free_valid && free_ready ? {SLOT_BITS{1'b0}} :
                                     walk_check && !walk_hit ? walk_slot + SLOT_STEP : walk_slot;
    wire                 copy_stays = copy_phase == C_READ && !copy_invalid && copy_busy;
    wire [SLOT_BITS-1:0] port_b_next = pop ? queue_head[SLOT_BITS-1:0] :
                                       copy_stays ? copy_slot : walk_next;
    reg  [SLOT_BITS-1:0] port_b_slot;
    reg  [17:0]          table_b_word;

    wire        written_b  = written_we && written_slot == port_b_slot;
    wire [4:0]  count_next = written_b ? written_word[4:0] : table_b_word[4:0];

    // The copy's generation test and the walk's first frame test are made in
    // parts as the word is registered. The copy's generation holds from the
    // pop through DECIDE. A new walk frame is taken only while the walk is
    // idle, and no check follows in the next cycle, so the frame compared is
    // always the walk's own.
    wire [3:0] written_tests = {written_word[4:0] != 5'd0,
                                written_word[9:5] == copy_generation,
                                written_word[17:14] == walk_frame[7:4],
                                written_word[13:10] == walk_frame[3:0]};
    wire [3:0] block_tests   = {table_b_word[4:0] != 5'd0,
                                table_b_word[9:5] == copy_generation,
                                table_b_word[17:14] == walk_frame[7:4],
                                table_b_word[13:10] == walk_frame[3:0]};

    always @(posedge clk) begin
        port_b_slot <= port_b_next;
        count_b     <= count_next;
        {used_b, same_generation_b, same_first_b} <= written_b ? written_tests : block_tests;
    end

    // slot table write port
    reg                  table_we;
    reg  [SLOT_BITS-1:0] table_slot;
    reg  [9:0]           table_state;
    reg  [7:0]           table_first;

    always @* begin
        table_we    = 1'b1;
        table_slot  = walk_slot;
        table_state = 10'd0;
        table_first = 8'd0;
        if (w_full) begin
            table_slot  = w_slot;
            table_state = w_state;
            table_first = w_first_frame;
        end else if (copy_clear) begin
            table_slot  = copy_slot;
        end else if (!init_active && !walk_expire) begin
            table_we    = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (table_we) begin
            table_a[table_slot] <= {table_first, table_state};
            table_b[table_slot] <= {table_first, table_state};
        end

        table_a_word <= table_a[port_a_slot];
        table_b_word <= table_b[port_b_next];
`ifndef SYNTHESIS
        // undefined read on the write edge
        if (table_we && table_slot == port_a_slot)
            table_a_word <= 18'bx;
        if (table_we && table_slot == port_b_next)
            table_b_word <= 18'bx;
`endif

        written_we   <= table_we;
        written_slot <= table_slot;
        written_word <= {table_first, table_state};
    end

    // observation memory
    always @(posedge clk) begin
        if (w_full && w_store)
            obs_memory[w_address] <= w_word;
        if (copy_read)
            obs_read <= obs_memory[copy_address];
    end

    // append pipeline
    always @(posedge clk) begin
        if (rst) begin
            r_full <= 1'b0;
            d_full <= 1'b0;
            w_full <= 1'b0;
        end else begin
            if (obs_take && obs_fits)
                r_full <= 1'b1;
            else if (r_moves)
                r_full <= 1'b0;

            d_full <= r_moves && r_live;
            w_full <= d_full;
        end

        if (obs_take) begin
            r_slot       <= obs_slot[SLOT_BITS-1:0];
            r_generation <= obs_generation;
            r_frame      <= obs_frame;
            r_camera     <= obs_camera[1:0];
            r_x          <= obs_x;
            r_y          <= obs_y;
        end

        // Stage R's busy test compares the slots a cycle ahead, with the slot
        // that stage R will hold, so the stream handshake starts at flops.
        r_match_d <= !obs_take || new_slot == r_slot;
        r_match_w <= obs_take ? new_slot == d_slot : r_slot == d_slot;

        d_slot           <= r_slot;
        d_generation     <= r_generation;
        d_old_generation <= word_a[9:5];
        d_old_count      <= word_a[4:0];
        d_old_first      <= word_a[17:10];
        d_frame          <= r_frame;
        d_camera         <= r_camera;
        d_x              <= r_x;
        d_y              <= r_y;

        w_slot        <= d_slot;
        w_state       <= d_state;
        w_store       <= d_store;
        w_overflow    <= !d_store;
        w_index       <= d_index;
        w_first_frame <= d_first ? d_frame : d_old_first;
        w_word        <= {d_x, d_frame, d_camera, d_y};
    end

    // batch copy and buffer table
    always @(posedge clk) begin
        if (rst) begin
            copy_phase   <= C_IDLE;
            queue_write  <= 9'd0;
            queue_read   <= 9'd0;
            queue_after  <= 9'd1;
            queue_empty  <= 1'b1;
            pending      <= {SLOTS{1'b0}};
            set_late     <= 1'b0;
            clear_late   <= 1'b0;
            r_pending    <= 1'b0;
            batch_open   <= 1'b0;
            batch_broken <= 1'b0;
            filling      <= 1'b0;
            fill_buffer  <= 1'b0;
            occupied     <= 2'd0;
            head_buffer  <= 1'b0;
            buffer_full  <= 2'b00;
            closing      <= 1'b0;
            first_valid  <= 1'b0;
            second_valid <= 1'b0;
        end else begin
            // batch stream
            if (accept) begin
                batch_open     <= !batch_last;
                batch_broken   <= 1'b0;
                batch_position <= 8'd0;
                batch_listed   <= 1'b0;
                filling        <= 1'b1;
                fill_buffer    <= head_buffer ^ occupied[0];
                if (head_buffer ^ occupied[0]) begin
                    frame_one  <= batch_frame;
                    tracks_one <= 7'd0;
                end else begin
                    frame_zero  <= batch_frame;
                    tracks_zero <= 7'd0;
                end
            end
            if (entry_take) begin
                if (batch_last || batch_cut)
                    batch_open <= 1'b0;
                if (batch_cut)
                    batch_broken <= 1'b1;
                if (!batch_listed) begin
                    batch_position <= batch_position + 8'd1;
                    batch_listed   <= batch_position == 8'hFE;
                end
            end
            // The queue holds at most 255 entries, so the write pointer never
            // comes round to the read pointer, and the empty flag follows from
            // the enqueue and the pop alone.
            if (enqueue)
                queue_write <= queue_write + 9'd1;
            queue_read <= read_next;
            if (pop)
                queue_after <= queue_after + 9'd1;
            queue_empty <= !enqueue && (pop ? queue_single : queue_empty);

            // copy phases
            case (copy_phase)
                C_IDLE:
                    if (pop) begin
                        {copy_invalid, copy_cut, copy_generation, copy_slot} <= queue_head;
                        copy_phase <= C_READ;
                    end
                C_READ:
                    if (copy_invalid)
                        copy_phase <= C_DONE;
                    else if (!copy_busy)
                        copy_phase <= C_DECIDE;
                C_DECIDE: begin
                    copy_keep  <= copy_takes;
                    copy_count <= count_b;
                    copy_index <= 4'd0;
                    copy_phase <= copy_takes ? C_WORDS : C_DONE;
                end
                C_WORDS: begin
                    copy_index <= copy_index + 4'd1;
                    if ({1'b0, copy_index} == copy_count - 5'd1)
                        copy_phase <= C_DONE;
                end
                default:
                    if (done_fire) begin
                        copy_phase <= C_IDLE;
                        if (copy_keep) begin
                            if (fill_buffer)
                                tracks_one <= tracks_one + 7'd1;
                            else
                                tracks_zero <= tracks_zero + 7'd1;
                        end
                    end
            endcase
            if (copy_phase == C_READ && copy_invalid)
                copy_keep <= 1'b0;

            pending         <= pending_next;
            set_late        <= pending_set;
            set_late_slot   <= set_slot;
            clear_late      <= pending_clear;
            clear_late_slot <= copy_slot;
            r_pending       <= pending[new_slot] ? r_pending_if_set : r_pending_if_clear;

            // copy words, two cycles behind the read
            first_valid    <= copy_read;
            first_buffer   <= fill_buffer;
            first_address  <= {fill_buffer ? tracks_one : tracks_zero, copy_index};
            first_length   <= copy_count;
            second_valid   <= first_valid;
            second_buffer  <= first_buffer;
            second_address <= first_address;

            // A buffer is shown full one cycle after its copy has finished,
            // when its last word has been written.
            closing        <= finish && !batch_broken;
            closing_buffer <= fill_buffer;
            if (finish)
                filling <= 1'b0;

            if (closing)
                buffer_full[closing_buffer] <= 1'b1;
            if (buffer_release && buffer_full[head_buffer]) begin
                buffer_full[head_buffer] <= 1'b0;
                head_buffer <= !head_buffer;
            end
            occupied <= occupied + {1'b0, accept}
                                 - {1'b0, buffer_release && buffer_full[head_buffer]}
                                 - {1'b0, finish && batch_broken};
        end

        copy_word <= {obs_read[57:24], 2'd0, obs_read[23:0], first_length, 7'd0};
    end

    // buffer memories
    always @(posedge clk) begin
        if (second_valid && !second_buffer)
            buffer_zero[second_address] <= copy_word;
        if (second_valid && second_buffer)
            buffer_one[second_address] <= copy_word;
    end

    always @(posedge clk) begin
        if (read_enable) begin
            read_zero <= buffer_zero[{read_track, read_index}];
            read_one  <= buffer_one[{read_track, read_index}];
        end
        held_zero   <= read_zero;
        held_one    <= read_one;
        read_select <= read_buffer;
        read_choice <= read_select;
        if (rst) begin
            read_pending <= 1'b0;
            read_valid   <= 1'b0;
        end else begin
            read_pending <= read_enable;
            read_valid   <= read_pending;
        end
    end

    // Each buffer's word is registered next to its own block RAMs and the
    // buffer is chosen after the registers, because the two buffers are
    // placed too far apart for one shared output register at 120 MHz.
    assign read_data = read_choice ? held_one : held_zero;

    assign buffer_frame  = {frame_one, frame_zero};
    assign buffer_tracks = {tracks_one, tracks_zero};

    // slot walk
    always @(posedge clk) begin
        if (rst) begin
            walk_active <= 1'b1;
            walk_init   <= 1'b1;
            walk_check  <= 1'b0;
            walk_pause  <= 1'b0;
            walk_slot   <= {SLOT_BITS{1'b0}};
        end else if (free_valid && free_ready) begin
            walk_active <= 1'b1;
            walk_init   <= 1'b0;
            walk_slot   <= {SLOT_BITS{1'b0}};
            walk_frame  <= free_frame;
        end else begin
            walk_check <= walk_turn;

            // An idle turn after every clear keeps the expiry counter's
            // events three cycles apart, so its backlog never grows.
            walk_pause <= walk_expire;

            if (walk_step) begin
                walk_slot <= walk_slot + SLOT_STEP;
                if (walk_end)
                    walk_active <= 1'b0;
            end
        end
    end

    // counters
    track_counter not_live_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (r_moves && !r_live),
        .count_gray (count_gray[15:0])
    );

    track_counter dropped_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (copy_drops),
        .count_gray (count_gray[31:16])
    );

    track_counter cut_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (copy_cuts),
        .count_gray (count_gray[47:32])
    );

    track_counter overflow_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (w_full && w_overflow),
        .count_gray (count_gray[63:48])
    );

    track_counter malformed_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (obs_take && !obs_fits),
        .count_gray (count_gray[79:64])
    );

    track_counter expired_counter (
        .clk        (clk),
        .rst        (rst),
        .event_in   (walk_expire),
        .count_gray (count_gray[95:80])
    );

endmodule
