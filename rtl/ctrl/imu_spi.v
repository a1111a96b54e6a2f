// IMU SPI master. A rising data-ready edge is stamped and starts one burst:
// the read command byte and 14 data bytes (temperature, gyro x/y/z and
// accelerometer x/y/z, big-endian) at 50 MHz / 6 in SPI mode 3. MISO is
// taken 20 ns after each rising SCLK edge, which leaves the IMU's output delay
// up to 80 ns from the falling edge.
module imu_spi #(
    parameter [7:0] READ_COMMAND = 8'h9D
) (
    input              clk,
    input              rst,
    input      [47:0]  timestamp,

    output reg         imu_sclk,
    output reg         imu_cs_n,
    output reg         imu_mosi,
    input              imu_miso,
    input              imu_drdy,

    output reg         busy,
    output reg [47:0]  burst_stamp,
    output reg         sample_valid,
    output reg [111:0] sample_data,
    output reg         sample_missed,
    output             overrun
);

    localparam S_IDLE  = 2'd0;
    localparam S_SETUP = 2'd1;
    localparam S_SHIFT = 2'd2;
    localparam S_HOLD  = 2'd3;

    wire drdy;
    reg  drdy_last;
    reg  miso;

    sync_bit drdy_sync (
        .clk      (clk),
        .data_in  (imu_drdy),
        .data_out (drdy)
    );

    always @(posedge clk) begin
        drdy_last <= drdy;
        miso      <= imu_miso;
    end

    wire drdy_rise = drdy && !drdy_last;

    assign overrun = drdy_rise && busy;

    reg [1:0]   state;
    reg [2:0]   divider;
    reg [6:0]   bit_count;
    reg [2:0]   wait_count;
    reg         missed;
    reg [111:0] shift;

    always @(posedge clk) begin
        if (rst) begin
            state         <= S_IDLE;
            busy          <= 1'b0;
            imu_sclk      <= 1'b1;
            imu_cs_n      <= 1'b1;
            imu_mosi      <= 1'b0;
            sample_valid  <= 1'b0;
            missed        <= 1'b0;
        end else begin
            sample_valid <= 1'b0;
            if (overrun)
                missed <= 1'b1;

            case (state)
                S_IDLE:
                    if (drdy_rise) begin
                        busy        <= 1'b1;
                        burst_stamp <= timestamp;
                        imu_cs_n    <= 1'b0;
                        wait_count  <= 3'd0;
                        state       <= S_SETUP;
                    end

                S_SETUP: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd2) begin
                        divider   <= 3'd0;
                        bit_count <= 7'd0;
                        state     <= S_SHIFT;
                    end
                end

                // SCLK falls at divider 0 and rises at divider 3
                S_SHIFT: begin
                    divider <= divider == 3'd5 ? 3'd0 : divider + 3'd1;
                    case (divider)
                        3'd0: begin
                            imu_sclk <= 1'b0;
                            imu_mosi <= bit_count < 7'd8 ? READ_COMMAND[3'd7 - bit_count[2:0]] : 1'b0;
                        end
                        3'd3:
                            imu_sclk <= 1'b1;
                        3'd5: begin
                            if (bit_count >= 7'd8)
                                shift <= {shift[110:0], miso};
                            bit_count <= bit_count + 7'd1;
                            if (bit_count == 7'd119) begin
                                wait_count <= 3'd0;
                                state      <= S_HOLD;
                            end
                        end
                        default: ;
                    endcase
                end

                // chip select high again, then a gap
                S_HOLD: begin
                    wait_count <= wait_count + 3'd1;
                    if (wait_count == 3'd1) begin
                        imu_cs_n      <= 1'b1;
                        imu_mosi      <= 1'b0;
                        sample_valid  <= 1'b1;
                        sample_data   <= shift;
                        sample_missed <= missed;
                        missed        <= overrun;
                    end
                    if (wait_count == 3'd7) begin
                        busy  <= 1'b0;
                        state <= S_IDLE;
                    end
                end
            endcase
        end
    end

endmodule
