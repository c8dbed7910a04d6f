// Known-value table

module cfu_known_table (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_enable,
    input  wire         flush,
    input  wire [263:0] capture_lanes,
    input  wire         capture_restore,
    input  wire [1:0]   capture_row,
    input  wire [7:0]   writer_valid,
    input  wire [39:0]  writer_rd,
    input  wire [4:0]   read_reg_a,
    input  wire [4:0]   read_reg_b,
    output wire [32:0]  read_entry_a,
    output wire [32:0]  read_entry_b
);

    wire [1055:0] entries;

    // Hold x0 as a constant unknown entry, since x0 is never written or read from here
    assign entries[32:0] = 33'd0;

    genvar entry;
    generate
        for (entry = 1; entry < 32; entry = entry + 1) begin : g_entry
            localparam [4:0] REGISTER = entry;
            localparam [1:0] ROW      = REGISTER[4:3];
            localparam [2:0] LANE     = REGISTER[2:0];

            wire       restore_hit = capture_restore & (capture_row == ROW);
            reg [7:0]  match;
            reg [7:0]  select;
            reg [32:0] write_data;
            reg        younger;
            integer    slot;
            integer    other;

            // Select the highest writer of the group, or this entry's restore lane
            always @* begin
                for (slot = 0; slot < 8; slot = slot + 1)
                    match[slot] = writer_valid[slot] & (writer_rd[5*slot +: 5] == REGISTER) & ~capture_restore;
                for (slot = 0; slot < 8; slot = slot + 1) begin
                    younger = 1'b0;
                    for (other = slot + 1; other < 8; other = other + 1)
                        younger = younger | match[other];
                    select[slot] = match[slot] & ~younger;
                end
                select[LANE] = select[LANE] | restore_hit;
                write_data = 33'd0;
                for (slot = 0; slot < 8; slot = slot + 1)
                    write_data = write_data | ({33{select[slot]}} & capture_lanes[33*slot +: 33]);
            end

            // Gate the entry's clock, opening it in reset to clear the known bit. A flush drops the
            // group writes at the enable alone, so that the late flush stays off the data bits.
            wire write_enable = ((|match) & ~flush) | restore_hit | ~rst_n;
            wire gated_clk;

            cfu_clock_gate u_gate (
                .clk         (clk),
                .enable      (write_enable),
                .test_enable (scan_enable),
                .gated_clk   (gated_clk)
            );

            reg [32:0] stored;

            always @(posedge gated_clk) begin
                stored[32]   <= rst_n & write_data[32];
                stored[31:0] <= write_data[31:0];
            end

            assign entries[33*entry +: 33] = stored;
        end
    endgenerate

    // Read the own slot's two sources through one-hot selects, which spread the load of the late
    // register numbers over 32 lines
    reg [32:0] entry_a;
    reg [32:0] entry_b;
    integer    register;

    always @* begin
        entry_a = 33'd0;
        entry_b = 33'd0;
        for (register = 0; register < 32; register = register + 1) begin
            entry_a = entry_a | ({33{read_reg_a == register[4:0]}} & entries[33*register +: 33]);
            entry_b = entry_b | ({33{read_reg_b == register[4:0]}} & entries[33*register +: 33]);
        end
    end

    assign read_entry_a = entry_a;
    assign read_entry_b = entry_b;

endmodule
