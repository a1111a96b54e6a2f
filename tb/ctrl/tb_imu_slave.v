`timescale 1ns / 1ps
// IMU SPI slave in mode 3 with timing checks of the master
module tb_imu_slave (
    input      sclk,
    input      cs_n,
    input      mosi,
    output reg miso = 1
);

    // data of the next burst: temperature, gyro x, y, z, accel x, y, z
    reg  [111:0] data = 0;
    real         miso_delay = 20.0;

    integer bursts = 0;
    integer errors = 0;
    integer rising = 0;
    integer falling = 0;
    reg [7:0]    command = 0;
    reg [119:0]  stream;
    realtime     cs_fall_time = 0, cs_rise_time = -1000, fall_time = 0, rise_time = 0;
    realtime     mosi_time = 0;
    reg          mosi_changed = 0;
    reg [8*80-1:0] text;

    task error(input [8*80-1:0] what);
        begin
            errors = errors + 1;
            if (errors < 12) $display("  imu at %0t ns: %0s", $time, what);
        end
    endtask

    // compare an interval in ns
    task interval(input realtime measured, input real expected, input [8*40-1:0] what);
        if (measured < expected - 0.5 || measured > expected + 0.5) begin
            $sformat(text, "%0s %0.1f ns, expected %0.1f", what, measured, expected);
            error(text);
        end
    endtask

    reg in_burst = 0;

    always @(negedge cs_n) begin
        in_burst = 1;
        if (!sclk) error("SCLK low when chip select falls");
        if ($realtime - cs_rise_time < 140.0 - 0.5) error("chip select high for less than 7 cycles");
        cs_fall_time = $realtime;
        rising = 0;
        falling = 0;
        command = 0;
        stream = {8'hFF, data};
    end

    always @(posedge cs_n) begin
        if (in_burst) begin
            in_burst = 0;
            if (!sclk) error("SCLK low when chip select rises");
            if (rising != 120) begin
                $sformat(text, "%0d rising SCLK edges in a burst, expected 120", rising);
                error(text);
            end
            if (command != 8'h9D) begin
                $sformat(text, "command byte %h, expected 9D", command);
                error(text);
            end
            interval($realtime - rise_time, 80.0, "last rising edge to chip select high");
            bursts = bursts + 1;
        end
        cs_rise_time = $realtime;
    end

    always @(negedge sclk) begin
        if (cs_n) error("SCLK falls with chip select high");
        else begin
            if (falling == 0) interval($realtime - cs_fall_time, 80.0, "chip select low to first falling edge");
            else interval($realtime - rise_time, 60.0, "SCLK high");
            if (falling < 120) miso <= #(miso_delay) stream[119 - falling];
            falling = falling + 1;
            fall_time = $realtime;
        end
    end

    always @(posedge sclk) begin
        if (!cs_n) begin
            interval($realtime - fall_time, 60.0, "SCLK low");
            if (mosi_changed && !((mosi_time > fall_time - 0.5 && mosi_time < fall_time + 0.5)
                                  || (rising == 0 && mosi_time < cs_fall_time + 0.5)))
                error("MOSI changed away from a falling SCLK edge");
            mosi_changed = 0;
            if (rising < 8) command = {command[6:0], mosi};
            rising = rising + 1;
            rise_time = $realtime;
        end
    end

    always @(mosi) begin
        mosi_time = $realtime;
        mosi_changed = 1;
    end

endmodule
