// Recovery copy row counter

module cfu_copy_row (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       start,
    output reg        active,
    output reg  [1:0] row
);

    // Step through the four rows after the start
    always @(posedge clk) begin
        if (!rst_n) begin
            active <= 1'b0;
            row <= 2'd0;
        end else if (start) begin
            active <= 1'b1;
            row <= 2'd0;
        end else if (active) begin
            active <= (row != 2'd3);
            row <= row + 2'd1;
        end
    end

endmodule
