`timescale 1ns / 1ps
// Testbench of the ECP5 primitive models with the project's settings
module tb_ecp5_models;

    integer passed = 0;
    integer failed = 0;

    task result(input ok, input [8*56-1:0] what);
        begin
            if (ok) passed = passed + 1;
            else begin
                failed = failed + 1;
                $display("FAIL %s", what);
            end
        end
    endtask

    reg clk_osc = 0;
    always #20 clk_osc = !clk_osc;

    // PLL A as in msckf_top
    wire a_op, a_os, a_os2, a_os3, a_lock;

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(8), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(3), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(3), .CLKOS_CPHASE(1), .CLKOS_FPHASE(6),
        .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(6), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0),
        .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(6), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(4)
    ) pll_a (
        .CLKI(clk_osc), .CLKFB(a_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(a_op), .CLKOS(a_os), .CLKOS2(a_os2), .CLKOS3(a_os3), .LOCK(a_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // PLL B, grade 8 and grade 7 settings
    wire b8_op, b8_os, b8_lock, b7_op, b7_os, b7_lock;

    EHXPLLL #(
        .CLKI_DIV(5), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(5), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(9), .CLKOS_CPHASE(2), .CLKOS_FPHASE(0)
    ) pll_b8 (
        .CLKI(clk_osc), .CLKFB(b8_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(b8_op), .CLKOS(b8_os), .CLKOS2(), .CLKOS3(), .LOCK(b8_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    EHXPLLL #(
        .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
        .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(8), .CLKOP_CPHASE(4), .CLKOP_FPHASE(0),
        .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(12), .CLKOS_CPHASE(4), .CLKOS_FPHASE(0)
    ) pll_b7 (
        .CLKI(clk_osc), .CLKFB(b7_op), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
        .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
        .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
        .CLKOP(b7_op), .CLKOS(b7_os), .CLKOS2(), .CLKOS3(), .LOCK(b7_lock),
        .INTLOCK(), .REFCLK(), .CLKINTFB()
    );

    // rising edge times, last and the one before
    real t_a_op, t_a_os, t_a_os2, t_a_os3, t_b8_op, t_b8_os, t_b7_op, t_b7_os;
    real p_a_op, p_a_os, p_a_os2, p_a_os3, p_b8_op, p_b8_os, p_b7_op, p_b7_os;
    real t_osc;
    always @(posedge clk_osc) t_osc = $realtime;
    always @(posedge a_op) begin p_a_op = $realtime - t_a_op; t_a_op = $realtime; end
    always @(posedge a_os) begin p_a_os = $realtime - t_a_os; t_a_os = $realtime; end
    always @(posedge a_os2) begin p_a_os2 = $realtime - t_a_os2; t_a_os2 = $realtime; end
    always @(posedge a_os3) begin p_a_os3 = $realtime - t_a_os3; t_a_os3 = $realtime; end
    always @(posedge b8_op) begin p_b8_op = $realtime - t_b8_op; t_b8_op = $realtime; end
    always @(posedge b8_os) begin p_b8_os = $realtime - t_b8_os; t_b8_os = $realtime; end
    always @(posedge b7_op) begin p_b7_op = $realtime - t_b7_op; t_b7_op = $realtime; end
    always @(posedge b7_os) begin p_b7_os = $realtime - t_b7_os; t_b7_os = $realtime; end

    function close(input real value, input real target);
        close = value > target - 0.002 && value < target + 0.002;
    endfunction

    function real lag(input real later, input real earlier, input real period);
        real difference;
        begin
            difference = later - earlier;
            while (difference < 0.0) difference = difference + period;
            while (difference >= period) difference = difference - period;
            lag = difference;
        end
    endfunction

    // link gearing loopback through both PHYs
    reg        tx_stop = 1, tx_div_reset = 1;
    reg        rx_stop = 1, rx_div_reset = 1;
    wire       clk_tx, clk_rx, rx_divided;
    reg  [7:0] tx_byte = 0;
    wire [1:0] line;
    wire       line_clk;
    wire [3:0] nibble0, nibble1;

    link_phy_tx tx_phy (
        .clk_tx_edge(a_op), .clk_tx_edge_90(a_os), .edge_stop(tx_stop), .divider_reset(tx_div_reset),
 .clk_tx(clk_tx), .tx_byte(tx_byte), .pad_data(line), .pad_clk(line_clk)
    );

    link_phy_rx rx_phy (
        .clk_rx_edge(line_clk), .edge_stop(rx_stop), .divider_reset(rx_div_reset), 
        .clk_rx(clk_rx), .rx_clock_divided(rx_divided), .pad_data(line),
        .rx_nibble0(nibble0), .rx_nibble1(nibble1)
    );

    always @(posedge clk_tx)
        tx_byte <= tx_byte + 1'b1;

    // every bit rotation of the received streams is tried, one must count up
    reg  [3:0] last0 = 0, last1 = 0;
    reg  [7:0] previous [0:3];
    integer    run [0:3];
    integer    rotation;
    reg  [7:0] candidate;
    integer    best_run = 0;

    initial for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
        run[rotation] = 0;
        previous[rotation] = 0;
    end

    always @(posedge clk_rx) begin
        last0 <= nibble0;
        last1 <= nibble1;
        for (rotation = 0; rotation < 4; rotation = rotation + 1) begin
            candidate = {4'(({last0[3:0], nibble0} >> (4 - rotation)) & 8'h0f),
                         4'(({last1[3:0], nibble1} >> (4 - rotation)) & 8'h0f)};
            if (candidate == previous[rotation] + 8'd1)
                run[rotation] = run[rotation] + 1;
            else
                run[rotation] = 0;
            previous[rotation] = candidate;
            if (run[rotation] > best_run)
                best_run = run[rotation];
        end
    end

    // HyperRAM-style DDR loopback: ODDRX1F on one clock, IDDRX1F on the 90 degree clock
    reg  d0 = 0, d1 = 0;
    wire ddr_line, ddr_delayed, q0, q1;
    reg  delay_load_n = 0, delay_move = 0, delay_down = 0;
    wire delay_limit;
    integer ddr_good = 0, ddr_bad = 0;
    reg  [1:0] sent [0:3];

    ODDRX1F ddr_out (.SCLK(a_os2), .RST(1'b0), .D0(d0), .D1(d1), .Q(ddr_line));
    DELAYF #(.DEL_VALUE(8)) ddr_delay (
        .A(ddr_line), .LOADN(delay_load_n), .MOVE(delay_move), .DIRECTION(delay_down),
        .Z(ddr_delayed), .CFLAG(delay_limit)
    );
    IDDRX1F ddr_in (.D(ddr_delayed), .SCLK(a_os3), .RST(1'b0), .Q0(q0), .Q1(q1));

    always @(posedge a_os2) begin
        d0 <= $random;
        d1 <= $random;
        sent[0] <= {d1, d0};
        sent[1] <= sent[0];
        sent[2] <= sent[1];
    end

    // fixed delay
    reg  step = 0;
    wire step_delayed;
    real step_time;
    real step_seen;
    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) fixed_delay (.A(step), .Z(step_delayed));
    always @(posedge step_delayed) step_seen = $realtime;

    integer latency;
    integer hits [0:2];

    initial begin
        t_a_op = 0; t_a_os = 0; t_a_os2 = 0; t_a_os3 = 0; t_b8_op = 0; t_b8_os = 0; t_b7_op = 0; t_b7_os = 0;
        hits[0] = 0; hits[1] = 0; hits[2] = 0;

        result(!a_lock && !b8_lock, "PLLs start unlocked");
        #2000;
        result(a_lock && b8_lock && b7_lock, "PLLs lock on a steady 25 MHz reference");
        @(posedge clk_osc);
        #400;
        result(close(p_a_op, 5.0), "PLL A CLKOP 200 MHz");
        result(close(p_a_os, 5.0), "PLL A CLKOS 200 MHz");
        result(close(p_a_os2, 10.0), "PLL A CLKOS2 100 MHz");
        result(close(p_a_os3, 10.0), "PLL A CLKOS3 100 MHz");
        result(close(lag(t_a_os, t_a_op, 5.0), 1.25), "PLL A CLKOS 90 degrees after CLKOP");
        result(close(lag(t_a_os2, t_a_op, 5.0), 0.0), "PLL A CLKOS2 aligned with CLKOP");
        result(close(lag(t_a_os3, t_a_os2, 10.0), 2.5), "PLL A CLKOS3 90 degrees after CLKOS2");
        result(close(p_b8_op, 1000.0 / 90.0), "PLL B grade 8 CLKOP 90 MHz");
        result(close(p_b8_os, 20.0), "PLL B grade 8 CLKOS 50 MHz");
        result(close(p_b7_op, 1000.0 / 75.0), "PLL B grade 7 CLKOP 75 MHz");
        result(close(p_b7_os, 20.0), "PLL B grade 7 CLKOS 50 MHz");
        result(close(lag(t_a_op, t_osc, 5.0), 0.0), "PLL A CLKOP aligned to CLKI");

        // edge clock start-up, as the control domain sequences it
        #100 tx_div_reset = 0;
        #100 tx_stop = 0;
        #200 rx_stop = 0;
        rx_div_reset = 0;
        #200 rx_stop = 1;
        #100 rx_div_reset = 1;
        #100 rx_div_reset = 0;
        #100 rx_stop = 0;
        #2000;
        result(best_run > 100, "link bytes return in order at one bit rotation");

        // DDR loopback, the pair sent comes back after a fixed number of cycles
        delay_load_n = 1;
        repeat (200) begin
            @(posedge a_os2);
            #1;
            for (latency = 0; latency < 3; latency = latency + 1)
                if ({q1, q0} == sent[latency])
                    hits[latency] = hits[latency] + 1;
        end
        result(hits[0] == 200 || hits[1] == 200 || hits[2] == 200, "ODDRX1F to IDDRX1F pairs return intact");

        // delays
        #3.3 step = 1;
        step_time = $realtime;
        #5;
        result(close(step_seen - step_time, 1.0), "DELAYG 40 taps is 1.0 ns");
        repeat (130) begin
            #1 delay_move = 1;
            #1 delay_move = 0;
        end
        result(delay_limit, "DELAYF stops at its last tap");
        delay_down = 1;
        #1;
        result(!delay_limit, "DELAYF can step down from its last tap");

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $fatal(1);
        $finish;
    end

endmodule
