// Recovery flush and table copy

module cfu_recovery (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       rob_recover,
    output wire       flush,
    output wire       restore_valid,
    output wire [1:0] restore_row
);

    reg recover_pulse;
    reg copy_active;
    reg [1:0] copy_row;

    // Register the recovery pulse
    always @(posedge clk) begin
        recover_pulse <= rst_n & rob_recover;
    end

    assign flush = recover_pulse;

    // Step through the rows
    always @(posedge clk) begin
        if (!rst_n) begin
            copy_active <= 1'b0;
            copy_row <= 2'd0;
        end else if (recover_pulse) begin
            copy_active <= 1'b1;
            copy_row <= 2'd0;
        end else if (copy_active) begin
            copy_active <= (copy_row != 2'd3);
            copy_row <= copy_row + 2'd1;
        end
    end

    assign restore_valid = copy_active;
    assign restore_row = copy_row;

endmodule
