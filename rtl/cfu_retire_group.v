// Retirement table bit group

(* keep_hierarchy *)
module cfu_retire_group #(
    parameter WIDTH = 8,
    parameter KNOWN_TOP = 0
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_enable,
    input  wire [8*WIDTH-1:0] slot_bits,
    input  wire [127:4]       select_low,
    input  wire [63:2]        select_high,
    input  wire               flush,
    output wire [8*WIDTH-1:0] row_bits
);

    wire [31:1] entry_clk;
    wire        copy_active;
    wire [1:0]  read_row;

    // Count the copy's rows here as well, because one row register for the whole strip drove 264 row selects
    // through a chain of eight buffers, and the far restore paths missed by 143.6 ps at placement
    cfu_copy_row u_copy_row (
        .clk    (clk),
        .rst_n  (rst_n),
        .start  (flush),
        .active (copy_active),
        .row    (read_row)
    );

    // Gate each entry's clock here, so that the gated clocks stay within the group
    genvar e;
    generate
        for (e = 1; e < 32; e = e + 1) begin : g_entry
            wire entry_enable;

            // Enable the clock during reset as well, so that the synchronous clear reaches the entry
            assign entry_enable = select_high[2*e] | select_high[2*e+1] | ~rst_n;

            cfu_clock_gate u_clock_gate (
                .clk         (clk),
                .enable      (entry_enable),
                .test_enable (scan_enable),
                .gated_clk   (entry_clk[e])
            );
        end
    endgenerate

    genvar b;
    generate
        for (b = 0; b < WIDTH; b = b + 1) begin : g_bit
            cfu_retire_bit #(
                .KNOWN (KNOWN_TOP && (b == WIDTH - 1))
            ) u_bit (
                .entry_clk   (entry_clk),
                .rst_n       (rst_n),
                .slot_bit    (slot_bits[8*b +: 8]),
                .select_low  (select_low),
                .select_high (select_high),
                .read_row    (read_row),
                .row_bit     (row_bits[8*b +: 8])
            );
        end
    endgenerate

endmodule
