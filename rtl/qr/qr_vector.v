// Shared vectoring pipeline of the Givens array. It takes one row and pivot
// every third cycle and forms c_x, d', s̄, coef(c̄) and δ' on two time-shared
// 28 x 28 multipliers, whose operands are chosen by the cycle phase. It also
// holds the weights d_k, which the adder reads and writes back in stage 15
// and 22, so a row may start here only once the previous row's write is done.
`include "fp36_latency.vh"

module qr_vector #(
    parameter SLOT_BITS = 5
) (
    input  wire                 clk,
    input  wire                 rst,
    input  wire [1:0]           phase,        // cycle count mod 3, start only at 0

    input  wire                 start,
    input  wire [SLOT_BITS-1:0] start_slot,
    input  wire [6:0]           start_pivot,
    input  wire [35:0]          start_x,
    input  wire [35:0]          start_weight,

    // c_x, two cycles after start
    output wire                 cx_write,
    output wire [SLOT_BITS-1:0] cx_slot,
    output wire [25:0]          cx,

    // d_k written back, twenty-two cycles after start, with the pivot plus one
    output wire                 d_written,
    output wire [SLOT_BITS-1:0] d_slot,
    output wire [6:0]           d_count,

    // Result
    output wire                 done,
    output wire [SLOT_BITS-1:0] done_slot,
    output wire [25:0]          done_sbar,
    output wire [25:0]          done_cbar,
    output wire                 done_form_two,
    output wire [35:0]          done_weight,

    // Weight memory clear and read
    input  wire                 clear_write,
    input  wire [6:0]           clear_addr,
    input  wire                 read_factor,  // factor port owns the read, pipeline idle
    input  wire                 read_diagonal,
    input  wire [6:0]           read_pivot,
    output wire [35:0]          d_word,       // a cycle after the read, zero off the diagonal

    output reg                  sat
);

    localparam C_LAT = `FP36_COEF_LAT;
    localparam M_LAT = `FP36_MUL_LAT;
    localparam A_LAT = `FP36_ADD_LAT;
    localparam G_LAT = `FP36_RECIP_LAT;

    // Stage of each operation, counted from start
    localparam T_M1  = C_LAT;                    // c_x ready
    localparam T_M2  = T_M1 + M_LAT + 1;         // A: c_x * t3, t3 = δ x_k
    localparam T_ADD = T_M2 + M_LAT;             // d' = d_k + t2
    localparam T_REC = T_ADD + A_LAT;            // g = 1/d'
    localparam T_M3  = T_REC + G_LAT;            // A: d_k * g, B: t3 * g
    localparam T_CO  = T_M3 + M_LAT;             // coef(t4), coef(c̄)
    localparam T_M6  = T_CO + 1;                 // B: δ * c̄
    localparam T_END = T_M6 + M_LAT;
    localparam T_T3  = M_LAT;                    // B: δ * x_k at stage 0

    // qr_array shares one write port between d_written and a skipped row,
    // which it writes in phase 1, so d_written must fall in another phase.
    // Latencies that break this stop the elaboration here.
    generate
        if ((T_REC + 1) % 3 == 1) begin : phase_check
            qr_vector_d_written_in_phase_1 unsupported_latencies ();
        end
    endgenerate

    // Control pipeline
    reg                 valid [0:T_END];
    reg [SLOT_BITS-1:0] slot  [0:T_END];
    reg [6:0]           pivot [0:T_END];

    reg [35:0] x_line [0:T_M1];
    reg [35:0] weight;

    // Operands held for a whole pass are kept by slot, because a slot has
    // at most one row in this pipeline
    (* ram_style = "distributed" *) reg [35:0] weight_slot [0:(1 << SLOT_BITS) - 1];
    (* ram_style = "distributed" *) reg [35:0] t3_slot     [0:(1 << SLOT_BITS) - 1];
    (* ram_style = "distributed" *) reg [35:0] dk_slot     [0:(1 << SLOT_BITS) - 1];

    reg  [35:0] weight_m6, t3_m3, dk_m3;

    // Every multiplier operand comes from a register, so each distributed
    // memory is read a cycle ahead
    always @(posedge clk) begin
        weight_m6 <= weight_slot[slot[T_M6-1]];
        t3_m3     <= t3_slot[slot[T_M3-1]];
        dk_m3     <= dk_slot[slot[T_M3-1]];
    end

    // t3 is needed again three cycles after it is formed, so a register
    // line is cheaper there than a second read port of t3_slot
    reg  [35:0] t3_line [T_T3+1:T_M2];
    wire [35:0] t3_m2 = t3_line[T_M2];

    integer i;
    always @(posedge clk) begin
        if (rst)
            for (i = 0; i <= T_END; i = i + 1)
                valid[i] <= 1'b0;
        else begin
            valid[0] <= start;
            for (i = 1; i <= T_END; i = i + 1)
                valid[i] <= valid[i-1];
        end
    end

    always @(posedge clk) begin
        slot[0]        <= start_slot;
        pivot[0]       <= start_pivot;
        x_line[0]      <= start_x;
        weight         <= start_weight;
        for (i = 1; i <= T_END; i = i + 1) begin
            slot[i]  <= slot[i-1];
            pivot[i] <= pivot[i-1];
        end
        for (i = 1; i <= T_M1; i = i + 1)
            x_line[i] <= x_line[i-1];
        if (valid[0])
            weight_slot[slot[0]] <= weight;
    end

    // Vectored count for the array, formed a stage ahead of d_written
    reg [6:0] count_rec;

    always @(posedge clk)
        count_rec <= pivot[T_REC-1] + 7'd1;

    // Weight memory, one read port shared with the factor read. It is kept out
    // of block RAM, where the array has no block to spare. It is built as six
    // banks of 16 words and a case on the bank number, which takes fewer LUTs
    // than the read of an inferred 96-word memory.
    wire [35:0] d_new;
    wire        d_new_sat;

    wire [6:0]  d_read_addr  = read_factor ? read_pivot : pivot[T_ADD-1];
    wire [6:0]  d_write_addr = clear_write ? clear_addr : pivot[T_REC];
    wire        d_write      = clear_write || valid[T_REC];
    wire [35:0] d_write_data = clear_write ? 36'd0 : d_new;
    wire [36*6-1:0] d_bank;

    genvar b;
    generate
        for (b = 0; b < 6; b = b + 1) begin : d_mem
            localparam [2:0] BANK = b;

            (* ram_style = "distributed" *) reg [35:0] words [0:15];

            always @(posedge clk)
                if (d_write && d_write_addr[6:4] == BANK)
                    words[d_write_addr[3:0]] <= d_write_data;

            assign d_bank[36*b +: 36] = words[d_read_addr[3:0]];
        end
    endgenerate

    reg [35:0] d_read;

    // A factor read off the diagonal resets the word, so the array can OR it
    // with the lanes without a select behind the register
    always @(posedge clk)
        if (read_factor && !read_diagonal)
            d_read <= 36'd0;
        else
            case (d_read_addr[6:4])
                3'd0:    d_read <= d_bank[0 +: 36];
                3'd1:    d_read <= d_bank[36 +: 36];
                3'd2:    d_read <= d_bank[72 +: 36];
                3'd3:    d_read <= d_bank[108 +: 36];
                3'd4:    d_read <= d_bank[144 +: 36];
                default: d_read <= d_bank[180 +: 36];
            endcase

    assign d_word = d_read;

    // Coefficient of x_k
    wire [25:0] cx_word;
    wire        cx_sat;

    fp36_coef coef_x (.clk(clk), .a(x_line[0]), .y(cx_word), .sat(cx_sat));

    // c_x waits for δ x_k, which mul_b forms in stage 0
    wire [25:0] cx_m2;

    qr_delay #(.WIDTH(26), .DELAY(T_M2 - T_M1), .STYLE("register")) cx_delay (.clk(clk), .in(cx_word), .out(cx_m2));

    // Multipliers, operands chosen by phase
    wire [35:0] a_y, b_y, g;
    wire        a_sat, b_sat, g_sat;
    reg  [35:0] cbar_q;

    reg  [35:0] a_in_a, a_in_b, b_in_a, b_in_b;

    // Stage s falls in phase (s + 1) mod 3 because start comes in phase 0
    localparam PH_A2 = (T_M2 + 1) % 3;
    localparam PH_B1 = 1;
    localparam PH_B2 = (T_M3 + 1) % 3;

    // The selects are decoded a cycle ahead into flip-flops, so the phase
    // compare is off the operand paths
    wire [1:0]  phase_next = rst ? 2'd0 : (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    wire [31:0] phase_word = {30'd0, phase_next};
    reg         select_a2, select_b1, select_b2;

    always @(posedge clk) begin
        select_a2 <= phase_word == PH_A2;
        select_b1 <= phase_word == PH_B1;
        select_b2 <= phase_word == PH_B2;
    end

    always @(*) begin
        if (select_a2) begin
            a_in_a = {cx_m2, 10'd0};
            a_in_b = t3_m2;
        end else begin
            a_in_a = dk_m3;
            a_in_b = g;
        end
        if (select_b1) begin
            b_in_a = weight;
            b_in_b = x_line[0];
        end else if (select_b2) begin
            b_in_a = t3_m3;
            b_in_b = g;
        end else begin
            b_in_a = weight_m6;
            b_in_b = cbar_q;
        end
    end

    fp36_mul mul_a (.clk(clk), .a(a_in_a), .b(a_in_b), .y(a_y), .sat(a_sat));
    fp36_mul mul_b (.clk(clk), .a(b_in_a), .b(b_in_b), .y(b_y), .sat(b_sat));

    // d' = d_k + c_x (δ x_k), then g = 1/d'. The weighted element is formed
    // first, because δ x_k² overflows where δ is tiny and x_k huge.
    fp36_add  add_d (.clk(clk), .a(d_read), .b(a_y), .y(d_new), .sat(d_new_sat));
    fp36_recip recip_d (.clk(clk), .a(d_new), .y(g), .sat(g_sat));

    always @(posedge clk) begin
        cbar_q <= a_y;
        t3_line[T_T3+1] <= b_y;
        for (i = T_T3 + 2; i <= T_M2; i = i + 1)
            t3_line[i] <= t3_line[i-1];
        if (valid[T_T3])
            t3_slot[slot[T_T3]] <= b_y;
        if (valid[T_ADD])
            dk_slot[slot[T_ADD]] <= d_read;
    end

    // s̄ = coef(δ x_k g), coef(c̄), and the form chosen by c̄ < 1/2
    wire [25:0] sbar, cbar_coef;
    wire        sbar_sat, cbar_sat;
    reg  [25:0] sbar_line [T_CO+C_LAT+1:T_END];
    reg  [25:0] cbar_line [T_CO+C_LAT+1:T_END];
    reg         form_line [T_CO+1:T_END];

    fp36_coef coef_s (.clk(clk), .a(b_y), .y(sbar), .sat(sbar_sat));
    fp36_coef coef_c (.clk(clk), .a(a_y), .y(cbar_coef), .sat(cbar_sat));

    always @(posedge clk) begin
        form_line[T_CO+1] <= a_y[34:27] < 8'd126;
        for (i = T_CO + 2; i <= T_END; i = i + 1)
            form_line[i] <= form_line[i-1];
        sbar_line[T_CO+C_LAT+1] <= sbar;
        cbar_line[T_CO+C_LAT+1] <= cbar_coef;
        for (i = T_CO + C_LAT + 2; i <= T_END; i = i + 1) begin
            sbar_line[i] <= sbar_line[i-1];
            cbar_line[i] <= cbar_line[i-1];
        end
    end

    // Outputs
    assign cx_write      = valid[T_M1];
    assign cx_slot       = slot[T_M1];
    assign cx            = cx_word;
    assign d_written     = valid[T_REC];
    assign d_slot        = slot[T_REC];
    assign d_count       = count_rec;
    assign done          = valid[T_END];
    assign done_slot     = slot[T_END];
    assign done_sbar     = sbar_line[T_END];
    assign done_cbar     = cbar_line[T_END];
    assign done_form_two = form_line[T_END];
    assign done_weight   = b_y;

    // Saturation of every result that is used
    always @(posedge clk)
        sat <= (valid[T_M1] & cx_sat)
             | ((valid[T_ADD] | valid[T_CO]) & a_sat)
             | ((valid[T_T3] | valid[T_CO] | valid[T_END]) & b_sat)
             | (valid[T_REC] & d_new_sat)
             | (valid[T_M3] & g_sat)
             | (valid[T_CO + C_LAT] & (sbar_sat | cbar_sat));

endmodule
