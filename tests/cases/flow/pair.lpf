# Clocks
LOCATE COMP "clk_fast" SITE "B11";
IOBUF PORT "clk_fast" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_fast" 100 MHZ;
LOCATE COMP "clk_slow" SITE "B12";
IOBUF PORT "clk_slow" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_slow" 50 MHZ;

# Inputs
LOCATE COMP "reset" SITE "A7";
LOCATE COMP "value[0]" SITE "A8";
LOCATE COMP "value[1]" SITE "A9";
LOCATE COMP "value[2]" SITE "A10";
LOCATE COMP "value[3]" SITE "A11";
IOBUF PORT "reset" IO_TYPE=LVCMOS33;
IOBUF PORT "value[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "value[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "value[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "value[3]" IO_TYPE=LVCMOS33;

# Outputs
LOCATE COMP "seen[0]" SITE "F1";
LOCATE COMP "seen[1]" SITE "G1";
LOCATE COMP "seen[2]" SITE "F2";
LOCATE COMP "seen[3]" SITE "E2";
IOBUF PORT "seen[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "seen[3]" IO_TYPE=LVCMOS25;
