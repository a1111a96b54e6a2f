`timescale 1ns / 1ps
// FIFO writer of whole messages for the link testbenches
module tb_fifo_writer (
    input             clk,
    input             rst,
    output reg        valid = 0,
    input             ready,
    output reg [35:0] data = 0,
    input             flush
);

    reg [35:0] words [$];
    reg        in_message = 0;
    integer    dropped = 0;
    reg [35:0] sent;
    reg [35:0] head;

    task push(input [35:0] word);
        words.push_back(word);
    endtask

    function integer queued(input integer dummy);
        queued = words.size();
    endfunction

    // A message is written in consecutive cycles, stalling only on a full FIFO.
    // A flush inside a message drops the rest of that message.
    always @(posedge clk) begin
        if (valid && ready) begin
            sent = words.pop_front();
            in_message = !sent[34];
        end
        if ((flush || rst) && in_message) begin
            head = words.size() != 0 ? words[0] : 36'h8_0000_0000;
            while (!head[35]) begin
                sent = words.pop_front();
                head = words.size() != 0 ? words[0] : 36'h8_0000_0000;
            end
            in_message = 0;
            dropped = dropped + 1;
        end
        valid <= !rst && words.size() != 0;
        data  <= words.size() != 0 ? words[0] : 36'h0;
    end

endmodule
